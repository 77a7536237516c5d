# Flutemouth-RPR physical flow, synthesis to placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow
NUM_CORES ?= 8

# Keep the platform's bars and add DFFHQx4, which has no scan twin. The *xp*
# pattern also bars the HB delay cells, because the resizer and ABC would
# take them for plain buffers, so only hold repair may free them.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(FLOW_OUT) RESULTS_DIR=$(FLOW_OUT) LOG_DIR=$(FLOW_OUT)/logs \
  REPORTS_DIR=$(FLOW_OUT)/reports OBJECTS_DIR=$(FLOW_OUT)/objects \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Take the fixed outline from the synthesis settings.
FLOW_DIE_AREA = $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)
FLOW_CORE_AREA = $(shell sed -n 's/^export CORE_AREA = //p' flow/config.mk)

FLOW_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' DIE_AREA='$(FLOW_DIE_AREA)' CORE_AREA='$(FLOW_CORE_AREA)' \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads $(NUM_CORES)

FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON = flow/load.tcl constraints/rpr_func.sdc

.PHONY: synth floorplan pdn scan place place-image

synth: $(FLOW_OUT)/1_synth.odb
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
scan: $(FLOW_OUT)/3_scan.odb
place: $(FLOW_OUT)/3_place.odb
place-image: $(FLOW_OUT)/3_place.png

# Each stage depends on a stamp of its inputs' content, not on their dates,
# so a new checkout over a kept build folder reruns only what changed.
STAMPS = $(FLOW_OUT)/stamps
FORCE:

$(STAMPS)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(FLOW_RTL) design.json flow/config.mk flow/flow.mk flow/synth_keep.tcl constraints/rpr_func.sdc

# Placement reads both corners through the clock tree stage's setup.
$(STAMPS)/place.sha: FORCE
	@scripts/stamp.sh $@ flow/place.tcl flow/config.mk flow/cts_corners.tcl flow/parasitics.tcl flow/routing_layers.tcl $(FLOW_COMMON)

$(STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ flow/$*.tcl flow/config.mk $(FLOW_COMMON)

# Clear the synthesis results first, because ORFS judges them by the dates of
# the sources alone and would keep them after a change of settings.
$(FLOW_OUT)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	touch $@

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.odb $(STAMPS)/floorplan.sha
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(FLOW_RUN) -log $(FLOW_OUT)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/2_floorplan.odb $(STAMPS)/pdn.sha
	$(FLOW_RUN) -log $(FLOW_OUT)/logs/2_pdn.log flow/pdn.tcl

$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/2_pdn.odb $(STAMPS)/scan.sha
	$(FLOW_RUN) -log $(FLOW_OUT)/logs/3_scan.log flow/scan.tcl

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_scan.odb $(STAMPS)/place.sha
	$(FLOW_RUN) -log $(FLOW_OUT)/logs/3_place.log flow/place.tcl

$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/3_place.odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def_file=$(FLOW_OUT)/3_place.def -rd png_file=$@
