# Engineering change strip_fill_wait (release 1.3)

# The change is made on the final database of release 1.2, the counter_clear
# ECO's, so its copy takes that change's patches first.
SFW_NAME = strip_fill_wait
SFW_DIR = eco/$(SFW_NAME)
SFW_OUT = build/eco/$(SFW_NAME)
SFW_SRC = $(SFW_OUT)/src
SFW_SYNTH = $(SFW_OUT)/synth
SFW_STAMPS = $(SFW_OUT)/stamps
SFW_PATCHES = $(CC_PATCHES) $(SFW_DIR)/rtl.patch $(SFW_DIR)/tests.patch
SFW_CONFIG = signoff/rpr_$(SFW_NAME).toml

.PHONY: strip-fill-wait-copy strip-fill-wait-bench strip-fill-wait-mutants strip-fill-wait-coverage strip-fill-wait-lanes strip-fill-wait-units strip-fill-wait-synth strip-fill-wait-cones strip-fill-wait-place strip-fill-wait-route strip-fill-wait-vt strip-fill-wait-setup-repair strip-fill-wait-finish strip-fill-wait-views strip-fill-wait-ci strip-fill-wait-frozen-except

# patched copy of the sources
$(SFW_STAMPS)/copy.sha: FORCE
	@scripts/stamp.sh $@ $(SFW_PATCHES) scripts/eco_copy.py design.json $(RTL_FILES) $(ECO_TB_FILES)

$(SFW_SRC)/design.json: $(SFW_STAMPS)/copy.sha
	python3 scripts/eco_copy.py --out $(SFW_SRC) $(SFW_PATCHES)

strip-fill-wait-copy: $(SFW_SRC)/design.json

# bench, mutants and coverage of the patched copy
strip-fill-wait-bench: $(SFW_SRC)/design.json
	signoff run $(SFW_CONFIG) --only lock,design,bench --out build/signoff/sfw_bench

strip-fill-wait-mutants: $(SFW_SRC)/design.json
	signoff run $(SFW_CONFIG) --only mutants --out build/signoff/sfw_mutants

strip-fill-wait-coverage: $(SFW_SRC)/design.json
	signoff run $(SFW_CONFIG) --only coverage --out build/signoff/sfw_coverage

# The top-level testbench at four lanes, which the sign-off command's bench
# cannot build, because it does not override the block's parameters.
strip-fill-wait-lanes: $(SFW_SRC)/design.json
	FLOW_HOME=$(FLOW_HOME) OUT_DIR=$(CURDIR)/$(SFW_OUT)/lanes sh $(SFW_SRC)/tb/run_lanes.sh

# command, horizontal filter and vertical filter unit testbenches on the
# patched copy, at 1, 2 and 4 lanes, writing under the copy's build folder
strip-fill-wait-units: $(SFW_SRC)/design.json
	cd $(SFW_SRC) && FLOW_HOME=$(FLOW_HOME) python3 tb/unit/cmd/check_cmd.py
	cd $(SFW_SRC) && FLOW_HOME=$(FLOW_HOME) sh tb/unit/hfilter/run.sh
	cd $(SFW_SRC) && FLOW_HOME=$(FLOW_HOME) sh tb/unit/vfilter/run.sh

# Synthesize the patched copy with the release's settings.
SFW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SFW_SRC)/design.json 2>/dev/null)

$(SFW_STAMPS)/synth.sha: $(SFW_SRC)/design.json FORCE
	@scripts/stamp.sh $@ $(SFW_RTL) flow/config.mk flow/flow.mk flow/synth_keep.tcl constraints/rpr_func.sdc

$(SFW_SYNTH)/1_2_yosys.v: $(SFW_STAMPS)/synth.sha
	rm -rf $(SFW_SYNTH)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  WORK_HOME=$(SFW_SYNTH) RESULTS_DIR=$(SFW_SYNTH) LOG_DIR=$(SFW_SYNTH)/logs \
	  REPORTS_DIR=$(SFW_SYNTH)/reports OBJECTS_DIR=$(SFW_SYNTH)/objects \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_FILES='$(SFW_RTL)' synth

