# Hold repair leaves removal checks alone, and the synchronized core reset
# can reach some flops ahead of their clock at the fast corner. Delay cells
# go at the root of the reset tree, where recovery has most of a period to
# spare, until removal has the margin. An empty parasitics argument leaves
# the new nets to the estimator that is already set (post-route repair).
proc release_core_reset {margin parasitics} {
    set block [ord::get_db_block]
    set reset_root "NULL"
    foreach inst [$block getInsts] {
        if {![string match u_core_reset_sync.second_stage* [$inst getName]]} {
            continue
        }
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
                set reset_root [[[$load getInst] findITerm X] getNet]
            }
        }
    }
    if {$reset_root eq "NULL"} {
        error "cannot find the core reset mux behind the reset synchronizer"
    }

    set index 0
    for {set count 0} {$count < 6} {incr count} {
        set removal [get_property [lindex [find_timing_paths -path_group asynchronous -path_delay min -corner fast] 0] slack]
        set recovery [get_property [lindex [find_timing_paths -path_group asynchronous -path_delay max -corner slow] 0] slack]
        puts [format "Core reset: removal %.3f ns at fast, recovery %.3f ns at slow" $removal $recovery]
        if {$removal >= $margin} {
            return
        }
        while {[$block findInst reset_delay_$index] ne "NULL"} {
            incr index
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$reset_root getName] \
            -buffer_name reset_delay_$index -net_name reset_delayed_$index
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
    }
}
