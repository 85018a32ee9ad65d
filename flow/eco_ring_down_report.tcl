# TIMING OF ONE DATABASE
# Read on its own extraction, one session a database, so that the base and
# the ECO are read alike. The SDC comes after the SPEF: read before it, the
# port budgets' reference register is picked on unannotated arrivals.
source flow/corners.tcl
read_db $::env(REPORT_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF).$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
            -group_path_count 1000 -endpoint_path_count 1]
        set violating 0
        foreach path $paths {
            if {[get_property $path slack] < 0} {
                incr violating
                puts [format "Violating: %-5s %-5s %7.3f ns at %s" $corner $delay [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        puts [format "Timing: %-5s %-5s worst %7.3f ns, %d violating endpoints" $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack] $violating]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
