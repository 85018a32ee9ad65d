include = "signoff/volume_assembler.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan enables and chains are connected in the layout flow, and functional mode holds the shift enable low."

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
to = ["u_register_file.config_origin", "u_register_file.config_pitch", "u_register_file.config_restart_flag", "u_register_file.config_tag"]
reason = "Held configuration snapshot, still while a request is open, captured through a clock gate enabled by the synchronized request. It loads only from registers that a fabric reset clears in a timed cycle after a registered assertion, with its load enable, so no reset leaves it partly cleared or moves it while the core captures it."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.status_transfer"]
to = ["u_register_file.status"]
reason = "Held status snapshot, still while a request is open, captured through a clock gate enabled by the synchronized request. It loads only from registers that a core reset clears in a timed cycle after a registered assertion, with its load enable, so no reset leaves it partly cleared or moves it while the fabric captures it."

# Committed hand-off views against the ones that make signoff has just
# written from this build
[[rebuilt]]
committed = "handoff/base/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/base/*.lib"
built = "build/handoff/*.lib"

# The peak pick's lag sweep (make drift-lags) against a pick that reads 11
# accumulators before each ring turn in place of gcd(LANES, 33) = 3, which
# never meets lags +7 to +16. The bench of design.json has no pair whose peak
# lies there, so only the sweep shows it.
[[fault]]
patch = "tests/faults/pick_taps.patch"
command = "make --no-print-directory drift-lags"
says = "pair 1, lag 16: DRIFT reads"

[decks]
# The kit's extra-rule decks took 2 h 24 min on this 7.5 mm2 die and
# reported no marker on the first routed layout (runs/signoff_first.rst); a
# release run leaves them out above 10,000 cells. The main decks run in full.
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
# The kit's functional model with the bench's SRAM pin checks beside it
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
# The kit's functional model with the bench's SRAM pin checks beside it
model = ["tb/sram_models.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
