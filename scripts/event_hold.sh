#!/bin/bash
# core_reset with port 1's event path held (case C19 of the link model). The run must pass on the
# design. With a sed script as argument, applied to a scratch copy of rtl/port_rx.sv, it must run
# to its summary and report errors.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=$root/build/event_hold/${1:+fault}
rm -rf "$work"
mkdir -p "$work/rtl"

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cp rtl/*.sv "$work/rtl/"
if [ -n "${1:-}" ]; then
  sed -f "$1" rtl/port_rx.sv > "$work/rtl/port_rx.sv"
  if cmp -s rtl/port_rx.sv "$work/rtl/port_rx.sv"; then
    echo "FAIL event_hold: $1 changes nothing in rtl/port_rx.sv"
    exit 1
  fi
fi

cells=""
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  cells="$cells -v $file"
done
sources=$(ls "$work"/rtl/*.sv | grep -v /fte_pkg.sv)
tb=$(ls tb/*.sv | grep -v _pkg.sv)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module fte_tb_event_hold --Mdir "$work/obj" -o bench \
  models/fakeram_256x64.sv models/fakeregfile_128x64.sv "$work/rtl/fte_pkg.sv" rtl/lib/*.sv \
  $sources tb/fte_tb_pkg.sv $tb $cells > "$work/build.log" 2>&1 \
  || { echo "FAIL event_hold: the bench did not build, see $work/build.log"; exit 1; }

status=0
timeout 600 "$work/obj/bench" +test=core_reset +period_ns=1 > "$work/run.log" 2>&1 || status=$?
summary=$(grep -E '^core_reset: .* errors' "$work/run.log" | tail -n1 || true)
if [ -z "$summary" ]; then
  echo "FAIL event_hold: no summary line (exit $status), see $work/run.log"
  exit 1
fi
echo "$summary"
errors=$(echo "$summary" | sed -E 's/.* ([0-9]+) errors.*/\1/')
if [ -n "${1:-}" ]; then
  if [ "$errors" -eq 0 ]; then
    echo "FAIL event_hold: the run passes with $1 applied, see $work/run.log"
    exit 1
  fi
  echo "PASS event_hold: the run fails with $1 applied, as it must"
  exit 0
fi
if [ $status -ne 0 ] || [ "$errors" -ne 0 ]; then
  echo "FAIL event_hold: see $work/run.log"
  exit 1
fi
echo "PASS event_hold"
