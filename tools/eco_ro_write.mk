# Read-only write ECO on the routed tile (release 2.2)

# The stage runs on the routed tile of the configuration that make is given (TILE_BUILD and
# TILE_LEVEL, as make la2-TARGET and fast-TARGET set them), and writes beside it.
ECO_RO ?= eco/ro_write
ECO_RO_FLOW = $(ECO_RO)/flow
ECO_RO_CHANGE ?= $(ECO_RO)/change.txt
ECO_RO_SOURCES = $(ECO_RO_SRC)
ECO_RO_TILE ?= $(TILE_BUILD)_ro_write
ECO_RO_LEVEL ?= $(TILE_LEVEL)_ro_write
ECO_RO_START = $(TILE_BUILD)/7_eco
ECO_RO_LOGS = $(ECO_RO_TILE)/logs
ECO_RO_STAMPS = $(ECO_RO_TILE)/stamps
ECO_RO_THREADS ?= 4

# The highest layer that the ECO may route on
# The new nets and the new branches need no more than M5. The nets that the ECO taps are routed anew,
# so their old wiring above M5 goes too; each level's [frozen] table keeps the layers above the
# highest that they reach in its tile.
ECO_RO_TOP_LAYER = M5

ECO_RO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(ECO_RO_TILE) TILE_THREADS=$(ECO_RO_THREADS) \
	TILE_SDC=$(TILE_SDC_FUNC) TILE_LPHY_VIEWS=$(TILE_LPHY) TILE_PORT_VIEWS=$(TILE_PORT_VIEWS) \
	TILE_STAGE_SETTINGS=$(TILE_STAGE_SETTINGS) ECO_START=$(ECO_RO_START) ECO_CHANGE=$(ECO_RO_CHANGE) \
	ECO_TOP_LAYER=$(ECO_RO_TOP_LAYER)
ECO_RO_LAYOUT = $(ECO_RO_ENV) laypnr -threads $(ECO_RO_THREADS) -no_splash -exit

# Run a step with its log, and show the end of the log when it fails
# $(1): log name, $(2): command, $(3): outputs to remove when it fails
eco_ro_run = mkdir -p $(ECO_RO_LOGS) $(ECO_RO_TILE)/reports; echo "$(ECO_RO_LEVEL): $(1)"; \
	$(2) > $(ECO_RO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_RO_LOGS)/$(1).log; rm -f $(3); \
	echo "$(ECO_RO_LEVEL): $(1) failed, log in $(ECO_RO_LOGS)/$(1).log"; exit 1; }

# Content stamps
# The routed tile is hashed as read and never named as a prerequisite, because it is a target of
# the tile's flow, which would otherwise check or rebuild it from here. A missing input stops the stamp.
# $(1): files hashed as read
eco_ro_stamp = mkdir -p $(@D); { sha256sum $(filter-out eco-ro-write-force,$^) $(1) || echo "missing"; \
	echo "core period $(CORE_PERIOD_NS)"; echo "top layer $(ECO_RO_TOP_LAYER)"; } > $@.new; \
	if grep -q "^missing$$" $@.new; then rm -f $@.new; echo "$(ECO_RO_LEVEL): an input of $(basename $(@F)) is missing"; exit 1; fi; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(ECO_RO_LEVEL): inputs of $(basename $(@F)) changed"; fi

.PHONY: eco-ro-write-force
eco-ro-write-force:

ECO_RO_SETUP = flow/arb_tile/setup.tcl flow/lib/spares.tcl $(TILE_STAGE_SETTINGS) $(TILE_SDC_FUNC)
ECO_RO_READ = $(wildcard $(TILE_PORT_LEF) $(TILE_PORT_VIEWS)/arb_port_*.lib)

