# Credit-return ECO on the routed partition (release 1.2)

ECO_CRD_PORT = $(ECO_CRD_BUILD)/arb_port
ECO_CRD_DESIGN = $(ECO_CRD_SRC)/designs/arb_port.json
ECO_CRD_FLOW = $(ECO_CRD)/flow
ECO_CRD_LOGS = $(ECO_CRD_PORT)/logs
ECO_CRD_STAMPS = $(ECO_CRD_PORT)/stamps
ECO_CRD_START = $(ECO_CRD_BUILD)/start
ECO_CRD_THREADS ?= 6

# Content stamps, kept as the partition's flow keeps them
# A stamp is rewritten only when the hashes of its inputs change, so a stage reruns when what it
# reads changes, and not when a file is only touched or rebuilt alike.
# $(1): further lines of the stamp, as commands
eco_crd_stamp = mkdir -p $(@D); { sha256sum $(filter-out eco-crd-due-force,$^); $(1) } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: inputs of $(basename $(@F)) changed"; fi

.PHONY: eco-crd-due-force
eco-crd-due-force:

# Hash released files in a stamp without making them prerequisites, so that this make never rebuilds
# or touches the released partition, and stop where one is missing
# $(1): released files
eco_crd_released = sha256sum $(1) || { rm -f $@.new; echo "eco: a released file is missing"; exit 1; };

# Run a step, keep its log, and show the end of the log when it fails
# $(1): log name, $(2): command, $(3): outputs to remove when it fails
eco_crd_run = mkdir -p $(ECO_CRD_LOGS); echo "eco: $(1)"; $(2) > $(ECO_CRD_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_CRD_LOGS)/$(1).log; \
	rm -f $(3); echo "eco: $(1) failed, log in $(ECO_CRD_LOGS)/$(1).log"; exit 1; }

# Resynthesis of the patched copy with the released script and settings
# The copy is made again first, and synthesis reruns only when its hashes change.
.PHONY: eco-crd-due-synth
eco-crd-due-synth: eco-crd-due-src
	@$(MAKE) --no-print-directory PORT_DESIGN=$(ECO_CRD_DESIGN) PORT_BUILD=$(ECO_CRD_PORT) PORT_THREADS=$(ECO_CRD_THREADS) port-synth
	@grep -c "u_crd_return.due_class\[[0-8]\]" $(ECO_CRD_PORT)/1_synth.v | sed "s/^/eco: due_class registers named in the resynthesized netlist: /"

# Terms and pins of the patch, found by function in the released routed netlist
ECO_CRD_TERMS = $(ECO_CRD_PORT)/terms
ECO_CRD_FIND_LIBS = $(PORT_SS_LIBS) $(PORT_MACRO_LIBS)
ECO_CRD_FIND = python3 scripts/eco_find_terms.py --patched $(ECO_CRD_PORT)/1_synth.v $(addprefix --lib ,$(ECO_CRD_FIND_LIBS))
$(ECO_CRD_STAMPS)/terms.sha: $(ECO_CRD_PORT)/1_synth.v scripts/eco_find_terms.py $(ECO_CRD_FIND_LIBS) eco-crd-due-force
	@$(call eco_crd_stamp,$(call eco_crd_released,$(PORT_BUILD)/6_route.v))
$(ECO_CRD_TERMS)/terms.json $(ECO_CRD_TERMS)/timing_pins.txt &: $(ECO_CRD_STAMPS)/terms.sha
	@mkdir -p $(ECO_CRD_TERMS)
	@echo "eco: terms search"
	@$(ECO_CRD_FIND) --netlist $(PORT_BUILD)/6_route.v --out $(ECO_CRD_TERMS) > $(ECO_CRD_TERMS)/find.log 2>&1 \
		|| { tail -n 20 $(ECO_CRD_TERMS)/find.log; rm -f $(ECO_CRD_TERMS)/terms.json; exit 1; }
	@grep "^terms: proof\|^terms: class .*: \(raw\|exact\|rebuilt\).*proved\|^terms: class .*: holds gate\|^terms: PASS" \
		$(ECO_CRD_TERMS)/find.log

