read_db $::env(FLOW_DIR)/2_2_scan.odb

# SUPPLY NETS
# The SRAM array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 stripes, with the block pins on TopMetal1.
# TopMetal2 is left to the level above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Every SRAM has its supply pins upright on Metal4, VDD! only along the pin
# edge. Metal5 stripes at a 20 um pitch cross that band twice in either
# orientation and strap the pins to the TopMetal1 stripes.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Standard cells are not placed yet, so this holds the grid and the macros.
# The placement stage checks every cell.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_DIR)/2_3_pdn.odb
