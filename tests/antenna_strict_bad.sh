#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# antenna_strict_bad.sh: the strict antenna check on small layouts
# -----------------------------------------------------------------------------
# Each layout holds the kit's sg13g2_inv_1 with a Metal1 plate of about 90
# um2 on its input, 300 times the gate area, and differs in what else joins
# the plate: nothing, a diode, or a driver's output joined on Metal1 or only
# through Metal2. The check must fail the unguarded plate and the driver
# joined through Metal2, which the kit's own deck counts as protected, and
# pass the others; a missing layout and an unreadable report must fail it.
set -euo pipefail
cd "$(dirname "$0")/.."

scratch=build/checks_targets/antenna_strict_bad
rm -rf "$scratch"
mkdir -p "$scratch"

"${PYTHON_EXE:-python3}" - "$scratch" <<'PYEOF'
import os
import sys
import klayout.db as kdb

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"


def make(name, diode=False, driver=None):
    layout = kdb.Layout()
    layout.read(kit)
    top = layout.create_cell("gadwall")
    metal1, via1, metal2 = layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0)
    inv = layout.cell("sg13g2_inv_1").cell_index()
    top.insert(kdb.DCellInstArray(inv, kdb.DTrans(0.0, 0.0)))
    # plate from the input pin A (0.31 1.52 0.625 1.85) to the west
    top.shapes(metal1).insert(kdb.DBox(-60.0, 1.52, 0.625, 1.85))
    top.shapes(metal1).insert(kdb.DBox(-60.0, 1.0, -21.0, 3.0))
    if diode:
        diode_cell = layout.cell("sg13g2_antennanp").cell_index()
        top.insert(kdb.DCellInstArray(diode_cell, kdb.DTrans(-15.0, 0.0)))
        top.shapes(metal1).insert(kdb.DBox(-15.0 + 0.38, 1.52, -15.0 + 0.63, 2.68))
    if driver:
        # a second inverter one row up, whose output Y (0.855 0.61 1.085
        # 3.175) is joined to the plate
        top.insert(kdb.DCellInstArray(inv, kdb.DTrans(-10.0, 10.0)))
        if driver == "metal1":
            top.shapes(metal1).insert(kdb.DBox(-9.145, 1.52, -8.915, 10.7))
        else:
            top.shapes(via1).insert(kdb.DBox(-9.125, 11.9, -8.935, 12.09))
            top.shapes(metal2).insert(kdb.DBox(-9.3, 1.45, -8.76, 12.2))
            top.shapes(via1).insert(kdb.DBox(-9.125, 1.59, -8.935, 1.78))
    layout.write(f"{sys.argv[1]}/{name}.gds")


make("plate")
make("plate_diode", diode=True)
make("plate_driver_metal1", driver="metal1")
make("plate_driver_metal2", driver="metal2")
PYEOF

failures=0

run_check() {
  bash scripts/antenna_strict.sh "$scratch/$1.gds" gadwall "$scratch/$1" > "$scratch/$1.out" 2>&1
}

expect_failure() {
  local name=$1 pattern=$2
  if run_check "$name"; then
    echo "antenna_strict_bad: $name passed, expected a failure"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$scratch/$name.out"; then
    echo "antenna_strict_bad: $name failed without naming '$pattern'"
    cat "$scratch/$name.out"
    failures=$((failures + 1))
  else
    echo "antenna_strict_bad: $name fails as expected"
  fi
}

expect_pass() {
  local name=$1
  if run_check "$name"; then
    echo "antenna_strict_bad: $name passes as expected"
  else
    echo "antenna_strict_bad: $name failed, expected a pass"
    cat "$scratch/$name.out"
    failures=$((failures + 1))
  fi
}

expect_failure plate               "gate at .* Ant.b_Metal1 3[0-9][0-9]\.[0-9]"
expect_failure plate_driver_metal2 "gate at .* Ant.b_Metal1 3[0-9][0-9]\.[0-9]"
expect_failure missing             "layout .* not found"
expect_pass plate_diode
expect_pass plate_driver_metal1

# A report database that the report script cannot read
cp "$scratch/plate/antenna_strict_gadwall.lyrdb" "$scratch/broken.lyrdb"
sed -i 's/float: \([0-9]\)/float: x\1/' "$scratch/broken.lyrdb"
if python3 scripts/antenna_strict.py --lyrdb "$scratch/broken.lyrdb" --report "$scratch/broken.txt" \
     --label broken > "$scratch/broken.out" 2>&1; then
  echo "antenna_strict_bad: broken report passed, expected a failure"
  failures=$((failures + 1))
elif ! grep -q "value not read" "$scratch/broken.out"; then
  echo "antenna_strict_bad: broken report failed without naming the value"
  cat "$scratch/broken.out"
  failures=$((failures + 1))
else
  echo "antenna_strict_bad: broken report fails as expected"
fi

if [ "$failures" -ne 0 ]; then
  echo "antenna_strict_bad: $failures cases wrong"
  exit 1
fi
echo "antenna_strict_bad: all cases as expected"
