export DESIGN_NAME = volume_assembler
export DESIGN_NICKNAME = volume_assembler
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# SYNTHESIS
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# The platform bars sg13g2_slgcp_1, but the RTL instantiates it as its clock
# gate. The list is overridden here because the platform appends to it.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# MACROS
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# FLOORPLAN
export CORE_UTILIZATION = 52
# Core height at the RTL freeze: 52% of (3,223,608 um2 of macros + 670,355 um2
# of synthesized cells as scan flops) over the 3,418.08 um macro-row width.
export FROZEN_CORE_HEIGHT = 2192.40
export MACRO_HALO = 10
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# SCAN
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_FABRIC = 1

# PLACEMENT
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISH
# The SRAM layouts hold empty placeholder cells of the bit kit, which the
# stream merge would count as missing.
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
