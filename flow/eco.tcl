# POST-ROUTE REPAIR
# Repairs timing and design rules on the routed block with
# the parasitics of the kit's extraction rules (flow/extract.tcl), the same
# rules and corner scaling that sign-off extracts with, then routes only the
# nets whose pins changed. Global-route estimates read setup about 0.4 ns and
# hold about 0.2 ns better than the extraction on this block, so repair at
# global route alone leaves misses that only show here.
# Unchanged cells stay where they are: they are locked around legalization.
source flow/corners.tcl
source flow/reset_release.tcl
set in_db $::env(ECO_IN)
set out_db $::env(ECO_OUT)
set spef_prefix $::env(ECO_SPEF)
set reports $::env(FLOW_DIR)/reports
set round $::env(ECO_ROUND)

read_db $in_db
set_dont_use $::env(DONT_USE_CELLS)
source flow/rc.tcl
set block [ord::get_db_block]

# The port budgets' reference register is picked when the SDC is read, so
# the SDC follows the SPEF, as in sign-off.
proc read_extracted {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef_prefix.$corner.spef
    }
}
read_extracted
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc worst {corner delay} {
    get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack
}
proc report_worst {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s %-8s %-5s setup %8.3f ns  hold %8.3f ns" $::round $label $corner \
            [worst $corner max] [worst $corner min]]
    }
}
report_worst before

# SNAPSHOT
# Each instance's master, place and status, and each net's pins, so that
# what the repair changed is known afterwards.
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
set before_inst [dict create]
foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set before_net [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_net [$net getName] [net_pins $net]
    }
}

# GLOBAL ROUTE
# The router follows the edits from here and routes the changed nets at the
# end. Its global routes are not kept in the database, so no edit below may
# remove a buffer, which would need the routes of both nets.
source flow/grt_setup.tcl
global_route -start_incremental

# REPAIR
# Every fix is chosen by timing on the extracted parasitics. The resizer's
# own repair commands re-estimate every net from its placement, which reads
# the long transport and enable nets up to half lighter than the extraction,
# so the fixes here are made one by one, with the timer read after each.

# CLOCK-PIN SLEW
# The clock stage sizes and balances the tree, and nothing here changes a
# clock net: an upsized driver is rerouted, and the new wire moved hold by
# up to 0.4 ns on an earlier block. Clock pins over 160 ps at slow (about
# 130 ps at typical) are only counted.
set slow_clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
    }
    if {$worst_slew > 0.16} {
        incr slow_clock_nets
        puts [format "Clock slew: %s %.3f ns at slow" [$net getName] $worst_slew]
    }
}
puts "Clock slew: $slow_clock_nets clock nets over 160 ps at slow, left as built"

# HEAVY NETS
# Liberty allows 300 fF on most outputs and slews up to 2.5 ns at the slow
# corner, which is legal but slow. A weak driver (size 1 or 2, a flop among
# them) counts as heavy from 200 fF or a 0.75 ns slew at slow (limits of
# this session only); any driver over its Liberty limit does too. A buffer
# or inverter takes the next fitting size, any other driver gets a
# sg13g2_buf_8 right behind it, which takes all its loads. Tie cells and
# the delay cells of hold repair are left alone in the first pass.
# The timer prints bus bits plain (g_slot[2]) where the database keeps them
# escaped (g_slot\[2\]), and get_pins reads brackets as a pattern, so a
# printed pin name is looked up in the database, both ways.
proc find_iterm {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return "NULL"
    }
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return "NULL"
    }
    return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}