# Slack and arrival at the pick's pins and the holds gates' inputs in the released layout, at SS
ECO_CRD_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PORT_BUILD=$(ECO_CRD_PORT) PORT_THREADS=$(ECO_CRD_THREADS) PORT_SDC=$(PORT_SDC_FUNC)
ECO_CRD_LAYOUT = $(ECO_CRD_ENV) laypnr -threads $(ECO_CRD_THREADS) -no_splash -exit
$(ECO_CRD_STAMPS)/timing.sha: $(ECO_CRD_TERMS)/timing_pins.txt $(ECO_CRD_FLOW)/released_timing.tcl $(PORT_SETUP) $(PORT_SDC_FUNC) \
	eco-crd-due-force
	@$(call eco_crd_stamp,$(call eco_crd_released,$(PORT_BUILD)/6_route.odb $(PORT_BUILD)/6_route.spef))
$(ECO_CRD_TERMS)/released_timing.txt: $(ECO_CRD_STAMPS)/timing.sha
	@$(call eco_crd_run,released_timing,ECO_START_DB=$(PORT_BUILD)/6_route.odb ECO_START_SPEF=$(PORT_BUILD)/6_route.spef \
		ECO_TIMING_PINS=$(ECO_CRD_TERMS)/timing_pins.txt ECO_TIMING_OUT=$@ $(ECO_CRD_LAYOUT) $(ECO_CRD_FLOW)/released_timing.tcl,$@)
	@grep -h "^timing:" $(ECO_CRD_LOGS)/released_timing.log

# Patch plan from the search and the released timing, proved as emitted
# The request mux is folded into the holds gate's inputs where the released slack at the pick's pins is
# under 75 ps: the mux costs about 45 ps at SS, so such a group would end within 30 ps of failing.
ECO_CRD_FOLD_PS = 75
$(ECO_CRD_STAMPS)/plan.sha: $(ECO_CRD_TERMS)/terms.json $(ECO_CRD_TERMS)/released_timing.txt $(ECO_CRD_PORT)/1_synth.v \
	scripts/eco_find_terms.py $(ECO_CRD_FIND_LIBS) eco-crd-due-force
	@$(call eco_crd_stamp,$(call eco_crd_released,$(PORT_BUILD)/6_route.v) echo "fold below $(ECO_CRD_FOLD_PS) ps";)
$(ECO_CRD_TERMS)/eco_terms.tcl $(ECO_CRD_TERMS)/terms.rpt $(ECO_CRD_TERMS)/plan.json &: $(ECO_CRD_STAMPS)/plan.sha
	@echo "eco: patch plan"
	@$(ECO_CRD_FIND) --netlist $(PORT_BUILD)/6_route.v --out $(ECO_CRD_TERMS) --plan $(ECO_CRD_TERMS)/terms.json \
		--timing $(ECO_CRD_TERMS)/released_timing.txt --fold-below-ps $(ECO_CRD_FOLD_PS) > $(ECO_CRD_TERMS)/plan.log 2>&1 \
		|| { tail -n 20 $(ECO_CRD_TERMS)/plan.log; rm -f $(ECO_CRD_TERMS)/eco_terms.tcl; exit 1; }
	@grep "^terms: class .*released layout\|^terms: proof\|^patch:\|^goals:" $(ECO_CRD_TERMS)/plan.log
.PHONY: eco-crd-due-terms eco-crd-due-terms-fails
eco-crd-due-terms: $(ECO_CRD_TERMS)/eco_terms.tcl

