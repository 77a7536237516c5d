# Engineering change counter_clear (release 1.2)

CC_NAME = counter_clear
CC_DIR = eco/$(CC_NAME)
CC_OUT = build/eco/$(CC_NAME)
CC_SRC = $(CC_OUT)/src
CC_SYNTH = $(CC_OUT)/synth
CC_STAMPS = $(CC_OUT)/stamps
CC_PATCHES = $(CC_DIR)/rtl.patch $(wildcard $(CC_DIR)/tests.patch)
CC_CONFIG = signoff/rpr_$(CC_NAME).toml
ECO_TB_FILES = $(shell find tb tests model -type f | sort)

.PHONY: counter-clear-copy counter-clear-bench counter-clear-mutants counter-clear-coverage counter-clear-synth counter-clear-cones counter-clear-place counter-clear-route counter-clear-vt counter-clear-finish counter-clear-views counter-clear-frozen-except

# patched copy of the sources
$(CC_STAMPS)/copy.sha: FORCE
	@scripts/stamp.sh $@ $(CC_PATCHES) scripts/eco_copy.py design.json $(RTL_FILES) $(ECO_TB_FILES)

$(CC_SRC)/design.json: $(CC_STAMPS)/copy.sha
	python3 scripts/eco_copy.py --out $(CC_SRC) $(CC_PATCHES)

counter-clear-copy: $(CC_SRC)/design.json

# bench, mutants and coverage of the patched copy
counter-clear-bench: $(CC_SRC)/design.json
	signoff run $(CC_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

counter-clear-mutants: $(CC_SRC)/design.json
	signoff run $(CC_CONFIG) --only mutants --out build/signoff/eco_mutants

counter-clear-coverage: $(CC_SRC)/design.json
	signoff run $(CC_CONFIG) --only coverage --out build/signoff/eco_coverage

# Synthesize the patched copy with the release's settings: the same
# configuration, with the copy's sources in place of the checkout's.
CC_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CC_SRC)/design.json 2>/dev/null)

$(CC_STAMPS)/synth.sha: $(CC_SRC)/design.json FORCE
	@scripts/stamp.sh $@ $(CC_RTL) flow/config.mk flow/flow.mk flow/synth_keep.tcl constraints/rpr_func.sdc

$(CC_SYNTH)/1_2_yosys.v: $(CC_STAMPS)/synth.sha
	rm -rf $(CC_SYNTH)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  WORK_HOME=$(CC_SYNTH) RESULTS_DIR=$(CC_SYNTH) LOG_DIR=$(CC_SYNTH)/logs \
	  REPORTS_DIR=$(CC_SYNTH)/reports OBJECTS_DIR=$(CC_SYNTH)/objects \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_FILES='$(CC_RTL)' synth

counter-clear-synth: $(CC_SYNTH)/1_2_yosys.v

# cones of the registers and clock gates whose function changed
$(CC_STAMPS)/cones.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_cones.py

$(CC_OUT)/edit.json: $(FLOW_OUT)/1_2_yosys.v $(CC_SYNTH)/1_2_yosys.v $(CC_STAMPS)/cones.sha
	python3 flow/eco_cones.py --old $(FLOW_OUT)/1_2_yosys.v --new $(CC_SYNTH)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@

counter-clear-cones: $(CC_OUT)/edit.json

