# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = ss tt ff
HANDOFF_PORT = $(HANDOFF)/arb_port
HANDOFF_TILE = $(HANDOFF)/arb_tile
HANDOFF_LPHY = $(HANDOFF)/lphy_quad
HANDOFF_REGFILE = $(HANDOFF)/regfile
HANDOFF_REGFILES = fakeregfile_64x64 fakeregfile_32x46

# Last stage of each level, from which its GDS is merged, and the views written with it
HANDOFF_PORT_STAGE ?= $(PORT_BUILD)/6_route
HANDOFF_TILE_STAGE ?= $(TILE_BUILD)/7_eco
HANDOFF_PORT_VIEWS ?= $(PORT_VIEWS)
HANDOFF_TILE_GDS ?= $(TILE_GDS)

# Copies of views that the flow has already written
# $(1): file in the hand-off folder, $(2): source
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
HANDOFF_COPIES = \
	$(HANDOFF_PORT)/arb_port.gds=$(HANDOFF_PORT_VIEWS)/arb_port.gds \
	$(HANDOFF_PORT)/arb_port.lef=$(HANDOFF_PORT_VIEWS)/arb_port.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT)/arb_port_$(corner).lib=$(HANDOFF_PORT_VIEWS)/arb_port_$(corner).lib) \
	$(HANDOFF_TILE)/arb_tile.gds=$(HANDOFF_TILE_GDS) \
	$(foreach view,$(TILE_LPHY_VIEWS),$(HANDOFF_LPHY)/$(notdir $(view))=$(view)) \
	$(foreach model,$(HANDOFF_REGFILES),$(HANDOFF_REGFILE)/$(model).v=views/regfile/$(model).v)
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst =, ,$(pair))),$(lastword $(subst =, ,$(pair))))))

# Constraints with the configuration's core period written in, so that they read without the flow's environment
HANDOFF_SDC = $(foreach level,arb_port arb_tile,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level).$(mode).sdc))
$(HANDOFF_SDC): $(HANDOFF)/%.sdc: scripts/resolve_period.py $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT)
	@mkdir -p $(@D)
	python3 scripts/resolve_period.py --period-ns $(CORE_PERIOD_NS) constraints/$(notdir $*).sdc $@

# Netlist and parasitics of the routed partition, which its route writes beside the DEF
$(HANDOFF_PORT)/arb_port.v: $(HANDOFF_PORT_STAGE).def
	@mkdir -p $(@D)
	cp $(HANDOFF_PORT_STAGE).v $@
$(HANDOFF_PORT)/arb_port.spef: $(HANDOFF_PORT_STAGE).def
	@mkdir -p $(@D)
	cp $(HANDOFF_PORT_STAGE).spef $@
$(HANDOFF_TILE)/arb_tile.spef: $(HANDOFF_TILE_STAGE).def
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE_STAGE).spef $@

# Port budgets of the partition, from the constraints that it is closed against
$(HANDOFF_PORT)/arb_port_budgets.csv: scripts/port_budgets.py $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT)
	@mkdir -p $(@D)
	python3 scripts/port_budgets.py --out $@ func=$(PORT_SDC_FUNC) shift=$(PORT_SDC_SHIFT)

# Run a step with its log in the work folder, and show the end of the log when it fails
# $(1): log name, $(2): command
handoff_run = mkdir -p $(HANDOFF_LOGS); echo "handoff: $(1)"; \
	$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/$(1).log; rm -f $@; \
	echo "handoff: $(1) failed, log in $(HANDOFF_LOGS)/$(1).log"; exit 1; }

