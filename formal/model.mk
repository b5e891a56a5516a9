# Protocol models

MODEL_SOURCE := formal
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline rotation
MODEL_THREADS := 2
MODEL_SECONDS := 300

# Variants that break one rule on purpose, named model-fault, and the text
# that each checker must report. A -live variant runs without deadlock
# detection, so that the liveness property has to find the fault.
MODEL_FAILS := messages-1 messages-2 messages-3 messages-4 \
  pipeline-1 pipeline-2 pipeline-3 pipeline-4 pipeline-5 \
  rotation-1 rotation-2 rotation-2-live rotation-3 rotation-4 rotation-5 \
  rotation-6 rotation-7 rotation-8 rotation-9 rotation-10

MODEL_EXPECT_messages-1 := deadlock
MODEL_EXPECT_messages-2 := queue half has no free cell although credits were granted
MODEL_EXPECT_messages-3 := data image without its header
MODEL_EXPECT_messages-4 := invariant "link-partner credits match the partner" failed
MODEL_EXPECT_pipeline-1 := deadlock
MODEL_EXPECT_pipeline-2 := deadlock
MODEL_EXPECT_pipeline-3 := invariant "window and read in flight fit the places" failed
MODEL_EXPECT_pipeline-4 := link-partner credit overdrawn
MODEL_EXPECT_pipeline-5 := two images from one half of the queue in a beat
MODEL_EXPECT_rotation-1 := invariant "a class that could enter is passed over at most twice" failed
MODEL_EXPECT_rotation-2 := deadlock
MODEL_EXPECT_rotation-2-live := liveness property "every class that gets credits can drain" violated
MODEL_EXPECT_rotation-3 := read into a full window
MODEL_EXPECT_rotation-4 := invariant "no message lost" failed
MODEL_EXPECT_rotation-5 := invariant "every descriptor entry is free or in use exactly once" failed
MODEL_EXPECT_rotation-6 := invariant "messages of a class stay in order" failed
MODEL_EXPECT_rotation-7 := invariant "no message lost" failed
MODEL_EXPECT_rotation-8 := invariant "no message duplicated" failed
MODEL_EXPECT_rotation-9 := a removed entry has landed
MODEL_EXPECT_rotation-10 := invariant "a lone message is read at most one edge late" failed

model_name = $(word 1,$(subst -, ,$1))
model_fault = $(word 2,$(subst -, ,$1))
model_deadlock = $(if $(word 3,$(subst -, ,$1)),off,stuttering)

.PHONY: model model-fails $(MODEL_NAMES:%=model-%) $(MODEL_FAILS:%=model-fail-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models passed"

model-fails: $(MODEL_FAILS:%=model-fail-%)
	@echo "model-fails: every variant reported its fault"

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

# Each variant passes only when its checker stops on the expected error.
$(MODEL_FAILS:%=model-fail-%): model-fail-%:
	@command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y rumur)
	@mkdir -p $(MODEL_BUILD)/fails/$*
	@echo 'model-fail $*: FAULT $(call model_fault,$*) of $(call model_name,$*), expecting: $(MODEL_EXPECT_$*)'
	@test -n '$(MODEL_EXPECT_$*)' || (echo "model-fail $*: FAIL, no expected error given"; exit 1)
	sed "s/^  FAULT: 0;/  FAULT: $(call model_fault,$*);/" $(MODEL_SOURCE)/$(call model_name,$*).m \
	  > $(MODEL_BUILD)/fails/$*/$(call model_name,$*).m
	@grep -q "^  FAULT: $(call model_fault,$*);" $(MODEL_BUILD)/fails/$*/$(call model_name,$*).m || \
	  (echo "model-fail $*: FAIL, the copy does not set FAULT"; exit 1)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(call model_deadlock,$*) --colour off \
	  --output $(MODEL_BUILD)/fails/$*/$(call model_name,$*).c $(MODEL_BUILD)/fails/$*/$(call model_name,$*).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/fails/$*/checker $(MODEL_BUILD)/fails/$*/$(call model_name,$*).c -lpthread
	@flock $(MODEL_BUILD)/.lock timeout $(MODEL_SECONDS) $(MODEL_BUILD)/fails/$*/checker \
	  > $(MODEL_BUILD)/fails/$*/checker.log 2>&1; \
	  status=$$?; \
	  reported=$$( { grep -h -A2 "error trace for" $(MODEL_BUILD)/fails/$*/checker.log | sed -n 3p; \
	    grep -h "liveness property .* violated" $(MODEL_BUILD)/fails/$*/checker.log; } | \
	    sed "s/^[[:space:]]*//" | head -n 1); \
	  grep -h "states, .* rules fired" $(MODEL_BUILD)/fails/$*/checker.log | sed "s/^[[:space:]]*/model-fail $*: /"; \
	  echo "model-fail $*: reported: $${reported:-nothing}"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model-fail $*: FAIL, timed out after $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -eq 0 ]; then \
	    echo "model-fail $*: FAIL, the checker found no error"; exit 1; \
	  fi; \
	  case "$$reported" in \
	    *'$(MODEL_EXPECT_$*)'*) ;; \
	    *) echo "model-fail $*: FAIL, log $(MODEL_BUILD)/fails/$*/checker.log"; exit 1;; \
	  esac
	@echo "model-fail $*: PASS, the fault was found"
