# Flutemouth-RPR physical flow, clock tree to final layout

FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow
BACK_THREADS ?= 8
ROUTE_THREADS ?= 14
ECO_THREADS ?= 14
FINISH_INPUT ?= 5_eco.odb
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BACK_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) NUM_CORES=$(BACK_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads $(BACK_THREADS)
BACK_COMMON = flow/cts_corners.tcl flow/parasitics.tcl flow/cts_skew.tcl flow/scan_restitch.tcl constraints/rpr_func.sdc

# As before the clock tree, each stage depends on a stamp of its scripts'
# content, not on their dates, so that a new checkout over a kept build
# folder reruns only the stages whose scripts changed. The detailed route
# reads route.tcl, which the global route's stamp already covers.
$(STAMPS)/cts.sha: FORCE
	@scripts/stamp.sh $@ flow/cts.tcl $(BACK_COMMON)

$(STAMPS)/groute.sha: FORCE
	@scripts/stamp.sh $@ flow/route.tcl flow/routing_layers.tcl $(BACK_COMMON)

$(STAMPS)/eco.sha: FORCE
	@scripts/stamp.sh $@ flow/eco.tcl flow/eco_common.tcl flow/routing_layers.tcl $(BACK_COMMON)

$(STAMPS)/slew.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_slew.tcl flow/eco_slew_route.tcl flow/eco_slew_splice.py flow/eco_common.tcl flow/routing_layers.tcl $(BACK_COMMON)

$(STAMPS)/slew_vt.sha: FORCE
	@scripts/stamp.sh $@ flow/eco_slew_vt.tcl flow/eco_common.tcl $(BACK_COMMON)

# The ECO route's stamp covers the change list, its name and the demo's net
# count too, so that a new list reruns the stage.
$(STAMPS)/eco_route.sha: FORCE
	@mkdir -p $(STAMPS)
	@echo '$(ECO_CHANGES) $(ECO_DEMO_BUFFERS)' | cmp -s - $(STAMPS)/eco_route_input.txt || echo '$(ECO_CHANGES) $(ECO_DEMO_BUFFERS)' > $(STAMPS)/eco_route_input.txt
	@scripts/stamp.sh $@ flow/eco_route.tcl flow/eco_incremental.tcl flow/eco_common.tcl flow/routing_layers.tcl $(BACK_COMMON) $(STAMPS)/eco_route_input.txt $(ECO_CHANGES)

# The finishing stage's stamp covers the name of its input database too, so
# that a change of FINISH_INPUT reruns it.
$(STAMPS)/finish.sha: FORCE
	@mkdir -p $(STAMPS)
	@echo '$(FINISH_INPUT)' | cmp -s - $(STAMPS)/finish_input.txt || echo '$(FINISH_INPUT)' > $(STAMPS)/finish_input.txt
	@scripts/stamp.sh $@ flow/finish.tcl $(BACK_COMMON) $(STAMPS)/finish_input.txt

.PHONY: cts route eco slew slew-vt finish finish-image final-image

cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_eco.odb
slew: $(FLOW_OUT)/5_slew.odb
slew-vt: $(FLOW_OUT)/5_slew_vt.odb
finish: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb $(STAMPS)/cts.sha
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(BACK_RUN) -log $(FLOW_OUT)/logs/4_cts.log flow/cts.tcl

$(FLOW_OUT)/5_groute.odb: $(FLOW_OUT)/4_cts.odb $(STAMPS)/groute.sha
	ROUTE_STEP=global $(BACK_RUN) -log $(FLOW_OUT)/logs/5_groute.log flow/route.tcl

# Give the detailed route its own thread count. At 12 threads the second
# pass peaked at 34.7 GB of the machine's 47 GB and the fourth at 35.2 GB,
# and the fourth pass's 1st iteration used 11.4 cores on average. The
# override keeps it when BACK_THREADS is given on make's command line.
$(FLOW_OUT)/5_route.odb: private override BACK_THREADS = $(ROUTE_THREADS)
$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_groute.odb
	ROUTE_STEP=detail $(BACK_RUN) -log $(FLOW_OUT)/logs/5_route.log flow/route.tcl

# Give the ECO its own thread count, kept private so that the stages it
# depends on do not inherit it.
$(FLOW_OUT)/5_eco.odb: private override BACK_THREADS = $(ECO_THREADS)
$(FLOW_OUT)/5_eco.odb: $(FLOW_OUT)/5_route.odb $(STAMPS)/eco.sha
	ECO_STEP=extract $(BACK_RUN) -log $(FLOW_OUT)/logs/5_eco_extract.log flow/eco.tcl
	$(BACK_RUN) -log $(FLOW_OUT)/logs/5_eco.log flow/eco.tcl

# The slew ECO in its four steps (flow/eco_slew.tcl): repair and unroute
# the changed nets, route them alone in a scratch database, copy their wires
# back, then extract and compare. The routing step ends with status 3 when
# markers are left on held nets, which it frees for the next of up to three
# rounds.
$(FLOW_OUT)/5_slew.odb: private override BACK_THREADS = $(ECO_THREADS)
$(FLOW_OUT)/5_slew.odb: $(FLOW_OUT)/5_eco.odb $(STAMPS)/slew.sha
	SLEW_STEP=prep $(BACK_RUN) -log $(FLOW_OUT)/logs/5_slew_prep.log flow/eco_slew.tcl
	rm -f $(FLOW_OUT)/5_slew_retry.txt $(FLOW_OUT)/5_slew_freed.txt
	for round in 1 2 3; do \
	  status=0; \
	  $(BACK_RUN) -log $(FLOW_OUT)/logs/5_slew_route_$$round.log flow/eco_slew_route.tcl || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -eq 3 ]; then exit 1; fi; \
	done
	$(BACK_RUN) -python -log $(FLOW_OUT)/logs/5_slew_splice.log flow/eco_slew_splice.py
	SLEW_STEP=check $(BACK_RUN) -log $(FLOW_OUT)/logs/5_slew_check.log flow/eco_slew.tcl

