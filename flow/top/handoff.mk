# HAND-OFF VIEWS OF THE TOP
# The top's abstract and timing views, the tile's budgets at each corner, the read-back of both
# levels' views, the resolved SDC files and the tile port budget table. Each session runs again
# only when the content of its inputs changes.
include tools/handoff.mk

VIEWS_BUILD ?= build/views
TOP_VIEWS_DIR = $(VIEWS_BUILD)/prach_top
TILE_BUDGETS_DIR = $(VIEWS_BUILD)/prach_tile
READBACK_DIR = $(VIEWS_BUILD)/readback
PORT_FLAT_DIR = $(VIEWS_BUILD)/flat
SDC_BUILD = $(VIEWS_BUILD)/sdc
VIEW_STAMPS = $(VIEWS_BUILD)/stamps
TOP_PLAIN_DIR = $(VIEWS_BUILD)/prach_top_no_derate
TILE_PLAIN_DIR = $(VIEWS_BUILD)/prach_tile_no_derate
READBACK_PLAIN_DIR = $(VIEWS_BUILD)/readback_no_derate
READBACK_DERATED_DIR = $(VIEWS_BUILD)/readback_derated

# The stamps are kept between runs, or every session would run again.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_STAMPS)/top_views_$(corner) $(VIEW_STAMPS)/tile_budgets_$(corner) \
  $(VIEW_STAMPS)/tile_readback_$(corner) $(TOP_PLAIN_DIR)/prach_top_$(corner).routed.tsv \
  $(TILE_PLAIN_DIR)/prach_tile_$(corner).clock.rpt) $(foreach tag,SS TT FF,$(VIEW_STAMPS)/port_flat_$(tag))

.PHONY: top-abstract top-abstract-refuses top-views tile-budgets view-readback handoff-sdc handoff-sdc-refuses port-budgets

# ABSTRACT
top-abstract: $(TOP_VIEWS_DIR)/prach_top.lef

$(VIEW_STAMPS)/top_abstract: FORCE
	@$(call stamp,$(TOP_BUILD)/detail_route.odb flow/top/abstract.tcl flow/top/setup.tcl signoff/prach_top.bumps.toml \
	  $(TILE_VIEWS)/prach_tile.lef tools/handoff.mk tools/hooks/handoff_checks.tcl)

$(TOP_VIEWS_DIR)/prach_top.lef: $(VIEW_STAMPS)/top_abstract
	mkdir -p $(@D)
	FLOW_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) TILE_LIB=$(TILE_LIB) ABSTRACT_LEF=$@ \
	  ABSTRACT_BUMPS=signoff/prach_top.bumps.toml $(RUN_HANDOFF) flow/top/abstract.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -20 $(@D)/abstract.log; rm -f $@; exit 1; }

# A bump plan that feeds VDD alone must stop the abstract.
top-abstract-refuses:
	mkdir -p $(VIEWS_BUILD)/refuses
	@if FLOW_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) TILE_LIB=$(TILE_LIB) \
	    ABSTRACT_LEF=$(VIEWS_BUILD)/refuses/prach_top.lef ABSTRACT_BUMPS=tests/cases/abstract_no_vss/bumps.toml \
	    $(RUN_HANDOFF) flow/top/abstract.tcl > $(VIEWS_BUILD)/refuses/abstract.log 2>&1; then \
	  tail -5 $(VIEWS_BUILD)/refuses/abstract.log; echo "the bump plan without VSS was accepted"; exit 1; fi
	grep -E 'the bump plan has no feed point on VSS' $(VIEWS_BUILD)/refuses/abstract.log

# TIMING VIEWS
# Each corner's view is written in a session of its own, with its clock insertion report, its
# budgets resolved to reference pins and its port paths.
top-views: $(TOP_VIEWS_DIR)/prach_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/prach_top_$(corner).lib)

TOP_VIEW_SCRIPTS = flow/top/views.tcl flow/top/setup.tcl flow/top/port_groups.tcl flow/common/port_timing.tcl \
  constraints/prach_top_func.sdc tools/handoff.mk tools/hooks/handoff_checks.tcl

$(VIEW_STAMPS)/top_views_%: FORCE
	@$(call stamp,$(TOP_BUILD)/detail_route.odb $(TOP_BUILD)/detail_route.spef $(TILE_VIEWS)/prach_tile.lef \
	  $(TILE_VIEWS)/prach_tile_$*.lib $(TOP_VIEW_SCRIPTS))

