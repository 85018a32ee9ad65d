SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := flow

override export FLOW_DIR := $(abspath $(or $(FLOW_DIR),build/flow))
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

# Every stage runs at one pinned thread count, so that a rebuild repeats.
# Seven lets two builds run side by side on a 15-core machine.
THREADS := 7
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(THREADS)
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD := openroad -threads $(THREADS) -no_init -exit
export QT_QPA_PLATFORM := offscreen
LOGS := $(FLOW_DIR)/logs
# Post-route repair rounds: two by default, since the first round's reroute
# moves what it met (runs/eco.rst); ECO_ROUNDS=1 stops after the first.
ECO_ROUNDS ?= 2
ECO_LAST := $(if $(filter 2,$(ECO_ROUNDS)),$(FLOW_DIR)/5_4_eco.odb,$(FLOW_DIR)/5_3_eco.odb)

.PHONY: flow synth floorplan scan pdn place cts route eco finish gds signoff signoff-judge check-floorplan check-floorplan-selftest \
	ci ci-flow clean-flow

# STAGES
flow: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
scan: $(FLOW_DIR)/2_2_scan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(ECO_LAST)
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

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

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_3_pdn.odb flow/place.tcl flow/fence.tcl flow/rc.tcl flow/bank_select.tcl flow/pass_through.tcl flow/scan_chains.tcl flow/spares.tcl flow/order.tcl \
		constraints/func.sdc
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	echo 'read_db $@; save_image -resolution 2.0 $(FLOW_DIR)/reports/3_place.png' | $(OPENROAD) > $(LOGS)/3_place_image.log 2>&1

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/order.tcl flow/clock_tree.tcl flow/rc.tcl flow/reset_release.tcl constraints/func.sdc
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/grt_setup.tcl flow/rc.tcl flow/reset_release.tcl
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# Post-route repair on extracted parasitics. Each corner's SPEF is the one
# extraction with capacitance scaled as sign-off's extraction corners scale
# it (C_UNIT 1.12 at slow, 0.88 at fast).
define extract_corners
	EXTRACT_DB=$(1) EXTRACT_SPEF=$(2).spef $(OPENROAD) flow/extract.tcl > $(LOGS)/$(notdir $(2))_extract.log 2>&1 \
		&& grep -q '^\*C_UNIT 1 PF$$' $(2).spef \
		&& sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(2).spef > $(2).slow.spef \
		&& sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(2).spef > $(2).fast.spef
endef

# A second round mends what the first one's legalization and new wires
# moved, on a fresh extraction (ECO_ROUNDS=2).
ECO_INPUTS := flow/eco.tcl flow/eco_report.tcl flow/extract.tcl flow/grt_setup.tcl flow/rc.tcl flow/reset_release.tcl \
	flow/spef_islands.py
define eco_round
	test $(basename $(1)).fast.spef -nt $(1) || $(strip $(call extract_corners,$(1),$(basename $(1))))
	python3 flow/spef_islands.py $(basename $(1)).spef > $(basename $(1)).islands
	ECO_IN=$(1) ECO_OUT=$(2).new ECO_SPEF=$(basename $(1)) ECO_ROUND=$(3) ECO_ISLANDS=$(basename $(1)).islands \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_eco_$(3).log
	$(call extract_corners,$(2).new,$(basename $(2)))
	ECO_OUT=$(2).new ECO_SPEF=$(basename $(2)) ECO_ROUND=$(3) $(OPENROAD) flow/eco_report.tcl 2>&1 \
		| tee $(LOGS)/5_eco_report_$(3).log
	mv $(2).new $(2)
endef

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(ECO_INPUTS)
	$(call eco_round,$<,$@,1)

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_3_eco.odb $(ECO_INPUTS)
	$(call eco_round,$<,$@,2)


# The last round's own extraction must show every pin on its net's route.
$(FLOW_DIR)/6_final.odb: $(ECO_LAST) flow/finish.tcl flow/spef_islands.py
	python3 flow/spef_islands.py --check $(basename $(ECO_LAST)).spef
	FINISH_IN=$(ECO_LAST) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log
	echo 'read_db $@; save_image -resolution 2.0 $(FLOW_DIR)/reports/6_final.png' | $(OPENROAD) > $(LOGS)/6_final_image.log 2>&1

