#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing_bad.sh: flat timing must fail on broken inputs
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

top_out=$(realpath -ms "${1:-build/signoff/gadwall}")
partition_out=$(realpath -ms "${2:-build/signoff/gadwall_channel}")
corner=slow_1p08V_125C
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# expect_failure NAME PATTERN DESCRIPTION TOP_OUT PARTITION_OUT
expect_failure() {
  local name=$1 pattern=$2 description=$3 status
  FLAT_CORNERS=$corner scripts/flat_timing.sh "$4" "$5" "$scratch/$name" > "$scratch/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 1 ] && grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "PASS $name: $description fails"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $description gives exit status $status, 1 expected with \"$pattern\""
    cat "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# copy_folder SOURCE TARGET: the layout and parasitics folders, file by file as links
copy_folder() {
  mkdir -p "$2/layout" "$2/parasitics"
  ln -s "$1/layout/final.v" "$2/layout/final.v"
  for file in "$1"/parasitics/*.spef; do ln -s "$file" "$2/parasitics/"; done
}

for file in "$top_out/layout/final.v" "$partition_out/layout/final.v" \
            "$top_out/parasitics/$corner.spef" "$partition_out/parasitics/$corner.spef"; do
  if [ ! -r "$file" ]; then
    echo "FAIL no input $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# =============================================================================
# Missing parasitics
# =============================================================================
copy_folder "$top_out" "$scratch/top_without_spef"
rm "$scratch/top_without_spef/parasitics/$corner.spef"
expect_failure missing_spef "parasitics/$corner.spef" "a top without its $corner SPEF" \
  "$scratch/top_without_spef" "$partition_out"

# =============================================================================
# Partition netlist
# =============================================================================
# The first input of the partition is renamed inside its module, so that the
# top's instances connect a pin that no longer exists.
port=$(grep -m1 -oP '^\s*input\s+(\[[0-9:]+\]\s*)?\K\w+' "$partition_out/layout/final.v")
copy_folder "$partition_out" "$scratch/renamed_pin"
rm "$scratch/renamed_pin/layout/final.v"
sed "s/\\b$port\\b/${port}_renamed/g" "$partition_out/layout/final.v" > "$scratch/renamed_pin/layout/final.v"
expect_failure renamed_pin "link: Warning.* port $port not found" "a partition netlist with $port renamed" \
  "$top_out" "$scratch/renamed_pin"

# A netlist without the partition's module leaves each instance a black box.
partition=$(grep -m1 -oP '^module\s+\K\w+' "$partition_out/layout/final.v")
copy_folder "$partition_out" "$scratch/no_module"
rm "$scratch/no_module/layout/final.v"
sed "s/^module $partition\\b/module ${partition}_other/" "$partition_out/layout/final.v" \
  > "$scratch/no_module/layout/final.v"
expect_failure no_module "black box $partition" "a partition netlist without module $partition" \
  "$top_out" "$scratch/no_module"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
