# Balancing of the built clock trees at the slow corner. The tree builder
# times each gated branch as a sink of the main tree and leaves it late by
# the gate and its own subtree, and it puts the SRAM clocks on no leaf. Here
# every branch root (clock gate, SRAM clock buffer) is moved to a main-tree
# net whose arrival makes up for what lies below it, and early subtrees are
# delayed with buffers at their top, until every sink sits near one target.

# TREE QUERIES
proc balance_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return "NULL"
}

proc balance_is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc balance_is_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc balance_input {inst} {
    foreach name {A CLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return "NULL"
}

proc balance_output {inst} {
    foreach name {X GCLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return "NULL"
}

# Every net of one clock's tree, with the gate above it (or main)
proc balance_tree {clock} {
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    set nets [list [list $root main]]
    set queue [list [list $root main]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net branch
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[balance_is_gate $inst] && [[$pin getMTerm] getName] eq "CLK"} {
                set next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            } elseif {[balance_is_buffer $inst]} {
                set next [list [[balance_output $inst] getNet] $branch]
            } else {
                continue
            }
            if {[lindex $next 0] ne "NULL"} {
                lappend nets $next
                lappend queue $next
            }
        }
    }
    return $nets
}

# STA PINS
# Database pins are matched to the timer's once; cells made here have plain
# names and are looked up by name.
proc balance_map_pins {} {
    set ::balance_pins [dict create]
    foreach pin [get_pins -hierarchical *] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL"} {
            dict set ::balance_pins [$db_pin getId] $pin
        }
    }
}

proc balance_slew {db_pin} {
    balance_arrival $db_pin
    return [get_property [dict get $::balance_pins [$db_pin getId]] slew_max]
}

proc balance_arrival {db_pin} {
    set id [$db_pin getId]
    if {![dict exists $::balance_pins $id]} {
        dict set ::balance_pins $id [get_pins "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"]
    }
    set arrival [get_property [dict get $::balance_pins $id] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"
    }
    return $arrival
}

# Sink pins below a net: register and SRAM clock pins
proc balance_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[balance_is_buffer $inst] || ([balance_is_gate $inst] && [[$pin getMTerm] getName] eq "CLK")} {
                set output [[balance_output $inst] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[[$pin getMTerm] getName] in {CLK A_CLK}} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc balance_stats {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [balance_arrival $pin]
    }
    if {![llength $arrivals]} {
        return {}
    }
    set sum 0.0
    foreach value $arrivals {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

proc balance_update {} {
    estimate_parasitics -placement
    sta::delays_invalid
    sta::arrivals_invalid
}

# Arrival that all but the latest percent of a clock's sinks meet
proc balance_percentile {clock fraction} {
    set arrivals {}
    foreach pin [balance_sinks [[[ord::get_db_block] findBTerm $clock] getNet]] {
        lappend arrivals [balance_arrival $pin]
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]
}

proc balance_report {clock label} {
    set sinks [balance_sinks [[[ord::get_db_block] findBTerm $clock] getNet]]
    lassign [balance_stats $sinks] earliest mean latest
    set fanout 0
    set slew 0.0
    foreach entry [balance_tree $clock] {
        set net [lindex $entry 0]
        set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
    }
    foreach pin $sinks {
        set slew [expr {max($slew, [balance_slew $pin])}]
    }
    set gate_slew 0.0
    foreach entry [balance_tree $clock] {
        foreach pin [[lindex $entry 0] getITerms] {
            if {[$pin isInputSignal] && [balance_is_gate [$pin getInst]] && [[$pin getMTerm] getName] eq "CLK"} {
                set gate_slew [expr {max($gate_slew, [balance_slew $pin])}]
            }
        }
    }
    puts [format "Clock balance %s, %s: %d sinks, arrival %.3f to %.3f ns (mean %.3f), spread %.3f ns, largest fanout %d, slew up to %.3f ns at sinks and %.3f ns at gates" \
        $clock $label [llength $sinks] $earliest $latest $mean [expr {$latest - $earliest}] $fanout $slew $gate_slew]
}

proc balance_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# GATED SUBTREE ROOTS
# The tree builder puts a gated subtree's first buffer at the middle of its
# sinks, and the gate, a one-strength cell, then drives the long wire to it.
# That buffer moves beside its gate.
proc balance_gate_roots {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![balance_is_gate $inst] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads [$pin getInst]
            }
        }
        if {[llength $loads] != 1 || ![balance_is_buffer [lindex $loads 0]]} {
            continue
        }
        set buffer [lindex $loads 0]
        if {[balance_distance $buffer $inst] > 30.0} {
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            incr moved
        }
    }
    return $moved
}

