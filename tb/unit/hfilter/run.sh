#!/bin/sh
# Horizontal filter and multiply-accumulate unit tests
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/hfilter}
rtl=${RTL:-$root/rtl}
bench=$root/tb/unit/hfilter
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$out"

# build and run one bench
run_bench() {
  name=$1
  top=$2
  shift 2
  echo "== $name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$out/obj_$name" $cells "$@" > "$out/$name.build.log" 2>&1
  "$out/obj_$name/V$top" | tee "$out/$name.log"
  grep -q "PASS" "$out/$name.log"
}

run_bench mac8 rpr_mac8_tb \
  "$rtl/rpr_clock_gate.sv" "$rtl/rpr_mac8_level.sv" "$rtl/rpr_mac8.sv" \
  "$bench/rpr_mac8_tb.sv"

# COEF can name another coefficient table file
coef=${COEF:-$rtl/rpr_coef.sv}
for lanes in 2 1 4; do
  run_bench hfilter_lanes$lanes rpr_hfilter_tb -GLANES=$lanes \
    "$rtl/rpr_pkg.sv" "$bench/rpr_hfilter_tb_pkg.sv" \
    "$rtl/rpr_clock_gate.sv" "$rtl/rpr_mac8_level.sv" "$rtl/rpr_mac8.sv" \
    "$coef" "$rtl/rpr_hfilter.sv" "$bench/rpr_hfilter_tb.sv"
done
