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
except = ["spare_*_flop_*", "*ring_down*", "u_register_file.config_transfer[34]*", "u_register_file.config_transfer[35]*",
    "u_register_file.config_transfer[36]*", "u_register_file.config_transfer[37]*", "u_register_file.config_transfer[38]*",
    "u_plane_ring.lane_a*$_SDFF_PP0_*"]
reason = "The revision's new registers join existing clock leaves: the radius and its transfer bits, and the lane select registers that the radius clears, which synthesis now names anew as registers with a synchronous clear. The spare flops that some of them reuse leave the tree under their spare names. The clock stage gives no spare flop a leaf of its own, so every leaf keeps a register. No clock cell is added, moved or resized."

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "The slave answers every transfer with no wait state and OKAY, so both outputs are tied."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
    "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is read, and no register has a writable field above bit 15."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.config_request", "u_register_file.config_acknowledge",
    "u_register_file.status_request", "u_register_file.status_acknowledge"]
reason = "Request and acknowledge toggles of the configuration and status handshakes, each read through a two-stage sync_bit."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_sync.assertion_stage"]
reason = "The core reset is asserted asynchronously and released through the reset synchronizer; its assertion stage registers the assertion for the registers of the status transfer."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.config_transfer"]
to = ["u_register_file.config_origin", "u_register_file.config_pitch", "u_register_file.config_restart_flag", "u_register_file.config_tag",
    "u_register_file.config_ring_down"]
reason = "Held configuration snapshot, still while a request is open, captured through a clock gate enabled by the synchronized request. It loads only from registers that a fabric reset clears in a timed cycle after a registered assertion, with its load enable, so no reset leaves it partly cleared or moves it while the core captures it."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.status_transfer"]
to = ["u_register_file.status"]
reason = "Held status snapshot, still while a request is open, captured through a clock gate enabled by the synchronized request. It loads only from registers that a core reset clears in a timed cycle after a registered assertion, with its load enable, so no reset leaves it partly cleared or moves it while the fabric captures it."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan enables and chains are connected in the layout flow, and functional mode holds the shift enable low."

# Committed hand-off views against the ones that make signoff has just
# written from this build
[[rebuilt]]
committed = "handoff/ring_down/*.lef"
built = "build/handoff_eco/*.lef"

[[rebuilt]]
committed = "handoff/ring_down/*.lib"
built = "build/handoff_eco/*.lib"

[decks]
# The kit's extra-rule decks took 2 h 24 min on this 7.5 mm2 die and
# reported no marker on the first routed layout (runs/signoff_first.rst); a
# release run leaves them out above 10,000 cells. The main decks run in full.
extra_rules = false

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
