# PLACES
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points are {x y name object}, so that equal places sort by name
proc point_of_pin {pin} {
    set inst [$pin getInst]
    return [list {*}[inst_center $inst] [$inst getName] $pin]
}

proc point_of_inst {inst} {
    return [list {*}[inst_center $inst] [$inst getName] $inst]
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Cuts points into parts of near equal size. Each cut halves the set along
# its wider side, in proportion to the parts that each half still holds. A
# part wider than limit (half-perimeter, 0 for none) is cut again at its
# largest gap, so that an outlying register gets a leaf of its own rather
# than a long wire on a weak driver.
proc split_points {points parts {limit 0}} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -dictionary -index 2 $points]]
    if {$parts <= 1} {
        if {$limit <= 0 || $x_spread + $y_spread <= $limit || [llength $points] < 2} {
            return [list $points]
        }
        set count 1
        set widest -1
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set count $index
            }
        }
        return [concat [split_points [lrange $sorted 0 [expr {$count - 1}]] 1 $limit] \
            [split_points [lrange $sorted $count end] 1 $limit]]
    }
    set first_parts [expr {($parts + 1) / 2}]
    set count [expr {([llength $points] * $first_parts + $parts - 1) / $parts}]
    return [concat [split_points [lrange $sorted 0 [expr {$count - 1}]] $first_parts $limit] \
        [split_points [lrange $sorted $count end] [expr {$parts - $first_parts}] $limit]]
}

