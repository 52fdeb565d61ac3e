#!/usr/bin/env bash
# ======================================================================
# bench.sh
# Build and run the top-level testbench in Verilator
# ======================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."
bench_dir=${BENCH_DIR:-build/bench}
binary=$bench_dir/obj/culebra_tru_tb

# ---------------------------------------------------------------- design.json
design_field() {
  python3 - "$1" <<'PY'
import json, sys
design = json.load(open("design.json"))
bench = design.get("bench") or {}
key = sys.argv[1]
if key == "files":
    items = design["files"]
elif key == "inc":
    items = (design.get("inc") or []) + (bench.get("inc") or [])
elif key == "defines":
    items = (design.get("defines") or []) + (bench.get("defines") or [])
elif key == "bench_files":
    items = bench["files"]
elif key == "plusargs":
    items = bench["plusargs"]
elif key == "period":
    items = [str(design["clocks"][0]["period_ns"])]
for item in items:
    print(item)
PY
}

# ---------------------------------------------------------------- build
build() {
  local files inc defines bench_files
  if [[ -n ${RTL_FILES:-} ]]; then
    # Another file list, such as a patched copy of the RTL
    files=$RTL_FILES
    inc="rtl"
    defines=""
    bench_files="tb/culebra_tru_tb.sv"
  else
    [[ -f design.json ]] || { echo "bench: design.json is missing"; exit 1; }
    files=$(design_field files)
    inc=$(design_field inc)
    defines=$(design_field defines)
    bench_files=$(design_field bench_files)
  fi

  # Macro and kit-cell models are found by module name
  local options=(-y rtl -y rtl/models)
  for path in $inc; do
    options+=("-I$path")
  done
  for define in $defines; do
    options+=("+define+$define")
  done

  mkdir -p "$bench_dir"
  verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
    --top-module culebra_tru_tb -Mdir "$bench_dir/obj" -o culebra_tru_tb \
    "${options[@]}" $files $bench_files > "$bench_dir/build.log" 2>&1 \
    || { tail -40 "$bench_dir/build.log"; echo "bench: build failed"; exit 1; }
  echo "bench: built $binary"
}

# ---------------------------------------------------------------- runs
run_one() {
  local name log start seconds
  name=$(echo "$*" | sed 's/^+//; s/ +/,/g; s#/#_#g')
  log=$bench_dir/logs/$name.log
  mkdir -p "$bench_dir/logs"
  start=$(date +%s.%N)
  "$binary" "$@" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -q "BENCH FAIL\|^%Error\|Assertion failed" "$log" \
     || ! grep -v '^- ' "$log" | tail -1 | grep -qx "BENCH PASS"; then
    printf "FAIL  %-40s %6.1f s  %s\n" "$name" "$seconds" "$log"
    return 1
  fi
  printf "PASS  %-40s %6.1f s  %s\n" "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
}

case ${1:-all} in
  build)
    build
    ;;
  run)
    shift
    [[ -x $binary ]] || build
    run_one "$@"
    ;;
  all)
    build
    period=$(design_field period)
    failed=0
    while read -r plusargs; do
      run_one $plusargs "+period_ns=$period" || failed=1
    done < <(design_field plusargs)
    exit $failed
    ;;
  *)
    echo "usage: $0 build | run PLUSARGS... | all   (RTL_FILES and BENCH_DIR may be set)"
    exit 2
    ;;
esac
