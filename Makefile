include tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3

# TILE INPUTS
TILE_BUILD ?= build/prach_tile
TILE_DESIGN ?= designs/prach_tile.json
# The design's file list also holds the SRAM simulation models, which synthesis must not build.
TILE_RTL ?= $(filter-out sim/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN) 2>/dev/null))
TILE_SDC ?= constraints/prach_tile_func.sdc
TILE_SETTINGS ?= flow/tile/settings.tcl
TILE_LAST := 3_4_detail_place

# A stage runs again only when the content of its inputs changes: each stamp holds their sums and is
# rewritten only when these differ.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && { if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; }

.DEFAULT_GOAL := tile
.PHONY: FORCE tile tile-synth tile-abstract tile-picture tile-equivalence tile-check tile-early tile-faults tile-clean
FORCE:

tile: $(TILE_BUILD)/$(TILE_LAST).odb

# SYNTHESIS
$(TILE_BUILD)/stamps/1_synth: FORCE
	@test -n "$(TILE_RTL)" || { echo "no RTL list: $(TILE_DESIGN) is missing or names no files"; exit 1; }
	@$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth_tile.tcl tools/flow.mk)

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/1_synth
	mkdir -p $(TILE_BUILD)/synth $(TILE_BUILD)/logs
	$(RUN_SYNTHESIS) $(TILE_BUILD)/synth $(TILE_SDC) $(TILE_RTL) > $(TILE_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/synth.log; exit 1; }
	cp $(TILE_BUILD)/synth/prach_tile.v $@

tile-synth: $(TILE_BUILD)/1_synth.v

# LAYOUT STAGES
LAYOUT_INPUTS := flow/common/stage.tcl $(TILE_SETTINGS) $(TILE_SDC) tools/flow.mk tools/hooks/end_checks.tcl

run_stage = mkdir -p $(TILE_BUILD)/logs && \
  FLOW_BUILD=$(TILE_BUILD) FLOW_SDC=$(TILE_SDC) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_NETLIST=$(TILE_BUILD)/1_synth.v FLOW_STAGE=$(1) \
  $(RUN_LAYOUT) flow/tile/$(1).tcl > $(TILE_BUILD)/logs/$(1).log 2>&1 \
  || { tail -20 $(TILE_BUILD)/logs/$(1).log; exit 1; }

# tile_stage SCRIPT RESULT INPUT
define tile_stage
$(TILE_BUILD)/stamps/$(2): $(3) FORCE
	@$$(call stamp,flow/tile/$(1).tcl $(LAYOUT_INPUTS) $(3))

$(TILE_BUILD)/$(2).odb: $(TILE_BUILD)/stamps/$(2)
	$$(call run_stage,$(1))

.PHONY: tile-$(subst _,-,$(1))
tile-$(subst _,-,$(1)): $(TILE_BUILD)/$(2).odb
endef

$(eval $(call tile_stage,floorplan,2_1_floorplan,$(TILE_BUILD)/1_synth.v))
$(eval $(call tile_stage,macros,2_2_macros,$(TILE_BUILD)/2_1_floorplan.odb))
$(eval $(call tile_stage,taps,2_3_taps,$(TILE_BUILD)/2_2_macros.odb))
$(eval $(call tile_stage,power_grid,2_4_power_grid,$(TILE_BUILD)/2_3_taps.odb))
$(eval $(call tile_stage,pins,2_5_pins,$(TILE_BUILD)/2_4_power_grid.odb))
$(eval $(call tile_stage,scan_swap,2_6_scan_swap,$(TILE_BUILD)/2_5_pins.odb))
$(eval $(call tile_stage,global_place,3_1_global_place,$(TILE_BUILD)/2_6_scan_swap.odb))
$(eval $(call tile_stage,scan_stitch,3_2_scan_stitch,$(TILE_BUILD)/3_1_global_place.odb))
$(eval $(call tile_stage,repair,3_3_repair,$(TILE_BUILD)/3_2_scan_stitch.odb))
$(eval $(call tile_stage,detail_place,3_4_detail_place,$(TILE_BUILD)/3_3_repair.odb))

# CLOCK TREE AND ROUTING
# Both corners are loaded from here on.
include tools/late_stages.mk
LATE_INPUTS := flow/tile/corners.tcl flow/tile/settings_late.tcl tools/hooks/late_checks.tcl tools/late_stages.mk tools/late_settings.tcl