# The layer file finds its LEFs relative to the DEF's folder, so it is
# generated there. Streamed from elsewhere, the GDS loses its signal vias.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
STREAM_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(FLOW_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_DIR) \
		--map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/6_final.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# SIGN-OFF
# Both revisions are rebuilt from the sources, the base to GDS and the
# ring-down revision as an ECO on it, with their hand-off views, then judged. The project's own checks
# run even after a failed judgement, and a missing one fails.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_CHECKS := check-floorplan scan-sim xcheck drift-lags reset-race targets
ECO_CHECKS := check-eco-frozen eco-scan-sim eco-xcheck eco-drift-lags eco-reset-race eco-targets
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(FLOW_DIR) $(ECO_DIR) build/eco $(HANDOFF_DIR) $(ECO_HANDOFF_DIR)
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory eco-ring-down-gds
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory signoff-judge

signoff-judge:
	status=0; \
	signoff run signoff/volume_assembler.toml $(SIGNOFF_FLAGS) -j 7 --out build/signoff/volume_assembler \
		> build/signoff_base.log 2>&1 & base=$$!; \
	signoff run signoff/volume_assembler_eco.toml $(SIGNOFF_FLAGS) -j 7 --out build/signoff/volume_assembler_eco \
		> build/signoff_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 40 build/signoff_base.log build/signoff_eco.log; \
	for target in $(SIGNOFF_CHECKS) $(ECO_CHECKS); do \
		if $(MAKE) --no-print-directory -n $$target > /dev/null 2>&1; then \
			$(MAKE) --no-print-directory $$target || status=1; \
		else \
			echo "make signoff: no target $$target"; status=1; \
		fi; \
	done; \
	exit $$status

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

# OWN CHECKS
# Each check reads the newest database of the flow, or the one given as
# FLOW_DB=path.
CHECKS_DIR := $(CURDIR)/build/checks
CHECKS_DB = $(or $(FLOW_DB),$(firstword $(wildcard $(addprefix $(FLOW_DIR)/,6_final.odb 5_2_route.odb 4_cts.odb 3_place.odb))))
CHECKS_OPENROAD := openroad -threads 4 -no_init -exit

.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest drift-lags reset-race targets targets-selftest

scan-sim:
	scripts/scan_sim.sh "$(CHECKS_DB)" $(CHECKS_DIR)/scan_sim

xcheck:
	scripts/xcheck.sh . $(CHECKS_DIR)/xcheck

# Every lag from -16 to +16 as the peak of a frame pair, read back in DRIFT.
# Sign-off's faults check plants tests/faults/pick_taps.patch and sees it fail.
drift-lags:
	scripts/drift_lags.sh . $(CHECKS_DIR)/drift_lags

# Each reset asserted across the loads of both transfer registers, on the
# routed netlist with its delays at slow (the finish stage adds only fill).
reset-race: $(FLOW_DIR)/6_final.odb
	scripts/reset_race.sh $< $(basename $(ECO_LAST)).slow.spef $(CHECKS_DIR)/reset_race

# A routed database is judged on the extraction of the flow's last routed
# stage (the finish stage adds only fill).
CHECKS_SPEF = $(if $(filter %6_final.odb,$(CHECKS_DB)),$(basename $(ECO_LAST)),$(if $(filter %/5_2_route.odb %/5_3_eco.odb %/5_4_eco.odb,$(CHECKS_DB)),$(basename $(CHECKS_DB))))

targets:
	TARGETS_SPEF_SLOW=$(if $(CHECKS_SPEF),$(CHECKS_SPEF).slow.spef) TARGETS_SPEF_TYP=$(if $(CHECKS_SPEF),$(CHECKS_SPEF).spef) \
		scripts/targets.sh "$(CHECKS_DB)" $(CHECKS_DIR)/targets

# One flop with its scan enable tied low must break exactly one chain.
scan-sim-selftest:
	mkdir -p $(CHECKS_DIR)/selftest
	SELFTEST_SOURCE="$(CHECKS_DB)" SELFTEST_DB=$(CHECKS_DIR)/selftest/scan_enable_low.odb \
		$(CHECKS_OPENROAD) scripts/scan_sim_selftest.tcl > $(CHECKS_DIR)/selftest/scan_enable_low.log 2>&1 \
		|| { echo "scan-sim-selftest: FAIL, no bad database built"; exit 1; }
	if scripts/scan_sim.sh $(CHECKS_DIR)/selftest/scan_enable_low.odb $(CHECKS_DIR)/selftest/scan_sim \
		> $(CHECKS_DIR)/selftest/scan_sim.log 2>&1; then \
		echo "scan-sim-selftest: FAIL, a flop out of its chain passed"; exit 1; fi
	grep -q 'SCAN FAIL: 1 of 8 chains' $(CHECKS_DIR)/selftest/scan_sim.log \
		|| { echo "scan-sim-selftest: FAIL, the check did not fail on one chain"; exit 1; }
	echo "scan-sim-selftest: PASS, the chain with a flop out of scan mode fails"

