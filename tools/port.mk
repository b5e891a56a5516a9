# Port partition arb_port

PORT_BUILD ?= build/arb_port
PORT_THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PORT_LEVEL ?= arb_port
PORT_DESIGN ?= designs/arb_port.json
PORT_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PORT_DESIGN)'))['files']))")
PORT_DEFINES := $(call design_defines,$(PORT_DESIGN))
PORT_SDC_FUNC = constraints/arb_port.func.sdc
PORT_SDC_SHIFT = constraints/arb_port.shift.sdc
PORT_STAGE_SETTINGS ?=
PORT_SETUP = flow/arb_port/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) $(PORT_STAGE_SETTINGS)
PORT_STAMPS = $(PORT_BUILD)/stamps
PORT_LOGS = $(PORT_BUILD)/logs
PORT_REAL = $(abspath $(shell readlink -m $(PORT_BUILD)))
comma = ,

PORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PORT_BUILD=$(PORT_BUILD) PORT_THREADS=$(PORT_THREADS) \
	PORT_RTL="$(PORT_RTL)" PORT_DEFINES="$(PORT_DEFINES)" PORT_SDC=$(PORT_SDC_FUNC) PORT_STAGE_SETTINGS=$(PORT_STAGE_SETTINGS)
PORT_SYNTH = $(PORT_ENV) gatesyn
PORT_LAYOUT = $(PORT_ENV) laypnr -threads $(PORT_THREADS) -no_splash -exit
PORT_PICTURE = $(PORT_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(PORT_THREADS) -exit

PORT_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))
PORT_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Run a step, keep its log, and show the end of the log when it fails
# A failed step removes its target, which it may have written before it failed.
# $(1): log name, $(2): command
port_run = mkdir -p $(PORT_LOGS) $(PORT_BUILD)/reports; echo "arb_port: $(1)"; \
	$(2) > $(PORT_LOGS)/$(1).log 2>&1 || { tail -n 40 $(PORT_LOGS)/$(1).log; rm -f $@; \
	echo "arb_port: $(1) failed, log in $(PORT_LOGS)/$(1).log"; exit 1; }

# Content stamps
# A stamp is rewritten only when the hashes of its inputs change, so a stage reruns
# when what it reads changes and not when a file is merely touched or rebuilt alike.
# Every stamp holds the core period that the constraints read, and the stamps of the steps
# that read the RTL also hold its defines.
# $(1): further lines of the stamp, as commands
port_stamp = mkdir -p $(@D); { sha256sum $(filter-out port-force,$^); echo "core period $(CORE_PERIOD_NS)"; $(1) } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "arb_port: inputs of $(basename $(@F)) changed"; fi
port_defines = $(foreach define,$(PORT_DEFINES),echo "define $(define)";)

.PHONY: port-force
port-force:

$(PORT_STAMPS)/synth.sha: $(PORT_RTL) tools/synth_arb_port.tcl $(PORT_SDC_FUNC) port-force
	@$(call port_stamp,$(port_defines))
$(PORT_STAMPS)/floorplan.sha: $(PORT_BUILD)/1_synth.v flow/arb_port/floorplan.tcl $(PORT_SETUP) $(PORT_SDC_FUNC) port-force
	@$(port_stamp)
$(PORT_STAMPS)/pdn.sha: $(PORT_BUILD)/2_floorplan.def flow/arb_port/pdn.tcl $(PORT_SETUP) port-force
	@$(port_stamp)
$(PORT_STAMPS)/place.sha: $(PORT_BUILD)/3_pdn.def flow/arb_port/place.tcl $(PORT_SETUP) $(PORT_SDC_FUNC) port-force
	@$(port_stamp)
$(PORT_STAMPS)/cts.sha: $(PORT_BUILD)/4_place.def flow/arb_port/cts.tcl $(PORT_SETUP) $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) port-force
	@$(port_stamp)