run_late_stage = mkdir -p $(TILE_BUILD)/logs && \
  FLOW_BUILD=$(TILE_BUILD) FLOW_SDC=$(TILE_SDC) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_STAGE=$(1) \
  $(RUN_LATE_LAYOUT) flow/tile/$(1).tcl > $(TILE_BUILD)/logs/$(1).log 2>&1 \
  || { tail -20 $(TILE_BUILD)/logs/$(1).log; exit 1; }

# late_stage SCRIPT RESULT INPUT
define late_stage
$(TILE_BUILD)/stamps/$(2): $(3) FORCE
	@$$(call stamp,flow/tile/$(1).tcl $(LAYOUT_INPUTS) $(LATE_INPUTS) $(3))

$(TILE_BUILD)/$(2).odb: $(TILE_BUILD)/stamps/$(2)
	$$(call run_late_stage,$(1))

.PHONY: tile-$(subst _,-,$(1))
tile-$(subst _,-,$(1)): $(TILE_BUILD)/$(2).odb
endef

$(eval $(call late_stage,cts,4_1_cts,$(TILE_BUILD)/3_4_detail_place.odb flow/tile/scan_reorder.tcl))
$(eval $(call late_stage,global_route,5_1_grt,$(TILE_BUILD)/4_1_cts.odb))
$(eval $(call late_stage,detail_route,5_2_route,$(TILE_BUILD)/5_1_grt.odb))

# TIMING VIEWS AND GDS
# Each corner's view comes from a session of its own.
VIEW_CORNERS := slow typical fast
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/stamps/views_$(corner))
.PHONY: tile-views tile-gds tile-route-pictures tile-route-signoff
tile-views: $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/prach_tile_$(corner).lib)

$(TILE_BUILD)/stamps/views_%: $(TILE_BUILD)/5_2_route.odb FORCE
	@$(call stamp,$(TILE_BUILD)/5_2_route.odb flow/tile/views.tcl $(LAYOUT_INPUTS) $(LATE_INPUTS))

$(TILE_BUILD)/prach_tile_%.lib: $(TILE_BUILD)/stamps/views_%
	mkdir -p $(TILE_BUILD)/logs
	FLOW_BUILD=$(TILE_BUILD) FLOW_SDC=$(TILE_SDC) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_STAGE=views VIEW_CORNER=$* \
	  $(RUN_LATE_LAYOUT) flow/tile/views.tcl > $(TILE_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/views_$*.log; exit 1; }
	test -s $@

tile-gds: $(TILE_BUILD)/prach_tile.gds

$(TILE_BUILD)/stamps/gds: $(TILE_BUILD)/5_2_route.odb FORCE
	@$(call stamp,$(TILE_BUILD)/5_2_route.def flow/tile/gds.py)

$(TILE_BUILD)/prach_tile.gds: $(TILE_BUILD)/stamps/gds
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/tile/gds.py $(TILE_BUILD)/5_2_route.def $@ > $(TILE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }

ROUTE_STAGES := 4_1_cts 5_1_grt 5_2_route
tile-route-pictures: $(foreach stage,$(ROUTE_STAGES),$(TILE_BUILD)/pictures/$(stage).png)

$(TILE_BUILD)/stamps/picture_%: $(TILE_BUILD)/%.odb FORCE
	@$(call stamp,$(TILE_BUILD)/$*.def flow/tile/picture.tcl)

$(TILE_BUILD)/pictures/%.png: $(TILE_BUILD)/stamps/picture_%
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/$*.def PICTURE_PNG=$(abspath $@) \
	  openroad -exit -no_init flow/tile/picture.tcl > $(TILE_BUILD)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/picture_$*.log; exit 1; }
	test -s $@

# The routed netlist, hold cells and fill included, against the RTL.
.PHONY: tile-route-equivalence
tile-route-equivalence: $(TILE_BUILD)/5_2_route.odb
	$(RUN_EQUIVALENCE) $(TILE_BUILD)/equivalence_routed $(TILE_BUILD)/5_2_route.v $(TILE_BUILD)/synth/stages $(TILE_RTL)