# top_view_session CORNER DERATES: the routed top at one corner, with or without derates.
top_view_session = mkdir -p $(@D) && \
  FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=constraints/prach_top_func.sdc TILE_VIEWS=$(TILE_VIEWS) TILE_LIB=$(TILE_LIB) \
  VIEW_CORNER=$(1) VIEW_DERATES=$(2) VIEW_OUT=$(@D) VIEW_SPEF=$(TOP_BUILD)/detail_route.spef \
  $(RUN_HANDOFF) flow/top/views.tcl > $(@D)/views_$(1).log 2>&1 || { tail -20 $(@D)/views_$(1).log; rm -f $@; exit 1; }

$(TOP_VIEWS_DIR)/prach_top_%.lib: $(VIEW_STAMPS)/top_views_%
	$(call top_view_session,$*,on)
	test -s $@ && test -s $(@D)/prach_top_$*.clock.rpt

# The same sessions without derates, which show what the view's arcs carry.
$(TOP_PLAIN_DIR)/prach_top_%.routed.tsv: $(VIEW_STAMPS)/top_views_%
	$(call top_view_session,$*,off)
	test -s $@ && test -s $(@D)/prach_top_$*.clock.rpt

# The routed tile at each corner, as its views were written, for their read-back.
tile-budgets: $(foreach corner,$(VIEW_CORNERS),$(TILE_BUDGETS_DIR)/prach_tile_$(corner).clock.rpt)

