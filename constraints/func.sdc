# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name fabric_clk -period 15.15 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.45 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The clocks come from unrelated sources. Every signal between them passes a
# two-stage synchronizer or is held data behind a synchronized handshake. The
# group keeps the paths (-allow_paths), so that each crossing stays bounded to
# one core period, with no hold check.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core_clk] -group [get_clocks fabric_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Functional mode holds scan shift and test mode low. The flow sets
# ::scan_pins_free to leave both free, so that shift paths get hold repair.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# PORT ELECTRICAL
# The hand-off timing views are written without the driving cell, because
# the timing model would otherwise count it into every arc.
if {![info exists ::handoff_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Before
# the clock tree this is the ideal edge, after it a reference pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# LINE INPUT
set line_inputs [get_ports {line_in_valid line_in_data[*] line_in_frame_start line_in_line[*] line_in_position[*]}]
set_input_delay {*}$core -max 4.0 $line_inputs
set_input_delay {*}$core -min 0.0 $line_inputs
set_output_delay {*}$core -max 4.0 [get_ports line_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports line_in_ready]

# PASS-THROUGH
set_input_delay {*}$core -max 5.0 [get_ports {pass_in_valid pass_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pass_in_valid pass_in_data[*]}]
set_output_delay {*}$core -max 5.5 [get_ports {pass_out_valid pass_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pass_out_valid pass_out_data[*]}]

# VOXEL OUTPUT
set voxel_outputs [get_ports {voxel_tvalid voxel_tdata[*] voxel_tlast voxel_tuser[*]}]
set_input_delay {*}$core -max 5.0 [get_ports voxel_tready]
set_input_delay {*}$core -min 0.0 [get_ports voxel_tready]
set_output_delay {*}$core -max 5.0 $voxel_outputs
set_output_delay {*}$core -min 0.0 $voxel_outputs

# AHB-LITE
# fabric_rst_n is released synchronously to fabric_clk, so its recovery and
# removal are timed at the port like the bus itself.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 6.7 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 6.7 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# CORE RESET
# core_rst_n is asserted asynchronously and released through the reset
# synchronizer, so it has no input delay. Its paths are bounded to half a core
# period instead, with no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# SCAN
set core_scan_inputs [get_ports {scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 5.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 7.575 [get_ports scan_in[7]]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$fabric -max 7.575 [get_ports scan_out[7]]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out[7]]

# scan_en enables registers of both clocks, so it is timed against each.
set_input_delay {*}$core -max 5.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric -max 7.575 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]
