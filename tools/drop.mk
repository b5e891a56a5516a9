# Tile drop estimate at every landing

# The router's analysis of the routed tile, with each partition drawing what its own sign-off
# run read, gives the top's share of the summed drop (make own-ir-sum).
TILE_DROP_STAGE ?= $(TILE_BUILD)/7_eco
TILE_DROP = $(TILE_BUILD)/drop
TILE_DROP_PORT_RUN ?= $(SIGNOFF_OUT)/$(PORT_LEVEL)
tile_drop_power = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	$(TILE_DROP_PORT_RUN)/report.json 2>/dev/null)

# $(1): layout to analyse, $(2): output folder
tile_drop = @power="$(tile_drop_power)"; if [ -z "$$power" ]; then \
		echo "arb_tile: no partition power in $(TILE_DROP_PORT_RUN)/report.json"; exit 1; fi; \
	rm -rf $(2); mkdir -p $(2); \
	$(call tile_run,drop,DROP_OUT=$(2) DROP_PORT_MW=$$power TILE_STAGE_IN=$(1) $(TILE_LAYOUT) flow/arb_tile/drop.tcl); \
	echo "$$power" > $(2)/port_power_mw; \
	python3 scripts/grid_drop.py $(2) --out $(2)/grid_drop.csv

.PHONY: tile-drop tile-drop-weak
tile-drop: $(TILE_DROP_STAGE).def
	$(call tile_drop,$(TILE_DROP_STAGE).odb,$(TILE_DROP))

# The same layout with the M6 to M7 vias of one VDD landing row of u_port3 taken out
tile-drop-weak: $(TILE_DROP_STAGE).def tile-drop
	@python3 scripts/weaken_landing.py $(TILE_DROP_STAGE).def --blocks $(TILE_DROP)/blocks.csv \
		--instance u_port3 --net VDD --out $(TILE_DROP)_weak/weak.def
	$(call tile_drop,$(TILE_DROP)_weak/weak.def,$(TILE_DROP)_weak/grid)