proc place_cell {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A clock buffer on source at x, y, with a new net of its own name and _net.
# Source may be NULL, for a buffer whose input is joined later.
proc clock_buffer {master name source x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {$source ne "NULL"} {
        [$inst findITerm A] connect $source
    }
    [$inst findITerm X] connect $net
    place_cell $inst $x $y
    return $inst
}

proc move_pin {pin net} {
    $pin disconnect
    $pin connect $net
}

proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_spare {inst} {
    return [string match spare_*_flop_* [$inst getName]]
}

# LEAVES
# Splits one gate's registers into leaves of at most size. The gate keeps
# the first leaf, and every further leaf gets a copy of the gate on the same
# CLK, GATE and SCE nets. Returns the leaf drivers.
proc split_gate {gate size limit} {
    set block [ord::get_db_block]
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set points {}
    foreach pin [$gated_net getITerms] {
        if {[$pin isInputSignal]} {
            if {[is_clock_gate [$pin getInst]]} {
                error "clock gate [[$pin getInst] getName] stands behind clock gate [$gate getName]"
            }
            lappend points [point_of_pin $pin]
        }
    }
    set leaves [split_points $points [expr {([llength $points] + $size - 1) / $size}] $limit]
    set count [llength $leaves]
    place_cell $gate {*}[centroid [lindex $leaves 0]]
    set drivers [list $gate]
    for {set index 1} {$index < $count} {incr index} {
        set leaf [lindex $leaves $index]
        set name [$gate getName]_copy_$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        foreach pin_name {CLK GATE SCE} {
            [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach point $leaf {
            move_pin [lindex $point 3] $net
        }
        place_cell $copy {*}[centroid $leaf]
        lappend drivers $copy
    }
    return $drivers
}

# Cuts the ungated registers of a clock into leaves of at most size, each
# behind a buffer of master. A leaf of spare flops alone takes one register
# from the nearest leaf that has two or more.
proc ungated_leaves {clock sinks size limit master} {
    set points {}
    foreach pin $sinks {
        lappend points [point_of_pin $pin]
    }
    set leaves [split_points $points [expr {([llength $points] + $size - 1) / $size}] $limit]
    set count [llength $leaves]

    for {set index 0} {$index < $count} {incr index} {
        set leaf [lindex $leaves $index]
        set registers 0
        foreach point $leaf {
            if {![is_spare [[lindex $point 3] getInst]]} {
                incr registers
            }
        }
        if {$registers} {
            continue
        }
        lassign [centroid $leaf] leaf_x leaf_y
        set best ""
        for {set other 0} {$other < $count} {incr other} {
            set candidates {}
            foreach point [lindex $leaves $other] {
                if {![is_spare [[lindex $point 3] getInst]]} {
                    lappend candidates $point
                }
            }
            if {[llength $candidates] < 2} {
                continue
            }
            foreach point $candidates {
                set distance [expr {abs([lindex $point 0] - $leaf_x) + abs([lindex $point 1] - $leaf_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other $point]
                }
            }
        }
        lassign $best distance other point
        set donor [lindex $leaves $other]
        set spare [lindex $leaf 0]
        lset leaves $other [lreplace $donor [lsearch -exact $donor $point] [lsearch -exact $donor $point] $spare]
        lset leaves $index [lreplace $leaf 0 0 $point]
    }

    # A spare flop's swap can stretch a leaf past the limit. Such a leaf
    # takes a buf_2: behind a buf_1, four pins over 129 um slewed 0.159 ns
    # at typical on the routed block of 45e0521.
    set drivers {}
    set index 0
    foreach leaf $leaves {
        set xs {}
        set ys {}
        foreach point $leaf {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set leaf_master [expr {$span > $limit ? "sg13g2_buf_2" : $master}]
        set buffer [clock_buffer $leaf_master clock_leaf_${clock}_$index "NULL" {*}[centroid $leaf]]
        set net [[$buffer findITerm X] getNet]
        foreach point $leaf {
            move_pin [lindex $point 3] $net
        }
        lappend drivers $buffer
        incr index
    }
    return $drivers
}

proc driver_input {inst} {
    if {[is_clock_gate $inst]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# CLUSTERS
# Leaf drivers of a clock in groups of at most size, each behind a cluster
# buffer at its centroid. Returns the cluster buffers.
proc clusters {clock drivers size limit master} {
    set points {}
    foreach inst $drivers {
        lappend points [point_of_inst $inst]
    }
    set buffers {}
    set index 0
    foreach group [split_points $points [expr {([llength $points] + $size - 1) / $size}] $limit] {
        set buffer [clock_buffer $master clock_cluster_${clock}_$index "NULL" {*}[centroid $group]]
        set net [[$buffer findITerm X] getNet]
        foreach point $group {
            set pin [driver_input [lindex $point 3]]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $net
        }
        lappend buffers $buffer
        incr index
    }
    return $buffers
}

# TAPS
# Each cluster buffer joins the nearest tap that has room, nearest pairs
# first. A tap is a list of its name, x, y and net.
proc join_taps {buffers taps room} {
    set pairs {}
    foreach buffer $buffers {
        lassign [inst_center $buffer] x y
        foreach tap $taps {
            lassign $tap name tap_x tap_y
            lappend pairs [list [expr {abs($x - $tap_x) + abs($y - $tap_y)}] [$buffer getName] $name $buffer $tap]
        }
    }
    set pairs [lsort -integer -index 0 [lsort -dictionary -index 2 [lsort -dictionary -index 1 $pairs]]]
    set joined {}
    set loads {}
    set farthest 0
    foreach pair $pairs {
        lassign $pair distance buffer_name tap_name buffer tap
        if {[dict exists $joined $buffer_name] || ([dict exists $loads $tap_name] && [dict get $loads $tap_name] >= $room)} {
            continue
        }
        [$buffer findITerm A] connect [lindex $tap 3]
        dict set joined $buffer_name 1
        dict incr loads $tap_name
        set farthest [expr {max($farthest, $distance)}]
    }
    if {[dict size $joined] != [llength $buffers]} {
        error "[expr {[llength $buffers] - [dict size $joined]}] cluster buffers found no tap with room"
    }
    return $farthest
}

# The tap buffer above a register, past its leaf driver and cluster buffer
proc tap_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 2} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [[driver_input [$driver getInst]] getNet]
    }
    set driver [net_driver $net]
    return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# SRAM CAPTURE REGISTERS
# Flops whose D pin an SRAM's read data reaches within a few gates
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
                if {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]} {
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

# ARRIVALS
# Clock arrival of a pin at each corner in ns, midway between early and late
proc pin_arrivals {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
        return {}
    }
    set result {}
    dict for {corner time} [dict get $times $clock] {
        dict set result $corner [expr {$time * 1e9}]
    }
    return $result
}

proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Earliest, mean and latest arrival over registers, clock-gate pins and SRAM
# clock pins, and each SRAM's lead on its capture registers
proc arrival_report {clock label} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set block [ord::get_db_block]
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set times [pin_arrivals $pin $clock]
        if {![dict size $times]} {
            continue
        }
        set group [expr {[string match RM_IHPSG13_* [[[$pin instance] cell] name]] ? "SRAM clocks" : "registers"}]
        dict for {corner time} $times {
            dict lappend groups "$group,$corner" $time
        }
    }
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} {
            continue
        }
        set pin [get_pins "[$inst getName]/CLK"]
        dict for {corner time} [pin_arrivals $pin $clock] {
            dict lappend groups "gate pins,$corner" $time
        }
    }
    foreach corner {slow fast} {
        foreach group {registers "gate pins" "SRAM clocks"} {
            if {![dict exists $groups "$group,$corner"]} {
                continue
            }
            set times [dict get $groups "$group,$corner"]
            puts [format "Clock %s, %s, %s: %-11s %5d at %.3f / %.3f / %.3f ns" $clock $label $corner $group \
                [llength $times] {*}[spread $times]]
        }
    }
    foreach macro [sort_by_name [$block getInsts]] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set pin [get_pins "[$macro getName]/A_CLK"]
        set macro_times [pin_arrivals $pin $clock]
        if {![dict size $macro_times]} {
            continue
        }
        set flop_times {}
        foreach flop [capture_registers $macro] {
            lappend flop_times [pin_arrivals [get_pins "[$flop getName]/CLK"] $clock]
        }
        set line [format "SRAM lead %s, %s:" $label [$macro getName]]
        foreach corner {slow fast} {
            set times {}
            foreach flop_time $flop_times {
                if {[dict exists $flop_time $corner]} {
                    lappend times [dict get $flop_time $corner]
                }
            }
            if {[llength $times]} {
                lassign [spread $times] earliest mean latest
                append line [format " %s %.3f ns on %d registers (A_CLK %.3f)," $corner \
                    [expr {$mean - [dict get $macro_times $corner]}] [llength $times] [dict get $macro_times $corner]]
            }
        }
        puts [string trimright $line ,]
    }
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return "NULL"
}
