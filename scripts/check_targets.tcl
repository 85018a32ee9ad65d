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

# Skew is the spread of the rising clock arrival over the registers and
# SRAM clock pins, and insertion delay its latest value, at the slow corner.
# Clock-pin slew is read at the typical corner, where sign-off limits it to
# 150 ps, against 135 ps. The derates stay out, since they widen every
# arrival window and are counted in the timing sign-off. A routed block is
# read with its extracted parasitics of that corner (TARGETS_SPEF), a placed
# one with placement estimates.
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
foreach clock {core_clk fabric_clk} {
    if {$clock ni $measured} {
        puts "Clock $clock: no tree in $database, skew and insertion delay are measured from 4_cts on"
        continue
    }
    set register_arrivals {}
    set macro_arrivals {}
    set slews {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins -edge_triggered]] {
        set arrival [get_property $pin arrival_max_rise]
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        if {![string is double -strict $arrival]} {
            fail "register clock pin [get_full_name $pin] has no arrival on $clock"
        } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macro_arrivals $arrival
        } else {
            lappend register_arrivals $arrival
        }
    }
    if {![llength $register_arrivals]} {
        fail "no registers found on $clock"
        continue
    }
    if {$corner eq "typ"} {
        lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
        puts [format "Clock %s: clock-pin slew up to %.3f ns at typical (%s)" $clock $slew $pin]
        if {$slew > $clock_slew_limit} {
            fail [format "clock-pin slew of %s reaches %.3f ns at typical, the target is %.3f ns" $clock $slew $clock_slew_limit]
        }
        continue
    }
    set all_arrivals [concat $register_arrivals $macro_arrivals]
    set earliest [tcl::mathfunc::min {*}$all_arrivals]
    set latest [tcl::mathfunc::max {*}$all_arrivals]
    set skew [expr {$latest - $earliest}]
    set line [format "Clock %s: %d registers at %.3f to %.3f ns" $clock [llength $register_arrivals] \
        [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
    if {[llength $macro_arrivals]} {
        append line [format ", %d macros at %.3f to %.3f ns" [llength $macro_arrivals] \
            [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    append line [format ", skew %.3f ns, insertion delay %.3f ns" $skew $latest]
    puts $line
    if {$skew > [dict get $skew_limits $clock]} {
        fail [format "skew of %s is %.3f ns, the target is %.1f ns" $clock $skew [dict get $skew_limits $clock]]
    }
    if {[dict exists $insertion_limits $clock] && $latest > [dict get $insertion_limits $clock]} {
        fail [format "insertion delay of %s is %.3f ns, the target is %.1f ns" $clock $latest [dict get $insertion_limits $clock]]
    }
}

# RESULT
if {[llength $failures]} {
    puts "check_targets: [llength $failures] failures in $database"
    exit 1
}
puts "check_targets: $database meets the pass-through and clock targets"
