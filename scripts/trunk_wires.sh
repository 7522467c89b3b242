#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# trunk_wires.sh: rule nets of the top before and after its ECO
# -----------------------------------------------------------------------------
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 TOP_RESULTS PARTITION_VIEWS OUTPUT_DIR" >&2
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -ms "$1")
views=$(realpath -ms "$2")
output=$(realpath -ms "$3")
mkdir -p "$output"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
libs+=" ${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
libs+=" $views/gadwall_channel_slow.lib"

for file in $libs "$results/5_3_fillcell.odb" "$results/5_4_routed.spef" \
            "$results/6_final.odb" "$results/6_final.spef"; do
  if [[ ! -r $file ]]; then
    echo "trunk_wires: FAIL no input $file"
    exit 1
  fi
done

# =============================================================================
# Measurements
# =============================================================================
# The routed database ahead of the ECO names the rule nets, and the final
# database is measured on the same list.
measure() {
  local name=$1 database=$2 parasitics=$3 nets=$4
  (cd "$root" && PLATFORM_DIR=$platform TRUNK_LIBS="$libs" TRUNK_ODB=$database \
     TRUNK_SDC=constraints/gadwall.sdc TRUNK_RC=flow/gadwall/set_rc.tcl TRUNK_PARASITICS=$parasitics \
     TRUNK_CORNER=slow TRUNK_NETS=$nets TRUNK_OUT=$output/$name.tsv \
     timeout 1800 ${OPENROAD:-openroad} -exit -no_init -threads 4 scripts/trunk_wires.tcl \
     > "$output/$name.log" 2>&1)
  local status=$?
  if [[ $status -ne 0 || ! -s $output/$name.tsv ]]; then
    echo "trunk_wires: FAIL the $name session ended with status $status, see $output/$name.log"
    exit 1
  fi
}

rm -f "$output"/*.tsv
measure routed "$results/5_3_fillcell.odb" "$results/5_4_routed.spef" ""
measure final "$results/6_final.odb" "$results/6_final.spef" "$output/routed.tsv"

# =============================================================================
# Capacitance
# =============================================================================
# The extraction grounds coupling under 0.1 fF a segment, so that a net at
# its rule's double spacing reads little or none.
for name in routed final; do
  spef=$results/5_4_routed.spef
  [[ $name == final ]] && spef=$results/6_final.spef
  if ! python3 "$root/scripts/spef_net_caps.py" "$spef" "$output/routed.tsv" > "$output/${name}_caps.tsv"; then
    echo "trunk_wires: FAIL no capacitance of the rule nets in $spef"
    exit 1
  fi
  if ! cmp -s <(cut -f1 "$output/$name.tsv") <(cut -f1 "$output/${name}_caps.tsv"); then
    echo "trunk_wires: FAIL the nets of $name.tsv and ${name}_caps.tsv differ"
    exit 1
  fi
  paste "$output/$name.tsv" <(cut -f2- "$output/${name}_caps.tsv") > "$output/${name}_all.tsv"
done

# =============================================================================
# Table
# =============================================================================
# A net whose points changed was routed again by the ECO or after it. Widths
# are given as layer:width:length in um, capacitance in pF.
join -t $'\t' <(sort "$output/routed_all.tsv") <(sort "$output/final_all.tsv") | awk -F'\t' '
  BEGIN {
    printf "%-36s %-10s %-10s %7s %7s %9s %9s %6s %6s %8s %8s\n", "net", "rule", "after", "slew", "slew",
      "insertion", "insertion", "cap", "cap", "coupling", "coupling"
  }
  NF != 15 { print "trunk_wires: FAIL unparsed line: " $0; failed = 1; next }
  $3 != $10 {
    changed++
    printf "%-36s %-10s %-10s %7.3f %7.3f %9.3f %9.3f %6.3f %6.3f %8.3f %8.3f\n", $1, $2, $9, $4, $11, $5, $12,
      $7, $14, $8, $15
    printf "  before %s\n  after  %s\n", $6, $13
  }
  END {
    printf "trunk_wires: %d of %d rule nets routed again after the routed database, slow corner, ns and pF\n", changed, NR
    exit failed
  }' | tee "$output/trunk_wires.txt"
