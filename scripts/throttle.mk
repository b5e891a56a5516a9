# Throttle bar of the bench

# The throttle run's bar is derived from the core and lane periods. It must pass at both core periods and
# fail on a port that the macro model slows to seven flits in eight flit times.
THROTTLE_BUILD ?= build/throttle
THROTTLE_DESIGN ?= designs/arb_port_fast.json
THROTTLE_PERIODS = $(call design_period,designs/arb_port.json) $(call design_period,designs/arb_port_fast.json)
THROTTLE_SLOW_NS = $(call design_period,$(THROTTLE_DESIGN))
THROTTLE_GAP ?= 8
THROTTLE_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
THROTTLE_BAR_LINE = BENCH FAIL throttled port carries [0-9]* bytes per kcycle, below the bar of

.PHONY: throttle-bench throttle-fails throttle-runs throttle-checks

# Build the trunk's bench at -O0
throttle-bench:
	@mkdir -p $(THROTTLE_BUILD)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		print("\n".join(sys.argv[2:] + design["files"] + design["bench"]["files"]))' \
		$(THROTTLE_DESIGN) $(OWN_REGFILES) $(THROTTLE_CELLS) > $(THROTTLE_BUILD)/files.f
	@echo "throttle: building the bench of $(THROTTLE_DESIGN) in $(THROTTLE_BUILD)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
		$(addprefix -D,$(call design_defines,$(THROTTLE_DESIGN))) \
		-j 4 --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module arb_tile_tb --Mdir $(THROTTLE_BUILD)/obj \
		-o bench -f $(THROTTLE_BUILD)/files.f > $(THROTTLE_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(THROTTLE_BUILD)/build.log; echo "throttle: the bench did not build"; exit 1; }

# The slowed port must fail on the bar
throttle-fails: throttle-bench
	@echo "throttle: running +test=throttle +ready_gap=$(THROTTLE_GAP) at $(THROTTLE_SLOW_NS) ns"
	@log=$(THROTTLE_BUILD)/slowed.log; \
	if $(THROTTLE_BUILD)/obj/bench +test=throttle +ready_gap=$(THROTTLE_GAP) +period_ns=$(THROTTLE_SLOW_NS) > $$log 2>&1; then \
		tail -n 5 $$log; echo "throttle: the bench passed with the port slowed"; exit 1; fi; \
	grep "bench: throttle bar" $$log || { tail -n 12 $$log; echo "throttle: the run printed no bar"; exit 1; }; \
	grep -m 1 "BENCH FAIL" $$log; \
	grep -q "$(THROTTLE_BAR_LINE)" $$log || { tail -n 12 $$log; echo "throttle: the bench failed, but not on the bar"; exit 1; }
	@echo "throttle: the slowed port fails the bar, as it must"

# The port as it is must pass at both periods
throttle-runs: throttle-bench
	@for period in $(THROTTLE_PERIODS); do \
		log=$(THROTTLE_BUILD)/throttle_$$period.log; \
		echo "throttle: running +test=throttle at $$period ns"; \
		$(THROTTLE_BUILD)/obj/bench +test=throttle +period_ns=$$period > $$log 2>&1; status=$$?; \
		grep "bench: throttle bar\|bench: throttled ports" $$log; \
		if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then \
			tail -n 12 $$log; echo "throttle: the run at $$period ns failed"; exit 1; fi; \
	done
	@echo "throttle: the throttle run passes at $(THROTTLE_PERIODS) ns"

# Both, on one build of the bench
throttle-checks: throttle-fails throttle-runs
