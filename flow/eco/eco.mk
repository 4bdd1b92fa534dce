# ECO 1: LEAKAGE MASK OF THE SEARCH
# The released sources stay as they are. make applies the patches in eco/ to a copy in ECO_SOURCE,
# synthesizes the copy, lists the logic that it adds to the routed top of release 1.0 and carries that
# logic into the routed database, which TOP_BUILD keeps as the start.
ECO_BUILD ?= build/eco1
ECO_SOURCE ?= $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RELEASED := $(shell find rtl tb model sim tests/cases -type f ! -path '*/__pycache__/*' 2>/dev/null | sort) tests/test_model.py design.json
ECO_RTL = $(ECO_SOURCE)/rtl/prach_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/prach_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
ECO_SCOPE ?= u_detector.u_search.
ECO_START = $(TOP_BUILD)/detail_route
ECO_STAGE_ENV = $(TOP_STAGE_ENV) FLOW_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_LIST=$(ECO_BUILD)/eco_list.tcl

include tools/eco.mk

.PHONY: eco-source eco-synth eco-list eco-place eco-route eco-gds eco-signoff eco-model-tests eco-leakage-table eco-fix

eco-source: $(ECO_BUILD)/stamps/source

$(ECO_BUILD)/stamps/source.inputs: FORCE
	@$(call stamp,$(ECO_PATCHES) scripts/eco_source.py $(ECO_RELEASED))

$(ECO_BUILD)/stamps/source: $(ECO_BUILD)/stamps/source.inputs
	$(PYTHON) scripts/eco_source.py --out $(ECO_SOURCE) $(ECO_PATCHES)
	touch $@

# The patched model's own tests, in the copy.
eco-model-tests: eco-source
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q tests/test_model.py

# SYNTHESIS OF THE PATCHED COPY
# The same script and tile view as the released top, so that only the patched RTL differs.
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/stamps/source FORCE
	@$(call stamp,$(ECO_RTL) $(wildcard $(TILE_LIB)) tools/synth_top.tcl tools/top.mk constraints/prach_top_func.sdc)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth
	mkdir -p $(ECO_BUILD)/synth
	$(TOP_SYNTH) $(ECO_BUILD)/synth $(NUM_BEAMS) $(TOP_TILE_LIB) $(ECO_RTL) \
	  > $(ECO_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth.log; rm -f $@; exit 1)
	cp $(ECO_BUILD)/synth/synth.v $@

# ECO LIST
# Endpoints of the patched modules whose logic changed, the new registers, and the gates of the new
# synthesis that the routed top lacks.
ECO_LEF = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TILE_VIEWS)/prach_tile.lef
ECO_LIBERTY = $(foreach group,AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz)
eco-list: $(ECO_BUILD)/eco_list.json

$(ECO_BUILD)/stamps/eco_list: $(ECO_BUILD)/synth.v FORCE
	@$(call stamp,$(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v $(ECO_START).v scripts/eco_netlist.py)

$(ECO_BUILD)/eco_list.json: $(ECO_BUILD)/stamps/eco_list
	$(PYTHON) scripts/eco_netlist.py --old $(TOP_BUILD)/synth.v --new $(ECO_BUILD)/synth.v --routed $(ECO_START).v \
	  --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) --out $@ | tee $(ECO_BUILD)/eco_list.log

# LAYOUT OF THE CHANGE
eco-place: $(ECO_BUILD)/eco_place.odb
eco-route: $(ECO_BUILD)/eco_route.odb
eco-fix: $(ECO_BUILD)/detail_route.odb

$(ECO_BUILD)/stamps/eco_place: $(ECO_BUILD)/eco_list.json FORCE
	@$(call stamp,flow/eco/place.tcl $(TOP_INPUTS) $(ECO_BUILD)/eco_list.json $(ECO_START).odb $(TOP_LATE_VIEWS))

