source flow/corners.tcl
read_db $::env(FINISH_IN)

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
# Timing on extracted parasitics is left to the sign-off run. An extraction
# in this session, with both corners loaded, annotated some routed nets with
# no wire load at all.
report_design_area
