# Hold repair leaves removal checks alone, and the synchronized core reset
# can reach some flops ahead of their clock at the fast corner. Delay cells
# go at the root of the reset tree, where recovery has most of a period to
# spare, until removal has the margin. An empty parasitics argument leaves
# the new nets to the estimator that is already set (post-route repair).
# Each reset root is the output of its scan mux, named after the RTL net: the
# core reset, and the registered resets of the transfer logic, which release
# from the core synchronizer or the fabric reset port. Each gets delay cells
# until its own removal checks have the margin.
proc release_core_reset {margin parasitics} {
    set block [ord::get_db_block]
    foreach {name prefix} {core_reset_n reset u_register_file.fabric_registered_reset_n fabric_reset
                           core_registered_reset_n status_reset} {
        if {[$block findNet $name] eq "NULL"} {
            error "cannot find the reset root $name"
        }
        set index 0
        for {set count 0} {$count < 6} {incr count} {
            set paths [find_timing_paths -through [get_nets $name] -path_group asynchronous -path_delay min -corner fast]
            if {[llength $paths] == 0} {
                error "no removal check through $name"
            }
            set removal [get_property [lindex $paths 0] slack]
            set paths [find_timing_paths -through [get_nets $name] -path_group asynchronous -path_delay max -corner slow]
            set recovery [get_property [lindex $paths 0] slack]
            puts [format "Reset %s: removal %.3f ns at fast, recovery %.3f ns at slow" $name $removal $recovery]
            if {$removal >= $margin} {
                break
            }
            while {[$block findInst ${prefix}_delay_$index] ne "NULL"} {
                incr index
            }
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $name \
                -buffer_name ${prefix}_delay_$index -net_name ${prefix}_delayed_$index
            if {$parasitics ne ""} {
                estimate_parasitics $parasitics
            }
        }
    }
}
