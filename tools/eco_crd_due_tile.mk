# Tile on the credit-return ECO's partition (release 1.2)

ECO_CRD_BUILD ?= build/crd_due
ECO_CRD_TILE = $(ECO_CRD_BUILD)/arb_tile
ECO_CRD_TILE_LOGS = $(ECO_CRD_TILE)/logs
ECO_CRD_TILE_STAMPS = $(ECO_CRD_TILE)/stamps
ECO_CRD_TILE_START = $(ECO_CRD_BUILD)/start/arb_tile.odb
ECO_CRD_TILE_THREADS ?= 3

# Released tile and the partition that it was routed on
ECO_CRD_TILE_RELEASED ?= build/arb_tile
ECO_CRD_TILE_RELEASED_PORT ?= build/arb_port/views

# Partition that the tile now holds, and its last stage
# To try the steps on the released partition instead, point these at build/arb_port and its stage
# 6_route, and move its build folder aside too (PORT_BUILD), so that the partition's flow is not started.
ECO_CRD_TILE_PORT ?= $(ECO_CRD_BUILD)/arb_port
ECO_CRD_TILE_PORT_STAGE ?= $(ECO_CRD_TILE_PORT)/7_eco
ECO_CRD_TILE_PORT_VIEWS = $(ECO_CRD_TILE_PORT)/views

# Settings of a make run on this tile
# The released tile's build folder is moved aside, so that no rule of the tile's flow can start on the
# released files that the run reads and no step writes into them. The router's sessions take this
# tile's folder (TILE_OUT), where they find the grid's feed points.
ECO_CRD_TILE_ASIDE = TILE_BUILD=$(ECO_CRD_BUILD)/own/arb_tile TILE_OUT=$(ECO_CRD_TILE) TILE_PORT_VIEWS=$(ECO_CRD_TILE_PORT_VIEWS)

ECO_CRD_TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TILE_LPHY)/lphy_quad.lef
ECO_CRD_TILE_LAYOUT = laypnr -threads $(ECO_CRD_TILE_THREADS) -no_splash -exit
ECO_CRD_TILE_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(ECO_CRD_TILE_THREADS) -exit

# Run a step with its log, and show the end of the log when it fails
# $(1): log name, $(2): command
eco_crd_tile_run = mkdir -p $(ECO_CRD_TILE_LOGS); echo "arb_tile eco: $(1)"; \
	$(2) > $(ECO_CRD_TILE_LOGS)/$(1).log 2>&1 || { tail -n 40 $(ECO_CRD_TILE_LOGS)/$(1).log; rm -f $@; \
	echo "arb_tile eco: $(1) failed, log in $(ECO_CRD_TILE_LOGS)/$(1).log"; exit 1; }

# Content stamps
# The released tile and both partitions are hashed as read and never named as prerequisites,
# because they are targets of the released flow and of the partition's ECO, which would
# otherwise check or rebuild them from here. A missing input stops the stamp.
# $(1): files hashed as read
eco_crd_tile_stamp = mkdir -p $(@D); sha256sum $(filter-out eco-crd-tile-force,$^) $(1) > $@.new \
	|| { rm -f $@.new; echo "arb_tile eco: an input of $(basename $(@F)) is missing"; exit 1; }; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "arb_tile eco: inputs of $(basename $(@F)) changed"; fi

.PHONY: eco-crd-tile-force
eco-crd-tile-force:

ECO_CRD_TILE_COPIES = 7_eco.spef stamps/route.sha reports/power_sources_VDD.csv reports/power_sources_VSS.csv
$(ECO_CRD_TILE_STAMPS)/layout.sha: tools/eco_crd_due_tile.mk eco-crd-tile-force
	@$(call eco_crd_tile_stamp,$(addprefix $(ECO_CRD_TILE_RELEASED)/,7_eco.odb $(ECO_CRD_TILE_COPIES)))
$(ECO_CRD_TILE_STAMPS)/start.sha: tools/eco_crd_due_tile.mk eco-crd-tile-force
	@$(call eco_crd_tile_stamp,$(ECO_CRD_TILE_RELEASED)/7_eco.def $(ECO_CRD_TILE_RELEASED_PORT)/arb_port.lef $(ECO_CRD_TILE_LEFS))
$(ECO_CRD_TILE_STAMPS)/gds.sha: $(ECO_CRD_TILE)/7_eco.def flow/arb_tile/gds.py eco-crd-tile-force
	@$(call eco_crd_tile_stamp,$(ECO_CRD_TILE_PORT_VIEWS)/arb_port.lef $(ECO_CRD_TILE_PORT_VIEWS)/arb_port.gds)

