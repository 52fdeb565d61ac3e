#!/usr/bin/env bash
# ======================================================================
# run.sh
# Build and run the APB unit testbench
# ======================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/apb}
seeds=${SEEDS:-"1 2 3 4"}
registers=${APB_REGS:-$root/rtl/tru_apb_regs.sv}

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDPARAM --timescale 1ps/1ps \
  --x-assign unique --x-initial unique \
  --top-module tb_apb -Mdir "$build/obj" \
  "$root/rtl/tru_pkg.sv" \
  "$root/rtl/tru_sync.sv" \
  "$registers" \
  "$root/tests/apb/tb_apb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "tb_apb: build failed"; exit 1; }

failed=0
for seed in $seeds; do
  "$build/obj/Vtb_apb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$build/seed_$seed.log" 2>&1 || true
  if grep -q "^PASS" "$build/seed_$seed.log"; then
    grep -h "^checked\|^PASS" "$build/seed_$seed.log"
  else
    grep -m 3 "ERROR\|FAIL" "$build/seed_$seed.log" || tail -3 "$build/seed_$seed.log"
    echo "seed $seed failed"
    failed=1
  fi
done
exit $failed
