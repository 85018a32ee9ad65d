kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 15.15
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.45]

[[timing.port]]
name = ["line_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["pass_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["pass_out_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["voxel_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_slice_cycles"
max = 264000

# Outline fixed at RTL freeze by 52% utilization: core 3,418.08 x 2,192.40 um
# from the macro row's width and the synthesized cell area with scan flops,
# plus the die margins, gives 7,615,977 um2.
[[goal]]
figure = "die_area_um2"
max = 7616000
