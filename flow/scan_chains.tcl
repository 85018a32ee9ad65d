set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through
# clock gates and buffers.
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

set flops(core_clk) {}
set flops(fabric_clk) {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$enable eq "NULL" || $data eq "NULL" || [$enable getNet] eq "NULL" || [$data getNet] ne "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![info exists flops($root)]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    lappend flops($root) $inst
}

# CHAIN ORDER
# Each clock's flops are cut into vertical strips of equal count, one chain
# to a strip. A chain runs up the west half of its strip and down the east
# half, so that it starts and ends near the scan pins on the south edge.
proc strips {insts count} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $located [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap item [concat $up $down] {lindex $item 0}]
    }
    return $chains
}

set chains [concat [strips $flops(core_clk) $::env(SCAN_CHAINS_CORE)] \
                   [strips $flops(fabric_clk) $::env(SCAN_CHAINS_FABRIC)]]

# STITCHING
# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out. Such a flop trades places with its predecessor.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set index 0
foreach chain $chains {
    set last [lindex $chain end]
    if {[string match *first_stage* [$last getName]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $previous
        }
    }

    # The RTL ties scan_out low. The tie cell gives way to a buffer from the
    # last flop, which also serves as the port buffer.
    set scan_out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach pin [$scan_out_net getITerms] {
        if {[$pin isOutputSignal]} {
            odb::dbInst_destroy [$pin getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "Scan chain $index: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
