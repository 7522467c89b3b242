#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# trunk_report_bad.sh: the trunk report fails on a missed target
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/gadwall/results/ihp-sg13g2/gadwall/base/4_cts.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# A regional gate window that ends at 1.0 ns is missed by every gate.
python3 scripts/trunk_report.py --odb "$odb" --corners slow --limit gate_max=1.0 > "$scratch/gate.log" 2>&1
status=$?
if [ "$status" -ne 1 ]; then
  echo "trunk_report_bad: exit status $status with gate_max=1.0, expected 1"
  cat "$scratch/gate.log"
  exit 1
fi
if ! grep -q "clk_smp at u_gate_.* FAIL" "$scratch/gate.log"; then
  echo "trunk_report_bad: no regional gate marked FAIL with gate_max=1.0"
  cat "$scratch/gate.log"
  exit 1
fi
echo "trunk_report_bad: gate_max=1.0 fails as expected"

# A database that is not there is an error, never a pass.
python3 scripts/trunk_report.py --odb "$scratch/missing.odb" --corners slow > "$scratch/missing.log" 2>&1
status=$?
if [ "$status" -ne 2 ]; then
  echo "trunk_report_bad: exit status $status for a missing database, expected 2"
  cat "$scratch/missing.log"
  exit 1
fi
echo "trunk_report_bad: a missing database is an error as expected"
