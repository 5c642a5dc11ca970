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
# The 1,000 MHz grade differs from func only in the fclk period and the agents' budgets. It has
# models of its own beside those of func at 900 MHz.
GRADE_MODES := 1000_func
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES) $(GRADE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.odb .gds .lef .v _power.v .spef \
  $(foreach mode,$(HANDOFF_MODES) $(GRADE_MODES),_$(mode).sdc) $(foreach model,$(HANDOFF_MODELS),_$(model).lib) _hold_share.rpt)

VIEWS_ENV := HANDOFF_DIR=$(HANDOFF_DIR) INPUT_DB=$(FINAL_DB)
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

.PHONY: gds handoff

# The hand-off stamps are written under make -n too, so that a dry run lists only the views whose
# inputs changed.
define handoff_stamp
	+@mkdir -p $(@D)
	+@{ sha256sum $(1) && echo '$(2)'; } > $@.next
	+@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

# PHYSICAL VIEWS AND NETLISTS
$(HANDOFF_DIR)/views.stamp: flow-stamp-force
	$(call handoff_stamp,flow/views.tcl flow/setup.tcl $(FLOW_SDC_FILES),$(HANDOFF_VTS) $(RCX_RULES))

$(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.def .lef .v _power.v) &: $(FINAL_DB) $(HANDOFF_DIR)/views.stamp
	$(call run_stage,6_views_physical,VIEW=physical $(VIEWS_ENV) LIB_FILES="$(call corner_libs,SS) $(MACRO_LIBS)" \
	  $(OPENROAD) flow/views.tcl)

# GDS
$(HANDOFF_DIR)/gds.stamp: flow-stamp-force
	$(call handoff_stamp,flow/gds.py $(KLAYOUT_TECH),$(HANDOFF_LEF_FILES) $(HANDOFF_GDS_FILES) $(GDS_ALLOW_EMPTY))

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
# One session for each mode and corner, with only that corner's libraries, because with several
# loaded the fast model takes the slow clock-to-output.
# The corner is the last word of a model's name and the mode all before it, since the grade's mode
# (1000_func) holds an underscore of its own.
model_corner_name = $(lastword $(subst _, ,$(1)))
model_mode = $(patsubst %_$(call model_corner_name,$(1)),%,$(1))
model_corner = $(call upper,$(call model_corner_name,$(1)))

MODEL_SDC_func := constraints/ivh_func.sdc
MODEL_SDC_shift := constraints/ivh_shift.sdc
MODEL_SDC_1000_func := constraints/ivh_1000_func.sdc

# The supplies take the voltage of the corner's kit Liberty.
supply_lib = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

$(HANDOFF_DIR)/models.stamp: flow-stamp-force
	$(call handoff_stamp,flow/views.tcl flow/setup.tcl flow/model_supplies.py $(FLOW_SDC_FILES) $(MODEL_SDC_shift),$(HANDOFF_VTS))

# The model stays as .next until its supplies are pg pins.
$(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(model).lib): \
  $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef $(HANDOFF_DIR)/models.stamp
	$(call run_stage,6_views_model_$*,VIEW=model MODE=$(call model_mode,$*) CORNER=$(call model_corner,$*) $(VIEWS_ENV) \
	  SDC_FILE=$(MODEL_SDC_$(call model_mode,$*)) MODEL_FILE=$@.next \
	  LIB_FILES="$(call corner_libs,$(call model_corner,$*)) $(MACRO_LIBS)" $(OPENROAD) flow/views.tcl && \
	  python3 flow/model_supplies.py --kit $(call supply_lib,$(call model_corner,$*)) --model $@.next)
	@mv $@.next $@

# DATABASE AND GDS
# Hard links where the file system allows, so the hand-off folder costs no space.
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).odb: $(FINAL_DB)
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(FINAL_GDS)
	ln -f $< $@ 2>/dev/null || cp $< $@

