SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/ivh.toml
GRADE_CONFIG := signoff/ivh_1000.toml

include flow/flow.mk
include flow/handoff.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include scripts/power_retry.mk
include scripts/replay_exceptions.mk

.PHONY: help ci check-design mutants early signoff signoff-ivh signoff-ivh-1000 hold-share-final slvt-share-final clock-report-tree clock-report-final \
  sram-clock-report-tree sram-clock-report-final clock-arrival reset-recovery sram-pins

help:
	@echo "make ci        checks run on every landing"
	@echo "make sim       testbench runs in Verilator"
	@echo "make depth     single-agent streaming at INGRESS_DEPTH 2 and 6"
	@echo "make replay-exceptions  replay latency with the boost suspended or taken by two other queues"
	@echo "make place     flow through detailed placement"
	@echo "make signoff   every stage to GDS, the hand-off views and every sign-off check"

# SIGN-OFF
check-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/design

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DB)
	signoff run $(GRADE_CONFIG) -j 4 --early $(PLACED_DB)

# The whole sign-off: every stage to GDS and the hand-off views, the sign-off command, then the
# project's own checks on the final database, each with its planted-fault run.
OWN_CHECKS := reset-crossings reset-crossings-fails fourstate fourstate-fails scan-shift scan-shift-fails hold-share-final hold-share-fails hold-share-stages \
  slvt-share-final slvt-share-fails clock-report-tree clock-report-final clock-report-fails \
  sram-clock-report-tree sram-clock-report-final sram-clock-report-fails sram-toggles sram-toggles-fails \
  check-floorplan-final check-floorplan-fails handoff-read handoff-read-fails

hold-share-final: $(FINAL_DB)
	$(MAKE) hold-share DB=$(FINAL_DB)

slvt-share-final: $(FINAL_DB)
	$(MAKE) slvt-share DB=$(FINAL_DB)

# After the tree and its repair, on the placement estimate.
clock-report-tree: $(IVH_BUILD)/4_3_repair.odb
	$(MAKE) clock-report DB=$<

clock-report-final: $(FINAL_DB) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	$(MAKE) clock-report DB=$(FINAL_DB) SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef

sram-clock-report-tree: $(IVH_BUILD)/4_3_repair.odb
	$(MAKE) sram-clock-report DB=$<

sram-clock-report-final: $(FINAL_DB) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	$(MAKE) sram-clock-report DB=$(FINAL_DB) SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef

# RUN RECORDS
# Figures of the run records and the integration note, read on the final database and its SPEF.
RECORD_READ = INPUT_DB=$(FINAL_DB) SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef LIB_FILES="$(call corner_libs,$(1)) $(MACRO_LIBS)" \
  openroad -exit -no_splash -threads 4

# fclk and lclk in func, scan_clk in shift, one session for each mode and corner.
CLOCK_ARRIVAL_LOGS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(IVH_REPORTS)/clock_arrival_$(mode)_$(corner).log))

clock-arrival: $(FINAL_DB) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	@mkdir -p $(IVH_REPORTS)
	for mode in func shift; do MODE=$$mode CORNER=SS $(call RECORD_READ,SS) runs/clock_arrival.tcl \
	  > $(IVH_REPORTS)/clock_arrival_$${mode}_SS.log 2>&1 || { tail -5 $(IVH_REPORTS)/clock_arrival_$${mode}_SS.log; exit 1; }; done
	for mode in func shift; do MODE=$$mode CORNER=TT $(call RECORD_READ,TT) runs/clock_arrival.tcl \
	  > $(IVH_REPORTS)/clock_arrival_$${mode}_TT.log 2>&1 || { tail -5 $(IVH_REPORTS)/clock_arrival_$${mode}_TT.log; exit 1; }; done
	for mode in func shift; do MODE=$$mode CORNER=FF $(call RECORD_READ,FF) runs/clock_arrival.tcl \
	  > $(IVH_REPORTS)/clock_arrival_$${mode}_FF.log 2>&1 || { tail -5 $(IVH_REPORTS)/clock_arrival_$${mode}_FF.log; exit 1; }; done
	@grep -h "^clock-arrival:" $(CLOCK_ARRIVAL_LOGS)

reset-recovery: $(FINAL_DB) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	$(call RECORD_READ,SS) runs/reset_recovery.tcl > $(IVH_REPORTS)/reset_recovery.log 2>&1 \
	  || { tail -5 $(IVH_REPORTS)/reset_recovery.log; exit 1; }
	@grep -A3 "^Endpoint" $(IVH_REPORTS)/reset_recovery.log | grep RESETN | head -2

sram-pins: $(FINAL_DB) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	CORNER=SS $(call RECORD_READ,SS) runs/sram_pins.tcl > $(IVH_REPORTS)/sram_pins_SS.log 2>&1 \
	  || { tail -5 $(IVH_REPORTS)/sram_pins_SS.log; exit 1; }
	CORNER=FF $(call RECORD_READ,FF) runs/sram_pins.tcl > $(IVH_REPORTS)/sram_pins_FF.log 2>&1 \
	  || { tail -5 $(IVH_REPORTS)/sram_pins_FF.log; exit 1; }
	@grep -h "^sram-" $(IVH_REPORTS)/sram_pins_SS.log $(IVH_REPORTS)/sram_pins_FF.log

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

signoff: signoff-ivh signoff-ivh-1000

signoff-ivh: handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(IVH_BUILD) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(notdir $(IVH_BUILD)); \
	  status=$$?; $(MAKE) -k $(OWN_CHECKS) SIGNOFF_OUT=build/signoff/$(notdir $(IVH_BUILD)); exit $$(( status || $$? ))

# The same database at the 1,000 MHz grade. Of the own checks only the SRAM toggles depend on the
# grade, since they read its power run.
GRADE_OUT := build/signoff/$(notdir $(IVH_BUILD))_1000

signoff-ivh-1000: handoff
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(IVH_BUILD) $(SIGNOFF_FLAGS) --out $(GRADE_OUT); \
	  status=$$?; $(MAKE) -k sram-toggles sram-toggles-fails SIGNOFF_OUT=$(GRADE_OUT) CHECKS_BUILD=build/checks_1000; \
	  exit $$(( status || $$? ))

ci: check-design mutants fourstate fourstate-fails reset-crossings place-ci early check-floorplan check-floorplan-fails
