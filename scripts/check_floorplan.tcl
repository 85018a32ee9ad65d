set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
if {![file exists $database]} {
    puts "FAIL: $database does not exist"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# FLOW SETTINGS
set settings {CORE_UTILIZATION 52 MAX_ROUTING_LAYER Metal5 IO_PLACER_H Metal3 IO_PLACER_V Metal2
    SCAN_CHAINS_CORE 7 SCAN_CHAINS_FABRIC 1}
foreach {name target} $settings {
    if {![info exists ::env($name)]} {
        fail "flow setting $name is not set"
    } elseif {$::env($name) ne $target} {
        fail "flow setting $name is $::env($name), the target is $target"
    }
}
set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 0}]
if {$halo < 5} {
    fail "flow setting MACRO_HALO is $halo um, at least 5 um is needed"
}

# UTILIZATION
set macros {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
puts [format "Core %.2f x %.2f um, utilization %.2f%%, %d cells, %d macros" \
    [microns [$core dx]] [microns [$core dy]] $utilization [llength $cells] [llength $macros]]
if {abs($utilization - 52.0) > 2.0} {
    fail [format "utilization %.2f%% is outside 52%% +/- 2 points" $utilization]
}

# ASPECT RATIO
set aspect [expr {[$core dx] / double([$core dy])}]
puts [format "Core aspect ratio %.3f" $aspect]
if {$aspect < 1.5 || $aspect > 1.7} {
    fail [format "core aspect ratio %.3f is outside 1.5 to 1.7" $aspect]
}

# MACRO ROWS
set plane_macros {}
set profile_macros {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_1024x64_c2_bm_bist { lappend plane_macros $inst }
        RM_IHPSG13_1P_256x16_c2_bm_bist { lappend profile_macros $inst }
        default { fail "unexpected macro [$inst getName]" }
    }
}
if {[llength $plane_macros] != 12 || [llength $profile_macros] != 2} {
    fail "expected 12 plane macros and 2 profile macros, found [llength $plane_macros] and [llength $profile_macros]"
}

set rows {}
foreach inst $plane_macros {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_names {top middle bottom}
set row_orientations {R0 MX MX}
set row_bottoms [lsort -integer -decreasing [dict keys $rows]]
if {[llength $row_bottoms] != 3} {
    fail "plane macros stand in [llength $row_bottoms] rows, expected 3"
}
foreach bottom [lrange $row_bottoms 0 2] row $row_names orientation $row_orientations plane {0 1 2} {
    if {$bottom eq ""} {
        break
    }
    set members [dict get $rows $bottom]
    if {[llength $members] != 4} {
        fail "the $row row holds [llength $members] macros, expected 4"
    }
    foreach inst $members {
        if {[$inst getOrient] ne $orientation} {
            fail "macro [$inst getName] in the $row row has orientation [$inst getOrient], expected $orientation"
        }
        if {![regexp {MACRO\\?\[(\d+)\\?\]} [$inst getName] -> index] || $index / 4 != $plane} {
            fail "macro [$inst getName] in the $row row is not of plane $plane"
        }
    }
}

# CHANNELS
if {[llength $row_bottoms] == 3} {
    set top_row [dict get $rows [lindex $row_bottoms 0]]
    set middle_row [dict get $rows [lindex $row_bottoms 1]]
    set bottom_row [dict get $rows [lindex $row_bottoms 2]]
    set channel_a [list [[[lindex $middle_row 0] getBBox] yMax] [[[lindex $top_row 0] getBBox] yMin]]
    set channel_b [list [[[lindex $bottom_row 0] getBBox] yMax] [[[lindex $middle_row 0] getBBox] yMin]]

    set edges {}
    foreach inst $middle_row {
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    set edges [lsort -integer $edges]
    set spine [list [lindex $edges 3] [lindex $edges 4]]
    if {[microns [expr {[lindex $spine 1] - [lindex $spine 0]}]] < 100.0} {
        fail "the spine between the second and third macro columns is narrower than 100 um"
    }

    foreach inst $profile_macros {
        set box [$inst getBBox]
        if {[$box yMin] < [lindex $channel_b 0] || [$box yMax] > [lindex $channel_b 1] ||
            [$box xMin] > [$core xMin] + [$core dx] / 4} {
            fail "profile macro [$inst getName] is not at the west end of channel B"
        }
    }
}

# KEEP-OUTS
set halo_dbu [expr {round($halo * $dbu) - 1}]
set cell_boxes [lmap cell $cells {
    set box [$cell getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach inst $macros {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $halo_dbu}]
    set y_low [expr {[$box yMin] - $halo_dbu}]
    set x_high [expr {[$box xMax] + $halo_dbu}]
    set y_high [expr {[$box yMax] + $halo_dbu}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    set intruders 0
    foreach cell_box $cell_boxes {
        lassign $cell_box cell_x_low cell_y_low cell_x_high cell_y_high
        if {$cell_x_low < $x_high && $x_low < $cell_x_high && $cell_y_low < $y_high && $y_low < $cell_y_high} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells lie within the $halo um keep-out of macro [$inst getName]"
    }
}

# PINS
proc pin_edge {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$::die xMin]} { return [list west $layer [$box yMin]] }
            if {[$box xMax] >= [$::die xMax]} { return [list east $layer [$box yMin]] }
            if {[$box yMin] <= [$::die yMin]} { return [list south $layer [$box xMin]] }
            if {[$box yMax] >= [$::die yMax]} { return [list north $layer [$box xMin]] }
            return [list inside $layer 0]
        }
    }
    return [list unplaced none 0]
}

