#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# PORT_DATABASE or TOP_DATABASE replace a level's placed database, and PORT_NETLIST or
# TOP_NETLIST simulate another netlist against the chains of the database
work=$root/build/scan
mkdir -p "$work"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# cell models from the kit's Liberty, every flavor at the typical corner
libraries=""
for flavor in RVT LVT SLVT; do
  for library in "$kit"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavor}_TT_nldm_*.lib.gz \
      "$kit"/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib; do
    libraries="$libraries read_liberty -ignore_miss_func $library;"
  done
done
if ! yosys -q -l "$work/cells.log" -p "$libraries write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
  echo "scan_shift: cell models failed, see $work/cells.log" >&2
  exit 1
fi

status=0
for level in fte_port fte_top; do
  level_work=$work/$level
  rm -rf "$level_work"
  mkdir -p "$level_work"
  database=build/flow/$level/3_place.odb
  if [ "$level" = fte_port ] && [ -n "${PORT_DATABASE:-}" ]; then
    database=$(realpath "$PORT_DATABASE")
  fi
  if [ "$level" = fte_top ] && [ -n "${TOP_DATABASE:-}" ]; then
    database=$(realpath "$TOP_DATABASE")
  fi
  chains=$(sed -n 's/^export SCAN_CHAINS *= *//p' flow/$level/config.mk)

  # netlist and chains from the placed database
  if ! SCAN_DATABASE=$database SCAN_NETLIST=$level_work/netlist.v SCAN_CHAINS_FILE=$level_work/chains.txt \
      SCAN_CHAINS="$chains" openroad -no_init -no_splash -threads 4 -exit scripts/scan_chains.tcl \
      > "$level_work/chains.log" 2>&1 || ! grep -q "^errors" "$level_work/chains.txt"; then
    echo "$level: netlist or chain trace failed, see $level_work/chains.log" >&2
    status=1
    continue
  fi
  grep -E "^scan (chain|flops)" "$level_work/chains.log" | sed "s/^/$level: /"
  if ! grep -q "^errors 0$" "$level_work/chains.txt"; then
    status=1
  fi

  netlist=$level_work/netlist.v
  if [ "$level" = fte_port ] && [ -n "${PORT_NETLIST:-}" ]; then
    netlist=$(realpath "$PORT_NETLIST")
  fi
  if [ "$level" = fte_top ] && [ -n "${TOP_NETLIST:-}" ]; then
    netlist=$(realpath "$TOP_NETLIST")
  fi

  # the partitions are black boxes at the top, with the ports of the partition's netlist
  sources="tests/scan_shift_tb.sv tests/scan_cells.sv $work/cells.v models/fakeram_256x64.sv $netlist"
  defines=""
  if [ "$level" = fte_top ]; then
    awk '/^module fte_port/ {keep = 1} keep && /^ *(wire|assign) / {exit} keep {print} END {print "endmodule"}' \
      "$work/fte_port/netlist.v" > "$level_work/fte_port_box.v"
    sources="$sources models/fakeregfile_128x64.sv $level_work/fte_port_box.v"
    defines="+define+FTE_TOP"
  fi

  plusargs=$(awk '$1 == "chain" {printf " +length%d=%d +parity%d=%d", $2, $4, $2, $6}' "$level_work/chains.txt")

  # the run takes well under a second, so the C++ is built without optimization
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 $defines \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module scan_shift_tb --Mdir "$level_work/obj" -o bench $sources \
      > "$level_work/build.log" 2>&1; then
    echo "$level: build failed, see $level_work/build.log" >&2
    status=1
    continue
  fi

  run=0
  timeout 300 "$level_work/obj/bench" $plusargs < /dev/null > "$level_work/run.log" 2>&1 || run=$?
  grep -E "^chain|^SCAN" "$level_work/run.log" | sed "s/^/$level: /" || true
  if [ "$run" -ne 0 ] || ! grep -q "^SCAN PASS$" "$level_work/run.log"; then
    echo "$level: scan shift failed, see $level_work/run.log" >&2
    status=1
  fi
done

exit $status