strip-fill-wait-synth: $(SFW_SYNTH)/1_2_yosys.v

# Compare with the synthesized netlist of release 1.2, whose cones the start
# database holds.
$(SFW_STAMPS)/cones.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_cones.py

$(SFW_OUT)/edit.json: $(CC_SYNTH)/1_2_yosys.v $(SFW_SYNTH)/1_2_yosys.v $(SFW_STAMPS)/cones.sha
	python3 flow/eco_cones.py --old $(CC_SYNTH)/1_2_yosys.v --new $(SFW_SYNTH)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@

strip-fill-wait-cones: $(SFW_OUT)/edit.json

# The stages run in the ECO's folder and start from release 1.2's final
# database, at the thread count of the counter_clear stages.
SFW_THREADS ?= 8
SFW_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(SFW_OUT) NUM_CORES=$(SFW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads $(SFW_THREADS)

# new cones placed, repaired for hold and slew, their nets unrouted
$(SFW_STAMPS)/place.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_functional.tcl flow/spef_drop_nets.py flow/eco_common.tcl $(BACK_COMMON) flow/routing_layers.tcl

$(SFW_OUT)/5_eco_placed.odb: $(CC_OUT)/6_final.gds $(SFW_OUT)/edit.json $(SFW_STAMPS)/place.sha
	mkdir -p $(SFW_OUT)/logs
	ECO_START=../$(CC_NAME)/6_final.odb ECO_START_SPEF=$(CC_OUT)/6_final.spef ECO_EDIT=$(SFW_OUT)/edit.json \
	  ECO_NAME=$(SFW_NAME) ECO_OUT=$(SFW_OUT) $(SFW_RUN) -log $(SFW_OUT)/logs/5_eco_placed.log flow/eco_functional.tcl

strip-fill-wait-place: $(SFW_OUT)/5_eco_placed.odb

# held-wire route of the changed nets, as in the counter_clear ECO
SFW_ROUTE_ENV = ECO_ROUTE_ITER=$(ECO_ROUTE_ITER) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(SFW_THREADS)

$(SFW_STAMPS)/route.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_ROUTE_SCRIPTS) flow/routing_layers.tcl

$(SFW_STAMPS)/route_repair.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_held_repair.tcl $(ECO_ROUTE_SCRIPTS)

$(SFW_OUT)/route/spliced.odb: $(SFW_OUT)/5_eco_placed.odb $(SFW_STAMPS)/route.sha
	mkdir -p $(SFW_OUT)/logs
	rm -f $(SFW_OUT)/5_route_held.odb
	set -o pipefail; ECO_ROUTE_IN=$(SFW_OUT)/5_eco_placed.odb ECO_ROUTE_NETS=$(SFW_OUT)/eco_route_nets.txt \
	  ECO_ROUTE_CELLS=$(SFW_OUT)/eco_new_cells.txt ECO_ROUTE_WORK=$(SFW_OUT)/route \
	  ECO_ROUTE_OUT=$(SFW_OUT)/5_route_held.odb $(SFW_ROUTE_ENV) \
	  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' python3 flow/eco_held_route.py 2>&1 | tee $(SFW_OUT)/logs/5_route.log \
	  || test -f $(SFW_OUT)/route/check_drc.rpt
	test -f $@

