source flow/corners.tcl
source flow/order.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports

read_db $::env(ECO_BASE_DB)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]

# SNAPSHOT
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

remove_fillers
set before_inst [dict create]
foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_net [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_net [$net getName] [net_pins $net]
    }
}

source flow/grt_setup.tcl
global_route -start_incremental

# CONE COPY
# A reused spare flop takes its register's name, so that the netlist keeps
# the patched netlist's register names. A spare gate keeps its own.
proc find_object {kind name} {
    set object [[ord::get_db_block] find$kind $name]
    if {$object eq "NULL"} {
        error "ECO: no [string tolower $kind] $name"
    }
    return $object
}
# A net that loses a load here may leave its driver dead.
proc loosen {net} {
    if {$net ne "NULL"} {
        lappend ::loosened $net
    }
}
proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "ECO: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}
proc eco_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO: cell $name ($master) not created"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $name
}
proc eco_spare {spare name} {
    set inst [find_object Inst $spare]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            loosen [$iterm getNet]
            $iterm disconnect
        }
    }
    if {$name ne $spare} {
        $inst rename $name
    }
    lappend ::reused_spares $name
}
proc eco_connect {inst_name pin net_name} {
    set iterm [[find_object Inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $inst_name/$pin"
    }
    loosen [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_object Net $net_name]
}
proc eco_connect_port {port net_name} {
    set bterm [find_object BTerm $port]
    loosen [$bterm getNet]
    $bterm disconnect
    $bterm connect [find_object Net $net_name]
}
set new_cells {}
set reused_spares {}
set loosened {}
source $eco_dir/eco_patch.tcl
puts "ECO: [llength $new_cells] new cells, [llength $reused_spares] spares reused"

# DEAD GATES
# Starting from the drivers of nets that lost a load, a gate, buffer or tie
# cell that now drives nothing but antenna diodes goes, with its diodes, and
# its own drivers are looked at next. Flops, clock cells, macros and unused
# spares (dont_touch) stay; so does any cell that was dead in the base.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}
proc drivers {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found [$iterm getInst]
            }
        }
    }
    return [sort_by_name $found]
}
set swept {}
set suspects [drivers [sort_by_name $loosened]]
while {[llength $suspects]} {
    set next_nets {}
    foreach inst $suspects {
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp {dfrbp|slgcp|dll|antenna|fill} $master]
                || ![drives_nothing $inst]} {
            continue
        }
        lappend swept "[$inst getName] $master"
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend nets $net
            } else {
                lappend next_nets $net
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            foreach diode [$net getITerms] {
                odb::dbInst_destroy [$diode getInst]
            }
            odb::dbNet_destroy $net
        }
    }
    set suspects [drivers [sort_by_name $next_nets]]
}
puts "ECO: [llength $swept] dead cells swept"
set channel [open $reports/eco_swept.txt w]
puts $channel [join $swept "\n"]
close $channel

# PLACES AND LEAVES OF NEW FLOPS
# Each new flop that reuses no spare takes, among the leaves of its kind (a
# copy of its clock gate, or a buf_1 leaf of its clock whose driver stands
# within 150 um) that stay at five loads or fewer with it, the free row gap
# nearest to one of that leaf's pins, and joins that leaf. It is then
# locked there through legalization. Left to the legalizer, new flops in
# the dense register file landed 60 to 140 um from their leaf, and the
# leaf's clock pins slewed 152 to 256 ps at typical (release 1.2 trials).
proc leaf_kin {driver} {
    set kin {}
    set gate [$driver findITerm GATE]
    if {$gate ne "NULL"} {
        foreach pin [[$gate getNet] getITerms] {
            if {[[$pin getMTerm] getName] eq "GATE" && [[$pin getInst] findITerm GCLK] ne "NULL"} {
                lappend kin [$pin getInst]
            }
        }
    } elseif {[regexp {^clock_leaf_(core_clk|fabric_clk)_[0-9]+$} [$driver getName] -> clock]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp "^clock_leaf_${clock}_\[0-9\]+\$" [$inst getName]]} {
                lappend kin $inst
            }
        }
    }
    return $kin
}
proc leaf_net {driver} {
    foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return "NULL"
}
proc leaf_loads {net} {
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
proc leaf_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return "NULL"
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set leaf_limit 5
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x0 row_y0
# Rows are cut around the macros: each row line holds its segments.
set row_segments [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {[[$row getSite] getWidth] != $site_width || ($x - $row_x0) % $site_width || ($y - $row_y0) % $row_height} {
        error "ECO: row [$row getName] is off the site grid"
    }
    set line [expr {($y - $row_y0) / $row_height}]
    dict lappend row_segments $line [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
    dict set row_orient $line [$row getOrient]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $row_orient]] + 1}]