# Final layout, the released tile written again
# The tile's database does not change in this ECO, and the sign-off's frozen check needs a final
# layout that is another file than its start. The parasitics, the route stamp and the grid's feed
# points go with it. The flat timing compares the partition's abstract with the one that the route
# read, from the stamp, and the drop analysis is fed at those points.
ECO_CRD_TILE_FILES = $(addprefix $(ECO_CRD_TILE)/,7_eco.def 7_eco.odb 7_eco.v $(ECO_CRD_TILE_COPIES))
$(ECO_CRD_TILE_FILES) &: $(ECO_CRD_TILE_STAMPS)/layout.sha
	@mkdir -p $(ECO_CRD_TILE_LOGS)
	@printf '%s\n' 'read_db $$::env(ECO_TILE_IN)/7_eco.odb' \
		'set block [ord::get_db_block]' \
		'puts "layout: [llength [$$block getInsts]] instances, [llength [$$block getNets]] nets"' \
		'write_db $$::env(ECO_TILE_OUT)/7_eco.odb' \
		'write_def $$::env(ECO_TILE_OUT)/7_eco.def' \
		'write_verilog $$::env(ECO_TILE_OUT)/7_eco.v' > $(ECO_CRD_TILE)/layout.tcl
	@$(call eco_crd_tile_run,layout,ECO_TILE_IN=$(ECO_CRD_TILE_RELEASED) ECO_TILE_OUT=$(ECO_CRD_TILE) \
		$(ECO_CRD_TILE_LAYOUT) $(ECO_CRD_TILE)/layout.tcl)
	@grep -h "^layout:" $(ECO_CRD_TILE_LOGS)/layout.log
	@mkdir -p $(ECO_CRD_TILE)/stamps $(ECO_CRD_TILE)/reports
	@for file in $(ECO_CRD_TILE_COPIES); do cp $(ECO_CRD_TILE_RELEASED)/$$file $(ECO_CRD_TILE)/$$file || exit 1; done
	@for file in 7_eco.def 7_eco.v; do \
		if cmp -s $(ECO_CRD_TILE_RELEASED)/$$file $(ECO_CRD_TILE)/$$file; then \
			echo "arb_tile eco: $$file equals the released one byte for byte"; \
		else echo "arb_tile eco: $$file differs in text from the released one"; fi; done

# Start of the frozen check, the released DEF read on the released abstracts
# The sign-off's frozen check reads the start with OpenROAD, whose database schema is older than
# the router's, so OpenROAD writes it.
$(ECO_CRD_TILE_START): $(ECO_CRD_TILE_STAMPS)/start.sha
	@mkdir -p $(@D) $(ECO_CRD_TILE_LOGS)
	@printf '%s\n' 'foreach lef $$::env(ECO_TILE_LEFS) { read_lef $$lef }' \
		'read_def $$::env(ECO_TILE_DEF)' \
		'set block [ord::get_db_block]' \
		'puts "start: [llength [$$block getInsts]] instances, [llength [$$block getNets]] nets"' \
		'write_db $$::env(ECO_TILE_START)' > $(ECO_CRD_TILE)/start.tcl
	@$(call eco_crd_tile_run,start,ECO_TILE_LEFS="$(ECO_CRD_TILE_LEFS) $(ECO_CRD_TILE_RELEASED_PORT)/arb_port.lef" \
		ECO_TILE_DEF=$(ECO_CRD_TILE_RELEASED)/7_eco.def ECO_TILE_START=$@ $(ECO_CRD_TILE_OPENROAD) $(ECO_CRD_TILE)/start.tcl)
	@grep -h "^start:" $(ECO_CRD_TILE_LOGS)/start.log
	@if grep -q "\[ERROR" $(ECO_CRD_TILE_LOGS)/start.log; then rm -f $@; \
		echo "arb_tile eco: the start did not read cleanly, log in $(ECO_CRD_TILE_LOGS)/start.log"; exit 1; fi

# GDS of the tile with the partition's GDS merged
ECO_CRD_TILE_GDS = $(ECO_CRD_TILE)/views/arb_tile.gds
$(ECO_CRD_TILE_GDS): $(ECO_CRD_TILE_STAMPS)/gds.sha
	@mkdir -p $(@D)
	@$(call eco_crd_tile_run,gds,klayout -zz -r flow/arb_tile/gds.py -rd def=$(ECO_CRD_TILE)/7_eco.def -rd out=$@ \
		-rd platform=$(PLATFORM_DIR) -rd lefs="$(TILE_LPHY)/lphy_quad.lef $(ECO_CRD_TILE_PORT_VIEWS)/arb_port.lef" \
		-rd gds="$(ECO_CRD_TILE_PORT_VIEWS)/arb_port.gds" -rd empty="lphy_quad fakeregfile_.*")
	@grep -h "^gds:" $(ECO_CRD_TILE_LOGS)/gds.log

.PHONY: eco-crd-due-tile eco-crd-due-tile-layout eco-crd-due-tile-start eco-crd-due-tile-gds
eco-crd-due-tile: eco-crd-due-tile-layout eco-crd-due-tile-start eco-crd-due-tile-gds
eco-crd-due-tile-layout: $(ECO_CRD_TILE_FILES)
	@if cmp -s $(ECO_CRD_TILE_RELEASED_PORT)/arb_port.lef $(ECO_CRD_TILE_PORT_VIEWS)/arb_port.lef; then \
		echo "arb_tile eco: the partition's abstract equals the released one"; \
	else echo "arb_tile eco: the partition's abstract in $(ECO_CRD_TILE_PORT_VIEWS) differs from the released one"; fi
eco-crd-due-tile-start: $(ECO_CRD_TILE_START)
eco-crd-due-tile-gds: $(ECO_CRD_TILE_GDS)
