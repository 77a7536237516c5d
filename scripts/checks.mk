# Own checks

FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow
CHECKS_OUT ?= build/checks
CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads 2

CHECK_MODELS = $(CHECKS_OUT)/cells/asap7_cells.v
SRAM_MODEL = tb/sim/fakeram_256x64.sv
SCAN_DB ?= $(FLOW_OUT)/3_place.odb
SCAN_CHAINS ?= $(FLOW_OUT)/reports/scan_chains.txt
SCAN_NETLIST = $(CHECKS_OUT)/scan_sim/rpr_scan.v
XSIM_NETLIST ?= $(FLOW_OUT)/1_2_yosys.v
PLACED_DB ?= $(FLOW_OUT)/3_place.odb
SYNTH_DB ?= $(FLOW_OUT)/1_synth.odb

.PHONY: checks scan-sim xsim floorplan-check

checks: scan-sim xsim floorplan-check

# cell models with LVT, SLVT and SRAM names
$(CHECK_MODELS): scripts/xsim/cell_models.py
	FLOW_HOME=$(FLOW_HOME) python3 scripts/xsim/cell_models.py $@

# scan shift through every chain
$(SCAN_NETLIST): $(SCAN_DB) scripts/scan_sim/write_netlist.tcl
	DB=$(SCAN_DB) NETLIST=$@ $(CHECKS_OPENROAD) scripts/scan_sim/write_netlist.tcl

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_MODELS) $(SRAM_MODEL)
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; python3 scripts/scan_sim/run_scan_sim.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --models $(SRAM_MODEL) $(CHECK_MODELS) --out $(CHECKS_OUT)/scan_sim \
	  | tee $(CHECKS_OUT)/scan_sim.log

# four-state reset on the synthesized netlist
xsim: $(XSIM_NETLIST) $(CHECK_MODELS) $(SRAM_MODEL) scripts/xsim/xsim_tb.sv
	mkdir -p $(CHECKS_OUT)/xsim
	@echo "xsim: building $(XSIM_NETLIST)"
	iverilog -g2012 -s xsim_tb -o $(CHECKS_OUT)/xsim/xsim_tb.vvp scripts/xsim/xsim_tb.sv \
	  $(XSIM_NETLIST) $(SRAM_MODEL) $(CHECK_MODELS) > $(CHECKS_OUT)/xsim/build.log 2>&1 \
	  || { tail -20 $(CHECKS_OUT)/xsim/build.log; echo "XSIM FAIL: the netlist does not build"; exit 1; }
	set -o pipefail; timeout 60 vvp -n $(CHECKS_OUT)/xsim/xsim_tb.vvp | tee $(CHECKS_OUT)/xsim.log \
	  || { echo "XSIM FAIL: the simulation stopped or ran past 60 s"; exit 1; }
	grep -q '^XSIM PASS' $(CHECKS_OUT)/xsim.log

# floorplan and scan targets on the placed database
floorplan-check: $(PLACED_DB) $(SYNTH_DB)
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; DB=$(PLACED_DB) SYNTH_DB=$(SYNTH_DB) CHAINS=$(SCAN_CHAINS) FLOW_DIR=flow \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.tcl | tee $(CHECKS_OUT)/floorplan.txt
