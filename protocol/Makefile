# Protocol models

RUMUR ?= rumur
CC ?= cc
# The top-level build exports THREADS for the flow, so the models keep a count of their own.
MODEL_THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/protocol

MODELS := messages lane_pipeline
VERIFIERS := $(addprefix $(BUILD)/,$(MODELS))

.PHONY: model faults clean
.SECONDARY:

model: $(VERIFIERS)
	@for name in $(MODELS); do \
	  echo "model $$name: checking, limit $(TIME_LIMIT) s"; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "states, .* rules fired" $(BUILD)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(TIME_LIMIT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    grep -E "error trace for|Assertion failed|deadlock|liveness|not hit|read of undefined|out-of-range" $(BUILD)/$$name.log | head -5; \
	    echo "model $$name: FAIL, see $(BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: PASS in $$seconds s"; \
	done

# Generate each verifier with the thread count baked in
$(BUILD)/%.c: %.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "model $*: generating the verifier"
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	@echo "model $*: compiling"
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Faulted copies, each of which must fail on its named property
faults:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	RUMUR=$(RUMUR) CC=$(CC) MODEL_THREADS=$(MODEL_THREADS) TIME_LIMIT=$(TIME_LIMIT) BUILD=$(BUILD) sh faults.sh

clean:
	rm -f $(addsuffix .c,$(VERIFIERS)) $(addsuffix .log,$(VERIFIERS)) $(VERIFIERS)
	rm -rf $(BUILD)/faults
