#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${DESIGN:-design.json}
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# behavioural macro models with the LEF's pins, and the kit cells that the clock wrappers instantiate
models="models/fakeram_256x64.sv models/fakeregfile_128x64.sv"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=""
for library in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  cells="$cells -v $library"
done

# the rtl assertions are built in: gray pointers step one bit per cycle, no receive fifo overflow
status=0
for depth in 3 4 5 6; do
  work=build/depth/$depth
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  sed -i -E "s/(localparam[[:space:]]+int[[:space:]]+FIFO_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" "$work/rtl/fte_pkg.sv"
  grep -Eq "FIFO_DEPTH[[:space:]]*=[[:space:]]*$depth;" "$work/rtl/fte_pkg.sv"

  files=""
  for file in $rtl_files; do
    case "$file" in
      rtl/*) files="$files $work/$file" ;;
      *) files="$files $file" ;;
    esac
  done

  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "$bench_top" --Mdir "$work/obj" -o bench $models $files $bench_files $cells \
      > "$work/build.log" 2>&1; then
    echo "FIFO_DEPTH $depth: build failed, see $work/build.log" >&2
    status=1
    continue
  fi

  run=0
  "$work/obj/bench" +test=workload +period_ns=1.0 < /dev/null > "$work/workload.log" 2>&1 || run=$?
  figure=$(awk '/^FIGURE cells_per_kcycle/ {print $3}' "$work/workload.log")
  echo "FIFO_DEPTH $depth: FIGURE cells_per_kcycle ${figure:-none}"
  if [ "$run" -ne 0 ]; then
    echo "FIFO_DEPTH $depth: workload exited with status $run, see $work/workload.log" >&2
    status=1
  fi
  if grep -Eq "Assertion failed|%Error|\\\$error" "$work/workload.log"; then
    echo "FIFO_DEPTH $depth: assertion failed, see $work/workload.log" >&2
    status=1
  fi
  if grep -q "BENCH FAIL" "$work/workload.log" || ! grep -q "^BENCH PASS$" "$work/workload.log"; then
    echo "FIFO_DEPTH $depth: workload failed, see $work/workload.log" >&2
    status=1
  fi
  if [ -z "$figure" ]; then
    echo "FIFO_DEPTH $depth: no cell rate printed" >&2
    status=1
  fi
done
exit $status
