# Engineering change counter_clear (release 1.2)

ECO_NAME = counter_clear
ECO_DIR = eco/$(ECO_NAME)
ECO_OUT = build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_OUT)/src
ECO_SYNTH = $(ECO_OUT)/synth
ECO_STAMPS = $(ECO_OUT)/stamps
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tests.patch)
ECO_CONFIG = signoff/rpr_$(ECO_NAME).toml
ECO_TB_FILES = $(shell find tb tests model -type f | sort)

.PHONY: counter-clear-copy counter-clear-bench counter-clear-mutants counter-clear-coverage counter-clear-synth counter-clear-cones counter-clear-place counter-clear-route counter-clear-vt counter-clear-finish counter-clear-views counter-clear-frozen-except

# patched copy of the sources
$(ECO_STAMPS)/copy.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCHES) scripts/eco_copy.py design.json $(RTL_FILES) $(ECO_TB_FILES)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/copy.sha
	python3 scripts/eco_copy.py --out $(ECO_SRC) $(ECO_PATCHES)

counter-clear-copy: $(ECO_SRC)/design.json

# bench, mutants and coverage of the patched copy
counter-clear-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

counter-clear-mutants: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco_mutants

counter-clear-coverage: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco_coverage

# Synthesize the patched copy with the release's settings: the same
# configuration, with the copy's sources in place of the checkout's.
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json 2>/dev/null)

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/design.json FORCE
	@scripts/stamp.sh $@ $(ECO_RTL) flow/config.mk flow/flow.mk flow/synth_keep.tcl constraints/rpr_func.sdc

$(ECO_SYNTH)/1_2_yosys.v: $(ECO_STAMPS)/synth.sha
	rm -rf $(ECO_SYNTH)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  WORK_HOME=$(ECO_SYNTH) RESULTS_DIR=$(ECO_SYNTH) LOG_DIR=$(ECO_SYNTH)/logs \
	  REPORTS_DIR=$(ECO_SYNTH)/reports OBJECTS_DIR=$(ECO_SYNTH)/objects \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_FILES='$(ECO_RTL)' synth

counter-clear-synth: $(ECO_SYNTH)/1_2_yosys.v

# cones of the registers and clock gates whose function changed
$(ECO_STAMPS)/cones.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_cones.py

$(ECO_OUT)/edit.json: $(FLOW_OUT)/1_2_yosys.v $(ECO_SYNTH)/1_2_yosys.v $(ECO_STAMPS)/cones.sha
	python3 flow/eco_cones.py --old $(FLOW_OUT)/1_2_yosys.v --new $(ECO_SYNTH)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@

counter-clear-cones: $(ECO_OUT)/edit.json

# The ECO stages run in the ECO's folder, which the stages' FLOW_OUT names,
# and start from the release's final database in the flow's folder. They
# take eight threads, the count of the record run in runs/signoff.csv; the
# release's own ECO stages keep ECO_THREADS.
COUNTER_CLEAR_THREADS ?= 8
ECO_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(ECO_OUT) NUM_CORES=$(COUNTER_CLEAR_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads $(COUNTER_CLEAR_THREADS)

# new cones placed, repaired for hold and slew, their nets unrouted
$(ECO_STAMPS)/place.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_functional.tcl flow/spef_drop_nets.py flow/eco_common.tcl $(BACK_COMMON) flow/routing_layers.tcl

$(ECO_OUT)/5_eco_placed.odb: $(FLOW_OUT)/6_final.gds $(ECO_OUT)/edit.json $(ECO_STAMPS)/place.sha
	mkdir -p $(ECO_OUT)/logs
	ECO_START=../../flow/6_final.odb ECO_START_SPEF=$(FLOW_OUT)/6_final.spef ECO_EDIT=$(ECO_OUT)/edit.json \
	  ECO_NAME=$(ECO_NAME) ECO_OUT=$(ECO_OUT) $(ECO_RUN) -log $(ECO_OUT)/logs/5_eco_placed.log flow/eco_functional.tcl

counter-clear-place: $(ECO_OUT)/5_eco_placed.odb

# Route the changed nets alone, every other wire held, in a copy of the
# block cropped to the changed area (flow/eco_held_route.py).
ECO_ROUTE_SCRIPTS = flow/eco_held_route.py flow/eco_held_round.tcl flow/eco_held_splice.py flow/eco_held_check.tcl

# A round stops after 16 iterations. In the first run of this ECO the
# markers fell to 4 by the 6th iteration and stayed there to the 18th, all
# between one held net and a new one, which only a next round with that net
# freed can clear.
ECO_ROUTE_ITER ?= 16

$(ECO_STAMPS)/route.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_ROUTE_SCRIPTS) flow/routing_layers.tcl

$(ECO_STAMPS)/route_repair.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_held_repair.tcl $(ECO_ROUTE_SCRIPTS)

ECO_ROUTE_ENV = ECO_ROUTE_ITER=$(ECO_ROUTE_ITER) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(COUNTER_CLEAR_THREADS)

# The route's splice and rule check leave route/spliced.odb and
# route/check_drc.rpt, also when the check fails; the stage writes
# 5_route_held.odb only when it passes.
$(ECO_OUT)/route/spliced.odb: $(ECO_OUT)/5_eco_placed.odb $(ECO_STAMPS)/route.sha
	mkdir -p $(ECO_OUT)/logs
	rm -f $(ECO_OUT)/5_route_held.odb
	set -o pipefail; ECO_ROUTE_IN=$(ECO_OUT)/5_eco_placed.odb ECO_ROUTE_NETS=$(ECO_OUT)/eco_route_nets.txt \
	  ECO_ROUTE_CELLS=$(ECO_OUT)/eco_new_cells.txt ECO_ROUTE_WORK=$(ECO_OUT)/route \
	  ECO_ROUTE_OUT=$(ECO_OUT)/5_route_held.odb $(ECO_ROUTE_ENV) \
	  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' python3 flow/eco_held_route.py 2>&1 | tee $(ECO_OUT)/logs/5_route.log \
	  || test -f $(ECO_OUT)/route/check_drc.rpt
	test -f $@