# A copy of the RTL in which voxel_tlast has lost its reset must fail.
xcheck-selftest:
	rm -rf $(CHECKS_DIR)/selftest/xcheck_source
	mkdir -p $(CHECKS_DIR)/selftest/xcheck_source
	cp -r rtl $(CHECKS_DIR)/selftest/xcheck_source/
	sed -i "/voxel_tlast <= 1'b0;/d" $(CHECKS_DIR)/selftest/xcheck_source/rtl/voxel_output.sv
	! cmp -s rtl/voxel_output.sv $(CHECKS_DIR)/selftest/xcheck_source/rtl/voxel_output.sv \
		|| { echo "xcheck-selftest: FAIL, the reset of voxel_tlast was not found"; exit 1; }
	if scripts/xcheck.sh $(CHECKS_DIR)/selftest/xcheck_source $(CHECKS_DIR)/selftest/xcheck \
		> $(CHECKS_DIR)/selftest/xcheck.log 2>&1; then \
		echo "xcheck-selftest: FAIL, an unreset voxel_tlast passed"; exit 1; fi
	grep -q 'ERROR .*: voxel_tlast is' $(CHECKS_DIR)/selftest/xcheck.log \
		|| { echo "xcheck-selftest: FAIL, the check did not report voxel_tlast"; exit 1; }
	echo "xcheck-selftest: PASS, the unreset voxel_tlast is found"

# A core cut to aspect ratio 1.9, a stage 1 pass-through register in the
# middle of the die, a register clocked through four delay cells and plane
# macro 9 clocked behind the same delay cells must each fail.
targets-selftest:
	mkdir -p $(CHECKS_DIR)/selftest
	SELFTEST_SOURCE="$(CHECKS_DB)" SELFTEST_DB=$(CHECKS_DIR)/selftest/targets_bad.odb \
		$(CHECKS_OPENROAD) scripts/targets_selftest.tcl > $(CHECKS_DIR)/selftest/targets_bad.log 2>&1 \
		|| { echo "targets-selftest: FAIL, no bad database built"; exit 1; }
	if scripts/targets.sh $(CHECKS_DIR)/selftest/targets_bad.odb $(CHECKS_DIR)/selftest/targets \
		> $(CHECKS_DIR)/selftest/targets.log 2>&1; then \
		echo "targets-selftest: FAIL, the bad database passed"; exit 1; fi
	for expected in 'FAIL: core aspect ratio 1.900' 'farthest at .* (pass_in_data\[0\])' 'FAIL: skew of core_clk' \
		'FAIL: SRAM u_plane_ring\.MACRO\[9\]\..* leads its capture registers by'; do \
		grep -q "$$expected" $(CHECKS_DIR)/selftest/targets.log \
			|| { echo "targets-selftest: FAIL, no line matching '$$expected'"; exit 1; }; \
	done
	echo "targets-selftest: PASS, aspect ratio, pass-through, skew and SRAM lead failures found"

# HAND-OFF
# Liberty and parasitics are written in one session per corner.
HANDOFF_DIR := $(CURDIR)/build/handoff

