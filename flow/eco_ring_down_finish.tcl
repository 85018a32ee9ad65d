source flow/corners.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
read_db $eco_dir/eco_route.odb
set block [ord::get_db_block]

# ANTENNAS
# One round of diodes and reroute in this session. The database goes back
# for another round while violations are left, up to the last round.
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
    source flow/grt_setup.tcl
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/eco_antennas.rpt] && !$::env(ECO_LAST_ROUND)} {
        write_db $eco_dir/eco_route.odb
        puts "ECO antennas: violations left, another round"
        exit 0
    }
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $eco_dir/6_final.odb.new
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
