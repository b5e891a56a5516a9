# Bandama-ARB

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT ?= build/signoff

# Defines of a design description, as NAME=VALUE words
# A description that cannot be read stops make, so that no build falls back to the RTL's default.
design_defines = $(strip $(shell python3 -c 'import json, sys; \
	print(" ".join(f"{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(1)) \
	$(if $(filter-out 0,$(.SHELLSTATUS)),$(error cannot read the defines of $(1))))

# Period of core_clk in a design description, in ns
design_period = $(strip $(shell python3 -c 'import json, sys; \
	print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"))' $(1)) \
	$(if $(filter-out 0,$(.SHELLSTATUS)),$(error cannot read the core period of $(1))))

include tools/port.mk
include tools/tile.mk
include formal/model.mk
include scripts/own.mk
include scripts/power.mk
include scripts/floorplan.mk
include tools/handoff.mk
include tools/drop.mk
include tools/release_eq.mk
include tools/eco_ro_write.mk
include scripts/rule_fails.mk
include scripts/throttle.mk
include scripts/eco.mk
include scripts/rate.mk

# The constraints read the core period of the configuration, and both levels must agree on it.
export CORE_PERIOD_NS := $(call design_period,$(PORT_DESIGN))
ifneq ($(CORE_PERIOD_NS),$(call design_period,$(TILE_DESIGN)))
$(error $(PORT_DESIGN) and $(TILE_DESIGN) give different core periods)
endif

.PHONY: help
help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model       the Murphi models of the credit and packing protocol"
	@echo "make model-fails each planted fault of the models is found"
	@echo "make cases       expected flits of the directed cases, from the reference model"
	@echo "make signoff     every level from RTL to GDS, then the sign-off of each level"
	@echo "make views       every level routed, with the partition's abstract and the tile's feed points"
	@echo "make handoff     the hand-off views of both levels, read back, in build/handoff"
	@echo "make views-la2   both levels of the LOOKAHEAD 2 derivative routed, in build/la2"
	@echo "make signoff-la2 the derivative from RTL to GDS, its sign-off and the own checks on it"
	@echo "make views-fast  both levels of the 1.125 GHz grade routed, in build/fast"
	@echo "make signoff-fast the 1.125 GHz grade from RTL to GDS, its sign-off and the own checks on it"
	@echo "make fast-handoff the hand-off views of the 1.125 GHz grade, read back"
	@echo "make python-packages  the Python packages that the own checks and tests import"
	@echo "make signoff SIGNOFF_RELEASE=1  the sign-off runs with the release bars"
	@echo "make eco-ro-write-tile   the read-only write ECO on the routed tile (la2- and fast- for the others)"
	@echo "make eco-ro-write-bench  the ECO's register test on the patched copy"
	@echo "make eco-ro-write-handoff the hand-off views of the ECO's tile, read back"
	@echo "make rate-runs   the partition's peak rate with one channel of small messages, 100 seeds of each traffic at LOOKAHEAD 2 to 6"
	@echo "make rate-check  six seeds of each traffic at LOOKAHEAD 2 to 6, each of which must carry one flit in 8 cycles"
	@echo "make rate-landed-fails  release 2.3's flit start on the same runs, which must miss"

# Reference model and directed cases
.PHONY: model-test cases cases-check
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/cases.py

cases-check:
	python3 model/cases.py --check

# Unit test of the message queue's free lists
# The queue before the free-cell fix, kept among the cases, must be rejected.
UNIT_BUILD = build/unit
UNIT_RTL = rtl/port/first_set.sv rtl/lib/sram_64x64_2p.sv rtl/lib/sram_32x46_2p.sv \
	views/regfile/fakeregfile_64x64.v views/regfile/fakeregfile_32x46.v
UNIT_BENCH = tests/unit/msg_queue_tb.sv
unit_build = rm -rf $(UNIT_BUILD)/$(1); mkdir -p $(UNIT_BUILD); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module msg_queue_tb \
		--Mdir $(UNIT_BUILD)/$(1) -o unit $(UNIT_RTL) $(2) $(UNIT_BENCH) > $(UNIT_BUILD)/$(1).build.log 2>&1 \
		|| { tail -n 20 $(UNIT_BUILD)/$(1).build.log; echo "unit: the $(1) build failed"; exit 1; }

.PHONY: unit-test unit-test-fails
unit-test:
	@$(call unit_build,queue,rtl/port/msg_queue.sv)
	@$(UNIT_BUILD)/queue/unit > $(UNIT_BUILD)/queue.log 2>&1; status=$$?; grep -v "^- " $(UNIT_BUILD)/queue.log; \
		if [ $$status -ne 0 ] || [ "$$(grep '^UNIT' $(UNIT_BUILD)/queue.log | tail -n 1)" != "UNIT PASS" ]; then \
			echo "unit: the message queue test failed"; exit 1; fi

unit-test-fails:
	@$(call unit_build,fault,tests/cases/msg_queue_offer_fault.sv)
	@if $(UNIT_BUILD)/fault/unit > $(UNIT_BUILD)/fault.log 2>&1; then cat $(UNIT_BUILD)/fault.log; \
		echo "unit: the test passed the queue with the free-cell fault"; exit 1; fi
	@grep "^UNIT FAIL" $(UNIT_BUILD)/fault.log | head -n 3
	@grep -q "UNIT FAIL half 0 offers cell 63, which still holds" $(UNIT_BUILD)/fault.log
	@echo "unit: the test rejects the queue with the free-cell fault, as it must"

# Every accepted LOOKAHEAD elaborates
# The lint run builds the partition at each value; a value of 0 must be refused.
LOOKAHEAD_VALUES = 2 3 4 5 6
ELABORATE_BUILD = build/elaborate
elaborate_one = mkdir -p $(ELABORATE_BUILD); verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	-Wno-TIMESCALEMOD -DARB_LOOKAHEAD=$(1) --top-module arb_port $(PORT_RTL) views/regfile/fakeregfile_64x64.v \
	views/regfile/fakeregfile_32x46.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	> $(ELABORATE_BUILD)/lookahead_$(1).log 2>&1

.PHONY: elaborate elaborate-fails
elaborate:
	@for value in $(LOOKAHEAD_VALUES); do \
		if $(call elaborate_one,$$value); then echo "elaborate: LOOKAHEAD $$value elaborates"; \
		else grep "%Error" $(ELABORATE_BUILD)/lookahead_$$value.log | head -n 5; \
			echo "elaborate: LOOKAHEAD $$value does not elaborate"; exit 1; fi; \
	done

elaborate-fails:
	@if $(call elaborate_one,0); then echo "elaborate: LOOKAHEAD 0 elaborated"; exit 1; fi
	@grep -m 1 "%Error" $(ELABORATE_BUILD)/lookahead_0.log
	@echo "elaborate: LOOKAHEAD 0 is refused, as it must be"

# Sign-off groups that need only the sources
.PHONY: signoff-quick-port signoff-quick-tile
signoff-quick-port:
	$(SIGNOFF) run signoff/arb_port.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/quick_arb_port

signoff-quick-tile:
	$(SIGNOFF) run signoff/arb_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/quick_arb_tile

# The bench at LOOKAHEAD 2
.PHONY: signoff-quick-port-la2 signoff-quick-tile-la2
signoff-quick-port-la2:
	$(SIGNOFF) run signoff/arb_port_la2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/quick_arb_port_la2

signoff-quick-tile-la2:
	$(SIGNOFF) run signoff/arb_tile_la2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/quick_arb_tile_la2

# The bench at the 1.125 GHz grade's period
.PHONY: signoff-quick-port-fast signoff-quick-tile-fast
signoff-quick-port-fast:
	$(SIGNOFF) run signoff/arb_port_fast.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/quick_arb_port_fast

signoff-quick-tile-fast:
	$(SIGNOFF) run signoff/arb_tile_fast.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/quick_arb_tile_fast

# Python packages of the own checks and tests
# The scripts that KLayout runs (klayout -r) import its own klayout module, so it is not among them.
PYTHON_PACKAGES = numpy scipy pytest docutils
.PHONY: python-packages
python-packages:
	python3 -m pip install --quiet $(PYTHON_PACKAGES)
	@python3 -c "import numpy, scipy.sparse.linalg, pytest, docutils.core" \
		|| { echo "python: a package installed but does not import"; exit 1; }
	@echo "python: $(PYTHON_PACKAGES) import"

# Documents parse cleanly
.PHONY: doc-check
doc-check:
	python3 scripts/check_docs.py doc/*.rst model/README.rst tools/*.rst runs/*.rst

# Every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# The document check must reject a malformed table
.PHONY: doc-check-fails
doc-check-fails:
	@if python3 scripts/check_docs.py tests/cases/doc_bad_table.rst; then echo "docs: a malformed table passed"; exit 1; fi
	@echo "docs: the malformed table was rejected, as it must be"

# Every level from RTL to GDS, then the sign-off of each level and the own checks
# The partition comes first, because the top reads its abstract and GDS and its sign-off result.
.PHONY: views signoff
views:
	$(MAKE) --no-print-directory port-route port-gds port-abstract port-macro-power
	$(MAKE) --no-print-directory tile-route tile-eco tile-gds tile-sources-check port-sources-check
	$(MAKE) --no-print-directory eco-ro-write-tile

# Every step runs even when one before it fails, and the target fails if any did.
# A level passes only on the SIGNOFF PASS line at the end of its log, because an open run exits 0 too.
# SIGNOFF_RELEASE=1 runs each level with the release bars instead, and SIGNOFF_RECORD=1 writes its
# figures into runs/signoff.csv.
SIGNOFF_LEVELS = $(PORT_LEVEL) $(TILE_LEVEL) $(ECO_RO_LEVEL)
SIGNOFF_WHOLE_CORES ?= 8
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?=
SIGNOFF_VARS ?=
OWN_SIGNOFF_CHECKS = signoff-verdict-fails unit-test own-scan own-xcheck own-vt own-macro-pins own-flat-timing \
	own-ir-sum own-tile-floorplan own-fail-tests own-fail-tile-floorplan own-port-spares tile-check-spares-fails \
	release-eq release-eq-fails eco-ro-write-own eco-ro-write-own-fails eco-ro-write-tile-fails
signoff: views
	@mkdir -p $(SIGNOFF_OUT); failed=""; verdicts=""; \
	for level in $(SIGNOFF_LEVELS); do \
		$(SIGNOFF) run $(if $(filter 1,$(SIGNOFF_RELEASE)),--release) $(if $(filter 1,$(SIGNOFF_RECORD)),--record) $(SIGNOFF_VARS) \
			signoff/$$level.toml -j $(SIGNOFF_WHOLE_CORES) \
			--out $(SIGNOFF_OUT)/$$level 2>&1 | tee $(SIGNOFF_OUT)/$$level.log; \
		status=$${PIPESTATUS[0]}; \
		verdict=$$(python3 scripts/signoff_verdict.py $(SIGNOFF_OUT)/$$level.log $$level); passed=$$?; \
		if [ $$status -ne 0 ]; then echo "signoff: the $$level run exited with $$status"; passed=1; fi; \
		if [ $$passed -ne 0 ]; then failed="$$failed $$level"; fi; \
		verdicts="$$verdicts$${verdicts:+, }$$verdict"; \
	done; \
	for check in $(OWN_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	echo "signoff: $$verdicts"; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every level SIGNOFF PASS and every own check passed"

# The verdict reader must pass a passed run and refuse an open run, a run cut off before its
# verdict and a missing log
verdict_fails = output=$$(python3 scripts/signoff_verdict.py $(1) $(2) 2>&1) && { echo "$$output"; \
	echo "signoff: the verdict reader passed $(1)"; exit 1; }; echo "$$output"; \
	echo "$$output" | grep -qF "$(3)" || { echo "signoff: the verdict reader did not say '$(3)'"; exit 1; }
.PHONY: signoff-verdict-fails
signoff-verdict-fails:
	@python3 scripts/signoff_verdict.py tests/cases/signoff_pass.txt arb_port \
		|| { echo "signoff: the verdict reader refused a passed run"; exit 1; }
	@$(call verdict_fails,tests/cases/signoff_open.txt,arb_tile,signoff: arb_tile is SIGNOFF OPEN in tests/cases/signoff_open.txt)
	@$(call verdict_fails,tests/cases/signoff_cut_off.txt,arb_port,signoff: tests/cases/signoff_cut_off.txt ends without a verdict line)
	@absent=$$(mktemp -d); $(call verdict_fails,$$absent/arb_tile.log,arb_tile,signoff: no log at $$absent/arb_tile.log); rmdir $$absent
	@echo "signoff: the verdict reader refuses an open run, a cut-off run and a missing log, as it must"

# Derivative at LOOKAHEAD 2
# The same flow builds it from designs/arb_port_la2.json and design_la2.json into build folders of
# its own, and its sign-off configurations name those folders through their variable la2.
# make la2-TARGET runs any target of the flow or the own checks on the derivative.
LA2_BUILD ?= build/la2
LA2_OWN_CHECKS = signoff-verdict-fails own-scan own-xcheck own-vt own-macro-pins own-flat-timing own-ir-sum \
	own-tile-floorplan own-port-spares tile-check-spares-fails eco-ro-write-own eco-ro-write-own-fails eco-ro-write-tile-fails
LA2_SETTINGS = PORT_BUILD=$(LA2_BUILD)/arb_port TILE_BUILD=$(LA2_BUILD)/arb_tile \
	PORT_DESIGN=designs/arb_port_la2.json TILE_DESIGN=design_la2.json PORT_LEVEL=arb_port_la2 TILE_LEVEL=arb_tile_la2 \
	SIGNOFF_OUT=$(LA2_BUILD)/signoff SIGNOFF_VARS="-D la2=$(LA2_BUILD)" OWN_BUILD=$(LA2_BUILD)/own \
	OWN_FLAT=$(LA2_BUILD)/flat TILE_FLOORPLAN_OUT=$(LA2_BUILD)/tile_floorplan HANDOFF=$(LA2_BUILD)/handoff \
	HANDOFF_WORK=$(LA2_BUILD)/handoff_work OWN_SIGNOFF_CHECKS="$(LA2_OWN_CHECKS)" PORT_STAGE_SETTINGS=flow/arb_port/la2.tcl

.PHONY: views-la2 signoff-la2
views-la2 signoff-la2: %-la2:
	$(MAKE) --no-print-directory $(LA2_SETTINGS) $*

la2-%:
	$(MAKE) --no-print-directory $(LA2_SETTINGS) $*

# Speed grade at 1.125 GHz
# The same flow builds the grade from designs/arb_port_fast.json and design_fast.json, whose core
# period the constraints read, into build folders of its own. Its sign-off configurations name those
# folders through their variable fast, and make fast-TARGET runs any target of the flow or the own
# checks on the grade.
FAST_BUILD ?= build/fast
FAST_OWN_CHECKS = signoff-verdict-fails own-scan own-xcheck own-vt own-macro-pins own-flat-timing own-ir-sum \
	own-tile-floorplan port-check-floorplan own-port-spares tile-check-spares-fails eco-ro-write-own eco-ro-write-own-fails \
	eco-ro-write-tile-fails
FAST_SETTINGS = PORT_BUILD=$(FAST_BUILD)/arb_port TILE_BUILD=$(FAST_BUILD)/arb_tile \
	PORT_DESIGN=designs/arb_port_fast.json TILE_DESIGN=design_fast.json PORT_LEVEL=arb_port_fast TILE_LEVEL=arb_tile_fast \
	SIGNOFF_OUT=$(FAST_BUILD)/signoff SIGNOFF_VARS="-D fast=$(FAST_BUILD)" OWN_BUILD=$(FAST_BUILD)/own \
	OWN_FLAT=$(FAST_BUILD)/flat TILE_FLOORPLAN_OUT=$(FAST_BUILD)/tile_floorplan HANDOFF=$(FAST_BUILD)/handoff \
	HANDOFF_WORK=$(FAST_BUILD)/handoff_work HANDOFF_CONFIGURATION=fast OWN_SIGNOFF_CHECKS="$(FAST_OWN_CHECKS)" \
	PORT_LAYOUT_PICTURE=doc/images/arb_port_fast_layout.png TILE_PICTURE=doc/images/arb_tile_fast_layout.png \
	TILE_STAGE_SETTINGS=flow/arb_tile/fast.tcl

.PHONY: views-fast signoff-fast
views-fast signoff-fast: %-fast:
	$(MAKE) --no-print-directory $(FAST_SETTINGS) $*

fast-%:
	$(MAKE) --no-print-directory $(FAST_SETTINGS) $*