.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	$(call extract_corners,$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/6_final)
	cp $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.typ.spef
	for corner in slow typ fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_DIR)/6_final.odb \
		HANDOFF_SPEF=$(FLOW_DIR)/6_final.$$corner.spef \
			$(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_$$corner.log 2>&1 || exit 1; \
	done
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/volume_assembler.gds
	cp constraints/func.sdc $(HANDOFF_DIR)/volume_assembler_func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/volume_assembler_shift.sdc
	ls -l $(HANDOFF_DIR)

# RING-DOWN REVISION
# The base RTL with eco/ring_down.patch applied. A hunk that needs fuzz or
# lands at an offset means that rtl/ has moved under the patch, so it stops
# the build as a failed hunk does.
ECO_RTL_DIR := build/eco/rtl

.PHONY: eco-rtl
eco-rtl:
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(dir $(ECO_RTL_DIR))
	cp -r rtl $(ECO_RTL_DIR)
	patch -d $(dir $(ECO_RTL_DIR)) -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/ring_down.patch \
		| tee $(dir $(ECO_RTL_DIR))patch.log
	! grep -E 'offset|fuzz' $(dir $(ECO_RTL_DIR))patch.log

# RING-DOWN ECO
# The ring-down revision made on the base revision's routed database: the
# patched RTL is synthesized with the flow's settings, and its changed
# registers' cones are copied into the base layout, which is routed again
# only where pins changed. ECO_BASE_DB and ECO_BASE_NETLIST name the base and
# the netlist it was placed from; ECO_SOURCE holds the patched RTL.
override ECO_DIR := $(abspath $(or $(ECO_DIR),build/flow_eco))
ECO_BASE_DB ?= $(FLOW_DIR)/6_final.odb
ECO_BASE_NETLIST ?= $(FLOW_DIR)/1_synth.v
ECO_BASE_SPEF ?= $(basename $(ECO_LAST))
ECO_SOURCE ?= $(ECO_RTL_DIR)
ECO_FILES := $(addprefix $(abspath $(ECO_SOURCE))/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')))
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_DIR)/orfs NUM_CORES=4 VERILOG_FILES="$(ECO_FILES)"
ECO_OPENROAD := openroad -threads 4 -no_init -exit
ECO_LOGS := $(ECO_DIR)/logs

.PHONY: eco-synth eco-ring-down eco-ring-down-gds

eco-synth: $(ECO_DIR)/1_synth.v
eco-ring-down: $(ECO_DIR)/6_final.odb
eco-ring-down-gds: $(ECO_DIR)/6_final.gds

$(ECO_FILES):
	@echo "$@ is missing: run make eco-rtl, or give ECO_SOURCE"; exit 1

# Source attributes name the patched copy by its real path, which follows
# wherever build/ points. They are cut back to eco/rtl so that the netlist
# is the same in every checkout.
$(ECO_DIR)/1_synth.v: $(ECO_FILES) flow/config.mk
	mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
	$(ECO_ORFS) do-yosys-canonicalize
	$(ECO_ORFS) do-yosys
	cp $(ECO_DIR)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(ECO_DIR)/reports/synth_stat.txt
	sed -E 's#src = "[^"|]*/eco/rtl/#src = "eco/rtl/#g; s#\|[^"|]*/eco/rtl/#|eco/rtl/#g' \
		$(ECO_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v > $@

# The base layout, the base netlist and the patched netlist are read in
# sessions of their own and compared in flow/eco_cone.py, which writes the
# edits. Its hash seed is pinned so that no set is walked in a new order.
ECO_LEFS := $(KLAYOUT_LEFS)
ECO_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
define eco_dump
	ECO_LEFS="$(ECO_LEFS)" ECO_LIBS="$(ECO_LIBS)" ECO_DUMP_SOURCE=$(1) ECO_DUMP_OUT=$(ECO_DIR)/dump/$(2).txt \
		$(ECO_OPENROAD) flow/eco_dump.tcl > $(ECO_LOGS)/dump_$(2).log 2>&1
endef

$(ECO_DIR)/eco_patch.tcl: $(ECO_DIR)/1_synth.v $(ECO_BASE_NETLIST) $(ECO_BASE_DB) flow/eco_dump.tcl flow/eco_cone.py
	mkdir -p $(ECO_DIR)/dump $(ECO_LOGS) $(ECO_DIR)/reports
	$(call eco_dump,$(ECO_DIR)/1_synth.v,patched)
	$(call eco_dump,$(abspath $(ECO_BASE_NETLIST)),base)
	$(call eco_dump,$(abspath $(ECO_BASE_DB)),layout)
	PYTHONHASHSEED=0 python3 flow/eco_cone.py --patched $(ECO_DIR)/dump/patched.txt --base $(ECO_DIR)/dump/base.txt \
		--layout $(ECO_DIR)/dump/layout.txt --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		--tcl $@.new --report $(ECO_DIR)/reports/eco_cone.rpt 2>&1 | tee $(ECO_LOGS)/eco_cone.log
	mv $@.new $@

$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_patch.tcl $(ECO_BASE_DB) flow/eco_ring_down.tcl flow/order.tcl flow/grt_setup.tcl flow/rc.tcl
	ECO_DIR=$(ECO_DIR) ECO_BASE_DB=$(abspath $(ECO_BASE_DB)) $(ECO_OPENROAD) flow/eco_ring_down.tcl 2>&1 \
		| tee $(ECO_LOGS)/eco_ring_down.log

# Antenna rounds, each in a session of its own, then fill.
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco_route.odb flow/eco_ring_down_finish.tcl flow/order.tcl
	rm -f $@.new $(ECO_LOGS)/eco_finish.log
	for round in 1 2 3; do \
		ECO_DIR=$(ECO_DIR) ECO_LAST_ROUND=$$([ $$round = 3 ] && echo 1 || echo 0) $(ECO_OPENROAD) \
			flow/eco_ring_down_finish.tcl 2>&1 | tee -a $(ECO_LOGS)/eco_finish.log; \
		test -f $@.new && break; \
	done
	mv $@.new $@
	echo 'read_db $@; save_image -resolution 2.0 $(ECO_DIR)/reports/6_final.png' | $(ECO_OPENROAD) \
		> $(ECO_LOGS)/6_final_image.log 2>&1

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(ECO_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_DIR) \
		--map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_DIR)/6_final.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/6_gds.log

# The ECO against its base: instances moved, macros, power grid, clock
# drivers.
.PHONY: check-eco-frozen check-eco-frozen-selftest

check-eco-frozen:
	mkdir -p $(ECO_LOGS)
	ECO_FROZEN_BASE=$(abspath $(ECO_BASE_DB)) ECO_FROZEN_DB=$(ECO_DIR)/6_final.odb \
		$(ECO_OPENROAD) scripts/check_eco_frozen.tcl 2>&1 | tee $(ECO_LOGS)/check_eco_frozen.log

# Hand-off views of the ring-down revision, on its own extraction
ECO_HANDOFF_DIR := $(CURDIR)/build/handoff_eco

.PHONY: eco-handoff
eco-handoff: $(ECO_DIR)/6_final.slow.spef $(ECO_DIR)/6_final.gds
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.typ.spef
	for corner in slow typ fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_DB=$(ECO_DIR)/6_final.odb \
		HANDOFF_SPEF=$(ECO_DIR)/6_final.$$corner.spef \
			$(ECO_OPENROAD) flow/handoff.tcl > $(ECO_LOGS)/handoff_$$corner.log 2>&1 || exit 1; \
	done
	cp $(ECO_DIR)/6_final.gds $(ECO_HANDOFF_DIR)/volume_assembler.gds
	cp constraints/func.sdc $(ECO_HANDOFF_DIR)/volume_assembler_func.sdc
	cp constraints/shift.sdc $(ECO_HANDOFF_DIR)/volume_assembler_shift.sdc
	ls -l $(ECO_HANDOFF_DIR)

# The project's own checks on the ring-down revision
.PHONY: eco-scan-sim eco-xcheck eco-drift-lags eco-reset-race eco-targets

eco-scan-sim:
	scripts/scan_sim.sh $(ECO_DIR)/6_final.odb $(CHECKS_DIR)/eco_scan_sim

eco-xcheck:
	scripts/xcheck.sh $(dir $(ECO_RTL_DIR)) $(CHECKS_DIR)/eco_xcheck 56410101

eco-drift-lags:
	scripts/drift_lags.sh $(dir $(ECO_RTL_DIR)) $(CHECKS_DIR)/eco_drift_lags

eco-reset-race: $(ECO_DIR)/6_final.slow.spef
	scripts/reset_race.sh $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.slow.spef $(CHECKS_DIR)/eco_reset_race

# Release 1.0's area and power of the ring-down revision (signoff_release)
eco-targets: $(ECO_DIR)/6_final.slow.spef
	TARGETS_SPEF_SLOW=$(ECO_DIR)/6_final.slow.spef TARGETS_SPEF_TYP=$(ECO_DIR)/6_final.spef \
		TARGETS_REPORT=build/signoff/volume_assembler_eco/report.json \
		TARGETS_RELEASE_AREA=872119 TARGETS_RELEASE_POWER=99.01 \
		scripts/targets.sh $(ECO_DIR)/6_final.odb $(CHECKS_DIR)/eco_targets

# The base against itself must pass, and against a copy with one plane macro
# moved by 10 um must fail on that macro.
check-eco-frozen-selftest:
	mkdir -p $(ECO_DIR)/selftest
	ECO_FROZEN_BASE=$(abspath $(ECO_BASE_DB)) ECO_FROZEN_DB=$(abspath $(ECO_BASE_DB)) \
		$(ECO_OPENROAD) scripts/check_eco_frozen.tcl > $(ECO_DIR)/selftest/unchanged.log 2>&1 \
		|| { echo "check-eco-frozen-selftest: FAIL, the base against itself failed"; exit 1; }
	echo 'read_db $(abspath $(ECO_BASE_DB)); foreach inst [[ord::get_db_block] getInsts] { \
		if {[[$$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} { \
		lassign [$$inst getLocation] x y; $$inst setPlacementStatus PLACED; \
		$$inst setLocation [expr {$$x + 10000}] $$y; puts "moved [$$inst getName]"; break } }; \
		write_db $(ECO_DIR)/selftest/macro_moved.odb' \
		| $(ECO_OPENROAD) > $(ECO_DIR)/selftest/move.log 2>&1
	grep -q '^moved ' $(ECO_DIR)/selftest/move.log \
		|| { echo "check-eco-frozen-selftest: FAIL, no macro moved"; exit 1; }
	if ECO_FROZEN_BASE=$(abspath $(ECO_BASE_DB)) ECO_FROZEN_DB=$(ECO_DIR)/selftest/macro_moved.odb \
		$(ECO_OPENROAD) scripts/check_eco_frozen.tcl > $(ECO_DIR)/selftest/check.log 2>&1; then \
		echo "check-eco-frozen-selftest: FAIL, a moved macro passed"; exit 1; fi
	grep -q "^FAIL: macro $$(sed -n 's/^moved //p' $(ECO_DIR)/selftest/move.log | sed 's/[][\\.$$]/\\&/g') at" \
		$(ECO_DIR)/selftest/check.log \
		|| { echo "check-eco-frozen-selftest: FAIL, the moved macro was not named"; exit 1; }
	echo "check-eco-frozen-selftest: PASS, the base passes and the moved macro fails"

# Extraction of the ECO and timing of base and ECO, each on its own
# extraction (the base's is that of its last routed stage).
.PHONY: eco-ring-down-timing eco-ring-down-image

$(ECO_DIR)/6_final.slow.spef: $(ECO_DIR)/6_final.odb flow/extract.tcl
	EXTRACT_DB=$< EXTRACT_SPEF=$(ECO_DIR)/6_final.spef $(ECO_OPENROAD) flow/extract.tcl \
		> $(ECO_LOGS)/6_final_extract.log 2>&1
	grep -q '^\*C_UNIT 1 PF$$' $(ECO_DIR)/6_final.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(ECO_DIR)/6_final.spef > $(ECO_DIR)/6_final.fast.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(ECO_DIR)/6_final.spef > $@

eco-ring-down-timing: $(ECO_DIR)/6_final.slow.spef flow/eco_ring_down_report.tcl
	REPORT_DB=$(abspath $(ECO_BASE_DB)) REPORT_SPEF=$(abspath $(ECO_BASE_SPEF)) $(ECO_OPENROAD) \
		flow/eco_ring_down_report.tcl > $(ECO_DIR)/reports/timing_base.rpt 2>&1
	REPORT_DB=$(ECO_DIR)/6_final.odb REPORT_SPEF=$(ECO_DIR)/6_final $(ECO_OPENROAD) \
		flow/eco_ring_down_report.tcl > $(ECO_DIR)/reports/timing_eco.rpt 2>&1
	grep -H '^Timing:' $(ECO_DIR)/reports/timing_base.rpt $(ECO_DIR)/reports/timing_eco.rpt

eco-ring-down-image: $(ECO_DIR)/6_final.odb flow/eco_ring_down_image.tcl
	IMAGE_DB=$< IMAGE_PATCH=$(ECO_DIR)/eco_patch.tcl IMAGE_OUT=$(ECO_DIR)/reports/eco_ring_down.png \
		openroad -threads 4 -no_init -gui flow/eco_ring_down_image.tcl > $(ECO_LOGS)/eco_ring_down_image.log 2>&1
