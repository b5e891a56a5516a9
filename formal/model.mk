# Protocol models

MODEL_SOURCE := formal
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models passed"

# The checkers take a lock, so that no more than MODEL_THREADS threads run
# under make -j.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y rumur)
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating the checker"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off \
	  --output $(MODEL_BUILD)/$*.c $<
	@echo "model $*: compiling the checker"
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, limit $(MODEL_SECONDS) s, log $(MODEL_BUILD)/$*.log"
	@flock $(MODEL_BUILD)/.lock timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -h "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $*: FAIL, timed out after $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    grep -h -A2 "error trace for\|not hit\|violated" $(MODEL_BUILD)/$*.log | sed "s/^/model $*: /"; \
	    echo "model $*: FAIL, exit status $$status"; exit 1; \
	  fi
	@echo "model $*: PASS"