# Resynthesis of the patched copy with the tile's own script and settings
# The copy is made again first, and synthesis reruns only when its hashes change. Its file list
# is expanded in the inner make, after the copy exists.
ECO_RO_SYNTH = $(ECO_RO_TILE)/synth
.PHONY: eco-ro-write-synth
eco-ro-write-synth: eco-ro-write-src
	@$(MAKE) --no-print-directory TILE_BUILD=$(ECO_RO_SYNTH) TILE_THREADS=$(ECO_RO_THREADS) \
		'TILE_RTL=$$(sort $$(wildcard $(ECO_RO_SOURCES)/rtl/lib/*.sv)) $$(sort $$(wildcard $(ECO_RO_SOURCES)/rtl/tile/*.sv))' \
		tile-synth
	@grep -c "refused\|ahb_hsize" $(ECO_RO_SYNTH)/synth.v | sed "s/^/$(ECO_RO_LEVEL): lines naming the size or the refusal in the resynthesized netlist: /"

# Edit: the spares connected, the changed nets unwired
ECO_RO_EDITED = $(addprefix $(ECO_RO_TILE)/,8_ro_write_edit.def eco_nets.txt eco_edit.txt eco_clock_before.txt)
$(ECO_RO_STAMPS)/eco_edit.sha: $(ECO_RO_CHANGE) $(ECO_RO_FLOW)/edit.tcl $(ECO_RO_SETUP) eco-ro-write-force
	@$(call eco_ro_stamp,$(ECO_RO_START).odb $(ECO_RO_START).spef $(ECO_RO_READ))
$(ECO_RO_EDITED) &: $(ECO_RO_STAMPS)/eco_edit.sha
	@rm -f $(ECO_RO_EDITED)
	@$(call eco_ro_run,8_ro_write_edit,TILE_STAGE_IN=$(ECO_RO_START).odb $(ECO_RO_LAYOUT) $(ECO_RO_FLOW)/edit.tcl,$(ECO_RO_EDITED))
	@grep -h "^eco:" $(ECO_RO_LOGS)/8_ro_write_edit.log
	@test -f $(ECO_RO_TILE)/8_ro_write_edit.def || { echo "$(ECO_RO_LEVEL): the edit wrote no layout"; exit 1; }

# Route of the changed nets in a session of their own, every other net held as special wiring
ECO_RO_SCRATCH = $(ECO_RO_TILE)/8_ro_write_scratch.def
$(ECO_RO_STAMPS)/eco_route.sha: $(addprefix $(ECO_RO_TILE)/,8_ro_write_edit.def eco_nets.txt) $(ECO_RO_FLOW)/route.tcl \
		$(ECO_RO_SETUP) eco-ro-write-force
	@$(call eco_ro_stamp,$(ECO_RO_READ))
$(ECO_RO_SCRATCH): $(ECO_RO_STAMPS)/eco_route.sha
	@$(call eco_ro_run,8_ro_write_route,TILE_STAGE_IN=$(ECO_RO_TILE)/8_ro_write_edit.def $(ECO_RO_LAYOUT) \
		$(ECO_RO_FLOW)/route.tcl,$@)
	@grep -h "^eco:" $(ECO_RO_LOGS)/8_ro_write_route.log

# Their wiring spliced into the edited layout
ECO_RO_ROUTED = $(ECO_RO_TILE)/8_ro_write_routed.def
$(ECO_RO_STAMPS)/eco_splice.sha: $(ECO_RO_SCRATCH) $(addprefix $(ECO_RO_TILE)/,8_ro_write_edit.def eco_nets.txt) \
		$(ECO_RO_FLOW)/splice_def.py eco-ro-write-force
	@$(eco_ro_stamp)
$(ECO_RO_ROUTED): $(ECO_RO_STAMPS)/eco_splice.sha
	@python3 $(ECO_RO_FLOW)/splice_def.py --edited $(ECO_RO_TILE)/8_ro_write_edit.def --routed $(ECO_RO_SCRATCH) \
		--nets $(ECO_RO_TILE)/eco_nets.txt --out $@ || { rm -f $@; exit 1; }

# Final layout: checked, saved as database, DEF and netlist, and timed on extracted wires
ECO_RO_FINAL = $(addprefix $(ECO_RO_TILE)/,8_ro_write.def 8_ro_write.odb 8_ro_write.v 8_ro_write.spef \
	reports/eco_clock_arrival.txt)