# Sign-off's checks on the routed tile, by default its timing. The tile's sign-off configuration still
# names the placed DEF, so a copy that names the routed DEF and the GDS is made in the build folder.
ROUTE_SIGNOFF ?= $(TILE_BUILD)_cts/so
ROUTE_CHECKS ?= slack,electrical,clocks
tile-route-signoff: $(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/prach_tile.gds
	signoff run signoff/prach_tile.toml -D build=$(TILE_BUILD) -j $(THREADS) \
	  --only $(ROUTE_CHECKS) --out $(ROUTE_SIGNOFF)

# ABSTRACT
tile-abstract: $(TILE_BUILD)/prach_tile.lef

$(TILE_BUILD)/stamps/abstract: $(TILE_BUILD)/5_2_route.odb FORCE
	@$(call stamp,flow/tile/abstract.tcl $(LAYOUT_INPUTS) $(TILE_BUILD)/5_2_route.odb)

$(TILE_BUILD)/prach_tile.lef: $(TILE_BUILD)/stamps/abstract
	$(call run_stage,abstract)

# CHECKS AND PICTURE
tile-equivalence: $(TILE_BUILD)/$(TILE_LAST).odb
	$(RUN_EQUIVALENCE) $(TILE_BUILD)/equivalence $(TILE_BUILD)/$(TILE_LAST).v $(TILE_BUILD)/synth/stages $(TILE_RTL)

tile-check: $(TILE_BUILD)/$(TILE_LAST).odb
	$(PYTHON) scripts/check_floorplan.py --settings $(TILE_SETTINGS) --def $(TILE_BUILD)/$(TILE_LAST).def

tile-early: $(TILE_BUILD)/$(TILE_LAST).odb
	signoff run signoff/prach_tile.toml -D build=$(TILE_BUILD) -j $(THREADS) --out $(TILE_BUILD)/early \
	  --early $(TILE_BUILD)/$(TILE_LAST).def

# Each fault case must stop its stage.
tile-faults:
	$(RUN_FAULTS) $(TILE_BUILD)/faults

tile-picture: $(TILE_BUILD)/prach_tile.png

$(TILE_BUILD)/stamps/picture: $(TILE_BUILD)/$(TILE_LAST).odb FORCE
	@$(call stamp,flow/tile/picture.tcl $(TILE_BUILD)/$(TILE_LAST).def)

$(TILE_BUILD)/prach_tile.png: $(TILE_BUILD)/stamps/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/$(TILE_LAST).def PICTURE_PNG=$(abspath $@) \
	  openroad -exit -no_init flow/tile/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/picture.log; exit 1; }
	test -s $@

tile-clean:
	rm -rf $(TILE_BUILD)

# TOP
ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
endif

# CHECKS OF EVERY LANDING
.PHONY: check signoff
check:
	bash scripts/check.sh

# Both levels from the RTL to GDS, their whole sign-off runs and the project's own checks.
# RELEASE=1 runs both levels under the release bars.
RELEASE ?= 0
signoff:
	RELEASE=$(RELEASE) bash scripts/signoff.sh

# HAND-OFF VIEWS
# Built from the last make signoff and the flat timing run beside it: both GDS files, each level's
# abstract, timing views at three corners with their clock insertion and read-back, netlist, SPEF
# per corner, source and resolved SDC, the flat timing reports and the tile port budget table.
HANDOFF ?= build/handoff
HANDOFF_TILE_RUN ?= build/signoff/prach_tile
HANDOFF_TOP_RUN ?= build/signoff/prach_top
HANDOFF_FLAT_RUN ?= $(FLAT_BUILD)/timing
include flow/top/handoff.mk

HANDOFF_INPUTS = \
  $(foreach file,prach_tile.gds prach_tile.lef 5_2_route.odb 5_2_route.spef 5_2_route.v,$(TILE_BUILD)/$(file)) \
  $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/prach_tile_$(corner).lib) \
  $(foreach file,prach_top.gds detail_route.odb detail_route.spef detail_route.v,$(TOP_BUILD)/$(file)) \
  $(foreach run,$(HANDOFF_TILE_RUN) $(HANDOFF_TOP_RUN),$(run)/report.json $(run)/layout/final.v \
    $(foreach tag,SS TT FF,$(run)/parasitics/$(tag).spef $(run)/timing/func/$(tag)/sta.tsv)) \
  $(foreach file,flat_timing.rpt flat_timing.csv flat_skew.csv func_SS.tsv,$(HANDOFF_FLAT_RUN)/$(file)) \
  $(foreach mode,$(HANDOFF_MODES),constraints/prach_tile_$(mode).sdc constraints/prach_top_$(mode).sdc) \
  signoff/prach_top.bumps.toml

