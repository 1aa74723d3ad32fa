# MODEL CHECKING
MODEL_SOURCE_DIR ?= model
MODEL_BUILD_DIR ?= build/model
MODEL_TIMEOUT ?= 300
MODEL_RUMUR_FLAGS = --threads 4 --deadlock-detection stuck
MODEL_CC_FLAGS = -O2 -mcx16 -pthread
MODEL_RUNS = message message_frames pipeline

$(MODEL_BUILD_DIR):
	mkdir -p $@

# The message model's second size differs from the first in one constant.
$(MODEL_BUILD_DIR)/message_frames.m: $(MODEL_SOURCE_DIR)/message.m | $(MODEL_BUILD_DIR)
	sed 's/^  FRAME_SIZE: false;/  FRAME_SIZE: true;/' $< > $@
	grep -q '^  FRAME_SIZE: true;' $@

$(MODEL_BUILD_DIR)/message.c: $(MODEL_SOURCE_DIR)/message.m | $(MODEL_BUILD_DIR)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD_DIR)/message_frames.c: $(MODEL_BUILD_DIR)/message_frames.m
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD_DIR)/pipeline.c: $(MODEL_SOURCE_DIR)/pipeline.m | $(MODEL_BUILD_DIR)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD_DIR)/%.verifier: $(MODEL_BUILD_DIR)/%.c
	cc $(MODEL_CC_FLAGS) -o $@ $<

# A run passes only when the verifier exits 0 and says so. A time-out, an
# error trace or a missing verdict fails the target after every run is done.
.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD_DIR)/$(run).verifier)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD_DIR)/$$run.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD_DIR)/$$run.verifier > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$log | tail -1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    verdict=pass; \
	  elif [ $$code -eq 124 ]; then \
	    verdict=time-out; failed=1; \
	  else \
	    verdict=fail; failed=1; \
	  fi; \
	  printf '%-16s %-9s %4s s  %s\n' $$run $$verdict $$seconds "$$states"; \
	  if [ $$verdict = fail ]; then grep -A2 'error trace for' $$log | sed -n 3p; fi; \
	done; \
	exit $$failed
