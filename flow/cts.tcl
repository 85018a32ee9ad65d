source flow/corners.tcl
source flow/order.tcl
read_db $::env(FLOW_DIR)/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)
read_sdc constraints/func.sdc
source flow/rc.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# MACRO CLOCK PINS
# The tree builder puts every SRAM on a macro tree of its own, which clocks
# it well ahead of the registers. Their clock pins come off before the tree
# and go back on the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# CLOCK ROOTS
# Each clock port drives one strong buffer beside its pin. Otherwise the
# port's own driver carries the wire to the tree's first buffer in the
# middle of the core (0.25 pF, 0.4 ns at slow). A net never takes the name of
# a cell here: SPEF writes a net's inner nodes as NET:N, which a reader then
# takes for a pin of the cell, and the net is left partly unannotated.
set dbu [$block getDbUnitsPerMicron]
foreach clock {core_clk fabric_clk} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root_$clock]
    set root_net [odb::dbNet_create $block clock_root_net_$clock]
    $root_net setSigType CLOCK
    foreach pin [$port_net getITerms] {
        $pin disconnect
        $pin connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $root_net
    $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - 10 * $dbu}] [expr {[[$block getCoreArea] yMin] + 4 * 3780}]
    $root setPlacementStatus PLACED
}

# CLOCK TREE
# Leaves take at most 6 loads, which leaves room on every leaf for the spare
# flops of an ECO under the kit's fanout limit of 8. The builder's insertion
# delay model pads every branch to the slowest gated one (1.2 to 1.4 ns of
# delay buffers at the root on this block), so it is off, and the gated
# branches are balanced below instead.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 6 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -no_insertion_delay -apply_ndr none -repair_clock_nets

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return "NULL"
}

# OUTLYING SINKS
# The tree builder hangs a few isolated registers straight on a trunk net,
# up to 900 um from its driver, where the clock pin slews at up to 400 ps.
# Each one moves to the nearest leaf of the same tree that still has room.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
set outliers 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || ![regexp {^clkbuf_[0-9_]+_(.*)$} [[$driver getInst] getName] -> tree]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 150 * [$block getDbUnitsPerMicron]} {
        continue
    }
    set best "NULL"
    set nearest ""
    foreach leaf $leaves {
        set leaf_net [[$leaf findITerm X] getNet]
        if {[llength [$leaf_net getITerms]] > 6 || ![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf getName] -> leaf_tree] ||
            $leaf_tree ne $tree} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $leaf_net
        }
    }
    if {$best ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr outliers
    }
}
puts "Outlying clock sinks moved to a leaf: $outliers"

# MACRO CLOCK LEAVES
# Each SRAM gets a clock buffer of its own beside its clock pin, a twin of
# the buffer one level above the leaf that clocks most of its capture
# registers, and driven from the same net. The balance below then moves its
# input to the net that makes A_CLK lead the registers by about one buffer,
# which the read path through the bank select needs more than the address
# path.
proc capture_registers {macro} {
    set found {}
    set frontier {}
    foreach pin [$macro getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend frontier [$pin getNet]
        }
    }
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || $inst eq $macro || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier [sort_by_name $next]
    }
    return [sort_by_name $found]
}