# Abstract, netlist and timing views of the tile, one corner in each session
$(HANDOFF_WORK)/arb_tile.abstract.sdc: $(TILE_SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
# The supply pins are cut to the pads of the bump array and the macro's field, where the tile's
# analysis is fed.
$(HANDOFF_TILE)/arb_tile.lef $(HANDOFF_TILE)/arb_tile.v &: $(HANDOFF_TILE_STAGE).def flow/arb_tile/abstract.tcl \
		signoff/arb_tile.sources.toml scripts/abstract_supply_pins.py
	@$(call handoff_run,tile_abstract,TILE_STAGE_IN=$(HANDOFF_TILE_STAGE).odb TILE_VIEW_DIR=$(HANDOFF_TILE) \
		$(TILE_LAYOUT) flow/arb_tile/abstract.tcl)
	@mv $(HANDOFF_TILE)/arb_tile.lef $(HANDOFF_WORK)/arb_tile_straps.lef
	python3 scripts/abstract_supply_pins.py $(HANDOFF_WORK)/arb_tile_straps.lef --sources signoff/arb_tile.sources.toml \
		--layer M9 --join 1.6 --height 1.6 --out $(HANDOFF_TILE)/arb_tile.lef
$(HANDOFF_TILE)/arb_tile_%.lib: $(HANDOFF_TILE_STAGE).def flow/arb_tile/abstract.tcl $(HANDOFF_WORK)/arb_tile.abstract.sdc \
		$(TILE_LPHY)/lphy_quad_%.lib $(HANDOFF_PORT_VIEWS)/arb_port_%.lib
	@$(call handoff_run,tile_timing_$*,TILE_STAGE_IN=$(HANDOFF_TILE_STAGE).odb TILE_VIEW=$* TILE_VIEW_DIR=$(HANDOFF_TILE) \
		TILE_ABSTRACT_SDC=$(HANDOFF_WORK)/arb_tile.abstract.sdc $(TILE_LAYOUT) flow/arb_tile/abstract.tcl)
	@grep -h "^\[WARNING" $(HANDOFF_LOGS)/tile_timing_$*.log | sort | uniq -c

# Title and opening of each configuration's notes
# HANDOFF_NOTES_OPTIONS can add to them or replace them, as an ECO's hand-off does.
HANDOFF_CONFIGURATION ?= released
HANDOFF_NOTES_OPTIONS ?=
handoff_notes_released =
handoff_notes_fast = --title "Bandama-ARB hand-off views, 1.125 GHz grade" --about "These are the views of the \
	1.125 GHz grade, the function of LOOKAHEAD 5 with core_clk at 888.889 ps. The constraints have that period written in."

HANDOFF_FILES = $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(pair)))) $(HANDOFF_SDC) \
	$(HANDOFF_PORT)/arb_port.v $(HANDOFF_PORT)/arb_port.spef $(HANDOFF_PORT)/arb_port_budgets.csv \
	$(HANDOFF_TILE)/arb_tile.lef $(HANDOFF_TILE)/arb_tile.v $(HANDOFF_TILE)/arb_tile.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/arb_tile_$(corner).lib)

# Views that each read-back session takes
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(HANDOFF_TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123 INVBUF_$(vt)_SS_nldm_220122 \
	AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib*)))
HANDOFF_PORT_NETLIST_VIEWS = READ_TOP=arb_port READ_MODE=netlist READ_NETLIST=$(HANDOFF_PORT)/arb_port.v \
	READ_SPEF=$(HANDOFF_PORT)/arb_port.spef READ_LEFS="$(PORT_LEFS)" READ_LIBS="$(HANDOFF_SS_LIBS) $(PORT_MACRO_LIBS)"
HANDOFF_TILE_NETLIST_VIEWS = READ_TOP=arb_tile READ_MODE=netlist READ_NETLIST=$(HANDOFF_TILE)/arb_tile.v \
	READ_SPEF=$(HANDOFF_TILE)/arb_tile.spef \
	READ_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_LPHY)/lphy_quad.lef $(HANDOFF_PORT)/arb_port.lef" \
	READ_LIBS="$(HANDOFF_SS_LIBS) $(HANDOFF_LPHY)/lphy_quad_ss.lib $(HANDOFF_PORT)/arb_port_ss.lib"
handoff_abstract_views = READ_TOP=$(2) READ_MODE=abstract READ_CORNERS="$(HANDOFF_CORNERS)" \
	READ_LEFS="$(HANDOFF_TECH_LEF) $(1)/$(2).lef" READ_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)"