$(ECO_RO_STAMPS)/eco_final.sha: $(ECO_RO_ROUTED) $(ECO_RO_TILE)/eco_clock_before.txt $(ECO_RO_FLOW)/final.tcl \
		flow/arb_tile/scan.tcl $(ECO_RO_SETUP) eco-ro-write-force
	@$(call eco_ro_stamp,$(ECO_RO_READ))
$(ECO_RO_FINAL) &: $(ECO_RO_STAMPS)/eco_final.sha
	@rm -f $(ECO_RO_FINAL)
	@$(call eco_ro_run,8_ro_write_final,TILE_STAGE_IN=$(ECO_RO_ROUTED) $(ECO_RO_LAYOUT) $(ECO_RO_FLOW)/final.tcl,$(ECO_RO_FINAL))
	@grep -h "^eco:" $(ECO_RO_LOGS)/8_ro_write_final.log
	@test -f $(ECO_RO_TILE)/reports/eco_clock_arrival.txt || { echo "$(ECO_RO_LEVEL): the final stage wrote no clock report"; exit 1; }

# Change list: the spares used, the nets made and broken, and the layers whose shapes changed
ECO_RO_CHANGES = $(ECO_RO_TILE)/change_list
$(ECO_RO_STAMPS)/eco_changes.sha: $(addprefix $(ECO_RO_TILE)/,eco_edit.txt eco_nets.txt 8_ro_write.def) \
		$(ECO_RO_FLOW)/change_list.py eco-ro-write-force
	@$(call eco_ro_stamp,$(ECO_RO_START).def)
$(ECO_RO_CHANGES).txt $(ECO_RO_CHANGES).json &: $(ECO_RO_STAMPS)/eco_changes.sha
	@python3 $(ECO_RO_FLOW)/change_list.py --edit $(ECO_RO_TILE)/eco_edit.txt --nets $(ECO_RO_TILE)/eco_nets.txt \
		--start $(ECO_RO_START).def --final $(ECO_RO_TILE)/8_ro_write.def --level $(ECO_RO_LEVEL) --out $(ECO_RO_CHANGES) \
		|| { rm -f $(ECO_RO_CHANGES).txt $(ECO_RO_CHANGES).json; exit 1; }

# GDS of the ECO, with the partition's GDS merged
ECO_RO_GDS = $(ECO_RO_TILE)/views/arb_tile.gds
$(ECO_RO_STAMPS)/eco_gds.sha: $(ECO_RO_TILE)/8_ro_write.def flow/arb_tile/gds.py eco-ro-write-force
	@$(call eco_ro_stamp,$(TILE_PORT_LEF) $(TILE_PORT_GDS))
$(ECO_RO_GDS): $(ECO_RO_STAMPS)/eco_gds.sha
	@mkdir -p $(@D)
	@$(call eco_ro_run,8_ro_write_gds,klayout -zz -r flow/arb_tile/gds.py -rd def=$(ECO_RO_TILE)/8_ro_write.def -rd out=$@ \
		-rd platform=$(PLATFORM_DIR) -rd lefs="$(TILE_LPHY)/lphy_quad.lef $(TILE_PORT_LEF)" \
		-rd gds="$(TILE_PORT_GDS)" -rd empty="lphy_quad fakeregfile_.*",$@)
	@grep -h "^gds:" $(ECO_RO_LOGS)/8_ro_write_gds.log

# Files of the routed tile that the own checks read beside the layout
# The flat timing compares the partition's abstract with the one that the tile's route read, from its stamp.
$(ECO_RO_STAMPS)/route.sha: $(ECO_RO_STAMPS)/eco_final.sha
	@cp $(TILE_BUILD)/stamps/route.sha $@

.PHONY: eco-ro-write-tile eco-ro-write-layout eco-ro-write-tile-fails
eco-ro-write-tile: eco-ro-write-synth eco-ro-write-layout
eco-ro-write-layout: $(ECO_RO_FINAL) $(ECO_RO_CHANGES).txt $(ECO_RO_GDS) $(ECO_RO_STAMPS)/route.sha
	@sed "s/^/$(ECO_RO_LEVEL): clock arrival: /" $(ECO_RO_TILE)/reports/eco_clock_arrival.txt

