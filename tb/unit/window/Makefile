# Window unit test: make -C tb/unit/window [SEED=n]

ROOT    := ../../..
OUT     := $(ROOT)/build/window/unit
RTL     := $(ROOT)/rtl
KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEED    ?= 1

CELLS   := $(KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SOURCES := $(RTL)/rpr_pkg.sv $(RTL)/rpr_clock_gate.sv $(RTL)/rpr_sram_256x64.sv \
           $(RTL)/rpr_window_fifo.sv $(RTL)/rpr_window_lookup.sv $(RTL)/rpr_window_request.sv \
           $(RTL)/rpr_window_reader.sv $(RTL)/rpr_window_banks.sv $(RTL)/rpr_window.sv

.PHONY: test lint

test: $(OUT)/tb_window
	$(OUT)/tb_window +verilator+seed+$(SEED)

$(OUT)/tb_window: $(SOURCES) tb_window.sv
	mkdir -p $(OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -j 2 --top-module tb_window \
	  -Mdir $(OUT) -o tb_window $(CELLS) $(ROOT)/tb/sim/fakeram_256x64.sv $(SOURCES) tb_window.sv

# the package's parameters serve other units, and the kit's cell models are not ours to lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ns/1ps --top-module rpr_window \
	  lint.vlt $(ROOT)/tb/sim/fakeram_256x64.sv $(CELLS) $(SOURCES)
