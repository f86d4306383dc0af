#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# HOLD_SHARE_REPORTS replaces the flow's reports, as level=file pairs
reports=${HOLD_SHARE_REPORTS:-fte_port=build/flow/fte_port/reports/hold_buffers.txt fte_top=build/flow/fte_top/reports/hold_buffers.txt}
limit=8.0
misses=()

for entry in $reports; do
  level=${entry%%=*}
  file=${entry#*=}
  if [ ! -r "$file" ]; then
    echo "$level: missing $file"
    misses+=("$level not measured")
    continue
  fi

  # The shares are worked out again from the areas, and the classes must add up
  # to the total, so that a stale or hand-edited report does not pass.
  result=$(awk -v level="$level" -v limit="$limit" '
    function number(text) { return text ~ /^[0-9]+(\.[0-9]+)?$/ }
    NR == 1 {
      if ($0 !~ /^class +buffers +area_um2 +share_pct$/) { print "bad header: " $0; bad = 1 }
      next
    }
    $1 ~ /^(domain|sram|boundary|scan|total)$/ && NF == 4 && number($2) && number($3) && number($4) {
      if ($1 in area) { print "class " $1 " twice"; bad = 1 }
      count[$1] = $2; area[$1] = $3; share[$1] = $4
      next
    }
    /^standard-cell area [0-9.]+ um2/ && number($3) { cells = $3; next }
    { print "line " NR " not understood: " $0; bad = 1 }
    END {
      split("domain sram boundary scan", classes, " ")
      name["domain"] = "in-domain"; name["sram"] = "SRAM pins"
      name["boundary"] = "partition boundary"; name["scan"] = "scan shift"
      for (i = 1; i <= 4; i++) if (!(classes[i] in area)) { print "class " classes[i] " missing"; bad = 1 }
      if (!("total" in area)) { print "total missing"; bad = 1 }
      if (cells <= 0) { print "standard-cell area missing"; bad = 1 }
      if (bad) exit 2
      sum = 0; buffers = 0
      for (i = 1; i <= 4; i++) {
        c = classes[i]
        printf "%s: %-18s %6d buffers %9.2f um2 %6.2f%%\n", level, name[c], count[c], area[c], 100 * area[c] / cells
        sum += area[c]; buffers += count[c]
      }
      total = 100 * area["total"] / cells
      printf "%s: %-18s %6d buffers %9.2f um2 %6.2f%% of %.2f um2\n", level, "total", count["total"], area["total"], total, cells
      if (buffers != count["total"] || sum - area["total"] > 0.05 || area["total"] - sum > 0.05) {
        print "classes do not add up to the total"
        exit 2
      }
      if (total - share["total"] > 0.01 || share["total"] - total > 0.01) {
        print "total share " share["total"] "% does not match the areas"
        exit 2
      }
      exit (total >= limit)
    }' "$file")
  status=$?
  echo "$result"
  case $status in
    0) ;;
    1) misses+=("$level $(echo "$result" | awk '$2 == "total" {print $(NF - 3)}') of standard-cell area, not under $limit%") ;;
    *) misses+=("$level report $file not understood") ;;
  esac
done

if [ ${#misses[@]} -gt 0 ]; then
  echo "FAIL hold_share: $(IFS=';'; echo "${misses[*]}" | sed 's/;/, /g')"
  exit 1
fi
echo "PASS hold_share"
