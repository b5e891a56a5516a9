# Tile floorplan check

TILE_FLOORPLAN_DEF ?= $(TILE_BUILD)/7_eco.def
TILE_FLOORPLAN_OUT ?= build/tile_floorplan
TILE_FLOORPLAN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TILE_LPHY)/lphy_quad.lef $(TILE_PORT_LEF)
# The tile's spare counts are the floorplan's, and its bound is the flow's own setting.
# An empty bound fails the spare part.
TILE_SPARE_DISTANCE_MAX ?= $(shell sed -n 's/^set spare_distance_max \([0-9.]*\).*/\1/p' flow/arb_tile/setup.tcl)
TILE_SPARE_OPTIONS ?= --spare-groups 8 --spare-clock core_clk=6 --spare-clock fab_clk=2 \
	--spare-distance-max=$(TILE_SPARE_DISTANCE_MAX)
tile_floorplan_check = python3 scripts/check_tile_floorplan.py $(addprefix --lef ,$(TILE_FLOORPLAN_LEFS)) $(TILE_SPARE_OPTIONS)

.PHONY: own-tile-floorplan own-fail-tile-floorplan

# Check the routed tile against its floorplan
# The routed DEF is not a prerequisite, so that the check never starts the flow and fails when the DEF is missing.
own-tile-floorplan:
	$(tile_floorplan_check) --def $(TILE_FLOORPLAN_DEF)

