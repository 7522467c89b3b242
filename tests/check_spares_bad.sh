#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_spares_bad.sh: the spare island check fails on broken islands
# -----------------------------------------------------------------------------
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/check_spares_bad.sh FINAL.odb PLAN"
  exit 2
fi
odb=$(realpath -m -- "$1")
plan=$(realpath -m -- "$2")
cd "$(dirname "$0")/.."
for input in "$odb" "$plan"; do
  if [ ! -f "$input" ]; then
    echo "check_spares_bad: input $input not found"
    exit 1
  fi
done
island=$(awk '!/^[[:space:]]*#/ && NF { print $1; exit }' "$plan")
if [ -z "$island" ]; then
  echo "check_spares_bad: plan $plan lists no island"
  exit 1
fi
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Broken databases
# Each case changes one thing in a copy of the input, on the first island of
# the plan. Its cells are dont_touch, which odb honours on every edit, so the
# flag is cleared around each change.
cat > "$scratch/make_case.py" <<'EOF'
import math
import sys

import odb

source, case, island, out = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
prefix = f"spare_island{island}_"


def spare(role):
    inst = block.findInst(prefix + role)
    if inst is None:
        raise SystemExit(f"no {prefix}{role} in {source}")
    return inst


def touchable(inst, change):
    flag = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    change()
    inst.setDoNotTouch(flag)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


if case == "destroyed":
    inst = spare("nor2_1")
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)

elif case == "supply":
    inst = spare("buf")
    pin = next(pin for pin in inst.getITerms() if pin.getMTerm().getSigType() == "POWER")
    touchable(inst, pin.disconnect)