proc violating_drivers {} {
    set channel [file tempfile temp_name]
    close $channel
    report_check_types -max_slew -max_capacitance -violators > $temp_name
    set channel [open $temp_name]
    set text [read $channel]
    close $channel
    file delete $temp_name
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set iterm [find_iterm $pin_name]
        if {$iterm eq "NULL"} {
            continue
        }
        set db_net [$iterm getNet]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} {
            continue
        }
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$db_net getName]
            }
        }
    }
    return $drivers
}
# Sign-off also holds the SRAM input pins to the last slew of their Liberty
# tables (0.595 ns at slow, 0.476 ns at typical, 0.38 ns at fast), which the
# timer does not read as a limit. Their drivers count as heavy from 0.4 ns at
# slow. On the clean run of 8f41849 the second round's reroute took an SRAM
# data net from 46 to 68 fF and its slew from under 0.5 to 0.61 ns, so the
# margin covers a detour of that size.
proc macro_pin_drivers {} {
    set drivers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set db_net [$iterm getNet]
            if {![$iterm isInputSignal] || $db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
                continue
            }
            set pin [get_pins -quiet "[get_full_name [get_cells -quiet [$inst getName]]]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin slew_max] <= 0.4} {
                continue
            }
            foreach driver [$db_net getITerms] {
                if {[$driver isOutputSignal]} {
                    dict set drivers [[$driver getInst] getName] [$db_net getName]
                }
            }
        }
    }
    return $drivers
}
set heavy_fixed 0
foreach pass {weak limit macro} {
    if {$pass eq "weak"} {
        set_max_capacitance 0.2 [current_design]
        set_max_transition 0.75 [current_design]
        set drivers [violating_drivers]
    } elseif {$pass eq "limit"} {
        set_max_capacitance 1000 [current_design]
        set_max_transition 1000 [current_design]
        set drivers [violating_drivers]
    } else {
        set drivers [macro_pin_drivers]
    }
    dict for {inst_name net_name} $drivers {
        set inst [$block findInst $inst_name]
        set master [[$inst getMaster] getName]
        if {$pass eq "weak" && (![regexp {_[12]$} $master] || [regexp {tie|dlygate} $master])} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
            set new_size [expr {$size < 8 ? 8 : 16}]
            replace_cell $inst_name sg13g2_${kind}_$new_size
            puts "Heavy net ($pass): $net_name, $inst_name $master to sg13g2_${kind}_$new_size"
        } elseif {![regexp {_16$} $master]} {
            # At the driver, so that the driver's own net stays short.
            lassign [$inst getLocation] x y
            insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 -buffer_name eco_drive_$heavy_fixed \
                -net_name eco_drive_net_$heavy_fixed \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            puts "Heavy net ($pass): $net_name, sg13g2_buf_8 behind $inst_name ($master)"
        } else {
            puts "Heavy net ($pass): $net_name, driver $inst_name ($master) left as it is"
            continue
        }
        incr heavy_fixed
    }
}
puts "Heavy nets: $heavy_fixed fixes"

# SRAM OUTPUTS
# Sign-off holds an SRAM output to the last load of its Liberty tables
# (64 fF), which the timer does not read as a limit. An output whose net
# reads over 45 fF gets a sg13g2_buf_4 at its pin, which takes every load.
set macro_outputs_fixed 0
set report_file [file tempfile report_name]
close $report_file
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set db_net [$iterm getNet]
        if {![$iterm isOutputSignal] || $db_net eq "NULL"} {
            continue
        }
        report_net -digits 4 [$db_net getName] > $report_name
        set channel [open $report_name]
        set text [read $channel]
        close $channel
        if {![regexp {Total capacitance: \S+-(\S+)} $text -> load] || $load <= 0.045} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net [$db_net getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_sram_out_$macro_outputs_fixed \
            -net_name eco_sram_out_net_$macro_outputs_fixed -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts [format "SRAM output: %s/%s %.1f fF, buffered" [$inst getName] [[$iterm getMTerm] getName] [expr {1000 * $load}]]
        incr macro_outputs_fixed
    }
}
file delete $report_name
puts "SRAM outputs: $macro_outputs_fixed buffered"

# HOLD
# Each endpoint under 30 ps of hold slack at slow or fast gets a delay cell
# in front of it, the smallest that makes its hold without taking its setup
# under 0.1 ns, with the scan pins free and held. An SRAM input pin is held
# to 0.2 ns: on the clean run of 8a02fcb the reroute after this stage moved
# the hold of the SRAM write-data pins by up to 0.4 ns against this stage's
# reading (0.13 ns in a second round), and those pins have over 5 ns of
# setup slack to spend. (Held to 0.2 ns wherever setup had over 2 ns to
# spare, the stage chose 6,893 delay cells, so the wider margin is kept to
# the SRAM pins.)
proc macro_pin {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        return 0
    }
    return [string match RM_IHPSG13_* [get_property $cell ref_name]]
}
proc hold_target {pin} {
    return [expr {[macro_pin $pin] ? 0.2 : 0.03}]
}
proc endpoint_slack {pin delay corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}
proc hold_endpoints {margin {macro_margin 0.2}} {
    set ends {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                -group_path_count 2000 -endpoint_path_count 1 -slack_max [expr {max($margin, $macro_margin)}]] {
            set pin [get_property $path endpoint]
            if {[get_property $path slack] < $margin || [macro_pin $pin]} {
                lappend ends [get_full_name $pin]
            }
        }
    }
    return [lsort -unique $ends]
}
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_fixed 0
set hold_left {}
foreach scan_free {1 0} {
    if {$scan_free} {
        set ::scan_pins_free 1
    } else {
        unset -nocomplain ::scan_pins_free
    }
    read_sdc constraints/func.sdc
    foreach round_pass {1 2 3} {
        set ends [hold_endpoints 0.03]
        if {[llength $ends] == 0} {
            break
        }
        foreach end $ends {
            set pin [get_pins -quiet $end]
            if {$pin eq ""} {
                continue
            }
            set hold [expr {min([endpoint_slack $pin min slow], [endpoint_slack $pin min fast])}]
            set setup [endpoint_slack $pin max slow]
            set target [hold_target $pin]
            if {$hold >= $target} {
                continue
            }
            set name eco_hold_$hold_fixed
            set placed 0
            foreach cell $delay_cells {
                if {!$placed} {
                    insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $name -net_name ${name}_net
                    # The new cell is the endpoint's driver now; the tool may
                    # have added a number to the name.
                    set name [get_full_name [get_cells -of_objects [get_pins -of_objects \
                        [get_nets -of_objects $pin] -filter "direction == output"]]]
                    set placed 1
                } else {
                    replace_cell $name $cell
                }
                set new_hold [expr {min([endpoint_slack $pin min slow], [endpoint_slack $pin min fast])}]
                set new_setup [endpoint_slack $pin max slow]
                if {$new_hold >= $target || $new_setup < 0.1} {
                    break
                }
            }
            if {$new_setup < 0.1 && $setup >= 0.1} {
                set smaller [lindex $delay_cells [expr {max(0, [lsearch $delay_cells $cell] - 1)}]]
                replace_cell $name $smaller
                set cell $smaller
                set new_hold [expr {min([endpoint_slack $pin min slow], [endpoint_slack $pin min fast])}]
            }
            puts [format "Hold: %s %.3f to %.3f ns with %s (setup %.3f)" $end $hold $new_hold $cell \
                [endpoint_slack $pin max slow]]
            incr hold_fixed
        }
    }
}
unset -nocomplain ::scan_pins_free
read_sdc constraints/func.sdc
puts "Hold: $hold_fixed delay cells, endpoints under 30 ps now: [llength [hold_endpoints 0.03 0.03]]"
release_core_reset 0.1 ""

