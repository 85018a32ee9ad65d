# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.45 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The tester drives both clocks from unrelated sources and no chain mixes
# them. The group keeps the paths (-allow_paths), so that any path between the
# clocks stays bounded to one period, with no hold check.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core_clk] -group [get_clocks fabric_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift holds scan_en high, and scan_mode high so that the tester drives the
# core reset past its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# CORE PORTS
set core_inputs [get_ports {line_in_valid line_in_data[*] line_in_frame_start line_in_line[*] line_in_position[*]
    pass_in_valid pass_in_data[*] voxel_tready
    scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {line_in_ready pass_out_valid pass_out_data[*]
    voxel_tvalid voxel_tdata[*] voxel_tlast voxel_tuser[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    fabric_rst_n scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$fabric -max 20.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 20.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# CORE RESET
# In test mode core_rst_n reaches every core register directly. It stays
# asynchronous, so its paths are bounded to half a period with no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