HANDOFF_OPENROAD = env -u CORE_PERIOD_NS READ_WORK=$(HANDOFF_WORK) openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/read_back_views.tcl
handoff_gds = klayout -zz -r scripts/read_back_gds.py -rd gds=$(1)/$(2).gds -rd top=$(2) -rd empty="$(3)" \
	-rd size="$$(awk '/^  SIZE/ { print $$2, $$4; exit }' $(1)/$(2).lef)"

# Read one view back in a fresh session
# The session fails on its own checks, and the log on any error or warning but these, which every clean
# reading shows: the platform's timing groups from output pins, tap, fill and decap cells without Liberty,
# and the tile's bound on the macro's asynchronous lane reset, which has no timing check to end on.
HANDOFF_HARMLESS = STA-1212\] $(PLATFORM_DIR)/lib/|ORD-2011\] LEF master (FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_S?[RL] has no liberty cell|STA-1551\] [^ ]*arb_tile\.(func|shift)\.sdc line [0-9]+, 'u_lphy/lane_rst_n' is not a valid endpoint
# $(1): log name, $(2): command
handoff_read = mkdir -p $(HANDOFF_LOGS); echo "handoff: reading $(1)"; log=$(HANDOFF_LOGS)/$(1).log; \
	if ! READ_VIEW=$(1) $(2) > $$log 2>&1; then grep -v "^readback:" $$log | tail -n 20; grep -h "^readback:" $$log; \
		echo "handoff: $(1) did not load, log in $$log"; exit 1; fi; \
	grep -h "^readback:" $$log; \
	if grep -E '\[ERROR|^Error|%Error|%Warning|\[WARNING' $$log | grep -v -E "$(HANDOFF_HARMLESS)" > $$log.unexpected; then \
		cat $$log.unexpected; echo "handoff: $(1) loaded with the errors or warnings above, log in $$log"; exit 1; fi

.PHONY: handoff handoff-views handoff-read handoff-fails
handoff: handoff-views

handoff-views: handoff-read
	@python3 scripts/handoff_notes.py --folder $(HANDOFF) --doc doc/integration.rst --logs $(HANDOFF_LOGS) \
		$(handoff_notes_$(HANDOFF_CONFIGURATION)) $(HANDOFF_NOTES_OPTIONS)
	@echo "handoff: every view in $(HANDOFF) read back"

handoff-read: $(HANDOFF_FILES)
	@$(call handoff_read,port_func,$(HANDOFF_PORT_NETLIST_VIEWS) READ_SDC=$(HANDOFF_PORT)/arb_port.func.sdc $(HANDOFF_OPENROAD))
	@$(call handoff_read,port_shift,$(HANDOFF_PORT_NETLIST_VIEWS) READ_SDC=$(HANDOFF_PORT)/arb_port.shift.sdc $(HANDOFF_OPENROAD))
	@$(call handoff_read,port_abstract,$(call handoff_abstract_views,$(HANDOFF_PORT),arb_port) $(HANDOFF_OPENROAD))
	@$(call handoff_read,port_gds,$(call handoff_gds,$(HANDOFF_PORT),arb_port,fakeregfile_.*))
	@$(call handoff_read,tile_func,$(HANDOFF_TILE_NETLIST_VIEWS) READ_SDC=$(HANDOFF_TILE)/arb_tile.func.sdc $(HANDOFF_OPENROAD))
	@$(call handoff_read,tile_shift,$(HANDOFF_TILE_NETLIST_VIEWS) READ_SDC=$(HANDOFF_TILE)/arb_tile.shift.sdc $(HANDOFF_OPENROAD))
	@$(call handoff_read,tile_abstract,$(call handoff_abstract_views,$(HANDOFF_TILE),arb_tile) $(HANDOFF_OPENROAD))
	@$(call handoff_read,tile_gds,$(call handoff_gds,$(HANDOFF_TILE),arb_tile,lphy_quad fakeregfile_.*))
	@$(call handoff_read,lphy_abstract,$(call handoff_abstract_views,$(HANDOFF_LPHY),lphy_quad) $(HANDOFF_OPENROAD))
	@$(call handoff_read,lphy_stub,READ_TOP=lphy_quad READ_MODE=stub READ_NETLIST=$(HANDOFF_LPHY)/lphy_quad.v \
		READ_LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_LPHY)/lphy_quad.lef" $(HANDOFF_OPENROAD))
	@for model in $(HANDOFF_REGFILES); do \
		$(call handoff_read,$$model,verilator --lint-only -Wall --top-module $$model $(HANDOFF_REGFILE)/$$model.v) || exit 1; \
		echo "readback: $$model: the model passes lint" | tee -a $(HANDOFF_LOGS)/$$model.log; done

