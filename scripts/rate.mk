# Peak flit rate of the port partition

RATE_BUILD ?= build/rate
RATE_DESIGN = designs/arb_port.json
RATE_LOOKAHEADS = 2 3 4 5 6
RATE_SEEDS ?= $(shell seq 1 100)
RATE_CHECK_SEEDS ?= 1 2 3 4 5 6
RATE_JOBS ?= 4
RATE_RUN_SECONDS ?= 300
RATE_INPUT_LOOKAHEAD ?= 5
RATE_RTL := $(strip $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(RATE_DESIGN)) $(if $(filter-out 0,$(.SHELLSTATUS)),$(error cannot read the files of $(RATE_DESIGN))))
RATE_MODELS = views/regfile/fakeregfile_64x64.v views/regfile/fakeregfile_32x46.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RATE_BENCH = tests/rate/port_rate_tb.sv tests/rate/rate_exit.cpp
RATE_BINARIES = $(foreach lookahead,$(RATE_LOOKAHEADS),$(RATE_BUILD)/la$(lookahead)/port_rate)

.PHONY: rate-build rate-runs rate-check rate-input-fails

# Build the bench at one LOOKAHEAD
# Unknown values come up random, with a seed per run, so that a register left out of the reset shows.
$(RATE_BUILD)/la%/port_rate: $(RATE_RTL) $(RATE_MODELS) $(RATE_BENCH) scripts/rate.mk
	@echo "rate: building the bench at LOOKAHEAD $* in $(RATE_BUILD)/la$*"
	@rm -rf $(RATE_BUILD)/la$*; mkdir -p $(RATE_BUILD)/la$*
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTITOP \
		--x-assign unique --x-initial unique -j 4 -DARB_LOOKAHEAD=$* --top-module port_rate_tb \
		--Mdir $(RATE_BUILD)/la$*/obj -o ../port_rate $(RATE_RTL) $(RATE_MODELS) $(RATE_BENCH) \
		> $(RATE_BUILD)/la$*/build.log 2>&1 \
		|| { tail -n 20 $(RATE_BUILD)/la$*/build.log; echo "rate: the bench at LOOKAHEAD $* did not build"; exit 1; }
	@test -x $@ || { echo "rate: the build at LOOKAHEAD $* left no binary"; exit 1; }

rate-build: $(RATE_BINARIES)
	@echo "rate: the bench is built at LOOKAHEAD $(RATE_LOOKAHEADS)"

# Run one seed at one LOOKAHEAD, as sh -c with the LOOKAHEAD and the seed
rate_one = run=$$0/la$$1_seed$$2; \
	timeout $(RATE_RUN_SECONDS) $(RATE_BUILD)/la$$1/port_rate +seed=$$2 +chan=$$(($$2 % 3)) \
		+verilator+rand+reset+2 +verilator+seed+$$2 > $$run.log 2>&1; \
	echo $$? > $$run.rc

# Run seeds at every LOOKAHEAD, RATE_JOBS at once, then summarize
# $(1): seeds, $(2): run folder, $(3): summary file, $(4): further options of the summary
rate_batch = rm -rf $(2); mkdir -p $(2); \
	for lookahead in $(RATE_LOOKAHEADS); do \
		start=$$SECONDS; \
		echo "rate: LOOKAHEAD $$lookahead, seeds $(firstword $(1)) to $(lastword $(1)), $(RATE_JOBS) at once"; \
		for seed in $(1); do echo "$$lookahead $$seed"; done | xargs -P $(RATE_JOBS) -n 2 sh -c '$(rate_one)' $(2) \
			|| { echo "rate: the runs at LOOKAHEAD $$lookahead could not be started"; exit 1; }; \
		echo "rate: LOOKAHEAD $$lookahead done in $$((SECONDS - start)) s"; \
	done; \
	python3 tests/rate/rate_summary.py --runs $(2) --lookaheads $(RATE_LOOKAHEADS) --seeds $(1) --csv $(3) $(4)

# Every seed at every LOOKAHEAD
rate-runs: $(RATE_BINARIES)
	@$(call rate_batch,$(RATE_SEEDS),$(RATE_BUILD)/runs,$(RATE_BUILD)/summary.csv)

# A few seeds, for every landing
# The miss at 2 is listed, so a run at 2 that reaches the full rate means the listing is stale.
rate-check: $(RATE_BINARIES)
	@$(call rate_batch,$(RATE_CHECK_SEEDS),$(RATE_BUILD)/check,$(RATE_BUILD)/check.csv,--all-miss 2)

# Grants before the queues fill must fail the input condition
rate-input-fails: $(RATE_BUILD)/la$(RATE_INPUT_LOOKAHEAD)/port_rate
	@echo "rate: running +grant_early at LOOKAHEAD $(RATE_INPUT_LOOKAHEAD)"
	@mkdir -p $(RATE_BUILD)/input; log=$(RATE_BUILD)/input/grant_early.log; \
	timeout $(RATE_RUN_SECONDS) $< +seed=1 +grant_early > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 3 ]; then tail -n 3 $$log; \
		echo "rate: the run with early grants gave a verdict"; exit 1; fi; \
	grep -m 1 "^RATE ERROR input" $$log || { tail -n 5 $$log; \
		echo "rate: the run with early grants failed (status $$status), but not on its input"; exit 1; }; \
	[ $$status -eq 1 ] || { echo "rate: the run exited with $$status"; exit 1; }
	@echo "rate: the check rejects the bad input, as it must"
