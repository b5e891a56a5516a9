# Project checks beside sign-off

include tools/own_tools.mk

OWN_BUILD ?= build/own
OWN_PORT_BUILD ?= $(PORT_BUILD)
OWN_TILE_BUILD ?= $(TILE_BUILD)
OWN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OWN_REGFILES = views/regfile/fakeregfile_64x64.v views/regfile/fakeregfile_32x46.v
OWN_MODELS = $(addprefix --model ,$(OWN_REGFILES))
OWN_CELLS = --cell-copies $(OWN_BUILD)/cells

# The latest stage of each level
# The checks take what the flow has built and fail on what is missing, so they never start the flow.
OWN_PORT_DEF = $(firstword $(wildcard $(addprefix $(OWN_PORT_BUILD)/,7_eco.def 6_route.def 5_cts.def 4_place.def)) \
	$(OWN_PORT_BUILD)/4_place.def)
OWN_PORT_NETLIST = $(OWN_PORT_DEF:.def=.v)
OWN_PORT_SYNTH = $(OWN_PORT_BUILD)/1_synth.v
OWN_TILE_DEF = $(firstword $(wildcard $(addprefix $(OWN_TILE_BUILD)/,7_eco.def 6_route.def 5_cts.def 4_place.def)) \
	$(OWN_TILE_BUILD)/4_place.def)
OWN_TILE_CLOCKS = $(if $(filter %/4_place.def,$(OWN_TILE_DEF)),ideal,propagated)
OWN_TILE_SPEF = $(firstword $(wildcard $(OWN_TILE_BUILD)/7_eco.spef $(OWN_TILE_BUILD)/6_route.spef))
OWN_LEFS = $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	views/lphy_quad/lphy_quad.lef $(OWN_PORT_BUILD)/views/arb_port.lef

# Run a check that must fail, and look for the line that names the fault
# $(1): name, $(2): command, $(3): the line that the log must hold
own_expect_fail = mkdir -p $(OWN_BUILD)/fail; \
	if $(2) > $(OWN_BUILD)/fail/$(1).log 2>&1; then cat $(OWN_BUILD)/fail/$(1).log; \
		echo "own: $(1): the check passed a bad input"; exit 1; fi; \
	tail -n 12 $(OWN_BUILD)/fail/$(1).log; \
	if ! grep -q "$(3)" $(OWN_BUILD)/fail/$(1).log; then echo "own: $(1): the check failed, but not on the fault"; exit 1; fi; \
	echo "own: $(1): the check rejects the bad input, as it must"

.PHONY: own-scan own-scan-port own-scan-tile own-xcheck own-xcheck-rtl own-xcheck-port own-vt own-macro-pins
.PHONY: own-flat-timing own-ir-sum
.PHONY: own-fail-tests own-fail-scan own-fail-xcheck own-fail-vt own-fail-macro-pins own-fail-flat-timing own-fail-ir-sum

# Shift a pattern through every chain
own-scan: own-scan-port own-scan-tile

own-scan-port:
	python3 scripts/scan_shift_sim.py --netlist $(OWN_PORT_NETLIST) $(OWN_MODELS) $(OWN_CELLS) --out $(OWN_BUILD)/scan/arb_port \
		--simulator "$(OWN_SIMULATOR)"

own-scan-tile:
	python3 scripts/scan_shift_sim.py --def $(OWN_TILE_DEF) $(addprefix --lef ,$(OWN_LEFS)) --block $(OWN_PORT_NETLIST) \
		$(OWN_MODELS) --model views/lphy_quad/lphy_quad.v $(OWN_CELLS) --out $(OWN_BUILD)/scan/arb_tile \
		--simulator "$(OWN_SIMULATOR)"

# Check that no control output is unknown after reset
# The simulator takes the design's defines, so the RTL runs at the LOOKAHEAD of the build.
own-xcheck: own-xcheck-rtl own-xcheck-port

