# Read-only write ECO (release 2.2)

ECO_RO = eco/ro_write
ECO_RO_SRC = build/ro_write/src
ECO_RO_BUILD ?= build/ro_write
ECO_RO_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Patched copy of the sources
# The copy is made again on every call, so that it never holds a patch that was since changed.
.PHONY: eco-ro-write-src eco-ro-write-src-fails
eco-ro-write-src:
	python3 scripts/eco_copy.py --eco $(ECO_RO) --out $(ECO_RO_SRC)

# A patch whose context no longer matches the sources must stop the copy
eco-ro-write-src-fails:
	@rm -rf $(ECO_RO_BUILD)/stale; mkdir -p $(ECO_RO_BUILD)/stale/eco
	@cp $(ECO_RO)/*.patch $(ECO_RO_BUILD)/stale/eco/
	@sed 's/^\(   assign listed = .*\)port_reg);$$/\1port_regs);/' $(ECO_RO)/rtl.patch > $(ECO_RO_BUILD)/stale/eco/rtl.patch
	@if cmp -s $(ECO_RO)/rtl.patch $(ECO_RO_BUILD)/stale/eco/rtl.patch; then echo "eco: the context line to damage was not found"; exit 1; fi
	@if python3 scripts/eco_copy.py --eco $(ECO_RO_BUILD)/stale/eco --out $(ECO_RO_BUILD)/stale/src > $(ECO_RO_BUILD)/stale/copy.log 2>&1; then \
		cat $(ECO_RO_BUILD)/stale/copy.log; echo "eco: a stale patch was applied"; exit 1; fi
	@tail -n 3 $(ECO_RO_BUILD)/stale/copy.log
	@grep -q "rtl.patch does not apply cleanly" $(ECO_RO_BUILD)/stale/copy.log \
		|| { echo "eco: the copy stopped, but not on the stale patch"; exit 1; }
	@echo "eco: the copy refuses a stale patch, as it must"

# Bench of a copy, built as sign-off builds the tile's
# $(1): the copy, $(2): build folder. The register-file models and the macro's model are added to the
# description's files, as the tile's sign-off configuration adds them. The macro's model goes last, because
# it imports the bench's package of the macro.
eco_ro_bench = rm -rf $(2)/obj; mkdir -p $(2); \
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		print("\n".join(sys.argv[3:] + design["files"] + design["bench"]["files"] + [sys.argv[2]]))' $(1)/design.json \
		$(1)/tb/lphy_quad_model.sv $(OWN_REGFILES) $(ECO_RO_CELLS) > $(2)/files.f; \
	echo "eco: building the bench of $(1) in $(2)"; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
		-j 4 --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module arb_tile_tb --Mdir $(2)/obj -o bench \
		-f $(2)/files.f > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; echo "eco: the bench in $(2) did not build"; exit 1; }

# The ECO's register test at both core periods
# A run passes only when its last bench line is the pass line and it printed no failure.
.PHONY: eco-ro-write-bench
eco-ro-write-bench: eco-ro-write-src
	@$(call eco_ro_bench,$(ECO_RO_SRC),$(ECO_RO_BUILD)/bench)
	@for period in 0.941176 0.888889; do \
		log=$(ECO_RO_BUILD)/bench/registers_$$period.log; \
		echo "eco: running +test=registers +period_ns=$$period"; \
		$(ECO_RO_BUILD)/bench/obj/bench +test=registers +period_ns=$$period > $$log 2>&1; status=$$?; \
		grep "^bench: " $$log; \
		if [ $$status -ne 0 ] || grep -q "BENCH FAIL\|%Error" $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
			tail -n 12 $$log; echo "eco: the register test failed at $$period ns"; exit 1; fi; \
		echo "eco: the register test passed at $$period ns"; \
	done

# A run of the register test that must fail on the line kept in released_fails.txt
# $(1): build folder, $(2): run name, $(3): plusargs, $(4): the line's number in the file
ECO_RO_FAILS = $(ECO_RO)/released_fails.txt
eco_ro_expect_fail = expected=$$(sed -n '$(4)p' $(ECO_RO_FAILS)); \
	case "$$expected" in "BENCH FAIL "*) ;; *) echo "eco: line $(4) of $(ECO_RO_FAILS) is not a BENCH FAIL line"; exit 1;; esac; \
	echo "eco: running $(3)"; \
	if $(1)/obj/bench $(3) +period_ns=0.941176 > $(1)/$(2).log 2>&1; then tail -n 5 $(1)/$(2).log; \
		echo "eco: the bench passed in $(1)"; exit 1; fi; \
	grep -m 1 "^BENCH FAIL" $(1)/$(2).log; \
	[ "$$(grep -m 1 '^BENCH FAIL' $(1)/$(2).log)" = "$$expected" ] \
		|| { tail -n 12 $(1)/$(2).log; echo "eco: the bench failed, but not on the line expected"; exit 1; }

# Release 2.1's ahb_slave fails the writes to ID and STATUS
# Every patch but the RTL's is applied, so the bench is the ECO's own and the RTL the trunk's.
ECO_RO_RELEASED = $(ECO_RO_BUILD)/released
.PHONY: eco-ro-write-released-fails
eco-ro-write-released-fails:
	@rm -rf $(ECO_RO_RELEASED); mkdir -p $(ECO_RO_RELEASED)/eco
	@for patch in $(ECO_RO)/*.patch; do [ "$$patch" = $(ECO_RO)/rtl.patch ] || cp $$patch $(ECO_RO_RELEASED)/eco/; done
	@python3 scripts/eco_copy.py --eco $(ECO_RO_RELEASED)/eco --out $(ECO_RO_RELEASED)/src > $(ECO_RO_RELEASED)/copy.log 2>&1 \
		|| { cat $(ECO_RO_RELEASED)/copy.log; echo "eco: the copy in $(ECO_RO_RELEASED) failed"; exit 1; }
	@cmp rtl/tile/ahb_slave.sv $(ECO_RO_RELEASED)/src/rtl/tile/ahb_slave.sv \
		|| { echo "eco: the copy does not hold the trunk's ahb_slave"; exit 1; }
	@$(call eco_ro_bench,$(ECO_RO_RELEASED)/src,$(ECO_RO_RELEASED))
	@$(call eco_ro_expect_fail,$(ECO_RO_RELEASED),id_first,+test=registers,2)
	@$(call eco_ro_expect_fail,$(ECO_RO_RELEASED),status_first,+test=registers +status_first,3)
	@echo "eco: release 2.1's ahb_slave fails the writes to ID and to STATUS, as it must"
