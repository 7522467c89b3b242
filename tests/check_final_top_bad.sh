#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_final_top_bad.sh: the final top check fails on broken databases
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.odb}
scratch=build/checks_targets/final_top_bad
if [ ! -f "$odb" ]; then
  echo "check_final_top_bad: input database $odb not found"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"

# Broken databases
# Each case changes one thing in a copy of the input. The probe nets carry
# wires of their own, so the cases work on a routed database and an unrouted one.
cat > "$scratch/make_case.py" <<'EOF'
import sys
import odb

source, case, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return round(value * dbu)


def unlocked(inst, change):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    change()
    inst.setPlacementStatus(status)


def probe_wire(name, layer, points, patch=None):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    for x, y in points:
        encoder.addPoint(um(x), um(y))
    if patch:
        encoder.addRect(*[um(value) for value in patch])
    encoder.end()


die = block.getDieArea()
channel0 = block.findInst("u_channel0")
channel0_x, channel0_y = [value / dbu for value in channel0.getLocation()]

if case == "moved":
    inst = block.findInst("u_channel1")
    x, y = inst.getLocation()
    unlocked(inst, lambda: inst.setLocation(x + um(20.16), y))
elif case == "turned":
    inst = block.findInst("u_channel3")
    unlocked(inst, lambda: inst.setOrient("MY"))
elif case == "aspect":
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + um(67 * 30.24)))
elif case == "unit":
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + um(5300.0), die.yMax()))
elif case == "over":
    probe_wire("check_probe_over", "Metal3", [(channel0_x + 100.0, channel0_y + 800.0),
                                              (channel0_x + 400.0, channel0_y + 800.0)])
elif case == "patch":
    probe_wire("check_probe_patch", "Metal5", [(channel0_x - 30.0, channel0_y + 800.0),
                                               (channel0_x - 10.0, channel0_y + 800.0)],
               patch=(0.0, -0.1, 20.0, 0.1))
elif case == "metal1":
    probe_wire("check_probe_metal1", "Metal1", [(2000.0, 200.0), (2040.0, 200.0)])
elif case == "allowed":
    # TopMetal2 across a partition, and Metal4 up into the clock pin
    probe_wire("check_probe_topmetal2", "TopMetal2", [(channel0_x - 20.0, channel0_y + 900.0),
                                                      (channel0_x + 1020.0, channel0_y + 900.0)])
    pin = channel0.findITerm("clk_smp").getBBox()
    x = (pin.xMin() + pin.xMax()) // 2 / dbu
    probe_wire("check_probe_pin", "Metal4", [(x, pin.yMin() / dbu - 20.0), (x, (pin.yMin() + pin.yMax()) / 2 / dbu)])
elif case != "copy":
    raise SystemExit(f"unknown case {case}")

odb.write_db(db, out)
EOF

failures=0

make_case() {
  openroad -python -exit -no_init "$scratch/make_case.py" "$odb" "$1" "$scratch/$1.odb" \
    > "$scratch/$1.make.log" 2>&1
}

run_check() {
  local name=$1
  shift
  openroad -python -exit -no_init scripts/check_final_top.py --odb "$scratch/$name.odb" "$@" \
    > "$scratch/$name.log" 2>&1
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if ! make_case "$name"; then
    echo "check_final_top_bad: $name could not be built"
    cat "$scratch/$name.make.log"
    failures=$((failures + 1))
  elif run_check "$name" "$@"; then
    echo "check_final_top_bad: $name passed, expected a failure"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$scratch/$name.log"; then
    echo "check_final_top_bad: $name failed without naming '$pattern'"
    cat "$scratch/$name.log"
    failures=$((failures + 1))
  else
    echo "check_final_top_bad: $name fails as expected"
  fi
  rm -f "$scratch/$name.odb"
}

expect_pass() {
  local name=$1
  shift
  if ! make_case "$name"; then
    echo "check_final_top_bad: $name could not be built"
    cat "$scratch/$name.make.log"
    failures=$((failures + 1))
  elif run_check "$name" "$@"; then
    echo "check_final_top_bad: $name passes as expected"
  else
    echo "check_final_top_bad: $name failed, expected a pass"
    cat "$scratch/$name.log"
    failures=$((failures + 1))
  fi
  rm -f "$scratch/$name.odb"
}

# Cases
expect_pass    copy    --no-require-wires
expect_pass    allowed --no-require-wires
expect_failure moved   "u_channel1 origin is (2164.320, 340.200) um" --no-require-wires
expect_failure moved   "channel between u_channel0 and u_channel1 is 60.48 um" --no-require-wires
expect_failure turned  "u_channel3 is in orientation MY" --no-require-wires
expect_failure aspect  "is 2.612:1, not 2.7:1" --no-require-wires
expect_failure unit    "outline width 5300.00 um is 175.26" --no-require-wires
expect_failure over    "net check_probe_over has a Metal3 wire above u_channel0" --no-require-wires
expect_failure patch   "net check_probe_patch has a Metal5 wire above u_channel0" --no-require-wires
expect_failure metal1  "net check_probe_metal1 routes on Metal1" --no-require-wires

if openroad -python -exit -no_init scripts/check_final_top.py --odb "$scratch/missing.odb" \
     > "$scratch/missing.log" 2>&1; then
  echo "check_final_top_bad: missing database passed, expected a failure"
  failures=$((failures + 1))
else
  echo "check_final_top_bad: missing fails as expected"
fi

if [ "$failures" -ne 0 ]; then
  echo "check_final_top_bad: $failures cases wrong"
  exit 1
fi
echo "check_final_top_bad: all cases as expected"
