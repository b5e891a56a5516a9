# Tile floorplan check

TILE_FLOORPLAN_DEF ?= $(TILE_BUILD)/7_eco.def
TILE_FLOORPLAN_OUT ?= build/tile_floorplan
TILE_FLOORPLAN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TILE_LPHY)/lphy_quad.lef $(TILE_PORT_LEF)
tile_floorplan_check = python3 scripts/check_tile_floorplan.py $(addprefix --lef ,$(TILE_FLOORPLAN_LEFS))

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
