#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# an optional argument names another tree with the same rtl/ and models/ (a scratch copy)
source_root=$(cd "${1:-$root}" && pwd)
work=$root/build/xcheck/run
rm -rf "$work"
mkdir -p "$work"

rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Icarus rejects a variable index into the outer dimension of a packed array when a bit or part
# select follows it (head[p][2:0]). These modules are read by yosys-slang and written back as
# plain Verilog for this run only. Their if and case statements become ?: muxes, which merge
# an unknown select more pessimistically than the source, so an X can only be added, never hidden.
converted="tx_sequencer credit_return reorder_buffer reorder_release rx_merge"

keep=""
slang=""
for file in $rtl_files; do
  name=$(basename "$file" .sv)
  case " $converted " in
    *" $name "*) slang="$slang $source_root/$file" ;;
    *) keep="$keep $source_root/$file" ;;
  esac
done

tops=""
for name in $converted; do
  tops="$tops --top $name"
done

if ! yosys -q -l "$work/convert.log" -p "
    read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_slang --no-proc --keep-hierarchy --ignore-assertions --blackboxed-module clock_gate \
      $source_root/rtl/fte_pkg.sv $source_root/rtl/lib/clock_gate.sv $slang $tops
    select $converted
    bwmuxmap
    write_verilog -noattr -selected $work/converted.v" > /dev/null 2>&1; then
  echo "x_check: conversion failed, see $work/convert.log" >&2
  exit 1
fi

# kit cells read in place as libraries; iverilog's -l is the -v of other simulators
cells=""
for library in "$kit"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  cells="$cells -l $library"
done

# the rtl's concurrent assertions are left out, since Icarus does not support them
if ! iverilog -g2012 -gsupported-assertions -s x_check_tb -o "$work/x_check.vvp" \
    tests/x_check_tb.sv $keep "$work/converted.v" \
    "$source_root/models/fakeram_256x64.sv" "$source_root/models/fakeregfile_128x64.sv" $cells \
    > "$work/build.log" 2>&1; then
  echo "x_check: build failed, see $work/build.log" >&2
  grep -E "error" "$work/build.log" | head -20 >&2 || true
  exit 1
fi

status=0
timeout 600 vvp -n "$work/x_check.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E "^(X at|X samples|samples|register reads|port 0 beats|X CHECK)" "$work/run.log" || true

if [ "$status" -ne 0 ]; then
  echo "x_check: simulation exited with status $status, see $work/run.log" >&2
  exit 1
fi
if ! grep -q "^X CHECK PASS$" "$work/run.log"; then
  echo "x_check: unknown control outputs after reset, see $work/run.log" >&2
  exit 1
fi
