# gmme_tile: synthesis, floorplan, placement, views and the CI checks

TILE := build/gmme_tile
TILE_JSON := designs/gmme_tile.json
TILE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))')
TILE_SETTINGS := flow/common/settings.tcl flow/tile/settings.tcl
# Each stage stamps the shared settings and its own file under flow/tile/settings
tile_settings = $(TILE_SETTINGS) flow/tile/settings/$(1).tcl
TILE_SETTINGS_ALL := $(TILE_SETTINGS) $(wildcard flow/tile/settings/*.tcl)
TILE_SDC := constraints/gmme_tile_func.sdc constraints/gmme_tile_shift.sdc /opt/signoff/sdc.tcl
TILE_CORNERS ?= SS TT FF

.PHONY: tile-synth tile-floorplan tile-global tile-place tile-views tile-image
.PHONY: tile-cts tile-route tile-eco tile-final
.PHONY: tile-fn tile-early tile-check tile-check-case tile-ci

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-global: $(TILE)/global.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.odb

# Synthesis
$(TILE)/synth.inputs: FORCE
	$(call stamp,$(TILE_JSON) $(TILE_RTL) flow/tile/synth.tcl flow/common/synth_report.tcl $(call tile_settings,synth),$(TOOL_VERSIONS))

$(TILE)/synth.v: $(TILE)/synth.inputs $(LIB_READY)
	$(call keep_before,$@)
	$(call run,env DESIGN_JSON=$(TILE_JSON) $(YOSYS) -c flow/tile/synth.tcl,$(TILE)/logs/synth.log)
	$(call keep_after,$@,$<)

# Floorplan, scan swap, pins and power grid
$(TILE)/floorplan.inputs: FORCE
	$(call stamp,flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/regions.tcl flow/tile/pdn.tcl \
		flow/common/scan_swap.tcl flow/common/report.tcl $(call tile_settings,floorplan),$(TOOL_VERSIONS))

$(TILE)/floorplan.odb: $(TILE)/synth.v $(TILE)/floorplan.inputs
	$(call run,$(OPENROAD) flow/tile/floorplan.tcl,$(TILE)/logs/floorplan.log)

# Global placement and scan chains
$(TILE)/global.inputs: FORCE
	$(call stamp,flow/tile/global_place.tcl flow/common/scan_stitch.tcl flow/common/report.tcl \
		$(TILE_SDC) $(call tile_settings,place),$(TOOL_VERSIONS))

$(TILE)/global.odb: $(TILE)/floorplan.odb $(TILE)/global.inputs
	$(call run,$(OPENROAD) flow/tile/global_place.tcl,$(TILE)/logs/global.log)

# Repair and detailed placement
$(TILE)/place.inputs: FORCE
	$(call stamp,flow/tile/place.tcl flow/common/report.tcl $(TILE_SDC) $(call tile_settings,place),$(TOOL_VERSIONS))

$(TILE)/place.odb: $(TILE)/global.odb $(TILE)/place.inputs
	$(call run,$(OPENROAD) flow/tile/place.tcl,$(TILE)/logs/place.log)

# Stages after placement, timed at SS and FF
TILE_LATE := flow/tile/post_cts.tcl flow/common/report.tcl $(TILE_SDC) $(TILE_SETTINGS)

# Clock tree and post-tree repair
$(TILE)/cts.inputs: FORCE
	$(call stamp,flow/tile/cts.tcl $(TILE_LATE) $(call tile_settings,cts),$(TOOL_VERSIONS))

$(TILE)/cts.odb: $(TILE)/place.odb $(TILE)/cts.inputs $(LIB_READY)
	$(call run,$(OPENROAD) flow/tile/cts.tcl,$(TILE)/logs/cts.log)

# Global route with repair, then detailed route
$(TILE)/route.inputs: FORCE
	$(call stamp,flow/tile/route.tcl $(TILE_LATE) $(call tile_settings,route),$(TOOL_VERSIONS))

$(TILE)/groute.odb: $(TILE)/cts.odb $(TILE)/route.inputs
	$(call run,env ROUTE_STEP=global $(OPENROAD) flow/tile/route.tcl,$(TILE)/logs/groute.log)

# The detailed route runs on 8 threads, the other stages on 4: at 4 it took 97 minutes
# (runs/tile_route_2). A run repeats exactly only at the same thread count.
TILE_ROUTE_THREADS := 8

$(TILE)/route.odb: $(TILE)/groute.odb
	$(call run,env ROUTE_STEP=detail $(subst -threads 4,-threads $(TILE_ROUTE_THREADS),$(OPENROAD)) flow/tile/route.tcl,$(TILE)/logs/route.log)

# Setup ECO on the routed tile: cells on paths below the margin at SS are swapped to a
# faster threshold flavour, which moves no cell and no wire
$(TILE)/eco.inputs: FORCE
	$(call stamp,flow/tile/eco.tcl flow/tile/settings/eco.tcl $(TILE_LATE),$(TOOL_VERSIONS))

$(TILE)/eco.odb: $(TILE)/route.odb $(TILE)/eco.inputs
	$(call run,env ECO_STEP=swap $(subst -threads 4,-threads $(TILE_ROUTE_THREADS),$(OPENROAD)) flow/tile/eco.tcl,$(TILE)/logs/eco.log)
	$(call run,env ECO_STEP=report $(OPENROAD) flow/tile/eco.tcl,$(TILE)/logs/eco_report.log)

# Fill, final database and GDS
$(TILE)/final.inputs: FORCE
	$(call stamp,flow/tile/finish.tcl flow/common/stream.py $(TILE_LATE) $(call tile_settings,final),$(TOOL_VERSIONS))

$(TILE)/final.odb $(TILE)/final.gds &: $(TILE)/eco.odb $(TILE)/final.inputs
	$(call run,$(OPENROAD) flow/tile/finish.tcl,$(TILE)/logs/final.log)

# Hand-off views from the final tile
# LEF abstract, extracted SPEF, Liberty at each corner (one corner per session, from an
# SDC without the driving cell, which would otherwise be counted into every arc of the
# model, and without the derates, which the top applies to the arcs itself), GDS,
# netlist, the two mode SDCs and the pin-order file.
TILE_VIEWS := $(TILE)/views
$(TILE)/views.inputs: FORCE
	$(call stamp,flow/tile/views.tcl flow/tile/pin_order.py flow/common/handoff_sdc.tcl $(TILE_SDC) $(TILE_SETTINGS_ALL),$(TOOL_VERSIONS))

$(TILE_VIEWS)/gmme_tile.lef: $(TILE)/final.odb $(TILE)/views.inputs
	$(call run,env VIEW=lef $(OPENROAD) flow/tile/views.tcl,$(TILE)/logs/views_lef.log)

$(TILE_VIEWS)/gmme_tile.spef: $(TILE)/final.odb $(TILE)/views.inputs
	$(call run,env VIEW=spef $(OPENROAD) flow/tile/views.tcl,$(TILE)/logs/views_spef.log)

$(TILE_VIEWS)/gmme_tile_views.sdc: $(TILE)/views.inputs
	@mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_timing_derate constraints/gmme_tile_func.sdc > $@

$(TILE_VIEWS)/gmme_tile_%.lib $(TILE_VIEWS)/gmme_tile_clock_%.txt &: $(TILE)/final.odb $(TILE_VIEWS)/gmme_tile.spef $(TILE_VIEWS)/gmme_tile_views.sdc
	$(call run,env VIEW=liberty VIEW_CORNER=$* $(OPENROAD) flow/tile/views.tcl,$(TILE)/logs/views_$*.log)

$(TILE_VIEWS)/gmme_tile.gds: $(TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS)/gmme_tile.v: $(TILE)/final.odb
	@mkdir -p $(@D)
	cp $(TILE)/final.v $@

# Each mode's SDC with its clocks propagated and its port budgets tied to a register of the
# final layout, for a session without the sign-off helper. The project SDC's slack on the
# same layout goes beside it, for the check of the copy.
$(TILE_VIEWS)/gmme_tile_%.sdc: constraints/gmme_tile_%.sdc $(TILE)/final.odb $(TILE_VIEWS)/gmme_tile.spef \
		$(TILE)/views.inputs $(LIB_READY)
	$(call run,env HANDOFF_LEVEL=tile HANDOFF_DB=$(TILE)/final.odb HANDOFF_SPEF=$(TILE_VIEWS)/gmme_tile.spef \
		HANDOFF_SDC=$< HANDOFF_OUT=$@ HANDOFF_SLACK=$(TILE)/handoff_$*.slack \
		$(OPENROAD) flow/common/handoff_sdc.tcl,$(TILE)/logs/views_sdc_$*.log)

$(TILE_VIEWS)/gmme_tile.pins: $(TILE_VIEWS)/gmme_tile.lef $(TILE)/views.inputs
	$(PYTHON) flow/tile/pin_order.py $< $@

TILE_HANDOFF := $(addprefix $(TILE_VIEWS)/gmme_tile,.lef .gds .v .spef .pins _func.sdc _shift.sdc) \
	$(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/gmme_tile_$(corner).lib $(TILE_VIEWS)/gmme_tile_clock_$(corner).txt)
tile-views: $(TILE_HANDOFF)

# Layout picture of a stage
TILE_IMAGE_STAGE ?= place
tile-image: $(TILE)/$(TILE_IMAGE_STAGE).odb
	$(call run,env IMAGE_DB=$< IMAGE_BOXES=$(TILE)/$(TILE_IMAGE_STAGE).boxes $(OPENROAD) flow/common/image.tcl,$(TILE)/logs/image.log)
	klayout -zz -r flow/common/picture.py -rd boxes=$(TILE)/$(TILE_IMAGE_STAGE).boxes -rd png=$(TILE)/$(TILE_IMAGE_STAGE).png

# CI
tile-fn:
	$(SIGNOFF) run signoff/gmme_tile.toml --only lock,design,bench,coverage --out build/signoff/tile-fn

tile-early: $(TILE)/global.odb
	$(SIGNOFF) run signoff/gmme_tile.toml --early $(TILE)/global.odb --out build/signoff/tile-early

tile-check: $(TILE)/global.odb
	$(OPENROAD_PYTHON) scripts/check_placed.py tile $(TILE)/global.odb

# The check must refuse the settings in tests/cases
tile-check-case: $(TILE)/global.odb
	@if $(OPENROAD_PYTHON) scripts/check_placed.py tile $(TILE)/global.odb \
		--settings tests/cases/check_placed_bad_settings.tcl > $(TILE)/logs/check_case.log 2>&1; then \
		cat $(TILE)/logs/check_case.log; echo "check_placed passed a bad case"; exit 1; fi
	@grep FAIL $(TILE)/logs/check_case.log
	@echo "check_placed refused tests/cases/check_placed_bad_settings.tcl"

tile-ci: tile-fn tile-early tile-check tile-check-case
