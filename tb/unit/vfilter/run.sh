#!/bin/sh
# Row file and vertical filter unit tests
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/vfilter}
rtl=${RTL:-$root/rtl}
bench=$root/tb/unit/vfilter
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$out"

# COEF, MAC and VFILTER can name other copies of those files, LANES_LIST the lane counts
coef=${COEF:-$rtl/rpr_coef.sv}
mac=${MAC:-"$rtl/rpr_mac8_level.sv $rtl/rpr_mac8.sv"}
vfilter=${VFILTER:-$rtl/rpr_vfilter.sv}
seed=${SEED:-1}

# build one lane count
build() {
  lanes=$1
  echo "== build LANES=$lanes"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rpr_vfilter_tb \
    -GLANES="$lanes" -Mdir "$out/obj_lanes$lanes" $cells \
    "$rtl/rpr_pkg.sv" "$root/tb/unit/hfilter/rpr_hfilter_tb_pkg.sv" "$rtl/rpr_clock_gate.sv" \
    $mac "$coef" "$rtl/rpr_rowfile.sv" "$vfilter" "$bench/rpr_vfilter_tb.sv" \
    > "$out/build_lanes$lanes.log" 2>&1
}

# run one test
run() {
  lanes=$1
  test=$2
  echo "== $test LANES=$lanes seed $seed"
  "$out/obj_lanes$lanes/Vrpr_vfilter_tb" +test="$test" +seed="$seed" | tee "$out/${test}_lanes$lanes.log"
  grep -q "^PASS" "$out/${test}_lanes$lanes.log"
}

status=0
for lanes in ${LANES_LIST:-2 1 4}; do
  build "$lanes"
  run "$lanes" random || status=1
  run "$lanes" throughput || status=1
done
exit $status