# The finder must refuse a netlist whose gate of one class's term has another function
ECO_CRD_DAMAGED = $(ECO_CRD_PORT)/fail/terms
eco-crd-due-terms-fails: $(ECO_CRD_TERMS)/terms.json
	@mkdir -p $(ECO_CRD_DAMAGED)
	@$(ECO_CRD_FIND) --netlist $(PORT_BUILD)/6_route.v --out $(ECO_CRD_DAMAGED) --damage-class 3 \
		--terms $(ECO_CRD_TERMS)/terms.json --damaged $(ECO_CRD_DAMAGED)/6_route_damaged.v
	@if $(ECO_CRD_FIND) --netlist $(ECO_CRD_DAMAGED)/6_route_damaged.v --out $(ECO_CRD_DAMAGED) > $(ECO_CRD_DAMAGED)/find.log 2>&1; then \
		cat $(ECO_CRD_DAMAGED)/find.log; echo "eco: the finder passed a damaged netlist"; exit 1; fi
	@tail -n 2 $(ECO_CRD_DAMAGED)/find.log
	@grep -q "differs from the OR of the nine ready_next terms" $(ECO_CRD_DAMAGED)/find.log
	@echo "eco: the finder refuses the netlist with a damaged term, as it must"

# The proof of the emitted patch must refute a fold gated with the wrong polarity of due
ECO_CRD_BAD_PLAN = $(ECO_CRD_PORT)/fail/plan
.PHONY: eco-crd-due-plan-fails
eco-crd-due-plan-fails: $(ECO_CRD_TERMS)/eco_terms.tcl
	@mkdir -p $(ECO_CRD_BAD_PLAN)
	@if $(ECO_CRD_FIND) --netlist $(PORT_BUILD)/6_route.v --out $(ECO_CRD_BAD_PLAN) --plan $(ECO_CRD_TERMS)/terms.json \
		--timing $(ECO_CRD_TERMS)/released_timing.txt --fold-below-ps $(ECO_CRD_FOLD_PS) --damage-fold 4 \
		> $(ECO_CRD_BAD_PLAN)/plan.log 2>&1; then \
		tail -n 5 $(ECO_CRD_BAD_PLAN)/plan.log; echo "eco: the proof passed a patch gated with due"; exit 1; fi
	@grep "^terms: class 4: the folded\|^terms: proof\|^terms: ERROR" $(ECO_CRD_BAD_PLAN)/plan.log
	@grep -q "the proof of the patch as emitted is refuted" $(ECO_CRD_BAD_PLAN)/plan.log
	@echo "eco: the proof refutes the patch with a wrong fold, as it must"

# Layout edit: new cells in free sites, start cells locked, wires taken off the patch nets
ECO_CRD_EDITED = $(addprefix $(ECO_CRD_PORT)/,7_eco_edit.def 7_eco_edit.odb 7_eco_edit.v eco_patch_nets.txt \
	eco_new_cells.txt eco_removed_fill.txt)
$(ECO_CRD_STAMPS)/edit.sha: $(ECO_CRD_TERMS)/eco_terms.tcl $(ECO_CRD_FLOW)/edit.tcl $(PORT_SETUP) eco-crd-due-force
	@$(call eco_crd_stamp,$(call eco_crd_released,$(PORT_BUILD)/6_route.odb))
$(ECO_CRD_EDITED) &: $(ECO_CRD_STAMPS)/edit.sha
	@$(call eco_crd_run,7_eco_edit,ECO_START_DB=$(PORT_BUILD)/6_route.odb ECO_TERMS=$(ECO_CRD_TERMS)/eco_terms.tcl \
		$(ECO_CRD_LAYOUT) $(ECO_CRD_FLOW)/edit.tcl,$(ECO_CRD_EDITED))
	@grep -h "^eco:" $(ECO_CRD_LOGS)/7_eco_edit.log
.PHONY: eco-crd-due-edit
eco-crd-due-edit: $(ECO_CRD_PORT)/7_eco_edit.def

