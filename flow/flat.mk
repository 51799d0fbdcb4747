# gmme_top flat timing with all 16 tile netlists, against the top on the tile's Liberty

FLAT := build/flat
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_DB ?= $(TOP)/final.odb
CORNER ?= SS
STA := sta -no_init -no_splash -exit -threads 4

# Top parasitics: a SPEF file, "estimate" for one estimated from the placement in
# FLAT_TOP_DB, or "none"
FLAT_TOP_SPEF ?= $(TOP_ROUTED_SPEF)
ifeq ($(FLAT_TOP_SPEF),estimate)
FLAT_SPEF_FILE := $(FLAT)/top_estimated.spef
else ifeq ($(FLAT_TOP_SPEF),none)
FLAT_SPEF_FILE :=
else
FLAT_SPEF_FILE := $(FLAT_TOP_SPEF)
endif

FLAT_TILE_VIEWS := $(addprefix $(TILE_VIEWS)/gmme_tile,.v .spef _SS.lib _FF.lib)
FLAT_SESSION_INPUTS := scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_SPEF_FILE) $(FLAT_TILE_VIEWS) \
	$(TOP_SDC) $(TOP_SETTINGS_ALL)

.PHONY: top-flat top-flat-compare top-cross-tile top-flat-case

top-flat: $(FLAT)/$(CORNER)/flat/slacks.tsv $(FLAT)/$(CORNER)/liberty/slacks.tsv

# Estimated top parasitics
$(FLAT)/estimate.inputs: FORCE $(FLAT_TOP_DB) $(TILE_VIEWS)/gmme_tile_SS.lib
	$(call stamp,$(FLAT_TOP_DB) $(TILE_VIEWS)/gmme_tile_SS.lib scripts/flat_timing.tcl $(TOP_SETTINGS_ALL),$(FLAT_TOP_DB) $(TOOL_VERSIONS))

$(FLAT)/top_estimated.spef: $(FLAT)/estimate.inputs
	$(call run,env FLAT_MODEL=estimate TILE_VIEWS=$(TILE_VIEWS) FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_SPEF=$@ \
		$(OPENROAD) scripts/flat_timing.tcl,$(FLAT)/logs/estimate.log)

# One session per corner and model, rerun when the top, the tile views or the scripts change.
# Each session has a stamp of its own, because make remakes every target but the first
# that shares a stamp made by a pattern rule.
.PRECIOUS: $(FLAT)/%.inputs
$(FLAT)/%.inputs: FORCE
	$(call stamp,$(FLAT_SESSION_INPUTS),$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(TOOL_VERSIONS))

# The top's netlist and SPEF are named here, so that a missing one stops make
FLAT_STAMPS := $(foreach corner,SS FF,$(FLAT)/$(corner)/flat.inputs $(FLAT)/$(corner)/liberty.inputs)
$(FLAT_STAMPS): $(FLAT_TOP_NETLIST) $(FLAT_SPEF_FILE)

# $* is CORNER/MODEL
$(FLAT)/%/slacks.tsv: $(FLAT)/%.inputs $(FLAT_TILE_VIEWS) $(LIB_READY)
	$(call run,env FLAT_MODEL=$(notdir $*) FLAT_CORNER=$(patsubst %/,%,$(dir $*)) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_SPEF_FILE) TILE_VIEWS=$(TILE_VIEWS) FLAT_OUT=$(@D) \
		/usr/bin/time -f '%e s %M kB' -o $(@D)/resources.txt $(STA) scripts/flat_timing.tcl,$(@D)/session.log)
	@echo "$*: $$(cat $(@D)/resources.txt)"

FLAT_TABLES := $(foreach corner,SS FF,$(FLAT)/$(corner)/flat/slacks.tsv $(FLAT)/$(corner)/liberty/slacks.tsv)

top-flat-compare: $(FLAT_TABLES)
	$(PYTHON) scripts/compare_flat.py $(FLAT_TABLES) | tee $(FLAT)/compare.rpt

top-cross-tile: $(FLAT)/SS/flat/slacks.tsv $(FLAT)/FF/flat/slacks.tsv
	$(PYTHON) scripts/cross_tile.py $^ | tee $(FLAT)/cross_tile.rpt

# Both checks must pass the matched case and refuse each bad one in tests/cases
FLAT_CASE_LOG := $(FLAT)/logs/case.log
top-flat-case:
	@mkdir -p $(FLAT)/logs
	@$(PYTHON) scripts/compare_flat.py tests/cases/flat_compare_flat.tsv tests/cases/flat_compare_liberty.tsv \
		> $(FLAT_CASE_LOG) 2>&1 || { cat $(FLAT_CASE_LOG); echo "compare_flat refused a matched case"; exit 1; }
	@for case in offset missing garbled; do \
		if $(PYTHON) scripts/compare_flat.py tests/cases/flat_compare_flat.tsv tests/cases/flat_compare_$$case.tsv \
			> $(FLAT_CASE_LOG) 2>&1; then cat $(FLAT_CASE_LOG); echo "compare_flat passed the $$case case"; exit 1; fi; \
		echo "$$case: $$(grep -m1 -E "^ *FAIL|: FAIL," $(FLAT_CASE_LOG))"; \
	done
	@if $(PYTHON) scripts/compare_flat.py --tolerance 0 tests/cases/flat_compare_flat.tsv tests/cases/flat_compare_liberty.tsv \
		> $(FLAT_CASE_LOG) 2>&1; then cat $(FLAT_CASE_LOG); echo "compare_flat passed at 0 ps"; exit 1; fi
	@echo "tolerance 0: $$(grep -m1 -E "^ *FAIL|: FAIL," $(FLAT_CASE_LOG))"
	@$(PYTHON) scripts/cross_tile.py tests/cases/flat_cross_SS.tsv tests/cases/flat_cross_FF.tsv \
		> $(FLAT_CASE_LOG) 2>&1 || { cat $(FLAT_CASE_LOG); echo "cross_tile refused a passing case"; exit 1; }
	@for case in hold empty; do \
		if $(PYTHON) scripts/cross_tile.py tests/cases/flat_cross_SS.tsv tests/cases/flat_cross_FF_$$case.tsv \
			> $(FLAT_CASE_LOG) 2>&1; then cat $(FLAT_CASE_LOG); echo "cross_tile passed the $$case case"; exit 1; fi; \
		echo "$$case: $$(grep -m1 -E "^ *FAIL|: FAIL," $(FLAT_CASE_LOG))"; \
	done
