#!/usr/bin/env bash
# Workload figures of the top testbench at another QUEUE_DEPTH, from a copy
# of the RTL with only the package changed: scripts/queue_depth_run.sh DEPTH
set -eu
cd "$(dirname "$0")/.."
depth=$1
work=build/queue_depth/$depth
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i "s/parameter int QUEUE_DEPTH = [0-9]*;/parameter int QUEUE_DEPTH = $depth;/" "$work/rtl/lqm_pkg.sv"
grep -q "QUEUE_DEPTH = $depth;" "$work/rtl/lqm_pkg.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD --top-module lqm_tb \
  --Mdir "$work/obj" -o lqm_tb \
  "$work/rtl/lqm_pkg.sv" $(ls "$work"/rtl/*.sv | grep -v lqm_pkg.sv) \
  tb/models/*.sv tb/lqm_tb_pkg.sv tb/lqm_ref_model.sv tb/lqm_tb.sv > "$work/build.log" 2>&1
"$work/obj/lqm_tb" +test=workload +period_ns=1.111 > "$work/workload.log" 2>&1 || true
echo "QUEUE_DEPTH $depth"
grep -E '^FIGURE|BENCH' "$work/workload.log"
