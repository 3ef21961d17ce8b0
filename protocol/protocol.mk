# Protocol models

PROTOCOL_BUILD := build/protocol
PROTOCOL_TIMEOUT := 300
RUMUR_FLAGS := --threads 2 --pack-state off --deadlock-detection stuck
RUMUR_CFLAGS := -std=c11 -O2 -mcx16

# Each variant names its model, the constants it changes and, for a broken
# rule, the violation that the verifier must report
PROTOCOL_VARIANTS := messages messages-predecessor messages-result-order \
	messages-retry-snoop-wait messages-wake-owner \
	pipeline pipeline-intake-pre-free pipeline-snoop-pre-free \
	pipeline-release-window pipeline-retry-same-cycle

messages_MODEL := protocol/messages.m
messages_SET :=
messages_EXPECT :=

messages-predecessor_MODEL := protocol/messages.m
messages-predecessor_SET := BREAK_PREDECESSOR=true
messages-predecessor_EXPECT := write sent while an older write to its line is outstanding

messages-result-order_MODEL := protocol/messages.m
messages-result-order_SET := BREAK_RESULT_ORDER=true
messages-result-order_EXPECT := invariant "a snoop waits only for writes not yet released" failed

messages-retry-snoop-wait_MODEL := protocol/messages.m
messages-retry-snoop-wait_SET := BREAK_RETRY_SNOOP_WAIT=true
messages-retry-snoop-wait_EXPECT := invariant "a write that a snoop waits for is never in backoff" failed

# Not a broken rule: the one-bit generation lets a stale wake end a later backoff early
messages-wake-owner_MODEL := protocol/messages.m
messages-wake-owner_SET := CHECK_WAKE_OWNER=true
messages-wake-owner_EXPECT := stale wake ended the backoff of a later write

pipeline_MODEL := protocol/pipeline.m
pipeline_SET :=
pipeline_EXPECT :=

pipeline-intake-pre-free_MODEL := protocol/pipeline.m
pipeline-intake-pre-free_SET := BREAK_INTAKE_PRE_FREE=true
pipeline-intake-pre-free_EXPECT := invariant "a blocked write waits for a live write of its line" failed

pipeline-snoop-pre-free_MODEL := protocol/pipeline.m
pipeline-snoop-pre-free_SET := BREAK_SNOOP_PRE_FREE=true
pipeline-snoop-pre-free_EXPECT := invariant "a snoop waits only for writes not yet released" failed

pipeline-release-window_MODEL := protocol/pipeline.m
pipeline-release-window_SET := BREAK_SLICE_WINDOW=true BREAK_SAME_CYCLE_RELEASE=true
pipeline-release-window_EXPECT := invariant "a snoop waits only for writes not yet released" failed

pipeline-retry-same-cycle_MODEL := protocol/pipeline.m
pipeline-retry-same-cycle_SET := BREAK_RETRY_SAME_CYCLE=true
pipeline-retry-same-cycle_EXPECT := invariant "a write that a snoop waits for is never in backoff" failed

model: $(PROTOCOL_VARIANTS:%=$(PROTOCOL_BUILD)/%.done)
	@echo "model: all $(words $(PROTOCOL_VARIANTS)) runs gave the expected result"

$(foreach variant,$(PROTOCOL_VARIANTS),$(eval $(PROTOCOL_BUILD)/$(variant).done: $($(variant)_MODEL) protocol/protocol.mk))

$(PROTOCOL_BUILD)/%.done:
	@mkdir -p $(PROTOCOL_BUILD)
	@rm -f $@
	@command -v rumur > /dev/null || { echo "model $*: rumur is not installed (apt-get install rumur)"; exit 1; }

	@# Set the constants of the variant and check that each edit took
	@echo "model $*: generating from $($*_MODEL)"
	@cp $($*_MODEL) $(PROTOCOL_BUILD)/$*.m
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(PROTOCOL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(PROTOCOL_BUILD)/$*.m || { echo "model $*: cannot set $$name"; exit 1; }; \
	done

	@# Build the verifier
	@rumur $(RUMUR_FLAGS) --output $(PROTOCOL_BUILD)/$*.c $(PROTOCOL_BUILD)/$*.m
	@$(CC) $(RUMUR_CFLAGS) -o $(PROTOCOL_BUILD)/$* $(PROTOCOL_BUILD)/$*.c -lpthread

	@# Run it and compare the outcome with the expected one
	@echo "model $*: checking, log in $(PROTOCOL_BUILD)/$*.log"
	@status=0; \
	timeout $(PROTOCOL_TIMEOUT) $(PROTOCOL_BUILD)/$* > $(PROTOCOL_BUILD)/$*.log 2>&1 || status=$$?; \
	explored=$$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" $(PROTOCOL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(PROTOCOL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ -z '$($*_EXPECT)' ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(PROTOCOL_BUILD)/$*.log; then \
	    echo "model $*: pass, $$explored"; \
	  else \
	    echo "model $*: FAIL, exit status $$status"; \
	    grep -A 2 -E "error trace for|violated" $(PROTOCOL_BUILD)/$*.log | head -n 6; \
	    exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -qF '$($*_EXPECT)' $(PROTOCOL_BUILD)/$*.log; then \
	    echo "model $*: failed as it must, $$explored"; \
	    echo '  $($*_EXPECT)'; \
	  else \
	    echo "model $*: FAIL, the expected violation was not reported (exit status $$status)"; \
	    grep -A 2 -E "error trace for|violated|No error found" $(PROTOCOL_BUILD)/$*.log | head -n 6; \
	    exit 1; \
	  fi; \
	fi
	@touch $@
