# Gate-level scan shift and four-state simulations of both levels

SIM := build/scan_sim
SIM_TILE_NETLIST ?= build/gmme_tile/final.v
SIM_TOP_NETLIST ?= $(firstword $(wildcard build/gmme_top/final.v) build/gmme_top/place.v)
SIM_TOP_TILE_NETLIST ?= build/gmme_tile/views/gmme_tile.v
SIM_TILE_REPORT ?= build/gmme_tile/scan_chains.rpt
SIM_TOP_REPORT ?= build/gmme_top/scan_chains.rpt

SIM_MODELS := $(SIM)/cells.v $(SIM)/icg_cells.v tb/models/gmme_icg_latch.sv
SIM_TOP_MODELS := $(SIM_MODELS) tb/models/fakeram_256x128.sv
SIM_SCAN := $(PYTHON) scripts/scan_shift.py
SIM_XSIM := $(PYTHON) scripts/xsim_check.py
SIM_TILE_SCAN := $(SIM_SCAN) --level tile --netlist $(SIM_TILE_NETLIST) --report $(SIM_TILE_REPORT) \
	--models $(SIM_MODELS) --bench tb/gmme_tile_scan_tb.sv tb/gmme_scan_stream.sv
SIM_TOP_SCAN := $(SIM_SCAN) --level top --netlist $(SIM_TOP_NETLIST) --tile-netlist $(SIM_TOP_TILE_NETLIST) \
	--report $(SIM_TOP_REPORT) --report $(SIM_TILE_REPORT) \
	--models $(SIM_TOP_MODELS) --bench tb/gmme_top_scan_tb.sv tb/gmme_scan_stream.sv
SIM_TILE_XSIM := $(SIM_XSIM) --level tile --netlist $(SIM_TILE_NETLIST) \
	--models $(SIM_MODELS) --bench tb/gmme_tile_xsim_tb.sv
SIM_TOP_XSIM := $(SIM_XSIM) --level top --netlist $(SIM_TOP_NETLIST) --tile-netlist $(SIM_TOP_TILE_NETLIST) \
	--models $(SIM_TOP_MODELS) --bench tb/gmme_top_xsim_tb.sv

.PHONY: sim-models tile-scan-sim tile-scan-case top-scan-sim top-scan-case
.PHONY: tile-xsim tile-xsim-case top-xsim top-xsim-case

# Cell models from the SS Liberty
# Yosys leaves out the clock gates, whose function is a state table, so they get their own model.
$(SIM)/cells.v: $(LIB_READY)
	@mkdir -p $(SIM)/logs
	$(YOSYS) -q -l $(SIM)/logs/cells.log -p "read_liberty -ignore_miss_func $(wildcard $(LIB_DIR)/SS/*.lib); write_verilog -noattr $@"

$(SIM)/icg_cells.v: $(LIB_READY) scripts/gate_sim.py
	$(PYTHON) scripts/gate_sim.py --liberty $(wildcard $(LIB_DIR)/SS/*SEQ*.lib) --out $@

# Clock-gate model in both simulators
$(SIM)/icg.pass: tb/gmme_icg_tb.sv tb/models/gmme_icg_latch.sv $(SIM)/icg_cells.v
	@mkdir -p $(SIM)/icg
	iverilog -g2012 -o $(SIM)/icg/icg.vvp -s gmme_icg_tb $^
	vvp -n $(SIM)/icg/icg.vvp | tee $(SIM)/icg/icarus.log
	grep -q '^ICG PASS' $(SIM)/icg/icarus.log
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module gmme_icg_tb \
		-Mdir $(SIM)/icg/obj $^ > $(SIM)/icg/verilator_build.log 2>&1
	$(SIM)/icg/obj/Vgmme_icg_tb | tee $(SIM)/icg/verilator.log
	grep -q '^ICG PASS' $(SIM)/icg/verilator.log
	touch $@

sim-models: $(SIM)/cells.v $(SIM)/icg.pass

# Scan shift
tile-scan-sim: sim-models
	$(SIM_TILE_SCAN) --out $(SIM)/tile-scan

top-scan-sim: sim-models
	$(SIM_TOP_SCAN) --out $(SIM)/top-scan

# The check must find the broken chain of the case in simulation
SIM_TILE_SCAN_CASE := tests/cases/scan_tile_cut.txt
SIM_TOP_SCAN_CASE := tests/cases/scan_top_invert.txt

tile-scan-case: sim-models
	@mkdir -p $(SIM)/logs
	@if $(SIM_TILE_SCAN) --case $(SIM_TILE_SCAN_CASE) --out $(SIM)/tile-scan-case > $(SIM)/logs/tile-scan-case.log 2>&1; then \
		cat $(SIM)/logs/tile-scan-case.log; echo "scan_shift passed a broken chain"; exit 1; fi
	@grep "^chain $$(awk '$$1 == "chain" {print $$2}' $(SIM_TILE_SCAN_CASE)) FAIL" $(SIM)/logs/tile-scan-case.log
	@echo "scan_shift refused $(SIM_TILE_SCAN_CASE)"

top-scan-case: sim-models
	@mkdir -p $(SIM)/logs
	@if $(SIM_TOP_SCAN) --case $(SIM_TOP_SCAN_CASE) --out $(SIM)/top-scan-case > $(SIM)/logs/top-scan-case.log 2>&1; then \
		cat $(SIM)/logs/top-scan-case.log; echo "scan_shift passed a broken chain"; exit 1; fi
	@grep "^chain $$(awk '$$1 == "chain" {print $$2}' $(SIM_TOP_SCAN_CASE)) FAIL" $(SIM)/logs/top-scan-case.log
	@echo "scan_shift refused $(SIM_TOP_SCAN_CASE)"

# Four-state run through reset
tile-xsim: sim-models
	$(SIM_TILE_XSIM) --out $(SIM)/tile-xsim

top-xsim: sim-models
	$(SIM_TOP_XSIM) --out $(SIM)/top-xsim

# The check must report unknown control outputs when reset is never asserted
SIM_XSIM_CASE := tests/cases/xsim_no_reset.txt

tile-xsim-case: sim-models
	@mkdir -p $(SIM)/logs
	@if $(SIM_TILE_XSIM) --case $(SIM_XSIM_CASE) --out $(SIM)/tile-xsim-case > $(SIM)/logs/tile-xsim-case.log 2>&1; then \
		cat $(SIM)/logs/tile-xsim-case.log; echo "xsim_check passed a run without reset"; exit 1; fi
	@grep "unknown from cycle" $(SIM)/logs/tile-xsim-case.log
	@echo "xsim_check refused $(SIM_XSIM_CASE)"

top-xsim-case: sim-models
	@mkdir -p $(SIM)/logs
	@if $(SIM_TOP_XSIM) --case $(SIM_XSIM_CASE) --out $(SIM)/top-xsim-case > $(SIM)/logs/top-xsim-case.log 2>&1; then \
		cat $(SIM)/logs/top-xsim-case.log; echo "xsim_check passed a run without reset"; exit 1; fi
	@grep "unknown from cycle" $(SIM)/logs/top-xsim-case.log
	@echo "xsim_check refused $(SIM_XSIM_CASE)"