# HOLD BUFFERS
# The report stays as .next when the share is over its limit, and make stops there.
$(HANDOFF_DIR)/hold_share.stamp: flow-stamp-force
	$(call handoff_stamp,scripts/hold_share.py,)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_hold_share.rpt: $(FINAL_DB) $(HANDOFF_DIR)/hold_share.stamp
	$(call run_stage,6_views_hold_share,set -o pipefail; CHECK_DB=$(FINAL_DB) $(CHECKS_PYTHON) scripts/hold_share.py \
	  | grep -v "^\[" > $@.next)
	@mv $@.next $@
	@grep "^CHECK" $@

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

# INTEGRATOR'S READ
# Every view is read once as the chip's integrator would: the abstract and models against each
# other, a top level around the abstract at each corner, and the block netlist with its parasitics
# and each mode's SDC in OpenSTA, one corner a session. Another folder of views can be read with
# READ_VIEWS, and it is then not remade.
READ_VIEWS ?= $(HANDOFF_DIR)
READ_OUT ?= build/handoff_read
READ_SESSIONS := $(HANDOFF_MODELS)
READ_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(HANDOFF_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
READ_TOP := tests/cases/handoff_top.v
READ_WARNINGS := python3 scripts/handoff_warnings.py --done "handoff-read: done"
READ_LOGS := $(foreach session,$(READ_SESSIONS),$(READ_OUT)/top_$(session).log $(READ_OUT)/block_$(session).log)

.PHONY: handoff-read handoff-read-models handoff-read-force handoff-read-fails

handoff-read-force:

handoff-read: handoff-read-models $(READ_LOGS)
	@grep -h -E "^handoff-read: .* (worst|endpoints:|clock gates|capture)" $(READ_LOGS) | tee $(READ_OUT)/summary.txt

handoff-read-models: $(if $(filter $(HANDOFF_DIR),$(READ_VIEWS)),$(HANDOFF_VIEWS))
	@mkdir -p $(READ_OUT)
	python3 scripts/handoff_models.py --lef $(READ_VIEWS)/$(HANDOFF_DESIGN).lef --netlist $(READ_VIEWS)/$(HANDOFF_DESIGN).v \
	  --model $(foreach session,$(READ_SESSIONS),$(call model_mode,$(session)):$(call model_corner_name,$(session)):$(READ_VIEWS)/$(HANDOFF_DESIGN)_$(session).lib) \
	  --kit $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(call supply_lib,$(call upper,$(corner)))) \
	  --show func:snp_sw_valid 1000_func:snp_sw_valid shift:scan_out[0] --config $(SIGNOFF_CONFIG) > $(READ_OUT)/models.log 2>&1 || { cat $(READ_OUT)/models.log; exit 1; }
	@grep -v "^handoff-models: FAIL" $(READ_OUT)/models.log

# TOP LEVEL
# The abstract and the mode's model at one corner, with only that corner's cells. In shift at FF
# the top's agent register launches prsp00_valid at the mean scan_clk arrival at the block's
# registers at FF, as Integration of the invalidation hub gives it (section Clocks), or
# READ_CAPTURE_EARLY ps before it.
READ_CAPTURE_SESSION := shift_ff
READ_SCAN_CLK_MEAN := 197.6
READ_CAPTURE_EARLY ?= 0

$(READ_OUT)/top_%.log: handoff-read-force $(if $(filter $(HANDOFF_DIR),$(READ_VIEWS)),$(HANDOFF_VIEWS))
	@mkdir -p $(@D)
	@echo "handoff-read: top $*"
	@$(if $(filter $*,$(READ_CAPTURE_SESSION)),CAPTURE_REFERENCE=$(READ_SCAN_CLK_MEAN) CAPTURE_EARLY=$(READ_CAPTURE_EARLY)) \
	  LEF_FILES="$(READ_LEF_FILES)" BLOCK_LEF=$(READ_VIEWS)/$(HANDOFF_DESIGN).lef \
	  LIB_FILES="$(call corner_libs,$(call model_corner,$*))" BLOCK_LIB=$(READ_VIEWS)/$(HANDOFF_DESIGN)_$*.lib \
	  TOP_NETLIST=$(READ_TOP) MODE=$(call model_mode,$*) CORNER=$(call model_corner_name,$*) \
	  openroad -exit -no_splash -threads 1 scripts/handoff_top.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@set -o pipefail; $(READ_WARNINGS) --mode $(call model_mode,$*) $@ | grep -v "^  explained"

