# Tools, platform, Liberty and content stamps for every level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

PYTHON := python3
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads 4
OPENROAD_PYTHON := openroad -python -no_splash -threads 4
SIGNOFF := signoff
XVFB := xvfb-run -a

TOOL_VERSIONS := $(shell { $(YOSYS) -V; openroad -version; } | tr -c 'A-Za-z0-9.+\n' _)

.PHONY: FORCE
FORCE:

# Content stamps
# $(call stamp,FILES,WORDS) rewrites the target only when the contents of FILES or the
# WORDS change, so a fresh checkout with new file dates rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { printf '%s\n' $(2); sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
endef

# $(call run,COMMAND,LOG) runs a tool with its log and prints the time it took
define run
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(basename $(2))): $(1)"
	@start=$$(date +%s); \
	if ! $(1) > $(2) 2>&1; then tail -n 40 $(2); echo "failed, see $(2)"; exit 1; fi; \
	echo "$(notdir $(basename $(2))): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt
endef

# $(call keep_before,FILE) and $(call keep_after,FILE,STAMP) around a recipe: a rebuilt FILE
# whose content is unchanged gets its old date back, and so does its STAMP, so an edit that
# leaves the netlist as it was (an assertion, a comment) rebuilds nothing downstream.
define keep_before
	@if [ -f $(1) ]; then cp -p $(1) $(1).previous; fi
endef
define keep_after
	@if [ -f $(1).previous ] && cmp -s $(1) $(1).previous; then touch -r $(1).previous $(1) $(2); \
		echo "$(1): content unchanged, date kept"; fi; rm -f $(1).previous
endef

# Liberty, unpacked under build/lib for yosys, ABC and OpenSTA
LIB_DIR := build/lib
LIB_READY := $(LIB_DIR)/ready

$(LIB_DIR)/inputs: FORCE
	$(call stamp,flow/common/liberty.py,$(PLATFORM_DIR))

$(LIB_READY): $(LIB_DIR)/inputs
	$(PYTHON) flow/common/liberty.py --platform $(PLATFORM_DIR) --out $(LIB_DIR)
	touch $@

# The clock-gate fix of the unpacking takes the open arc's condition and refuses a gate
# without one (scripts/liberty_gate_case.py on tests/cases/icg_*.lib)
.PHONY: lib-gate-case
lib-gate-case:
	$(PYTHON) scripts/liberty_gate_case.py
