#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# handoff_bad.sh: the hand-off's own checks on broken inputs
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

results=build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base
lef=${1:-$results/gadwall_channel.lef}
database=${2:-$results/6_final.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

for file in "$lef" "$database"; do
  if [ ! -r "$file" ]; then
    echo "FAIL no input $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# expect NAME STATUS PATTERN DESCRIPTION COMMAND...
expect() {
  local name=$1 expected=$2 pattern=$3 description=$4 status
  shift 4
  "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $((status != 0)) -eq $((expected != 0)) ] && grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "PASS $name: $description"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $description gave exit status $status, expected $( [ "$expected" -eq 0 ] && echo 0 || echo non-zero) with \"$pattern\""
    grep "handoff:" "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# =============================================================================
# Sign-off of the build
# =============================================================================
# A small project of one level, tiny, whose sign-off read its database, its
# GDS and one source file
project=$scratch/project
tiny=$project/build/tiny/results/ihp-sg13g2/tiny/base
mkdir -p "$tiny" "$project/src" "$project/signoff/tiny"
echo database > "$tiny/6_final.odb"
echo layout > "$tiny/6_final.gds"
echo "module tiny; endmodule" > "$project/src/tiny.sv"

# report [LEAVE-OUT]: the sign-off report over the files as they stand
report() {
  (
    cd "$project" || exit 1
    for file in build/tiny/results/ihp-sg13g2/tiny/base/6_final.odb \
                build/tiny/results/ihp-sg13g2/tiny/base/6_final.gds src/tiny.sv; do
      [ "$file" = "${1:-}" ] || sha256sum "$file"
    done | jq -R -s '{verdict: "PASS", inputs: (split("\n") | map(select(length > 0) | split("  ") | {(.[1]): .[0]}) | add)}' \
      > signoff/tiny/report.json
  )
}

signed() {
  make --no-print-directory -C "$project" -f "$root/flow/handoff.mk" handoff-signed-tiny HANDOFF_SIGNOFF=signoff "$@"
}

report
expect signed 0 "tiny is the build that signoff/tiny/report.json judged PASS" \
  "the build as signed off passes" signed

echo "module tiny(input a); endmodule" > "$project/src/tiny.sv"
expect source_changed 1 "src/tiny.sv changed since the sign-off" \
  "a source changed since the sign-off fails" signed
expect source_named 0 "src/tiny.sv changed since the sign-off, named in HANDOFF_CHANGED" \
  "a changed source named in HANDOFF_CHANGED passes" signed HANDOFF_CHANGED=src/tiny.sv

report
expect named_unchanged 1 "HANDOFF_CHANGED names src/tiny.sv, unchanged" \
  "an unchanged file named in HANDOFF_CHANGED fails" signed HANDOFF_CHANGED=src/tiny.sv

echo "another database" > "$tiny/6_final.odb"
expect database_changed 1 "built file build/tiny/results/ihp-sg13g2/tiny/base/6_final.odb changed" \
  "a database changed since the sign-off fails, even when named" \
  signed HANDOFF_CHANGED=build/tiny/results/ihp-sg13g2/tiny/base/6_final.odb

report build/tiny/results/ihp-sg13g2/tiny/base/6_final.gds
expect gds_unread 1 "did not read 6_final.gds of tiny" "a sign-off that did not read the GDS fails" signed

rm "$project/signoff/tiny/report.json"
expect no_report 1 "no sign-off report signoff/tiny/report.json" "a level without a sign-off report fails" signed

# =============================================================================
# Abstract
# =============================================================================
# lef_check LEF: the check of an abstract against the partition's database
lef_check() {
  make --no-print-directory -f flow/handoff.mk handoff-lef-check HANDOFF_LEF="$1" HANDOFF_ODB="$database" \
    HANDOFF_LEF_WORK="$scratch/lef_$(basename "$1" .lef)"
}

cp "$lef" "$scratch/good.lef"
sed '/^  PIN VDD$/,/^  END VDD$/d' "$lef" > "$scratch/no_vdd.lef"
sed '/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/' "$lef" > "$scratch/vdd_layer.lef"
sed '/^  PIN clk_smp$/,/^  END clk_smp$/d' "$lef" > "$scratch/no_clock.lef"
sed '/^  OBS$/,/^  END$/d' "$lef" > "$scratch/no_obstruction.lef"

expect lef_good 0 "good.lef: .* pins, VSS on TopMetal1, VDD on TopMetal1" "the partition's abstract passes" lef_check "$scratch/good.lef"
expect lef_no_vdd 1 "no pin VDD" "an abstract without VDD fails" lef_check "$scratch/no_vdd.lef"
expect lef_vdd_layer 1 "pin VDD has no shape on TopMetal1" "VDD on another layer fails" lef_check "$scratch/vdd_layer.lef"
expect lef_no_clock 1 "no pin clk_smp" "an abstract without clk_smp fails" lef_check "$scratch/no_clock.lef"
expect lef_no_obstruction 1 "no obstruction" "an abstract without obstructions fails" lef_check "$scratch/no_obstruction.lef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