.PHONY: handoff handoff-package handoff-inputs
handoff: handoff-package

handoff-inputs:
	@missing=0; for path in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$path ]; then echo "handoff: missing input $$path"; missing=1; fi; done; \
	  if [ $$missing = 1 ]; then echo "handoff: run make signoff first, which also times both levels flat into $(HANDOFF_FLAT_RUN)"; exit 1; fi

handoff-package: handoff-inputs
	$(MAKE) --no-print-directory top-views view-readback handoff-sdc port-budgets
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/prach_tile $(HANDOFF)/prach_top $(HANDOFF)/flat
	cp $(TILE_BUILD)/prach_tile.gds $(TILE_BUILD)/prach_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/prach_tile_$(corner).lib \
	  $(TILE_BUDGETS_DIR)/prach_tile_$(corner).clock.rpt) $(HANDOFF)/prach_tile/
	cp $(HANDOFF_TILE_RUN)/layout/final.v $(HANDOFF)/prach_tile/prach_tile.v
	cp $(TOP_BUILD)/prach_top.gds $(TOP_VIEWS_DIR)/prach_top.lef $(TOP_VIEWS_DIR)/prach_top.pins.rpt \
	  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/prach_top_$(corner).lib $(TOP_VIEWS_DIR)/prach_top_$(corner).clock.rpt) \
	  $(HANDOFF)/prach_top/
	cp $(HANDOFF_TOP_RUN)/layout/final.v $(HANDOFF)/prach_top/prach_top.v
	for level in tile top; do \
	  run=$$( [ $$level = tile ] && echo $(HANDOFF_TILE_RUN) || echo $(HANDOFF_TOP_RUN) ); \
	  for corner in SS TT FF; do cp $$run/parasitics/$$corner.spef $(HANDOFF)/prach_$$level/prach_$${level}_$$corner.spef; done; \
	  for mode in $(HANDOFF_MODES); do \
	    cp constraints/prach_$${level}_$$mode.sdc $(HANDOFF)/prach_$$level/; \
	    cp $(SDC_BUILD)/prach_$${level}_$$mode.sdc $(HANDOFF)/prach_$$level/prach_$${level}_$$mode.resolved.sdc; done; \
	  cp $(READBACK_DIR)/prach_$${level}_readback.rst $(READBACK_DIR)/prach_$${level}_readback.csv $(HANDOFF)/prach_$$level/; \
	done
	cp $(HANDOFF_FLAT_RUN)/flat_timing.rpt $(HANDOFF_FLAT_RUN)/flat_timing.csv $(HANDOFF_FLAT_RUN)/flat_skew.csv \
	  $(VIEWS_BUILD)/tile_port_budgets.rst $(VIEWS_BUILD)/tile_port_budgets.csv $(HANDOFF)/flat/
	cp $(SDC_BUILD)/sdc_compare.rst $(SDC_BUILD)/sdc_compare.csv $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# SIMULATION CHECKS
include tools/own_checks.mk

OWN_BUILD ?= build/own_checks
FOUR_STATE_DESIGN ?= design.json
export FOUR_STATE_DESIGN
SCAN_NETLIST ?= $(TILE_BUILD)/$(TILE_LAST).v

.PHONY: four-state four-state-refuses scan-shift scan-shift-refuses

# No control output of the top may be unknown after both resets at their minimum lengths.
four-state:
	$(RUN_FOUR_STATE) $(OWN_BUILD)/four_state

# A gate wrapper that keeps its gate closed must leave a control output unknown.
four-state-refuses:
	@mkdir -p $(OWN_BUILD)
	@if $(RUN_FOUR_STATE) $(OWN_BUILD)/four_state_bad tests/cases/four_state_gate_without_reset/prach_clock_gate.sv \
	    > $(OWN_BUILD)/four_state_bad.log 2>&1; then \
	  cat $(OWN_BUILD)/four_state_bad.log; echo "the bad gate wrapper was accepted"; exit 1; fi
	grep -E '^[a-z_]+: unknown in [0-9]+ cycles' $(OWN_BUILD)/four_state_bad.log

# RESET WINDOW
# The top's netlist with a reset pin that falls 20 ps before chosen clk or ring_clk edges. Run after 'make top-synth'.
RESET_WINDOW_NETLIST ?= $(TOP_BUILD)/synth.v
RESET_WINDOW_BAD = tests/cases/reset_window_async_sync/prach_reset_sync.sv

