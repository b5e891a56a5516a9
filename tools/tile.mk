# Tile top arb_tile

TILE_BUILD ?= build/arb_tile
TILE_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_LEVEL ?= arb_tile
TILE_DESIGN ?= design.json
TILE_DEFINES := $(call design_defines,$(TILE_DESIGN))
TILE_LPHY = views/lphy_quad
TILE_LPHY_VIEWS = $(TILE_LPHY)/lphy_quad.lef $(TILE_LPHY)/lphy_quad_ss.lib $(TILE_LPHY)/lphy_quad_tt.lib \
	$(TILE_LPHY)/lphy_quad_ff.lib $(TILE_LPHY)/lphy_quad.v
TILE_PORT_VIEWS ?= $(PORT_VIEWS)
TILE_PORT_LEF = $(TILE_PORT_VIEWS)/arb_port.lef
TILE_PORT_LIB = $(wildcard $(TILE_PORT_VIEWS)/arb_port_ss.lib)
TILE_SDC_FUNC = constraints/arb_tile.func.sdc
TILE_SDC_SHIFT = constraints/arb_tile.shift.sdc
TILE_STAGE_SETTINGS ?=
TILE_SETUP = flow/arb_tile/setup.tcl $(TILE_STAGE_SETTINGS)
TILE_SCAN = flow/arb_tile/scan.tcl flow/lib/scan.tcl flow/lib/regions.tcl flow/lib/spares.tcl
TILE_PORT_GDS = $(TILE_PORT_VIEWS)/arb_port.gds
TILE_STAMPS = $(TILE_BUILD)/stamps
TILE_LOGS = $(TILE_BUILD)/logs