# BLOCK
# The SDC is read ahead of the parasitics, with nothing but the netlist and the corner's Liberty.
# The session fails on any unclocked register or unconstrained endpoint, and in shift on any clock
# gate or SRAM pin that scan_clk does not time.
$(READ_OUT)/block_%.log: handoff-read-force $(if $(filter $(HANDOFF_DIR),$(READ_VIEWS)),$(HANDOFF_VIEWS))
	@mkdir -p $(@D)
	@echo "handoff-read: block $*"
	@LIB_FILES="$(call corner_libs,$(call model_corner,$*)) $(MACRO_LIBS)" NETLIST=$(READ_VIEWS)/$(HANDOFF_DESIGN).v \
	  DESIGN=$(HANDOFF_DESIGN) SDC_FILE=$(READ_VIEWS)/$(HANDOFF_DESIGN)_$(call model_mode,$*).sdc \
	  SPEF_FILE=$(READ_VIEWS)/$(HANDOFF_DESIGN).spef MODE=$(call model_mode,$*) CORNER=$(call model_corner_name,$*) \
	  sta -threads 4 -no_splash -exit scripts/handoff_block.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@set -o pipefail; $(READ_WARNINGS) --mode $(call model_mode,$*) $@ | grep -v "^  explained"

# Each read must fail on a copy of the views with planted faults, and name the fault: the models
# check the missing pin, the slow model at FF, the 900 MHz model in the grade's place and the
# supplies of the shift models, the top the missing pin, the block the SDC port, the shift SDC that
# holds scan_en at 1 and, in a second copy, an SRAM pin left untimed in shift. On the views
# themselves, the top's capture case must fail with its agent register clocked READ_EARLY_CAPTURE ps
# before the mean scan_clk arrival.
READ_FAULTS := build/handoff_read_faults
READ_FAULT_MAKE := $(MAKE) -s READ_VIEWS=$(READ_FAULTS)/views READ_OUT=$(READ_FAULTS)/read
READ_HELD_SDC := tests/cases/ivh_shift_scan_en_held.sdc
READ_EARLY_CAPTURE := 20

