# Hold repair leaves removal checks alone, and the synchronized core reset
# can reach some flops ahead of their clock at the fast corner. Delay cells
# go at the root of the reset tree, where recovery has most of a period to
# spare, until removal has the margin. An empty parasitics argument leaves
# the new nets to the estimator that is already set (post-route repair).
# Registers reached from a net through buffers and delay cells
proc reset_tree_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                incr count [reset_tree_sinks $out]
            }
        } else {
            incr count
        }
    }
    return $count
}

# The synchronizer's second stage feeds two scan muxes or gates: the core
# reset and the registered reset of the status group. The core reset's mux is
# the one with the larger tree.
proc release_core_reset {margin parasitics} {
    set block [ord::get_db_block]
    set reset_root "NULL"
    set reset_sinks 0
    foreach inst [$block getInsts] {
        if {![string match u_core_reset_sync.second_stage* [$inst getName]]} {
            continue
        }
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
                set net [[[$load getInst] findITerm X] getNet]
                set sinks [reset_tree_sinks $net]
                if {$sinks > $reset_sinks} {
                    set reset_root $net
                    set reset_sinks $sinks
                }
            }
        }
    }
    if {$reset_root eq "NULL"} {
        error "cannot find the core reset mux behind the reset synchronizer"
    }
    puts "Core reset root [$reset_root getName] reaches $reset_sinks registers"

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
    release_registered_resets $margin $parasitics
}

# The registered resets of the transfer logic release from a flop (the core
# synchronizer) or the fabric reset port through their scan mux, so their
# removal is judged and mended on their own roots in the same way.
proc release_registered_resets {margin parasitics} {
    set block [ord::get_db_block]
    foreach name {core_registered_reset_n u_register_file.fabric_registered_reset_n} {
        set root [$block findNet $name]
        if {$root eq "NULL"} {
            error "cannot find the registered reset net $name"
        }
        set index 0
        for {set count 0} {$count < 6} {incr count} {
            set paths [find_timing_paths -through [get_nets $name] -path_group asynchronous -path_delay min -corner fast]
            if {[llength $paths] == 0} {
                error "no removal check through $name"
            }
            set removal [get_property [lindex $paths 0] slack]
            puts [format "Registered reset %s: removal %.3f ns at fast" $name $removal]
            if {$removal >= $margin} {
                break
            }
            set prefix [string map {. _} $name]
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
