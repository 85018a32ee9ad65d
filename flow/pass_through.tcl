set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The two pass-through stages must sit at the west and east edges, so that
# the one cycle between them carries the 3.4 mm crossing and the ports keep
# their budgets. Each stage's flop is moved next to its own pin, before the
# chains are stitched and the design is legalized.
set inset [expr {round(8 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match pass_in_* $name] && ![string match pass_out_* $name]} {
        continue
    }
    set pin_box [$bterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The placer's repair may have put buffers between a port and its flop.
    # They go to the edge with the flop, or the net would run across the die
    # and back.
    set stage_flops {}
    set stage_buffers {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend stage_flops $inst
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend stage_buffers $inst
                    set other [expr {[$iterm isOutputSignal] ? "A" : "X"}]
                    lappend next [[$inst findITerm $other] getNet]
                }
            }
        }
        set nets $next
    }
    foreach inst [sort_by_name $stage_buffers] {
        if {[string match pass_in_* $name]} {
            $inst setLocation [expr {[$core xMin] + $inset}] $y
        } else {
            $inst setLocation [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}] $y
        }
    }
    foreach inst [sort_by_name $stage_flops] {
        if {[string match pass_in_* $name]} {
            $inst setLocation [expr {[$core xMin] + $inset}] $y
        } else {
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {[$core xMax] - $inset - $width}] $y
        }
        incr moved
    }
}

# Both stages hold 73 flops: valid and 72 data bits.
if {$moved != 146} {
    error "moved $moved pass-through flops, expected 146"
}
puts "Pass-through: 73 flops at the west edge and 73 at the east edge"