report_worst repaired

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set moved_status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_inst $name] \
            && [lindex [dict get $before_inst $name] 0] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set moved_status $name PLACED
    }
}
detailed_placement
dict for {name status} $moved_status {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# CHANGED NETS
# A net is rerouted when its pins changed, when one of its cells is new,
# resized or moved, or when it is new.
set changed_insts 0
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_inst $name] && [lrange [dict get $before_inst $name] 0 2] eq $now} {
        continue
    }
    incr changed_insts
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

# ROUTE ISLANDS
# On the clean run of 3eb00e8 the router left an antenna diode's stub
# joined to nothing on its net, with no DRC or antenna marker. Nets that the
# input extraction shows with a pin off their route are routed again.
set islands [open $::env(ECO_ISLANDS)]
foreach line [split [read $islands] "\n"] {
    if {$line ne ""} {
        dict set dirty [lindex [split $line " "] 0] 1
        puts "Route island: $line"
    }
}
close $islands

puts "ECO $round: $changed_insts new, resized or moved instances, [dict size $dirty] nets to reroute"
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/5_eco_${round}_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/5_eco_${round}_route_drc.rpt -verbose 1
# On detailed routes, antenna repair takes one iteration, and the reroute
# can break the rule on another net, so it gets up to three rounds.
for {set antenna_round 0} {$antenna_round < 3} {incr antenna_round} {
    if {![check_antennas -report_file $reports/5_eco_${round}_antennas.rpt]} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports/5_eco_${round}_route_drc.rpt -verbose 1
}

# ANTENNA BUFFERS
# A diode does not lift the Metal2 area limit, and on the clean run of
# f9213d4 a 1 mm write-data net kept a ratio of 508 with three diodes. A gate
# pin that still breaks the rule gets a buffer beside it, which leaves the
# gate a short wire, and both nets are routed again.
proc antenna_pins {report_name} {
    set pins {}
    set pin ""
    set channel [open $report_name]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            lappend pins $pin
            set pin ""
        }
    }
    close $channel
    return [lsort -unique $pins]
}
if {[check_antennas -report_file $reports/5_eco_${round}_antennas.rpt]} {
    set violating [antenna_pins $reports/5_eco_${round}_antennas.rpt]
    global_route -start_incremental
    set before_buffers [dict create]
    foreach inst [$block getInsts] {
        dict set before_buffers [$inst getName] 1
    }
    set antenna_nets {}
    foreach pin_name $violating {
        set iterm [find_iterm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "antenna buffer: no pin $pin_name"
        }
        set index [llength $antenna_nets]
        lappend antenna_nets [[$iterm getNet] getName] eco_antenna_net_$index
        lassign [$iterm getAvgXY] found x y
        set sta_pin [get_pins -quiet "[get_full_name [get_cells -quiet [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
        if {$sta_pin eq ""} {
            error "antenna buffer: the timer has no pin $pin_name"
        }
        insert_buffer -load_pins $sta_pin -buffer_cell sg13g2_buf_2 -buffer_name eco_antenna_$index \
            -net_name eco_antenna_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "Antenna: buffer in front of $pin_name"
    }
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before_buffers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach name $antenna_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_${round}_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_eco_${round}_antennas.rpt
global_connect
write_db $out_db