# Bad inputs, each an edit of the routed DEF
# A cell in the macro's halo, an M4 wire of a macro net deep over the macro, an unmirrored copy and one
# off the grid, u_port0 moved to the die's west edge to widen its channel past 10 um, pins moved off their
# partition and off the south edge, an M5 wire over a partition, and a DEF that has lost its pins.
tile_floorplan_bad_halo = /^COMPONENTS /{n;s/\(_ASAP7_75t_[A-Z]* .*PLACED ( \)[0-9]* [0-9]* )/\1300024 26460 )/}
tile_floorplan_bad_over_macro = /^    - lane_rst_n /,/;/s/^\(      + ROUTED \)\(.*\)/\1M4 ( 300000 12000 ) ( 310000 * )\n      NEW \2/
tile_floorplan_bad_partitions = s/^\(    - u_port2 arb_port + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 N ;/; \
	s/^\(    - u_port3 arb_port + [A-Z]* ( [0-9]*\)[0-9] /\11 /
tile_floorplan_bad_channels = s/^\(    - u_port0 arb_port + [A-Z]* ( \)[0-9]* /\10 /
tile_floorplan_bad_pins = /^    - xb0_valid /,/;/s/\(FIXED\|PLACED\) ( [0-9]* /\1 ( 600000 /; \
	/^    - lane_data\[0\] /,/;/s/\(FIXED\|PLACED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 60000 )/
tile_floorplan_bad_layers = /^    - xb0_valid /,/;/s/^\(      + ROUTED \)\(.*\)/\1M5 ( 60000 50000 ) ( * 60000 )\n      NEW \2/
tile_floorplan_bad_unread = /^PINS /,/^END PINS/d

# Edit the routed DEF, run one part on it and look for the line that names the fault
# $(1): case, $(2): part, $(3): the line that the log must hold
tile_floorplan_fails = mkdir -p $(TILE_FLOORPLAN_OUT); bad=$(TILE_FLOORPLAN_OUT)/bad_$(1); \
	echo "tile floorplan: $(1)"; \
	sed '$(tile_floorplan_bad_$(1))' $(TILE_FLOORPLAN_DEF) > $$bad.def || exit 1; \
	if $(tile_floorplan_check) --only $(2) --def $$bad.def > $$bad.log 2>&1; then cat $$bad.log; \
		echo "tile floorplan: the $(2) check passed the bad input $(1)"; exit 1; fi; \
	grep "FAIL\|cannot\|:   " $$bad.log | head -n 6; \
	if ! grep -qF "$(3)" $$bad.log; then echo "tile floorplan: $(1) failed, but not on the fault"; exit 1; fi; \
	rm -f $$bad.def

own-fail-tile-floorplan:
	@test -f $(TILE_FLOORPLAN_DEF) || { echo "tile floorplan: no $(TILE_FLOORPLAN_DEF)"; exit 1; }
	@$(call tile_floorplan_fails,halo,halo,overlaps the macro's 5.0 um halo)
	@$(call tile_floorplan_fails,over_macro,over-macro,M4 shape over the macro at)
	@$(call tile_floorplan_fails,partitions,partitions,u_port2 is N$(comma) not FN (MY))
	@grep -qF "is off the 0.432 um grid" $(TILE_FLOORPLAN_OUT)/bad_partitions.log \
		|| { echo "tile floorplan: partitions passed the copy off the grid"; exit 1; }
	@$(call tile_floorplan_fails,channels,channels,over the 10.0 um limit)
	@$(call tile_floorplan_fails,pins,pins,pin xb0_valid at x = 600.000 um is outside u_port0)
	@grep -qF "pin lane_data[0] is not on the south edge" $(TILE_FLOORPLAN_OUT)/bad_pins.log \
		|| { echo "tile floorplan: pins passed the lane pin off the south edge"; exit 1; }
	@$(call tile_floorplan_fails,layers,layers,M5 shape over u_port0 at)
	@$(call tile_floorplan_fails,unread,halo$(comma)pins,has no PINS section)
	@echo "tile floorplan: every part rejects its bad input, as it must"

# Spare check on bad inputs, each an edit of the level's DEF
# One spare taken out with its pins on the tie net, and one spare input taken off its tie net.
PORT_SPARES_OUT ?= $(PORT_LOGS)/spares
TILE_SPARES_OUT ?= $(TILE_FLOORPLAN_OUT)/spares
port_spares_check = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py
spares_bad_removed = /^    - spare_03_xor2 /d; s/ ( spare_03_xor2 [A-Za-z0-9]* )//g
spares_bad_open = s/ ( spare_05_aoi22 B2 )//

# Edit the DEF, run the spare part on it and look for the line that names the fault
# The unedited DEF must pass first, or a bad input would fail for another reason.
# $(1): level, $(2): case, $(3): DEF, $(4): check, $(5): output folder, $(6): the line that the log must hold
spares_fails = mkdir -p $(5); bad=$(5)/bad_$(2); \
	echo "$(1) spares: $(2)"; \
	$(4) --only spares --def $(3) > $(5)/good.log 2>&1 || { cat $(5)/good.log; \
		echo "$(1) spares: the spare check fails $(3) itself, so a bad input proves nothing"; exit 1; }; \
	sed '$(spares_bad_$(2))' $(3) > $$bad.def || exit 1; \
	if cmp -s $(3) $$bad.def; then echo "$(1) spares: the edit $(2) left $(3) as it was"; exit 1; fi; \
	if $(4) --only spares --def $$bad.def > $$bad.log 2>&1; then cat $$bad.log; \
		echo "$(1) spares: the spare check passed the bad input $(2)"; exit 1; fi; \
	grep "FAIL\|cannot\|:   [^ ]" $$bad.log | head -n 6; \
	if ! grep -qF "$(6)" $$bad.log; then echo "$(1) spares: $(2) failed, but not on the fault"; exit 1; fi; \
	rm -f $$bad.def

.PHONY: port-check-spares-fails tile-check-spares-fails
port-check-spares-fails:
	@test -f $(PORT_BUILD)/4_place.def || { echo "arb_port spares: no $(PORT_BUILD)/4_place.def"; exit 1; }
	@$(call spares_fails,arb_port,removed,$(PORT_BUILD)/4_place.def,$(port_spares_check),$(PORT_SPARES_OUT),spare_03_xor2 is missing)
	@grep -q "xor2: [0-9]* spares, not" $(PORT_SPARES_OUT)/bad_removed.log \
		|| { echo "arb_port spares: removed did not lower the count of xor2"; exit 1; }
	@$(call spares_fails,arb_port,open,$(PORT_BUILD)/4_place.def,$(port_spares_check),$(PORT_SPARES_OUT),spare_05_aoi22 pin B2 is open)
	@echo "arb_port spares: the spare check rejects both bad inputs, as it must"

tile-check-spares-fails:
	@test -f $(TILE_FLOORPLAN_DEF) || { echo "arb_tile spares: no $(TILE_FLOORPLAN_DEF)"; exit 1; }
	@$(call spares_fails,arb_tile,removed,$(TILE_FLOORPLAN_DEF),$(tile_floorplan_check),$(TILE_SPARES_OUT),spare_03_xor2 is missing)
	@grep -q "xor2: [0-9]* spares, not" $(TILE_SPARES_OUT)/bad_removed.log \
		|| { echo "arb_tile spares: removed did not lower the count of xor2"; exit 1; }
	@$(call spares_fails,arb_tile,open,$(TILE_FLOORPLAN_DEF),$(tile_floorplan_check),$(TILE_SPARES_OUT),spare_05_aoi22 pin B2 is open)
	@echo "arb_tile spares: the spare check rejects both bad inputs, as it must"

# Spares and chains of the routed partition
.PHONY: own-port-spares
own-port-spares:
	$(port_spares_check) --only spares,chains --def $(PORT_BUILD)/6_route.def