# Threshold-voltage swaps on the drivers of nets still over the slew limit
# after the slew ECO (flow/eco_slew_vt.tcl); every wire stands. The two slew
# stages are not in the default path (FINISH_INPUT=5_slew_vt.odb takes them):
# their first result broke the kit's M2 and M3 corner-to-corner spacing
# between rerouted and held wires, which the router did not check against
# the held special nets (runs/slew_eco.rst).
$(FLOW_OUT)/5_slew_vt.odb: private override BACK_THREADS = $(ECO_THREADS)
$(FLOW_OUT)/5_slew_vt.odb: $(FLOW_OUT)/5_slew.odb $(STAMPS)/slew_vt.sha
	$(BACK_RUN) -log $(FLOW_OUT)/logs/5_slew_vt.log flow/eco_slew_vt.tcl

# New and resized cells on the routed database, with an incremental route
# (flow/eco_route.tcl): ECO_CHANGES=FILE names a change list, and
# ECO_DEMO_BUFFERS=N buffers the N nets with the worst slew at SS instead.
# The stage is not in the default path, because its detailed route still
# goes over the whole die: FINISH_INPUT stays 5_eco.odb, and
# FINISH_INPUT=5_eco_route.odb finishes this stage's result.
.PHONY: eco-route
eco-route: $(FLOW_OUT)/5_eco_route.odb

$(FLOW_OUT)/5_eco_route.odb: private override BACK_THREADS = $(ECO_THREADS)
$(FLOW_OUT)/5_eco_route.odb: $(FLOW_OUT)/5_eco.odb $(STAMPS)/eco_route.sha
	ECO_CHANGES='$(ECO_CHANGES)' ECO_DEMO_BUFFERS='$(ECO_DEMO_BUFFERS)' \
	  $(BACK_RUN) -log $(FLOW_OUT)/logs/5_eco_route.log flow/eco_route.tcl

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/$(FINISH_INPUT) $(STAMPS)/finish.sha
	FINISH_INPUT=$(FINISH_INPUT) $(BACK_RUN) -log $(FLOW_OUT)/logs/6_finish.log flow/finish.tcl

$(FLOW_OUT)/6_final.def: $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.def

finish-image: runs/6_final_layout.png

# The finished layout's cells coloured by unit, without fill, as the
# placement picture shows them.
final-image: runs/final_layout.png

runs/final_layout.png: $(FLOW_OUT)/6_final.def flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def_file=$(FLOW_OUT)/6_final.def -rd png_file=$@

runs/6_final_layout.png: $(FLOW_OUT)/6_final.gds flow/finish_image.py
	klayout -zz -r flow/finish_image.py -rd gds_file=$(FLOW_OUT)/6_final.gds -rd png_file=$@