elif case == "far":
    # island centres as the mean of their cells
    members = {}
    for inst in block.getInsts():
        head, _, rest = inst.getName().partition("_")
        if head == "spare" and rest.startswith("island"):
            members.setdefault(rest.split("_")[0], []).append(centre(inst))
    middles = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in members.values()]

    # A spot near 300 um from every island, inside the core where the plan
    # leaves one, else past the die edge.
    core, die = block.getCoreArea(), block.getDieArea()
    spots = []
    for x in range(die.xMin() // dbu - 400, die.xMax() // dbu + 400, 10):
        for y in range(die.yMin() // dbu - 400, die.yMax() // dbu + 400, 10):
            nearest = min(math.dist((x, y), middle) for middle in middles)
            if nearest > 260.0:
                outside = not core.intersects(odb.Point(x * dbu, y * dbu))
                spots.append((outside, abs(nearest - 300.0), x, y, nearest))
    _, _, x, y, nearest = min(spots)

    flop = next(inst for inst in block.getInsts()
                if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                and not inst.getName().startswith("spare_island") and inst.findITerm("SCD") is not None)
    status = flop.getPlacementStatus()
    flop.setPlacementStatus("PLACED")
    width, height = flop.getMaster().getWidth(), flop.getMaster().getHeight()
    flop.setLocation(round(x * dbu) - width // 2, round(y * dbu) - height // 2)
    flop.setPlacementStatus(status)
    print(f"moved {flop.getName()} to ({x}, {y}) um, {nearest:.2f} um from the nearest island")

elif case == "loaded":
    source_pin = spare("inv_0").findITerm("Y")
    load = spare("nand2_1")
    net = source_pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, prefix + "inv_0_load")
        touchable(spare("inv_0"), lambda: source_pin.connect(net))
    touchable(load, lambda: load.findITerm("A").connect(net))

elif case == "untied":
    inst = spare("xor2")
    touchable(inst, inst.findITerm("B").disconnect)

elif case == "rewired":
    # The spare NAND takes the inputs of a NAND of the design and drives
    # that cell's A input, as an ECO that uses the spare would.
    cell = spare("nand2_0")
    load = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("sg13g2_nand2") and not inst.getName().startswith("spare")
                and not inst.isDoNotTouch() and all(inst.findITerm(pin).getNet() is not None for pin in "AB"))
    for pin in "AB":
        net = load.findITerm(pin).getNet()
        touchable(net, lambda: touchable(cell, lambda: cell.findITerm(pin).connect(net)))
    output = odb.dbNet_create(block, prefix + "nand2_0_eco")
    touchable(cell, lambda: cell.findITerm("Y").connect(output))
    source = load.findITerm("A").getNet()
    touchable(source, lambda: load.findITerm("A").connect(output))
    print(f"rewired {cell.getName()}/A to {cell.findITerm('A').getNet().getName()}, Y to {load.getName()}/A")

elif case != "copy":
    raise SystemExit(f"unknown case {case}")

odb.write_db(db, out)
EOF

failures=0

make_case() {
  openroad -python -exit -no_init "$scratch/make_case.py" "$odb" "$1" "$island" "$scratch/$1.odb" \
    > "$scratch/$1.make.log" 2>&1
}

run_check() {
  local name=$1 plan_file=$2
  openroad -python -exit -no_init scripts/check_spares.py --odb "$scratch/$name.odb" --plan "$plan_file" \
    > "$scratch/$name.log" 2>&1
}

# run_used LABEL CASE USED_LIST
run_used() {
  openroad -python -exit -no_init scripts/check_spares.py --odb "$scratch/$2.odb" --plan "$plan" --used "$3" \
    > "$scratch/$1.log" 2>&1
}

# expect_failure NAME ITEM DETAIL [PLAN]
expect_failure() {
  local name=$1 item=$2 detail=$3 plan_file=${4:-$plan}
  if [ ! -f "$scratch/$name.odb" ] && ! make_case "$name"; then
    echo "check_spares_bad: $name could not be built"
    cat "$scratch/$name.make.log"
    failures=$((failures + 1))
  elif run_check "$name" "$plan_file"; then
    echo "check_spares_bad: $name passed, expected a failure on $item"
    failures=$((failures + 1))
  elif ! grep -q "^check_spares: FAIL .*\b$item\b" "$scratch/$name.log" \
       || ! grep -qF "$detail" "$scratch/$name.log"; then
    echo "check_spares_bad: $name failed without naming $item ($detail)"
    grep -E "^(FAIL|check_spares)" "$scratch/$name.log"
    failures=$((failures + 1))
  else
    echo "check_spares_bad: $name fails on $item as expected"
  fi
  rm -f "$scratch/$name.odb"
}

# Good input
if ! make_case copy; then
  echo "check_spares_bad: copy could not be built"
  cat "$scratch/copy.make.log"
  failures=$((failures + 1))
elif run_check copy "$plan"; then
  echo "check_spares_bad: good input passes as expected"
else
  echo "check_spares_bad: good input failed, expected a pass"
  grep -E "^(FAIL|check_spares)" "$scratch/copy.log"
  failures=$((failures + 1))
fi

# Broken islands
expect_failure destroyed cells    "spare_island${island}_nor2_1 missing"
expect_failure supply    supplies "spare_island${island}_buf/VDD (power) is on no net"
expect_failure loaded    outputs  "spare_island${island}_inv_0/Y is not open"
expect_failure untied    ties     "spare_island${island}_xor2/B is on no net"

# The moved flop is the one the check must name.
if make_case far; then
  flop=$(sed -n 's/^moved \(.*\) to (.*/\1/p' "$scratch/far.make.log")
  echo "check_spares_bad: far case $(grep '^moved' "$scratch/far.make.log")"
  expect_failure far distance "FAIL distance: $flop ("
else
  echo "check_spares_bad: far could not be built"
  cat "$scratch/far.make.log"
  failures=$((failures + 1))
fi

# Used spares
# Each list holds one name after a comment line. The databases are the
# unchanged copy and the rewired case, built once for all of these runs.
# used_list LABEL NAME
used_list() {
  printf '# spares used by the change\n%s  # %s\n' "$2" "$1" > "$scratch/used_$1.txt"
  echo "$scratch/used_$1.txt"
}
printf '# no spare used\n' > "$scratch/used_none.txt"

# expect_used_failure LABEL CASE ITEM DETAIL USED_LIST
expect_used_failure() {
  local label=$1 name=$2 item=$3 detail=$4 list=$5
  if run_used "$label" "$name" "$list"; then
    echo "check_spares_bad: $label passed, expected a failure on $item"
    failures=$((failures + 1))
  elif ! grep -q "^check_spares: FAIL .*\b$item\b" "$scratch/$label.log" \
       || ! grep -qF "$detail" "$scratch/$label.log"; then
    echo "check_spares_bad: $label failed without naming $item ($detail)"
    grep -E "^(FAIL|check_spares)" "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "check_spares_bad: $label fails on $item as expected"
  fi
}

# expect_used_pass LABEL CASE DETAIL USED_LIST
expect_used_pass() {
  local label=$1 name=$2 detail=$3 list=$4
  if ! run_used "$label" "$name" "$list"; then
    echo "check_spares_bad: $label failed, expected a pass"
    grep -E "^(FAIL|check_spares)" "$scratch/$label.log"
    failures=$((failures + 1))
  elif ! grep -qF "$detail" "$scratch/$label.log"; then
    echo "check_spares_bad: $label passed without reporting '$detail'"
    cat "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "check_spares_bad: $label passes as expected"
  fi
}

if ! { [ -f "$scratch/copy.odb" ] || make_case copy; } || ! make_case rewired; then
  echo "check_spares_bad: databases for the used spares could not be built"
  cat "$scratch/copy.make.log" "$scratch/rewired.make.log" 2>/dev/null
  failures=$((failures + 1))
else
  rewired_net=$(sed -n 's/^rewired .*\/A to \(.*\), Y to .*/\1/p' "$scratch/rewired.make.log")
  echo "check_spares_bad: rewired case $(grep '^rewired' "$scratch/rewired.make.log")"
  spare=spare_island${island}_nand2_0

  expect_used_pass    used_none     copy     "islands of 18 cells, 0 used," "$scratch/used_none.txt"
  expect_used_pass    used_listed   rewired  "used $spare (sg13g2_nand2_2): A $rewired_net" \
                      "$(used_list listed "$spare")"
  expect_used_failure used_tied     copy     used  "$spare/A is still on tie net spare_island${island}_lo" \
                      "$(used_list tied "$spare")"
  expect_used_failure used_unlisted rewired  ties  "$spare/A is on $rewired_net, not spare_island${island}_lo" \
                      "$scratch/used_none.txt"
  expect_used_failure used_unknown  copy     used  "spare_island${island}_nand3_0 matches no spare cell" \
                      "$(used_list unknown "spare_island${island}_nand3_0")"
  expect_used_failure used_foreign  copy     used  "u_packer/spare_nand is no spare cell name" \
                      "$(used_list foreign u_packer/spare_nand)"
  expect_used_failure used_missing  copy     used  "used list $scratch/no_list.txt not found" "$scratch/no_list.txt"
fi
rm -f "$scratch/rewired.odb"

# Unreadable and disagreeing inputs
grep -v "^[[:space:]]*$island[[:space:]]" "$plan" > "$scratch/short_plan.txt"
expect_failure copy count "in the layout," "$scratch/short_plan.txt"

if openroad -python -exit -no_init scripts/check_spares.py --odb "$scratch/missing.odb" --plan "$plan" \
     > "$scratch/missing.log" 2>&1; then
  echo "check_spares_bad: missing database passed, expected a failure"
  failures=$((failures + 1))
else
  echo "check_spares_bad: missing database fails as expected"
fi

if [ "$failures" -ne 0 ]; then
  echo "check_spares_bad: $failures cases wrong"
  exit 1
fi
echo "check_spares_bad: all cases as expected"
