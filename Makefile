# Wrangel-TLC build

DESIGN := wrangel_tlc
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 12

OUT := $(abspath $(BUILD))/$(DESIGN)
STAMPS := $(OUT)/stamps
RESULTS := $(OUT)/results

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ORFS, with the platform's own don't-use list extended by DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_SETTINGS := DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(OUT) \
                 RESULTS_DIR=$(RESULTS) LOG_DIR=$(OUT)/logs REPORTS_DIR=$(OUT)/reports OBJECTS_DIR=$(OUT)/objects \
                 NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' SKIP_REPORT_METRICS=1
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS)

# Stage inputs, hashed by content
RTL_FILES = $(or $(VERILOG_FILES),$(wildcard rtl/*.sv))
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/abc_groups.py
FLOORPLAN_INPUTS := flow/config.mk flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl flow/check_grid.tcl
# CI leaves the supply check out of the floorplan stage and runs it beside global placement
GRID_CHECK_IN_FLOORPLAN ?= 1
FLOORPLAN_SETTINGS := $(if $(filter 0,$(GRID_CHECK_IN_FLOORPLAN)),POST_PDN_TCL=)
GLOBAL_PLACE_INPUTS := flow/check_constraints.tcl flow/scan_stitch.tcl
PLACE_INPUTS :=
CTS_INPUTS := flow/clock_tree.tcl flow/cts.tcl flow/cts_repair.tcl flow/cts_timing.tcl
# The tree builder below the taps inserts no dummy loads and forms leaf clusters of up to 16 registers
# within 40 um, where its own choice by buffer capacitance gave about 8 (doc/clocking.rst)
CTS_SETTINGS := CTS_DUMMY_LOADS=0 CTS_SINK_CLUSTER_SIZE=16 CTS_SINK_CLUSTER_DIAMETER=40

# Repair after the tree and at global route keeps 5 ps of hold margin over the constraints' 10 ps of
# hold uncertainty. With 15 ps the first tree had 28,301 endpoints to repair against 8,682 that miss.
REPAIR_SETTINGS := HOLD_SLACK_MARGIN=5
ROUTE_INPUTS :=
ECO_INPUTS := flow/eco.tcl

# The ECO stage renames nets and port buffers that readers refuse, takes any SRAM clock from above a
# clock gate, repairs setup and hold on extracted parasitics, and swaps SLVT cells with ample slack to LVT
# down to a 24% share (target 25%), which needs no routing. An incremental detailed route of the repair
# stopped with DRT-1231 on scan pins that it had not touched in every trial on the first routed design,
# so every signal net is routed again along its guides. That moved hold by up to 5.4 ps on the second
# routed design and left one endpoint at -0.4 ps after a repair to 5 ps, so the stage repairs to 10 ps.
ECO_SETTINGS := ECO_REPAIR=1 ECO_RECLOCK=1 ECO_SLVT_SHARE=24 ECO_REROUTE=all HOLD_SLACK_MARGIN=10
# Nets routed again after the ECO, named from a marker of sign-off's routing check that the router's own
# last check did not report. route3 needed two (an M4 corner spacing); none is named for this layout yet.
ROUTE_FIX_INPUTS := flow/route_fix.tcl
ROUTE_FIX_SETTINGS := ROUTE_FIX_NETS=''
# Short paths left under 5 ps of hold at FF in any mode get their launching register, or the input
# buffer of a port, one flavour slower (SLVT to LVT, LVT to RVT), which changes no pin shape and needs no
# routing. Each mode is timed under its own constraints in a session of its own, shift first and func
# last, so that the at-speed modes hold every earlier swap to their setup floor.
HOLD_VT_INPUTS := flow/hold_vt.tcl flow/scan_en_vt.tcl $(SDC_FILES)
HOLD_VT_MODES := shift capture func
# A last session makes SLVT the scan_en buffers ahead of any SE pin that scan_en reaches later than
# 120 ps before the clk_est capture window closes (on the ECO's parasitics at SS, capture constraints).
HOLD_VT_SETTINGS := HOLD_VT_MARGIN=5 HOLD_VT_PORT_MARGIN=10 SCAN_EN_VT_GUARD=120
# Paths from input ports still under 10 ps of hold at FF in shift or capture, whose port buffers are RVT
# already, get one BUFx2 RVT (about 12 ps at FF) ahead of the endpoint for each 10 ps missing; the
# touched nets are routed again. On route9 sign-off read -0.3 ps in shift and -1.6 ps in capture there.
HOLD_BUFFER_INPUTS := flow/hold_buffer.tcl $(SDC_FILES)
HOLD_BUFFER_MODES := shift capture
HOLD_BUFFER_SETTINGS := HOLD_BUFFER_MARGIN=10 HOLD_BUFFER_STEP_PS=10
FINAL_INPUTS := flow/final_rc.tcl

# Final views: M8 and M9 resistances for the grid report, and no layout for the fakeregfile and fakeram7
FINAL_SETTINGS := PRE_FINAL_REPORT_TCL=$(abspath flow/final_rc.tcl) GDS_ALLOW_EMPTY='fake.*'

# Synthesis reads only the first sections of the design configuration, up to the analysis corners
SYNTH_SETTINGS = $(shell sed -n '/^\# Sources/,/^\# Analysis corners/p' flow/config.mk)

# Rewrite a stamp only when the hash of its inputs changes, so make redoes a stage on new content, not new dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(ORFS_SETTINGS) $(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: all synth floorplan global_place place cts route eco route_fix hold_vt hold_buffer final signoff own-checks ci-flow check-floorplan clock-report clean FORCE picture place-timing

all: place

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(STAMPS)/sdc.sha: $(STAMPS)/synth.sha FORCE
	$(call stamp,$< $(SDC_FILES) flow/check_sdc.tcl)
$(STAMPS)/floorplan.sha: $(STAMPS)/sdc.sha FORCE
	$(call stamp,$< $(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))
$(STAMPS)/global_place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$< $(GLOBAL_PLACE_INPUTS))
$(STAMPS)/place.sha: $(STAMPS)/global_place.sha FORCE
	$(call stamp,$< $(PLACE_INPUTS))
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$< $(CTS_INPUTS),$(CTS_SETTINGS) $(REPAIR_SETTINGS))
$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,$< $(ROUTE_INPUTS),$(REPAIR_SETTINGS))
$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	$(call stamp,$< $(ECO_INPUTS),$(REPAIR_SETTINGS) $(ECO_SETTINGS))
$(STAMPS)/route_fix.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$< $(ROUTE_FIX_INPUTS),$(ROUTE_FIX_SETTINGS))
$(STAMPS)/hold_vt.sha: $(STAMPS)/route_fix.sha FORCE
	$(call stamp,$< $(HOLD_VT_INPUTS),$(HOLD_VT_SETTINGS))
$(STAMPS)/hold_buffer.sha: $(STAMPS)/hold_vt.sha FORCE
	$(call stamp,$< $(HOLD_BUFFER_INPUTS),$(HOLD_BUFFER_SETTINGS))
$(STAMPS)/final.sha: $(STAMPS)/hold_buffer.sha FORCE
	$(call stamp,$< $(FINAL_INPUTS),$(FINAL_SETTINGS))

# Synthesis, with ABC on groups of modules in THREADS processes; the netlist does not depend on the count
synth: $(OUT)/synth.odb $(OUT)/check_sdc.ok
$(OUT)/synth.v: $(STAMPS)/synth.sha
	@echo "synth: yosys on $(words $(RTL_FILES)) files"
	$(ORFS) SYNTH_SCRIPT=$(abspath flow/synth.tcl) do-yosys-canonicalize do-yosys
	ln -f $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	ln -f $(RESULTS)/1_2_yosys.v $@

# Netlist with the flow's constraints; a change of constraints alone does not resynthesize
$(OUT)/synth.odb: $(OUT)/synth.v $(STAMPS)/sdc.sha
	cp constraints/$(DESIGN)_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	ln -f $(RESULTS)/1_synth.odb $@

# Every mode's SDC against the netlist: names that match nothing, unconstrained endpoints, ports without delays
$(OUT)/check_sdc.ok: $(OUT)/synth.odb
	printf '%s\n' $(SDC_FILES) | xargs -P 4 -I{} sh -c 'CHECK_SDC={} CHECK_DB=$(OUT)/synth.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit flow/check_sdc.tcl > $(OUT)/check_sdc_$$(basename {} .sdc).log 2>&1 \
	  || { grep -h "check_sdc" $(OUT)/check_sdc_$$(basename {} .sdc).log; exit 1; }'
	grep -h "^check_sdc: .*clean" $(OUT)/check_sdc_*.log | tee $@

# Floorplan: scan swap, macros, pins, taps and grid
floorplan: $(OUT)/floorplan.odb
$(OUT)/floorplan.odb: $(STAMPS)/floorplan.sha $(OUT)/synth.odb $(OUT)/check_sdc.ok
	$(ORFS) $(FLOORPLAN_SETTINGS) do-floorplan
	ln -f $(RESULTS)/2_floorplan.odb $@

# Global placement, timing-driven
global_place: $(OUT)/global_place.odb
$(OUT)/global_place.odb: $(STAMPS)/global_place.sha $(OUT)/floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ln -f $(RESULTS)/3_3_place_gp.odb $@

# Repair and detailed placement
place: $(OUT)/place.odb
$(OUT)/place.odb: $(STAMPS)/place.sha $(OUT)/global_place.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ln -f $(RESULTS)/3_place.odb $@

# Clock tree in three sessions: OCCs and trees, then padding, SRAM clocks and scan_clk balance, then timing repair.
# ORFS declares its run target in lower-case .phony, so a file named run beside this Makefile would stop it.
cts: $(OUT)/cts.odb
$(OUT)/cts.odb: $(STAMPS)/cts.sha $(OUT)/place.odb
	$(ORFS) $(CTS_SETTINGS) run RUN_SCRIPT=$(abspath flow/cts.tcl) RUN_LOG_NAME_STEM=4_1_cts_tree
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_repair.tcl) RUN_LOG_NAME_STEM=4_1_cts_balance
	$(ORFS) $(REPAIR_SETTINGS) run RUN_SCRIPT=$(abspath flow/cts_timing.tcl) RUN_LOG_NAME_STEM=4_1_cts
	grep "^cts:" $(OUT)/logs/4_1_cts.log | tail -n 6
	$(ORFS) do-4_cts
	ln -f $(RESULTS)/4_cts.odb $@

# Routing, stock stages
route: $(OUT)/route.odb
$(OUT)/route.odb: $(STAMPS)/route.sha $(OUT)/cts.odb
	$(ORFS) $(REPAIR_SETTINGS) do-route
	ln -f $(RESULTS)/5_route.odb $@

# Last repairs on the extracted routed database; the finishing stage reads 5_route.*, so the result
# replaces those files (unlinked first, as route.odb is a hard link to 5_route.odb)
eco: $(OUT)/eco.odb
$(OUT)/eco.odb: $(STAMPS)/eco.sha $(OUT)/route.odb
	$(ORFS) $(REPAIR_SETTINGS) $(ECO_SETTINGS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	grep "^eco:" $(OUT)/logs/5_4_eco.log
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	ln -f $(RESULTS)/5_4_eco.odb $@

# Named nets routed again on the ECO's result
route_fix: $(OUT)/route_fix.odb
$(OUT)/route_fix.odb: $(STAMPS)/route_fix.sha $(OUT)/eco.odb
	$(ORFS) $(ROUTE_FIX_SETTINGS) run RUN_SCRIPT=$(abspath flow/route_fix.tcl) RUN_LOG_NAME_STEM=5_5_route_fix
	grep "^route_fix:" $(OUT)/logs/5_5_route_fix.log
	ln -f $(RESULTS)/5_5_route_fix.odb $@

# Hold by threshold voltage, which the finishing stage then reads as 5_route.*
hold_vt: $(OUT)/hold_vt.odb
$(OUT)/hold_vt.odb: $(STAMPS)/hold_vt.sha $(OUT)/route_fix.odb
	rm -f $(RESULTS)/5_6_hold_vt_swaps.txt
	input=5_5_route_fix.odb; \
	for mode in $(HOLD_VT_MODES); do \
	  $(ORFS) $(HOLD_VT_SETTINGS) HOLD_VT_MODE=$$mode HOLD_VT_SDC=$(abspath constraints)/$(DESIGN)_$$mode.sdc \
	    HOLD_VT_INPUT=$$input HOLD_VT_OUTPUT=5_6_hold_vt_$$mode.odb \
	    run RUN_SCRIPT=$(abspath flow/hold_vt.tcl) RUN_LOG_NAME_STEM=5_6_hold_vt_$$mode || exit 1; \
	  grep "^hold_vt:" $(OUT)/logs/5_6_hold_vt_$$mode.log | grep -v " to \| back to " ; \
	  input=5_6_hold_vt_$$mode.odb; \
	done
	$(ORFS) $(HOLD_VT_SETTINGS) SCAN_EN_VT_SDC=$(abspath constraints)/$(DESIGN)_capture.sdc \
	  SCAN_EN_VT_INPUT=5_6_hold_vt_$(lastword $(HOLD_VT_MODES)).odb SCAN_EN_VT_OUTPUT=5_6_scan_en.odb \
	  run RUN_SCRIPT=$(abspath flow/scan_en_vt.tcl) RUN_LOG_NAME_STEM=5_6_scan_en
	grep "^scan_en_vt:" $(OUT)/logs/5_6_scan_en.log | grep -v " to "
	cp $(RESULTS)/5_6_scan_en.odb $(RESULTS)/5_6_hold_vt.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_6_hold_vt.sdc
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	cp $(RESULTS)/5_6_hold_vt.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_6_hold_vt.sdc $(RESULTS)/5_route.sdc
	ln -f $(RESULTS)/5_6_hold_vt.odb $@

# Hold buffers on port paths, listed in one session a mode, inserted and routed in one more; the
# finishing stage then reads the result as 5_route.*
hold_buffer: $(OUT)/hold_buffer.odb
$(OUT)/hold_buffer.odb: $(STAMPS)/hold_buffer.sha $(OUT)/hold_vt.odb
	for mode in $(HOLD_BUFFER_MODES); do \
	  $(ORFS) $(HOLD_BUFFER_SETTINGS) HOLD_BUFFER_STEP=list HOLD_BUFFER_MODE=$$mode \
	    HOLD_BUFFER_SDC=$(abspath constraints)/$(DESIGN)_$$mode.sdc \
	    run RUN_SCRIPT=$(abspath flow/hold_buffer.tcl) RUN_LOG_NAME_STEM=5_7_hold_buffer_$$mode || exit 1; \
	  grep "^hold_buffer: $$mode, [0-9]" $(OUT)/logs/5_7_hold_buffer_$$mode.log; \
	done
	$(ORFS) $(HOLD_BUFFER_SETTINGS) HOLD_BUFFER_STEP=insert HOLD_BUFFER_MODES='$(HOLD_BUFFER_MODES)' \
	  run RUN_SCRIPT=$(abspath flow/hold_buffer.tcl) RUN_LOG_NAME_STEM=5_7_hold_buffer
	grep "^hold_buffer: [0-9]\|^hold_buffer: .*route" $(OUT)/logs/5_7_hold_buffer.log
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_7_hold_buffer.sdc
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	cp $(RESULTS)/5_7_hold_buffer.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_7_hold_buffer.sdc $(RESULTS)/5_route.sdc
	ln -f $(RESULTS)/5_7_hold_buffer.odb $@

final: $(OUT)/final.odb
$(OUT)/final.odb: $(STAMPS)/final.sha $(OUT)/hold_buffer.odb
	$(ORFS) $(FINAL_SETTINGS) do-finish do-gds
	ln -f $(RESULTS)/6_final.odb $@
	ln -f $(RESULTS)/6_final.gds $(OUT)/final.gds

# Whole run and sign-off: the command, then the project's own scripts for what it does not measure.
# Both run whatever the other gives; the target fails unless both pass. The command's figures renew
# runs/signoff.csv (--record).
signoff: final
	status=0; signoff run signoff/$(DESIGN).toml -j $(THREADS) --record || status=$$?; \
	  $(MAKE) --no-print-directory own-checks; own=$$?; \
	  echo "signoff: command exit $$status, own scripts exit $$own"; test $$status -eq 0 -a $$own -eq 0

# The project's own scripts on the RTL and on the final database, with sign-off's parasitics for the
# clock report and the scan_en window; each runs whatever an earlier one gives, and the target fails
# if any of them fails
SIGNOFF_PARASITICS ?= $(abspath $(BUILD))/signoff/$(DESIGN)/parasitics
.PHONY: own-checks
own-checks:
	test -r $(OUT)/final.odb || { echo "own-checks: FAIL, no $(OUT)/final.odb"; exit 1; }
	failed=""; \
	  BUILD=$(abspath $(BUILD)) scripts/fourstate_sim.sh > $(OUT)/own_fourstate.log 2>&1 || failed="$$failed fourstate"; \
	  BUILD=$(abspath $(BUILD)) scripts/occ_sim.sh > $(OUT)/own_occ_rtl.log 2>&1 || failed="$$failed occ_rtl"; \
	  $(MAKE) --no-print-directory occ-sim-routed > $(OUT)/own_occ_routed.log 2>&1 || failed="$$failed occ_routed"; \
	  CHECK_ODB=$(OUT)/final.odb openroad -no_init -exit scripts/check_occ_clocking.tcl > $(OUT)/own_occ_clocking.log 2>&1 || failed="$$failed occ_clocking"; \
	  python3 scripts/scan_shift_sim.py --odb $(OUT)/final.odb --work $(abspath $(BUILD))/scan_shift_final > $(OUT)/own_scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	  test -r $(SIGNOFF_PARASITICS)/SS.spef -a -r $(SIGNOFF_PARASITICS)/FF.spef || failed="$$failed parasitics"; \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_PARASITICS)/SS.spef CLOCK_SPEF_FAST=$(SIGNOFF_PARASITICS)/FF.spef \
	    $(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(OUT)/final.odb > $(OUT)/own_clock_report.log 2>&1 || failed="$$failed clock_report"; \
	  $(MAKE) --no-print-directory scan-en-window > $(OUT)/own_scan_en_window.log 2>&1 || failed="$$failed scan_en_window"; \
	  $(MAKE) --no-print-directory compare-rtl > $(OUT)/own_compare_rtl.log 2>&1 || failed="$$failed compare_rtl"; \
	  for log in fourstate occ_rtl occ_routed occ_clocking scan_shift clock_report scan_en_window compare_rtl; do tail -n 3 $(OUT)/own_$$log.log | sed "s/^/own-checks: $$log: /"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; echo "own-checks: PASS"

# drc windows: sign-off's drc check runs the deck on a fifth of the die's windows, drawn by its seed.
# Seeds that together draw every window are chosen from the command's own draw on the final
# database, each is run by the command with a folder of its own, and the windows that the runs checked
# are counted from their clipped files. It needs a finished sign-off folder; it rebuilds nothing.
DRC_SEEDS_LAST ?= 19999
DRC_SEED_JOBS ?= 4
DRC_SEED_CORES ?= 3
DRC_SEEDS := $(abspath $(BUILD))/drc_seeds
.PHONY: drc-seeds
drc-seeds:
	test -r $(abspath $(BUILD))/signoff/$(DESIGN)/routing/shapes.tsv || { echo "drc-seeds: FAIL, no sign-off folder; run make signoff first"; exit 1; }
	mkdir -p $(DRC_SEEDS)
	/opt/eda/bin/python3 scripts/drc_seed_cover.py predict $(abspath $(BUILD))/signoff/$(DESIGN) $(RESULTS)/6_final.gds \
	  0 $(DRC_SEEDS_LAST) $(DRC_SEEDS)/seeds.tsv
	grep -v '^#' $(DRC_SEEDS)/seeds.tsv | cut -f1 | xargs -P $(DRC_SEED_JOBS) -I SEED sh -c \
	  'signoff run signoff/$(DESIGN).toml --only drc --seed SEED -j $(DRC_SEED_CORES) --out $(DRC_SEEDS)/seed_SEED > $(DRC_SEEDS)/seed_SEED.log 2>&1; tail -n 1 $(DRC_SEEDS)/seed_SEED.log'
	/opt/eda/bin/python3 scripts/drc_seed_cover.py check $(RESULTS)/6_final.gds \
	  $$(grep -v '^#' $(DRC_SEEDS)/seeds.tsv | cut -f1 | sed 's|.*|&=$(DRC_SEEDS)/seed_&|')

# CI: the flow through global placement, with the supply check on the floorplan beside global placement
ci-flow:
	$(MAKE) --no-print-directory GRID_CHECK_IN_FLOORPLAN=0 floorplan
	GRID_CHECK_ODB=$(OUT)/floorplan.odb openroad -no_init -exit scripts/check_grid_odb.tcl > $(OUT)/grid_check.log 2>&1 & grid=$$!; \
	  $(MAKE) --no-print-directory GRID_CHECK_IN_FLOORPLAN=0 global_place; place=$$?; \
	  wait $$grid; grid=$$?; grep "check_grid\|ERROR" $(OUT)/grid_check.log; \
	  echo "ci-flow: global placement exit $$place, supply check exit $$grid"; test $$place -eq 0 -a $$grid -eq 0

# Floorplan and scan targets on a placed database
CHECK_ODB ?= $(OUT)/global_place.odb
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

# Clock insertion, skew by level, port registers, SLVT share and utilization at SS and FF, one mode a session
CLOCK_REPORT_ODB ?= $(OUT)/cts.odb
clock-report:
	printf '%s\n' func shift capture | xargs -P 3 -I{} sh -c 'CLOCK_ODB=$(CLOCK_REPORT_ODB) CLOCK_MODE={} FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/clock_report.tcl > $(OUT)/clock_report_{}.log 2>&1; status=$$?; \
	  grep "^clock_report:" $(OUT)/clock_report_{}.log; exit $$status'

# scan_en from its port to every SE pin and OCC synchronizer against the capture window, at SS with
# sign-off's parasitics. The database is sign-off's copy of final.odb, whose names match the SPEF.
SCAN_EN_ODB ?= $(abspath $(BUILD))/signoff/$(DESIGN)/layout/final.odb
.PHONY: scan-en-window
scan-en-window:
	SCAN_EN_ODB=$(SCAN_EN_ODB) SCAN_EN_SPEF=$(SIGNOFF_PARASITICS)/SS.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/scan_en_window.tcl

# OCC pulses on the routed netlist with SDF delays at SS and FF
OCC_ROUTED_ODB ?= $(OUT)/final.odb
.PHONY: occ-sim-routed
occ-sim-routed:
	BUILD=$(OUT) OCC_ODB=$(OCC_ROUTED_ODB) FLOW_HOME=$(FLOW_HOME) scripts/occ_sim_routed.sh

clean:
	rm -rf $(OUT)

# Layout picture from instance boxes, cells coloured by unit (needs ImageMagick's convert)
PICTURE_ODB ?= $(OUT)/place.odb
picture:
	SNAP_ODB=$(PICTURE_ODB) SNAP_CSV=$(OUT)/picture.csv openroad -no_init -exit scripts/layout_boxes.tcl > $(OUT)/picture.log 2>&1
	SNAP_CSV=$(OUT)/picture.csv SNAP_MVG=$(OUT)/picture.mvg SNAP_PNG=$(OUT)/reports/place.png python3 scripts/layout_picture.py

# Placed timing at the slow corner, func mode with the OCC gates passing their clocks
place-timing:
	test -f $(OUT)/place.odb
	TIMING_ODB=$(OUT)/place.odb TIMING_SDC=constraints/$(DESIGN)_func.sdc \
	  openroad -no_init -exit -threads $(THREADS) scripts/place_timing.tcl | tee $(OUT)/place_timing.log | grep -E "^(timing|path):"

# Power before routing, with the pin activity of an earlier sign-off run; SRAM clock pins keep their old
# activity, so gating them is credited by hand from the power record
POWER_ODB ?= $(OUT)/cts.odb
POWER_ACTIVITY ?= $(abspath $(BUILD))/signoff/$(DESIGN)/activity/activity.tcl
.PHONY: power-estimate
power-estimate:
	POWER_DB=$(POWER_ODB) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SDC=$(abspath constraints)/$(DESIGN)_func.sdc \
	  POWER_OUT=$(OUT)/power_estimate.tsv openroad -no_init -exit scripts/power_estimate.tcl

# Hand-off views
include flow/views.mk

# Every output of the working tree's RTL against release 1.0's with the pivot-capture repair applied, bit for bit,
# on every bench run
COMPARE_REVISION ?= 4849972
COMPARE_PATCH ?= tests/compare/pivot_first_repair.patch
.PHONY: compare-rtl
compare-rtl:
	scripts/compare_rtl.py $(COMPARE_REVISION) --reference-patch $(COMPARE_PATCH) --work $(abspath $(BUILD))/compare_rtl --threads 2