handoff-read-fails: $(HANDOFF_VIEWS)
	python3 tests/cases/handoff_faults.py --views $(HANDOFF_DIR) --output $(READ_FAULTS)/views --held-sdc $(READ_HELD_SDC) \
	  --sram-output $(READ_FAULTS)/views_sram
	@if $(READ_FAULT_MAKE) handoff-read-models > $(READ_FAULTS)/models.log 2>&1; then \
	  echo "handoff-read-fails: the models passed the faulty views"; exit 1; fi
	@grep "FAIL" $(READ_FAULTS)/models.log
	@grep -q "FAIL func ff: library is named ivh_func_ss" $(READ_FAULTS)/models.log || \
	  { cat $(READ_FAULTS)/models.log; echo "handoff-read-fails: the slow model at FF not named"; exit 1; }
	@grep -q "FAIL 1000_func tt: library is named ivh_func_tt" $(READ_FAULTS)/models.log || \
	  { cat $(READ_FAULTS)/models.log; echo "handoff-read-fails: the 900 MHz model under the grade's name not named"; exit 1; }
	@grep -q "FAIL abstract: 1 pins missing against netlist: req00_valid" $(READ_FAULTS)/models.log || \
	  { cat $(READ_FAULTS)/models.log; echo "handoff-read-fails: the missing pin not named"; exit 1; }
	@grep -q "FAIL shift tt: supply VDD is a plain input pin, not a pg_pin" $(READ_FAULTS)/models.log || \
	  { cat $(READ_FAULTS)/models.log; echo "handoff-read-fails: the plain VDD pin not named"; exit 1; }
	@grep -q "FAIL shift ff: pg_pin VDD at 0.7 V, the kit's corner has 0.77 V" $(READ_FAULTS)/models.log || \
	  { cat $(READ_FAULTS)/models.log; echo "handoff-read-fails: the wrong supply voltage not named"; exit 1; }
	@if $(READ_FAULT_MAKE) $(READ_FAULTS)/read/top_func_ss.log > $(READ_FAULTS)/top.log 2>&1; then \
	  echo "handoff-read-fails: the top level passed the abstract without req00_valid"; exit 1; fi
	@grep "FLW-0046" $(READ_FAULTS)/read/top_func_ss.log || \
	  { tail $(READ_FAULTS)/read/top_func_ss.log; echo "handoff-read-fails: the top level did not name req00_valid"; exit 1; }
	@if $(READ_FAULT_MAKE) $(READ_FAULTS)/read/block_func_ss.log > $(READ_FAULTS)/block.log 2>&1; then \
	  echo "handoff-read-fails: the block read passed the SDC with an unknown port"; exit 1; fi
	@grep "UNEXPLAINED.*req00_valid_q" $(READ_FAULTS)/block.log || \
	  { cat $(READ_FAULTS)/block.log; echo "handoff-read-fails: the unknown port not named"; exit 1; }
	@if $(READ_FAULT_MAKE) $(READ_FAULTS)/read/block_shift_ss.log > $(READ_FAULTS)/block_shift.log 2>&1; then \
	  echo "handoff-read-fails: the block read passed the shift SDC with scan_en held"; exit 1; fi
	@grep -E "^handoff-read: shift ss (endpoints|[0-9]+ clock gates)" $(READ_FAULTS)/read/block_shift_ss.log
	@grep -qE "^handoff-read: shift ss endpoints: .*, [1-9][0-9]* unconstrained endpoints" $(READ_FAULTS)/read/block_shift_ss.log || \
	  { tail -20 $(READ_FAULTS)/read/block_shift_ss.log; echo "handoff-read-fails: no unconstrained endpoint counted"; exit 1; }
	@grep -qE "^handoff-read: shift ss [0-9]+ clock gates and [0-9]+ SRAMs, [1-9][0-9]* of their pins untimed" \
	  $(READ_FAULTS)/read/block_shift_ss.log || \
	  { tail -20 $(READ_FAULTS)/read/block_shift_ss.log; echo "handoff-read-fails: no untimed clock gate named"; exit 1; }
	@if $(MAKE) -s READ_VIEWS=$(READ_FAULTS)/views_sram READ_OUT=$(READ_FAULTS)/read_sram $(READ_FAULTS)/read_sram/block_shift_tt.log \
	  > $(READ_FAULTS)/block_sram.log 2>&1; then \
	  echo "handoff-read-fails: the block read passed an SRAM pin untimed in shift"; exit 1; fi
	@grep "^handoff-read: untimed u_link.u_rx_op_ram.u_ram/wen_in" $(READ_FAULTS)/read_sram/block_shift_tt.log || \
	  { tail -20 $(READ_FAULTS)/read_sram/block_shift_tt.log; echo "handoff-read-fails: the untimed SRAM pin not named"; exit 1; }
	@if $(MAKE) -s READ_VIEWS=$(HANDOFF_DIR) READ_OUT=$(READ_FAULTS)/read_capture READ_CAPTURE_EARLY=$(READ_EARLY_CAPTURE) \
	  $(READ_FAULTS)/read_capture/top_$(READ_CAPTURE_SESSION).log > $(READ_FAULTS)/top_capture.log 2>&1; then \
	  echo "handoff-read-fails: the top level passed an agent register clocked $(READ_EARLY_CAPTURE) ps early"; exit 1; fi
	@grep "^handoff-read: top .* capture" $(READ_FAULTS)/read_capture/top_$(READ_CAPTURE_SESSION).log
	@grep "FLW-0048.*prsp00_valid" $(READ_FAULTS)/read_capture/top_$(READ_CAPTURE_SESSION).log || \
	  { tail $(READ_FAULTS)/read_capture/top_$(READ_CAPTURE_SESSION).log; echo "handoff-read-fails: the early capture not named"; exit 1; }
	@echo "handoff-read-fails: every read failed on its planted fault and named it"