# BRANCH ROOTS
# Each branch root moves to the main-tree net within 500 um whose driver's
# arrival, plus 0.4 ns a millimetre of wire, comes nearest below the arrival
# that puts the branch's mean sink on the target, up to the fanout limit. A
# clock gate more than 150 um from that net is fed by a buffer beside the
# net's driver, which carries the wire, so that neither the tree net nor the
# gate's clock pin sees its slew.
proc balance_branch_roots {clock target lead_of} {
    set block [ord::get_db_block]
    set tree [balance_tree $clock]
    set candidates {}
    foreach entry $tree {
        lassign $entry net branch
        set driver [balance_driver $net]
        if {$branch ne "main" || $driver eq "NULL"} {
            continue
        }
        lappend candidates [list $net [$driver getInst] [balance_arrival $driver]]
    }
    set moved 0
    foreach entry $tree {
        lassign $entry net branch
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || $branch ne "main"} {
                continue
            }
            set lead [apply $lead_of $inst]
            if {$lead eq ""} {
                continue
            }
            set sinks [balance_sinks [[balance_output $inst] getNet]]
            if {![llength $sinks]} {
                continue
            }
            lassign [balance_stats $sinks] earliest mean latest
            set arrival_now [balance_arrival $pin]
            set depth [expr {$mean - $arrival_now}]
            set wanted [expr {$target - $lead - $depth}]
            if {abs($arrival_now - $wanted) < 0.05} {
                continue
            }
            set best "NULL"
            set best_error [expr {abs($arrival_now - $wanted) - 0.05}]
            foreach candidate $candidates {
                lassign $candidate candidate_net candidate_driver arrival
                if {$candidate_driver eq $inst || [string match clock_macro_buffer_* [$candidate_driver getName]]} {
                    continue
                }
                if {[llength [$candidate_net getITerms]] > 8} {
                    continue
                }
                set distance [balance_distance $candidate_driver $inst]
                if {$distance > 500.0} {
                    continue
                }
                set predicted [expr {$arrival + 0.4e-3 * $distance}]
                if {[balance_is_gate $inst] && $distance > 150.0} {
                    set predicted [expr {$predicted + 0.1}]
                }
                if {$predicted > $wanted + 0.03} {
                    continue
                }
                if {$wanted - $predicted < $best_error} {
                    set best $candidate_net
                    set best_error [expr {$wanted - $predicted}]
                    set best_distance $distance
                    set best_driver $candidate_driver
                }
            }
            if {$best eq "NULL" || $best eq $net} {
                continue
            }
            if {[balance_is_gate $inst] && $best_distance > 150.0} {
                set feeder [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_feed_$::balance_index]
                set feeder_net [odb::dbNet_create $block clock_feed_net_$::balance_index]
                incr ::balance_index
                $feeder_net setSigType CLOCK
                [$feeder findITerm A] connect $best
                [$feeder findITerm X] connect $feeder_net
                $feeder setLocation {*}[$best_driver getLocation]
                $feeder setPlacementStatus PLACED
                set best $feeder_net
            }
            set old_driver [balance_driver $net]
            $pin disconnect
            $pin connect $best
            incr moved

            # A feeder left with no load goes
            if {$old_driver ne "NULL" && [string match clock_feed_* [[$old_driver getInst] getName]]
                    && [llength [$net getITerms]] == 1} {
                set feeder [$old_driver getInst]
                [$feeder findITerm A] disconnect
                odb::dbInst_destroy $feeder
                odb::dbNet_destroy $net
            }
        }
    }
    return $moved
}

