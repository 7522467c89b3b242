#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_floorplan_bad.sh: floorplan check must fail on wrong inputs
# -----------------------------------------------------------------------------
set -uo pipefail

placed=${1:-build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/3_place.odb}
config=flow/gadwall_channel/config.mk
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# expect_failure NAME ITEM CHECK-ARGUMENTS...
expect_failure() {
  local name=$1 item=$2
  shift 2
  openroad -python -exit scripts/check_floorplan.py "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "^FAIL $item:" "$scratch/$name.log"; then
    echo "PASS $name: the check fails on $item"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check did not fail on $item (exit $status)"
    sed -n '/^\(PASS\|FAIL\)/p' "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

if [ ! -f "$placed" ]; then
  echo "FAIL no placed database $placed"
  echo "0 passed, 1 failed"
  exit 1
fi

# the good database and settings pass
openroad -python -exit scripts/check_floorplan.py --odb "$placed" --config "$config" > "$scratch/good.log" 2>&1
if [ $? -eq 0 ]; then
  echo "PASS good: the placed database passes"
  passed=$((passed + 1))
else
  echo "FAIL good: the placed database fails"
  grep "^FAIL" "$scratch/good.log"
  failed=$((failed + 1))
fi

# wrong settings
expect_failure top_layer layers --odb "$placed" --config "$config" --set MAX_ROUTING_LAYER=TopMetal1
expect_failure target utilization --odb "$placed" --config "$config" --set CHANNEL_UTIL_TARGET=56

# a bank turned so that its pins face south
cat > "$scratch/turn.py" <<'PYTHON'
import sys
import odb
database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
for inst in database.getChip().getBlock().getInsts():
    if "u_bank0" in inst.getName() and inst.getMaster().isBlock():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[2])
PYTHON
openroad -python -exit "$scratch/turn.py" "$placed" "$scratch/turned.odb" > "$scratch/turn.log" 2>&1
expect_failure orientation banks --odb "$scratch/turned.odb" --config "$config"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
