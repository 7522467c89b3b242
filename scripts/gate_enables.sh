#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# gate_enables.sh: regional clock gate enables in every mode and corner
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 [--top-out DIR] [--views DIR] [--out DIR] [--func-sdc FILE] [--shift-sdc FILE] [--corners LIST]"

top_out=$root/build/signoff/gadwall
views=$root/build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base
output=$root/build/gate_enables
func_sdc=$root/constraints/gadwall_func.sdc
shift_sdc=$root/constraints/gadwall_shift.sdc
corners=(slow_1p08V_125C fast_1p32V_m40C)
while (( $# )); do
  (( $# >= 2 )) || { echo "$usage" >&2; exit 1; }
  case $1 in
    --top-out)   top_out=$2 ;;
    --views)     views=$2 ;;
    --out)       output=$2 ;;
    --func-sdc)  func_sdc=$2 ;;
    --shift-sdc) shift_sdc=$2 ;;
    --corners)   read -r -a corners <<< "$2" ;;
    *)           echo "$usage" >&2; exit 1 ;;
  esac
  shift 2
done
top_out=$(realpath -ms "$top_out")
views=$(realpath -ms "$views")
output=$(realpath -ms "$output")
modes=(func shift)
declare -A sdc=([func]=$(realpath -ms "$func_sdc") [shift]=$(realpath -ms "$shift_sdc"))

# =============================================================================
# Settings
# =============================================================================
# five regional gates, one for each channel and one for the packer
gate_cell=sg13g2_slgcp_1
gate_instances='u_gate_*'
gate_count=5
time_limit=${GATE_TIME_LIMIT:-1200}

sram=RM_IHPSG13_2P_256x32_c2_bm_bist
stdcell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The SRAM has no -40 C view, so its -55 C one stands in, as in the flow.
liberty() {
  case $1 in
    slow_1p08V_125C) echo "$stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib $views/gadwall_channel_slow.lib" ;;
    typ_1p20V_25C)   echo "$stdcell_lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib/${sram}_typ_1p20V_25C.lib $views/gadwall_channel_typ.lib" ;;
    fast_1p32V_m40C) echo "$stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib $views/gadwall_channel_fast.lib" ;;
    *)               return 1 ;;
  esac
}

role() {
  case $1 in
    slow_*) echo slow ;;
    typ_*)  echo typical ;;
    fast_*) echo fast ;;
  esac
}

# =============================================================================
# Inputs
# =============================================================================
rm -f "$output/summary.txt"
for corner in "${corners[@]}"; do rm -rf "${output:?}/$corner"; done
mkdir -p "$output"

missing=()
command -v sta > /dev/null || missing+=("the sta program")
command -v timeout > /dev/null || missing+=("the timeout program")
inputs=("$top_out/layout/final.v" "${sdc[func]}" "${sdc[shift]}")
for corner in "${corners[@]}"; do
  libraries=$(liberty "$corner") || { missing+=("Liberty of corner $corner"); continue; }
  inputs+=($libraries "$top_out/parasitics/$corner.spef")
done
for file in "${inputs[@]}"; do
  [[ -r $file ]] || missing+=("$file")
done
if (( ${#missing[@]} )); then
  {
    echo "The gate enables were not timed, because inputs are missing:"
    printf '  %s\n' "${missing[@]}"
    echo "GATE ENABLES FAIL"
  } | tee "$output/summary.txt"
  exit 1
fi

# =============================================================================
# Timing runs
# =============================================================================
# One sta session for each mode and corner, since an SDC cannot be unset
# and every corner's view must stand alone. The corners run side by side.
run_corner() {
  local corner=$1 mode folder
  for mode in "${modes[@]}"; do
    folder=$output/$corner/$mode
    mkdir -p "$folder"
    GATE_TOP=gadwall GATE_NETLIST=$top_out/layout/final.v \
    GATE_SPEF=$top_out/parasitics/$corner.spef GATE_LIBERTY="$(liberty "$corner")" \
    GATE_SDC=${sdc[$mode]} GATE_MODE=$mode GATE_CORNER=$corner GATE_ROLE=$(role "$corner") \
    GATE_ROOT=$root GATE_REPORT=$folder/enables.tsv \
    GATE_CELL=$gate_cell GATE_INSTANCES=$gate_instances GATE_COUNT=$gate_count \
      timeout "$time_limit" sta -no_init -no_splash -threads 1 -exit "$root/scripts/gate_enables.tcl" \
      > "$folder/sta.log" 2>&1
    echo $? > "$folder/status"
  done
}

for corner in "${corners[@]}"; do run_corner "$corner" & done
wait

# =============================================================================
# Summary
# =============================================================================
failed=0
{
  echo "Regional clock gate enables of gadwall ($gate_cell $gate_instances, GATE pin)"
  echo "netlist and parasitics: $top_out"
  echo "partition views:        $views"
  echo
  echo "Setup and hold slack in ns, and the exceptions that cover a path into the pin:"
  echo
  format='%-28s  %-5s  %-16s  %8s  %8s  %s\n'
  printf "$format" pin mode corner setup hold exceptions
  for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
      table=$output/$corner/$mode/enables.tsv
      [[ -s $table ]] || continue
      for pin in $(awk -F'\t' '$1 == "slack" { print $2 }' "$table" | sort -u); do
        setup=$(awk -F'\t' -v pin="$pin" '$1 == "slack" && $2 == pin && $3 == "setup" { print $4 }' "$table")
        hold=$(awk -F'\t' -v pin="$pin" '$1 == "slack" && $2 == pin && $3 == "hold" { print $4 }' "$table")
        covering=$(awk -F'\t' -v pin="$pin" '$1 == "covered" && $2 == pin { printf "%s%s %s", (n++ ? ", " : ""), $3, $4 }' "$table")
        printf "$format" "$pin" "$mode" "$corner" "${setup:--}" "${hold:--}" "${covering:-none}"
      done
    done
  done

  echo
  echo "Problems:"
  found=0
  for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
      folder=$output/$corner/$mode
      table=$folder/enables.tsv
      status=$(cat "$folder/status" 2> /dev/null || echo none)
      problems=$(awk -F'\t' '$1 == "problem" { print $2 }' "$table" 2> /dev/null)
      ended=$(awk -F'\t' '$1 == "end" { print $2 }' "$table" 2> /dev/null)
      if [[ -n $problems ]]; then
        sed "s/^/  $corner $mode: /" <<< "$problems"
        found=1
      fi
      if [[ $status == 124 ]]; then
        echo "  $corner $mode: timed out after $time_limit s"
        found=1
      elif [[ $status != 0 && -z $problems ]] || [[ -z $ended ]]; then
        echo "  $corner $mode: sta ended with status $status and no complete table, see $folder/sta.log"
        found=1
      fi
    done
  done
  (( found )) || echo "  none"
  echo
  if (( found )); then echo "GATE ENABLES FAIL"; else echo "GATE ENABLES PASS"; fi
} > "$output/summary.txt"
grep -q "^GATE ENABLES PASS$" "$output/summary.txt" || failed=1

cat "$output/summary.txt"
exit $failed
