#!/usr/bin/env bash
# ======================================================================
# run.sh
# Build and run the attribute unit testbench
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}

for latency in 4 5 7; do
  work=$root/build/attr/latency_$latency
  mkdir -p "$work"
  verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
    --top-module tb_attr -GREADBACK_LATENCY=$latency \
    --Mdir "$work" -o tb_attr \
    "$root/rtl/tru_pkg.sv" \
    "$root/rtl/tru_attr_divider.sv" \
    "$root/rtl/tru_attr_fit.sv" \
    "$root/rtl/tru_attr_ring.sv" \
    "$root/rtl/tru_attr_box.sv" \
    "$root/rtl/tru_attr.sv" \
    "$root/rtl/tru_hgt_out.sv" \
    "$root/tests/attr/tb_attr.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
  "$work/tb_attr" +verilator+seed+$seed | tee "$work/run.log"
  grep -q '^PASS' "$work/run.log"
done