# Routing of the patch nets in a session of their own, the other nets held as special wiring
# A round that leaves violations names the held nets in them, and the next round routes those too.
ECO_CRD_ROUNDS = 4
ECO_CRD_ROUTED = $(addprefix $(ECO_CRD_PORT)/,7_eco_scratch.def eco_crossing_nets.txt eco_released_nets.txt)
$(ECO_CRD_STAMPS)/route.sha: $(addprefix $(ECO_CRD_PORT)/,7_eco_edit.def eco_patch_nets.txt eco_new_cells.txt) \
	$(ECO_CRD_FLOW)/route.tcl $(PORT_SETUP) eco-crd-due-force
	@$(call eco_crd_stamp,echo "rounds $(ECO_CRD_ROUNDS)";)
$(ECO_CRD_ROUTED) &: $(ECO_CRD_STAMPS)/route.sha
	@: > $(ECO_CRD_PORT)/eco_released_nets.txt; rm -f $(ECO_CRD_PORT)/eco_conflict_nets.txt; mkdir -p $(ECO_CRD_LOGS); \
	for round in $$(seq 1 $(ECO_CRD_ROUNDS)); do \
		echo "eco: 7_eco_route round $$round"; \
		if $(ECO_CRD_LAYOUT) $(ECO_CRD_FLOW)/route.tcl > $(ECO_CRD_LOGS)/7_eco_route.log 2>&1; then break; fi; \
		grep -h "^eco:\|^drc:\|ERROR" $(ECO_CRD_LOGS)/7_eco_route.log; \
		if ! grep -q . $(ECO_CRD_PORT)/eco_conflict_nets.txt 2>/dev/null || [ $$round = $(ECO_CRD_ROUNDS) ]; then \
			tail -n 20 $(ECO_CRD_LOGS)/7_eco_route.log; rm -f $(ECO_CRD_ROUTED); echo "eco: 7_eco_route failed"; exit 1; fi; \
		cat $(ECO_CRD_PORT)/eco_conflict_nets.txt >> $(ECO_CRD_PORT)/eco_released_nets.txt; \
	done
	@grep -h "^eco:\|^drc:" $(ECO_CRD_LOGS)/7_eco_route.log
.PHONY: eco-crd-due-route
eco-crd-due-route: $(ECO_CRD_PORT)/7_eco_scratch.def

# Final database: the patch wiring spliced in, fill, parasitics
ECO_CRD_NET_LISTS = $(addprefix $(ECO_CRD_PORT)/,eco_patch_nets.txt eco_crossing_nets.txt eco_released_nets.txt)
$(ECO_CRD_STAMPS)/splice.sha: $(ECO_CRD_PORT)/7_eco_scratch.def $(ECO_CRD_PORT)/7_eco_edit.def $(ECO_CRD_NET_LISTS) \
	$(ECO_CRD_FLOW)/splice_def.py eco-crd-due-force
	@$(eco_crd_stamp)
$(ECO_CRD_PORT)/7_eco_routed.def: $(ECO_CRD_STAMPS)/splice.sha
	python3 $(ECO_CRD_FLOW)/splice_def.py --patched $(ECO_CRD_PORT)/7_eco_edit.def --routed $(ECO_CRD_PORT)/7_eco_scratch.def \
		$(addprefix --nets ,$(ECO_CRD_NET_LISTS)) --out $@ || { rm -f $@; exit 1; }
ECO_CRD_FINAL = $(addprefix $(ECO_CRD_PORT)/,7_eco.def 7_eco.odb 7_eco.v 7_eco.spef)
$(ECO_CRD_STAMPS)/final.sha: $(ECO_CRD_PORT)/7_eco_routed.def $(ECO_CRD_FLOW)/final.tcl $(PORT_SETUP) $(PORT_SDC_FUNC) \
	eco-crd-due-force
	@$(eco_crd_stamp)
