# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# Synthesis maps to LVT and RVT. SLVT joins in timing repair from placement on, where LVT is too
# slow for the 1,000 MHz grade, and in the clock tree's buffers.
SYNTH_VTS := L R
FLOW_VTS := L R SL

kit_libs = $(foreach vt,$(1),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)
SYNTH_LIBS := $(call kit_libs,$(SYNTH_VTS),SS)
SS_LIBS := $(call kit_libs,$(FLOW_VTS),SS)
TT_LIBS := $(call kit_libs,$(FLOW_VTS),TT)
FF_LIBS := $(call kit_libs,$(FLOW_VTS),FF)
MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# DFFHQx4 has no scan twin. The fractional-drive cells stay out, as in the platform.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
# Placement repair may take SLVT too. With LVT and RVT alone it ended 58.7 ps short of the grade
# on the placement estimate (runs/grade_trial.rst), so global route judged a design that the
# later stages still had to swap.
PLACE_DONT_USE := $(DONT_USE_CELLS)

# SETTINGS
# Threads are pinned so that every run repeats exactly.
FLOW_THREADS := 8
SYNTH_PERIOD := 1111
# Empty keeps the RTL's own parameters. The depth study sets INGRESS_DEPTH here.
SYNTH_PARAMS :=
CORE_UTILIZATION := 0.54
# The core outline fixed at RTL freeze (commit 79c9d76), kept for every later netlist.
CORE_SIZE := 147.042 121.770
REPLAY_ROW_SHIFT := 0
DIE_ASPECT := 1.2
PLACE_DENSITY := 0.65
# Placement steering, as tried in runs/placement_trials.rst and not taken (the specification,
# Placement steering): regions that hold a unit during global placement, as boxes x0 y0 x1 y1 in
# um; BAND_SEED, the depth in um at which each agent's ingress cells start behind its eighth of its
# edge; SEED_ONLY, the regions' boxes used as seed points only; TWO_PHASE, a first pass without the
# regions. Empty for none; the release flow uses none.
LINK_REGION :=
CENTRE_REGION :=
BAND_SEED :=
TWO_PHASE :=
SEED_ONLY :=
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M5-M7
# The flow closes at the 1,000 MHz grade, and the same database is signed off at both grades.
FLOW_SDC := constraints/ivh_1000_func.sdc

