# RETRY POWER RUN
POWER_RETRY_NETLIST ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v
POWER_RETRY_SPEF ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
# A synthesized netlist has no clock tree, and is read with POWER_RETRY_TREE=0 and an empty SPEF.
POWER_RETRY_TREE ?= 1
POWER_RETRY_OUT ?= build/power_retry
POWER_RETRY_THREADS := 2
POWER_RETRY_MIN_ANNOTATED := 95

POWER_RETRY_BENCH := tests/cases/ivh_retry_power_tb.sv
POWER_RETRY_TOP := ivh_retry_power_tb
POWER_RETRY_SIM := $(POWER_RETRY_OUT)/obj/V$(POWER_RETRY_TOP)

# The cell script models the sequential cells itself, so the kit's sequential file stays out.
POWER_RETRY_KIT_MODELS := $(filter-out %_SEQ_RVT_TT_220101.v,$(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
POWER_RETRY_MACRO_MODELS := $(sort $(wildcard rtl/sram/*.sv))
POWER_RETRY_VERILATOR := verilator --binary --timing --trace --trace-underscore -j $(POWER_RETRY_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module $(POWER_RETRY_TOP)

# GRADES
# Period of fclk in ns, the grade's func SDC, and the limits file that holds the specification's
# power of each SRAM, which the sign-off adds to its typical view.
POWER_RETRY_GRADES := 1111 1000
power_retry_period = $(if $(filter 1000,$(1)),1.000,1.111)
power_retry_sdc = $(if $(filter 1000,$(1)),constraints/ivh_1000_func.sdc,constraints/ivh_func.sdc)
power_retry_limits = $(if $(filter 1000,$(1)),signoff/ivh_1000.limits.toml,signoff/ivh.limits.toml)
power_retry_macro_mw = $(shell sed -n 's/^$(2) *= *\([0-9.]*\).*/\1/p' $(call power_retry_limits,$(1)))

.PHONY: power-retry power-retry-fails power-retry-sim

# GATE-LEVEL SIMULATOR
# The netlist is no prerequisite, so that this target never starts the flow. The simulator is
# rebuilt when the netlist, the bench or the cell script changes.
power-retry-sim:
	@test -f $(POWER_RETRY_NETLIST) || { echo "power-retry: FAIL netlist $(POWER_RETRY_NETLIST) not found"; exit 1; }
	@mkdir -p $(POWER_RETRY_OUT)
	@{ echo $(POWER_RETRY_NETLIST); sha256sum $(POWER_RETRY_NETLIST) $(POWER_RETRY_BENCH) scripts/power_retry_cells.py \
	  $(POWER_RETRY_MACRO_MODELS); } > $(POWER_RETRY_OUT)/sim.stamp.next
	@if cmp -s $(POWER_RETRY_OUT)/sim.stamp.next $(POWER_RETRY_OUT)/sim.stamp && test -x $(POWER_RETRY_SIM); then \
	  rm $(POWER_RETRY_OUT)/sim.stamp.next; \
	else \
	  echo "power-retry: building the gate-level bench on $(POWER_RETRY_NETLIST)"; \
	  rm -rf $(POWER_RETRY_OUT)/obj $(POWER_RETRY_OUT)/sim.stamp; \
	  python3 scripts/power_retry_cells.py --netlist $(POWER_RETRY_NETLIST) --kit $(POWER_RETRY_KIT_MODELS) \
	    --output $(POWER_RETRY_OUT)/cells.v || exit 1; \
	  $(POWER_RETRY_VERILATOR) -Mdir $(POWER_RETRY_OUT)/obj $(POWER_RETRY_BENCH) $(POWER_RETRY_NETLIST) \
	    $(POWER_RETRY_OUT)/cells.v $(POWER_RETRY_KIT_MODELS) $(POWER_RETRY_MACRO_MODELS) > $(POWER_RETRY_OUT)/build.log 2>&1 \
	    || { grep -m10 '%Error' $(POWER_RETRY_OUT)/build.log; echo "power-retry: FAIL the bench did not build"; exit 1; }; \
	  mv $(POWER_RETRY_OUT)/sim.stamp.next $(POWER_RETRY_OUT)/sim.stamp; \
	fi

# ONE GRADE
# $(1) grade, $(2) plusargs, $(3) folder. The run must pass, write and read every replay SRAM
# inside its window, and annotate the pins before its power is read.
define power_retry_grade
	mkdir -p $(3); \
	grade="$(call power_retry_period,$(1)) ns"; \
	log=$(3)/run_$(1).log; \
	timeout 1200 $(POWER_RETRY_SIM) +period_ns=$(call power_retry_period,$(1)) +vcd=$(3)/retry_$(1).vcd $(2) > $$log 2>&1; \
	grep "^power-retry:" $$log; \
	if [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -1)" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	  grep -m5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' $$log; echo "power-retry: FAIL $$grade the bench run failed, see $$log"; exit 1; fi; \
	queues=$$(grep -c "^power-retry: replay SRAM g_replay" $$log); \
	missing=$$(awk '/^power-retry: replay SRAM g_replay/ { if ($$6 == 0) printf " %s write", $$4; if ($$8 == 0) printf " %s read", $$4 }' $$log); \
	if [ "$$queues" -ne 4 ]; then echo "power-retry: FAIL $$grade $$queues replay SRAM counts in $$log, expected 4"; exit 1; fi; \
	if [ -n "$$missing" ]; then echo "power-retry: FAIL $$grade replay SRAM accesses missing in the window:$$missing"; exit 1; fi; \
	LIB_FILES="$(TT_LIBS) $(MACRO_LIBS)" NETLIST=$(POWER_RETRY_NETLIST) SPEF=$(POWER_RETRY_SPEF) \
	  SDC_FILE=$(call power_retry_sdc,$(1)) CLOCK_TREE_BUILT=$(POWER_RETRY_TREE) \
	  VCD=$(3)/retry_$(1).vcd VCD_SCOPE=$(POWER_RETRY_TOP)/dut GRADE="$$grade" \
	  REPLAY_MACRO_MW=$(call power_retry_macro_mw,$(1),fakeregfile_128x64) \
	  LINK_MACRO_MW=$(call power_retry_macro_mw,$(1),fakeregfile_64x64) MIN_ANNOTATED_PCT=$(POWER_RETRY_MIN_ANNOTATED) \
	  sta -no_splash -threads $(POWER_RETRY_THREADS) -exit scripts/power_retry.tcl > $(3)/power_$(1).log 2>&1; \
	status=$$?; \
	grep "^power-retry:" $(3)/power_$(1).log; \
	if [ $$status -ne 0 ]; then grep -m5 "^Error" $(3)/power_$(1).log; echo "power-retry: FAIL $$grade power not read, see $(3)/power_$(1).log"; exit 1; fi
endef

power-retry: power-retry-sim
	@test -z "$(POWER_RETRY_SPEF)" || test -f $(POWER_RETRY_SPEF) || { echo "power-retry: FAIL SPEF $(POWER_RETRY_SPEF) not found"; exit 1; }
	@$(foreach grade,$(POWER_RETRY_GRADES),$(call power_retry_grade,$(grade),,$(POWER_RETRY_OUT)/grade_$(grade));) true

# Every partial response is done, so no retry reaches a replay queue and the run must fail.
power-retry-fails: power-retry-sim
	@if ( $(call power_retry_grade,1111,+retry_off,$(POWER_RETRY_OUT)/retry_off) ) > $(POWER_RETRY_OUT)/retry_off.log 2>&1; then \
	  cat $(POWER_RETRY_OUT)/retry_off.log; echo "power-retry-fails: the run passed with every partial response done"; exit 1; fi
	@grep "^power-retry: FAIL" $(POWER_RETRY_OUT)/retry_off.log
	@grep -q "^power-retry: FAIL 1.111 ns replay SRAM accesses missing in the window: g_replay\[0\] write g_replay\[0\] read" \
	  $(POWER_RETRY_OUT)/retry_off.log || { cat $(POWER_RETRY_OUT)/retry_off.log; \
	  echo "power-retry-fails: the missing replay SRAM accesses were not named"; exit 1; }
	@echo "power-retry-fails: the run with every partial response done failed and named the missing replay SRAM accesses"