# PADDING
# Walking down from the root, a subtree whose latest sink is early by more
# than the tolerance gets a chain of buffers at its top, one for each step
# of delay it lacks. A chain that drives a group of registers starts beside
# their driver and ends in a stronger buffer, so that their wire is driven as
# before.
proc balance_pad {clock target step tolerance lead_of} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    set plan {}
    set queue [list [list $root 0.0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net padded
        set registers {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {!([balance_is_buffer $inst] || ([balance_is_gate $inst] && [[$pin getMTerm] getName] eq "CLK"))} {
                if {[[$pin getMTerm] getName] eq "CLK"} {
                    lappend registers $pin
                }
                continue
            }
            set output [[balance_output $inst] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set sinks [balance_sinks $output]
            if {![llength $sinks]} {
                continue
            }
            lassign [balance_stats $sinks] earliest mean latest
            set lead [apply $lead_of $inst]
            if {$lead eq ""} {
                set lead 0.0
            }
            set early [expr {$target - $lead - $latest - $padded}]
            set count [expr {$early > $tolerance ? int(floor(($early + 0.5 * $step) / $step)) : 0}]
            if {$count} {
                lappend plan [list [list $pin] $count]
            }
            lappend queue [list $output [expr {$padded + $count * $step}]]
        }

        # Registers on a net shared with later branches get a chain of their own
        if {[llength $registers]} {
            lassign [balance_stats $registers] earliest mean latest
            set early [expr {$target - $latest - $padded}]
            set count [expr {$early > $tolerance ? int(floor(($early + 0.5 * $step) / $step)) : 0}]
            if {$count} {
                lappend plan [list $registers $count]
            }
        }
    }

    set added 0
    foreach entry $plan {
        lassign $entry pins count
        set inst [[lindex $pins 0] getInst]
        if {[llength $pins] > 1} {
            set inst [[balance_driver [[lindex $pins 0] getNet]] getInst]
        }
        for {set i 0} {$i < $count} {incr i} {
            set index $::balance_index
            set name clock_pad_$index
            incr ::balance_index
            set master [expr {$i == 0 && [llength $pins] > 1 ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set pad_net [odb::dbNet_create $block clock_pad_net_$index]
            $pad_net setSigType CLOCK
            set source [[lindex $pins 0] getNet]
            foreach pin $pins {
                $pin disconnect
                $pin connect $pad_net
            }
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $pad_net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            set pins [list [$buffer findITerm A]]
            incr added
        }
    }
    return $added
}

# Branches whose mean sink is off the target by more than the tolerance
proc balance_outliers {clock target tolerance} {
    foreach entry [balance_tree $clock] {
        lassign $entry net branch
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || !([balance_is_gate $inst] || [string match clock_macro_buffer_* [$inst getName]])} {
                continue
            }
            set sinks [balance_sinks [[balance_output $inst] getNet]]
            lassign [balance_stats $sinks] earliest mean latest
            if {abs($mean - $target) > $tolerance} {
                puts [format "Clock balance %s: branch %s, %d sinks at %.3f to %.3f ns, root input at %.3f ns" \
                    $clock [$inst getName] [llength $sinks] $earliest $latest [balance_arrival $pin]]
            }
        }
    }
}

# FANOUT
# The builder gives some gated subtree roots 16 loads, twice the kit's limit.
# The driver gets a twin on the same input, which takes the loads on the
# side away from the driver's input.
proc balance_split_fanout {clock limit} {
    set block [ord::get_db_block]
    set split 0
    foreach entry [balance_tree $clock] {
        set net [lindex $entry 0]
        set driver [balance_driver $net]
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads $pin
            }
        }
        if {[llength $loads] <= $limit || $driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        set source [[balance_input $inst] getNet]
        if {[llength [$source getITerms]] > $limit} {
            puts "Clock balance $clock: [$net getName] has [llength $loads] loads, and its driver's input net has no room"
            continue
        }
        set sorted {}
        foreach pin $loads {
            lassign [[$pin getInst] getLocation] x y
            lappend sorted [list $x $pin]
        }
        set sorted [lsort -integer -index 0 $sorted]
        set index $::balance_index
        set name clock_split_$index
        incr ::balance_index
        set twin [odb::dbInst_create $block [$inst getMaster] $name]
        set twin_net [odb::dbNet_create $block clock_split_net_$index]
        $twin_net setSigType CLOCK
        [balance_input $twin] connect $source
        [balance_output $twin] connect $twin_net
        set half [expr {[llength $sorted] / 2}]
        set x_sum 0
        set y_sum 0
        foreach item [lrange $sorted $half end] {
            set pin [lindex $item 1]
            $pin disconnect
            $pin connect $twin_net
            lassign [[$pin getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        set count [expr {[llength $sorted] - $half}]
        $twin setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
        $twin setPlacementStatus PLACED
        incr split
    }
    return $split
}