$(SFW_OUT)/5_route.odb: $(SFW_OUT)/route/spliced.odb $(SFW_STAMPS)/route_repair.sha
	rm -rf $(SFW_OUT)/route_repair
	if [ -f $(SFW_OUT)/5_route_held.odb ]; then \
	  cp $(SFW_OUT)/5_route_held.odb $@; \
	else \
	  ECO_ROUTE_WORK=$(SFW_OUT)/route ECO_REPAIR_WORK=$(SFW_OUT)/route_repair \
	    openroad -exit -no_init -no_splash -threads 1 -log $(SFW_OUT)/logs/5_route_repair_input.log flow/eco_held_repair.tcl && \
	  set -o pipefail && ECO_ROUTE_IN=$(SFW_OUT)/route_repair/in.odb ECO_ROUTE_NETS=$(SFW_OUT)/route_repair/nets.txt \
	    ECO_ROUTE_CELLS=$(SFW_OUT)/route_repair/cells.txt ECO_ROUTE_WORK=$(SFW_OUT)/route_repair/work \
	    ECO_ROUTE_OUT=$@ $(SFW_ROUTE_ENV) \
	    /usr/bin/time -f '%C: %e s elapsed, %M kB peak' python3 flow/eco_held_route.py 2>&1 | tee $(SFW_OUT)/logs/5_route_repair.log; \
	fi

strip-fill-wait-route: $(SFW_OUT)/5_route.odb

# threshold-voltage swaps only, by the release's timing ECO
$(SFW_OUT)/5_eco.odb: $(SFW_OUT)/5_route.odb $(STAMPS)/eco.sha
	ECO_STEP=extract $(SFW_RUN) -log $(SFW_OUT)/logs/5_eco_extract.log flow/eco.tcl
	$(SFW_RUN) -log $(SFW_OUT)/logs/5_eco.log flow/eco.tcl

strip-fill-wait-vt: $(SFW_OUT)/5_eco.odb

# Floors of the repair and hold stages, release 1.2's figures: FF hold
# +5.1 ps and SS setup +15.3 ps in its sign-off run.
SFW_HOLD_FLOOR_PS ?= 5.0
SFW_SETUP_FLOOR_PS ?= 15.1

