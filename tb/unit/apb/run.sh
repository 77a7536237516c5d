#!/bin/sh
# Build the APB register unit testbench and run it at several pclk phases.
# RTL_DIR may name another copy of rpr_apb_regs.sv and rpr_cfg_shadow.sv.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT_DIR:-$root/build/apb}
rtl_dir=${RTL_DIR:-$root/rtl}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

mkdir -p "$out"

# Build once with the real synchronizer and once with the random model.
for sync in ideal jitter; do
  if [ $sync = ideal ]; then
    sync_file=$root/rtl/rpr_sync.sv
  else
    sync_file=$root/tb/unit/apb/rpr_sync_jitter.sv
  fi
  echo "building $sync testbench in $out/obj_$sync from $rtl_dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_apb --Mdir "$out/obj_$sync" -j 1 \
    "$root/tb/unit/apb/tb_apb.sv" \
    "$rtl_dir/rpr_apb_regs.sv" \
    "$rtl_dir/rpr_cfg_shadow.sv" \
    "$sync_file" \
    "$root/rtl/rpr_reset_sync.sv" \
    "$root/rtl/rpr_clock_gate.sv" \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$out/build_$sync.log" 2>&1 || { tail -20 "$out/build_$sync.log"; exit 1; }
done

status=0
seed=1
for sync in ideal jitter; do
  for phase in 0.00 0.50 1.30 2.70 4.15; do
    echo "running $sync synchronizers, pclk phase $phase ns"
    log=$out/run_${sync}_$phase.log
    if ! "$out/obj_$sync/Vtb_apb" +pclk_phase=$phase +verilator+seed+$seed > "$log" 2>&1; then
      status=1
    fi
    grep -E "ns (registers|byte|error|load|counters|main|APB|sweep)|wait states|write held|cases reached|ERROR" "$log" | head -30
    grep -E "^(PASS|FAIL)" "$log" || echo "FAIL: no result line in $log"
    seed=$((seed + 1))
  done
done

if [ $status -ne 0 ]; then
  echo "APB unit test FAILED"
  exit 1
fi
echo "APB unit test passed at every phase"