$(ECO_CRD_FINAL) &: $(ECO_CRD_STAMPS)/final.sha
	@$(call eco_crd_run,7_eco_final,$(ECO_CRD_LAYOUT) $(ECO_CRD_FLOW)/final.tcl,$(ECO_CRD_FINAL))
	@grep -h "^drc:\|^worst slack\|^tns\|^clock:\|^utilization:\|^eco:" $(ECO_CRD_LOGS)/7_eco_final.log
.PHONY: eco-crd-due-final
eco-crd-due-final: $(ECO_CRD_PORT)/7_eco.def

# Released routed layout as the frozen start, written by OpenROAD, which cannot read the flow's databases
$(ECO_CRD_STAMPS)/start.sha: $(ECO_CRD_FLOW)/start.tcl eco-crd-due-force
	@$(call eco_crd_stamp,$(call eco_crd_released,$(PORT_BUILD)/6_route.def))
$(ECO_CRD_START)/arb_port.odb: $(ECO_CRD_STAMPS)/start.sha
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) ECO_START_DEF=$(PORT_BUILD)/6_route.def ECO_START_ODB=$@ openroad -no_splash -threads 2 -exit \
		$(ECO_CRD_FLOW)/start.tcl > $(@D)/start.log 2>&1 || { tail -n 20 $(@D)/start.log; rm -f $@; exit 1; }
	@grep "^start:" $(@D)/start.log
.PHONY: eco-crd-due-start
eco-crd-due-start: $(ECO_CRD_START)/arb_port.odb

# Hand-off views of the patched partition, with the file names of the released ones
ECO_CRD_VIEWS = $(ECO_CRD_PORT)/views
$(ECO_CRD_STAMPS)/view_sdc.sha: $(PORT_SDC_FUNC) eco-crd-due-force
	@$(eco_crd_stamp)
$(ECO_CRD_VIEWS)/arb_port.abstract.sdc: $(ECO_CRD_STAMPS)/view_sdc.sha
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(PORT_SDC_FUNC) > $@
$(ECO_CRD_STAMPS)/view_straps.sha: $(ECO_CRD_PORT)/7_eco.odb $(ECO_CRD_FLOW)/abstract.tcl $(ECO_CRD_VIEWS)/arb_port.abstract.sdc \
	$(PORT_SETUP) eco-crd-due-force
	@$(eco_crd_stamp)
$(ECO_CRD_VIEWS)/arb_port_straps.lef: $(ECO_CRD_STAMPS)/view_straps.sha
	@$(call eco_crd_run,abstract_lef,$(ECO_CRD_LAYOUT) $(ECO_CRD_FLOW)/abstract.tcl,$@)
# The pins are written in the released abstract's order, which the database read from DEF does not keep, so
# that the abstract on which the frozen tile was routed and this one compare byte for byte.
$(ECO_CRD_STAMPS)/view_lef.sha: $(ECO_CRD_VIEWS)/arb_port_straps.lef signoff/arb_port.sources.toml scripts/abstract_supply_pins.py \
	eco-crd-due-force
	@$(call eco_crd_stamp,$(call eco_crd_released,$(PORT_VIEWS)/arb_port.lef))
$(ECO_CRD_VIEWS)/arb_port.lef: $(ECO_CRD_STAMPS)/view_lef.sha
	python3 scripts/abstract_supply_pins.py $(ECO_CRD_VIEWS)/arb_port_straps.lef --sources signoff/arb_port.sources.toml \
		--order-of $(PORT_VIEWS)/arb_port.lef --out $@ || { rm -f $@; exit 1; }
	@if cmp -s $@ $(PORT_VIEWS)/arb_port.lef; then echo "eco: the abstract equals the released one byte for byte"; \
		else echo "eco: the abstract differs from the released one"; fi
$(ECO_CRD_STAMPS)/view_lib_%.sha: $(ECO_CRD_PORT)/7_eco.odb $(ECO_CRD_PORT)/7_eco.spef $(ECO_CRD_FLOW)/abstract.tcl \
	$(ECO_CRD_VIEWS)/arb_port.abstract.sdc $(PORT_SETUP) eco-crd-due-force
	@$(eco_crd_stamp)
