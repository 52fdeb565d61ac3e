#!/usr/bin/env bash
# ======================================================================
# run.sh
# Build and run the 256x128 wrapper testbench
# ======================================================================
# usage: tests/memories/run.sh [WRAPPER_FILE] [BUILD_DIR]

set -euo pipefail
cd "$(dirname "$0")/../.."

wrapper=${1:-rtl/tru_sram_256x128.sv}
build=${2:-build/memories/rtl}

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module tb_sram_256x128 -Mdir "$build/obj" -o tb_sram_256x128 \
  rtl/models/fakeram_256x128.sv "$wrapper" tests/memories/tb_sram_256x128.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/tb_sram_256x128" +verilator+seed+1 > "$build/run.log" 2>&1 || true
grep -E '^(ERROR|PASS|FAIL|[0-9]+ reads)' "$build/run.log"
grep -qx PASS "$build/run.log"