# The read-back must reject a LEF pin that the Liberty lacks, a net missing from the SPEF, a net
# that the SPEF has and the netlist lacks, a port that the constraints name and the design lacks,
# a GDS under another top or with an empty cell that is no black box, a stub without a port, a
# model that does not compile, a budget that the table cannot read, and constraints that still
# need the flow's core period
HANDOFF_EXPECT = $(HANDOFF_LOGS)/fails.log
handoff_expect_fail = if ( $(call handoff_read,$(1),$(2)) ) > $(HANDOFF_LOGS)/$(1).out 2>&1; then \
	cat $(HANDOFF_LOGS)/$(1).out; echo "handoff: the read-back passed $(1)"; exit 1; fi; \
	tail -n 3 $(HANDOFF_LOGS)/$(1).out; \
	grep -q -F "$(3)" $(HANDOFF_LOGS)/$(1).out || { echo "handoff: $(1) failed without saying: $(3)"; exit 1; }
handoff-fails: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/port $(HANDOFF_BAD)/lphy $(HANDOFF_LOGS)
	@cp $(HANDOFF_PORT)/arb_port_*.lib $(HANDOFF_BAD)/port/
	@sed 's/^  PIN scan_en$$/  PIN scan_enable/; s/^  END scan_en$$/  END scan_enable/' $(HANDOFF_PORT)/arb_port.lef \
		> $(HANDOFF_BAD)/port/arb_port.lef
	@$(call handoff_expect_fail,bad_port_lef_pin,$(call handoff_abstract_views,$(HANDOFF_BAD)/port,arb_port) $(HANDOFF_OPENROAD),arb_port_ss lacks the LEF pins scan_enable)
	@awk 'BEGIN { skip = 0 } /^\*D_NET \*3 / { skip = 1 } skip && /^\*END/ { skip = 0; next } !skip' $(HANDOFF_TILE)/arb_tile.spef \
		> $(HANDOFF_BAD)/arb_tile_missing.spef
	@$(call handoff_expect_fail,bad_tile_spef_missing,$(HANDOFF_TILE_NETLIST_VIEWS) READ_SPEF=$(HANDOFF_BAD)/arb_tile_missing.spef \
		READ_SDC=$(HANDOFF_TILE)/arb_tile.func.sdc $(HANDOFF_OPENROAD),SPEF leaves 1 loaded drivers unannotated)
	@cp $(HANDOFF_TILE)/arb_tile.spef $(HANDOFF_BAD)/arb_tile_extra.spef
	@printf '\n*D_NET no_such_net 0.001\n*CONN\n*I no_such_cell:A I\n*CAP\n1 no_such_cell:A 0.001\n*END\n' >> $(HANDOFF_BAD)/arb_tile_extra.spef
	@$(call handoff_expect_fail,bad_tile_spef_extra,$(HANDOFF_TILE_NETLIST_VIEWS) READ_SPEF=$(HANDOFF_BAD)/arb_tile_extra.spef \
		READ_SDC=$(HANDOFF_TILE)/arb_tile.func.sdc $(HANDOFF_OPENROAD),net no_such_net not found)
	@$(call handoff_expect_fail,bad_tile_sdc_period,$(HANDOFF_TILE_NETLIST_VIEWS) READ_SPEF=$(HANDOFF_TILE)/arb_tile.spef \
		READ_SDC=$(TILE_SDC_FUNC) $(HANDOFF_OPENROAD),CORE_PERIOD_NS)
	@if python3 scripts/resolve_period.py --period-ns $(CORE_PERIOD_NS) tests/cases/sdc_period_unresolved.sdc \
		$(HANDOFF_BAD)/unresolved.sdc > $(HANDOFF_LOGS)/bad_period.out 2>&1; then cat $(HANDOFF_LOGS)/bad_period.out; \
		echo "handoff: the period writer left the environment in the constraints"; exit 1; fi
	@cat $(HANDOFF_LOGS)/bad_period.out
	@cat $(HANDOFF_TILE)/arb_tile.func.sdc > $(HANDOFF_BAD)/arb_tile.func.sdc
	@echo 'set_load 10 [get_ports xb9_valid]' >> $(HANDOFF_BAD)/arb_tile.func.sdc
	@$(call handoff_expect_fail,bad_tile_sdc,$(HANDOFF_TILE_NETLIST_VIEWS) READ_SPEF=$(HANDOFF_TILE)/arb_tile.spef \
		READ_SDC=$(HANDOFF_BAD)/arb_tile.func.sdc $(HANDOFF_OPENROAD),1 names in the constraints match nothing)
	@$(call handoff_expect_fail,bad_gds_top,klayout -zz -r scripts/read_back_gds.py -rd gds=$(HANDOFF_PORT)/arb_port.gds \
		-rd top=arb_tile -rd empty="lphy_quad",top cells arb_port$(comma) not arb_tile alone)
	@$(call handoff_expect_fail,bad_gds_empty,klayout -zz -r scripts/read_back_gds.py -rd gds=$(HANDOFF_PORT)/arb_port.gds \
		-rd top=arb_port -rd empty=,cells fakeregfile_32x46$(comma) fakeregfile_64x64 are empty and are not black boxes)
	@sed '/ tx2_sof,$$/d' $(HANDOFF_LPHY)/lphy_quad.v > $(HANDOFF_BAD)/lphy/lphy_quad.v
	@$(call handoff_expect_fail,bad_lphy_stub,READ_TOP=lphy_quad READ_MODE=stub READ_NETLIST=$(HANDOFF_BAD)/lphy/lphy_quad.v \
		READ_LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_LPHY)/lphy_quad.lef" $(HANDOFF_OPENROAD),the stub lacks LEF pins tx2_sof)
	@sed 's/^endmodule/  wire broken = ;\nendmodule/' $(HANDOFF_REGFILE)/fakeregfile_32x46.v > $(HANDOFF_BAD)/fakeregfile_32x46.v
	@$(call handoff_expect_fail,bad_regfile_model,verilator --lint-only -Wall --top-module fakeregfile_32x46 \
		$(HANDOFF_BAD)/fakeregfile_32x46.v,%Error)
	@sed 's/^set_output_delay {\*}$$outside -max 460 $$crossbar_outputs/set_output_delay -max 460 $$crossbar_outputs -clock core_clk/' \
		$(PORT_SDC_FUNC) > $(HANDOFF_BAD)/arb_port.func.sdc
	@if python3 scripts/port_budgets.py --out $(HANDOFF_BAD)/budgets.csv func=$(HANDOFF_BAD)/arb_port.func.sdc \
		> $(HANDOFF_LOGS)/bad_budgets.out 2>&1; then cat $(HANDOFF_LOGS)/bad_budgets.out; echo "handoff: the budget table took an unread line"; exit 1; fi
	@cat $(HANDOFF_LOGS)/bad_budgets.out
	@grep -q "target not understood: set_output_delay -max 460 \$$crossbar_outputs -clock core_clk" $(HANDOFF_LOGS)/bad_budgets.out
	@echo "handoff: the read-back rejects every damaged view, as it must"
