# Hand-off views of the tile and the top, from their final databases

VIEWS_DIR ?= build/views
VIEWS_CORNERS := SS TT FF
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOGS := $(VIEWS_DIR)/logs

# Sources
# A flow that is running may replace the databases under build, so these can point at
# copies to build the views from a fixed state.
VIEWS_TILE_BUILD ?= $(TILE)
VIEWS_TOP_BUILD ?= $(TOP)
VIEWS_TOP_SPEF ?= $(VIEWS_TOP_BUILD)/$(TOP_ROUTED).spef
VIEWS_TILE_SOURCE := $(VIEWS_TILE_BUILD)/views

.PHONY: views views-tile views-top views-check-case

VIEWS_TILE_FILES := $(addprefix gmme_tile,.gds .lef .v .spef .pins _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEWS_CORNERS),gmme_tile_$(corner).lib)

# The top's rules pick the tile's views when make starts (flow/top.mk), so both folders
# are made by a make of its own once the tile's views exist.
views: $(addprefix $(VIEWS_TILE_SOURCE)/,$(VIEWS_TILE_FILES))
	$(MAKE) --no-print-directory views-tile views-top

# Tile
VIEWS_TILE := $(VIEWS_DIR)/gmme_tile

$(VIEWS_TILE)/gmme_tile%: $(VIEWS_TILE_SOURCE)/gmme_tile% $(VIEWS_WORK)/tile.inputs
	@mkdir -p $(@D)
	cp $< $@

VIEWS_TILE_ARGS := $(VIEWS_TILE) --design gmme_tile --corners $(VIEWS_CORNERS) \
	--database $(VIEWS_TILE_BUILD)/final.odb \
	$(foreach file,$(VIEWS_TILE_FILES),--copy $(file)=$(VIEWS_TILE_SOURCE)/$(file))

$(VIEWS_WORK)/tile.inputs: FORCE
	$(call stamp,scripts/views_manifest.py,$(VIEWS_TILE_ARGS))

$(VIEWS_TILE)/MANIFEST.txt: $(addprefix $(VIEWS_TILE)/,$(VIEWS_TILE_FILES)) $(VIEWS_WORK)/tile.inputs
	$(PYTHON) scripts/views_manifest.py $(VIEWS_TILE_ARGS)

views-tile: $(VIEWS_TILE)/MANIFEST.txt

# Top
VIEWS_TOP := $(VIEWS_DIR)/gmme_top
VIEWS_TOP_ENV := TOP_DB=$(VIEWS_TOP_BUILD)/final.odb TOP_SPEF=$(VIEWS_TOP_SPEF) \
	TILE_VIEWS=$(VIEWS_TILE_SOURCE) VIEWS_SDC=$(VIEWS_WORK)/gmme_top_views.sdc VIEWS_OUT=$(VIEWS_TOP)

$(VIEWS_WORK)/top.inputs: FORCE
	$(call stamp,flow/top/views.tcl flow/common/handoff_sdc.tcl $(TOP_SDC) $(TOP_SETTINGS_ALL),$(VIEWS_TOP_ENV) $(TOOL_VERSIONS))

# The functional SDC without its driving cell, which write_timing_model would count into
# every arc of the model, and without the derates, which the die applies to the arcs
$(VIEWS_WORK)/gmme_top_views.sdc: $(VIEWS_WORK)/top.inputs
	@mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_timing_derate constraints/gmme_top_func.sdc > $@

$(VIEWS_TOP)/gmme_top.lef: $(VIEWS_TOP_BUILD)/final.odb $(VIEWS_WORK)/top.inputs
	$(call run,env VIEW=lef $(VIEWS_TOP_ENV) $(OPENROAD) flow/top/views.tcl,$(VIEWS_LOGS)/top_lef.log)

# One corner a session
$(VIEWS_TOP)/gmme_top_%.lib: $(VIEWS_TOP_BUILD)/final.odb $(VIEWS_TOP_SPEF) $(VIEWS_TILE_SOURCE)/gmme_tile_%.lib \
		$(VIEWS_WORK)/gmme_top_views.sdc $(LIB_READY)
	$(call run,env VIEW=liberty VIEW_CORNER=$* $(VIEWS_TOP_ENV) $(OPENROAD) flow/top/views.tcl,$(VIEWS_LOGS)/top_$*.log)