# Faults that the bad synchronizer must show. The port synchronizers keep rpt_valid and ring_out_valid low
# from the fall, so its faults are the registers that it clears between edges and the sender's unknowns on the
# chain.
RESET_WINDOW_FAULT = chain chain_tiles report ring_out_ring ring_out_core
RESET_WINDOW_FAULT.chain = ^ring_rst_n/chain trial [0-9]+: window unknowns by instance:.* u_ring_(send|return) [0-9]+
RESET_WINDOW_FAULT.chain_tiles = ^ring_rst_n/chain trial [0-9]+: unknown at tile [0-9]+ west port
RESET_WINDOW_FAULT.report = ^rst_n/report trial [0-9]+: window unknowns by instance:.* u_report_queue [0-9]+
RESET_WINDOW_FAULT.ring_out_ring = ^ring_rst_n/ring_out trial [0-9]+: window unknowns by instance:.* u_ring_tx [0-9]+
RESET_WINDOW_FAULT.ring_out_core = ^rst_n/ring_out trial [0-9]+: window unknowns by instance:.* u_ring_tx [0-9]+

.PHONY: reset-window reset-window-refuses

# No port, tile ring port or register outside the synchronizers may take an unknown, and rpt_* and ring_out_*
# must stop at a reset pin's fall.
reset-window:
	$(RUN_RESET_WINDOW) $(RESET_WINDOW_NETLIST) $(OWN_BUILD)/reset_window

# The top built with a synchronizer that clears both stages at once must fail, with each of the faults above.
reset-window-refuses:
	@mkdir -p $(OWN_BUILD)/reset_window_bad
	@rm -f $(OWN_BUILD)/reset_window_bad/synth.v $(OWN_BUILD)/reset_window_bad/reset_window.log
	$(TOP_SYNTH) $(OWN_BUILD)/reset_window_bad $(NUM_BEAMS) none \
	  $(filter-out rtl/prach_reset_sync.sv,$(TOP_RTL)) $(RESET_WINDOW_BAD) \
	  > $(OWN_BUILD)/reset_window_bad/synth.log 2>&1 || (tail -20 $(OWN_BUILD)/reset_window_bad/synth.log; exit 1)
	@if $(RUN_RESET_WINDOW) $(OWN_BUILD)/reset_window_bad/synth.v $(OWN_BUILD)/reset_window_bad $(RESET_WINDOW_BAD) \
	    > $(OWN_BUILD)/reset_window_bad.log 2>&1; then \
	  cat $(OWN_BUILD)/reset_window_bad.log; echo "the netlist with the bad synchronizer was accepted"; exit 1; fi
	@missing=0; $(foreach fault,$(RESET_WINDOW_FAULT), \
	  grep -E '$(RESET_WINDOW_FAULT.$(fault))' $(OWN_BUILD)/reset_window_bad/reset_window.log | head -4 | grep . \
	    || { echo "no $(fault) fault in $(OWN_BUILD)/reset_window_bad/reset_window.log"; missing=1; };) \
	exit $$missing

# Every chain of the placed tile must shift a pattern through in exactly its length. Run after 'make tile'.
scan-shift:
	$(RUN_SCAN_SHIFT) $(SCAN_NETLIST) $(OWN_BUILD)/scan_shift

# The same netlist with one scan input rewired must fail on that chain.
scan-shift-refuses:
	@mkdir -p $(OWN_BUILD)/scan_shift_bad
	$(PYTHON) scripts/scan_netlist.py rewire $(SCAN_NETLIST) tests/cases/scan_broken_link/rewire.txt \
	  $(OWN_BUILD)/scan_shift_bad/netlist.v
	@if $(RUN_SCAN_SHIFT) $(OWN_BUILD)/scan_shift_bad/netlist.v $(OWN_BUILD)/scan_shift_bad \
	    > $(OWN_BUILD)/scan_shift_bad.log 2>&1; then \
	  cat $(OWN_BUILD)/scan_shift_bad.log; echo "the broken chain was accepted"; exit 1; fi
	grep -E '^chain [0-7]: FAIL' $(OWN_BUILD)/scan_shift_bad.log