# A change file that would resize a spare must stop the stage before it writes a layout
ECO_RO_BAD = $(ECO_RO_TILE)/fail/resize
eco-ro-write-tile-fails:
	@rm -rf $(ECO_RO_BAD); mkdir -p $(ECO_RO_BAD)
	@sed 's/^\(gate ro_write_size_1 \)inv /\1INVx2_ASAP7_75t_R /' $(ECO_RO_CHANGE) > $(ECO_RO_BAD)/change.txt
	@if cmp -s $(ECO_RO_CHANGE) $(ECO_RO_BAD)/change.txt; then echo "$(ECO_RO_LEVEL): the gate to resize was not found"; exit 1; fi
	@if $(ECO_RO_ENV) TILE_BUILD=$(ECO_RO_BAD) ECO_CHANGE=$(ECO_RO_BAD)/change.txt TILE_STAGE_IN=$(ECO_RO_START).odb \
		laypnr -threads $(ECO_RO_THREADS) -no_splash -exit $(ECO_RO_FLOW)/edit.tcl > $(ECO_RO_BAD)/edit.log 2>&1; then \
		tail -n 5 $(ECO_RO_BAD)/edit.log; echo "$(ECO_RO_LEVEL): the stage took a change that resizes a spare"; exit 1; fi
	@grep "^eco: spare_.*INVx2\|^eco: .*would be resized\|^eco: ERROR" $(ECO_RO_BAD)/edit.log
	@grep -q "^eco: ERROR: the change would add, remove, resize or move 1 cells, so no database is written" $(ECO_RO_BAD)/edit.log
	@if ls $(ECO_RO_BAD)/*.def $(ECO_RO_BAD)/*.odb > /dev/null 2>&1; then echo "$(ECO_RO_LEVEL): the stage wrote a layout"; exit 1; fi
	@echo "$(ECO_RO_LEVEL): the stage stops on a change that resizes a spare, before writing a layout, as it must"

# Own checks on the ECO's tile
# Each runs as on the configuration's routed tile, on the ECO's layout, the patched copy's RTL and the
# ECO's own sign-off run, with the trunk's partition. The spare part takes the used spares from the
# change list and measures the distance bound over the unused ones.
ECO_RO_DESIGN = $(ECO_RO_SOURCES)/$(TILE_DESIGN)
ECO_RO_OWN_SETTINGS = OWN_TILE_BUILD=$(ECO_RO_TILE) OWN_TILE_DEF=$(ECO_RO_TILE)/8_ro_write.def \
	OWN_TILE_SPEF=$(ECO_RO_TILE)/8_ro_write.spef OWN_BUILD=$(ECO_RO_TILE)/own OWN_FLAT=$(ECO_RO_TILE)/flat \
	OWN_TILE_RUN=$(SIGNOFF_OUT)/$(ECO_RO_LEVEL) OWN_PORT_RUN=$(SIGNOFF_OUT)/$(PORT_LEVEL) TILE_DESIGN=$(ECO_RO_DESIGN) \
	TILE_FLOORPLAN_DEF=$(ECO_RO_TILE)/8_ro_write.def TILE_FLOORPLAN_OUT=$(ECO_RO_TILE)/tile_floorplan \
	TILE_SPARE_OPTIONS="$(TILE_SPARE_OPTIONS) --spare-used $(ECO_RO_CHANGES).json" \
	TILE_DROP_STAGE=$(ECO_RO_TILE)/8_ro_write TILE_DROP=$(ECO_RO_TILE)/drop TILE_LOGS=$(ECO_RO_LOGS)
ECO_RO_OWN_CHECKS = own-scan-tile own-xcheck-rtl own-vt own-macro-pins own-flat-timing own-ir-sum own-tile-floorplan

# Every check runs even when one before it fails, and the target fails if any did.
.PHONY: eco-ro-write-own eco-ro-write-own-fails
eco-ro-write-own:
	@test -f $(ECO_RO_DESIGN) || { echo "$(ECO_RO_LEVEL): no patched copy at $(ECO_RO_DESIGN)"; exit 1; }
	@failed=""; for check in $(ECO_RO_OWN_CHECKS); do \
		echo "$(ECO_RO_LEVEL): own check $$check"; \
		$(MAKE) --no-print-directory $(ECO_RO_OWN_SETTINGS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(ECO_RO_LEVEL): own checks failed:$$failed"; exit 1; fi; \
	echo "$(ECO_RO_LEVEL): every own check passed"

# The routed tile before the ECO, whose spares are unused, must fail the check of the used spares
eco-ro-write-own-fails: $(ECO_RO_CHANGES).json
	@mkdir -p $(ECO_RO_TILE)/fail
	@if $(tile_floorplan_check) --only spares --spare-used $(ECO_RO_CHANGES).json --def $(ECO_RO_START).def \
		> $(ECO_RO_TILE)/fail/used_spares.log 2>&1; then cat $(ECO_RO_TILE)/fail/used_spares.log; \
		echo "$(ECO_RO_LEVEL): the spare check passed the tile before the ECO"; exit 1; fi
	@grep "FAIL\|used faults" $(ECO_RO_TILE)/fail/used_spares.log | head -n 4
	@grep -q "pin Y drives nothing, though the change list uses it" $(ECO_RO_TILE)/fail/used_spares.log
	@echo "$(ECO_RO_LEVEL): the spare check refuses the tile whose used spares are unconnected, as it must"

# Hand-off views of the ECO's tile, with the configuration's partition, and the change list in the notes
ECO_RO_HANDOFF = $(ECO_RO_TILE)/handoff
ECO_RO_TITLE = Bandama-ARB hand-off views, release 2.2, $(ECO_RO_LEVEL)
# The texts go inside single quotes, so they hold no apostrophe.
ECO_RO_ABOUT = These are the views of release 2.2. The tile is the routed $(TILE_LEVEL) with the metal-only ECO that \
	refuses writes to ID and STATUS, made with spare gates of the tile, and the partition is the one of that \
	configuration. The constraints have the core period of $(CORE_PERIOD_NS) ns written in.
ECO_RO_HANDOFF_SETTINGS = HANDOFF=$(ECO_RO_HANDOFF) HANDOFF_WORK=$(ECO_RO_TILE)/handoff_work \
	HANDOFF_TILE_STAGE=$(ECO_RO_TILE)/8_ro_write HANDOFF_TILE_GDS=$(ECO_RO_GDS) \
	HANDOFF_NOTES_OPTIONS='--title "$(ECO_RO_TITLE)" --about "$(ECO_RO_ABOUT)" --change-list $(ECO_RO_CHANGES).txt'
.PHONY: eco-ro-write-handoff
eco-ro-write-handoff: $(ECO_RO_CHANGES).txt
	@$(MAKE) --no-print-directory $(ECO_RO_HANDOFF_SETTINGS) handoff
	@grep -q "^Change list" $(ECO_RO_HANDOFF)/NOTES.rst || { echo "$(ECO_RO_LEVEL): the notes lack the change list"; exit 1; }

# Picture of the changed wiring, the other nets hidden
ECO_RO_PICTURE ?= doc/images/$(ECO_RO_LEVEL)_wiring.png
.PHONY: eco-ro-write-picture
eco-ro-write-picture: $(ECO_RO_TILE)/8_ro_write.def $(ECO_RO_FLOW)/picture.tcl
	@mkdir -p $(dir $(ECO_RO_PICTURE))
	@$(call eco_ro_run,picture,PLATFORM_DIR=$(PLATFORM_DIR) TILE_LPHY_VIEWS=$(TILE_LPHY) TILE_PORT_VIEWS=$(TILE_PORT_VIEWS) \
		TILE_STAGE_IN=$(ECO_RO_TILE)/8_ro_write.def ECO_NETS=$(ECO_RO_TILE)/eco_nets.txt ECO_PICTURE=$(ECO_RO_PICTURE) \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 2 -exit $(ECO_RO_FLOW)/picture.tcl,)
	@grep -h "^picture:" $(ECO_RO_LOGS)/picture.log