$(VIEW_STAMPS)/tile_budgets_%: FORCE
	@$(call stamp,$(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/5_2_route.spef flow/tile/budgets.tcl flow/tile/port_groups.tcl \
	  flow/common/port_timing.tcl $(TILE_SDC) $(TILE_SETTINGS) tools/handoff.mk tools/hooks/handoff_checks.tcl)

# tile_budget_session CORNER DERATES
tile_budget_session = mkdir -p $(@D) && \
  FLOW_BUILD=$(TILE_BUILD) FLOW_SDC=$(TILE_SDC) FLOW_SETTINGS=$(TILE_SETTINGS) VIEW_CORNER=$(1) VIEW_DERATES=$(2) \
  VIEW_OUT=$(@D) VIEW_SPEF=$(TILE_BUILD)/5_2_route.spef $(RUN_HANDOFF) flow/tile/budgets.tcl > $(@D)/budgets_$(1).log 2>&1 \
  || { tail -20 $(@D)/budgets_$(1).log; rm -f $@; exit 1; }

$(TILE_BUDGETS_DIR)/prach_tile_%.clock.rpt: $(VIEW_STAMPS)/tile_budgets_%
	$(call tile_budget_session,$*,on)
	test -s $@

$(TILE_PLAIN_DIR)/prach_tile_%.clock.rpt: $(VIEW_STAMPS)/tile_budgets_%
	$(call tile_budget_session,$*,off)
	test -s $@

# READ-BACK
# Each view in a wrapper against its routed level, sign-off's timing and, for the top, the flat
# timing of both levels.
view-readback: $(READBACK_DIR)/prach_top_readback.rst $(READBACK_DIR)/prach_tile_readback.rst

READBACK_SCRIPTS = flow/common/readback.tcl flow/common/port_timing.tcl tools/handoff.mk tools/hooks/handoff_checks.tcl

# readback_session LEVEL CORNER VIEW NETLIST BUDGET_FOLDER [DERATES]: the view in a wrapper, under the
# budgets and clock report that the routed session in BUDGET_FOLDER wrote, with its global derates
# where DERATES is keep.
readback_session = mkdir -p $(@D) && \
  READBACK_OUT=$(@D) READBACK_CORNER=$(2) READBACK_LIB=$(3) READBACK_NETLIST=$(4) READBACK_DERATES=$(or $(6),drop) \
  READBACK_BUDGETS=$(5)/prach_$(1)_$(2).budgets.sdc READBACK_CLOCKS=$(5)/prach_$(1)_$(2).clock.rpt \
  $(RUN_HANDOFF) flow/$(1)/readback.tcl > $(@D)/prach_$(1)_$(2).log 2>&1 || { tail -20 $(@D)/prach_$(1)_$(2).log; exit 1; }

$(READBACK_DIR)/prach_top_%.readback.tsv: $(TOP_VIEWS_DIR)/prach_top_%.lib $(READBACK_SCRIPTS) flow/top/readback.tcl flow/top/port_groups.tcl
	$(call readback_session,top,$*,$<,$(TOP_BUILD)/detail_route.v,$(TOP_VIEWS_DIR))

$(READBACK_DERATED_DIR)/prach_top_%.readback.tsv: $(TOP_VIEWS_DIR)/prach_top_%.lib $(READBACK_SCRIPTS) flow/top/readback.tcl \
    flow/top/port_groups.tcl
	$(call readback_session,top,$*,$<,$(TOP_BUILD)/detail_route.v,$(TOP_VIEWS_DIR),keep)

$(READBACK_PLAIN_DIR)/prach_top_%.readback.tsv: $(TOP_VIEWS_DIR)/prach_top_%.lib $(TOP_PLAIN_DIR)/prach_top_%.routed.tsv \
    $(READBACK_SCRIPTS) flow/top/readback.tcl flow/top/port_groups.tcl
	$(call readback_session,top,$*,$<,$(TOP_BUILD)/detail_route.v,$(TOP_PLAIN_DIR))

# The tile's views count by their content only, so that no read-back starts a rebuild of the tile.
$(VIEW_STAMPS)/tile_readback_%: FORCE
	@$(call stamp,$(TILE_VIEWS)/prach_tile_$*.lib $(TILE_BUILD)/5_2_route.v)

$(READBACK_DIR)/prach_tile_%.readback.tsv: $(TILE_BUDGETS_DIR)/prach_tile_%.clock.rpt $(VIEW_STAMPS)/tile_readback_% \
    $(READBACK_SCRIPTS) flow/tile/readback.tcl flow/tile/port_groups.tcl
	$(call readback_session,tile,$*,$(TILE_VIEWS)/prach_tile_$*.lib,$(TILE_BUILD)/5_2_route.v,$(TILE_BUDGETS_DIR))

$(READBACK_DERATED_DIR)/prach_tile_%.readback.tsv: $(TILE_BUDGETS_DIR)/prach_tile_%.clock.rpt $(VIEW_STAMPS)/tile_readback_% \
    $(READBACK_SCRIPTS) flow/tile/readback.tcl flow/tile/port_groups.tcl
	$(call readback_session,tile,$*,$(TILE_VIEWS)/prach_tile_$*.lib,$(TILE_BUILD)/5_2_route.v,$(TILE_BUDGETS_DIR),keep)

$(READBACK_PLAIN_DIR)/prach_tile_%.readback.tsv: $(TILE_PLAIN_DIR)/prach_tile_%.clock.rpt $(VIEW_STAMPS)/tile_readback_% \
    $(READBACK_SCRIPTS) flow/tile/readback.tcl flow/tile/port_groups.tcl
	$(call readback_session,tile,$*,$(TILE_VIEWS)/prach_tile_$*.lib,$(TILE_BUILD)/5_2_route.v,$(TILE_PLAIN_DIR))

# The top's port paths in the flat timing of both levels, loaded as make flat-timing loads them.
$(VIEW_STAMPS)/port_flat_%: FORCE
	@$(call stamp,$(HANDOFF_TOP_RUN)/layout/final.v $(HANDOFF_TOP_RUN)/parasitics/$*.spef \
	  $(HANDOFF_TILE_RUN)/layout/final.v $(HANDOFF_TILE_RUN)/parasitics/$*.spef constraints/prach_top_func.sdc \
	  flow/top/port_flat.tcl flow/top/port_groups.tcl flow/common/port_timing.tcl tools/handoff.mk tools/hooks/handoff_checks.tcl)

$(PORT_FLAT_DIR)/prach_top_%.flat.tsv: $(VIEW_STAMPS)/port_flat_%
	mkdir -p $(@D)
	PORT_FLAT_CORNER=$* PORT_FLAT_OUT=$(@D) PORT_FLAT_SDC=constraints/prach_top_func.sdc \
	  PORT_FLAT_TOP_NETLIST=$(HANDOFF_TOP_RUN)/layout/final.v PORT_FLAT_TOP_SPEF_DIR=$(HANDOFF_TOP_RUN)/parasitics \
	  PORT_FLAT_TILE_NETLIST=$(HANDOFF_TILE_RUN)/layout/final.v PORT_FLAT_TILE_SPEF_DIR=$(HANDOFF_TILE_RUN)/parasitics \
	  $(RUN_HANDOFF) flow/top/port_flat.tcl > $(@D)/prach_top_$*.log 2>&1 || { tail -20 $(@D)/prach_top_$*.log; exit 1; }

READBACK_TOP_TABLES = $(foreach dir,$(READBACK_DIR) $(READBACK_PLAIN_DIR) $(READBACK_DERATED_DIR), \
  $(foreach corner,$(VIEW_CORNERS),$(dir)/prach_top_$(corner).readback.tsv))
$(READBACK_DIR)/prach_top_readback.rst: $(READBACK_TOP_TABLES) $(foreach tag,SS TT FF,$(PORT_FLAT_DIR)/prach_top_$(tag).flat.tsv) \
    scripts/view_readback.py
	$(PYTHON) scripts/view_readback.py --cell prach_top --views $(TOP_VIEWS_DIR) --readback $(READBACK_DIR) \
	  --plain-views $(TOP_PLAIN_DIR) --plain-readback $(READBACK_PLAIN_DIR) --derated-readback $(READBACK_DERATED_DIR) \
	  --signoff $(HANDOFF_TOP_RUN)/timing/func --flat $(PORT_FLAT_DIR) --out $(basename $@) > /dev/null

READBACK_TILE_TABLES = $(foreach dir,$(READBACK_DIR) $(READBACK_PLAIN_DIR) $(READBACK_DERATED_DIR), \
  $(foreach corner,$(VIEW_CORNERS),$(dir)/prach_tile_$(corner).readback.tsv))
$(READBACK_DIR)/prach_tile_readback.rst: $(READBACK_TILE_TABLES) scripts/view_readback.py
	$(PYTHON) scripts/view_readback.py --cell prach_tile --views $(TILE_BUDGETS_DIR) --readback $(READBACK_DIR) \
	  --plain-views $(TILE_PLAIN_DIR) --plain-readback $(READBACK_PLAIN_DIR) --derated-readback $(READBACK_DERATED_DIR) \
	  --signoff $(HANDOFF_TILE_RUN)/timing/func --out $(basename $@) > /dev/null

# RESOLVED SDC
# Each level's SDC of each mode, read on the routed level with its tree and both corners and
# written back with every budget as a number at a reference pin. Both files are then timed on the
# routed level in one session that holds both corners, as the copy was written, where they must
# agree, and in one session a corner, where the project's SDC picks each corner's own reference
# register and the figures are recorded beside each other.
HANDOFF_MODES = func shift
SDC_SESSIONS = SS FF both
handoff-sdc: $(SDC_BUILD)/sdc_compare.rst

# sdc_session OUT: one session of the routed level $$level in $$mode and $$corner (SS, FF or both)
# under $$file, the project's SDC or the resolved copy ($$kind), with the slack tables in OUT.
sdc_session = case $$level in \
    tile) build=$(SDC_BUILD); spef=$(TILE_BUILD)/5_2_route.spef ;; \
    top) build=$(TOP_BUILD); spef=$(TOP_BUILD)/detail_route.spef ;; esac; \
  joint=$$( [ $$corner = both ] && echo joint_ ); \
  name=prach_$${level}_$${mode}_$${corner}_$$kind; \
  FLOW_BUILD=$$build FLOW_SETTINGS=$(TILE_SETTINGS) TILE_VIEWS=$(TILE_VIEWS) TILE_LIB=$(TILE_LIB) \
    SDC_ODB=$(TILE_BUILD)/5_2_route.odb SDC_SPEF=$$spef SDC_FILE=$$file SDC_CORNER=$$corner SDC_MODE=$$mode \
    SDC_KIND=$$joint$$kind SDC_SLACK=$(1)/prach_$${level}_$${mode}_CORNER_$$joint$$kind.tsv \
    $(RUN_HANDOFF) flow/$$level/sdc_slack.tcl > $(1)/$$name.log 2>&1 || { tail -20 $(1)/$$name.log; exit 1; }

