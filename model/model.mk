MODEL_DIR := build/model
MODEL_SECONDS := 300
MODEL_THREADS := 2
RUMUR := rumur
MODEL_CC := gcc -O2 -mcx16

# CHECKS
# Each run is a copy of one model with some constants set, and must end with
# no error.
MODEL_CHECKS := \
  messages messages-socket1 messages-fclk messages-lines \
  pipeline pipeline-replay pipeline-link pipeline-completions

model_messages := ivh_messages
settings_messages := RESET_SOCKET=0
model_messages-socket1 := ivh_messages
settings_messages-socket1 := RESET_SOCKET=1
model_messages-fclk := ivh_messages
settings_messages-fclk := FCLK_RESETS=1 LCLK_RESETS=0
model_messages-lines := ivh_messages
settings_messages-lines := LINE_COUNT=2 LCLK_RESETS=0 START_UP=true

model_pipeline := ivh_pipeline
model_pipeline-replay := ivh_pipeline
settings_pipeline-replay := WATCHED=1
model_pipeline-link := ivh_pipeline
settings_pipeline-link := WATCHED=2
model_pipeline-completions := ivh_pipeline
settings_pipeline-completions := WATCHED=3

# FAULTS
# Each one undoes a rule of the protocol and must end with the error that the
# rule prevents.
MODEL_FAULTS := \
  hold-until-combined loser-keeps winner-never winner-before-grant credit-at-retry \
  flush-in-fifo no-session-numbers stamp-when-taken send-while-flushing \
  no-second-request no-purge one-bit-epoch \
  pipeline-credit-at-retry pipeline-no-bypass pipeline-wait-bound

model_hold-until-combined := ivh_messages
settings_hold-until-combined := HOLD_YOUNGER=1 LINE_COUNT=2 SLOT_COUNT=2 LCLK_RESETS=0
expect_hold-until-combined := younger operation completes before the older

model_loser-keeps := ivh_messages
settings_loser-keeps := LOSER_REISSUES=false LCLK_RESETS=0
expect_loser-keeps := new owner reads a stale value

model_winner-never := ivh_messages
settings_winner-never := WINNER_RULE=0 LCLK_RESETS=0
expect_winner-never := new owner reads a stale value

model_winner-before-grant := ivh_messages
settings_winner-before-grant := WINNER_RULE=1 LINE_COUNT=2 LCLK_RESETS=0 START_UP=true
expect_winner-before-grant := liveness property "every operation can finish" violated

model_credit-at-retry := ivh_messages
settings_credit-at-retry := CREDIT_AT_GRANT=false REPLAY_SIZE=1 TABLE_SIZE=2 LCLK_RESETS=0 START_UP=true
expect_credit-at-retry := retried operation finds no replay credit

model_flush-in-fifo := ivh_messages
settings_flush-in-fifo := FLUSH_REGISTERS=false
expect_flush-in-fifo := outbound response FIFO overflow

model_no-session-numbers := ivh_messages
settings_no-session-numbers := FCLK_RESETS=1 LCLK_RESETS=0 SESSION_NUMBERS=false
expect_no-session-numbers := flush acknowledge outside a flush

model_stamp-when-taken := ivh_messages
settings_stamp-when-taken := FCLK_RESETS=1 LCLK_RESETS=0 STAMP_AT_ARRIVAL=false
expect_stamp-when-taken := outbound operation FIFO overflow

model_send-while-flushing := ivh_messages
settings_send-while-flushing := RETRY_WHILE_FLUSHING=false START_UP=true
expect_send-while-flushing := liveness property "every operation can finish" violated

model_no-second-request := ivh_messages
settings_no-second-request := REQUEST_AGAIN=false
expect_no-second-request := liveness property "every operation can finish" violated

model_no-purge := ivh_messages
settings_no-purge := PURGE_ON_FLUSH=false
expect_no-purge := outbound operation FIFO overflow

model_one-bit-epoch := ivh_messages
settings_one-bit-epoch := FCLK_RESETS=1 LCLK_RESETS=0 EPOCHS=2
expect_one-bit-epoch := outbound operation FIFO overflow

model_pipeline-credit-at-retry := ivh_pipeline
settings_pipeline-credit-at-retry := CREDIT_AT_GRANT=false
expect_pipeline-credit-at-retry := retried operation finds no replay credit

model_pipeline-no-bypass := ivh_pipeline
settings_pipeline-no-bypass := REPLAY_BYPASS=false
expect_pipeline-no-bypass := invariant "replay head is filled while its queue holds entries" failed

model_pipeline-wait-bound := ivh_pipeline
settings_pipeline-wait-bound := WAIT_LIMIT=2
expect_pipeline-wait-bound := invariant "the watched head is served in time" failed

# TARGETS
.PHONY: model model-tools $(addprefix model-,$(MODEL_CHECKS)) $(addprefix model-fault-,$(MODEL_FAULTS))

model: $(addprefix model-,$(MODEL_CHECKS)) $(addprefix model-fault-,$(MODEL_FAULTS))
	@echo "model: $(words $(MODEL_CHECKS)) checks passed, $(words $(MODEL_FAULTS)) faults reproduced"

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# A copy of the model with its constants set. sed must change exactly the
# named constant, or the run would check something else.
define model_source
$(MODEL_DIR)/$(1).m: model/$(model_$(1)).m model/model.mk | model-tools
	@cp $$< $$@.tmp
	@for setting in $(settings_$(1)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i -E "s/^  $$$$name: [^;]*;/  $$$$name: $$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name: $$$$value;" $$@.tmp || { echo "model: $(1): no constant $$$$name"; rm -f $$@.tmp; exit 1; }; \
	done
	@mv $$@.tmp $$@

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef
$(foreach run,$(MODEL_CHECKS) $(MODEL_FAULTS),$(eval $(call model_source,$(run))))

$(addprefix model-,$(MODEL_CHECKS)): model-%: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@timeout $(MODEL_SECONDS) $< > $<.log 2>&1; status=$$?; \
	tail -n 4 $<.log | sed -n '/states/p'; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  sed -n '/error trace for the error\|violated/,+3p' $<.log; echo "model: $* failed, see $<.log"; exit 1; fi

$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%: $(MODEL_DIR)/%
	@echo "model: reproducing $*"
	@timeout $(MODEL_SECONDS) $< > $<.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF '$(expect_$*)' $<.log; then \
	  echo 'model: $* did not end with: $(expect_$*)'; echo "model: see $<.log"; exit 1; fi; \
	echo 'model: $* ends with: $(expect_$*)'
