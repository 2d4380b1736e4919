# Protocol models

SHELL := /bin/bash
BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection stuttering
CC := cc
CFLAGS := -O2 -mcx16

# Switch and value that bring back a rule each finding removed
MESSAGES_SWITCHES := WB_READY_PATH:false ACK_AFTER_READ_DATA:false \
  LEAVING_ACCEPTS_WRITEBACK:false LEAVING_ACCEPTS_CONFLICT:false STRICT_WRITE_ORDER:true \
  DRAIN_FENCE:false
PIPELINE_SWITCHES := FORWARD_C3_UPDATE:false CHECK_REQUEST_AHEAD:false \
  COUNT_FROM_C2:false VICTIM_HAS_NO_ENTRY:false STRICT_WRITE_ORDER:true

.PHONY: all messages pipeline findings clean

all: messages pipeline

messages pipeline: %: $(BUILD)/%
	@echo "model $@: checking, log in $(BUILD)/$@.log"
	@set -o pipefail; $(BUILD)/$@ 2>&1 | tee $(BUILD)/$@.log | awk '!/states explored in/ || ++n % 50 == 0' ; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then echo "model $@: FAIL"; exit 1; fi; \
	  grep -q "No error found" $(BUILD)/$@.log || { echo "model $@: FAIL (no verdict)"; exit 1; }; \
	  echo "model $@: PASS"

$(BUILD)/%: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@echo "model $*: generating and compiling the verifier"
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@

# Each flipped switch must give a counterexample again
findings: messages.m pipeline.m | $(BUILD)
	@set -e; for model in messages pipeline; do \
	  if [ $$model = messages ]; then switches="$(MESSAGES_SWITCHES)"; else switches="$(PIPELINE_SWITCHES)"; fi; \
	  for pair in $$switches; do \
	    name=$${pair%%:*}; value=$${pair##*:}; variant=$(BUILD)/$$model-$$name; \
	    echo "finding $$model $$name = $$value: checking"; \
	    sed "s/^  $$name : [a-z]*;/  $$name : $$value;/" $$model.m > $$variant.m; \
	    grep -q "^  $$name : $$value;" $$variant.m || { echo "switch $$name not found"; exit 1; }; \
	    $(RUMUR) $(RUMUR_FLAGS) --output $$variant.c $$variant.m; \
	    $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread; \
	    if $$variant > $$variant.log 2>&1; then echo "finding $$model $$name: FAIL (no counterexample)"; exit 1; fi; \
	    grep -A2 "error trace for the error" $$variant.log | tail -1; \
	    echo "finding $$model $$name: counterexample found"; \
	  done; \
	done

clean:
	rm -rf $(BUILD)