if {[llength $row_bottoms] == 3} {
    set sides [list \
        {line_in_*} west $channel_b \
        {pass_in_*} west $channel_b \
        {pass_out_*} east $channel_b \
        {voxel_*} east $channel_a \
        {ahb_*} north $spine \
        {core_clk fabric_clk core_rst_n fabric_rst_n scan_*} south $spine]
    set pin_layers {west Metal3 east Metal3 north Metal2 south Metal2}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set matched 0
        foreach {patterns side range} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set matched 1
                    break
                }
            }
            if {!$matched} {
                continue
            }
            lassign [pin_edge $bterm] edge layer position
            if {$edge ne $side} {
                fail "pin $name is on the $edge edge, expected $side"
            } elseif {$position < [lindex $range 0] || $position > [lindex $range 1]} {
                fail "pin $name at [microns $position] um lies outside [microns [lindex $range 0]] to [microns [lindex $range 1]] um on the $side edge"
            }
            if {$edge in {west east north south} && $layer ne [dict get $pin_layers $edge]} {
                fail "pin $name is on $layer, expected [dict get $pin_layers $edge]"
            }
            break
        }
        if {!$matched} {
            fail "pin $name belongs to no interface"
        }
    }
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                    fail "supply net [$net getName] has a shape on TopMetal2"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
            fail "signal net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}

# SCAN CHAINS
# A chain is followed from its scan_in port through scan data pins and
# buffers to a scan_out port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input "NULL"
        foreach name {CLK A} {
            set input [[$driver getInst] findITerm $name]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc next_in_chain {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    if {$depth > 16} {
        return {}
    }
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} {
            return [list flop [$pin getInst]]
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        # Hold repair puts delay cells into the chains as well as buffers.
        if {[[$pin getMTerm] getName] eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
            set found [next_in_chain [[$inst findITerm X] getNet] [expr {$depth + 1}]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

set chains 0
for {set index 0} {$index < 8} {incr index} {
    set expected_clock [expr {$index < 7 ? "core_clk" : "fabric_clk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$index\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    while {1} {
        set step [next_in_chain $net 0]
        if {![llength $step]} {
            break
        }
        lassign $step kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        incr length
        set last $item
        if {[clock_root [$item findITerm CLK]] ne $expected_clock} {
            fail "chain $index holds [$item getName], which is not clocked by $expected_clock"
            break
        }
        if {$length > 100000} {
            fail "chain $index does not end"
            break
        }
        set net [[$item findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index from scan_in\[$index\] does not reach scan_out\[$index\]"
        continue
    }
    if {[string match *first_stage* [$last getName]]} {
        fail "chain $index ends on synchronizer stage [$last getName]"
    }
    puts "Scan chain $index: $length flops on $expected_clock"
    incr chains
}
if {$chains != 8} {
    fail "$chains complete scan chains, expected 8"
}

# RESULT
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $database"
    exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
