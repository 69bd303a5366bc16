# protocol models, run with make model outside CI

MODEL_DIR := $(BUILD)/model
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --pack-state off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# each switch turns off one rule that a counterexample added, and the model must then fail again
JB_SLOTS_RULES := RESTART_FILL SCRUB SILENCE_AT_HEADER NEWEST_RESYNC
FLOW_STATE_RULES := FIRST_OUTSIDE_MASK RUNNING_AT_WRITE STEP_SAMPLED_AT_READ START_FOLLOWS_STEP

MODEL_PASS := jb_slots flow_state
MODEL_FAIL := $(JB_SLOTS_RULES:%=jb_slots-%) $(FLOW_STATE_RULES:%=flow_state-%)

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_DIR)/%) $(MODEL_FAIL:%=$(MODEL_DIR)/%)
	@status=0; \
	for name in $(MODEL_PASS); do \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
	  explored=$$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_DIR)/$$name.log); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log && [ -n "$$explored" ]; then \
	    echo "model $$name: pass,$$explored"; \
	  else \
	    echo "model $$name: FAIL (exit $$rc, see $(MODEL_DIR)/$$name.log)"; status=1; \
	  fi; \
	done; \
	for name in $(MODEL_FAIL); do \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
	  finding=$$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$$name.log && [ -n "$$finding" ]; then \
	    echo "model $$name: counterexample found as expected: $$finding"; \
	  else \
	    echo "model $$name: FAIL, no counterexample (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/jb_slots-%.m: model/murphi/jb_slots.m
	@mkdir -p $(MODEL_DIR)
	grep -q '^  $*: true;' $<
	sed 's/^  $*: true;/  $*: false;/' $< > $@

$(MODEL_DIR)/flow_state-%.m: model/murphi/flow_state.m
	@mkdir -p $(MODEL_DIR)
	grep -q '^  $*: true;' $<
	sed 's/^  $*: true;/  $*: false;/' $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.SECONDARY: $(MODEL_FAIL:%=$(MODEL_DIR)/%.m) $(MODEL_FAIL:%=$(MODEL_DIR)/%.c)