# A leaf qualifies if buffers alone lead back to the SRAM's own clock net, so
# that no clock gate stands between.
proc ungated_leaf {net root} {
    set leaf $net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return [expr {$leaf ne $root}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set index 0
foreach entry $macro_clocks {
    lassign $entry macro root
    set counts {}
    foreach flop [capture_registers $macro] {
        set net [[$flop findITerm CLK] getNet]
        if {[ungated_leaf $net $root]} {
            dict incr counts $net
        }
    }
    set leaf "NULL"
    set best 0
    dict for {net count} $counts {
        if {$count > $best} {
            set leaf $net
            set best $count
        }
    }

    # An SRAM whose read data reaches no register within a few gates takes
    # the ungated leaf nearest its clock pin.
    if {$leaf eq "NULL"} {
        set clock_box [[$macro findITerm A_CLK] getBBox]
        set pin_x [$clock_box xMin]
        set pin_y [$clock_box yMin]
        set nearest ""
        foreach inst [$block getInsts] {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock_pin getNet] eq "NULL"} {
                continue
            }
            set net [$clock_pin getNet]
            if {![ungated_leaf $net $root]} {
                continue
            }
            lassign [[[net_driver $net] getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set leaf $net
            }
        }
    }
    if {$leaf eq "NULL"} {
        error "no ungated leaf found for [$macro getName]"
    }

    set leaf_buffer [[net_driver $leaf] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set twin [[net_driver $parent] getInst]
    if {![string match sg13g2_buf_* [[$twin getMaster] getName]]} {
        set twin $leaf_buffer
    }
    set source [[$twin findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$twin getMaster] clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    [$macro findITerm A_CLK] connect $net
    set clock_box [[$macro findITerm A_CLK] getBBox]
    set macro_box [$macro getBBox]
    set pin_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set buffer_y [expr {[$macro_box yMin] - 16 * $dbu}]
    } else {
        set buffer_y [expr {[$macro_box yMax] + 12 * $dbu}]
    }
    $buffer setLocation [$clock_box xMin] $buffer_y
    $buffer setPlacementStatus PLACED
    puts "Macro clock: [$macro getName] beside [$twin getName], $best capture registers on the leaf below,\
        [expr {[llength [$source getITerms]] - 1}] loads on its source net"
    incr index
}
global_connect

# CLOCK BALANCE
# Branch roots are moved against the latest main-tree register at slow, and
# early subtrees are then padded up to the arrival that 99% of the sinks
# meet. SRAM clocks lead the registers by 0.45 ns at slow (about 0.3 ns at
# fast). The SRAMs hold their inputs for 0.38 to 0.41 ns after A_CLK at the
# fast corner, more than a register's clock-to-output, so with balanced
# clocks every data, address and enable pin needed a delay cell; the read
# path through the bank select gains the same lead.
source flow/clock_balance.tcl
set ::balance_index 0
puts "Gated subtree roots moved beside their gates: [balance_gate_roots]"
set ::clock_tree_built 1
read_sdc constraints/func.sdc
balance_update
balance_map_pins
set branch_leads {{inst} {
    if {[balance_is_gate $inst]} {
        return 0.0
    }
    if {[string match clock_macro_buffer_* [$inst getName]]} {
        return 0.45
    }
    return ""
}}
set macro_leads {{inst} {
    if {[string match clock_macro_buffer_* [$inst getName]]} {
        return 0.45
    }
    return ""
}}
foreach clock {core_clk fabric_clk} {
    puts "Clock balance $clock: [balance_split_fanout $clock 8] nets over 8 loads split"
    balance_update
    balance_report $clock "after the builder"
    set main_sinks {}
    foreach entry [balance_tree $clock] {
        lassign $entry net branch
        if {$branch ne "main"} {
            continue
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && ![balance_is_buffer $inst] && ![balance_is_gate $inst] && ![[$inst getMaster] isBlock]} {
                lappend main_sinks $pin
            }
        }
    }
    set balance_target($clock) [lindex [balance_stats $main_sinks] 2]
    puts [format "Clock balance %s: target %.3f ns" $clock $balance_target($clock)]
    for {set round 1} {$round <= 2} {incr round} {
        puts "Clock balance $clock, round $round: [balance_branch_roots $clock $balance_target($clock) $branch_leads] branch roots moved"
        balance_update
    }
    balance_report $clock "branch roots moved"
    balance_outliers $clock $balance_target($clock) 0.15
    set balance_target($clock) [expr {max($balance_target($clock), [balance_percentile $clock 0.99])}]
    puts [format "Clock balance %s: padded to %.3f ns" $clock $balance_target($clock)]
    puts "Clock balance $clock: [balance_pad $clock $balance_target($clock) 0.11 0.2 $branch_leads] buffers added"
    balance_update

    # Padding moves the nets that the SRAM clocks hang on, so they are
    # placed again on the padded tree.
    puts "Clock balance $clock: [balance_branch_roots $clock $balance_target($clock) $macro_leads] SRAM clocks moved"
    balance_update
    puts "Clock balance $clock: [balance_pad $clock $balance_target($clock) 0.11 0.2 $branch_leads] buffers added"
    balance_update
    balance_report $clock "padded"
    balance_outliers $clock $balance_target($clock) 0.15
}
detailed_placement
estimate_parasitics -placement
foreach clock {core_clk fabric_clk} {
    balance_report $clock "legalized"
}

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again once it exists.
# Setup is repaired with the scan pins held, as sign-off times it, because a
# free scan_en puts its whole tree against the core period. Hold is repaired
# with them free, so that shift paths get their delay cells too.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100

set ::scan_pins_free 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
unset ::scan_pins_free
read_sdc constraints/func.sdc
estimate_parasitics -placement

# RESET RELEASE
source flow/reset_release.tcl
release_core_reset 0.1 -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(FLOW_DIR)/4_cts.odb

# REPORTS
estimate_parasitics -placement

set clock_file [open $reports/4_clock.rpt w]
foreach corner {slow fast} {
    foreach clock {core_clk fabric_clk} {
        set setup [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min -corner $corner] 0] slack]
        puts $clock_file [format "%-10s %-5s setup %8.3f ns  hold %8.3f ns" $clock $corner $setup $hold]
    }
}

# Leaf fanout, and the largest leaf where the spares sit
set fanouts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} {
        continue
    }
    dict incr fanouts [expr {[llength [$net getITerms]] - 1}]
}
puts $clock_file "Clock net fanout histogram: [lsort -integer -stride 2 -index 0 $fanouts]"
set spare_leaf 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set loads [expr {[llength [[[$inst findITerm CLK] getNet] getITerms]] - 1}]
        set spare_leaf [expr {max($spare_leaf, $loads)}]
    }
}
puts $clock_file "Largest leaf at a spare flop: $spare_leaf loads"
close $clock_file

report_clock_latency -clocks {core_clk fabric_clk} -digits 3 >> $reports/4_clock.rpt
report_clock_skew -digits 3 >> $reports/4_clock.rpt
foreach clock {core_clk fabric_clk} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/4_$clock.rpt
}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/4_hold.rpt
report_tns
report_design_area
