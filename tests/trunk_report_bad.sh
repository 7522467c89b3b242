#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# trunk_report_bad.sh: the trunk report fails on a missed target
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/gadwall/results/ihp-sg13g2/gadwall/base/4_cts.odb}
views=()
[ -n "${2:-}" ] && views=(--views "$2")
partition=${3:-}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Each case must end with the given exit status and print the given line.
# $1 name, $2 status, $3 pattern, $4 description, then the report's options.
expect() {
  local name=$1 expected=$2 pattern=$3 description=$4 status
  shift 4
  python3 scripts/trunk_report.py --odb "$odb" "${views[@]}" --corners slow "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ "$status" -ne "$expected" ] || ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "trunk_report_bad: $description gives exit status $status, $expected expected with \"$pattern\""
    cat "$scratch/$name.log"
    exit 1
  fi
  echo "trunk_report_bad: $description fails as expected"
}

# The slow corner's figure of a target in a report's JSON
figure() {
  python3 -c 'import json, sys
print(next(row[2] for row in json.load(open(sys.argv[1]))["slow"]["rows"] if row[0] == sys.argv[2]))' "$1" "$2"
}

# =============================================================================
# Top
# =============================================================================
top_cases() {
  # A regional gate window that ends at 1.0 ns is missed by every gate.
  expect gate 1 "clk_smp at u_gate_.* FAIL" "gate_max=1.0" --limit gate_max=1.0

  # A clock-path limit in the SDC, far below the Liberty limits, is the one judged.
  cat > "$scratch/clock_path.sdc" << 'EOF'
source constraints/gadwall.sdc
set_max_transition -clock_path 0.05 [all_clocks]
EOF
  expect clock_path 1 "slew on the clock tree .* FAIL .*(SDC clock-path limit)" \
    "a 50 ps clock-path limit in the SDC" --sdc "$scratch/clock_path.sdc"

  # 5 pF on the clk_mem port slows its edge past the Liberty max_transition
  # of the first trunk buffer.
  cat > "$scratch/port_load.sdc" << 'EOF'
source constraints/gadwall.sdc
set_load 5.0 [get_ports clk_mem]
EOF
  expect port_load 1 "over its slew limit: .*(Liberty max_transition)" \
    "5 pF on clk_mem without an SDC limit" --sdc "$scratch/port_load.sdc"

  # A slew limit on objects that the report does not judge stops it.
  cat > "$scratch/port_limit.sdc" << 'EOF'
source constraints/gadwall.sdc
set_max_transition 1.0 [get_ports clk_smp]
EOF
  expect port_limit 2 "a slew limit on objects the report does not judge" \
    "a port slew limit" --sdc "$scratch/port_limit.sdc"

  # A database or SPEF that is not there is an error, never a pass.
  expect missing_odb 2 "ERROR no file" "a missing database" --odb "$scratch/missing.odb"
  expect missing_spef 2 "ERROR no file" "a missing SPEF" --spef "$scratch/missing.spef"
}

# =============================================================================
# Partition
# =============================================================================
partition_cases() {
  part=(--partition-only --partition-odb "$partition")
  sdc=$(dirname "$partition")/$(basename "$partition" .odb).sdc

  # One bank's clock buffer, slowed twelvefold by a derate, leaves that bank
  # behind the flops. The flops alone are unchanged, so only the row that
  # counts the banks can fail.
  python3 scripts/trunk_report.py "${part[@]}" --corners slow --json "$scratch/partition.json" \
    > "$scratch/partition.log" 2>&1
  status=$?
  bank=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["slow"]["partition"]["banks"][0]["pin"])' \
    "$scratch/partition.json" 2> /dev/null)
  if [ "$status" -gt 1 ] || [ -z "$bank" ]; then
    echo "trunk_report_bad: the partition's own report gives exit status $status and no bank pin"
    cat "$scratch/partition.log"
    exit 1
  fi
  { cat "$sdc"; cat << EOF; } > "$scratch/bank_late.sdc"
set bank_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins {$bank}]] -filter "direction == output"]]
set_timing_derate -cell_delay -early 12.0 \$bank_driver
set_timing_derate -cell_delay -late 12.0 \$bank_driver
EOF
  expect bank_late 1 "clk_smp skew inside a partition, flops and banks .* FAIL" \
    "a bank clock delayed behind the flops" "${part[@]}" --partition-sdc "$scratch/bank_late.sdc"

  # A skew limit just under the measured figure is missed.
  skew=$(figure "$scratch/partition.json" "clk_smp skew inside a partition, flops and banks")
  if [ -z "$skew" ]; then
    echo "trunk_report_bad: the partition's own report has no skew over flops and banks"
    exit 1
  fi
  limit=$(awk -v skew="$skew" 'BEGIN { printf "%.4f", skew - 0.002 }')
  expect partition_skew 1 "clk_smp skew inside a partition, flops and banks .* FAIL" \
    "partition_skew=$limit" "${part[@]}" --limit "partition_skew=$limit"

  # A SPEF whose first mapped net is not in the database stops the report,
  # since that net would be timed without its wire.
  spef=$(dirname "$partition")/$(basename "$partition" .odb).spef
  awk '!done && /^\*[0-9]+ / { $2 = "no_such_net"; done = 1 } { print }' "$spef" > "$scratch/renamed.spef"
  expect renamed_net 2 "messages reading the SPEF" "a SPEF net missing from the database" \
    "${part[@]}" --partition-spef "$scratch/renamed.spef"

  # A partition database or SPEF that is not there is an error, never a pass.
  expect missing_partition 2 "ERROR no file" "a missing partition database" \
    --partition-only --partition-odb "$scratch/missing.odb"
  expect missing_partition_spef 2 "ERROR no file" "a missing partition SPEF" \
    "${part[@]}" --partition-spef "$scratch/missing.spef"
}

# =============================================================================
# Cases
# =============================================================================
# The top's cases are left out with - in place of its database, and the
# partition's where no final partition database is named.
if [ "$odb" = "-" ] && [ -z "$partition" ]; then
  echo "trunk_report_bad: neither a top nor a partition database to test"
  exit 1
fi
[ "$odb" = "-" ] || top_cases
if [ -n "$partition" ]; then
  partition_cases
else
  echo "trunk_report_bad: the partition's cases are left out, since no final partition database was named"
fi
