# RELEASE 1.3 ECO
# Release 1.2's RTL, flow and scripts build its final database unchanged. The ECO patches copies
# of the RTL, bench and model, synthesizes the patched RTL, and edits release 1.2's final routed
# database in one scripted stage.
ECO_NAME := ivh_eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SOURCES := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(SYNTH_RTL) $(sort $(wildcard rtl/sram/*.sv)) tb/ivh_tb.sv model/ivh_ref.sv
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(SYNTH_RTL))
ECO_DB := $(ECO_BUILD)/6_final.odb

.PHONY: eco-sources eco-synth eco eco-check-design eco-sim eco-bench-fails eco-report eco-handoff eco-own-checks eco-image \
  eco-clock-arrival eco-recovery eco-depth \
  eco-fourstate eco-fourstate-fails eco-check-floorplan-final signoff-eco

# PATCHED SOURCES
$(ECO_SOURCES)/sources.stamp: flow-stamp-force
	$(call write_stamp,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/sources.stamp
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SOURCES)/applied

# SYNTHESIS
# The patched RTL with release 1.2's synthesis script and settings. Sign-off proves the ECO's
# netlist against this one.
$(ECO_BUILD)/1_synth.stamp: flow-stamp-force
	$(call write_stamp,$(ECO_COPIED) $(ECO_PATCHES) flow/synth.tcl,$(SYNTH_PERIOD) $(SYNTH_PARAMS) $(DONT_USE_CELLS) $(SYNTH_LIBS))

$(ECO_BUILD)/1_synth.v: private IVH_LOGS := $(ECO_LOGS)
$(ECO_BUILD)/1_synth.v: private IVH_REPORTS := $(ECO_REPORTS)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp $(ECO_SOURCES)/applied
	$(call run_stage,1_synth,SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_REPORTS) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  DFF_LIB=$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  DONT_USE_CELLS="$(DONT_USE_CELLS) SDF* ICG*" RTL_FILES="$(ECO_RTL)" SYNTH_PERIOD=$(SYNTH_PERIOD) \
	  SYNTH_PARAMS="$(SYNTH_PARAMS)" yosys -c flow/synth.tcl)
	@grep -m1 "cells$$" $(ECO_REPORTS)/synth_stat.txt

eco-synth: $(ECO_BUILD)/1_synth.v

# THE ECO
# On release 1.2's final database: the clear pins and the test-mode bypass of the link reset's
# fclk synchronizer are reconnected, one gate takes the place of fillers, and the changed nets are
# routed again. No cell moves, and neither placement, the clock tree nor the full router runs.
ECO_ENV := LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" SDC_FILE=$(FLOW_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  REPORTS=$(ECO_REPORTS) FLOW_THREADS=$(FLOW_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(ECO_BUILD)/6_1_link_reset.stamp: flow-stamp-force
	$(call write_stamp,eco/link_reset.py flow/eco_window.tcl flow/eco_route.tcl flow/setup.tcl,$(SS_LIBS) $(DONT_USE_CELLS) $(FLOW_THREADS) $(ROUTE_ITERATIONS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(ECO_DB): private IVH_LOGS := $(ECO_LOGS)
$(ECO_DB): private IVH_REPORTS := $(ECO_REPORTS)
$(ECO_DB): $(IVH_BUILD)/6_final.odb $(ECO_BUILD)/6_1_link_reset.stamp
	$(call run_stage,6_1_link_reset,INPUT_DB=$< OUTPUT_DB=$@ $(ECO_ENV) $(OPENROAD_PYTHON) eco/link_reset.py)
	@grep "^eco:" $(ECO_LOGS)/6_1_link_reset.log

eco: $(ECO_DB)

$(ECO_REPORTS)/6_final_timing.rpt: private IVH_LOGS := $(ECO_LOGS)
$(ECO_REPORTS)/6_final_timing.rpt: private IVH_REPORTS := $(ECO_REPORTS)
$(ECO_REPORTS)/6_final_timing.rpt: $(ECO_DB) flow/final_report.tcl flow/corners.tcl
	$(call run_stage,6_report,INPUT_DB=$< REPORT=$@ $(LATE_ENV) REPORTS=$(ECO_REPORTS) $(OPENROAD) flow/final_report.tcl)
	@cp $(ECO_LOGS)/6_report.log $@

eco-report: $(ECO_REPORTS)/6_final_timing.rpt

# HAND-OFF
# The views, GDS and hold-buffer report of the ECO's database, beside it.
ECO_MAKE := $(MAKE) FINAL_DB=$(ECO_DB) IVH_LOGS=$(ECO_LOGS) SIGNOFF_CONFIG=$(ECO_CONFIG) \
  READ_OUT=$(ECO_BUILD)/handoff_read READ_FAULTS=$(ECO_BUILD)/handoff_read_faults

eco-handoff: $(ECO_DB)
	$(ECO_MAKE) handoff

# SIGN-OFF
eco-check-design: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_design

eco-sim: eco-sources
	$(MAKE) sim TB_BUILD=$(ECO_BUILD)/tb TB_SOURCES="$(ECO_SOURCES)/model/ivh_ref.sv $(ECO_SOURCES)/tb/ivh_tb.sv" \
	  TB_RTL="$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)) $(sort $(wildcard $(ECO_SOURCES)/rtl/sram/*.sv))"

# Single-agent streaming at the smallest and largest ingress depth on the patched RTL. The depth
# copies are made from rtl/ivh.sv, which the patches must leave as it is.
ECO_RTL_BELOW_TOP := $(filter-out $(ECO_SOURCES)/rtl/ivh.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)) \
  $(sort $(wildcard $(ECO_SOURCES)/rtl/sram/*.sv)))

eco-depth: eco-sources
	@cmp -s rtl/ivh.sv $(ECO_SOURCES)/rtl/ivh.sv || { echo "eco-depth: the patches change rtl/ivh.sv"; exit 1; }
	$(MAKE) depth TB_BUILD=$(ECO_BUILD)/tb TB_SOURCES="$(ECO_SOURCES)/model/ivh_ref.sv $(ECO_SOURCES)/tb/ivh_tb.sv" \
	  TB_RTL="$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)) $(sort $(wildcard $(ECO_SOURCES)/rtl/sram/*.sv))" \
	  TB_RTL_BELOW_TOP="$(ECO_RTL_BELOW_TOP)"

eco-fourstate: eco-sources
	@$(FOURSTATE_CHECK) --rtl $(ECO_SOURCES)/rtl --build $(CHECKS_BUILD)/$(ECO_NAME)/fourstate

eco-fourstate-fails: eco-sources
	$(MAKE) fourstate-fails FOURSTATE_RTL=$(ECO_SOURCES)/rtl CHECKS_BUILD=$(CHECKS_BUILD)/$(ECO_NAME)

eco-check-floorplan-final: $(IVH_BUILD)/2_2_scan.odb $(ECO_DB)
	FLOORPLAN_DB=$(IVH_BUILD)/2_2_scan.odb PLACED_DB=$(ECO_DB) \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT=$(DIE_ASPECT) $(FLOORPLAN_CHECK)

# The planted faults of the database checks start from release 1.2's placed database, which the
# ECO does not change, so they run once with release 1.2's checks.
ECO_OWN_CHECKS := eco-fourstate eco-fourstate-fails eco-bench-fails eco-check-floorplan-final
ECO_VIEW_CHECKS := scan-shift scan-shift-fails hold-share-final slvt-share-final clock-report-final handoff-read

eco-own-checks:
	$(MAKE) -k $(ECO_OWN_CHECKS); status=$$?; $(ECO_MAKE) -k $(ECO_VIEW_CHECKS); exit $$(( status || $$? ))

signoff-eco: eco-handoff $(ECO_BUILD)/1_synth.v eco-sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO_BUILD) -D release=$(IVH_BUILD) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(ECO_NAME); \
	  status=$$?; $(MAKE) eco-own-checks; exit $$(( status || $$? ))

# The patched bench on release 1.2's RTL: both reset runs must fail, since with lclk stopped
# across a reset release 1.2's fclk side leaves reset on the old pointers.
ECO_OLD_TB := $(ECO_BUILD)/tb_release

eco-bench-fails: eco-sources
	@mkdir -p $(ECO_OLD_TB)
	$(TB_VERILATOR) -Mdir $(ECO_OLD_TB) $(ECO_SOURCES)/model/ivh_ref.sv $(ECO_SOURCES)/tb/ivh_tb.sv $(TB_RTL) $(TB_CELL_MODELS) \
	  > $(ECO_OLD_TB)/build.log 2>&1 || { grep -E '%Error' $(ECO_OLD_TB)/build.log | head -20; exit 1; }
	@for name in reset_fclk reset_lclk; do \
	  timeout 120 $(ECO_OLD_TB)/V$(TB_TOP) +test=$$name +period_ns=$(TB_PERIOD_NS) > $(ECO_OLD_TB)/$$name.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^$$' $(ECO_OLD_TB)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(ECO_OLD_TB)/$$name.log; then \
	    echo "eco-bench-fails: $$name passed on release 1.2's RTL"; exit 1; fi; \
	  echo "eco-bench-fails: $$name on release 1.2's RTL: $$(grep -m1 -e '^ERROR' -e 'Assertion failed' -e 'BENCH FAIL' $(ECO_OLD_TB)/$$name.log)"; \
	done

# PICTURE
# The ECO's window of the routed layout for its run record.
eco-image: eco-handoff
	python3 eco/eco_image.py $(ECO_BUILD)/handoff/$(HANDOFF_DESIGN).def $(ECO_REPORTS)/eco_link_reset.txt $(LEF_FILES) \
	  > $(ECO_REPORTS)/eco_link_reset.mvg
	convert mvg:$(ECO_REPORTS)/eco_link_reset.mvg -colors 32 -define png:exclude-chunks=date,time \
	  PNG8:$(ECO_REPORTS)/eco_link_reset.png

# CLOCK ARRIVALS
# The integration note's clock arrival table on the ECO's database and its hand-off SPEF, one
# session per corner (runs/clock_arrival.tcl).
eco-clock-arrival: eco-handoff
	INPUT_DB=$(ECO_DB) SPEF=$(ECO_BUILD)/handoff/$(HANDOFF_DESIGN).spef CORNER=SS \
	  LIB_FILES="$(call corner_libs,SS) $(MACRO_LIBS)" openroad -exit -no_splash -threads 4 runs/clock_arrival.tcl \
	  > $(ECO_REPORTS)/clock_arrival_ss.log 2>&1 || { tail -5 $(ECO_REPORTS)/clock_arrival_ss.log; exit 1; }
	INPUT_DB=$(ECO_DB) SPEF=$(ECO_BUILD)/handoff/$(HANDOFF_DESIGN).spef CORNER=FF \
	  LIB_FILES="$(call corner_libs,FF) $(MACRO_LIBS)" openroad -exit -no_splash -threads 4 runs/clock_arrival.tcl \
	  > $(ECO_REPORTS)/clock_arrival_ff.log 2>&1 || { tail -5 $(ECO_REPORTS)/clock_arrival_ff.log; exit 1; }
	@grep -h "^clock-arrival:" $(ECO_REPORTS)/clock_arrival_ss.log $(ECO_REPORTS)/clock_arrival_ff.log

# The recovery check of the new reset crossing at SS (runs/eco_recovery.tcl).
eco-recovery: eco-handoff
	INPUT_DB=$(ECO_DB) SPEF=$(ECO_BUILD)/handoff/$(HANDOFF_DESIGN).spef LIB_FILES="$(call corner_libs,SS) $(MACRO_LIBS)" \
	  openroad -exit -no_splash -threads 4 runs/eco_recovery.tcl > $(ECO_REPORTS)/eco_recovery.log 2>&1 \
	  || { tail -5 $(ECO_REPORTS)/eco_recovery.log; exit 1; }
	@grep -A3 "^Endpoint" $(ECO_REPORTS)/eco_recovery.log | grep RESETN | head -2