# The ECO stages run in the ECO's folder, which the stages' FLOW_OUT names,
# and start from the release's final database in the flow's folder. They
# take eight threads, the count of the record run in runs/signoff.csv; the
# release's own ECO stages keep ECO_THREADS.
COUNTER_CLEAR_THREADS ?= 8
CC_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(CC_OUT) NUM_CORES=$(COUNTER_CLEAR_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads $(COUNTER_CLEAR_THREADS)

# new cones placed, repaired for hold and slew, their nets unrouted
$(CC_STAMPS)/place.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_functional.tcl flow/spef_drop_nets.py flow/eco_common.tcl $(BACK_COMMON) flow/routing_layers.tcl

$(CC_OUT)/5_eco_placed.odb: $(FLOW_OUT)/6_final.gds $(CC_OUT)/edit.json $(CC_STAMPS)/place.sha
	mkdir -p $(CC_OUT)/logs
	ECO_START=../../flow/6_final.odb ECO_START_SPEF=$(FLOW_OUT)/6_final.spef ECO_EDIT=$(CC_OUT)/edit.json \
	  ECO_NAME=$(CC_NAME) ECO_OUT=$(CC_OUT) $(CC_RUN) -log $(CC_OUT)/logs/5_eco_placed.log flow/eco_functional.tcl

counter-clear-place: $(CC_OUT)/5_eco_placed.odb

# Route the changed nets alone, every other wire held, in a copy of the
# block cropped to the changed area (flow/eco_held_route.py).
ECO_ROUTE_SCRIPTS = flow/eco_held_route.py flow/eco_held_round.tcl flow/eco_held_splice.py flow/eco_held_check.tcl

# A round stops after 16 iterations. In the first run of this ECO the
# markers fell to 4 by the 6th iteration and stayed there to the 18th, all
# between one held net and a new one, which only a next round with that net
# freed can clear.
ECO_ROUTE_ITER ?= 16

$(CC_STAMPS)/route.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_ROUTE_SCRIPTS) flow/routing_layers.tcl

$(CC_STAMPS)/route_repair.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_held_repair.tcl $(ECO_ROUTE_SCRIPTS)

CC_ROUTE_ENV = ECO_ROUTE_ITER=$(ECO_ROUTE_ITER) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(COUNTER_CLEAR_THREADS)

# The route's splice and rule check leave route/spliced.odb and
# route/check_drc.rpt, also when the check fails; the stage writes
# 5_route_held.odb only when it passes.
$(CC_OUT)/route/spliced.odb: $(CC_OUT)/5_eco_placed.odb $(CC_STAMPS)/route.sha
	mkdir -p $(CC_OUT)/logs
	rm -f $(CC_OUT)/5_route_held.odb
	set -o pipefail; ECO_ROUTE_IN=$(CC_OUT)/5_eco_placed.odb ECO_ROUTE_NETS=$(CC_OUT)/eco_route_nets.txt \
	  ECO_ROUTE_CELLS=$(CC_OUT)/eco_new_cells.txt ECO_ROUTE_WORK=$(CC_OUT)/route \
	  ECO_ROUTE_OUT=$(CC_OUT)/5_route_held.odb $(CC_ROUTE_ENV) \
	  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' python3 flow/eco_held_route.py 2>&1 | tee $(CC_OUT)/logs/5_route.log \
	  || test -f $(CC_OUT)/route/check_drc.rpt
	test -f $@

# Take the held route's result, or, where its rule check failed, route the
# rerouted nets that the markers name once more, alone.
$(CC_OUT)/5_route.odb: $(CC_OUT)/route/spliced.odb $(CC_STAMPS)/route_repair.sha
	rm -rf $(CC_OUT)/route_repair
	if [ -f $(CC_OUT)/5_route_held.odb ]; then \
	  cp $(CC_OUT)/5_route_held.odb $@; \
	else \
	  ECO_ROUTE_WORK=$(CC_OUT)/route ECO_REPAIR_WORK=$(CC_OUT)/route_repair \
	    openroad -exit -no_init -no_splash -threads 1 -log $(CC_OUT)/logs/5_route_repair_input.log flow/eco_held_repair.tcl && \
	  set -o pipefail && ECO_ROUTE_IN=$(CC_OUT)/route_repair/in.odb ECO_ROUTE_NETS=$(CC_OUT)/route_repair/nets.txt \
	    ECO_ROUTE_CELLS=$(CC_OUT)/route_repair/cells.txt ECO_ROUTE_WORK=$(CC_OUT)/route_repair/work \
	    ECO_ROUTE_OUT=$@ $(CC_ROUTE_ENV) \
	    /usr/bin/time -f '%C: %e s elapsed, %M kB peak' python3 flow/eco_held_route.py 2>&1 | tee $(CC_OUT)/logs/5_route_repair.log; \
	fi

