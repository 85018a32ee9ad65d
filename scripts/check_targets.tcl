set database $::env(TARGETS_DB)
set corner [expr {[info exists ::env(TARGETS_CORNER)] ? $::env(TARGETS_CORNER) : "slow"}]
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib ADDITIONAL_SLOW_LIBS}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib ADDITIONAL_TYP_LIBS}
}
lassign [dict get $corner_libs $corner] stdcell_lib macro_libs
read_liberty $::env(PLATFORM_DIR)/lib/$stdcell_lib
foreach lib $::env($macro_libs) {
    read_liberty $lib
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Ports and pins that a net feeds. Buffers and delay cells, which repair and
# hold fixing insert, are looked through.
proc reached {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                lappend found [list pin $pin]
            }
        }
    }
    return $found
}

# The one flop whose D pin a net reaches, or NULL
proc next_flop {net} {
    set flops {}
    foreach item [reached $net] {
        lassign $item kind pin
        if {$kind eq "pin" && [[$pin getMTerm] getName] eq "D"} {
            lappend flops [$pin getInst]
        }
    }
    return [expr {[llength $flops] == 1 ? [lindex $flops 0] : "NULL"}]
}

# PASS-THROUGH
# Each bit is traced from its pass_in port to the stage 1 register, on to the
# stage 2 register and out at its pass_out port.
set distance_limit 200.0
set bits [list {pass_in_valid pass_out_valid}]
for {set i 0} {$i < 72} {incr i} {
    lappend bits [list "pass_in_data\[$i\]" "pass_out_data\[$i\]"]
}
set traced 0
set distances(west) {}
set distances(east) {}
foreach bit $bits {
    lassign $bit input output
    set first [next_flop [[$block findBTerm $input] getNet]]
    if {$first eq "NULL"} {
        fail "no single stage 1 register behind $input"
        continue
    }
    set second [next_flop [[$first findITerm Q] getNet]]
    if {$second eq "NULL"} {
        fail "no single stage 2 register behind [$first getName]"
        continue
    }
    if {[list port $output] ni [reached [[$second findITerm Q] getNet]]} {
        fail "stage 2 register [$second getName] does not drive $output"
        continue
    }
    foreach inst [list $first $second] {
        if {![string match u_pass_through.* [$inst getName]]} {
            fail "register [$inst getName] on $input lies outside u_pass_through"
        }
    }
    lappend distances(west) [list [microns [expr {[[$first getBBox] xMax] - [$die xMin]}]] $input]
    lappend distances(east) [list [microns [expr {[$die xMax] - [[$second getBBox] xMin]}]] $output]
    incr traced
}
puts "Pass-through: $traced of [llength $bits] bits traced through two registers"

# A register counts as within the band only when its whole cell is.
foreach edge {west east} stage {1 2} {
    set outside 0
    set farthest {0.0 none}
    foreach item $distances($edge) {
        if {[lindex $item 0] > $distance_limit} {
            incr outside
        }
        if {[lindex $item 0] > [lindex $farthest 0]} {
            set farthest $item
        }
    }
    puts [format "Pass-through stage %d: %d of %d registers within %.0f um of the %s edge, the farthest at %.1f um (%s)" \
        $stage [expr {[llength $distances($edge)] - $outside}] [llength $distances($edge)] $distance_limit $edge {*}$farthest]
    if {$outside} {
        fail [format "%d stage %d registers lie more than %.0f um from the %s edge" $outside $stage $distance_limit $edge]
    }
}

