MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_SOURCE := $(MODEL_ROOT)/model/murphi
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODELS := st2022_7 dup_check_pipe

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v '^	 ' $(MODEL_BUILD)/$$name.log | tail -n 40 | grep -E 'error|cover|states|Status|found' ; \
	  if [ $$status -eq 124 ]; then echo "model $$name: over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model $$name: failed, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || exit 1; \
	  if grep -Eq 'hit 0 times|not hit' $(MODEL_BUILD)/$$name.log; then echo "model $$name: a cover was never reached"; exit 1; fi; \
	done

$(MODEL_BUILD)/%: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread
