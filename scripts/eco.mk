# Credit-return ECO (release 1.2)

ECO_CRD = eco/crd_due
ECO_CRD_BUILD ?= build/crd_due
ECO_CRD_SRC = $(ECO_CRD_BUILD)/src

# Patched copy of the sources
# The copy is made again on every call, so that it never holds a patch that was since changed.
.PHONY: eco-crd-due-src eco-crd-due-src-fails
eco-crd-due-src:
	python3 scripts/eco_copy.py --eco $(ECO_CRD) --out $(ECO_CRD_SRC)

# A patch whose context no longer matches the sources must stop the copy
eco-crd-due-src-fails:
	@rm -rf $(ECO_CRD_BUILD)/stale; mkdir -p $(ECO_CRD_BUILD)/stale/eco
	@sed '0,/logic \[8:0\]       ready_next;/s//logic [8:0]       ready_now;/' $(ECO_CRD)/rtl.patch > $(ECO_CRD_BUILD)/stale/eco/rtl.patch
	@if cmp -s $(ECO_CRD)/rtl.patch $(ECO_CRD_BUILD)/stale/eco/rtl.patch; then echo "eco: the context line to damage was not found"; exit 1; fi
	@if python3 scripts/eco_copy.py --eco $(ECO_CRD_BUILD)/stale/eco --out $(ECO_CRD_BUILD)/stale/src > $(ECO_CRD_BUILD)/stale/copy.log 2>&1; then \
		cat $(ECO_CRD_BUILD)/stale/copy.log; echo "eco: a stale patch was applied"; exit 1; fi
	@tail -n 3 $(ECO_CRD_BUILD)/stale/copy.log
	@grep -q "rtl.patch does not apply cleanly" $(ECO_CRD_BUILD)/stale/copy.log
	@echo "eco: the copy refuses a stale patch, as it must"

# Patched testbench against other RTL
# $(1): folder of the copy, $(2): the RTL patch that it takes, none for release 1.1's RTL. Every other patch of
# the ECO is applied, so the bench, model and cases are the ECO's own.
ECO_CRD_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
eco_crd_bench = rm -rf $(1); mkdir -p $(1)/eco; \
	for patch in $(ECO_CRD)/*.patch; do [ "$$patch" = $(ECO_CRD)/rtl.patch ] || cp $$patch $(1)/eco/; done; \
	$(if $(2),cp $(2) $(1)/eco/rtl.patch;) \
	python3 scripts/eco_copy.py --eco $(1)/eco --out $(1)/src > $(1)/copy.log 2>&1 \
		|| { cat $(1)/copy.log; echo "eco: the copy in $(1) failed"; exit 1; }; \
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		print("\n".join(sys.argv[2:] + design["files"] + design["bench"]["files"]))' $(1)/src/designs/arb_port.json \
		$(OWN_REGFILES) $(ECO_CRD_CELLS) > $(1)/files.f; \
	echo "eco: building the bench in $(1)"; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
		-j 4 --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module arb_tile_tb --Mdir $(1)/obj -o bench \
		-f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "eco: the bench in $(1) did not build"; exit 1; }

# A bench run that must fail, with the line that names the fault
# $(1): folder of the copy, $(2): plusargs, $(3): the line that the log must hold
eco_crd_expect_fail = echo "eco: running $(2)"; \
	if $(1)/obj/bench $(2) +period_ns=0.941176 > $(1)/run.log 2>&1; then tail -n 5 $(1)/run.log; \
		echo "eco: the bench passed in $(1)"; exit 1; fi; \
	grep -m 1 "BENCH FAIL" $(1)/run.log; \
	grep -q "$(3)" $(1)/run.log || { tail -n 12 $(1)/run.log; echo "eco: the bench failed, but not on the fault"; exit 1; }

.PHONY: eco-crd-due-released-fails eco-crd-due-request-fails

# Release 1.1's RTL fails the ECO's case
ECO_CRD_RELEASED = $(ECO_CRD_BUILD)/released
eco-crd-due-released-fails:
	@$(call eco_crd_bench,$(ECO_CRD_RELEASED))
	@$(call eco_crd_expect_fail,$(ECO_CRD_RELEASED),+test=cases +case=due_class_first +cases=$(ECO_CRD_RELEASED)/src/tests/cases,BENCH FAIL case due_class_first: port 0 flit 0 byte 240 is 10$(comma) expected 0a)
	@echo "eco: release 1.1's RTL fails the case due_class_first, as it must"

# RTL whose request is the due vector alone fails the round-robin arm of the field's rule
ECO_CRD_REQUEST = $(ECO_CRD_BUILD)/due_only
eco-crd-due-request-fails:
	@mkdir -p $(ECO_CRD_BUILD)
	@sed 's/^+  assign request = due ? due_class : holds;/+  assign request = due_class;/' $(ECO_CRD)/rtl.patch \
		> $(ECO_CRD_BUILD)/due_only.rtl.patch
	@if cmp -s $(ECO_CRD)/rtl.patch $(ECO_CRD_BUILD)/due_only.rtl.patch; then echo "eco: the request line to change was not found"; exit 1; fi
	@$(call eco_crd_bench,$(ECO_CRD_REQUEST),$(ECO_CRD_BUILD)/due_only.rtl.patch)
	@$(call eco_crd_expect_fail,$(ECO_CRD_REQUEST),+test=credits,BENCH FAIL threshold: port [0-3] field at edge [0-9]* is 000f)
	@echo "eco: RTL that picks among the due classes alone fails the round-robin arm, as it must"

# The abstract's pins must be those of the released abstract to take its order
.PHONY: eco-crd-due-lef-order-fails
eco-crd-due-lef-order-fails:
	@mkdir -p $(ECO_CRD_BUILD)/lef_order
	@sed 's/PIN tx_ready$$/PIN tx_ready_renamed/; s/END tx_ready$$/END tx_ready_renamed/' $(PORT_VIEWS)/arb_port.lef > $(ECO_CRD_BUILD)/lef_order/renamed.lef
	@if cmp -s $(PORT_VIEWS)/arb_port.lef $(ECO_CRD_BUILD)/lef_order/renamed.lef; then echo "eco: the pin to rename was not found"; exit 1; fi
	@if python3 scripts/abstract_supply_pins.py $(ECO_CRD_BUILD)/arb_port/views/arb_port_straps.lef --sources signoff/arb_port.sources.toml \
		--order-of $(ECO_CRD_BUILD)/lef_order/renamed.lef --out $(ECO_CRD_BUILD)/lef_order/out.lef > $(ECO_CRD_BUILD)/lef_order/run.log 2>&1; then \
		cat $(ECO_CRD_BUILD)/lef_order/run.log; echo "eco: the abstract took the order of one with other pins"; exit 1; fi
	@tail -n 1 $(ECO_CRD_BUILD)/lef_order/run.log
	@grep -q "the pins differ from .*renamed.lef: extra \['tx_ready'\], missing \['tx_ready_renamed'\]" $(ECO_CRD_BUILD)/lef_order/run.log
	@echo "eco: the abstract refuses the order of one with other pins, as it must"
