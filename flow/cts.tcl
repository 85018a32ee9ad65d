source flow/corners.tcl
source flow/order.tcl
read_db $::env(FLOW_DIR)/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)
read_sdc constraints/func.sdc
source flow/rc.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# MACRO CLOCK PINS
# The SRAM clock pins come off before the tree is built and go back on it
# at a planned lead on their capture registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macro_clocks $inst
    [$inst findITerm A_CLK] disconnect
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

source flow/clock_tree.tcl

# CLOCK SINKS
# Every pin that the clock port fed now hangs on its root net. Clock gates
# are split into leaves of their own registers, and the ungated registers
# are cut into leaves behind buffers that match the gate's delay. A leaf
# spans at most 50 um (half-perimeter), because its driver is a
# one-strength cell: on the routed block of 3eb00e8, six registers over 70
# to 100 um slewed 0.15 to 0.18 ns at typical, and under 50 um at most
# 0.137 ns.
set leaf_size 6
set leaf_limit [expr {50 * $dbu}]
set drivers {}
foreach clock {core_clk fabric_clk} {
    set root_net [$block findNet clock_root_net_$clock]
    set gates {}
    set sinks {}
    foreach pin [$root_net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        if {[is_clock_gate [$pin getInst]]} {
            lappend gates [$pin getInst]
        } else {
            lappend sinks $pin
        }
    }
    set gate_count [llength $gates]
    set clock_drivers {}
    foreach gate [sort_by_name $gates] {
        lappend clock_drivers {*}[split_gate $gate $leaf_size $leaf_limit]
    }
    set gated [llength $clock_drivers]
    lappend clock_drivers {*}[ungated_leaves $clock $sinks $leaf_size $leaf_limit sg13g2_buf_1]
    puts "Clock $clock: $gate_count gates split into $gated gated leaves,\
        [llength $sinks] ungated sinks in [expr {[llength $clock_drivers] - $gated}] leaves"
    dict set drivers $clock $clock_drivers
}

# CLUSTERS
# A cluster spans at most 300 um, so that the cluster buffer's delay varies
# little with its wire.
foreach clock {core_clk fabric_clk} {
    dict set cluster_buffers $clock [clusters $clock [dict get $drivers $clock] 8 [expr {300 * $dbu}] sg13g2_buf_8]
    puts "Clock $clock: [llength [dict get $cluster_buffers $clock]] cluster buffers"
}

# CORE TRUNK
# A repeater halfway up the spine, then one buffer midway between the
# channel centres, which drives both channels with equal wire.
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        set box [$inst getBBox]
        dict set rows [$box yMin] [$box yMax]
    }
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] != 3} {
    error "expected three macro rows, found [llength $row_bottoms]"
}
set channels [dict create \
    B [list [dict get $rows [lindex $row_bottoms 0]] [lindex $row_bottoms 1]] \
    A [list [dict get $rows [lindex $row_bottoms 1]] [lindex $row_bottoms 2]]]
set centre_a [expr {[::tcl::mathop::+ {*}[dict get $channels A]] / 2}]
set centre_b [expr {[::tcl::mathop::+ {*}[dict get $channels B]] / 2}]
set spine_y [expr {($centre_a + $centre_b) / 2}]
set root_y [lindex [inst_center [$block findInst clock_root_core_clk]] 1]
set repeater [clock_buffer sg13g2_buf_16 clock_trunk_core_clk_0 [$block findNet clock_root_net_core_clk] \
    $spine_x [expr {($root_y + $spine_y) / 2}]]
set spine [clock_buffer sg13g2_buf_16 clock_trunk_core_clk_1 [[$repeater findITerm X] getNet] $spine_x $spine_y]

# CHANNEL TREES
# Three halvings of the core width in each channel, then an H of four taps
# on two rows a quarter of the channel height from its centre.
set taps {}
dict for {channel bounds} $channels {
    lassign $bounds bottom top
    set centre_y [expr {($bottom + $top) / 2}]
    set quarter [expr {($top - $bottom) / 4}]
    set head [clock_buffer sg13g2_buf_16 clock_channel_$channel [[$spine findITerm X] getNet] $spine_x $centre_y]
    set nodes [list [list [[$head findITerm X] getNet] $spine_x]]
    for {set level 1} {$level <= 3} {incr level} {
        set step [expr {$width / (2 ** ($level + 1))}]
        set next {}
        foreach node $nodes {
            lassign $node net x
            foreach side {-1 1} {
                set child_x [expr {$x + $side * $step}]
                set child [clock_buffer sg13g2_buf_16 clock_split_${channel}_${level}_[llength $next] $net $child_x $centre_y]
                lappend next [list [[$child findITerm X] getNet] $child_x]
            }
        }
        set nodes $next
    }
    set step [expr {$width / 32}]
    foreach node $nodes {
        lassign $node net x
        foreach side_y {-1 1} {
            foreach side_x {-1 1} {
                set name clock_tap_${channel}_[llength $taps]
                set tap_x [expr {$x + $side_x * $step}]
                set tap_y [expr {$centre_y + $side_y * $quarter}]
                set tap [clock_buffer sg13g2_buf_16 $name $net $tap_x $tap_y]
                lappend taps [list $name $tap_x $tap_y [[$tap findITerm X] getNet] $net]
            }
        }
    }
}
# A tap that no cluster joins stays, so that every split net drives four
# equal loads.
set farthest [join_taps [dict get $cluster_buffers core_clk] $taps 8]
puts [format "Clock core_clk: %d taps, cluster buffers up to %.0f um from their tap" [llength $taps] [expr {$farthest / double($dbu)}]]

