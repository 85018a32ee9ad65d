source flow/corners.tcl
read_db $::env(FLOW_DIR)/2_1_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)

# SCAN FLOPS
# This runs ahead of the power grid, because scan_replace crashes on this
# kit once the grid exists.
scan_replace

# SCAN ENABLE
# The clock gates already take scan_en as their test enable. Every scan
# enable that scan_replace left open joins them. Chains are stitched after
# global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
        continue
    }
    $pin connect $scan_enable
    incr scan_flops
}
puts "Scan flops: $scan_flops"

write_db $::env(FLOW_DIR)/2_2_scan.odb
