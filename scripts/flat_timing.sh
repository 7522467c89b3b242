#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing.sh: flat timing of the top and its partitions
# -----------------------------------------------------------------------------
set -uo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: $0 TOP_OUT PARTITION_OUT [OUTPUT]" >&2
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
top_out=$(realpath -ms "$1")
partition_out=$(realpath -ms "$2")
output=$(realpath -ms "${3:-$root/build/flat_timing/results}")

# =============================================================================
# Settings
# =============================================================================
top=${FLAT_TOP:-gadwall}
partition=${FLAT_PARTITION:-gadwall_channel}
read -r -a corners <<< "${FLAT_CORNERS:-slow_1p08V_125C fast_1p32V_m40C}"
modes=(func shift)
unannotated_limit=${FLAT_UNANNOTATED_LIMIT:-5}
time_limit=${FLAT_TIME_LIMIT:-1800}

sram=RM_IHPSG13_2P_256x32_c2_bm_bist
stdcell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The standard cells are read from the flow's platform, as in sign-off, whose
# tables differ from those of the kit's own release. The SRAM has no -40 C
# view, so its -55 C one stands in at the fast corner, as in the flow.
liberty() {
  case $1 in
    slow_1p08V_125C) echo "$stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib" ;;
    typ_1p20V_25C)   echo "$stdcell_lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib/${sram}_typ_1p20V_25C.lib" ;;
    fast_1p32V_m40C) echo "$stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib" ;;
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
inputs=("$top_out/layout/final.v" "$partition_out/layout/final.v")
for corner in "${corners[@]}"; do
  libraries=$(liberty "$corner") || { missing+=("Liberty of corner $corner"); continue; }
  inputs+=($libraries "$top_out/parasitics/$corner.spef" "$partition_out/parasitics/$corner.spef")
done
for mode in "${modes[@]}"; do inputs+=("$root/constraints/${top}_$mode.sdc"); done
for file in "${inputs[@]}"; do
  [[ -r $file ]] || missing+=("$file")
done

if (( ${#missing[@]} )); then
  {
    echo "Flat timing did not run, because inputs are missing:"
    printf '  %s\n' "${missing[@]}"
    echo "FLAT TIMING FAIL"
  } | tee "$output/summary.txt"
  exit 1
fi

# =============================================================================
# Timing runs
# =============================================================================
# Each corner runs in its own process chain, one sta session for each mode,
# because an SDC cannot be unset once read. Two corners use two threads.
run_corner() {
  local corner=$1 mode reports
  for mode in "${modes[@]}"; do
    reports=$output/$corner/$mode
    mkdir -p "$reports"
    FLAT_TOP=$top FLAT_PARTITION=$partition \
    FLAT_TOP_OUT=$top_out FLAT_PARTITION_OUT=$partition_out \
    FLAT_CORNER=$corner FLAT_ROLE=$(role "$corner") FLAT_MODE=$mode \
    FLAT_SDC=$root/constraints/${top}_$mode.sdc \
    FLAT_LIBERTY="$(liberty "$corner")" \
    FLAT_REPORTS=$reports FLAT_ROOT=$root \
    FLAT_UNANNOTATED_LIMIT=$unannotated_limit \
      timeout "$time_limit" sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
      > "$reports/sta.log" 2>&1
    echo $? > "$reports/status"
  done
}

for corner in "${corners[@]}"; do run_corner "$corner" & done
wait

# =============================================================================
# Summary
# =============================================================================
failed=0
{
  echo "Flat timing of $top with the netlist of $partition under each instance"
  echo "top:       $top_out"
  echo "partition: $partition_out"
  echo
  echo "Worst slack and TNS in ns, and the number of violating endpoints, in each corner and mode:"
  echo
  format='%-16s  %-5s  %9s  %10s  %6s  %9s  %10s  %6s  %s\n'
  printf "$format" corner mode setup_wns setup_tns ends hold_wns hold_tns ends result
  for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
      reports=$output/$corner/$mode
      status=$(cat "$reports/status" 2> /dev/null || echo none)
      row=()
      [[ -s $reports/summary.tsv ]] && read -r -a row < "$reports/summary.tsv"
      if [[ $status == 0 && ${#row[@]} -eq 8 ]]; then
        result=PASS
      else
        result=FAIL
        failed=1
      fi
      [[ ${#row[@]} -eq 8 ]] || row=("$corner" "$mode" - - - - - -)
      printf "$format" "${row[@]}" "$result"
    done
  done

  echo
  echo "Problems:"
  found=0
  for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
      reports=$output/$corner/$mode
      status=$(cat "$reports/status" 2> /dev/null || echo none)
      if [[ $status == 124 ]]; then
        echo "  $corner $mode: timed out after $time_limit s"
        found=1
      fi
      if [[ -s $reports/problems.txt ]]; then
        sed "s/^/  $corner $mode: /" "$reports/problems.txt"
        found=1
      elif [[ $status != 0 ]]; then
        echo "  $corner $mode: sta ended with status $status, see $reports/sta.log"
        found=1
      fi
    done
  done
  (( found )) || echo "  none"
  echo
  echo "The ten worst setup and hold paths of each run are in $output/CORNER/MODE."
  if (( failed )); then echo "FLAT TIMING FAIL"; else echo "FLAT TIMING PASS"; fi
} > "$output/summary.txt"

cat "$output/summary.txt"
exit $failed