# FABRIC TRUNK
# The fabric registers all lie in the register file, so the trunk runs
# straight to the centroid of their clusters, with a repeater every 600 um
# or less, and ends in as many taps as the clusters need.
set fabric_clusters [dict get $cluster_buffers fabric_clk]
set points {}
foreach buffer $fabric_clusters {
    lappend points [point_of_inst $buffer]
}
lassign [centroid $points] end_x end_y
lassign [inst_center [$block findInst clock_root_fabric_clk]] start_x start_y
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set segments [expr {max(1, int(ceil($length / (600.0 * $dbu))))}]
set net [$block findNet clock_root_net_fabric_clk]
for {set index 1} {$index <= $segments} {incr index} {
    set x [expr {$start_x + ($end_x - $start_x) * $index / $segments}]
    set y [expr {$start_y + ($end_y - $start_y) * $index / $segments}]
    set net [[[clock_buffer sg13g2_buf_16 clock_trunk_fabric_clk_$index $net $x $y] findITerm X] getNet]
}
set fabric_taps {}
foreach group [split_points $points [expr {([llength $points] + 7) / 8}]] {
    set name clock_tap_fabric_[llength $fabric_taps]
    lassign [centroid $group] x y
    set tap [clock_buffer sg13g2_buf_16 $name $net $x $y]
    lappend fabric_taps [list $name $x $y [[$tap findITerm X] getNet] $net]
}
join_taps $fabric_clusters $fabric_taps 8
puts "Clock fabric_clk: $segments trunk buffers, [llength $fabric_taps] taps"

# SRAM CLOCKS
# Each SRAM clock buffer hangs on the net above the tap that serves most of
# its capture registers, one level above their leaf in the channel tree, and
# stands beside the tap of that net nearest its clock pin. It skips the tap,
# cluster and leaf stages, which gives A_CLK its lead on those registers.
set index 0
foreach macro $macro_clocks {
    set counts {}
    foreach flop [capture_registers $macro] {
        set tap [tap_above $flop]
        if {$tap ne ""} {
            dict incr counts $tap
        }
    }
    set clock_box [[$macro findITerm A_CLK] getBBox]
    set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    set pin_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set ranked {}
    foreach tap $taps {
        lassign $tap name tap_x tap_y tap_net parent
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        lappend ranked [list $count [expr {abs($pin_x - $tap_x) + abs($pin_y - $tap_y)}] $name $tap]
    }
    set ranked [lsort -integer -index 1 [lsort -dictionary -index 2 $ranked]]
    set parent [lindex [lindex [lsort -integer -decreasing -index 0 $ranked] 0] 3 4]
    set chosen ""
    foreach item $ranked {
        lassign [lindex $item 3] name tap_x tap_y tap_net tap_parent
        if {$tap_parent eq $parent} {
            set chosen [lindex $item 3]
            break
        }
    }
    if {[llength [$parent getITerms]] > 8} {
        error "no room for the clock of [$macro getName] on [$parent getName]"
    }
    lassign $chosen name tap_x tap_y
    set buffer [clock_buffer sg13g2_buf_16 clock_macro_$index $parent $tap_x [expr {$tap_y + 10 * $dbu}]]
    [$macro findITerm A_CLK] connect [[$buffer findITerm X] getNet]
    puts "SRAM clock: [$macro getName] beside $name, [tcl::mathop::+ 0 {*}[dict values $counts]] capture registers,\
        [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] of them on that tap"
    incr index
}

# Nothing but the trunk may be left on the root nets
foreach clock {core_clk fabric_clk} {
    set loads [expr {[llength [[$block findNet clock_root_net_$clock] getITerms]] - 2}]
    if {$loads} {
        error "$loads pins left on the root net of $clock"
    }
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again once it exists.
# Setup is repaired with the scan pins held, as sign-off times it, because a
# free scan_en puts its whole tree against the core period. Hold is repaired
# with them free, so that shift paths get their delay cells too.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
foreach clock {core_clk fabric_clk} {
    arrival_report $clock "legalized"
}

# The copies of a gate share its enable and scan enable nets, which then
# drive up to 86 pins and need buffers before setup can be judged.
repair_design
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
foreach clock {core_clk fabric_clk} {
    arrival_report $clock "repaired"
}
report_tns
report_design_area
