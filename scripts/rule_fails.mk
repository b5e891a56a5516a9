# Failing inputs of the credit-return rule

# Each patch in tests/ turns the trunk's rule into one that the bench must reject. Only rtl/ is
# copied and patched, and the bench and cases are the trunk's own.
RULE_FAILS ?= build/rule_fails
RULE_RELEASED_PATCH ?= tests/crd_return_released.patch
RULE_REQUEST_PATCH ?= tests/crd_return_due_only.patch
RULE_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Patched RTL and its bench
# $(1): folder, $(2): patch. A patch that needs fuzz or an offset is refused, because it was made
# for other RTL than the trunk's.
rule_bench = rm -rf $(1); mkdir -p $(1); cp -r rtl $(1)/rtl; \
	echo "rule: applying $(2) in $(1)"; \
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(1) -i $(abspath $(2)) \
		> $(1)/patch.log 2>&1; status=$$?; sed "s/^/rule: /" $(1)/patch.log; \
	if [ $$status -ne 0 ] || grep -qi "offset\|fuzz\|failed\|reversed\|malformed\|can't find" $(1)/patch.log; then \
		echo "rule: $(2) does not apply cleanly to the trunk's rtl/"; exit 1; fi; \
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		names = [sys.argv[2] + "/" + name if name.startswith("rtl/") else name \
			for name in design["files"] + design["bench"]["files"]]; \
		print("\n".join(sys.argv[3:] + names))' designs/arb_port.json $(1) $(OWN_REGFILES) $(RULE_CELLS) > $(1)/files.f; \
	echo "rule: building the bench in $(1)"; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
		-j 4 --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module arb_tile_tb --Mdir $(1)/obj -o bench \
		-f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "rule: the bench in $(1) did not build"; exit 1; }

# Run the bench, which must fail with the line that names the fault
# $(1): folder, $(2): plusargs, $(3): the line that the log must hold
rule_expect_fail = echo "rule: running $(2)"; \
	if $(1)/obj/bench $(2) +period_ns=0.941176 > $(1)/run.log 2>&1; then tail -n 5 $(1)/run.log; \
		echo "rule: the bench passed in $(1)"; exit 1; fi; \
	grep -m 1 "BENCH FAIL" $(1)/run.log; \
	grep -q "$(3)" $(1)/run.log || { tail -n 12 $(1)/run.log; echo "rule: the bench failed, but not on the fault"; exit 1; }

.PHONY: rule-released-fails rule-request-fails

# Release 1.1's rule fails the case due_class_first
rule-released-fails:
	@$(call rule_bench,$(RULE_FAILS)/released,$(RULE_RELEASED_PATCH))
	@$(call rule_expect_fail,$(RULE_FAILS)/released,+test=cases +case=due_class_first +cases=tests/cases,BENCH FAIL case due_class_first: port 0 flit 0 byte 240 is 10$(comma) expected 0a)
	@echo "rule: release 1.1's rule fails the case due_class_first, as it must"

# A request of the due classes alone fails the round-robin arm
rule-request-fails:
	@$(call rule_bench,$(RULE_FAILS)/due_only,$(RULE_REQUEST_PATCH))
	@$(call rule_expect_fail,$(RULE_FAILS)/due_only,+test=credits,BENCH FAIL threshold: port [0-3] field at edge [0-9]* is 000f)
	@echo "rule: a request of the due classes alone fails the round-robin arm, as it must"