$(VIEWS_TOP)/gmme_top.gds: $(VIEWS_TOP_BUILD)/final.gds $(VIEWS_WORK)/top.inputs
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/gmme_top.v: $(VIEWS_TOP_BUILD)/final.odb $(VIEWS_WORK)/top.inputs
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_BUILD)/final.v $@

$(VIEWS_TOP)/gmme_top.spef: $(VIEWS_TOP_SPEF) $(VIEWS_WORK)/top.inputs
	@mkdir -p $(@D)
	cp $< $@

# Resolved on the final top as the tile's are (flow/tile.mk)
$(VIEWS_TOP)/gmme_top_%.sdc: constraints/gmme_top_%.sdc $(VIEWS_TOP_BUILD)/final.odb $(VIEWS_TOP_SPEF) \
		$(VIEWS_TILE_SOURCE)/gmme_tile_SS.lib $(VIEWS_WORK)/top.inputs $(LIB_READY)
	$(call run,env HANDOFF_LEVEL=top HANDOFF_DB=$(VIEWS_TOP_BUILD)/final.odb HANDOFF_SPEF=$(VIEWS_TOP_SPEF) \
		HANDOFF_TILE_VIEWS=$(VIEWS_TILE_SOURCE) HANDOFF_SDC=$< HANDOFF_OUT=$@ \
		HANDOFF_SLACK=$(VIEWS_WORK)/gmme_top_$*.slack $(OPENROAD) flow/common/handoff_sdc.tcl,$(VIEWS_LOGS)/top_sdc_$*.log)

VIEWS_TOP_FILES := $(addprefix gmme_top,.gds .lef .v .spef _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEWS_CORNERS),gmme_top_$(corner).lib)

# What each file is a copy of, or was made from
views_top_model_from = $(VIEWS_TOP_BUILD)/final.odb,$(VIEWS_TOP_SPEF),$(VIEWS_TILE_SOURCE)/gmme_tile_$(1).lib
VIEWS_TOP_ARGS := $(VIEWS_TOP) --design gmme_top --corners $(VIEWS_CORNERS) \
	--database $(VIEWS_TOP_BUILD)/final.odb \
	--copy gmme_top.gds=$(VIEWS_TOP_BUILD)/final.gds --copy gmme_top.v=$(VIEWS_TOP_BUILD)/final.v \
	--copy gmme_top.spef=$(VIEWS_TOP_SPEF) --file gmme_top.lef=$(VIEWS_TOP_BUILD)/final.odb \
	$(foreach mode,func shift,--file gmme_top_$(mode).sdc=constraints/gmme_top_$(mode).sdc,$(VIEWS_TOP_BUILD)/final.odb,$(VIEWS_TOP_SPEF)) \
	$(foreach corner,$(VIEWS_CORNERS),--file gmme_top_$(corner).lib=$(call views_top_model_from,$(corner)))

$(VIEWS_WORK)/top_manifest.inputs: FORCE
	$(call stamp,scripts/views_manifest.py,$(VIEWS_TOP_ARGS))

$(VIEWS_TOP)/MANIFEST.txt: $(addprefix $(VIEWS_TOP)/,$(VIEWS_TOP_FILES)) $(VIEWS_WORK)/top_manifest.inputs
	$(PYTHON) scripts/views_manifest.py $(VIEWS_TOP_ARGS)

views-top: $(VIEWS_TOP)/MANIFEST.txt

# The check must refuse the bad folder in tests/cases
VIEWS_CASE_LOG := $(VIEWS_LOGS)/case.log
views-check-case: $(VIEWS_TILE)/MANIFEST.txt
	@mkdir -p $(VIEWS_LOGS)
	@if $(PYTHON) scripts/views_manifest.py $(VIEWS_TILE_ARGS) --case tests/cases/views_bad_tile.toml \
		> $(VIEWS_CASE_LOG) 2>&1; then cat $(VIEWS_CASE_LOG); echo "views_manifest passed a bad case"; exit 1; fi
	@for check in present nonempty liberty_corner/TT liberty_pins/SS liberty_order/FF; do \
		grep "^FAIL $$check:" $(VIEWS_CASE_LOG) || { cat $(VIEWS_CASE_LOG); echo "views_manifest let $$check pass"; exit 1; }; done
	@echo "views_manifest refused tests/cases/views_bad_tile.toml"

