# TOP LEVEL
# Stages of prach_top over the hardened tile. TILE_VIEWS holds the tile's abstract, TILE_LIB
# its slow-corner Liberty; the top is synthesized with the tile as a black box.
include tools/top.mk

TOP_BUILD ?= build/prach_top
TILE_VIEWS ?= build/prach_tile
TILE_LIB ?= $(TILE_VIEWS)/prach_tile_slow.lib
NUM_BEAMS ?= 8
TOP_RTL = rtl/prach_pkg.sv $(filter-out rtl/prach_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_TILE_LIB = $(if $(wildcard $(TILE_LIB)),$(TILE_LIB),none)
TOP_STAGE_ENV = FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=constraints/prach_top_func.sdc TILE_VIEWS=$(TILE_VIEWS) TILE_LIB=$(TILE_LIB)
TOP_STAGE_SCRIPTS = flow/top/setup.tcl constraints/prach_top_func.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-detail-route top-gds top-signoff top-route-picture top-early top-pictures top-bumps top-clock-branches

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-detail-route: $(TOP_BUILD)/detail_route.odb
top-gds: $(TOP_BUILD)/prach_top.gds

# Each stage runs again only when the content of its inputs changes, as the tile's stages do.
TOP_INPUTS = flow/top/setup.tcl constraints/prach_top_func.sdc tools/top.mk tools/hooks/top_checks.tcl tools/late_settings.tcl

$(TOP_BUILD)/stamps/synth: FORCE
	@$(call stamp,$(TOP_RTL) $(wildcard $(TILE_LIB)) tools/synth_top.tcl tools/top.mk constraints/prach_top_func.sdc)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	mkdir -p $(TOP_BUILD)
	$(TOP_SYNTH) $(TOP_BUILD) $(NUM_BEAMS) $(TOP_TILE_LIB) $(TOP_RTL) \
	  > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; rm -f $@; exit 1)

# top_stage STAGE PREVIOUS FILES [ENVIRONMENT]: the stage's script is flow/top/STAGE.tcl, and it
# runs after PREVIOUS. FILES, the tile's views among them, count only by their content, so that
# the top never starts a rebuild of the tile.
define top_stage
$(TOP_BUILD)/stamps/$(1): $(2) FORCE
	@$$(call stamp,flow/top/$(1).tcl $(TOP_INPUTS) $(2) $(3))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1)
	$(TOP_STAGE_ENV) FLOW_STAGE=$(1) $(4) $(TOP_PNR) flow/top/$(1).tcl \
	  > $(TOP_BUILD)/$(1).log 2>&1 || (tail -20 $(TOP_BUILD)/$(1).log; rm -f $$@; exit 1)
endef

# From the clock tree on, each stage also reads the tile's fast view. Detailed routing takes
# eight threads.
TOP_LATE_VIEWS = $(TILE_VIEWS)/prach_tile_slow.lib $(TILE_VIEWS)/prach_tile_fast.lib

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v,$(TILE_VIEWS)/prach_tile.lef flow/top/pdn.tcl))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,place,$(TOP_BUILD)/scan_swap.odb,flow/top/scan_stitch.tcl flow/top/scan_enable.tcl flow/top/report_ready.tcl))
$(eval $(call top_stage,cts,$(TOP_BUILD)/place.odb,flow/top/scan_reorder.tcl $(TOP_LATE_VIEWS)))
$(eval $(call top_stage,global_route,$(TOP_BUILD)/cts.odb,$(TOP_LATE_VIEWS)))
$(eval $(call top_stage,detail_route,$(TOP_BUILD)/global_route.odb,flow/top/hold_eco.tcl $(TOP_LATE_VIEWS),FLOW_THREADS=8))

# The merged layout takes each tile from the tile's own GDS.
$(TOP_BUILD)/stamps/gds: $(TOP_BUILD)/detail_route.odb FORCE
	@$(call stamp,$(TOP_BUILD)/detail_route.def flow/top/gds.py $(TILE_VIEWS)/prach_tile.gds)

$(TOP_BUILD)/prach_top.gds: $(TOP_BUILD)/stamps/gds
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/top/gds.py $(TOP_BUILD)/detail_route.def $(TILE_VIEWS) $@ \
	  > $(TOP_BUILD)/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/gds.log; rm -f $@; exit 1)

# Every check of the top, on the routed layout; SIGNOFF_OUT names the report folder.
SIGNOFF_OUT ?= build/signoff/prach_top
top-signoff: $(TOP_BUILD)/prach_top.gds
	signoff run signoff/prach_top.toml -D tile=$(TILE_VIEWS) -j 8 --out $(SIGNOFF_OUT)

# The sign-off copy of the bump plan's feed points, after a change of the floorplan.
top-bumps: $(TOP_BUILD)/floorplan.odb
	cp $(TOP_BUILD)/bumps.toml signoff/prach_top.bumps.toml

# Constraints and taps of the placed top, as CI holds them.
top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/prach_top.toml -D tile=$(TILE_VIEWS) --early $(TOP_BUILD)/place.def --out $(TOP_BUILD)/early

top-route-picture: $(TOP_BUILD)/detail_route.odb
	TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$(TOP_BUILD)/detail_route.def PICTURE_PNG=$(TOP_BUILD)/detail_route.png \
	  $(TOP_PICTURE) flow/top/picture.tcl

top-pictures: $(TOP_BUILD)/place.odb
	TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$(TOP_BUILD)/floorplan.def PICTURE_PNG=$(TOP_BUILD)/floorplan.png \
	  $(TOP_PICTURE) flow/top/picture.tcl
	TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$(TOP_BUILD)/place.png \
	  $(TOP_PICTURE) flow/top/picture.tcl

# Clock arrival at each tile's clk pin and at the top's registers by branch, on the routed top.
top-clock-branches: $(TOP_BUILD)/detail_route.odb
	$(TOP_STAGE_ENV) FLOW_STAGE=clock_branches $(TOP_PNR) flow/top/clock_branches.tcl > $(TOP_BUILD)/clock_branches.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/clock_branches.log; exit 1)
	cat $(TOP_BUILD)/clock_branches.rpt