# TOP SCAN SHIFT
# The top's netlist of one stage, with the routed tile's netlist in every instance.
TOP_SCAN_STAGE ?= place
TOP_SCAN_NETLIST ?= $(TOP_BUILD)/$(TOP_SCAN_STAGE).v
TOP_SCAN_TILE_NETLIST ?= $(TILE_BUILD)/5_2_route.v

.PHONY: top-scan-shift top-scan-shift-refuses

# Every chain of the top, tiles included, must shift a pattern through in exactly its traced length.
top-scan-shift:
	$(RUN_TOP_SCAN_SHIFT) $(TOP_SCAN_NETLIST) $(TOP_SCAN_TILE_NETLIST) $(OWN_BUILD)/top_scan_shift

# The same top netlist with one scan input rewired must fail on that chain.
top-scan-shift-refuses:
	@mkdir -p $(OWN_BUILD)/top_scan_shift_bad
	$(PYTHON) scripts/scan_netlist.py rewire $(TOP_SCAN_NETLIST) tests/cases/top_scan_broken_link/rewire.txt \
	  $(OWN_BUILD)/top_scan_shift_bad/netlist.v
	@if $(RUN_TOP_SCAN_SHIFT) $(OWN_BUILD)/top_scan_shift_bad/netlist.v $(TOP_SCAN_TILE_NETLIST) \
	    $(OWN_BUILD)/top_scan_shift_bad > $(OWN_BUILD)/top_scan_shift_bad.log 2>&1; then \
	  cat $(OWN_BUILD)/top_scan_shift_bad.log; echo "the broken chain was accepted"; exit 1; fi
	grep -E '^problem: |^chain [0-8]: FAIL|FAIL,' $(OWN_BUILD)/top_scan_shift_bad.log
	grep -qE '^chain [0-8]: FAIL' $(OWN_BUILD)/top_scan_shift_bad.log

# FLAT TIMING AND TOP TARGETS
include tools/flat_timing.mk

# By default the placed top, without parasitics, and the tile of its last sign-off run. Once the top
# has its own sign-off run, FLAT_TOP_SIGNOFF names that run's output folder.
FLAT_BUILD ?= build/flat
FLAT_TOP_SIGNOFF ?=
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_TOP_SIGNOFF)/layout/final.v,$(TOP_BUILD)/place.v)
FLAT_TOP_SPEF_DIR ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_TOP_SIGNOFF)/parasitics)
FLAT_TOP_DEF ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_TOP_SIGNOFF)/layout/final.def,$(TOP_BUILD)/place.def)
FLAT_TILE_SIGNOFF ?= build/so_tile_whole
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF_DIR ?= $(FLAT_TILE_SIGNOFF)/parasitics
FLAT_TILE_DEF ?= $(FLAT_TILE_SIGNOFF)/layout/final.def
FLAT_TILE_SPEF_OVERRIDES ?=
FLAT_REFUSED = $(FLAT_BUILD)/refuses

# flat_session FOLDER MODE CORNER
flat_session = FLAT_OUT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF_DIR),$(FLAT_TOP_SPEF_DIR)/$(3).spef) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_DIR)/$(3).spef FLAT_TILE_SPEF_OVERRIDES="$(FLAT_TILE_SPEF_OVERRIDES)" \
  $(RUN_FLAT_TIMING) > $(1)/$(2)_$(3).log 2>&1 || { tail -20 $(1)/$(2)_$(3).log; exit 1; }

.PHONY: flat-timing flat-timing-refuses top-targets top-targets-refuses

# Both levels timed flat in each mode at SS and FF. The report exits 1 on a failure and 2 while the
# top has no SPEF or no clock tree, since the figures are then incomplete.
flat-timing:
	rm -rf $(FLAT_BUILD)/timing
	mkdir -p $(FLAT_BUILD)/timing
	$(call flat_session,$(FLAT_BUILD)/timing,func,SS)
	$(call flat_session,$(FLAT_BUILD)/timing,func,FF)
	$(call flat_session,$(FLAT_BUILD)/timing,shift,SS)
	$(call flat_session,$(FLAT_BUILD)/timing,shift,FF)
	$(PYTHON) scripts/flat_timing.py $(FLAT_BUILD)/timing

