# BENCH BUILD
TB_BUILD := build/tb
TB_TOP := ivh_tb
TB_TESTS := workload stream escalation config link link_stall reset_fclk reset_lclk presp_errors replay_order livelock global_table
TB_PERIOD_NS := 1.111
TB_SOURCES := model/ivh_ref.sv tb/ivh_tb.sv
TB_RTL := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/sram/*.sv))
TB_RTL_BELOW_TOP := $(filter-out rtl/ivh.sv,$(TB_RTL))

# Models of the kit cells that the RTL instantiates (clock gates, clock multiplexers), read in place.
# Verilator keeps only the cells that are used.
TB_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

TB_VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module $(TB_TOP)

.PHONY: sim depth

$(TB_BUILD)/rtl/V$(TB_TOP): $(TB_SOURCES) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/rtl
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/rtl $(TB_SOURCES) $(TB_RTL) $(TB_CELL_MODELS) > $(TB_BUILD)/rtl.build.log 2>&1 \
	  || { grep -E '%Error' $(TB_BUILD)/rtl.build.log | head -20; exit 1; }

# Every run, two at a time; a run passes only when its last line is BENCH PASS.
sim: $(TB_BUILD)/rtl/V$(TB_TOP)
	@mkdir -p $(TB_BUILD)/logs
	@printf '%s\n' $(TB_TESTS) | xargs -P 2 -I NAME sh -c \
	  'timeout 120 $(TB_BUILD)/rtl/V$(TB_TOP) +test=NAME +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/NAME.log 2>&1; true'
	@fail=0; \
	for name in $(TB_TESTS); do \
	  log=$(TB_BUILD)/logs/$$name.log; \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-14s pass  %s\n' $$name "$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	  else \
	    fail=1; printf '%-14s FAIL  %s\n' $$name "$$(grep -m1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' $$log)"; \
	  fi; \
	done; \
	exit $$fail

# The streaming run at the smallest and largest ingress depth, each built from a copy of the top
# with the parameter's default changed, because the bench may not override parameters.
TB_DEPTHS := 2 6

$(TB_BUILD)/depth%/V$(TB_TOP): $(TB_SOURCES) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/depth$*
	sed -E 's/(parameter[[:space:]]+int[[:space:]]+INGRESS_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' rtl/ivh.sv > $(TB_BUILD)/depth$*/ivh.sv
	grep -Eq 'INGRESS_DEPTH[[:space:]]*=[[:space:]]*$*\b' $(TB_BUILD)/depth$*/ivh.sv \
	  || { echo "INGRESS_DEPTH default not found in rtl/ivh.sv"; exit 1; }
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/depth$* $(TB_SOURCES) $(TB_RTL_BELOW_TOP) $(TB_BUILD)/depth$*/ivh.sv $(TB_CELL_MODELS) \
	  > $(TB_BUILD)/depth$*.build.log 2>&1 || { grep -E '%Error' $(TB_BUILD)/depth$*.build.log | head -20; exit 1; }

depth: $(foreach d,$(TB_DEPTHS),$(TB_BUILD)/depth$(d)/V$(TB_TOP))
	@fail=0; \
	for d in $(TB_DEPTHS); do \
	  log=$(TB_BUILD)/depth$$d/stream.log; \
	  timeout 120 $(TB_BUILD)/depth$$d/V$(TB_TOP) +test=stream +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  rate=$$(sed -n 's/^FIGURE stream_ops_per_cycle //p' $$log); \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1); \
	  echo "INGRESS_DEPTH $$d: $${rate:-none} operations per cycle ($$last)"; \
	  if [ "$$rate" != "1.000" ] || [ "$$last" != "BENCH PASS" ]; then fail=1; fi; \
	done; \
	exit $$fail
