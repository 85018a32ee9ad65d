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

# LEGALIZATION
# Every cell of the base, reused spares too, is locked, so only new cells
# move. Around each new flop, which stands among its clock leaf's registers,
# base logic cells within 12 um stay free, so that the flop is not pushed
# out of a full row: in the register file one landed 71 um from its leaf
# driver and six clock pins slewed 184 ps at typical. Clock cells, flops
# and spares stay locked.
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
    set free 0
    if {[$inst findITerm CLK] eq "NULL" && ![string match spare_* $name] && ![[$inst getMaster] isBlock]} {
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
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# LEAVES OF NEW FLOPS
# In the dense register file a new flop can land 50 um outside its leaf,
# and six pins behind the one-strength gate then slewed 157 ps at typical.
# A new flop more than 25 um from its leaf driver moves to the nearest leaf
# of the same kind (a copy of its clock gate, or a buf_1 leaf of its clock)
# that has under six loads.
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
set dbu [$block getDbUnitsPerMicron]
set releafed 0
foreach flop [sort_by_name [$block getInsts]] {
    set clock_pin [$flop findITerm CLK]
    if {[dict exists $before_inst [$flop getName]] || $clock_pin eq "NULL" || [$flop findITerm GCLK] ne "NULL"} {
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
        if {$net eq "NULL" || [leaf_loads $net] >= 6} {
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
puts "ECO: $releafed new flops moved to a nearer leaf"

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