$(PORT_STAMPS)/route.sha: $(PORT_BUILD)/5_cts.def flow/arb_port/route.tcl $(PORT_SETUP) $(PORT_SDC_FUNC) port-force
	@$(port_stamp)
$(PORT_STAMPS)/eco.sha: $(PORT_BUILD)/6_route.def flow/arb_port/eco.tcl $(PORT_SETUP) $(PORT_SDC_FUNC) port-force
	@$(port_stamp)

# Synthesis
$(PORT_BUILD)/1_synth.v: $(PORT_STAMPS)/synth.sha
	@$(call port_run,1_synth,$(PORT_SYNTH) tools/synth_arb_port.tcl)
	@grep -h "FLOW-040\|^vt:\|^synth_arb_port: define" $(PORT_LOGS)/1_synth.log
	@mv $@.tmp $@

# Layout stages, each from the database of the one before
$(PORT_BUILD)/2_floorplan.def: $(PORT_STAMPS)/floorplan.sha
	@$(call port_run,2_floorplan,$(PORT_LAYOUT) flow/arb_port/floorplan.tcl)
$(PORT_BUILD)/3_pdn.def: $(PORT_STAMPS)/pdn.sha
	@$(call port_run,3_pdn,$(PORT_LAYOUT) flow/arb_port/pdn.tcl)
$(PORT_BUILD)/4_place.def: $(PORT_STAMPS)/place.sha
	@$(call port_run,4_place,$(PORT_LAYOUT) flow/arb_port/place.tcl)
	@grep -h "^utilization:\|^worst slack\|^tns\|^vt:\|^scan \|^overflow:" $(PORT_LOGS)/4_place.log
$(PORT_BUILD)/5_cts.def: $(PORT_STAMPS)/cts.sha
	@$(call port_run,5_cts,$(PORT_LAYOUT) flow/arb_port/cts.tcl)
$(PORT_BUILD)/6_route.def: $(PORT_STAMPS)/route.sha
	@$(call port_run,6_route,$(PORT_LAYOUT) flow/arb_port/route.tcl)
$(PORT_BUILD)/7_eco.def: $(PORT_STAMPS)/eco.sha
	@$(call port_run,7_eco,$(PORT_LAYOUT) flow/arb_port/eco.tcl)

.PHONY: port-synth port-floorplan port-pdn port-place port-cts port-route port-eco
port-synth: $(PORT_BUILD)/1_synth.v
port-floorplan: $(PORT_BUILD)/2_floorplan.def
port-pdn: $(PORT_BUILD)/3_pdn.def
port-place: $(PORT_BUILD)/4_place.def
port-cts: $(PORT_BUILD)/5_cts.def
port-route: $(PORT_BUILD)/6_route.def
port-eco: $(PORT_BUILD)/7_eco.def

