#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${DESIGN:-design.json}
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# kit cells that the clock wrappers instantiate
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=""
for library in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  cells="$cells -v $library"
done

for depth in 3 4 6; do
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

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$bench_top" \
    --Mdir "$work/obj" -o bench $files $bench_files $cells > "$work/build.log" 2>&1
  "$work/obj/bench" +test=workload +period_ns=1.0 > "$work/workload.log" 2>&1
  grep -q "^BENCH PASS$" "$work/workload.log"
  if grep -q "BENCH FAIL" "$work/workload.log"; then
    echo "FIFO_DEPTH $depth: workload failed" >&2
    exit 1
  fi
  figure=$(grep "^FIGURE cells_per_kcycle" "$work/workload.log" | awk '{print $3}')
  echo "FIFO_DEPTH $depth: FIGURE cells_per_kcycle $figure"
done
