# REPLAY BOUND EXCEPTIONS
# Retries into an otherwise empty replay queue whose boost is suspended, or whose two boost cycles
# go to boosted retries of two other queues, measured on the RTL.
REPLAY_EXCEPTIONS_OUT ?= build/replay_exceptions
REPLAY_EXCEPTIONS_SEEDS ?= 1 2 3 4
REPLAY_EXCEPTIONS_BENCH := tests/cases/ivh_replay_exceptions_tb.sv
REPLAY_EXCEPTIONS_TOP := ivh_replay_exceptions_tb
REPLAY_EXCEPTIONS_SIM := $(REPLAY_EXCEPTIONS_OUT)/obj/V$(REPLAY_EXCEPTIONS_TOP)
REPLAY_EXCEPTIONS_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module $(REPLAY_EXCEPTIONS_TOP)
REPLAY_EXCEPTIONS_RUN = timeout 600 $(REPLAY_EXCEPTIONS_SIM) +period_ns=$(TB_PERIOD_NS)

.PHONY: replay-exceptions replay-exceptions-fails

$(REPLAY_EXCEPTIONS_SIM): $(REPLAY_EXCEPTIONS_BENCH) $(TB_RTL)
	@mkdir -p $(REPLAY_EXCEPTIONS_OUT)
	$(REPLAY_EXCEPTIONS_VERILATOR) -Mdir $(REPLAY_EXCEPTIONS_OUT)/obj $(REPLAY_EXCEPTIONS_BENCH) $(TB_RTL) $(TB_CELL_MODELS) \
	  > $(REPLAY_EXCEPTIONS_OUT)/build.log 2>&1 || { grep -m10 '%Error' $(REPLAY_EXCEPTIONS_OUT)/build.log; exit 1; }

# One run for each seed, four at a time. Every run must reach both cases with no bench error. The
# figures are reported and not judged, each run's and the worst over the seeds.
replay-exceptions: $(REPLAY_EXCEPTIONS_SIM)
	@printf '%s\n' $(REPLAY_EXCEPTIONS_SEEDS) | xargs -P 4 -I SEED sh -c \
	  '$(REPLAY_EXCEPTIONS_RUN) +seed=SEED > $(REPLAY_EXCEPTIONS_OUT)/seed_SEED.log 2>&1; true'
	@fail=0; \
	for seed in $(REPLAY_EXCEPTIONS_SEEDS); do \
	  log=$(REPLAY_EXCEPTIONS_OUT)/seed_$$seed.log; \
	  echo "seed $$seed"; \
	  grep -e '^replay-exceptions:' -e '^worst' -e '^FIGURE' -e '^ERROR' -e '^BENCH' $$log | sed 's/^/  /'; \
	  if [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -1)" != "BENCH PASS" ]; then fail=1; fi; \
	done; \
	suspended=$$(cat $(foreach seed,$(REPLAY_EXCEPTIONS_SEEDS),$(REPLAY_EXCEPTIONS_OUT)/seed_$(seed).log) \
	  | sed -n 's/^FIGURE replay_latency_suspended_cycles //p' | sort -n | tail -1); \
	boosts=$$(cat $(foreach seed,$(REPLAY_EXCEPTIONS_SEEDS),$(REPLAY_EXCEPTIONS_OUT)/seed_$(seed).log) \
	  | sed -n 's/^FIGURE replay_latency_two_boosts_cycles //p' | sort -n | tail -1); \
	echo "replay-exceptions: worst over seeds $(REPLAY_EXCEPTIONS_SEEDS), suspended $${suspended:-none} cycles, two boosts $${boosts:-none} cycles"; \
	if [ $$fail -ne 0 ]; then echo "replay-exceptions: FAIL, see the logs in $(REPLAY_EXCEPTIONS_OUT)"; exit 1; fi

# Without the traffic that suspends the boost the suspended case is never reached, so the bench
# must fail, name that case and print no figure for it.
replay-exceptions-fails: $(REPLAY_EXCEPTIONS_SIM)
	@if $(REPLAY_EXCEPTIONS_RUN) +seed=1 +no_suspension > $(REPLAY_EXCEPTIONS_OUT)/no_suspension.log 2>&1; then \
	  grep -e '^replay-exceptions:' -e '^BENCH' $(REPLAY_EXCEPTIONS_OUT)/no_suspension.log; \
	  echo "replay-exceptions-fails: the bench passed without the suspension traffic"; exit 1; fi
	@grep -e '^replay-exceptions: boost suspended' -e '^FIGURE' -e '^BENCH FAIL' $(REPLAY_EXCEPTIONS_OUT)/no_suspension.log
	@grep -q '^BENCH FAIL: suspended case not reached' $(REPLAY_EXCEPTIONS_OUT)/no_suspension.log \
	  || { echo "replay-exceptions-fails: the suspended case was not named"; exit 1; }
	@! grep -q '^FIGURE replay_latency_suspended_cycles' $(REPLAY_EXCEPTIONS_OUT)/no_suspension.log \
	  || { echo "replay-exceptions-fails: a suspended figure was printed for a case not reached"; exit 1; }
	@echo "replay-exceptions-fails: the bench failed without the suspension traffic and named the suspended case"