# Pictures of the placed partition
.PHONY: port-pictures
port-pictures: $(PORT_BUILD)/4_place.def
	@$(call port_run,pictures,$(PORT_PICTURE) flow/arb_port/pictures.tcl)
	@ls $(PORT_BUILD)/reports/*.png

# Picture of the routed partition for the documents
PORT_LAYOUT_PICTURE ?= doc/images/arb_port_layout.png
$(PORT_LAYOUT_PICTURE): $(PORT_BUILD)/6_route.def flow/arb_port/layout_picture.tcl flow/lib/marks.tcl
	@mkdir -p $(@D)
	@$(call port_run,layout_picture,PORT_PICTURE_FILE=$(abspath $@) $(PORT_PICTURE) flow/arb_port/layout_picture.tcl)
.PHONY: port-layout-picture
port-layout-picture: $(PORT_LAYOUT_PICTURE)

# Floorplan and scan targets of the placed partition
.PHONY: port-check-floorplan port-check-floorplan-fails
port-check-floorplan: $(PORT_BUILD)/4_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(PORT_BUILD)/4_place.def

# The check must reject a crossbar pin on the east edge, and a width or pin that puts the MY copy off the M5 tracks
port_check_fails = if PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --only $(2) --def tests/cases/$(1).def \
	> $(PORT_LOGS)/check_$(1).log; then cat $(PORT_LOGS)/check_$(1).log; echo "arb_port: the floorplan check passed $(1)"; exit 1; fi; \
	cat $(PORT_LOGS)/check_$(1).log
port-check-floorplan-fails:
	@mkdir -p $(PORT_LOGS)
	@$(call port_check_fails,floorplan_pin_wrong_side,pins)
	@grep -q "pin xb_valid is on the east side, not north" $(PORT_LOGS)/check_floorplan_pin_wrong_side.log
	@$(call port_check_fails,floorplan_mirror_off_track,grid$(comma)pins)
	@grep -q "die width 121.824 um is not 0.432 n + 0.216 um" $(PORT_LOGS)/check_floorplan_mirror_off_track.log
	@grep -q "pin xb_valid on the north or south edge is on M3, not M5 alone" $(PORT_LOGS)/check_floorplan_mirror_off_track.log
	@grep -q "pin core_clk at x = 60.924 um lands off the M5 tracks in an MY copy" $(PORT_LOGS)/check_floorplan_mirror_off_track.log
	@echo "arb_port: the floorplan check rejects the wrong side, the old width and an M3 pin, as it must"

# Equivalence of the placed netlist with the RTL, scan held off
# The checker refuses linked paths and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down.
PORT_EQ = $(PORT_REAL)/eqcheck
$(PORT_STAMPS)/eqcheck.sha: $(PORT_BUILD)/4_place.def $(PORT_RTL) tools/eqcheck_arb_port.yaml tools/eqcheck_arb_port.py port-force
	@$(call port_stamp,$(port_defines))
$(PORT_BUILD)/eqcheck/report.json: $(PORT_STAMPS)/eqcheck.sha
	@rm -rf $(PORT_EQ); mkdir -p $(PORT_EQ)/in
	@$(call port_run,eqcheck_ref,gatesyn ref --top arb_port $(addprefix --lib ,$(PORT_SS_LIBS) $(PORT_MACRO_LIBS)) \
		$(addprefix -D ,$(PORT_DEFINES)) --remove-port scan_out -o $(PORT_EQ)/in/ref.v $(PORT_RTL))
	@cp -r $(PORT_REAL)/synth_stages $(PORT_EQ)/in/stages
	@python3 tools/eqcheck_arb_port.py --netlist $(PORT_BUILD)/4_place.v --folder $(PORT_EQ) \
		--job tools/eqcheck_arb_port.yaml --threads $(PORT_THREADS) $(addprefix --lib ,$(PORT_SS_LIBS) $(PORT_MACRO_LIBS)) \
		|| { rm -f $@; exit 1; }
.PHONY: port-eqcheck
port-eqcheck: $(PORT_BUILD)/eqcheck/report.json

# Abstract for the top, one corner in each session
PORT_VIEWS = $(PORT_BUILD)/views
$(PORT_VIEWS)/arb_port.abstract.sdc: $(PORT_SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(PORT_VIEWS)/arb_port_straps.lef: $(PORT_BUILD)/6_route.def flow/arb_port/abstract.tcl $(PORT_VIEWS)/arb_port.abstract.sdc
	@$(call port_run,abstract_lef,$(PORT_LAYOUT) flow/arb_port/abstract.tcl)

# The supply pins are short M5 shapes at the feed points of the partition's own analysis, so that
# the top's analysis ends where the partition's begins.
$(PORT_VIEWS)/arb_port.lef: $(PORT_VIEWS)/arb_port_straps.lef signoff/arb_port.sources.toml scripts/abstract_supply_pins.py
	python3 scripts/abstract_supply_pins.py $< --sources signoff/arb_port.sources.toml --out $@
$(PORT_VIEWS)/arb_port_%.lib: $(PORT_BUILD)/6_route.def flow/arb_port/abstract.tcl $(PORT_VIEWS)/arb_port.abstract.sdc
	@$(call port_run,abstract_$*,PORT_CORNER=$(shell echo $* | tr a-z A-Z) PORT_VIEW=$* $(PORT_LAYOUT) flow/arb_port/abstract.tcl)
.PHONY: port-abstract
port-abstract: $(PORT_VIEWS)/arb_port.lef $(PORT_VIEWS)/arb_port_ss.lib $(PORT_VIEWS)/arb_port_tt.lib $(PORT_VIEWS)/arb_port_ff.lib

# GDS of the routed partition, with the cells' layouts merged in by KLayout
# The platform has no layout of the register files, so their cells stay empty.
PORT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
PORT_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_MERGE = $(FLOW_HOME)/util/def2stream.py
$(PORT_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(PORT_LEFS) --reference-dir $(PORT_REAL)
$(PORT_VIEWS)/arb_port.gds: $(PORT_BUILD)/6_route.def $(PORT_BUILD)/klayout.lyt
	@mkdir -p $(@D)
	@$(call port_run,gds,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=arb_port -rd in_def=$(PORT_REAL)/6_route.def \
		-rd in_files="$(PORT_CELL_GDS)" -rd seal_file= -rd out_file=$(PORT_REAL)/views/arb_port.gds \
		-rd tech_file=$(PORT_REAL)/klayout.lyt -rd layer_map= -r $(PORT_MERGE))
	@grep -h "GDS_ALLOW_EMPTY\|ignored\|ERROR" $(PORT_LOGS)/gds.log | sort | uniq -c
.PHONY: port-gds
port-gds: $(PORT_VIEWS)/arb_port.gds

# Register-file Liberty for sign-off, with the power groups and leakage taken out
# The drop analysis takes each register file's power from the limits file alone, and the
# platform's files would add about 5.7 mW of clock-pin power to every instance.
PORT_MACRO_POWER = $(PORT_BUILD)/macro_power
PORT_MACRO_POWER_LIBS = $(addprefix $(PORT_MACRO_POWER)/,$(notdir $(PORT_MACRO_LIBS)))
$(PORT_MACRO_POWER_LIBS) &: $(PORT_MACRO_LIBS) scripts/strip_macro_power.py
	python3 scripts/strip_macro_power.py --out $(PORT_MACRO_POWER) $(PORT_MACRO_LIBS)
.PHONY: port-macro-power
port-macro-power: $(PORT_MACRO_POWER_LIBS)

# Sign-off's timing and layout groups on the routed partition, each in a folder of its own
PORT_SIGNOFF_CORES ?= 6
.PHONY: port-signoff-timing port-signoff-layout
port-signoff-timing: $(PORT_BUILD)/6_route.def $(PORT_VIEWS)/arb_port.gds $(PORT_MACRO_POWER_LIBS)
	signoff run $(SIGNOFF_VARS) signoff/$(PORT_LEVEL).toml --only timing --out $(SIGNOFF_OUT)/port_timing -j $(PORT_SIGNOFF_CORES)
port-signoff-layout: $(PORT_BUILD)/6_route.def $(PORT_VIEWS)/arb_port.gds $(PORT_MACRO_POWER_LIBS)
	signoff run $(SIGNOFF_VARS) signoff/$(PORT_LEVEL).toml --only layout --out $(SIGNOFF_OUT)/port_layout -j $(PORT_SIGNOFF_CORES)

# Sign-off's early checks on the placed database
.PHONY: port-early
port-early: $(PORT_BUILD)/4_place.def $(PORT_MACRO_POWER_LIBS)
	signoff run $(SIGNOFF_VARS) signoff/$(PORT_LEVEL).toml --early $(PORT_BUILD)/4_place.def

# Continuous integration: synthesis through global placement, then the proof and the early sign-off
.PHONY: ci-port-place ci-port
ci-port-place: port-place port-check-floorplan port-check-floorplan-fails
ci-port: ci-port-place port-eqcheck port-early