# The top's pin positions by edge and group (scripts/pin_edges.py) from its view folder's
# LEF, against another LEF if PINS_AGAINST names one (say a former release's abstract)
.PHONY: top-pins top-pins-case
PINS_AGAINST ?=
top-pins: $(VIEWS_TOP)/gmme_top.lef
	$(PYTHON) scripts/pin_edges.py $< $(PINS_AGAINST) | tee $(VIEWS_DIR)/gmme_top_pins.rpt

# The table must read the matched case and refuse a pin off the outline and a line that it
# does not read
top-pins-case:
	@$(PYTHON) scripts/pin_edges.py tests/cases/pin_edges_good.lef > /dev/null \
		|| { echo "pin_edges refused tests/cases/pin_edges_good.lef"; exit 1; }
	@for case in inside unparsed; do \
		if $(PYTHON) scripts/pin_edges.py tests/cases/pin_edges_$$case.lef > /dev/null 2>&1; then \
			echo "pin_edges passed tests/cases/pin_edges_$$case.lef"; exit 1; fi; \
	done
	@echo "pin_edges refused tests/cases/pin_edges_inside.lef and pin_edges_unparsed.lef"

# The hand-off SDCs in a plain sta session on each level's delivered netlist and SPEF at
# SS, against the project SDC's slack on the same layout (scripts/handoff_sdc_check.tcl)
.PHONY: views-sdc-check views-sdc-check-case
HANDOFF_SDC_CHECK := sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
views-sdc-check: $(VIEWS_TILE)/MANIFEST.txt $(VIEWS_TOP)/MANIFEST.txt
	@mkdir -p $(VIEWS_LOGS)
	for mode in func shift; do \
		env CHECK_SDC=$(VIEWS_TILE)/gmme_tile_$$mode.sdc CHECK_NETLIST=$(VIEWS_TILE)/gmme_tile.v CHECK_DESIGN=gmme_tile \
			CHECK_LIBS="$$(echo $(LIB_DIR)/SS/*.lib)" CHECK_SPEF=$(VIEWS_TILE)/gmme_tile.spef CHECK_CORNER=SS \
			CHECK_SLACK=$(TILE)/handoff_$$mode.slack $(HANDOFF_SDC_CHECK) | tee $(VIEWS_LOGS)/sdc_check_tile_$$mode.log; \
		env CHECK_SDC=$(VIEWS_TOP)/gmme_top_$$mode.sdc CHECK_NETLIST=$(VIEWS_TOP)/gmme_top.v CHECK_DESIGN=gmme_top \
			CHECK_LIBS="$$(echo $(LIB_DIR)/SS/*.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(VIEWS_TILE)/gmme_tile_SS.lib" \
			CHECK_SPEF=$(VIEWS_TOP)/gmme_top.spef CHECK_CORNER=SS CHECK_SLACK=$(VIEWS_WORK)/gmme_top_$$mode.slack \
			$(HANDOFF_SDC_CHECK) | tee $(VIEWS_LOGS)/sdc_check_top_$$mode.log; \
	done

# The check must refuse the project's own SDCs, which source the helper
views-sdc-check-case:
	@mkdir -p $(VIEWS_LOGS)
	@for sdc in constraints/gmme_tile_func.sdc constraints/gmme_top_shift.sdc; do \
		if env CHECK_SDC=$$sdc $(HANDOFF_SDC_CHECK) > $(VIEWS_LOGS)/sdc_case.log 2>&1; then \
			cat $(VIEWS_LOGS)/sdc_case.log; echo "handoff_sdc_check passed $$sdc"; exit 1; fi; \
		for check in sources helpers propagated_line; do \
			grep -q "^FAIL $$check:" $(VIEWS_LOGS)/sdc_case.log || { cat $(VIEWS_LOGS)/sdc_case.log; \
				echo "handoff_sdc_check let $$check pass on $$sdc"; exit 1; }; done; \
	done
	@echo "handoff_sdc_check refused constraints/gmme_tile_func.sdc and constraints/gmme_top_shift.sdc"