.PRECIOUS: $(ECO_CRD_STAMPS)/view_lib_%.sha
$(ECO_CRD_VIEWS)/arb_port_%.lib: $(ECO_CRD_STAMPS)/view_lib_%.sha
	@$(call eco_crd_run,abstract_$*,PORT_CORNER=$(shell echo $* | tr a-z A-Z) PORT_VIEW=$* $(ECO_CRD_LAYOUT) $(ECO_CRD_FLOW)/abstract.tcl,$@)

# GDS, merged as the released partition's, with LEF paths counted from the ECO's folder
ECO_CRD_REAL = $(abspath $(shell readlink -m $(ECO_CRD_PORT)))
$(ECO_CRD_STAMPS)/klayout.sha: $(PLATFORM_DIR)/KLayout/asap7.lyt eco-crd-due-force
	@$(call eco_crd_stamp,echo "lef $(PORT_LEFS)"; echo "reference $(ECO_CRD_REAL)";)
$(ECO_CRD_PORT)/klayout.lyt: $(ECO_CRD_STAMPS)/klayout.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
		--lef-files $(PORT_LEFS) --reference-dir $(ECO_CRD_REAL) || { rm -f $@; exit 1; }
$(ECO_CRD_STAMPS)/gds.sha: $(ECO_CRD_PORT)/7_eco.def $(ECO_CRD_PORT)/klayout.lyt $(PORT_CELL_GDS) $(PORT_MERGE) eco-crd-due-force
	@$(eco_crd_stamp)
$(ECO_CRD_VIEWS)/arb_port.gds: $(ECO_CRD_STAMPS)/gds.sha
	@mkdir -p $(@D)
	@$(call eco_crd_run,gds,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=arb_port -rd in_def=$(ECO_CRD_REAL)/7_eco.def \
		-rd in_files="$(PORT_CELL_GDS)" -rd seal_file= -rd out_file=$(ECO_CRD_REAL)/views/arb_port.gds \
		-rd tech_file=$(ECO_CRD_REAL)/klayout.lyt -rd layer_map= -r $(PORT_MERGE),$@)
	@grep -h "GDS_ALLOW_EMPTY\|ignored\|ERROR" $(ECO_CRD_LOGS)/gds.log | sort | uniq -c
.PHONY: eco-crd-due-views
eco-crd-due-views: $(ECO_CRD_VIEWS)/arb_port.lef $(ECO_CRD_VIEWS)/arb_port_ss.lib $(ECO_CRD_VIEWS)/arb_port_tt.lib \
	$(ECO_CRD_VIEWS)/arb_port_ff.lib $(ECO_CRD_VIEWS)/arb_port.gds

# Scan shift through the patched partition, which must trace the nine new registers
ECO_CRD_SCAN_REQUIRE = --require 'u_crd_return.due_class*'
ECO_CRD_SCAN = python3 scripts/scan_shift_sim.py $(OWN_MODELS) --cell-copies $(ECO_CRD_PORT)/cells --simulator "$(OWN_SIMULATOR)" \
	$(ECO_CRD_SCAN_REQUIRE)
$(ECO_CRD_STAMPS)/scan.sha: $(ECO_CRD_PORT)/7_eco.v scripts/scan_shift_sim.py $(OWN_REGFILES) eco-crd-due-force
	@$(call eco_crd_stamp,echo 'command $(ECO_CRD_SCAN)';)
$(ECO_CRD_PORT)/scan/report.txt: $(ECO_CRD_STAMPS)/scan.sha
	$(ECO_CRD_SCAN) --netlist $(ECO_CRD_PORT)/7_eco.v --out $(@D) || { rm -f $@; exit 1; }
