source flow/corners.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl

set reports $::env(FLOW_DIR)/reports

# GLOBAL ROUTE
source flow/grt_setup.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# TIMING REPAIR
# On this floorplan the global-route estimates read far worse than both the
# placement estimates and the extraction: on one clock-tree database, -3.56 ns
# setup and -1.54 ns hold before repair, against +0.41 ns and -0.02 ns on
# placement estimates, and repair_design on them had not finished after 20
# minutes. Repair here therefore reads placement estimates, with margins of
# 0.1 ns for setup and 0.08 ns for hold, and the post-route stage repairs on
# the extraction.
# Setup with the scan pins held, and hold both with them free and held. The
# port budgets follow a mean clock arrival that moves a little between the
# two readings, and shift paths are seen only with the pins free.
# The global router follows the repair from here, so that it knows the new
# nets (without it, legalization crashed in the router's callback).
global_route -start_incremental
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100

set ::scan_pins_free 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.08
unset ::scan_pins_free
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.08

# RESET RELEASE
source flow/reset_release.tcl
release_core_reset 0.1 -placement

detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# ANTENNAS
# Repaired on the detailed routes only: on this floorplan, rerouting the
# diode nets in the global router's repair had not ended after 30 minutes.
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt
global_connect

write_db $::env(FLOW_DIR)/5_1_grt.odb

# GLOBAL ROUTE REPORTS
# On global-route estimates, for the record only (see above).
estimate_parasitics -global_routing
foreach corner {slow fast} {
    foreach clock {core_clk fabric_clk} {
        set setup [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min -corner $corner] 0] slack]
        puts [format "Global route: %-10s %-5s setup %8.3f ns  hold %8.3f ns" $clock $corner $setup $hold]
    }
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/5_1_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/5_1_hold.rpt
report_tns

# Detailed routing starts only with setup nearly met on placement estimates,
# because a repair after it costs another detailed route.
estimate_parasitics -placement
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
puts [format "Placement estimates after global route: worst setup %.3f ns" $worst_setup]
if {$worst_setup < -0.3} {
    error [format "setup is %.3f ns, too far from met for detailed routing" $worst_setup]
}

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# On detailed routes antenna repair takes one iteration, and the reroute can
# break the rule on another net, so it gets up to three rounds.
for {set antenna_round 0} {$antenna_round < 3} {incr antenna_round} {
    if {![check_antennas -report_file $reports/5_2_antennas.rpt]} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_2_antennas.rpt
global_connect

write_db $::env(FLOW_DIR)/5_2_route.odb
