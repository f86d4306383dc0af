#!/usr/bin/env bash
set -euo pipefail
log=$1

# objects that a query did not find, and commands left without objects
unmatched='STA-(0349|0351|0354|0356|0361|0363|0366|0440|047[0-9])'
if grep -E "\[WARNING $unmatched\]" "$log"; then
  echo "FAIL: $log has constraints that match nothing" >&2
  exit 1
fi
