# Flutemouth-RPR build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad -exit -no_init -no_splash

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: all lint bench mutants coverage test ci signoff region vt clean

all: lint bench

# lint the RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module rpr $(RTL_FILES) tb/sim/fakeram_256x64.sv $(KIT_MODELS) 2>&1 | grep -v "asap7sc7p5t_" | tee build/lint.log
	yosys -q -p "read_slang $(RTL_FILES); hierarchy -top rpr" 2>&1 | tail -5

# bench under the sign-off command
bench:
	signoff run signoff/rpr.toml --only lock,design,bench

mutants:
	signoff run signoff/rpr.toml --only mutants

coverage:
	signoff run signoff/rpr.toml --only coverage

# own checks on the placed database
region:
	DB=$(or $(DB),build/flow/3_place.odb) $(OPENROAD) scripts/check_region.tcl

vt:
	DB=$(or $(DB),build/flow/3_place.odb) $(OPENROAD) scripts/check_vt_share.tcl

clean:
	rm -rf build/*
