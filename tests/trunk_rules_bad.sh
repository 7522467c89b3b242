#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# trunk_rules_bad.sh: the trunk rule check fails on wires off their rule
# -----------------------------------------------------------------------------
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 OFF_RULE_ODB RULE_SOURCE_ODB RULE_NETS" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

# $1 case, $2 database, $3 nets, $4 expected status, $5 expected text
expect() {
  RULE_ODB=$2 RULE_SOURCE=$source RULE_NETS=$3 ${OPENROAD:-openroad} -exit -no_init eco/trunk_rules.tcl \
    > "$scratch/$1.log" 2>&1
  local status=$?
  if [[ $status -ne $4 ]] || ! grep -q -- "$5" "$scratch/$1.log"; then
    echo "trunk_rules_bad: $1 gave status $status, expected $4 with '$5'"
    failures=$((failures + 1))
  else
    echo "trunk_rules_bad: $1: $(grep -- "$5" "$scratch/$1.log" | tail -1)"
  fi
}

source=$2
head -1 "$3" > "$scratch/one.txt"
echo "no_such_net" > "$scratch/missing.txt"
: > "$scratch/empty.txt"

# The database ahead of the ECO that the trunk was routed in carries the rules,
# and the given database does not.
expect off_rule "$1" "$3" 1 "OFF RULE"
expect ruled "$2" "$scratch/one.txt" 0 "trunk_rules: PASS"
expect missing_net "$2" "$scratch/missing.txt" 1 "is no rule net"
expect no_nets "$2" "$scratch/empty.txt" 1 "FAIL no net"
expect no_database "$scratch/none.odb" "$3" 1 "FAIL no input RULE_ODB"

if [[ $failures -ne 0 ]]; then
  echo "trunk_rules_bad: FAIL, $failures cases"
  exit 1
fi
echo "trunk_rules_bad: PASS, 5 cases"
