# Hold cells of the routed tile and top, sorted by the path that each pads.
HOLD_BUILD ?= build/hold_cells
HOLD_THREADS ?= 2
RUN_HOLD_CELLS = $(LAYOUT) --no-guess -threads $(HOLD_THREADS) -exit flow/common/hold_cells.tcl

# hold_cells NAME DATABASE STAGE EARLIER_NETLIST
hold_cells = mkdir -p $(HOLD_BUILD) && \
  HOLD_DB=$(2) HOLD_STAGE=$(3) HOLD_EARLIER=$(4) HOLD_OUT=$(HOLD_BUILD)/$(1) \
  $(RUN_HOLD_CELLS) > $(HOLD_BUILD)/$(1).log 2>&1 || { tail -20 $(HOLD_BUILD)/$(1).log; exit 1; }

.PHONY: hold-cells
hold-cells:
	$(call hold_cells,hold_cells_tile,$(TILE_BUILD)/5_2_route.odb,global_route,$(TILE_BUILD)/4_1_cts.v)
	$(call hold_cells,hold_cells_top,$(TOP_BUILD)/detail_route.odb,routing,$(TOP_BUILD)/cts.v)
	cat $(HOLD_BUILD)/hold_cells_tile.txt $(HOLD_BUILD)/hold_cells_top.txt