# Take the held route's result, or, where its rule check failed, route the
# rerouted nets that the markers name once more, alone.
$(ECO_OUT)/5_route.odb: $(ECO_OUT)/route/spliced.odb $(ECO_STAMPS)/route_repair.sha
	rm -rf $(ECO_OUT)/route_repair
	if [ -f $(ECO_OUT)/5_route_held.odb ]; then \
	  cp $(ECO_OUT)/5_route_held.odb $@; \
	else \
	  ECO_ROUTE_WORK=$(ECO_OUT)/route ECO_REPAIR_WORK=$(ECO_OUT)/route_repair \
	    openroad -exit -no_init -no_splash -threads 1 -log $(ECO_OUT)/logs/5_route_repair_input.log flow/eco_held_repair.tcl && \
	  set -o pipefail && ECO_ROUTE_IN=$(ECO_OUT)/route_repair/in.odb ECO_ROUTE_NETS=$(ECO_OUT)/route_repair/nets.txt \
	    ECO_ROUTE_CELLS=$(ECO_OUT)/route_repair/cells.txt ECO_ROUTE_WORK=$(ECO_OUT)/route_repair/work \
	    ECO_ROUTE_OUT=$@ $(ECO_ROUTE_ENV) \
	    /usr/bin/time -f '%C: %e s elapsed, %M kB peak' python3 flow/eco_held_route.py 2>&1 | tee $(ECO_OUT)/logs/5_route_repair.log; \
	fi

counter-clear-route: $(ECO_OUT)/5_route.odb

# Threshold-voltage swaps only, judged on every path: the release's timing
# ECO, run on the ECO's routed database.
$(ECO_OUT)/5_eco.odb: $(ECO_OUT)/5_route.odb $(STAMPS)/eco.sha
	ECO_STEP=extract $(ECO_RUN) -log $(ECO_OUT)/logs/5_eco_extract.log flow/eco.tcl
	$(ECO_RUN) -log $(ECO_OUT)/logs/5_eco.log flow/eco.tcl

counter-clear-vt: $(ECO_OUT)/5_eco.odb

# Hold back to release 1.1's figure by threshold-voltage swaps: 4.6 ps at FF
# in its sign-off run, with the floor a little above it, and setup at SS kept
# above its 15.0 ps.
ECO_HOLD_FLOOR_PS ?= 5.0
ECO_SETUP_FLOOR_PS ?= 15.1

$(ECO_STAMPS)/hold_floor.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_hold_floor.tcl flow/eco_common.tcl $(BACK_COMMON)

$(ECO_OUT)/5_eco_hold.odb: $(ECO_OUT)/5_eco.odb $(ECO_STAMPS)/hold_floor.sha
	ECO_HOLD_FLOOR_PS=$(ECO_HOLD_FLOOR_PS) ECO_SETUP_FLOOR_PS=$(ECO_SETUP_FLOOR_PS) \
	  $(ECO_RUN) -log $(ECO_OUT)/logs/5_eco_hold.log flow/eco_hold_floor.tcl

# fill, GDS and extraction, as the release's finishing stage
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/5_eco_hold.odb $(STAMPS)/finish.sha
	FINISH_INPUT=5_eco_hold.odb FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(ECO_OUT) NUM_CORES=$(BACK_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
	  openroad -exit -no_init -no_splash -threads $(BACK_THREADS) -log $(ECO_OUT)/logs/6_finish.log flow/finish.tcl

counter-clear-finish: $(ECO_OUT)/6_final.gds

# Hand-off views of the ECO database, by the views rules with the ECO's
# folder. The -o options keep that make from rebuilding the ECO database by
# the release flow's rules.
ECO_VIEW_OUT = $(ECO_OUT)/views

counter-clear-views: $(ECO_OUT)/6_final.gds
	$(MAKE) --no-print-directory -o $(ECO_OUT)/6_final.odb -o $(ECO_OUT)/6_final.def -o $(ECO_OUT)/6_final.gds \
	  views FLOW_OUT=$(ECO_OUT) VIEW_OUT=$(ECO_VIEW_OUT)

.PHONY: counter-clear-apb counter-clear-ci

# APB register unit testbench on the patched copy
counter-clear-apb: $(ECO_SRC)/design.json
	OUT_DIR=$(CURDIR)/$(ECO_OUT)/apb sh $(ECO_SRC)/tb/unit/apb/run.sh

# bench and mutants of the patched copy, each on at most four cores
counter-clear-ci: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out build/signoff/eco_bench
	signoff run $(ECO_CONFIG) --only mutants -j 4 --out build/signoff/eco_mutants

# Write the frozen check's list of swept cells from the ECO stage's list,
# for signoff/rpr_counter_clear.swept.toml.
counter-clear-frozen-except: $(ECO_OUT)/5_eco_placed.odb
	python3 flow/eco_frozen_except.py --swept $(ECO_OUT)/eco_swept_cells.txt \
	  --out signoff/rpr_$(ECO_NAME).swept.toml --name $(ECO_NAME)
