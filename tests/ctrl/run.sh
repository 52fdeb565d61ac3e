#!/usr/bin/env bash
# ======================================================================
# run.sh
# Build and run the control unit bench
# ======================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/ctrl}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDPARAM --timescale 1ps/1ps \
  --x-assign unique --x-initial unique \
  --top-module tb_ctrl -Mdir "$build/obj" \
  "$root/rtl/tru_pkg.sv" \
  "$root/rtl/tru_sync.sv" \
  "$root/rtl/tru_apb_regs.sv" \
  "$root/rtl/tru_cdc.sv" \
  "$root/rtl/tru_sequencer.sv" \
  "$root/tests/ctrl/tb_ctrl.sv" > "$build/build.log" 2>&1

for seed in $seeds; do
  "$build/obj/Vtb_ctrl" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$build/seed_$seed.log" 2>&1 || true
  if ! grep -q "^PASS" "$build/seed_$seed.log"; then
    grep -m 5 "ERROR\|FAIL" "$build/seed_$seed.log" || true
    echo "seed $seed failed"
    exit 1
  fi
  grep "^PASS" "$build/seed_$seed.log"
done
