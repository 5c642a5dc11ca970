# HAND-OFF INPUTS
# The views are taken from the final database. Another database can be tried with FINAL_DB, and
# its GDS and views are then written beside it.
FINAL_DB ?= $(IVH_BUILD)/6_final.odb
FINAL_GDS ?= $(FINAL_DB:.odb=.gds)
HANDOFF_DIR ?= $(dir $(FINAL_DB))handoff
HANDOFF_DESIGN := ivh

# Clock buffers, muxes and clock gates may be SLVT, so all three flavours are streamed and timed.
HANDOFF_VTS := L R SL
HANDOFF_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(HANDOFF_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
HANDOFF_GDS_FILES := $(foreach vt,$(HANDOFF_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The kit has no GDS for the fakeregfile SRAMs. Their cells stay empty in the stream, and only they may.
GDS_ALLOW_EMPTY := fakeregfile_.*
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
PYTHON_EXE ?= python3

corner_libs = $(foreach vt,$(HANDOFF_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.lef .v _power.v .spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

VIEWS_ENV := HANDOFF_DIR=$(HANDOFF_DIR) INPUT_DB=$(FINAL_DB)
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

.PHONY: gds handoff

# PHYSICAL VIEWS AND NETLISTS
$(HANDOFF_DIR)/views.stamp: flow-stamp-force
	$(call write_stamp,flow/views.tcl flow/setup.tcl $(FLOW_SDC_FILES),$(HANDOFF_VTS) $(RCX_RULES))

$(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.def .lef .v _power.v) &: $(FINAL_DB) $(HANDOFF_DIR)/views.stamp
	$(call run_stage,6_views_physical,VIEW=physical $(VIEWS_ENV) LIB_FILES="$(call corner_libs,SS) $(MACRO_LIBS)" \
	  $(OPENROAD) flow/views.tcl)

# GDS
$(HANDOFF_DIR)/gds.stamp: flow-stamp-force
	$(call write_stamp,flow/gds.py $(KLAYOUT_TECH),$(HANDOFF_LEF_FILES) $(HANDOFF_GDS_FILES) $(GDS_ALLOW_EMPTY))

$(FINAL_GDS): $(HANDOFF_DIR)/$(HANDOFF_DESIGN).def $(HANDOFF_DIR)/gds.stamp
	$(call run_stage,6_gds,DESIGN_NAME=$(HANDOFF_DESIGN) INPUT_DEF=$< OUTPUT_GDS=$@ \
	  LEF_FILES="$(HANDOFF_LEF_FILES)" GDS_FILES="$(HANDOFF_GDS_FILES)" KLAYOUT_TECH=$(KLAYOUT_TECH) \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/gds.py)
	@grep "^gds:" $(IVH_LOGS)/6_gds.log

gds: $(FINAL_GDS)

# PARASITICS
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef: $(FINAL_DB) $(HANDOFF_DIR)/views.stamp
	$(call run_stage,6_views_spef,VIEW=parasitics RCX_RULES=$(RCX_RULES) $(VIEWS_ENV) \
	  LIB_FILES="$(call corner_libs,SS) $(MACRO_LIBS)" $(OPENROAD) flow/views.tcl)

# CONSTRAINTS BY MODE
$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.sdc: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	$(call run_stage,6_views_sdc_$*,VIEW=constraints MODE=$* $(VIEWS_ENV) SDC_FILE=constraints/ivh_$*.sdc \
	  LIB_FILES="$(call corner_libs,SS) $(MACRO_LIBS)" $(OPENROAD) flow/views.tcl)

# TIMING MODELS
# One session a corner with only that corner's libraries, because with several loaded the fast model
# takes the slow clock-to-output.
$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	$(call run_stage,6_views_model_$*,VIEW=model CORNER=$(call upper,$*) $(VIEWS_ENV) SDC_FILE=constraints/ivh_func.sdc \
	  LIB_FILES="$(call corner_libs,$(call upper,$*)) $(MACRO_LIBS)" $(OPENROAD) flow/views.tcl)

handoff: $(FINAL_GDS) $(HANDOFF_VIEWS)
	@ls -l $(FINAL_GDS) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).def $(HANDOFF_VIEWS)

# SCAN SHIFT
NETLIST ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v
SCAN_SHIFT_DIR ?= $(dir $(NETLIST))scan_shift
SCAN_BROKEN_CHAIN := 5
# The script models the sequential cells itself, so the kit's sequential file stays out.
SCAN_CELL_MODELS := $(filter-out %_SEQ_RVT_TT_220101.v,$(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MODELS := --cells $(SCAN_CELL_MODELS) --macros $(sort $(wildcard rtl/sram/*.sv))
SCAN_SHIFT := python3 scripts/scan_shift.py --jobs 2 $(SCAN_MODELS)

.PHONY: scan-shift scan-shift-fails

scan-shift: $(NETLIST)
	$(SCAN_SHIFT) --netlist $(NETLIST) --work $(SCAN_SHIFT_DIR)/chains

# The check must fail on a copy of the netlist with one chain cut, and name that chain.
scan-shift-fails: $(NETLIST)
	python3 tests/cases/scan_break.py $(SCAN_MODELS) --netlist $(NETLIST) --chain $(SCAN_BROKEN_CHAIN) \
	  --output $(SCAN_SHIFT_DIR)/broken/broken.v
	@if $(SCAN_SHIFT) --netlist $(SCAN_SHIFT_DIR)/broken/broken.v --work $(SCAN_SHIFT_DIR)/broken \
	  > $(SCAN_SHIFT_DIR)/broken/check.log 2>&1; then \
	  echo "scan-shift-fails: the check passed a cut chain"; exit 1; fi
	@grep "^CHECK scan_shift" $(SCAN_SHIFT_DIR)/broken/check.log
	@grep -E "chain $(SCAN_BROKEN_CHAIN) (broken|missing|shares)" $(SCAN_SHIFT_DIR)/broken/check.log || \
	  { echo "scan-shift-fails: chain $(SCAN_BROKEN_CHAIN) not named"; cat $(SCAN_SHIFT_DIR)/broken/check.log; exit 1; }
	@echo "scan-shift-fails: the cut in chain $(SCAN_BROKEN_CHAIN) was reported"