$(ECO_BUILD)/eco_place.odb: $(ECO_BUILD)/stamps/eco_place
	$(ECO_STAGE_ENV) FLOW_STAGE=eco_place $(ECO_PNR) flow/eco/place.tcl \
	  > $(ECO_BUILD)/eco_place.log 2>&1 || (tail -20 $(ECO_BUILD)/eco_place.log; rm -f $@; exit 1)

$(ECO_BUILD)/stamps/eco_route: $(ECO_BUILD)/eco_place.odb FORCE
	@$(call stamp,flow/eco/route.tcl $(TOP_INPUTS) $(ECO_BUILD)/eco_place.odb $(TOP_LATE_VIEWS))

$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/stamps/eco_route
	$(ECO_STAGE_ENV) FLOW_STAGE=eco_route FLOW_THREADS=8 $(TOP_PNR) flow/eco/route.tcl \
	  > $(ECO_BUILD)/eco_route.log 2>&1 || (tail -20 $(ECO_BUILD)/eco_route.log; rm -f $@; exit 1)

# The last misses of the routed change, repaired on its extraction with every start cell kept.
$(ECO_BUILD)/stamps/eco_fix: $(ECO_BUILD)/eco_route.odb FORCE
	@$(call stamp,flow/eco/fix.tcl $(TOP_INPUTS) $(ECO_BUILD)/eco_route.odb $(TOP_LATE_VIEWS))

$(ECO_BUILD)/detail_route.odb: $(ECO_BUILD)/stamps/eco_fix
	$(ECO_STAGE_ENV) FLOW_STAGE=eco_fix FLOW_THREADS=8 $(ECO_PNR) flow/eco/fix.tcl \
	  > $(ECO_BUILD)/eco_fix.log 2>&1 || (tail -20 $(ECO_BUILD)/eco_fix.log; rm -f $@; exit 1)

# The [frozen] table of the ECO's sign-off lists every cell that the change added, removed or resized.
# Sign-off compares the committed copy with this one; make eco-frozen renews the committed copy.
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/detail_route.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --build $(ECO_BUILD) --start $(ECO_START).def --out $@

.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/frozen.toml
	cp $< signoff/prach_top_eco1.frozen.toml

# The merged layout takes the same tile GDS as release 1.0.
eco-gds: $(ECO_BUILD)/prach_top.gds $(ECO_BUILD)/frozen.toml

$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/detail_route.odb FORCE
	@$(call stamp,$(ECO_BUILD)/detail_route.def flow/top/gds.py $(TILE_VIEWS)/prach_tile.gds)

$(ECO_BUILD)/prach_top.gds: $(ECO_BUILD)/stamps/gds
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/top/gds.py $(ECO_BUILD)/detail_route.def $(TILE_VIEWS) $@ \
	  > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; rm -f $@; exit 1)

ECO_SIGNOFF_OUT ?= build/signoff/prach_top_eco1
eco-signoff: $(ECO_BUILD)/prach_top.gds
	signoff run signoff/prach_top_eco1.toml -D tile=$(TILE_VIEWS) -j 8 --out $(ECO_SIGNOFF_OUT)

# The model's measurement of the mask against release 1.0, on the same trials (about 2 minutes on
# six processes); runs/eco1_leakage_table.rst keeps its last result.
eco-leakage-table: eco-source
	$(PYTHON) scripts/leakage_table.py model $(ECO_SOURCE)/model --cases tests/cases \
	  --rst $(ECO_BUILD)/leakage_table.rst --csv $(ECO_BUILD)/leakage_table.csv > $(ECO_BUILD)/leakage_table.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/leakage_table.log; exit 1; }

# HAND-OFF OF RELEASE 1.1
# The hand-off package, built from the ECO's routed top and its own sign-off run, with views and a
# package folder of its own. The tile's part is that of release 1.0. make handoff builds it too.
ECO_VIEWS_BUILD ?= build/views_eco1
ECO_HANDOFF ?= build/handoff_eco1
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff-package TOP_BUILD=$(ECO_BUILD) HANDOFF_TOP_RUN=$(ECO_SIGNOFF_OUT) \
	  VIEWS_BUILD=$(ECO_VIEWS_BUILD) HANDOFF=$(ECO_HANDOFF)