# CLOCK TREES
# Before clock tree synthesis every sink hangs on the clock port's own net.
# The tree counts as built once that net feeds only buffers.
proc tree_built {clock} {
    foreach pin [[[$::block findBTerm $clock] getNet] getITerms] {
        if {[$pin isInputSignal] && ![regexp {^sg13g2_(buf|inv)} [[[$pin getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set stage_past_tree [regexp {(4_cts|5_\w+|6_final)\.odb$} $database]
set measured {}
foreach clock {core_clk fabric_clk} {
    if {[tree_built $clock]} {
        lappend measured $clock
    } elseif {$stage_past_tree} {
        fail "$database is past clock tree synthesis, but $clock still drives its sinks directly"
    }
}

# Arrivals are read at the slow corner and clock-pin slew at typical, where
# sign-off limits it to 150 ps, against 135 ps. The derates stay out, since
# they widen every arrival window and are counted in the timing sign-off. A
# routed block is read with its extracted parasitics of that corner
# (TARGETS_SPEF), a placed one with placement estimates.
set routed [regexp {(5_\w+|6_final)\.odb$} $database]
if {[llength $measured]} {
    read_sdc constraints/func.sdc
    set_propagated_clock [get_clocks $measured]
    unset_timing_derate
    if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
        if {![file exists $::env(TARGETS_SPEF)]} {
            fail "parasitics $::env(TARGETS_SPEF) not found"
        } else {
            read_spef $::env(TARGETS_SPEF)
            puts "Parasitics: $::env(TARGETS_SPEF) at the $corner corner"
        }
    } elseif {$routed} {
        fail "$database is routed, but no extracted parasitics were given (TARGETS_SPEF)"
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        puts "Parasitics: placement estimates at the $corner corner"
    }
}
set skew_limits {core_clk 0.3 fabric_clk 0.2}
set insertion_limits {core_clk 2.5}
set clock_slew_limit 0.135
set lead_target 0.45
set lead_tolerance 0.1
set port_skew_limit 0.4

# Clock gates are counted under the clock that reaches their CLK pin.
set gate_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] && [llength $measured]} {
        fail "clock gate [get_full_name $cell] has no clock at its CLK pin"
    }
    foreach clock $clocks {
        dict lappend gate_pins [get_property $clock name] $pin
    }
}

proc span {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A database name without the escapes of its brackets
proc plain {name} {
    return [string map {\\ {}} $name]
}

# PORT REGISTERS
# Registers on a path from an input port that is timed against a clock, or
# on a path to an output port, as sign-off's port skew counts them. An input
# without a clocked arrival (core_rst_n, bounded by a maximum delay alone)
# is left out.
set port_registers {}
if {$corner eq "slow" && [llength $measured]} {
    set port_pins {}
    foreach port [all_inputs -no_clocks] {
        set path [lindex [find_timing_paths -from $port -path_delay max] 0]
        if {$path eq "" || [get_property $path startpoint_clock] eq "NULL"} {
            continue
        }
        lappend port_pins {*}[get_fanout -from $port -endpoints_only -flat -trace_arcs timing]
    }
    lappend port_pins {*}[get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing]
    foreach pin $port_pins {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL"} {
            dict set port_registers [[$db_pin getInst] getName] 1
        }
    }
}

# SRAM CAPTURE REGISTERS
# The flops whose D pin an SRAM's outputs reach through at most five
# combinational gates, by the rule the clock stage places the SRAM clocks
# with.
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
                        dict set found [$inst getName] 1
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
        set frontier [lsort -unique $next]
    }
    return [dict keys $found]
}

# CLOCK TARGETS
# Skew is the spread of the rising arrival over the registers and clock
# gates, and insertion delay the latest register arrival. The SRAM clocks
# stay out of the skew, since they lead their capture registers on purpose;
# each lead is held to its own window instead.
set leads_measured {}
foreach clock {core_clk fabric_clk} {
    if {$clock ni $measured} {
        puts "Clock $clock: no tree in $database, the clock targets are measured from 4_cts on"
        continue
    }
    set register_arrivals {}
    set macro_arrivals {}
    set slews {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins -edge_triggered]] {
        set arrival [get_property $pin arrival_max_rise]
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string is double -strict $arrival]} {
            fail "register clock pin [get_full_name $pin] has no arrival on $clock"
        } elseif {[[$inst getMaster] isBlock]} {
            dict set macro_arrivals [$inst getName] $arrival
        } else {
            dict set register_arrivals [$inst getName] $arrival
        }
    }
    set gate_arrivals {}
    foreach pin [expr {[dict exists $gate_pins $clock] ? [dict get $gate_pins $clock] : {}}] {
        set arrival [get_property $pin arrival_max_rise]
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        if {![string is double -strict $arrival]} {
            fail "clock gate pin [get_full_name $pin] has no arrival on $clock"
        } else {
            lappend gate_arrivals $arrival
        }
    }
    if {![dict size $register_arrivals]} {
        fail "no registers found on $clock"
        continue
    }

    # Slew
    if {$corner eq "typ"} {
        lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
        puts [format "Clock %s: clock-pin slew up to %.3f ns at typical over %d pins (%s)" $clock $slew [llength $slews] $pin]
        if {$slew > $clock_slew_limit} {
            fail [format "clock-pin slew of %s reaches %.3f ns at typical, the target is %.3f ns" $clock $slew $clock_slew_limit]
        }
        continue
    }

    # Skew and insertion delay
    set registers [dict values $register_arrivals]
    lassign [span [concat $registers $gate_arrivals]] earliest latest
    set skew [expr {$latest - $earliest}]
    set insertion [tcl::mathfunc::max {*}$registers]
    set line [format "Clock %s: %d registers at %.3f to %.3f ns" $clock [llength $registers] {*}[span $registers]]
    if {[llength $gate_arrivals]} {
        append line [format ", %d clock gates at %.3f to %.3f ns" [llength $gate_arrivals] {*}[span $gate_arrivals]]
    }
    if {[dict size $macro_arrivals]} {
        append line [format ", %d SRAMs at %.3f to %.3f ns" [dict size $macro_arrivals] {*}[span [dict values $macro_arrivals]]]
    }
    append line [format ", skew %.3f ns, insertion delay %.3f ns" $skew $insertion]
    puts $line
    if {$skew > [dict get $skew_limits $clock]} {
        fail [format "skew of %s over registers and clock gates is %.3f ns, the target is %.1f ns" $clock $skew [dict get $skew_limits $clock]]
    }
    if {[dict exists $insertion_limits $clock] && $insertion > [dict get $insertion_limits $clock]} {
        fail [format "insertion delay of %s is %.3f ns, the target is %.1f ns" $clock $insertion [dict get $insertion_limits $clock]]
    }

    # SRAM leads
    foreach name [lsort -dictionary [dict keys $macro_arrivals]] {
        dict set leads_measured $name 1
        set macro [$block findInst $name]
        set label [plain $name]
        set captured {}
        set foreign {}
        foreach register [capture_registers $macro] {
            if {[dict exists $register_arrivals $register]} {
                lappend captured [dict get $register_arrivals $register]
            } else {
                lappend foreign $register
            }
        }
        if {[llength $foreign]} {
            fail "SRAM $label has [llength $foreign] capture registers off $clock, such as [plain [lindex $foreign 0]]"
        }
        if {![llength $captured]} {
            fail "SRAM $label: no capture register on $clock within five gates of its read data, the lead is not measured"
            continue
        }
        set clock_arrival [dict get $macro_arrivals $name]
        set lead [expr {[mean $captured] - $clock_arrival}]
        puts [format "SRAM %s: A_CLK at %.3f ns, %d capture registers at %.3f ns on average, lead %.3f ns" \
            $label $clock_arrival [llength $captured] [mean $captured] $lead]
        if {abs($lead - $lead_target) > $lead_tolerance} {
            fail [format "SRAM %s leads its capture registers by %.3f ns, the target is %.2f +/- %.2f ns" \
                $label $lead $lead_target $lead_tolerance]
        }
    }

    # Port registers
    # The mean is taken over the registers alone, as sign-off's port budgets
    # take it.
    set center [mean $registers]
    set over {}
    set farthest {-1.0 0.0 none}
    set count 0
    foreach name [lsort -dictionary [dict keys $register_arrivals]] {
        if {![dict exists $port_registers $name]} {
            continue
        }
        incr count
        set arrival [dict get $register_arrivals $name]
        set off [expr {abs($arrival - $center)}]
        if {$off > [lindex $farthest 0]} {
            set farthest [list $off $arrival [plain $name]]
        }
        if {$off > $port_skew_limit} {
            lappend over $name
        }
    }
    if {!$count} {
        fail "no port registers found on $clock"
        continue
    }
    puts [format "Port registers of %s: %d, mean clock arrival %.3f ns, the farthest %.3f ns off at %.3f ns (%s)" \
        $clock $count $center {*}$farthest]
    if {[llength $over]} {
        fail [format "%d of %d port registers of %s lie more than %.1f ns from the mean arrival, the farthest %.3f ns off (%s)" \
            [llength $over] $count $clock $port_skew_limit [lindex $farthest 0] [lindex $farthest 2]]
    }
}

