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
    set net [$bterm getNet]
    set pin_box [$bterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] eq "NULL"} {
            continue
        }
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
