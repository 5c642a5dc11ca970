SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/ivh.toml

include flow/flow.mk
include tb/tb.mk
include model/model.mk

.PHONY: help ci check-design mutants early signoff

help:
	@echo "make ci        checks run on every landing"
	@echo "make sim       testbench runs in Verilator"
	@echo "make depth     single-agent streaming at INGRESS_DEPTH 2 and 6"
	@echo "make place     flow through detailed placement"
	@echo "make signoff   every sign-off check on the built design"

# SIGN-OFF
check-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/design

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DB)

signoff:
	signoff run $(SIGNOFF_CONFIG)

ci: check-design mutants place-ci early check-floorplan check-floorplan-fails