# u_tile[5] with a late clock must fail the skew across the tiles and hold on the hop into it.
flat-timing-refuses:
	rm -rf $(FLAT_REFUSED)/late_clock
	mkdir -p $(FLAT_REFUSED)/late_clock
	for corner in SS FF; do \
	  $(PYTHON) scripts/spef_edit.py $(FLAT_TILE_SPEF_DIR)/$$corner.spef tests/cases/flat_late_clock/edits.txt \
	    $(FLAT_REFUSED)/late_clock/$$corner.spef || exit 1; done
	@if $(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_REFUSED)/late_clock \
	    FLAT_TILE_SPEF_OVERRIDES="5 $(FLAT_REFUSED)/late_clock" > $(FLAT_REFUSED)/late_clock.log 2>&1; then \
	  cat $(FLAT_REFUSED)/late_clock.log; echo "the late tile clock was accepted"; exit 1; fi
	grep -E '^FAIL (skew [a-z]+ (SS|FF) tiles|hold [a-z]+ (SS|FF) abutted_4_5)' $(FLAT_REFUSED)/late_clock.log
	grep -qE '^FAIL skew [a-z]+ (SS|FF) tiles' $(FLAT_REFUSED)/late_clock.log

# Channels between the placed tiles, the SLVT share of each level and of the whole, and the tile's
# utilization through the floorplan check.
top-targets:
	mkdir -p $(FLAT_BUILD)/targets
	$(PYTHON) scripts/check_top_targets.py --top-def $(FLAT_TOP_DEF) --tile-def $(FLAT_TILE_DEF) \
	  --report $(FLAT_BUILD)/targets/top_targets.rpt
	$(PYTHON) scripts/check_floorplan.py --settings $(TILE_SETTINGS) --def $(TILE_BUILD)/$(TILE_LAST).def

# A tile moved out of the channel limit, a tile whose RVT cells are all SLVT, and tile settings whose
# hold cells take far more area than allowed must each be refused.
top-targets-refuses:
	mkdir -p $(FLAT_REFUSED)/targets
	$(PYTHON) scripts/def_edit.py $(FLAT_TOP_DEF) tests/cases/top_channel_wide/edits.txt $(FLAT_REFUSED)/targets/top.def
	@if $(PYTHON) scripts/check_top_targets.py --top-def $(FLAT_REFUSED)/targets/top.def --tile-def $(FLAT_TILE_DEF) \
	    > $(FLAT_REFUSED)/targets/channel.log 2>&1; then \
	  cat $(FLAT_REFUSED)/targets/channel.log; echo "the wide channel was accepted"; exit 1; fi
	grep -E '^FAIL the channel from u_tile\[5\] to u_tile\[4\]' $(FLAT_REFUSED)/targets/channel.log
	$(PYTHON) scripts/def_edit.py $(FLAT_TILE_DEF) tests/cases/top_slvt_over/edits.txt $(FLAT_REFUSED)/targets/tile.def
	@if $(PYTHON) scripts/check_top_targets.py --top-def $(FLAT_TOP_DEF) --tile-def $(FLAT_REFUSED)/targets/tile.def \
	    > $(FLAT_REFUSED)/targets/slvt.log 2>&1; then \
	  cat $(FLAT_REFUSED)/targets/slvt.log; echo "the SLVT share was accepted"; exit 1; fi
	grep -E '^FAIL SLVT is .* of the cells of prach_tile' $(FLAT_REFUSED)/targets/slvt.log
	cat $(TILE_SETTINGS) tests/cases/tile_utilization_over/settings.tcl > $(FLAT_REFUSED)/targets/settings.tcl
	@if $(PYTHON) scripts/check_floorplan.py --settings $(FLAT_REFUSED)/targets/settings.tcl \
	    --def $(TILE_BUILD)/$(TILE_LAST).def > $(FLAT_REFUSED)/targets/utilization.log 2>&1; then \
	  cat $(FLAT_REFUSED)/targets/utilization.log; echo "the utilization was accepted"; exit 1; fi
	grep -E '^FAIL utilization' $(FLAT_REFUSED)/targets/utilization.log

# HOLD CELLS BY PATH
include tools/hold_cells.mk

# DENSITY OF THE WEST COLUMN
# Std cells of the routed top over the rows west of the tiles, in total and per band.
COLUMN_DEF ?= $(TOP_BUILD)/detail_route.def
.PHONY: column-density
column-density:
	mkdir -p $(HOLD_BUILD)
	$(PYTHON) scripts/column_density.py --def $(COLUMN_DEF) --report $(HOLD_BUILD)/column_density.rpt
