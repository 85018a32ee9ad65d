# Ring-down revision, whose RTL make eco-rtl builds. [files] and [frozen]
# follow once the ECO on the routed database exists.
include = "signoff/volume_assembler.limits.toml"
design = "eco/design.json"
patience = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan enables and chains are connected in the layout flow, and functional mode holds the shift enable low."

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The base bench's runs that read neither ID nor offset 0x18, the two
# places where the revisions differ, count for the mutants and coverage too.
[[extra_bench]]
top = "volume_assembler_tb"
files = ["tb/volume_assembler_tb.sv"]
plusargs = ["+test=workload", "+test=backpressure", "+test=malformed", "+test=sequence", "+test=wrap",
    "+test=restart", "+test=flat", "+test=power_up", "+test=ring"]
