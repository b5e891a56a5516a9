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

.PHONY: rate-build rate-runs rate-check rate-input-fails rate-landed-fails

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

# Traffic of the runs: one- and two-image messages of every class of the channel, or one-image messages of
# class 2 alone (+one_class)
RATE_TRAFFICS = mixed one_class

# Run one seed at one LOOKAHEAD, as sh -c with the LOOKAHEAD, the seed, the traffic and the bench
rate_one = run=$$0/la$$1_seed$$2; traffic=; [ "$$3" = one_class ] && traffic=+one_class; \
	timeout $(RATE_RUN_SECONDS) $$4/la$$1/port_rate +seed=$$2 +chan=$$(($$2 % 3)) $$traffic \
		+verilator+rand+reset+2 +verilator+seed+$$2 > $$run.log 2>&1; \
	echo $$? > $$run.rc

# Run seeds at every LOOKAHEAD of one traffic, RATE_JOBS at once, then summarize
# $(1): seeds, $(2): run folder, $(3): summary file, $(4): further options of the summary, $(5): traffic,
# $(6): LOOKAHEADs, $(7): folder of the benches
rate_batch = rm -rf $(2); mkdir -p $(2); \
	for lookahead in $(6); do \
		start=$$SECONDS; \
		echo "rate: $(5) traffic, LOOKAHEAD $$lookahead, seeds $(firstword $(1)) to $(lastword $(1)), $(RATE_JOBS) at once"; \
		for seed in $(1); do echo "$$lookahead $$seed $(5) $(7)"; done | xargs -P $(RATE_JOBS) -n 4 sh -c '$(rate_one)' $(2) \
			|| { echo "rate: the runs at LOOKAHEAD $$lookahead could not be started"; exit 1; }; \
		echo "rate: LOOKAHEAD $$lookahead done in $$((SECONDS - start)) s"; \
	done; \
	echo "rate: summary of the $(5) traffic"; \
	python3 tests/rate/rate_summary.py --runs $(2) --lookaheads $(6) --seeds $(1) --csv $(3) $(4)

# Every seed at every LOOKAHEAD, with both traffics
rate-runs: $(RATE_BINARIES)
	@status=0; for traffic in $(RATE_TRAFFICS); do \
		$(call rate_batch,$(RATE_SEEDS),$(RATE_BUILD)/runs/$$traffic,$(RATE_BUILD)/summary_$$traffic.csv,,$$traffic,$(RATE_LOOKAHEADS),$(RATE_BUILD)) \
			|| status=1; done; exit $$status

# A few seeds of both traffics at every LOOKAHEAD, for every landing: each run must carry a flit in every 8 edges
rate-check: $(RATE_BINARIES)
	@status=0; for traffic in $(RATE_TRAFFICS); do \
		$(call rate_batch,$(RATE_CHECK_SEEDS),$(RATE_BUILD)/check/$$traffic,$(RATE_BUILD)/check_$$traffic.csv,--all-pass,$$traffic,$(RATE_LOOKAHEADS),$(RATE_BUILD)) \
			|| status=1; done; exit $$status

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

# A flit that needs a landed entry at every boundary, release 2.3's rule, must miss with both traffics
# The patch turns the trunk's rule back; only rtl/ is copied and patched, and the bench is the trunk's own. A
# patch that needs fuzz or an offset is refused, because it was made for other RTL than the trunk's.
RATE_LANDED_PATCH ?= tests/kind_landed_only.patch
RATE_LANDED = $(RATE_BUILD)/landed
RATE_LANDED_SEEDS = 1 2
# Release 2.3 missed in every run with the mixed traffic at 2 and 3, and with one class at 2, 3 and 4.
RATE_LANDED_MIXED = 2 3
RATE_LANDED_ONE_CLASS = 2 3 4
rate-landed-fails: $(RATE_BENCH) $(RATE_MODELS) $(RATE_LANDED_PATCH)
	@rm -rf $(RATE_LANDED); mkdir -p $(RATE_LANDED); cp -r rtl $(RATE_LANDED)/rtl
	@echo "rate: applying $(RATE_LANDED_PATCH) in $(RATE_LANDED)"
	@patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(RATE_LANDED) \
		-i $(abspath $(RATE_LANDED_PATCH)) > $(RATE_LANDED)/patch.log 2>&1; status=$$?; sed "s/^/rate: /" $(RATE_LANDED)/patch.log; \
	if [ $$status -ne 0 ] || grep -qi "offset\|fuzz\|failed\|reversed\|malformed\|can't find" $(RATE_LANDED)/patch.log; then \
		echo "rate: $(RATE_LANDED_PATCH) does not apply cleanly to the trunk's rtl/"; exit 1; fi
	@for lookahead in $(sort $(RATE_LANDED_MIXED) $(RATE_LANDED_ONE_CLASS)); do \
		echo "rate: building the bench on the patched RTL at LOOKAHEAD $$lookahead"; \
		mkdir -p $(RATE_LANDED)/la$$lookahead; \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTITOP \
			--x-assign unique --x-initial unique -j 4 -DARB_LOOKAHEAD=$$lookahead --top-module port_rate_tb \
			--Mdir $(RATE_LANDED)/la$$lookahead/obj -o ../port_rate $(patsubst rtl/%,$(RATE_LANDED)/rtl/%,$(RATE_RTL)) \
			$(RATE_MODELS) $(RATE_BENCH) > $(RATE_LANDED)/la$$lookahead/build.log 2>&1 \
			|| { tail -n 20 $(RATE_LANDED)/la$$lookahead/build.log; echo "rate: the patched bench did not build"; exit 1; }; \
	done
	@$(call rate_batch,$(RATE_LANDED_SEEDS),$(RATE_LANDED)/runs/mixed,$(RATE_LANDED)/summary_mixed.csv,$(foreach value,$(RATE_LANDED_MIXED),--all-miss $(value)),mixed,$(RATE_LANDED_MIXED),$(RATE_LANDED)) \
		|| { echo "rate: the patched RTL did not miss in every run of the mixed traffic"; exit 1; }
	@$(call rate_batch,$(RATE_LANDED_SEEDS),$(RATE_LANDED)/runs/one_class,$(RATE_LANDED)/summary_one_class.csv,$(foreach value,$(RATE_LANDED_ONE_CLASS),--all-miss $(value)),one_class,$(RATE_LANDED_ONE_CLASS),$(RATE_LANDED)) \
		|| { echo "rate: the patched RTL did not miss in every run of one class"; exit 1; }
	@echo "rate: a flit that needs a landed entry misses the rate with both traffics, as it must"