IVH_BUILD := build/ivh
IVH_LOGS := $(IVH_BUILD)/logs
IVH_REPORTS := $(IVH_BUILD)/reports
PLACED_DB := $(IVH_BUILD)/3_3_dplace.odb
FLOW_SCRATCH := build/flow-scratch
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*/*.sdc))

export PLATFORM_DIR FLOW_HOME DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS

# Every stage runs with the slow libraries and its own inputs named in the environment.
FLOW_ENV := LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" SDC_FILE=$(FLOW_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
  DONT_USE_CELLS="$(PLACE_DONT_USE)"
OPENROAD := openroad -exit -no_splash -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(FLOW_THREADS)

# A stage is redone when the content of its inputs or settings changes, never for a newer date:
# the stamp is rewritten only when the hash differs.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

# Run a stage into its log, and show the log's end when it fails.
define run_stage
	@mkdir -p $(IVH_LOGS) $(IVH_REPORTS)
	@echo "flow: $(notdir $@)"
	@start=$$(date +%s); \
	( $(2) ) > $(IVH_LOGS)/$(1).log 2>&1 || { tail -40 $(IVH_LOGS)/$(1).log; exit 1; }; \
	echo "flow: $(notdir $@) took $$(( $$(date +%s) - start )) s at $(FLOW_THREADS) threads" | tee -a $(IVH_LOGS)/$(1).log
endef

.PHONY: synth floorplan place cts route final eco-clock eco-shift eco-vt eco-slew final-report place-report place-image final-image place-ci check-constraints check-floorplan check-floorplan-final check-floorplan-fails depth-study flow-stamp-force

flow-stamp-force:

# SYNTHESIS
$(IVH_BUILD)/1_synth.stamp: flow-stamp-force
	$(call write_stamp,$(SYNTH_RTL) flow/synth.tcl,$(SYNTH_PERIOD) $(SYNTH_PARAMS) $(DONT_USE_CELLS) $(SYNTH_LIBS))

$(IVH_BUILD)/1_synth.v: $(IVH_BUILD)/1_synth.stamp
	$(call run_stage,1_synth,SYNTH_NETLIST=$@ SYNTH_REPORTS=$(IVH_REPORTS) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  DFF_LIB=$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  DONT_USE_CELLS="$(DONT_USE_CELLS) SDF* ICG*" RTL_FILES="$(SYNTH_RTL)" SYNTH_PERIOD=$(SYNTH_PERIOD) \
	  SYNTH_PARAMS="$(SYNTH_PARAMS)" yosys -c flow/synth.tcl)
	@grep -m1 "cells$$" $(IVH_REPORTS)/synth_stat.txt

synth: $(IVH_BUILD)/1_synth.v

# FLOORPLAN, SCAN AND POWER GRID
$(IVH_BUILD)/2_1_floorplan.stamp: flow-stamp-force
	$(call write_stamp,flow/floorplan.py,$(CORE_UTILIZATION) $(CORE_SIZE) $(REPLAY_ROW_SHIFT) $(DIE_ASPECT) $(LEF_FILES))

$(IVH_BUILD)/2_1_floorplan.odb: $(IVH_BUILD)/1_synth.v $(IVH_BUILD)/2_1_floorplan.stamp
	$(call run_stage,2_1_floorplan,NETLIST=$< OUTPUT_DB=$@ LEF_FILES="$(LEF_FILES)" \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_SIZE="$(CORE_SIZE)" REPLAY_ROW_SHIFT=$(REPLAY_ROW_SHIFT) DIE_ASPECT=$(DIE_ASPECT) $(OPENROAD_PYTHON) flow/floorplan.py)

$(IVH_BUILD)/2_2_scan.stamp: flow-stamp-force
	$(call write_stamp,flow/scan_swap.py,)

$(IVH_BUILD)/2_2_scan.odb: $(IVH_BUILD)/2_1_floorplan.odb $(IVH_BUILD)/2_2_scan.stamp
	$(call run_stage,2_2_scan,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scan_swap.py)

$(IVH_BUILD)/2_3_pdn.stamp: flow-stamp-force
	$(call write_stamp,flow/pdn.tcl flow/setup.tcl,$(SS_LIBS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(IVH_BUILD)/2_3_pdn.odb: $(IVH_BUILD)/2_2_scan.odb $(IVH_BUILD)/2_3_pdn.stamp
	$(call run_stage,2_3_pdn,INPUT_DB=$< OUTPUT_DB=$@ $(FLOW_ENV) $(OPENROAD) flow/pdn.tcl)

floorplan: $(IVH_BUILD)/2_3_pdn.odb

# PLACEMENT
# Placement times func alone.
PLACE_INPUTS := flow/setup.tcl $(FLOW_SDC) constraints/environment.sdc constraints/agents.sdc $(wildcard constraints/func/*.sdc)

$(IVH_BUILD)/3_1_gplace.stamp: flow-stamp-force
	$(call write_stamp,flow/global_place.tcl flow/regions.tcl $(PLACE_INPUTS),$(SS_LIBS) $(PLACE_DONT_USE) $(PLACE_DENSITY) $(FLOW_THREADS) $(LINK_REGION) $(CENTRE_REGION) $(BAND_SEED) $(TWO_PHASE) $(SEED_ONLY))

$(IVH_BUILD)/3_1_gplace.odb: $(IVH_BUILD)/2_3_pdn.odb $(IVH_BUILD)/3_1_gplace.stamp
	$(call run_stage,3_1_gplace,INPUT_DB=$< OUTPUT_DB=$@ $(FLOW_ENV) LINK_REGION="$(LINK_REGION)" \
	  CENTRE_REGION="$(CENTRE_REGION)" BAND_SEED="$(BAND_SEED)" TWO_PHASE="$(TWO_PHASE)" SEED_ONLY="$(SEED_ONLY)" \
	  $(OPENROAD) flow/global_place.tcl)

$(IVH_BUILD)/3_2_repair.stamp: flow-stamp-force
	$(call write_stamp,flow/repair.tcl $(PLACE_INPUTS),$(SS_LIBS) $(PLACE_DONT_USE) $(FLOW_THREADS))

$(IVH_BUILD)/3_2_repair.odb: $(IVH_BUILD)/3_1_gplace.odb $(IVH_BUILD)/3_2_repair.stamp
	$(call run_stage,3_2_repair,INPUT_DB=$< OUTPUT_DB=$@ $(FLOW_ENV) $(OPENROAD) flow/repair.tcl)

$(IVH_BUILD)/3_3_dplace.stamp: flow-stamp-force
	$(call write_stamp,flow/detail_place.tcl $(PLACE_INPUTS),$(SS_LIBS) $(PLACE_DONT_USE) $(FLOW_THREADS))

$(IVH_BUILD)/3_3_dplace.odb: $(IVH_BUILD)/3_2_repair.odb $(IVH_BUILD)/3_3_dplace.stamp
	$(call run_stage,3_3_dplace,INPUT_DB=$< OUTPUT_DB=$@ $(FLOW_ENV) $(OPENROAD) flow/detail_place.tcl)

$(IVH_REPORTS)/3_place_timing.rpt: $(IVH_BUILD)/3_3_dplace.odb flow/report_place.tcl
	$(call run_stage,3_report,INPUT_DB=$< REPORT=$@ ARBITER_CELLS='u_arbiter.*' $(FLOW_ENV) $(OPENROAD) flow/report_place.tcl)
	@grep "^clock" $@

place: $(IVH_BUILD)/3_3_dplace.odb

place-report: $(IVH_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND SCAN CHAINS
# From the tree on, every stage sees the slow, typical and fast corners, and may use SLVT.
# Leaf clusters of at most 16 sinks within 20 um. At 20 sinks within 40 um (full run 6), leaf nets
# behind the ingress entry gates ran up to 38 um from their buffer, and their far sinks' clock
# slew at TT read 65.4 ps on extracted wires, against the 60 ps limit, with the buffer's own output
# at 16.9 ps. After the tree and its repair, fclk skew fell from 69.7 to 51.9 ps and insertion from
# 292.3 to 271.1 ps, for 164 more clock buffers.
CTS_CLUSTER_SIZE := 16
CTS_CLUSTER_DIAMETER := 20
LEAF_REACH := 14
SETUP_MARGIN := 15
HOLD_MARGIN := 5
ROUTE_ADJUSTMENT := 0.25
# Hold read on global routes came out short once extracted. In full run 1, func missed by 1.4 ps
# after repair at a margin of 5. Shift missed by up to 14.5 ps at input ports, which therefore get a
# margin of their own (a margin of 15 on every shift path wanted 4,048 endpoints): the scan inputs
# after global route, and every input in the shift ECO.
ROUTE_HOLD_MARGIN := 10
SHIFT_PORT_HOLD_MARGIN := 15
SHIFT_PORT_HOLD_MARGIN_2 := 5
# The shift ECO repairs its hold margins only off func paths with less setup slack than this at
# SS. One HB4xp67, the kit's largest delay cell, adds 105 to 130 ps there. At 120 ps, read with
# all three corners loaded, a partial-response input of a trial on this flow was left out of the
# list and its func path then missed setup by 5.8 ps.
ECO_CRITICAL_SLACK := 150
ROUTE_ITERATIONS := 64
LATE_ENV := LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" TYPICAL_LIB_FILES="$(TT_LIBS) $(MACRO_LIBS)" \
  FAST_LIB_FILES="$(FF_LIBS) $(MACRO_LIBS)" SDC_FILE=$(FLOW_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  REPORTS=$(IVH_REPORTS) FLOW_THREADS=$(FLOW_THREADS) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)
LATE_INPUTS := flow/setup.tcl flow/corners.tcl $(FLOW_SDC_FILES)
LATE_SETTINGS := $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(DONT_USE_CELLS) $(FLOW_THREADS) $(SETUP_MARGIN) $(HOLD_MARGIN)

$(IVH_BUILD)/4_1_cts.stamp: flow-stamp-force
	$(call write_stamp,flow/clock_tree.tcl $(LATE_INPUTS),$(SS_LIBS) $(DONT_USE_CELLS) $(FLOW_THREADS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(LEAF_REACH))

# The tree is built at the slow corner alone.
$(IVH_BUILD)/4_1_cts.odb: $(IVH_BUILD)/3_3_dplace.odb $(IVH_BUILD)/4_1_cts.stamp
	$(call run_stage,4_1_cts,INPUT_DB=$< OUTPUT_DB=$@ LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" SDC_FILE=$(FLOW_SDC) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
	  CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) LEAF_REACH=$(LEAF_REACH) $(OPENROAD) flow/clock_tree.tcl)

$(IVH_BUILD)/4_2_stitch.stamp: flow-stamp-force
	$(call write_stamp,flow/scan_stitch.py,)

$(IVH_BUILD)/4_2_stitch.odb: $(IVH_BUILD)/4_1_cts.odb $(IVH_BUILD)/4_2_stitch.stamp
	$(call run_stage,4_2_stitch,INPUT_DB=$< OUTPUT_DB=$@ CHAIN_REPORT=$(IVH_REPORTS)/scan_chains.txt \
	  $(OPENROAD_PYTHON) flow/scan_stitch.py)

$(IVH_BUILD)/4_3_repair.stamp: flow-stamp-force
	$(call write_stamp,flow/cts_repair.tcl $(LATE_INPUTS),$(LATE_SETTINGS))

$(IVH_BUILD)/4_3_repair.odb: $(IVH_BUILD)/4_2_stitch.odb $(IVH_BUILD)/4_3_repair.stamp
	$(call run_stage,4_3_repair,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) $(OPENROAD) flow/cts_repair.tcl)

$(IVH_BUILD)/4_4_shift.stamp: flow-stamp-force
	$(call write_stamp,flow/shift_hold.tcl $(LATE_INPUTS),$(LATE_SETTINGS))

$(IVH_BUILD)/4_4_shift.odb: $(IVH_BUILD)/4_3_repair.odb $(IVH_BUILD)/4_4_shift.stamp
	$(call run_stage,4_4_shift,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) $(OPENROAD) flow/shift_hold.tcl)

cts: $(IVH_BUILD)/4_4_shift.odb

# ROUTING
$(IVH_BUILD)/5_1_groute.stamp: flow-stamp-force
	$(call write_stamp,flow/global_route.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(ROUTE_ADJUSTMENT) $(ROUTE_HOLD_MARGIN) $(SIGNAL_LAYERS))

$(IVH_BUILD)/5_1_groute.odb: $(IVH_BUILD)/4_4_shift.odb $(IVH_BUILD)/5_1_groute.stamp
	$(call run_stage,5_1_groute,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) \
	  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) $(OPENROAD) flow/global_route.tcl)

# Shift hold once more on the global routes, with the flow's shift SDC.
$(IVH_BUILD)/5_1_shift.stamp: flow-stamp-force
	$(call write_stamp,flow/shift_route_hold.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(SHIFT_PORT_HOLD_MARGIN) $(SIGNAL_LAYERS))

$(IVH_BUILD)/5_1_shift.odb: $(IVH_BUILD)/5_1_groute.odb $(IVH_BUILD)/5_1_shift.stamp
	$(call run_stage,5_1_shift,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) PORT_HOLD_MARGIN=$(SHIFT_PORT_HOLD_MARGIN) \
	  $(OPENROAD) flow/shift_route_hold.tcl)

$(IVH_BUILD)/5_2_droute.stamp: flow-stamp-force
	$(call write_stamp,flow/detail_route.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(ROUTE_ITERATIONS))

$(IVH_BUILD)/5_2_droute.odb: $(IVH_BUILD)/5_1_shift.odb $(IVH_BUILD)/5_2_droute.stamp
	$(call run_stage,5_2_droute,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(OPENROAD) flow/detail_route.tcl)

$(IVH_BUILD)/6_1_fill.stamp: flow-stamp-force
	$(call write_stamp,flow/fill.tcl $(LATE_INPUTS),$(LATE_SETTINGS))

$(IVH_BUILD)/6_1_fill.odb: $(IVH_BUILD)/5_2_droute.odb $(IVH_BUILD)/6_1_fill.stamp
	$(call run_stage,6_1_fill,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) $(OPENROAD) flow/fill.tcl)

route: $(IVH_BUILD)/6_1_fill.odb


# ECO
# fclk skew on extracted wires: clock gates whose sinks come more than CLOCK_SKEW_TARGET ps after
# the domain's earliest sink are clocked one level higher, or have their buffer split (see the
# stage's script). The target leaves 10 ps of the 80 ps requirement to the later stages' routes.
CLOCK_SKEW_TARGET := 70
CLOCK_FLOOR_MARGIN := 5
CLOCK_KEEP_SLACK := 10

$(IVH_BUILD)/6_1_eco_clock.stamp: flow-stamp-force
	$(call write_stamp,flow/eco_clock.tcl flow/eco_window.tcl flow/eco_route.tcl flow/extract.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(ROUTE_ITERATIONS) $(CLOCK_SKEW_TARGET) $(CLOCK_FLOOR_MARGIN) $(CLOCK_KEEP_SLACK))

$(IVH_BUILD)/6_1_eco_clock.odb: $(IVH_BUILD)/6_1_fill.odb $(IVH_BUILD)/6_1_eco_clock.stamp
	$(call run_stage,6_1_eco_clock,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  SKEW_TARGET=$(CLOCK_SKEW_TARGET) FLOOR_MARGIN=$(CLOCK_FLOOR_MARGIN) KEEP_SLACK=$(CLOCK_KEEP_SLACK) \
	  $(OPENROAD) flow/eco_clock.tcl)

# A second round on its own extracted wires: the gates lifted in the first load the nets above
# them, and on full run 13's routes that brought gates beside them up to 9 ps later.
$(IVH_BUILD)/6_1_eco_clock2.stamp: flow-stamp-force
	$(call write_stamp,flow/eco_clock.tcl flow/eco_window.tcl flow/eco_route.tcl flow/extract.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(ROUTE_ITERATIONS) $(CLOCK_SKEW_TARGET) $(CLOCK_FLOOR_MARGIN) $(CLOCK_KEEP_SLACK))

$(IVH_BUILD)/6_1_eco_clock2.odb: $(IVH_BUILD)/6_1_eco_clock.odb $(IVH_BUILD)/6_1_eco_clock2.stamp
	$(call run_stage,6_1_eco_clock2,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  SKEW_TARGET=$(CLOCK_SKEW_TARGET) FLOOR_MARGIN=$(CLOCK_FLOOR_MARGIN) KEEP_SLACK=$(CLOCK_KEEP_SLACK) \
	  $(OPENROAD) flow/eco_clock.tcl)

# Register clock pins that the tree builder hung on a branch net beside its leaf buffers come one
# leaf stage before the rest. Those that lie more than CLOCK_SKEW_TARGET before the latest sink move
# to the nearest leaf on their branch (see the stage's script).
$(IVH_BUILD)/6_1_eco_sinks.stamp: flow-stamp-force
	$(call write_stamp,flow/eco_clock_sinks.tcl flow/eco_pass_windows.tcl flow/eco_route.tcl flow/extract.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(ROUTE_ITERATIONS) $(CLOCK_SKEW_TARGET) $(CLOCK_KEEP_SLACK))

$(IVH_BUILD)/6_1_eco_sinks.odb: $(IVH_BUILD)/6_1_eco_clock2.odb $(IVH_BUILD)/6_1_eco_sinks.stamp
	$(call run_stage,6_1_eco_sinks,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  SKEW_TARGET=$(CLOCK_SKEW_TARGET) KEEP_SLACK=$(CLOCK_KEEP_SLACK) $(OPENROAD) flow/eco_clock_sinks.tcl)

eco-clock: $(IVH_BUILD)/6_1_eco_sinks.odb

# Shift hold and slew once more on extracted wires, with the changed nets routed again.
$(IVH_BUILD)/6_2_eco_shift.stamp: flow-stamp-force
	$(call write_stamp,flow/eco_shift.tcl flow/eco_pass_windows.tcl flow/eco_route.tcl flow/extract.tcl flow/func_critical.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(ROUTE_ITERATIONS) $(SHIFT_PORT_HOLD_MARGIN) $(ECO_CRITICAL_SLACK))

$(IVH_BUILD)/6_2_eco_shift.odb: $(IVH_BUILD)/6_1_eco_sinks.odb $(IVH_BUILD)/6_2_eco_shift.stamp
	$(call run_stage,6_2_eco_shift,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  PORT_HOLD_MARGIN=$(SHIFT_PORT_HOLD_MARGIN) CRITICAL_SLACK=$(ECO_CRITICAL_SLACK) $(OPENROAD) flow/eco_shift.tcl)

# A second round on its own extracted wires. The first round's new routes change the coupling of
# port nets that it did not touch: in a trial on full run 5's filled database, a request input that
# the first round had left 20.1 ps over the hold limit at FF fell to 1.3 ps under it, as its load
# fell from 15.2 to 8.0 fF. The second round changes few nets, and so moves few neighbours. Its extraction and
# router report go to a folder of their own.
$(IVH_BUILD)/6_2_eco_shift2.stamp: flow-stamp-force
	$(call write_stamp,flow/eco_shift.tcl flow/eco_pass_windows.tcl flow/eco_route.tcl flow/extract.tcl flow/func_critical.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(ROUTE_ITERATIONS) $(SHIFT_PORT_HOLD_MARGIN_2) $(ECO_CRITICAL_SLACK))

$(IVH_BUILD)/6_2_eco_shift2.odb: $(IVH_BUILD)/6_2_eco_shift.odb $(IVH_BUILD)/6_2_eco_shift2.stamp
	@mkdir -p $(IVH_REPORTS)/6_2_eco_shift2
	$(call run_stage,6_2_eco_shift2,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  PORT_HOLD_MARGIN=$(SHIFT_PORT_HOLD_MARGIN_2) CRITICAL_SLACK=$(ECO_CRITICAL_SLACK) REPORTS=$(IVH_REPORTS)/6_2_eco_shift2 $(OPENROAD) flow/eco_shift.tcl)

eco-shift: $(IVH_BUILD)/6_2_eco_shift2.odb

# Threshold swaps alone after the shift ECO, which keep every wire and cell place as routed.
# Setup is swapped up to the release's aim of 25 ps at SS at the grade, and 2 ps beyond it for the
# clock slew stage's routes, which took 0.1 ps from it in full run 22.
VT_SETUP_AIM := 27

$(IVH_BUILD)/6_3_eco_vt.stamp: flow-stamp-force
	$(call write_stamp,flow/eco_vt.tcl flow/extract.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(VT_SETUP_AIM))

$(IVH_BUILD)/6_3_eco_vt.odb: $(IVH_BUILD)/6_2_eco_shift2.odb $(IVH_BUILD)/6_3_eco_vt.stamp
	$(call run_stage,6_3_eco_vt,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) SETUP_AIM=$(VT_SETUP_AIM) $(OPENROAD) flow/eco_vt.tcl)

eco-vt: $(IVH_BUILD)/6_3_eco_vt.odb

# Clock pins whose slew on the routed wires is over CLOCK_SLEW_TARGET, read at the slowest of the
# three corners, move to a nearer leaf of their branch, and the changed leaf nets are routed again
# (see the stage's script). The specification's limit is 60 ps at TT.
CLOCK_SLEW_TARGET := 55

$(IVH_BUILD)/6_4_eco_slew.stamp: flow-stamp-force
	$(call write_stamp,flow/eco_clock_slew.tcl flow/eco_pass_windows.tcl flow/eco_route.tcl flow/extract.tcl $(LATE_INPUTS),$(LATE_SETTINGS) $(ROUTE_ITERATIONS) $(CLOCK_SLEW_TARGET) $(CLOCK_KEEP_SLACK))

$(IVH_BUILD)/6_4_eco_slew.odb: $(IVH_BUILD)/6_3_eco_vt.odb $(IVH_BUILD)/6_4_eco_slew.stamp
	$(call run_stage,6_4_eco_slew,INPUT_DB=$< OUTPUT_DB=$@ $(LATE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  SLEW_TARGET=$(CLOCK_SLEW_TARGET) KEEP_SLACK=$(CLOCK_KEEP_SLACK) $(OPENROAD) flow/eco_clock_slew.tcl)

eco-slew: $(IVH_BUILD)/6_4_eco_slew.odb

# FINAL
# The ECO stages are part of every run: the final database is the clock slew stage's output.
$(IVH_BUILD)/6_final.odb: $(IVH_BUILD)/6_4_eco_slew.odb
	cp $< $@

$(IVH_REPORTS)/6_final_timing.rpt: $(IVH_BUILD)/6_final.odb flow/final_report.tcl flow/corners.tcl
	$(call run_stage,6_report,INPUT_DB=$< REPORT=$@ $(LATE_ENV) $(OPENROAD) flow/final_report.tcl)
	@cp $(IVH_LOGS)/6_report.log $@

final: $(IVH_BUILD)/6_final.odb
final-report: $(IVH_REPORTS)/6_final_timing.rpt

# CHECKS
# Both modes are read on the placed database. Every name must match and every endpoint must be
# constrained.
check-constraints: $(IVH_BUILD)/3_3_dplace.odb
	$(call run_stage,check_func,INPUT_DB=$< MODE=func SDC_FILE=constraints/ivh_func.sdc \
	  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" $(OPENROAD) flow/check_constraints.tcl)
	$(call run_stage,check_func_1000,INPUT_DB=$< MODE=func SDC_FILE=constraints/ivh_1000_func.sdc \
	  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" $(OPENROAD) flow/check_constraints.tcl)
	$(call run_stage,check_shift,INPUT_DB=$< MODE=shift SDC_FILE=constraints/ivh_shift.sdc \
	  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" $(OPENROAD) flow/check_constraints.tcl)
	$(call run_stage,check_func_tree,INPUT_DB=$< MODE=func SDC_FILE=constraints/ivh_func.sdc CLOCK_TREE_BUILT=1 \
	  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" $(OPENROAD) flow/check_constraints.tcl)
	$(call run_stage,check_func_1000_tree,INPUT_DB=$< MODE=func SDC_FILE=constraints/ivh_1000_func.sdc CLOCK_TREE_BUILT=1 \
	  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" $(OPENROAD) flow/check_constraints.tcl)
	$(call run_stage,check_shift_tree,INPUT_DB=$< MODE=shift SDC_FILE=constraints/ivh_shift.sdc CLOCK_TREE_BUILT=1 \
	  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" $(OPENROAD) flow/check_constraints.tcl)
	@! grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)" $(IVH_LOGS)/check_*.log
	@grep -q "^constraints: func clean" $(IVH_LOGS)/check_func.log
	@grep -q "^constraints: func clean" $(IVH_LOGS)/check_func_tree.log
	@grep -q "^constraints: func clean" $(IVH_LOGS)/check_func_1000.log
	@grep -q "^constraints: func clean" $(IVH_LOGS)/check_func_1000_tree.log
	@grep -q "^constraints: shift clean" $(IVH_LOGS)/check_shift.log
	@grep -q "^constraints: shift clean" $(IVH_LOGS)/check_shift_tree.log

FLOORPLAN_CHECK := $(OPENROAD_PYTHON) scripts/check_floorplan.py

check-floorplan: $(IVH_BUILD)/2_2_scan.odb $(IVH_BUILD)/3_3_dplace.odb
	FLOORPLAN_DB=$(IVH_BUILD)/2_2_scan.odb PLACED_DB=$(IVH_BUILD)/3_3_dplace.odb \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT=$(DIE_ASPECT) $(FLOORPLAN_CHECK)

# The same check on the final database, with every cell that the tree, the chains and repair added.
check-floorplan-final: $(IVH_BUILD)/2_2_scan.odb $(IVH_BUILD)/6_final.odb
	FLOORPLAN_DB=$(IVH_BUILD)/2_2_scan.odb PLACED_DB=$(IVH_BUILD)/6_final.odb \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT=$(DIE_ASPECT) $(FLOORPLAN_CHECK)

# The check must fail on a placed database with planted faults, each of which it must name.
check-floorplan-fails: $(IVH_BUILD)/2_2_scan.odb $(IVH_BUILD)/3_3_dplace.odb
	@mkdir -p $(FLOW_SCRATCH)
	INPUT_DB=$(IVH_BUILD)/3_3_dplace.odb OUTPUT_DB=$(FLOW_SCRATCH)/bad_placed.odb \
	  $(OPENROAD_PYTHON) tests/cases/floorplan_faults.py
	@if FLOORPLAN_DB=$(IVH_BUILD)/2_2_scan.odb PLACED_DB=$(FLOW_SCRATCH)/bad_placed.odb \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT=$(DIE_ASPECT) \
	  $(FLOORPLAN_CHECK) > $(FLOW_SCRATCH)/bad_placed.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a faulty database"; exit 1; fi
	@for fault in overlap orientation pin_side agent_order edge_register release_register ingress_band scan_flop supply; do \
	  grep -q "FAIL $$fault" $(FLOW_SCRATCH)/bad_placed.log || \
	  { echo "check-floorplan-fails: fault $$fault not reported"; cat $(FLOW_SCRATCH)/bad_placed.log; exit 1; }; done
	@echo "check-floorplan-fails: every planted fault was reported"

# CI runs the flow through placement and its constraint checks, then signoff --early on PLACED_DB.
place-ci: $(PLACED_DB) check-constraints place-report
	@head -3 $(IVH_REPORTS)/3_place_timing.rpt

# INGRESS DEPTH
# Trial synthesis at every allowed depth, to choose the one nearest the planned cell count.
STUDY_DEPTHS := 2 3 4 5 6

$(FLOW_SCRATCH)/depth_%/1_synth.v: $(SYNTH_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  DFF_LIB=$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  DONT_USE_CELLS="$(DONT_USE_CELLS) SDF* ICG*" RTL_FILES="$(SYNTH_RTL)" SYNTH_PERIOD=$(SYNTH_PERIOD) \
	  SYNTH_PARAMS="INGRESS_DEPTH=$*" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

depth-study: $(foreach depth,$(STUDY_DEPTHS),$(FLOW_SCRATCH)/depth_$(depth)/1_synth.v)
	@for depth in $(STUDY_DEPTHS); do \
	  printf "depth %s: " $$depth; grep -m1 "cells$$" $(FLOW_SCRATCH)/depth_$$depth/synth_stat.txt; \
	  grep -m1 "DFFHQN" $(FLOW_SCRATCH)/depth_$$depth/synth_stat.txt; done

# PICTURE
# A small picture of the placed layout for the run records.
place-image: $(IVH_BUILD)/3_3_dplace.odb
	@mkdir -p $(IVH_REPORTS)
	INPUT_DB=$< IMAGE=$(IVH_REPORTS)/3_3_dplace_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 1 flow/save_image.tcl > $(IVH_LOGS)/place_image.log 2>&1
	convert $(IVH_REPORTS)/3_3_dplace_full.png -resize 520x -colors 32 PNG8:$(IVH_REPORTS)/3_3_dplace.png

# A make variable's value, for running one stage by hand.
print-%:
	@echo '$($*)'

# The routed layout for the run records, and the same cells coloured by unit with the pin groups.
final-image: $(IVH_BUILD)/6_final.odb
	@mkdir -p $(IVH_REPORTS) $(IVH_LOGS)
	INPUT_DB=$< IMAGE=$(IVH_REPORTS)/6_final_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 1 flow/save_image.tcl > $(IVH_LOGS)/final_image.log 2>&1
	convert $(IVH_REPORTS)/6_final_full.png -resize 520x -colors 32 PNG8:$(IVH_REPORTS)/6_final.png
	INPUT_DB=$< IMAGE=$(IVH_REPORTS)/6_final_units.mvg \
	  openroad -python -exit -no_splash -threads 1 flow/unit_image.py > $(IVH_LOGS)/final_units_image.log 2>&1
	convert mvg:$(IVH_REPORTS)/6_final_units.mvg -dither None -colors 128 -define png:exclude-chunks=date,time \
	  PNG8:$(IVH_REPORTS)/6_final_units.png
