# Ring-down revision, whose RTL make eco-rtl builds, made by make
# eco-ring-down-gds as an ECO on the base revision's routed database.
include = "signoff/volume_assembler.limits.toml"
design = "eco/design.json"
patience = 3

# synth is the patched RTL synthesized with the flow's settings, which the
# ECO's cones were copied from.
[files]
synth = "build/flow_eco/1_synth.v"
odb = "build/flow_eco/6_final.odb"
gds = "build/flow_eco/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*_flop_*", "*ring_down*", "u_register_file.config_transfer[36]*", "u_register_file.config_transfer[37]*",
    "u_register_file.config_transfer[38]*", "u_register_file.config_transfer[39]*", "u_register_file.config_transfer[40]*"]
reason = "The revision's 27 new registers join existing clock leaves, and the spare flops that some of them reuse leave the tree under their spare names; no clock cell is added, moved or resized."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan enables and chains are connected in the layout flow, and functional mode holds the shift enable low."

# Macro models with the pin monitor, which turn on the base bench's SRAM
# pin checks
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
