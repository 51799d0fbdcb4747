# gmme_top: synthesis, floorplan and placement on the tile's views, and the CI checks

TOP := build/gmme_top
TOP_JSON := design.json
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SETTINGS := flow/common/settings.tcl flow/top/settings.tcl
# Each stage stamps the shared settings and its own file under flow/top/settings
top_settings = $(TOP_SETTINGS) flow/top/settings/$(1).tcl
TOP_SETTINGS_ALL := $(TOP_SETTINGS) $(wildcard flow/top/settings/*.tcl)
TOP_SDC := constraints/gmme_top_func.sdc constraints/gmme_top_shift.sdc /opt/signoff/sdc.tcl

# Tile views
# Until the tile has written its LEF and Liberty, the top takes a stand-in abstract made
# from the tile's floorplan, and paths through the tiles stay untimed.
TOP_TILE_LEF := $(TILE)/views/gmme_tile.lef
ifeq ($(wildcard $(TOP_TILE_LEF)),)
TOP_TILE_LEF := $(TOP)/abstract/gmme_tile.lef
endif
TOP_TILE_LIB := $(wildcard $(TILE)/views/gmme_tile_SS.lib)

# Threads
# The top's stages run one after another with nothing beside them, on 12 threads (the
# tile's on 4, its detailed route on 8). A run repeats exactly only at the same thread
# count; top_route_4 and earlier ran on 4, their detailed routes on 8.
TOP_THREADS := 12
TOP_OPENROAD := $(subst -threads 4,-threads $(TOP_THREADS),$(OPENROAD))
# The detailed route runs alone on 14 of the 15 cores: on 12 its first pass used 9.4 of
# them (4 h 58 min of CPU in 31 min 44 s, runs/top_route_6) and is most of the top's time.
TOP_ROUTE_THREADS := 14

.PHONY: top-synth top-floorplan top-global top-place top-image top-cts top-route top-eco top-eco-shift top-final
.PHONY: top-fn top-early top-check top-check-case top-sources top-sources-case top-ci

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/place.odb $(TOP)/place_hold.rpt
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco_func.odb
top-eco-shift: $(TOP)/eco_shift.odb
top-final: $(TOP)/final.odb

# Synthesis
$(TOP)/synth.inputs: FORCE
	$(call stamp,$(TOP_JSON) $(TOP_RTL) flow/top/synth.tcl flow/common/synth_report.tcl $(call top_settings,synth),$(TOOL_VERSIONS))

$(TOP)/synth.v: $(TOP)/synth.inputs $(LIB_READY)
	$(call keep_before,$@)
	$(call run,env DESIGN_JSON=$(TOP_JSON) $(YOSYS) -c flow/top/synth.tcl,$(TOP)/logs/synth.log)
	$(call keep_after,$@,$<)

# Stand-in tile abstract
$(TOP)/abstract.inputs: FORCE
	$(call stamp,flow/top/tile_abstract.tcl flow/common/settings.tcl,$(TOOL_VERSIONS))

$(TOP)/abstract/gmme_tile.lef: $(TILE)/floorplan.odb $(TOP)/abstract.inputs
	@mkdir -p $(@D)
	$(call run,env OUT_DIR=$(@D) TILE_FLOORPLAN=$(TILE)/floorplan.odb $(OPENROAD) flow/top/tile_abstract.tcl,$(TOP)/logs/abstract.log)

# Floorplan, scan swap, pins and power grid
$(TOP)/floorplan.inputs: FORCE $(TOP_TILE_LEF)
	$(call stamp,flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl flow/common/report.tcl \
		$(TOP_TILE_LEF) $(call top_settings,floorplan),$(TOOL_VERSIONS))

# The tile's LEF is a prerequisite of the stamp, which hashes it, and not of the database:
# views rewritten with the same content left the top's database older than the LEF, and
# make rebuilt the top from its floorplan.
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP)/floorplan.inputs
	$(call run,env TILE_LEF=$(TOP_TILE_LEF) $(TOP_OPENROAD) flow/top/floorplan.tcl,$(TOP)/logs/floorplan.log)

# Global placement and scan chains
$(TOP)/global.inputs: FORCE
	$(call stamp,flow/top/global_place.tcl flow/top/libraries.tcl flow/common/scan_stitch.tcl flow/common/report.tcl \
		$(TOP_TILE_LIB) $(TOP_SDC) $(call top_settings,place),$(TOOL_VERSIONS))

$(TOP)/global.odb: $(TOP)/floorplan.odb $(TOP)/global.inputs
	$(call run,env TILE_LIB=$(TOP_TILE_LIB) $(TOP_OPENROAD) flow/top/global_place.tcl,$(TOP)/logs/global.log)

# Repair, detailed placement and the timing report
$(TOP)/place.inputs: FORCE
	$(call stamp,flow/top/place.tcl flow/top/tile_inputs.tcl flow/top/libraries.tcl flow/common/report.tcl \
		$(TOP_TILE_LIB) $(TOP_SDC) $(call top_settings,place),$(TOOL_VERSIONS))

$(TOP)/place.odb: $(TOP)/global.odb $(TOP)/place.inputs
	$(call run,env TILE_LIB=$(TOP_TILE_LIB) $(TOP_OPENROAD) flow/top/place.tcl,$(TOP)/logs/place.log)

# Hold at SS and FF on the placed design
$(TOP)/place_hold.rpt: $(TOP)/place.odb flow/top/hold.tcl
	$(call run,env TILE_VIEWS=$(TILE)/views $(TOP_OPENROAD) flow/top/hold.tcl,$(TOP)/logs/hold.log)

# Stages after placement, timed at SS and FF on the tile's views of each corner
TOP_TILE_VIEWS := $(foreach corner,SS FF,$(TILE)/views/gmme_tile_$(corner).lib $(TILE)/views/gmme_tile_clock_$(corner).txt)
TOP_LATE := flow/top/corners.tcl flow/common/report.tcl $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_SETTINGS)

# Clock trees and post-tree repair
$(TOP)/cts.inputs: FORCE
	$(call stamp,flow/top/cts.tcl flow/top/tile_inputs.tcl $(TOP_LATE) $(call top_settings,cts),$(TOOL_VERSIONS))

$(TOP)/cts.odb: $(TOP)/place.odb $(TOP)/cts.inputs
	$(call run,$(TOP_OPENROAD) flow/top/cts.tcl,$(TOP)/logs/cts.log)

# Global route with repair, then detailed route
$(TOP)/route.inputs: FORCE
	$(call stamp,flow/top/route.tcl flow/top/tile_inputs.tcl $(TOP_LATE) $(call top_settings,route),$(TOOL_VERSIONS))

$(TOP)/groute_func.odb: $(TOP)/cts.odb $(TOP)/route.inputs
	$(call run,env ROUTE_STEP=global $(TOP_OPENROAD) flow/top/route.tcl,$(TOP)/logs/groute.log)

# Hold and removal repair under the shift SDC, in a session of its own
$(TOP)/groute.odb: $(TOP)/groute_func.odb
	$(call run,env ROUTE_STEP=global_shift $(TOP_OPENROAD) flow/top/route.tcl,$(TOP)/logs/groute_shift.log)

$(TOP)/route.odb: $(TOP)/groute.odb
	$(call run,env ROUTE_STEP=detail $(subst -threads $(TOP_THREADS),-threads $(TOP_ROUTE_THREADS),$(TOP_OPENROAD)) flow/top/route.tcl,$(TOP)/logs/route.log)

# ECO on the routed database (flow/top/eco.tcl): the port registers' clock, then hold one
# round a mode, func and then shift (the reset pins' removal with test_mode high, which the
# flow's repairs under the functional SDC never see). Each round routes only the nets
# that its new cells touch, with every other wire held as special wiring, and fails if
# any held wire changes or any router violation is left.
$(TOP)/eco.inputs: FORCE
	$(call stamp,flow/top/eco.tcl flow/top/hold_list.tcl scripts/eco_wires.tcl $(TOP_LATE) $(call top_settings,route) flow/top/settings/eco.tcl,$(TOOL_VERSIONS))

$(TOP)/eco_clock.odb $(TOP)/eco_clock.spef &: $(TOP)/route.odb $(TOP)/eco.inputs
	$(call run,env ECO_MODE=clock $(TOP_OPENROAD) flow/top/eco.tcl,$(TOP)/logs/eco_clock.log)

$(TOP)/eco_func.odb $(TOP)/eco_func.spef &: $(TOP)/eco_clock.odb $(TOP)/eco_clock.spef $(TOP)/eco.inputs
	$(call run,env ECO_MODE=func $(TOP_OPENROAD) flow/top/eco.tcl,$(TOP)/logs/eco_func.log)

$(TOP)/eco_shift.odb $(TOP)/eco_shift.spef &: $(TOP)/eco_func.odb $(TOP)/eco_func.spef $(TOP)/eco.inputs
	$(call run,env ECO_MODE=shift $(TOP_OPENROAD) flow/top/eco.tcl,$(TOP)/logs/eco_shift.log)

# The routed top that the final stage fills, and its parasitics for the clock check and
# flat timing
TOP_ROUTED := eco_shift
TOP_ROUTED_SPEF := $(TOP)/$(TOP_ROUTED).spef

# Fill, final database and GDS with the tile's GDS merged
$(TOP)/final.inputs: FORCE
	$(call stamp,flow/top/finish.tcl flow/common/stream.py $(TILE)/views/gmme_tile.gds $(TILE)/views/gmme_tile.lef $(TOP_LATE) $(call top_settings,final),$(TOOL_VERSIONS))

$(TOP)/final.odb $(TOP)/final.gds &: $(TOP)/$(TOP_ROUTED).odb $(TOP)/final.inputs
	$(call run,env ROUTED_DB=$(TOP)/$(TOP_ROUTED).odb $(TOP_OPENROAD) flow/top/finish.tcl,$(TOP)/logs/final.log)

# Layout picture of a stage
TOP_IMAGE_STAGE ?= place
top-image: $(TOP)/$(TOP_IMAGE_STAGE).odb
	$(call run,env IMAGE_DB=$< IMAGE_BOXES=$(TOP)/$(TOP_IMAGE_STAGE).boxes $(OPENROAD) flow/common/image.tcl,$(TOP)/logs/image.log)
	klayout -zz -r flow/top/picture.py -rd boxes=$(TOP)/$(TOP_IMAGE_STAGE).boxes -rd png=$(TOP)/$(TOP_IMAGE_STAGE).png

# CI
top-fn:
	$(SIGNOFF) run signoff/gmme_top.toml --only lock,design,bench,coverage --out build/signoff/top-fn

top-early: $(TOP)/synth.v
	$(SIGNOFF) run signoff/gmme_top.toml --early $(TOP)/synth.v --out build/signoff/top-early

top-check: $(TOP)/floorplan.odb
	$(OPENROAD_PYTHON) scripts/check_top_floorplan.py $(TOP)/floorplan.odb

# The check must refuse the settings in tests/cases
top-check-case: $(TOP)/floorplan.odb
	@if $(OPENROAD_PYTHON) scripts/check_top_floorplan.py $(TOP)/floorplan.odb \
		--settings tests/cases/check_top_bad_settings.tcl > $(TOP)/logs/check_case.log 2>&1; then \
		cat $(TOP)/logs/check_case.log; echo "check_top_floorplan passed a bad case"; exit 1; fi
	@grep FAIL $(TOP)/logs/check_case.log

# Supply feed points
# signoff/gmme_top.power.toml is generated from the floorplan, and CI holds the committed
# copy to a fresh one. The generator must refuse a database without M9 straps.
top-sources: $(TOP)/floorplan.odb
	$(OPENROAD_PYTHON) scripts/bump_sources.py $(TOP)/floorplan.odb $(TOP)/power.toml
	diff signoff/gmme_top.power.toml $(TOP)/power.toml

top-sources-case: $(TILE)/floorplan.odb
	@if $(OPENROAD_PYTHON) scripts/bump_sources.py $(TILE)/floorplan.odb $(TOP)/power_case.toml \
		> $(TOP)/logs/sources_case.log 2>&1; then \
		echo "bump_sources passed a database without M9 straps"; exit 1; fi
	@grep "has no M9 strap" $(TOP)/logs/sources_case.log

top-ci: top-fn top-early top-check top-check-case top-sources top-sources-case top-pins-case

# Hold census (an analysis, not a check): the endpoints that the tree stage's hold repair
# works on, with that stage's hold buffers taken out, and every register's clock arrival
# on the tree stage's placement estimates against the final extraction
# (flow/top/hold_census.tcl, scripts/hold_census.py).
.PHONY: top-hold-census
TOP_CENSUS := build/checks/hold_census
top-hold-census: $(TOP)/cts.odb $(TOP)/final.odb $(TOP_ROUTED_SPEF)
	@mkdir -p $(TOP_CENSUS)
	env CENSUS_DB=$(TOP)/cts.odb CENSUS_OUT=$(TOP_CENSUS) CENSUS_TAG=cts CENSUS_HOLD=1 \
		$(OPENROAD) flow/top/hold_census.tcl > $(TOP_CENSUS)/cts.log 2>&1
	env CENSUS_DB=$(TOP)/final.odb CENSUS_SPEF=$(TOP_ROUTED_SPEF) CENSUS_OUT=$(TOP_CENSUS) CENSUS_TAG=final \
		$(OPENROAD) flow/top/hold_census.tcl > $(TOP_CENSUS)/final.log 2>&1
	$(PYTHON) scripts/hold_census.py $(TOP_CENSUS) --extracted final | tee $(TOP_CENSUS)/census.txt

# Clock estimates against extraction (an analysis, not a check): every register's and tile
# clock pin's arrival at SS on the final top, on its extraction and on placement estimates
# whose clock wires take the flow's layer or each resistance (kohm/um) and capacitance
# (fF/um) pair of CLOCK_ESTIMATE_RC, group by group (flow/top/clock_estimates.tcl,
# scripts/clock_estimates.py).
.PHONY: top-clock-estimates
TOP_ESTIMATES := build/checks/clock_estimates
CLOCK_ESTIMATE_RC ?= 0.012_0.145 0.012_0.170 0.020_0.120
TOP_ESTIMATE_INPUTS := $(TOP)/final.odb flow/top/clock_estimates.tcl flow/top/corners.tcl
$(TOP_ESTIMATES)/extracted.txt: $(TOP_ESTIMATE_INPUTS) $(TOP_ROUTED_SPEF)
	$(call run,env ESTIMATE_MODEL=extracted ESTIMATE_DB=$(TOP)/final.odb ESTIMATE_SPEF=$(TOP_ROUTED_SPEF) \
		ESTIMATE_OUT=$@ $(OPENROAD) flow/top/clock_estimates.tcl,$(TOP_ESTIMATES)/extracted.log)
$(TOP_ESTIMATES)/layer.txt: $(TOP_ESTIMATE_INPUTS)
	$(call run,env ESTIMATE_MODEL=layer ESTIMATE_DB=$(TOP)/final.odb ESTIMATE_OUT=$@ \
		$(OPENROAD) flow/top/clock_estimates.tcl,$(TOP_ESTIMATES)/layer.log)
$(TOP_ESTIMATES)/rc_%.txt: $(TOP_ESTIMATE_INPUTS)
	$(call run,env ESTIMATE_MODEL=rc ESTIMATE_R=$(word 1,$(subst _, ,$*)) ESTIMATE_C=$(word 2,$(subst _, ,$*)) \
		ESTIMATE_DB=$(TOP)/final.odb ESTIMATE_OUT=$@ $(OPENROAD) flow/top/clock_estimates.tcl,$(TOP_ESTIMATES)/rc_$*.log)
top-clock-estimates: $(TOP_ESTIMATES)/extracted.txt $(TOP_ESTIMATES)/layer.txt \
		$(foreach rc,$(CLOCK_ESTIMATE_RC),$(TOP_ESTIMATES)/rc_$(rc).txt)
	$(PYTHON) scripts/clock_estimates.py $(TOP_ESTIMATES)/extracted.txt layer=$(TOP_ESTIMATES)/layer.txt \
		$(foreach rc,$(CLOCK_ESTIMATE_RC),rc_$(rc)=$(TOP_ESTIMATES)/rc_$(rc).txt) | tee $(TOP_ESTIMATES)/estimates.txt
