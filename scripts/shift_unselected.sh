#!/bin/bash
# scripts/shift_unselected.tcl in sta for each level (SHIFT_DESIGNS, both by
# default), the timer's INFO and WARNING lines left out; the last line is the
# verdict over all of them, and a level whose session gave no verdict fails
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
misses=()
for design in ${SHIFT_DESIGNS:-fte_top fte_port}; do
  out=$(SHIFT_DESIGN=$design sta -no_init -no_splash -threads 1 -exit scripts/shift_unselected.tcl 2>&1 | \
    grep -v '^\[INFO\|^\[WARNING\|^Warning')
  echo "$out" | grep -v '^PASS shift_unselected'
  if ! echo "$out" | tail -n1 | grep -q "^PASS shift_unselected: $design\$"; then
    reason=$(echo "$out" | sed -n 's/^FAIL shift_unselected: //p' | tail -n1)
    misses+=("${reason:-$design: sta gave no verdict}")
  fi
done
if [ ${#misses[@]} -gt 0 ]; then
  (IFS=';'; echo "FAIL shift_unselected: ${misses[*]}")
  exit 1
fi
echo "PASS shift_unselected"