.PHONY: eco-crd-due-scan eco-crd-due-scan-fails
eco-crd-due-scan: $(ECO_CRD_PORT)/scan/report.txt

# The released netlist has no such registers, so the same check must fail on it
eco-crd-due-scan-fails:
	@mkdir -p $(ECO_CRD_PORT)/fail/scan
	@if $(ECO_CRD_SCAN) --netlist $(PORT_BUILD)/6_route.v --out $(ECO_CRD_PORT)/fail/scan > $(ECO_CRD_PORT)/fail/scan.log 2>&1; then \
		cat $(ECO_CRD_PORT)/fail/scan.log; echo "eco: the scan check passed a netlist without the new registers"; exit 1; fi
	@grep "^fault:\|^scan: FAIL" $(ECO_CRD_PORT)/fail/scan.log
	@grep -q "required registers u_crd_return.due_class\*: none in the netlist" $(ECO_CRD_PORT)/fail/scan.log
	@echo "eco: the scan check refuses the released netlist, which lacks the new registers, as it must"

# Clock latency of the partition in the released and the new timing views
# The tile's tree is balanced to the released latency. A change of 5 ps is under half of the tile's worst
# flat hold slack at FF in release 1.1 (12.5 ps) and a sixth of the 30 ps port skew limit.
ECO_CRD_LATENCY = python3 scripts/compare_clock_latency.py --old $(PORT_VIEWS) --bound-ps 5
ECO_CRD_LIBS = $(foreach view,ss tt ff,$(ECO_CRD_VIEWS)/arb_port_$(view).lib)
$(ECO_CRD_STAMPS)/latency.sha: $(ECO_CRD_LIBS) scripts/compare_clock_latency.py eco-crd-due-force
	@$(call eco_crd_stamp,$(call eco_crd_released,$(foreach view,ss tt ff,$(PORT_VIEWS)/arb_port_$(view).lib)) \
		echo 'command $(ECO_CRD_LATENCY)';)
$(ECO_CRD_PORT)/latency/report.txt: $(ECO_CRD_STAMPS)/latency.sha
	@mkdir -p $(@D)
	@$(ECO_CRD_LATENCY) --new $(ECO_CRD_VIEWS) > $@.new || { cat $@.new; rm -f $@ $@.new; exit 1; }
	@mv $@.new $@; cat $@
.PHONY: eco-crd-due-latency eco-crd-due-latency-fails
eco-crd-due-latency: $(ECO_CRD_PORT)/latency/report.txt

# A new SS view with the clock-tree tables 12 ps later must fail
eco-crd-due-latency-fails: $(ECO_CRD_LIBS)
	@rm -rf $(ECO_CRD_PORT)/fail/latency; mkdir -p $(ECO_CRD_PORT)/fail/latency
	@$(ECO_CRD_LATENCY) --new $(ECO_CRD_VIEWS) --views ss --shift-ps 12 --shifted $(ECO_CRD_PORT)/fail/latency/arb_port_ss.lib
	@if $(ECO_CRD_LATENCY) --new $(ECO_CRD_PORT)/fail/latency --views ss > $(ECO_CRD_PORT)/fail/latency.log 2>&1; then \
		cat $(ECO_CRD_PORT)/fail/latency.log; echo "eco: the latency check passed a view 12 ps late"; exit 1; fi
	@grep "FAIL" $(ECO_CRD_PORT)/fail/latency.log
	@echo "eco: the latency check refuses the late view, as it must"

# The whole ECO from the released routed partition, and the failure tests of its own checks
.PHONY: eco-crd-due eco-crd-due-fails
eco-crd-due: eco-crd-due-synth eco-crd-due-terms eco-crd-due-start eco-crd-due-views eco-crd-due-scan eco-crd-due-latency
eco-crd-due-fails: eco-crd-due-terms-fails eco-crd-due-plan-fails eco-crd-due-scan-fails eco-crd-due-latency-fails
