# gmme_top: synthesis, floorplan and placement on the tile's views, and the CI checks

TOP := build/gmme_top
TOP_JSON := design.json
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SETTINGS := flow/common/settings.tcl flow/top/settings.tcl
TOP_SDC := constraints/gmme_top_func.sdc constraints/gmme_top_shift.sdc /opt/signoff/sdc.tcl

# Tile views
# Until the tile has written its LEF and Liberty, the top takes a stand-in abstract made
# from the tile's floorplan, and paths through the tiles stay untimed.
TOP_TILE_LEF := $(TILE)/views/gmme_tile.lef
ifeq ($(wildcard $(TOP_TILE_LEF)),)
TOP_TILE_LEF := $(TOP)/abstract/gmme_tile.lef
endif
TOP_TILE_LIB := $(wildcard $(TILE)/views/gmme_tile_SS.lib)

.PHONY: top-synth top-floorplan top-global top-place top-image
.PHONY: top-fn top-early top-check top-check-case top-ci

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/place.odb $(TOP)/place_hold.rpt

# Synthesis
$(TOP)/synth.inputs: FORCE
	$(call stamp,$(TOP_JSON) $(TOP_RTL) flow/top/synth.tcl flow/common/synth_report.tcl $(TOP_SETTINGS),$(TOOL_VERSIONS))

$(TOP)/synth.v: $(TOP)/synth.inputs $(LIB_READY)
	$(call run,env DESIGN_JSON=$(TOP_JSON) $(YOSYS) -c flow/top/synth.tcl,$(TOP)/logs/synth.log)

# Stand-in tile abstract
$(TOP)/abstract.inputs: FORCE
	$(call stamp,flow/top/tile_abstract.tcl flow/common/settings.tcl,$(TOOL_VERSIONS))

$(TOP)/abstract/gmme_tile.lef: $(TILE)/floorplan.odb $(TOP)/abstract.inputs
	@mkdir -p $(@D)
	$(call run,env OUT_DIR=$(@D) TILE_FLOORPLAN=$(TILE)/floorplan.odb $(OPENROAD) flow/top/tile_abstract.tcl,$(TOP)/logs/abstract.log)

# Floorplan, scan swap, pins and power grid
$(TOP)/floorplan.inputs: FORCE $(TOP_TILE_LEF)
	$(call stamp,flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl flow/common/report.tcl \
		$(TOP_TILE_LEF) $(TOP_SETTINGS),$(TOOL_VERSIONS))

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP_TILE_LEF) $(TOP)/floorplan.inputs
	$(call run,env TILE_LEF=$(TOP_TILE_LEF) $(OPENROAD) flow/top/floorplan.tcl,$(TOP)/logs/floorplan.log)

# Global placement and scan chains
$(TOP)/global.inputs: FORCE
	$(call stamp,flow/top/global_place.tcl flow/top/libraries.tcl flow/common/scan_stitch.tcl flow/common/report.tcl \
		$(TOP_TILE_LIB) $(TOP_SDC) $(TOP_SETTINGS),$(TOOL_VERSIONS))

$(TOP)/global.odb: $(TOP)/floorplan.odb $(TOP)/global.inputs
	$(call run,env TILE_LIB=$(TOP_TILE_LIB) $(OPENROAD) flow/top/global_place.tcl,$(TOP)/logs/global.log)

# Repair, detailed placement and the timing report
$(TOP)/place.inputs: FORCE
	$(call stamp,flow/top/place.tcl flow/top/libraries.tcl flow/common/report.tcl \
		$(TOP_TILE_LIB) $(TOP_SDC) $(TOP_SETTINGS),$(TOOL_VERSIONS))

$(TOP)/place.odb: $(TOP)/global.odb $(TOP)/place.inputs
	$(call run,env TILE_LIB=$(TOP_TILE_LIB) $(OPENROAD) flow/top/place.tcl,$(TOP)/logs/place.log)

# Hold at SS and FF on the placed design
$(TOP)/place_hold.rpt: $(TOP)/place.odb flow/top/hold.tcl
	$(call run,env TILE_VIEWS=$(TILE)/views $(OPENROAD) flow/top/hold.tcl,$(TOP)/logs/hold.log)

# Layout picture of a stage
TOP_IMAGE_STAGE ?= place
top-image: $(TOP)/$(TOP_IMAGE_STAGE).odb
	$(call run,env IMAGE_DB=$< IMAGE_BOXES=$(TOP)/$(TOP_IMAGE_STAGE).boxes $(OPENROAD) flow/common/image.tcl,$(TOP)/logs/image.log)
	klayout -zz -r flow/top/picture.py -rd boxes=$(TOP)/$(TOP_IMAGE_STAGE).boxes -rd png=$(TOP)/$(TOP_IMAGE_STAGE).png

# CI
top-fn:
	$(SIGNOFF) run signoff/gmme_top.toml --only lock,design,bench --out build/signoff/top-fn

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

top-ci: top-fn top-early top-check top-check-case