# An SRAM that no measured clock reaches would otherwise go unchecked.
if {$corner eq "slow" && [llength $measured]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![dict exists $leads_measured [$inst getName]]} {
            fail "SRAM [plain [$inst getName]]: no clock arrives at A_CLK, the lead is not measured"
        }
    }
}

# PADDING CHAINS
# A chain is a run of buffers and delay cells in a clock tree, each the one
# load of the one before. Antenna diodes are not counted as loads.
if {$corner eq "slow"} {
    set chain_cells {^sg13g2_(buf_|dlygate)}
    set next_cell {}
    set fed {}
    set walked {}
    foreach clock $measured {
        set queue [list [[$block findBTerm $clock] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $walked [$net getName]]} {
                continue
            }
            dict set walked [$net getName] 1
            set driver "NULL"
            set loads {}
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[$pin isOutputSignal]} {
                    set driver $inst
                } elseif {[$pin isInputSignal] && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                    lappend loads $pin
                }
            }
            foreach pin $loads {
                set inst [$pin getInst]
                set chainable [regexp $chain_cells [[$inst getMaster] getName]]
                # A repeater drives wire to its one load, and padding stands
                # beside its driver, so only a load within 50 um extends a chain.
                set beside 0
                if {$driver ne "NULL"} {
                    lassign [$driver getLocation] driver_x driver_y
                    lassign [$inst getLocation] load_x load_y
                    set beside [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y) < 50 * $::dbu}]
                }
                if {$chainable && $beside && [llength $loads] == 1 && [regexp $chain_cells [[$driver getMaster] getName]]} {
                    dict set next_cell [$driver getName] [$inst getName]
                    dict set fed [$inst getName] 1
                }
                if {$chainable || ([$inst findITerm GCLK] ne "NULL" && [[$pin getMTerm] getName] eq "CLK")} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
    }
    set chains 0
    set chained 0
    set lengths {}
    set longest {0 none}
    foreach head [lsort -dictionary [dict keys $next_cell]] {
        if {[dict exists $fed $head]} {
            continue
        }
        set length 1
        set cell $head
        while {[dict exists $next_cell $cell]} {
            set cell [dict get $next_cell $cell]
            incr length
        }
        incr chains
        incr chained $length
        dict incr lengths $length
        if {$length > [lindex $longest 0]} {
            set longest [list $length $head]
        }
    }
    set line "Padding chains: $chains runs of two or more clock buffers or delay cells"
    if {$chains} {
        set histogram [lmap {length count} [lsort -integer -stride 2 -index 0 $lengths] {format "%d of %d" $count $length}]
        append line ", $chained cells ([join $histogram {, }] cells), the longest from [lindex $longest 1]"
    }
    puts $line
    if {$chains} {
        fail "$chains padding chains in the clock trees, the target is none"
    }

    # DELAY CELLS
    set delay_limit 300
    set delay_cells 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            incr delay_cells
        }
    }
    puts "Delay cells: $delay_cells"
    if {$delay_cells > $delay_limit} {
        fail "$delay_cells delay cells in the block, the target is at most $delay_limit"
    }
}

# RESULT
if {[llength $failures]} {
    puts "check_targets: [llength $failures] failures in $database at the $corner corner"
    exit 1
}
puts "check_targets: $database meets the pass-through and clock targets at the $corner corner"
