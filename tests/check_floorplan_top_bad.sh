#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_floorplan_top_bad.sh: the top floorplan check fails on bad settings
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

odb=build/gadwall/results/ihp-sg13g2/gadwall/base/3_5_place_dp.odb
plan=build/gadwall/plan/plan.json
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# expect_failure NAME PATTERN CONFIG PLAN [OPTION ...]
expect_failure() {
  if openroad -python -exit -no_init scripts/check_floorplan_top.py \
       --odb "$odb" --plan "$4" --config "$3" "${@:5}" > "$scratch/$1.log" 2>&1; then
    echo "check_floorplan_top_bad: $1 passed, expected a failure"
    exit 1
  fi
  if ! grep -q "$2" "$scratch/$1.log"; then
    echo "check_floorplan_top_bad: $1 failed without naming '$2'"
    cat "$scratch/$1.log"
    exit 1
  fi
  echo "check_floorplan_top_bad: $1 fails as expected"
}

# routing stopped at Metal5
sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER    = Metal5/' \
  flow/gadwall/config.mk > "$scratch/config.mk"
expect_failure top_layer "signals route up to Metal5" "$scratch/config.mk" "$plan"

# a west region too narrow for the SRAM column
python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); plan["west_region"] = 500.0; json.dump(plan, open(sys.argv[2], "w"))' \
  "$plan" "$scratch/plan.json"
expect_failure west_region "leaves the west region" flow/gadwall/config.mk "$scratch/plan.json"

# scan chains held to a hundred flops
expect_failure scan_max "flops, over 100" flow/gadwall/config.mk "$plan" --scan-max 100
