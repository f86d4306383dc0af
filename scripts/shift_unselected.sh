#!/bin/bash
# scripts/shift_unselected.tcl in sta, its verdict on the last line; the
# timer's INFO and WARNING lines are left out
set -o pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
sta -no_init -no_splash -threads 1 -exit scripts/shift_unselected.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING\|^Warning'
