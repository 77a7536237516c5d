# Top-level testbench

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/rpr_tb
BENCH_PERIOD_NS ?= 1.0
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL = $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_TB = $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_MODELS = tb/sim/fakeram_256x64.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: sim

$(BENCH_BIN): design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/sim/fakeram_256x64.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module rpr_tb \
		-Mdir $(BENCH_DIR)/obj -o rpr_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -20 $(BENCH_DIR)/build.log; exit 1)

# run every plusargs entry of design.json, one at a time
sim: $(BENCH_BIN)
	@$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' | { failed=0; \
	while read -r args; do \
		log=$(BENCH_DIR)/$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
		$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		verdict=$$(grep -v -E '^- (Verilator|S i m|.*: Verilog )' $$log | tail -1); \
		grep -q -E '%Error|BENCH FAIL' $$log && verdict="BENCH FAIL"; \
		echo "$$args: $$verdict ($$log)"; \
		grep '^FIGURE' $$log || true; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed; }
