read_db $::env(SELFTEST_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# ASPECT RATIO
# The core keeps its width and is cut down to an aspect ratio of 1.9.
set height [expr {round([$core dx] / 1.9)}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]

# PASS-THROUGH
# The stage 1 register of pass_in_data[0] moves to the middle of the die.
set moved ""
foreach inst [$block getInsts] {
    if {[regexp {^u_pass_through\.west_data\\?\[0\\?\]} [$inst getName]]} {
        $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [lindex [$inst getLocation] 1]
        set moved [$inst getName]
    }
}
if {$moved eq ""} {
    error "no stage 1 register of pass_in_data\[0\] found"
}
puts "Moved $moved to the middle of the die"

# CLOCK TREE
# A buffer takes every load of the core_clk port, so that the check sees a
# tree even before clock tree synthesis. The stage 2 register of
# pass_out_valid is then clocked through four delay cells.
set clock_net [[$block findBTerm core_clk] getNet]
set tree_net [odb::dbNet_create $block selftest_core_clk_tree]
foreach pin [$clock_net getITerms] {
    $pin disconnect
    $pin connect $tree_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] selftest_core_clk_root]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $tree_net
$root setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {[$core yMin] + 20 * [$block getDbUnitsPerMicron]}]
$root setPlacementStatus PLACED

set register "NULL"
foreach inst [$block getInsts] {
    if {[regexp {^u_pass_through\.pass_out_valid} [$inst getName]]} {
        set register $inst
    }
}
if {$register eq "NULL"} {
    error "no stage 2 register of pass_out_valid found"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
for {set k 0} {$k < 4} {incr k} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] selftest_clock_delay_$k]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block selftest_clock_delay_${k}_net]
    [$delay findITerm X] connect $net
    $delay setLocation {*}[$register getLocation]
    $delay setPlacementStatus PLACED
}
$clock_pin disconnect
$clock_pin connect $net
puts "[$register getName] clocked through four delay cells"

# SRAM LEAD
# Plane macro 9 is clocked from the end of the same delay cells, well after
# its capture registers.
set macro "NULL"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_plane_ring\.MACRO\\?\[9\\?\]\.} [$inst getName]]} {
        set macro $inst
    }
}
if {$macro eq "NULL"} {
    error "no plane macro 9 found"
}
set macro_clock [$macro findITerm A_CLK]
$macro_clock disconnect
$macro_clock connect $net
puts "A_CLK of [$macro getName] moved onto [$net getName]"

write_db $::env(SELFTEST_DB)
