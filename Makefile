SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/ivh.toml

include flow/flow.mk
include flow/handoff.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk

.PHONY: help ci check-design mutants early signoff signoff-ivh hold-share-final slvt-share-final clock-report-tree clock-report-final

help:
	@echo "make ci        checks run on every landing"
	@echo "make sim       testbench runs in Verilator"
	@echo "make depth     single-agent streaming at INGRESS_DEPTH 2 and 6"
	@echo "make place     flow through detailed placement"
	@echo "make signoff   every stage to GDS, the hand-off views and every sign-off check"

# SIGN-OFF
check-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/design

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DB)

# The whole sign-off: every stage to GDS and the hand-off views, the sign-off command, then the
# project's own checks on the final database, each with its planted-fault run.
OWN_CHECKS := fourstate fourstate-fails scan-shift scan-shift-fails hold-share-final hold-share-fails \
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

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

signoff: signoff-ivh

signoff-ivh: handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(IVH_BUILD) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(notdir $(IVH_BUILD)); \
	  status=$$?; $(MAKE) -k $(OWN_CHECKS) SIGNOFF_OUT=build/signoff/$(notdir $(IVH_BUILD)); exit $$(( status || $$? ))

ci: check-design mutants fourstate fourstate-fails place-ci early check-floorplan check-floorplan-fails
