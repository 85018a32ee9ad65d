SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := flow

override export FLOW_DIR := $(abspath $(or $(FLOW_DIR),build/flow))
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=8
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD := openroad -threads 8 -no_init -exit
export QT_QPA_PLATFORM := offscreen
LOGS := $(FLOW_DIR)/logs

.PHONY: flow synth floorplan scan pdn place check-floorplan check-floorplan-selftest ci ci-flow clean-flow

# STAGES
flow: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
scan: $(FLOW_DIR)/2_2_scan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/1_synth.v: $(VERILOG_FILES) design.json flow/config.mk
	mkdir -p $(LOGS) $(FLOW_DIR)/reports
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/corners.tcl
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scan.tcl
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_2_scan.log

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_2_scan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_3_pdn.odb flow/place.tcl flow/scan_chains.tcl flow/spares.tcl constraints/func.sdc
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	echo 'read_db $@; save_image -resolution 2.0 $(FLOW_DIR)/reports/3_place.png' | $(OPENROAD) > $(LOGS)/3_place_image.log 2>&1

# CHECKS
check-floorplan: $(FLOW_DIR)/3_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The checker must reject a placed database with one mirrored plane macro
# turned back to R0.
check-floorplan-selftest: $(FLOW_DIR)/3_place.odb
	mkdir -p $(FLOW_DIR)/selftest
	echo 'read_db $<; foreach inst [[ord::get_db_block] getInsts] { \
		if {[[$$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [$$inst getOrient] eq "MX"} { \
		set x [[$$inst getBBox] xMin]; set y [[$$inst getBBox] yMin]; \
		$$inst setPlacementStatus PLACED; $$inst setOrient R0; $$inst setLocation $$x $$y; break } }; \
		write_db $(FLOW_DIR)/selftest/flipped.odb' \
		| $(OPENROAD) > $(FLOW_DIR)/selftest/flip.log 2>&1
	if CHECK_DB=$(FLOW_DIR)/selftest/flipped.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_DIR)/selftest/check_floorplan.log 2>&1; then \
		echo "check_floorplan passed a flipped macro"; exit 1; fi
	grep "FAIL: macro .* has orientation R0, expected MX" $(FLOW_DIR)/selftest/check_floorplan.log

ci:
	scripts/ci.sh

ci-flow:
	scripts/ci_flow.sh

clean-flow:
	rm -rf $(FLOW_DIR)