own-xcheck-rtl:
	python3 scripts/x_after_reset.py --top arb_tile --rtl $(TILE_DESIGN) $(OWN_MODELS) $(OWN_CELLS) \
		--out $(OWN_BUILD)/xcheck/arb_tile_rtl --simulator "$(OWN_SIMULATOR)"

own-xcheck-port:
	python3 scripts/x_after_reset.py --top arb_port --netlist $(OWN_PORT_SYNTH) $(OWN_MODELS) $(OWN_CELLS) \
		--out $(OWN_BUILD)/xcheck/arb_port_synth --simulator "$(OWN_SIMULATOR)"

# Count the SLVT share of each level and of the tile
own-vt:
	python3 scripts/vt_share.py --top $(OWN_PORT_DEF)
	python3 scripts/vt_share.py --top $(OWN_TILE_DEF) --block arb_port=$(OWN_PORT_DEF)

# Time the macro's pins by its data sheet
own-macro-pins:
	python3 scripts/check_macro_pins.py --def $(OWN_TILE_DEF) --clocks $(OWN_TILE_CLOCKS) \
		$(addprefix --spef ,$(OWN_TILE_SPEF)) --block-views $(OWN_PORT_BUILD)/views --out $(OWN_BUILD)/macro_pins

# Time the tile flat, with both levels' parasitics, in all four placements
OWN_SIGNOFF ?= $(SIGNOFF_OUT)
OWN_PORT_RUN = $(OWN_SIGNOFF)/$(PORT_LEVEL)
OWN_TILE_RUN = $(OWN_SIGNOFF)/$(TILE_LEVEL)
OWN_FLAT ?= build/flat
OWN_FLAT_THREADS ?= 4
OWN_PORT_SPEF = $(OWN_PORT_DEF:.def=.spef)
OWN_FLAT_TILE_SPEF = $(OWN_TILE_DEF:.def=.spef)
OWN_FLAT_LIBS = $(OWN_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(OWN_PLATFORM)/lib/NLDM/fakeregfile_32x46.lib \
	views/lphy_quad/lphy_quad_{corner}.lib
own_flat_timing = python3 scripts/flat_timing.py --port-netlist $(OWN_PORT_NETLIST) --port-spef $(OWN_PORT_SPEF) \
	--tile-def $(OWN_TILE_DEF) --tile-spef $(OWN_FLAT_TILE_SPEF) --tile-stamp $(OWN_TILE_BUILD)/stamps/route.sha \
	--port-lef $(OWN_PORT_BUILD)/views/arb_port.lef $(addprefix --lef ,$(OWN_LEFS)) \
	--sdc constraints/arb_tile.func.sdc --platform $(OWN_PLATFORM) $(addprefix --macro-lib ,$(OWN_FLAT_LIBS)) \
	--signoff-port $(OWN_PORT_RUN) --signoff-tile $(OWN_TILE_RUN) --threads $(OWN_FLAT_THREADS)

own-flat-timing:
	$(own_flat_timing) --out $(OWN_FLAT)

# Sum the static drop of both levels from their sign-off runs
own_ir_sum = python3 scripts/ir_drop_sum.py

# The top's share is the flow's analysis at the worst landing, from make tile-drop.
own_ir_sum_grid = --grid $(1)/grid_drop.csv --grid-power-mw $(shell cat $(1)/port_power_mw 2>/dev/null)

own-ir-sum: tile-drop
	$(own_ir_sum) --port-run $(OWN_PORT_RUN) --tile-run $(OWN_TILE_RUN) $(call own_ir_sum_grid,$(TILE_DROP))

# Run each check on an input made bad on purpose
own-fail-tests: own-fail-scan own-fail-xcheck own-fail-vt own-fail-macro-pins own-fail-flat-timing own-fail-ir-sum

# A chain cut in the middle fails the trace, and a clock gate with its test enable tied low fails the shift.
# The gate clocks flops of more than one chain, and the shift fails in whichever one its enable blocks first.
own-fail-scan:
	@for damage in cut gate; do \
		python3 scripts/scan_shift_sim.py --netlist $(OWN_PORT_NETLIST) $(OWN_MODELS) $(OWN_CELLS) --out $(OWN_BUILD)/fail/scan_$$damage \
			--damage $$damage --damage-chain 3 --damaged $(OWN_BUILD)/fail/scan_$$damage/arb_port_$$damage.v || exit 1; \
	done
	@$(call own_expect_fail,scan_cut,python3 scripts/scan_shift_sim.py --netlist $(OWN_BUILD)/fail/scan_cut/arb_port_cut.v \
		$(OWN_MODELS) $(OWN_CELLS) --out $(OWN_BUILD)/fail/scan_cut --simulator "$(OWN_SIMULATOR)",fault: chain 3 is cut after)
	@$(call own_expect_fail,scan_gate,python3 scripts/scan_shift_sim.py --netlist $(OWN_BUILD)/fail/scan_gate/arb_port_gate.v \
		$(OWN_MODELS) $(OWN_CELLS) --out $(OWN_BUILD)/fail/scan_gate --simulator "$(OWN_SIMULATOR)",^ *[0-9]* .*FAIL: [0-9]* bits wrong)

# The tile's RTL with the reset of the port enable bits of CTRL taken out
own-fail-xcheck:
	@rm -rf $(OWN_BUILD)/fail/xcheck_rtl; mkdir -p $(OWN_BUILD)/fail/xcheck_rtl
	@cp -r rtl $(OWN_BUILD)/fail/xcheck_rtl/
	@sed -i '/cfg_enable\[p\] <= 1.b1;/d' $(OWN_BUILD)/fail/xcheck_rtl/rtl/tile/tile_regs.sv
	@if cmp -s rtl/tile/tile_regs.sv $(OWN_BUILD)/fail/xcheck_rtl/rtl/tile/tile_regs.sv; then \
		echo "own: xcheck: the reset of cfg_enable was not found in tile_regs.sv"; exit 1; fi
	@$(call own_expect_fail,xcheck_rtl,python3 scripts/x_after_reset.py --top arb_tile --rtl $(TILE_DESIGN) \
		--rtl-root $(OWN_BUILD)/fail/xcheck_rtl $(OWN_MODELS) $(OWN_CELLS) --out $(OWN_BUILD)/fail/xcheck_rtl/run \
		--simulator "$(OWN_SIMULATOR)",xcheck: unknown ahb_hrdata)

# The partition with every INVx1, XOR2x2 and AO32x1 made SLVT, about 39% of its cells
own-fail-vt:
	@mkdir -p $(OWN_BUILD)/fail
	@sed -E 's/^( *(INVx1|XOR2x2|AO32x1))_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(OWN_PORT_NETLIST) > $(OWN_BUILD)/fail/vt_over.v
	@$(call own_expect_fail,vt,python3 scripts/vt_share.py --top $(OWN_BUILD)/fail/vt_over.v,SLVT share above 28% in arb_port)

# The tile with the driver of the macro's tx0_valid moved to the die's far corner, then the placed
# tile, which has had no hold repair, against outputs that change at the clk pin at FF
own-fail-macro-pins:
	@python3 scripts/check_macro_pins.py --def $(OWN_TILE_DEF) --clocks $(OWN_TILE_CLOCKS) --out $(OWN_BUILD)/fail/macro_pins \
		--move-driver tx0_valid --moved $(OWN_BUILD)/fail/macro_pins/moved.def
	@$(call own_expect_fail,macro_pins,python3 scripts/check_macro_pins.py --def $(OWN_BUILD)/fail/macro_pins/moved.def \
		--clocks $(OWN_TILE_CLOCKS) --out $(OWN_BUILD)/fail/macro_pins,fault: tx0_valid: setup slack)
	@$(call own_expect_fail,macro_pins_placed,python3 scripts/check_macro_pins.py --def $(OWN_TILE_BUILD)/4_place.def \
		--clocks ideal --out $(OWN_BUILD)/fail/macro_pins_placed,fault: tx0_ready: hold slack -[0-9.]* ps at FF)

# The tile timed flat without the SPEF of u_port2, then with that of u_port1 cut after its first 15,000 nets
own-fail-flat-timing:
	@$(call own_expect_fail,flat_missing,$(own_flat_timing) --instance-spef u_port2=$(OWN_BUILD)/fail/flat/none.spef \
		--out $(OWN_BUILD)/fail/flat/missing,fault: missing SPEF of u_port2)
	@mkdir -p $(OWN_BUILD)/fail/flat
	@awk '/^\*D_NET/ { nets++ } nets <= 15000' $(OWN_PORT_SPEF) > $(OWN_BUILD)/fail/flat/arb_port_cut.spef
	@$(call own_expect_fail,flat_cut,$(own_flat_timing) --instance-spef u_port1=$(OWN_BUILD)/fail/flat/arb_port_cut.spef \
		--corners ss --out $(OWN_BUILD)/fail/flat/cut,fault: [0-9]* drivers lack parasitics)

# The partition's VSS results with a voltage missing from row 1000, the tile's VDD results with
# 150 mV of drop at the macro's supply node, and the grid with one VDD landing row of u_port3
# fed only from the strap's ends
OWN_IR_FAIL = $(OWN_BUILD)/fail/ir_sum
own-fail-ir-sum: tile-drop-weak
	@rm -rf $(OWN_IR_FAIL); mkdir -p $(OWN_IR_FAIL)/row/arb_port/ir $(OWN_IR_FAIL)/pin/arb_tile/ir
	@for file in VDD.log VSS.log VDD.voltage.csv; do ln -s $(abspath $(OWN_PORT_RUN)/ir/$$file) $(OWN_IR_FAIL)/row/arb_port/ir/; done
	@ln -s $(abspath $(OWN_PORT_RUN)/report.json) $(OWN_IR_FAIL)/row/arb_port/
	@sed '1000s/,[^,]*$$/,/' $(OWN_PORT_RUN)/ir/VSS.voltage.csv > $(OWN_IR_FAIL)/row/arb_port/ir/VSS.voltage.csv
	@$(call own_expect_fail,ir_sum_row,$(own_ir_sum) --port-run $(OWN_IR_FAIL)/row/arb_port \
		--tile-run $(OWN_TILE_RUN) $(call own_ir_sum_grid,$(TILE_DROP)),VSS.voltage.csv line 1000 is not understood)
	@for file in VDD.log VSS.log VSS.voltage.csv; do ln -s $(abspath $(OWN_TILE_RUN)/ir/$$file) $(OWN_IR_FAIL)/pin/arb_tile/ir/; done
	@sed -E 's/^(u_lphy,VDD,[^,]*,[^,]*,[^,]*),.*/\1,0.550000/' $(OWN_TILE_RUN)/ir/VDD.voltage.csv > $(OWN_IR_FAIL)/pin/arb_tile/ir/VDD.voltage.csv
	@$(call own_expect_fail,ir_sum_pin,$(own_ir_sum) --port-run $(OWN_PORT_RUN) \
		--tile-run $(OWN_IR_FAIL)/pin/arb_tile $(call own_ir_sum_grid,$(TILE_DROP)),FAIL: VDD at the macro pins)
	@$(call own_expect_fail,ir_sum_weak,$(own_ir_sum) --port-run $(OWN_PORT_RUN) \
		--tile-run $(OWN_TILE_RUN) $(call own_ir_sum_grid,$(TILE_DROP)_weak/grid),FAIL: VDD at the partition cell .u_port3/)
