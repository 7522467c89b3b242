#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# trunk_compare.sh: trunk wires of the release and the ECO
# -----------------------------------------------------------------------------
set -uo pipefail

if [[ $# -ne 7 ]]; then
  echo "usage: $0 NETS BEFORE_ODB BEFORE_SPEF AFTER_ODB AFTER_SPEF PARTITION_VIEWS OUTPUT_DIR" >&2
  exit 2
fi
nets=$1
views=$(realpath -ms "$6")
output=$(realpath -ms "$7")
mkdir -p "$output"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
libs+=" ${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
libs+=" $views/gadwall_channel_slow.lib"

for file in $libs "$nets" "$2" "$3" "$4" "$5"; do
  if [[ ! -s $file ]]; then
    echo "trunk_compare: FAIL no input $file"
    exit 1
  fi
done

# =============================================================================
# Measurements
# =============================================================================
measure() {
  local name=$1 database=$2 parasitics=$3
  PLATFORM_DIR=$platform TRUNK_LIBS="$libs" TRUNK_ODB=$database TRUNK_SDC=constraints/gadwall.sdc \
    TRUNK_RC=flow/gadwall/set_rc.tcl TRUNK_PARASITICS=$parasitics TRUNK_CORNER=slow TRUNK_NETS=$nets \
    TRUNK_OUT=$output/$name.tsv timeout 1800 ${OPENROAD:-openroad} -exit -no_init -threads 6 \
    scripts/trunk_wires.tcl > "$output/$name.log" 2>&1
  local status=$?
  if [[ $status -ne 0 || ! -s $output/$name.tsv ]]; then
    echo "trunk_compare: FAIL the $name session ended with status $status, see $output/$name.log"
    exit 1
  fi
}

rm -f "$output"/*.tsv
measure release "$2" "$3"
measure eco "$4" "$5"

# =============================================================================
# Table
# =============================================================================
# Every net is listed with its slew and insertion at the slow corner before
# and after. A net whose points changed, or that is missing, fails.
expected=$(grep -c . "$nets")
join -t $'\t' <(sort "$output/release.tsv") <(sort "$output/eco.tsv") | awk -F'\t' -v expected="$expected" '
  BEGIN { printf "%-40s %8s %8s %9s %9s %s\n", "net", "slew", "slew", "insertion", "insertion", "wires" }
  NF != 11 { print "trunk_compare: FAIL unparsed or missing net: " $0; failed = 1; next }
  {
    same = ($3 == $8 && $6 == $11)
    if (!same) moved++
    printf "%-40s %8.4f %8.4f %9.4f %9.4f %s\n", $1, $4, $9, $5, $10, same ? "unchanged" : "MOVED"
    if (!same) printf "  before %s\n  after  %s\n", $6, $11
    slew = ($9 - $4 > slew) ? $9 - $4 : slew
    late = ($10 - $5 > late) ? $10 - $5 : late
  }
  END {
    if (NR != expected) { printf "trunk_compare: FAIL %d of %d nets measured on both\n", NR, expected; failed = 1 }
    printf "trunk_compare: %d of %d trunk nets with other wires, slew up to %+.4f ns, insertion up to %+.4f ns\n", moved, NR, slew, late
    printf "trunk_compare: %s\n", (failed || moved) ? "FAIL" : "PASS"
    exit (failed || moved) ? 1 : 0
  }' | tee "$output/trunk_compare.txt"
