#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# trunk_report_bad.sh: the trunk report fails on a missed target
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/gadwall/results/ihp-sg13g2/gadwall/base/4_cts.odb}
views=()
[ -n "${2:-}" ] && views=(--views "$2")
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

# =============================================================================
# Targets
# =============================================================================
# A regional gate window that ends at 1.0 ns is missed by every gate.
expect gate 1 "clk_smp at u_gate_.* FAIL" "gate_max=1.0" --limit gate_max=1.0

# =============================================================================
# Slew
# =============================================================================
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

# =============================================================================
# Inputs
# =============================================================================
# A database or SPEF that is not there is an error, never a pass.
expect missing_odb 2 "ERROR no file" "a missing database" --odb "$scratch/missing.odb"
expect missing_spef 2 "ERROR no file" "a missing SPEF" --spef "$scratch/missing.spef"