counter-clear-route: $(CC_OUT)/5_route.odb

# Threshold-voltage swaps only, judged on every path: the release's timing
# ECO, run on the ECO's routed database.
$(CC_OUT)/5_eco.odb: $(CC_OUT)/5_route.odb $(STAMPS)/eco.sha
	ECO_STEP=extract $(CC_RUN) -log $(CC_OUT)/logs/5_eco_extract.log flow/eco.tcl
	$(CC_RUN) -log $(CC_OUT)/logs/5_eco.log flow/eco.tcl

counter-clear-vt: $(CC_OUT)/5_eco.odb

# Hold back to release 1.1's figure by threshold-voltage swaps: 4.6 ps at FF
# in its sign-off run, with the floor a little above it, and setup at SS kept
# above its 15.0 ps.
CC_HOLD_FLOOR_PS ?= 5.0
CC_SETUP_FLOOR_PS ?= 15.1

$(CC_STAMPS)/hold_floor.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_hold_floor.tcl flow/eco_common.tcl $(BACK_COMMON)

$(CC_OUT)/5_eco_hold.odb: $(CC_OUT)/5_eco.odb $(CC_STAMPS)/hold_floor.sha
	ECO_HOLD_FLOOR_PS=$(CC_HOLD_FLOOR_PS) ECO_SETUP_FLOOR_PS=$(CC_SETUP_FLOOR_PS) \
	  $(CC_RUN) -log $(CC_OUT)/logs/5_eco_hold.log flow/eco_hold_floor.tcl

# fill, GDS and extraction, as the release's finishing stage
$(CC_OUT)/6_final.gds: $(CC_OUT)/5_eco_hold.odb $(STAMPS)/finish.sha
	FINISH_INPUT=5_eco_hold.odb FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(CC_OUT) NUM_CORES=$(BACK_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
	  openroad -exit -no_init -no_splash -threads $(BACK_THREADS) -log $(CC_OUT)/logs/6_finish.log flow/finish.tcl

counter-clear-finish: $(CC_OUT)/6_final.gds

# Hand-off views of the ECO database, by the views rules with the ECO's
# folder. The -o options keep that make from rebuilding the ECO database by
# the release flow's rules.
CC_VIEW_OUT = $(CC_OUT)/views

# The views' make takes the database as old, so that the flow's rules do
# not remake it, and so it would not see a new database either. Views older
# than the database are removed first.
counter-clear-views: $(CC_OUT)/6_final.gds
	@if [ $(CC_OUT)/6_final.odb -nt $(CC_VIEW_OUT)/rpr_ss.lib ]; then \
	  echo "views: $(CC_VIEW_OUT) is older than $(CC_OUT)/6_final.odb, removing it"; rm -rf $(CC_VIEW_OUT); fi
	$(MAKE) --no-print-directory -o $(CC_OUT)/6_final.odb -o $(CC_OUT)/6_final.def -o $(CC_OUT)/6_final.gds \
	  views FLOW_OUT=$(CC_OUT) VIEW_OUT=$(CC_VIEW_OUT)

.PHONY: counter-clear-apb counter-clear-ci

# APB register unit testbench on the patched copy
counter-clear-apb: $(CC_SRC)/design.json
	OUT_DIR=$(CURDIR)/$(CC_OUT)/apb sh $(CC_SRC)/tb/unit/apb/run.sh

# bench and mutants of the patched copy, each on at most four cores
counter-clear-ci: $(CC_SRC)/design.json
	signoff run $(CC_CONFIG) --only lock,design,bench -j 4 --out build/signoff/eco_bench
	signoff run $(CC_CONFIG) --only mutants -j 4 --out build/signoff/eco_mutants

# Write the frozen check's list of swept cells from the ECO stage's list,
# for signoff/rpr_counter_clear.swept.toml.
counter-clear-frozen-except: $(CC_OUT)/5_eco_placed.odb
	python3 flow/eco_frozen_except.py --swept $(CC_OUT)/eco_swept_cells.txt \
	  --out signoff/rpr_$(CC_NAME).swept.toml --name $(CC_NAME)