$(VIEW_STAMPS)/handoff_sdc: FORCE
	@$(call stamp,$(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/5_2_route.spef $(TOP_BUILD)/detail_route.odb \
	  $(TOP_BUILD)/detail_route.spef $(TILE_VIEWS)/prach_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/prach_tile_$(corner).lib) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/prach_tile_$(mode).sdc constraints/prach_top_$(mode).sdc) \
	  flow/top/write_sdc.tcl flow/top/sdc_slack.tcl flow/tile/write_sdc.tcl flow/tile/sdc_slack.tcl flow/top/setup.tcl \
	  flow/common/port_timing.tcl scripts/sdc_compare.py tools/handoff.mk tools/hooks/handoff_checks.tcl)

$(SDC_BUILD)/sdc_compare.rst: $(VIEW_STAMPS)/handoff_sdc
	rm -rf $(SDC_BUILD)
	mkdir -p $(SDC_BUILD)
	for mode in $(HANDOFF_MODES); do \
	  FLOW_BUILD=$(SDC_BUILD) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_SDC=constraints/prach_tile_$$mode.sdc \
	    SDC_ODB=$(TILE_BUILD)/5_2_route.odb SDC_SPEF=$(TILE_BUILD)/5_2_route.spef SDC_OUT=$(SDC_BUILD)/prach_tile_$$mode.sdc \
	    $(RUN_HANDOFF) flow/tile/write_sdc.tcl > $(SDC_BUILD)/write_prach_tile_$$mode.log 2>&1 \
	    || { tail -20 $(SDC_BUILD)/write_prach_tile_$$mode.log; exit 1; }; \
	  FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=constraints/prach_top_$$mode.sdc TILE_VIEWS=$(TILE_VIEWS) TILE_LIB=$(TILE_LIB) \
	    SDC_SPEF=$(TOP_BUILD)/detail_route.spef SDC_OUT=$(SDC_BUILD)/prach_top_$$mode.sdc \
	    $(RUN_HANDOFF) flow/top/write_sdc.tcl > $(SDC_BUILD)/write_prach_top_$$mode.log 2>&1 \
	    || { tail -20 $(SDC_BUILD)/write_prach_top_$$mode.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(SDC_SESSIONS); do \
	  for level in tile top; do \
	    for kind in source resolved; do \
	      if [ $$kind = source ]; then file=constraints/prach_$${level}_$$mode.sdc; \
	      else file=$(SDC_BUILD)/prach_$${level}_$$mode.sdc; fi; \
	      $(call sdc_session,$(SDC_BUILD)); \
	    done; done; done; done
	$(PYTHON) scripts/sdc_compare.py $(SDC_BUILD)

# A resolved tile SDC with the spectrum inputs' budget moved by a picosecond must fail the comparison.
handoff-sdc-refuses: $(SDC_BUILD)/sdc_compare.rst
	rm -rf $(VIEWS_BUILD)/refuses/sdc
	mkdir -p $(VIEWS_BUILD)/refuses/sdc
	cp $(SDC_BUILD)/*.tsv $(SDC_BUILD)/*.sdc $(VIEWS_BUILD)/refuses/sdc/
	sed -E '/get_ports \{west_spec_/s/^(set_input_delay )500\.0000 (.* -max )/\1501.0000 \2/' $(SDC_BUILD)/prach_tile_func.sdc \
	  > $(VIEWS_BUILD)/refuses/sdc/prach_tile_func.sdc
	! cmp -s $(SDC_BUILD)/prach_tile_func.sdc $(VIEWS_BUILD)/refuses/sdc/prach_tile_func.sdc
	level=tile; mode=func; corner=both; kind=resolved; file=$(VIEWS_BUILD)/refuses/sdc/prach_tile_func.sdc; \
	  $(call sdc_session,$(VIEWS_BUILD)/refuses/sdc)
	@if $(PYTHON) scripts/sdc_compare.py $(VIEWS_BUILD)/refuses/sdc > $(VIEWS_BUILD)/refuses/sdc.log 2>&1; then \
	  cat $(VIEWS_BUILD)/refuses/sdc.log; echo "the moved budget was accepted"; exit 1; fi
	grep -E '^FAIL prach_tile func (SS|FF) both corners spectrum in setup' $(VIEWS_BUILD)/refuses/sdc.log

# PORT BUDGET TABLE
port-budgets: $(VIEWS_BUILD)/tile_port_budgets.rst

# FLAT_BUILD is set after this file is read, so the flat run counts by a stamp.
$(VIEW_STAMPS)/port_budgets: FORCE
	@$(call stamp,$(HANDOFF_FLAT_RUN)/flat_timing.csv $(HANDOFF_FLAT_RUN)/func_SS.tsv constraints/prach_tile_func.sdc \
	  constraints/prach_tile_shift.sdc scripts/port_budgets.py)

$(VIEWS_BUILD)/tile_port_budgets.rst: $(VIEW_STAMPS)/port_budgets
	mkdir -p $(@D)
	$(PYTHON) scripts/port_budgets.py $(HANDOFF_FLAT_RUN) --out $(basename $@) > /dev/null