# Two views of the rows: "all" holds every placed cell, "hard" leaves out
# the base logic cells that legalization may push aside.
array set occupied {}
array set gap_cache {}
proc occupy {layers xlo ylo xhi yhi} {
    global occupied gap_cache row_y0 row_height row_count
    set first [expr {max(0, ($ylo - $row_y0) / $row_height)}]
    set last [expr {min($row_count - 1, ($yhi - 1 - $row_y0) / $row_height)}]
    foreach layer $layers {
        for {set row $first} {$row <= $last} {incr row} {
            lappend occupied($layer,$row) [list $xlo $xhi]
            unset -nocomplain gap_cache($layer,$row)
        }
    }
}
proc free_gaps {layer row} {
    global occupied row_segments gap_cache
    if {[info exists gap_cache($layer,$row)]} {
        return $gap_cache($layer,$row)
    }
    set gaps {}
    if {[dict exists $row_segments $row]} {
        set intervals [lsort -integer -index 0 [expr {[info exists occupied($layer,$row)] ? $occupied($layer,$row) : {}}]]
        foreach segment [dict get $row_segments $row] {
            lassign $segment from segment_end
            foreach interval $intervals {
                lassign $interval xlo xhi
                if {$xhi <= $from || $xlo >= $segment_end} {
                    continue
                }
                if {$xlo > $from} {
                    lappend gaps [list $from $xlo]
                }
                set from [expr {max($from, $xhi)}]
            }
            if {$from < $segment_end} {
                lappend gaps [list $from $segment_end]
            }
        }
    }
    set gap_cache($layer,$row) $gaps
    return $gaps
}
# The nearest free place for a cell of the given width to any of the pins,
# within reach of their bounding box: {cost x y row}, or {} if none.
proc nearest_gap {layer pins width reach} {
    global row_x0 row_y0 row_height row_count site_width
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set left [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
    set right [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
    set first [expr {max(0, ([tcl::mathfunc::min {*}$ys] - $reach - $row_y0) / $row_height)}]
    set last [expr {min($row_count - 1, ([tcl::mathfunc::max {*}$ys] + $reach - $row_y0) / $row_height)}]
    set best {}
    for {set row $first} {$row <= $last} {incr row} {
        set y [expr {$row_y0 + $row * $row_height}]
        set middle_y [expr {$y + $row_height / 2}]
        foreach gap [free_gaps $layer $row] {
            lassign $gap gap_lo gap_hi
            if {$gap_hi < $left || $gap_lo > $right} {
                continue
            }
            set lo [expr {$row_x0 + (($gap_lo - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            set hi [expr {$row_x0 + (($gap_hi - $width - $row_x0) / $site_width) * $site_width}]
            if {$hi < $lo} {
                continue
            }
            foreach pin $pins {
                lassign $pin pin_x pin_y
                set x [expr {$row_x0 + (($pin_x - $width / 2 - $row_x0) / $site_width) * $site_width}]
                set x [expr {min(max($x, $lo), $hi)}]
                set cost [expr {abs($x + $width / 2 - $pin_x) + abs($middle_y - $pin_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $row]
                }
            }
        }
    }
    return $best
}

# A base logic cell: no flop, clock cell, spare, diode or macro.
proc pushable {inst} {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"
            || [string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        return 0
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}
set placed_flops {}
foreach inst [sort_by_name [$block getInsts]] {
    set name [$inst getName]
    set new [expr {![dict exists $before_inst $name] && $name ni $reused_spares}]
    if {$new && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
        lappend placed_flops $inst
        continue
    }
    if {$new} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? [$inst getHalo] : "NULL"}]
    if {$halo ne "NULL"} {
        occupy {all hard} [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } elseif {[pushable $inst]} {
        occupy all [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
        occupy {all hard} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy {all hard} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set kin_cache [dict create]
set pushed_cells {}
foreach flop $placed_flops {
    set clock_pin [$flop findITerm CLK]
    set current [$clock_pin getNet]
    set driver [leaf_driver $current]
    if {$driver eq "NULL"} {
        error "ECO: the clock leaf of [$flop getName] has no driver"
    }
    if {![dict exists $kin_cache [$driver getName]]} {
        dict set kin_cache [$driver getName] [sort_by_name [leaf_kin $driver]]
    }
    lassign [$flop getLocation] flop_x flop_y
    set choices {}
    foreach other [dict get $kin_cache [$driver getName]] {
        set net [leaf_net $other]
        if {$net eq "NULL"} {
            continue
        }
        lassign [center $other] other_x other_y
        if {$net ne $current && (abs($other_x - $flop_x) + abs($other_y - $flop_y) > 150 * $dbu
                || [leaf_loads $net] >= $::leaf_limit)} {
            continue
        }
        if {$net eq $current && [leaf_loads $net] > $::leaf_limit} {
            continue
        }
        set pins {}
        foreach pin [$net getITerms] {
            set load [$pin getInst]
            if {$load ne $flop && ($load ni $placed_flops || [$load getPlacementStatus] eq "LOCKED")} {
                lappend pins [center $load]
            }
        }
        lappend choices [list $net $pins]
    }
    if {![llength $choices]} {
        set pins {}
        foreach pin [$current getITerms] {
            set load [$pin getInst]
            if {$load ne $flop && ($load ni $placed_flops || [$load getPlacementStatus] eq "LOCKED")} {
                lappend pins [center $load]
            }
        }
        lappend choices [list $current $pins]
        puts "ECO: no leaf of [$flop getName]'s kind has room under $::leaf_limit loads; it stays on [$current getName]"
    }
    # A free gap, or failing one within 10 um of the best place, a place
    # taken only by base logic cells, which legalization then pushes aside.
    set places [dict create]
    foreach layer {all hard} {
        set best {}
        foreach reach [list [expr {40 * $dbu}] [expr {120 * $dbu}]] {
            foreach choice $choices {
                lassign $choice net pins
                set place [nearest_gap $layer $pins [[$flop getMaster] getWidth] $reach]
                if {[llength $place] && (![llength $best] || [lindex $place 0] < [lindex $best 0])} {
                    set best [concat $place [list $net]]
                }
            }
            if {[llength $best]} {
                break
            }
        }
        dict set places $layer $best
    }
    set best [dict get $places all]
    if {![llength $best] || [lindex $best 0] > [lindex [dict get $places hard] 0] + 10 * $dbu} {
        set best [dict get $places hard]
    }
    if {![llength $best]} {
        error "ECO: no row gap within 120 um of a clock leaf for [$flop getName]"
    }
    lassign $best cost x y row net
    if {$net ne $current} {
        $clock_pin disconnect
        $clock_pin connect $net
    }
    $flop setOrient [dict get $row_orient $row]
    $flop setLocation $x $y
    $flop setPlacementStatus LOCKED
    set box [$flop getBBox]
    occupy {all hard} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set pushed 0
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $flop && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
                && ([dict exists $before_inst [$other getName]] || [$other getName] in $reused_spares)} {
            if {![pushable $other]} {
                error "ECO: [$flop getName] placed over [$other getName]"
            }
            lappend pushed_cells [$other getName]
            incr pushed
        }
    }
    puts "ECO: [$flop getName] on [$net getName], [format %.1f [expr {$cost / double($dbu)}]] um from its nearest pin,\
        over $pushed base logic cells"
}

# LEGALIZATION
# Every cell of the base, reused spares too, is locked, and so are the new
# flops placed above, so only new logic cells move. Around each new flop,
# base logic cells within 12 um stay free, to make room for the new logic
# beside it. Clock cells, flops and spares stay locked.
set flop_sites {}
foreach inst [$block getInsts] {
    if {![dict exists $before_inst [$inst getName]] && [$inst getName] ni $reused_spares
            && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
        lappend flop_sites [$inst getLocation]
    }
}
set reach [expr {12 * [$block getDbUnitsPerMicron]}]
set unlocked {}
set freed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([dict exists $before_inst $name] || $name in $reused_spares) || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set free [expr {$name in $pushed_cells}]
    if {!$free && [$inst findITerm CLK] eq "NULL" && ![string match spare_* $name] && ![[$inst getMaster] isBlock]} {
        set clock_cell 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        lassign [$inst getLocation] x y
        foreach site $flop_sites {
            if {!$clock_cell && abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) < $reach} {
                set free 1
                break
            }
        }
    }
    if {$free} {
        incr freed
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
}
puts "ECO: $freed base cells left free beside [llength $flop_sites] new flops"
detailed_placement
foreach inst [concat $unlocked $placed_flops] {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# LEAVES OF REUSED SPARE FLOPS
# A reused spare flop more than 25 um from its leaf driver moves to the
# nearest leaf of the same kind that stays at five loads or fewer with it,
# if that leaf is nearer. The other new flops chose their leaf above.
set releafed 0
foreach flop [sort_by_name [$block getInsts]] {
    set clock_pin [$flop findITerm CLK]
    if {[dict exists $before_inst [$flop getName]] || $clock_pin eq "NULL" || [$flop findITerm GCLK] ne "NULL"
            || $flop in $placed_flops} {
        continue
    }
    set driver "NULL"
    foreach pin [[$clock_pin getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$flop getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$gap <= 25 * $dbu} {
        continue
    }
    set best "NULL"
    foreach other [leaf_kin $driver] {
        set net [leaf_net $other]
        if {$net eq "NULL" || [leaf_loads $net] >= $leaf_limit} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $gap} {
            set gap $distance
            set best $net
        }
    }
    if {$best ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect $best
        puts "ECO: [$flop getName] moves to leaf [$best getName], [format %.1f [expr {$gap / double($dbu)}]] um from its driver"
        incr releafed
    }
}
puts "ECO: $releafed reused spare flops moved to a nearer leaf"

# CHANGED NETS
set moved 0
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq $now} {
        continue
    }
    if {[dict exists $before_inst $name]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
        dict set dirty $name 1
    }
}
set channel [open $reports/eco_rerouted.txt w]
foreach name [lsort [dict keys $dirty]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        puts "ECO: clock net $name changed pins"
    }
    puts $channel $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $channel
puts "ECO: $moved base cells moved or resized, [dict size $dirty] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# The antenna repair and fill follow in flow/eco_ring_down_finish.tcl, a
# session to each round: a second repair_antennas in this session crashed
# in its diode placement (signal 11 in dbInst::getBBox) on the trial block.
write_db $eco_dir/eco_route.odb
