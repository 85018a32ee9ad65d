# VIEWS FOR ONE CORNER
# Run once per corner (HANDOFF_CORNER = slow, typ or fast), because a session
# with several corners loaded writes the slow clock-to-output into every view.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

set corner_tag [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_tag [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_tag.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_tag.lib
}

read_db $::env(HANDOFF_DB)

# PARASITICS
# The corner's copy of the one extraction, scaled as sign-off scales it
# (Makefile, extract_corners). It is read ahead of the SDC, which picks the
# port budgets' reference register on the annotated arrivals.
read_spef $::env(HANDOFF_SPEF)
file copy -force $::env(HANDOFF_SPEF) $out/volume_assembler_$corner.spef

set ::clock_tree_built 1
set ::handoff_view 1
read_sdc constraints/func.sdc

# A port load set after the SPEF is timed wrongly until it is read again.
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
write_timing_model -library_name volume_assembler_$corner $out/volume_assembler_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $out/volume_assembler.lef
    write_verilog $out/volume_assembler.v
}
