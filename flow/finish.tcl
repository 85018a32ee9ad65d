source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_2_route.odb

set reports $::env(FLOW_DIR)/reports

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside some
# routed cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# The database and the DEF are written before any extraction, which drops
# the router's patches.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v

# REPORTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    foreach clock {core_clk fabric_clk} {
        set setup [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min -corner $corner] 0] slack]
        puts [format "Final: %-10s %-5s setup %8.3f ns  hold %8.3f ns" $clock $corner $setup $hold]
    }
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/6_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/6_hold.rpt
report_tns
report_design_area