# Setup repair of the new logic after the route. The fill-wait cone runs
# from the fill pointer in the east to the lookup state in the west and back
# to the event clock gate, and once routed its path missed SS setup by
# 53 ps after the threshold-voltage swaps (runs/eco_strip_fill_wait.rst).
# The stage buffers the long nets of the new logic and swaps threshold
# voltages on the paths still under the floor, and the held-wire route
# then routes the nets that it changed.
SFW_TIMING = $(SFW_OUT)/timing
SFW_SETUP_MARGIN_PS ?= 25
SFW_BUFFER_LENGTH_UM ?= 15
SFW_BUFFER_CELL ?= BUFx4f_ASAP7_75t_SL
SFW_TIMING_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(SFW_TIMING) NUM_CORES=$(SFW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads $(SFW_THREADS)

$(SFW_STAMPS)/setup_repair.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_setup_repair.tcl flow/eco_setup_swaps.tcl flow/eco_common.tcl $(BACK_COMMON)

$(SFW_TIMING)/repair/in.odb: $(SFW_OUT)/5_eco.odb $(SFW_STAMPS)/setup_repair.sha
	mkdir -p $(SFW_OUT)/logs
	ECO_NAME=$(SFW_NAME) ECO_REPAIR_WORK=$(SFW_TIMING)/repair ECO_SETUP_MARGIN_PS=$(SFW_SETUP_MARGIN_PS) \
	  ECO_BUFFER_LENGTH_UM=$(SFW_BUFFER_LENGTH_UM) ECO_BUFFER_CELL=$(SFW_BUFFER_CELL) \
	  ECO_SETUP_FLOOR_PS=$(SFW_SETUP_FLOOR_PS) ECO_HOLD_FLOOR_PS=$(SFW_HOLD_FLOOR_PS) \
	  ECO_NEW_CELLS=$(SFW_OUT)/eco_new_cells.txt ECO_ROUTE_NETS=$(SFW_OUT)/eco_route_nets.txt \
	  $(SFW_RUN) -log $(SFW_OUT)/logs/5_eco_setup_repair.log flow/eco_setup_repair.tcl

# The route moves its spliced database to 5_route_held.odb when the rule
# check passes, and leaves it in its folder for the repair pass otherwise.
$(SFW_TIMING)/route/routed: $(SFW_TIMING)/repair/in.odb $(SFW_STAMPS)/route.sha
	rm -f $(SFW_TIMING)/5_route_held.odb $@
	set -o pipefail; ECO_ROUTE_IN=$(SFW_TIMING)/repair/in.odb ECO_ROUTE_NETS=$(SFW_TIMING)/repair/nets.txt \
	  ECO_ROUTE_CELLS=$(SFW_TIMING)/repair/cells.txt ECO_ROUTE_WORK=$(SFW_TIMING)/route \
	  ECO_ROUTE_OUT=$(SFW_TIMING)/5_route_held.odb $(SFW_ROUTE_ENV) \
	  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' python3 flow/eco_held_route.py 2>&1 | tee $(SFW_OUT)/logs/5_timing_route.log \
	  || test -f $(SFW_TIMING)/route/check_drc.rpt
	test -f $(SFW_TIMING)/5_route_held.odb || test -f $(SFW_TIMING)/route/spliced.odb
	touch $@

$(SFW_TIMING)/5_route.odb: $(SFW_TIMING)/route/routed $(SFW_STAMPS)/route_repair.sha
	rm -rf $(SFW_TIMING)/route_repair
	if [ -f $(SFW_TIMING)/5_route_held.odb ]; then \
	  cp $(SFW_TIMING)/5_route_held.odb $@; \
	else \
	  ECO_ROUTE_WORK=$(SFW_TIMING)/route ECO_REPAIR_WORK=$(SFW_TIMING)/route_repair \
	    openroad -exit -no_init -no_splash -threads 1 -log $(SFW_OUT)/logs/5_timing_route_repair_input.log flow/eco_held_repair.tcl && \
	  set -o pipefail && ECO_ROUTE_IN=$(SFW_TIMING)/route_repair/in.odb ECO_ROUTE_NETS=$(SFW_TIMING)/route_repair/nets.txt \
	    ECO_ROUTE_CELLS=$(SFW_TIMING)/route_repair/cells.txt ECO_ROUTE_WORK=$(SFW_TIMING)/route_repair/work \
	    ECO_ROUTE_OUT=$@ $(SFW_ROUTE_ENV) \
	    /usr/bin/time -f '%C: %e s elapsed, %M kB peak' python3 flow/eco_held_route.py 2>&1 | tee $(SFW_OUT)/logs/5_timing_route_repair.log; \
	fi

# The release's timing ECO and hold floor run again in the repair's folder,
# where the rerouted database is 5_route.odb.
$(SFW_TIMING)/5_eco.odb: $(SFW_TIMING)/5_route.odb $(STAMPS)/eco.sha
	ECO_STEP=extract $(SFW_TIMING_RUN) -log $(SFW_OUT)/logs/5_timing_eco_extract.log flow/eco.tcl
	$(SFW_TIMING_RUN) -log $(SFW_OUT)/logs/5_timing_eco.log flow/eco.tcl

strip-fill-wait-setup-repair: $(SFW_TIMING)/5_eco.odb

$(SFW_STAMPS)/hold_floor.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_hold_floor.tcl flow/eco_common.tcl $(BACK_COMMON)

$(SFW_TIMING)/5_eco_hold.odb: $(SFW_TIMING)/5_eco.odb $(SFW_STAMPS)/hold_floor.sha
	ECO_HOLD_FLOOR_PS=$(SFW_HOLD_FLOOR_PS) ECO_SETUP_FLOOR_PS=$(SFW_SETUP_FLOOR_PS) \
	  $(SFW_TIMING_RUN) -log $(SFW_OUT)/logs/5_eco_hold.log flow/eco_hold_floor.tcl

# Hold floors of one corner each, FF first and then SS, where setup is
# checked after both. The two-corner hold floor above reads the constraints
# before the SPEF and over both corners, so its scan input paths start from
# another reference register than the sign-off's. The SS floor is 0.5 ps over
# release 1.1's SS hold of +9.8 ps, and the FF floor is the one above.
SFW_HOLD_SS_FLOOR_PS ?= 10.3
SFW_HOLD_CORNER_RUN = ECO_SETUP_FLOOR_PS=$(SFW_SETUP_FLOOR_PS) $(SFW_TIMING_RUN)

$(SFW_STAMPS)/hold_corner.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_hold_corner.tcl constraints/rpr_func.sdc

$(SFW_TIMING)/5_eco_hold_ff.odb: $(SFW_TIMING)/5_eco_hold.odb $(SFW_STAMPS)/hold_corner.sha
	ECO_HOLD_CORNER=ff ECO_HOLD_FLOOR_PS=$(SFW_HOLD_FLOOR_PS) ECO_HOLD_INPUT=5_eco_hold.odb ECO_HOLD_OUTPUT=$@ \
	  $(SFW_HOLD_CORNER_RUN) -log $(SFW_OUT)/logs/5_eco_hold_ff.log flow/eco_hold_corner.tcl

$(SFW_TIMING)/5_eco_hold_ss.odb: $(SFW_TIMING)/5_eco_hold_ff.odb $(SFW_STAMPS)/hold_corner.sha
	ECO_HOLD_CORNER=ss ECO_HOLD_FLOOR_PS=$(SFW_HOLD_SS_FLOOR_PS) ECO_HOLD_INPUT=5_eco_hold_ff.odb ECO_HOLD_OUTPUT=$@ \
	  $(SFW_HOLD_CORNER_RUN) -log $(SFW_OUT)/logs/5_eco_hold_ss.log flow/eco_hold_corner.tcl

# fill, GDS and extraction, as the release's finishing stage
$(SFW_OUT)/6_final.gds: $(SFW_TIMING)/5_eco_hold_ss.odb $(STAMPS)/finish.sha
	FINISH_INPUT=timing/5_eco_hold_ss.odb FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(SFW_OUT) NUM_CORES=$(BACK_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
	  openroad -exit -no_init -no_splash -threads $(BACK_THREADS) -log $(SFW_OUT)/logs/6_finish.log flow/finish.tcl

strip-fill-wait-finish: $(SFW_OUT)/6_final.gds

# hand-off views of the ECO database
SFW_VIEW_OUT = $(SFW_OUT)/views

# The views' make takes the database as old, so that the flow's rules do
# not remake it, and so it would not see a new database either. Views older
# than the database are removed first.
strip-fill-wait-views: $(SFW_OUT)/6_final.gds
	@if [ $(SFW_OUT)/6_final.odb -nt $(SFW_VIEW_OUT)/rpr_ss.lib ]; then \
	  echo "views: $(SFW_VIEW_OUT) is older than $(SFW_OUT)/6_final.odb, removing it"; rm -rf $(SFW_VIEW_OUT); fi
	$(MAKE) --no-print-directory -o $(SFW_OUT)/6_final.odb -o $(SFW_OUT)/6_final.def -o $(SFW_OUT)/6_final.gds \
	  views FLOW_OUT=$(SFW_OUT) VIEW_OUT=$(SFW_VIEW_OUT)

# bench and mutants of the patched copy, each on at most four cores, and the
# runs at four lanes that the sign-off command's bench cannot build
strip-fill-wait-ci: $(SFW_SRC)/design.json
	signoff run $(SFW_CONFIG) --only lock,design,bench -j 4 --out build/signoff/sfw_bench
	signoff run $(SFW_CONFIG) --only mutants -j 4 --out build/signoff/sfw_mutants
	$(MAKE) --no-print-directory strip-fill-wait-lanes

# Write the frozen check's list of swept cells from the ECO stage's list,
# for signoff/rpr_strip_fill_wait.swept.toml.
strip-fill-wait-frozen-except: $(SFW_OUT)/5_eco_placed.odb
	python3 flow/eco_frozen_except.py --swept $(SFW_OUT)/eco_swept_cells.txt \
	  --out signoff/rpr_$(SFW_NAME).swept.toml --name $(SFW_NAME)

# layout picture of the ECO database for the README
runs/final_layout_1_3.png: $(SFW_OUT)/6_final.def flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def_file=$(SFW_OUT)/6_final.def -rd png_file=$@
