#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_topmetal2_bad.sh: the TopMetal2 spacing check on small layouts
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON:-python3}
scratch=build/checks_targets/topmetal2_bad
rm -rf "$scratch"
mkdir -p "$scratch"

# Layouts
# Each case is a list of TopMetal2 boxes in um (x1 y1 x2 y2). Wide lines are
# 10 um, narrow ones 2 um, and all runs are 200 um unless the name says so.
"$python" - "$scratch" <<'EOF'
import sys
import klayout.db as kdb

cases = {
    "narrow_3um":   [(0, 0, 200, 10), (0, 13, 200, 15)],
    "wide_3um":     [(0, 0, 200, 10), (0, 13, 200, 23)],
    "notch_3um":    [(0, 0, 200, 10), (0, 10, 10, 13), (0, 13, 200, 15)],
    "run_51um":     [(0, 0, 200, 10), (149, 13, 349, 15)],
    "width_5p01":   [(0, 0, 200, 5.01), (0, 8, 200, 10)],
    "narrow_6um":   [(0, 0, 200, 10), (0, 16, 200, 18)],
    "wide_5um":     [(0, 0, 200, 10), (0, 15, 200, 25)],
    "short_run":    [(0, 0, 200, 10), (50, 13, 70, 15)],
    "run_50um":     [(0, 0, 200, 10), (150, 13, 350, 15)],
    "width_5p00":   [(0, 0, 200, 5), (0, 8, 200, 10)],
    "single_wide":  [(0, 0, 200, 10)],
    "empty":        [],
}

for name, boxes in cases.items():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gadwall")
    child = layout.create_cell("strap")
    metal = layout.layer(134, 0)
    layout.layer(126, 0)
    for box in boxes:
        child.shapes(metal).insert(kdb.DBox(*box))
    top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(100.0, 50.0)))
    layout.write(f"{sys.argv[1]}/{name}.gds")
EOF

# Expectations
failures=0

run_check() {
  "$python" scripts/check_topmetal2.py --gds "$scratch/$1.gds" --top "${2:-gadwall}" "${@:3}" \
    > "$scratch/$1.log" 2>&1
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if run_check "$name" "$@"; then
    echo "check_topmetal2_bad: $name passed, expected a failure"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$scratch/$name.log"; then
    echo "check_topmetal2_bad: $name failed without naming '$pattern'"
    cat "$scratch/$name.log"
    failures=$((failures + 1))
  else
    echo "check_topmetal2_bad: $name fails as expected"
  fi
}

expect_pass() {
  local name=$1
  shift
  if run_check "$name" "$@"; then
    echo "check_topmetal2_bad: $name passes as expected"
  else
    echo "check_topmetal2_bad: $name failed, expected a pass"
    cat "$scratch/$name.log"
    failures=$((failures + 1))
  fi
}

expect_failure narrow_3um  "TM2.bR at (200.000, 61.500) um, 3.000 um apart"
expect_failure wide_3um    "TM2.bR at .* 3.000 um apart"
expect_failure notch_3um   "TM2.bR at .* 3.000 um apart"
expect_failure run_51um    "TM2.bR at .* 3.000 um apart"
expect_failure width_5p01  "TM2.bR at .* 2.990 um apart"
expect_failure empty       "TopMetal2 (134/0) of gadwall is empty"
expect_failure single_wide "cell gadwall_channel not found" gadwall_channel
expect_failure missing     "layout .* not found"

expect_pass narrow_6um
expect_pass wide_5um
expect_pass short_run
expect_pass run_50um
expect_pass width_5p00
expect_pass single_wide
expect_pass empty gadwall --allow-empty

if [ "$failures" -ne 0 ]; then
  echo "check_topmetal2_bad: $failures cases wrong"
  exit 1
fi
echo "check_topmetal2_bad: all cases as expected"
