# REPORT AFTER THE REPAIR
# Timing and design rules of the repaired block on its own extraction, for
# the stage's record; the judgement is sign-off's.
source flow/corners.tcl
read_db $::env(ECO_OUT)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF).$corner.spef
}

# The port budgets' reference register is picked when the SDC is read, so
# the SDC follows the SPEF, as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $::env(FLOW_DIR)/reports
set summary [open $reports/5_eco_$::env(ECO_ROUND).rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
            -group_path_count 1000 -endpoint_path_count 1]
        set violating 0
        foreach path $paths {
            if {[get_property $path slack] < 0} {
                incr violating
            }
        }
        puts $summary [format "%-5s %s worst slack %7.3f ns, %d violating endpoints (of at most 1000 read)" \
            $corner $delay [get_property [lindex $paths 0] slack] $violating]
    }
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_eco_$::env(ECO_ROUND).rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3 \
    -fields {slew cap fanout} > $reports/5_eco_$::env(ECO_ROUND)_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $reports/5_eco_$::env(ECO_ROUND)_hold.rpt
puts [read [open $reports/5_eco_$::env(ECO_ROUND).rpt]]