# The partition is a black box: its Liberty once the abstract exists, else its own RTL declares it.
TILE_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
	$(if $(TILE_PORT_LIB),,$(sort $(wildcard rtl/port/*.sv)))

TILE_OUT = $(TILE_BUILD)
TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(TILE_OUT) TILE_THREADS=$(TILE_THREADS) \
	TILE_RTL="$(TILE_RTL)" TILE_DEFINES="$(TILE_DEFINES)" TILE_SDC=$(TILE_SDC_FUNC) TILE_LPHY_VIEWS=$(TILE_LPHY) \
	TILE_LPHY_LIB=$(TILE_LPHY)/lphy_quad_ss.lib TILE_LPHY_STUB=$(TILE_LPHY)/lphy_quad.v \
	TILE_PORT_VIEWS=$(TILE_PORT_VIEWS) TILE_PORT_LIB=$(TILE_PORT_LIB) TILE_STAGE_SETTINGS=$(TILE_STAGE_SETTINGS)
TILE_SYNTH = $(TILE_ENV) gatesyn
TILE_LAYOUT = $(TILE_ENV) laypnr -threads $(TILE_THREADS) -no_splash -exit
TILE_OPENROAD = $(TILE_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TILE_THREADS) -exit

# Run a step, keep its log, and show the end of the log when it fails
# $(1): log name, $(2): command
tile_run = mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports; echo "arb_tile: $(1)"; \
	$(2) > $(TILE_LOGS)/$(1).log 2>&1 || { tail -n 40 $(TILE_LOGS)/$(1).log; echo "arb_tile: $(1) failed, log in $(TILE_LOGS)/$(1).log"; exit 1; }

# Content stamps, rewritten only when the hashes of their inputs change
# The partition's views are hashed as read and never named as prerequisites, because they are
# targets of the partition's own make include, which would otherwise rebuild the partition.
# Every stamp holds the core period that the constraints read, and the synthesis stamps also
# hold the RTL's defines.
# $(1): further lines of the stamp, as commands
TILE_PORT_READ = $(wildcard $(TILE_PORT_LEF) $(TILE_PORT_VIEWS)/arb_port_*.lib)
tile_stamp = mkdir -p $(@D); { sha256sum $(filter-out tile-force,$^) $(TILE_PORT_READ); echo "core period $(CORE_PERIOD_NS)"; $(1) } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "arb_tile: inputs of $(basename $(@F)) changed"; fi
tile_defines = $(foreach define,$(TILE_DEFINES),echo "define $(define)";)

.PHONY: tile-force
tile-force:

# Views of the logical-PHY macro, generated and committed
$(TILE_LPHY_VIEWS) &: scripts/gen_lphy_views.py doc/interface.rst
	python3 scripts/gen_lphy_views.py

.PHONY: tile-views tile-views-check tile-views-check-fails tile-views-read
tile-views: $(TILE_LPHY_VIEWS)

# The views must agree with each other and with the interface's pin table
tile-views-check: $(TILE_LPHY_VIEWS)
	@mkdir -p $(TILE_LOGS)
	@python3 scripts/gen_lphy_views.py --check $(TILE_LPHY) > $(TILE_LOGS)/check_views.log; status=$$?; \
		cat $(TILE_LOGS)/check_views.log; exit $$status

# The check must reject a stub without a port, an arc off the data sheet, a pin off its track and
# an output of the FF view that changes later than 0 ps
tile-views-check-fails: $(TILE_LPHY_VIEWS)
	@rm -rf $(TILE_BUILD)/views_bad; mkdir -p $(TILE_BUILD)/views_bad $(TILE_LOGS)
	@cp $(TILE_LPHY_VIEWS) $(TILE_BUILD)/views_bad/
	@sed -i '/tx2_sof,/d' $(TILE_BUILD)/views_bad/lphy_quad.v
	@sed -i '0,/values ("110")/s//values ("270")/' $(TILE_BUILD)/views_bad/lphy_quad_tt.lib
	@sed -i '0,/RECT 48.000 23.744 48.032 24.000/s//RECT 48.010 23.744 48.042 24.000/' $(TILE_BUILD)/views_bad/lphy_quad.lef
	@sed -i '0,/values ("0")/s//values ("230")/' $(TILE_BUILD)/views_bad/lphy_quad_ff.lib
	@if python3 scripts/gen_lphy_views.py --check $(TILE_BUILD)/views_bad > $(TILE_LOGS)/check_views_fails.log; then \
		cat $(TILE_LOGS)/check_views_fails.log; echo "arb_tile: the view check passed damaged views"; exit 1; fi
	@cat $(TILE_LOGS)/check_views_fails.log
	@grep -q "lphy_quad.v lacks port tx2_sof" $(TILE_LOGS)/check_views_fails.log
	@grep -q "lphy_quad_tt.lib: port_en setup_rising" $(TILE_LOGS)/check_views_fails.log
	@grep -q "LEF pin clk is off the M7 tracks" $(TILE_LOGS)/check_views_fails.log
	@grep -q "lphy_quad_ff.lib: tx0_ready changes" $(TILE_LOGS)/check_views_fails.log
	@echo "arb_tile: the view check rejects the damaged views, as it must"

# The views must read in OpenROAD at every corner
tile-views-read: $(TILE_LPHY_VIEWS)
	@mkdir -p $(TILE_BUILD)
	@printf '%s\n' 'read_lef $$::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef' \
		'read_lef $$::env(TILE_LPHY_VIEWS)/lphy_quad.lef' \
		'foreach corner {ss tt ff} { read_liberty $$::env(TILE_LPHY_VIEWS)/lphy_quad_$${corner}.lib }' \
		'set master [[ord::get_db] findMaster lphy_quad]' \
		'puts "views: lphy_quad [expr {[$$master getWidth] / 1000.0}] x [expr {[$$master getHeight] / 1000.0}] um, [llength [$$master getMTerms]] pins, block [$$master isBlock]"' \
		> $(TILE_BUILD)/read_views.tcl
	@$(call tile_run,read_views,$(TILE_OPENROAD) $(TILE_BUILD)/read_views.tcl)
	@grep -h "^views:" $(TILE_LOGS)/read_views.log
	@if grep -q "ERROR\|Error" $(TILE_LOGS)/read_views.log; then echo "arb_tile: the views did not read cleanly"; exit 1; fi

$(TILE_STAMPS)/floorplan.sha: $(TILE_BUILD)/synth.v flow/arb_tile/floorplan.tcl $(TILE_SETUP) $(TILE_SDC_FUNC) \
		$(TILE_LPHY)/lphy_quad.lef tile-force
	@$(tile_stamp)
$(TILE_STAMPS)/pdn.sha: $(TILE_BUILD)/2_floorplan.def flow/arb_tile/pdn.tcl $(TILE_SETUP) tile-force
	@$(tile_stamp)
$(TILE_STAMPS)/place.sha: $(TILE_BUILD)/3_pdn.def flow/arb_tile/place.tcl $(TILE_SCAN) $(TILE_SETUP) $(TILE_SDC_FUNC) tile-force
	@$(tile_stamp)
$(TILE_STAMPS)/cts.sha: $(TILE_BUILD)/4_place.def flow/arb_tile/cts.tcl flow/lib/spares.tcl $(TILE_SETUP) $(TILE_SDC_FUNC) tile-force
	@$(tile_stamp)
$(TILE_STAMPS)/groute.sha: $(TILE_BUILD)/5_cts.def flow/arb_tile/groute.tcl $(TILE_SETUP) $(TILE_SDC_FUNC) tile-force
	@$(tile_stamp)
$(TILE_STAMPS)/route.sha: $(TILE_BUILD)/6_1_groute.odb flow/arb_tile/route.tcl $(TILE_SCAN) $(TILE_SETUP) $(TILE_SDC_FUNC) \
		signoff/arb_tile.limits.toml $(TILE_BUILD)/reports/power_sources.toml tile-force
	@$(tile_stamp)

# The ECO times the macro by its views, which are hashed as read so that the stamp never regenerates them.
$(TILE_STAMPS)/eco.sha: $(TILE_BUILD)/6_route.def flow/arb_tile/eco.tcl $(TILE_SCAN) $(TILE_SETUP) $(TILE_SDC_FUNC) tile-force
	@mkdir -p $(@D); sha256sum $(filter-out tile-force,$^) $(TILE_PORT_READ) $(TILE_LPHY)/lphy_quad_ss.lib \
		$(TILE_LPHY)/lphy_quad_ff.lib > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "arb_tile: inputs of eco changed"; fi

# Synthesis of the top, with the partition and the macro as black boxes
# Once the partition's abstract exists, a first pass gives the floorplan, and the netlist
# is then built again inside it, where the wires from the partitions to the spine show.
TILE_PRE = $(TILE_BUILD)/pre
TILE_FLOORPLAN = $(if $(wildcard $(TILE_PORT_LEF)),$(TILE_PRE)/2_floorplan.def)

$(TILE_STAMPS)/synth_pre.sha: $(TILE_RTL) tools/synth_arb_tile.tcl $(TILE_SDC_FUNC) $(TILE_LPHY)/lphy_quad_ss.lib \
		$(TILE_LPHY)/lphy_quad.v tile-force
	@$(call tile_stamp,$(tile_defines))
$(TILE_PRE)/synth.v $(TILE_PRE)/2_floorplan.def: TILE_OUT = $(TILE_PRE)
$(TILE_PRE)/synth.v: $(TILE_STAMPS)/synth_pre.sha
	@$(call tile_run,1_synth_pre,TILE_FLOORPLAN= $(TILE_SYNTH) tools/synth_arb_tile.tcl)
$(TILE_STAMPS)/floorplan_pre.sha: $(TILE_PRE)/synth.v flow/arb_tile/floorplan.tcl $(TILE_SETUP) $(TILE_SDC_FUNC) \
		$(TILE_LPHY)/lphy_quad.lef tile-force
	@$(tile_stamp)
$(TILE_PRE)/2_floorplan.def: $(TILE_STAMPS)/floorplan_pre.sha
	@$(call tile_run,2_floorplan_pre,TILE_STAGE_IN=netlist $(TILE_LAYOUT) flow/arb_tile/floorplan.tcl)

$(TILE_STAMPS)/synth.sha: $(TILE_RTL) tools/synth_arb_tile.tcl $(TILE_SDC_FUNC) $(TILE_LPHY)/lphy_quad_ss.lib \
		$(TILE_LPHY)/lphy_quad.v $(TILE_FLOORPLAN) tile-force
	@$(call tile_stamp,$(tile_defines))
$(TILE_BUILD)/synth.v: $(TILE_STAMPS)/synth.sha
	@$(call tile_run,1_synth,TILE_FLOORPLAN=$(TILE_FLOORPLAN) $(TILE_SYNTH) tools/synth_arb_tile.tcl)
	@grep -h "FLOW-040\|^cells \|^registers \|^area \|^synth_arb_tile: define" $(TILE_LOGS)/1_synth.log

# Layout stages, each from the database of the one before
$(TILE_BUILD)/2_floorplan.def: $(TILE_STAMPS)/floorplan.sha
	@$(call tile_run,2_floorplan,TILE_STAGE_IN=netlist $(TILE_LAYOUT) flow/arb_tile/floorplan.tcl)
	@grep -h "^floorplan:" $(TILE_LOGS)/2_floorplan.log
$(TILE_BUILD)/3_pdn.def: $(TILE_STAMPS)/pdn.sha
	@$(call tile_run,3_pdn,TILE_STAGE_IN=$(TILE_BUILD)/2_floorplan.def $(TILE_LAYOUT) flow/arb_tile/pdn.tcl)
	@grep -h "^pdn:\|PSM-0040" $(TILE_LOGS)/3_pdn.log
$(TILE_BUILD)/reports/power_sources.toml: $(TILE_BUILD)/3_pdn.def ;
$(TILE_BUILD)/4_place.def: $(TILE_STAMPS)/place.sha
	@$(call tile_run,4_place,TILE_STAGE_IN=$(TILE_BUILD)/3_pdn.def $(TILE_LAYOUT) flow/arb_tile/place.tcl)
	@grep -h "^place:\|^tns\|^Design area" $(TILE_LOGS)/4_place.log
$(TILE_BUILD)/5_cts.def: $(TILE_STAMPS)/cts.sha
	@$(call tile_run,5_cts,TILE_STAGE_IN=$(TILE_BUILD)/4_place.def $(TILE_LAYOUT) flow/arb_tile/cts.tcl)
	@grep -h "^cts:" $(TILE_LOGS)/5_cts.log
$(TILE_BUILD)/6_1_groute.def $(TILE_BUILD)/6_1_groute.odb &: $(TILE_STAMPS)/groute.sha
	@$(call tile_run,6_1_groute,TILE_STAGE_IN=$(TILE_BUILD)/5_cts.def $(TILE_LAYOUT) flow/arb_tile/groute.tcl)
	@grep -h "^groute:" $(TILE_LOGS)/6_1_groute.log
$(TILE_BUILD)/6_route.def: $(TILE_STAMPS)/route.sha
	@$(call tile_run,6_route,TILE_STAGE_IN=$(TILE_BUILD)/6_1_groute.odb $(TILE_LAYOUT) flow/arb_tile/route.tcl)
	@grep -h "^route:" $(TILE_LOGS)/6_route.log
$(TILE_BUILD)/7_eco.def: $(TILE_STAMPS)/eco.sha
	@$(call tile_run,7_eco,TILE_STAGE_IN=$(TILE_BUILD)/6_route.odb $(TILE_LAYOUT) flow/arb_tile/eco.tcl)
	@grep -h "^eco:" $(TILE_LOGS)/7_eco.log

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-groute tile-route tile-eco
tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.def
tile-pdn: $(TILE_BUILD)/3_pdn.def
tile-place: $(TILE_BUILD)/4_place.def
tile-cts: $(TILE_BUILD)/5_cts.def
tile-groute: $(TILE_BUILD)/6_1_groute.def
tile-route: $(TILE_BUILD)/6_route.def
tile-eco: $(TILE_BUILD)/7_eco.def

# GDS of the tile after its ECO, with the partition's own GDS merged
# The partition's GDS comes from its own routed build, so the merge waits for it.
TILE_GDS = $(TILE_BUILD)/views/arb_tile.gds
$(TILE_STAMPS)/gds.sha: $(TILE_BUILD)/7_eco.def flow/arb_tile/gds.py tile-force
	@mkdir -p $(@D); sha256sum $(filter-out tile-force,$^) $(wildcard $(TILE_PORT_LEF) $(TILE_PORT_GDS)) > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "arb_tile: inputs of gds changed"; fi
$(TILE_GDS): $(TILE_STAMPS)/gds.sha
	@if [ ! -f $(TILE_PORT_GDS) ]; then echo "arb_tile: no partition GDS at $(TILE_PORT_GDS) yet, so the tile has no GDS"; exit 1; fi
	@mkdir -p $(@D)
	@$(call tile_run,7_gds,klayout -zz -r flow/arb_tile/gds.py -rd def=$(TILE_BUILD)/7_eco.def -rd out=$@ \
		-rd platform=$(PLATFORM_DIR) -rd lefs="$(TILE_LPHY)/lphy_quad.lef $(TILE_PORT_LEF)" \
		-rd gds="$(TILE_PORT_GDS)" -rd empty="lphy_quad fakeregfile_.*")
	@grep -h "^gds:" $(TILE_LOGS)/7_gds.log

# Picture of the tile after its ECO
TILE_PICTURE ?= doc/images/arb_tile_layout.png
.PHONY: tile-gds tile-picture
tile-gds: $(TILE_GDS)
tile-picture: $(TILE_BUILD)/7_eco.def flow/arb_tile/picture.tcl flow/lib/marks.tcl
	@mkdir -p $(dir $(TILE_PICTURE))
	@$(call tile_run,picture,TILE_PICTURE=$(TILE_PICTURE) TILE_STAGE_IN=$(TILE_BUILD)/7_eco.def $(TILE_OPENROAD) flow/arb_tile/picture.tcl)
	@grep -h "^picture:" $(TILE_LOGS)/picture.log

# Feed points of the drop analysis, generated from the grid and committed for sign-off
TILE_SOURCES = signoff/arb_tile.sources.toml
.PHONY: tile-sources tile-sources-check
tile-sources: $(TILE_BUILD)/3_pdn.def
	cp $(TILE_BUILD)/reports/power_sources.toml $(TILE_SOURCES)

# The committed feed points must be those of the grid as built
tile-sources-check: $(TILE_BUILD)/3_pdn.def
	@if cmp -s $(TILE_BUILD)/reports/power_sources.toml $(TILE_SOURCES); then \
		echo "arb_tile: $(TILE_SOURCES) matches the grid"; \
	else echo "arb_tile: $(TILE_SOURCES) differs from the grid's feed points; run make tile-sources"; exit 1; fi

# Sign-off's early checks, on the placed tile once the partition's abstract exists, else on
# the synthesized netlist
.PHONY: tile-early ci-tile-early
tile-early:
	@mkdir -p $(TILE_LOGS)
	@if [ -f $(TILE_PORT_LEF) ] && [ -f $(TILE_PORT_VIEWS)/arb_port_ss.lib ]; then input=$(TILE_BUILD)/4_place.def; \
		else input=$(TILE_BUILD)/synth.v; fi; \
	echo "arb_tile: early sign-off on $$input"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$input || exit 1; \
	signoff run $(SIGNOFF_VARS) signoff/$(TILE_LEVEL).toml --early $$input > $(TILE_LOGS)/early.log 2>&1; status=$$?; \
	cat $(TILE_LOGS)/early.log; \
	if [ $$status -eq 0 ] && tail -n 1 $(TILE_LOGS)/early.log | grep -q "SIGNOFF PARTIAL"; then exit 0; fi; \
	echo "arb_tile: early sign-off did not reach SIGNOFF PARTIAL"; exit 1

# Continuous integration: macro views, then the early checks
# The feed-point check needs the tile's grid, which needs the partition's abstract, so it runs with the layout
# (make views) and not here, where the partition is placed but not abstracted.
ci-tile-early: tile-views-check tile-views-check-fails tile-views-read
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-early
