# Flutemouth-RPR build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad -exit -no_init -no_splash -threads 2

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
PLACED_DB ?= build/flow/3_place.odb

.PHONY: all lint bench mutants coverage early region vt test ci signoff signoff-run signoff-1.1 signoff-1.2 release throughput clean

all: lint bench

include model/cases.mk
include tb/bench.mk
include flow/flow.mk
-include flow/back.mk
-include flow/views.mk
include scripts/checks.mk
include formal/model.mk
include eco/counter_clear/eco.mk
include eco/strip_fill_wait/eco.mk

# lint the RTL
lint:
	mkdir -p build
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-UNUSEDPARAM --top-module rpr \
	  $(RTL_FILES) tb/sim/fakeram_256x64.sv $(KIT_MODELS) 2>&1 | grep -v "asap7sc7p5t_" > build/lint.log || true
	@if grep -q "%Error" build/lint.log; then cat build/lint.log; exit 1; fi
	@grep "%Warning" build/lint.log || echo "lint: no warnings"

# bench under the sign-off command
bench:
	signoff run signoff/rpr.toml --only lock,design,bench

mutants:
	signoff run signoff/rpr.toml --only mutants

coverage:
	signoff run signoff/rpr.toml --only coverage

# constraints and taps on the placed database
early: $(PLACED_DB)
	signoff run signoff/rpr.toml --early $(PLACED_DB)

# own checks on the placed database
region: $(PLACED_DB)
	DB=$(PLACED_DB) $(OPENROAD) scripts/check_region.tcl

vt: $(PLACED_DB)
	DB=$(PLACED_DB) $(OPENROAD) scripts/check_vt_share.tcl

# continuous integration, each step reported and counted
CI_STEPS := model-test lint bench mutants coverage strip-fill-wait-ci place early floorplan-check region vt

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci: failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci

# Rebuild every stage of release 1.1 to its final database, apply the two
# engineering changes on it in turn (counter_clear for release 1.2, then
# strip_fill_wait for 1.3), build the hand-off views of the last database,
# then run the sign-off command on its configuration and the own checks on
# it: the region and SLVT checks read it in place of the placed one. Every
# step runs even if an earlier one fails.
FINAL_DB = $(SFW_OUT)/6_final.odb
SIGNOFF_CONFIG = $(SFW_CONFIG)
SIGNOFF_STEPS := signoff-run scan-sim xsim region vt floorplan-check

signoff: strip-fill-wait-finish
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: running $$step"; \
	  case $$step in region|vt) final_db="PLACED_DB=$(FINAL_DB)";; *) final_db="";; esac; \
	  if $(MAKE) --no-print-directory $$step SCAN_DB=$(FINAL_DB) SCAN_CHAINS=build/flow/reports/scan_chains_cts.txt \
	     XSIM_NETLIST=build/checks/final/rpr_final.v $$final_db; \
	  then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "signoff: failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The sign-off command's rebuilt check compares the committed Liberty views
# with those built from the final database, so the views are built first.
# SIGNOFF_JOBS pins the cores that it takes, so that runs repeat.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 14
signoff-run: strip-fill-wait-finish strip-fill-wait-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release: the hand-off views from the ECO database, then every step of
# make signoff with the release bars in place of --record. The sign-off
# command refuses to write the record in a release run, because its record
# check compares the release's figures with runs/signoff.csv, which an
# earlier make signoff wrote. Its rebuilt check compares the committed
# Liberty views with the ones that this target has just built, so commit
# those first (doc/release.rst). The views are removed first, so that the
# release always builds them again from the final database.
release:
	rm -rf $(SFW_VIEW_OUT)
	$(MAKE) --no-print-directory strip-fill-wait-views
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# Release 1.1 alone: its sign-off on the flow's final database, with its
# own views and configuration.
signoff-1.1: finish views
	signoff run signoff/rpr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rpr

# Release 1.2 alone: its sign-off on the counter_clear ECO's database.
signoff-1.2: counter-clear-finish counter-clear-views
	signoff run $(CC_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rpr_counter_clear

# throughput figures of the interface specification, on the patched copy
throughput: $(SFW_SRC)/design.json
	python3 scripts/throughput/throughput.py --copy $(SFW_SRC) --out build/throughput

# final netlist for the four-state run
build/checks/final/rpr_final.v: $(FINAL_DB) scripts/scan_sim/write_netlist.tcl
	mkdir -p $(@D)
	DB=$(FINAL_DB) NETLIST=$@ $(OPENROAD) scripts/scan_sim/write_netlist.tcl

clean:
	rm -rf build/*
