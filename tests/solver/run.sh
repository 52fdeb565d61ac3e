#!/bin/sh
# ======================================================================
# run.sh
# Build and run the solver unit testbench
# ======================================================================
# usage: tests/solver/run.sh LANES [plusargs...]

set -e
cd "$(dirname "$0")/../.."

lanes=${1:-4}
shift || true
build=build/solver/lanes$lanes

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_solver -GLANES="$lanes" -Mdir "$build" \
  rtl/tru_pkg.sv rtl/models/fakeram_256x128.sv rtl/models/ICGx2_ASAP7_75t_R.sv \
  rtl/tru_sram_256x128.sv rtl/tru_clock_gate.sv \
  rtl/tru_lane.sv rtl/tru_solver_schedule.sv rtl/tru_solver_restrict.sv rtl/tru_solver.sv \
  tests/solver/tb_solver.sv >"$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/Vtb_solver" "$@"
