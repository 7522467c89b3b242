#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# gate_enables_bad.sh: the gate enable report must fail on broken inputs
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

top_out=$(realpath -ms "${1:-build/signoff/gadwall}")
corner=slow_1p08V_125C
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

for file in "$top_out/layout/final.v" "$top_out/parasitics/$corner.spef"; do
  if [ ! -r "$file" ]; then
    echo "FAIL no input $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# run NAME DESCRIPTION ARGUMENTS...: the report must fail, and its summary
# is left in $scratch/NAME.log
run() {
  local name=$1 description=$2 status
  shift 2
  scripts/gate_enables.sh --corners "$corner" --out "$scratch/$name" "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 1 ] && grep -q "^GATE ENABLES FAIL$" "$scratch/$name.log"; then
    return 0
  fi
  echo "FAIL $name: $description gave exit status $status, 1 expected with GATE ENABLES FAIL"
  cat "$scratch/$name.log"
  failed=$((failed + 1))
  return 1
}

# expect NAME PATTERN WHAT: a line of the summary
expect() {
  if grep -q -- "$2" "$scratch/$1.log"; then
    echo "PASS $1: $3"
    passed=$((passed + 1))
  else
    echo "FAIL $1: no line \"$2\" ($3)"
    failed=$((failed + 1))
  fi
}

# =============================================================================
# Missing parasitics
# =============================================================================
mkdir -p "$scratch/no_spef/layout" "$scratch/no_spef/parasitics"
ln -s "$top_out/layout/final.v" "$scratch/no_spef/layout/final.v"
run no_spef "a top without its SPEF" --top-out "$scratch/no_spef" \
  && expect no_spef "parasitics/$corner.spef" "a top without its $corner SPEF fails"

# =============================================================================
# Exceptions
# =============================================================================
# Each kind of exception is put on a different gate. The false path into
# the test pin of channel 0 reaches no enable and must not be listed.
cat > "$scratch/func.sdc" <<SDC
source $root/constraints/gadwall_func.sdc
set_false_path -hold -to [get_pins u_gate_channel2/u_gate/GATE]
set_max_delay 3.0 -from [get_clocks clk_smp] -to [get_pins u_gate_channel3/u_gate/GATE]
set_disable_timing [get_cells u_gate_packer/u_gate] -from CLK -to GATE
create_generated_clock -name clk_gate0 -source [get_ports clk_smp] -divide_by 1 [get_pins u_gate_channel0/u_gate/CLK]
set_clock_groups -asynchronous -group [get_clocks clk_gate0]
set_false_path -from [get_ports rst_mem_n] -to [get_pins u_gate_channel0/u_gate/SCE]
SDC
cat > "$scratch/shift.sdc" <<SDC
source $root/constraints/gadwall_shift.sdc
set_multicycle_path 2 -setup -through [get_nets {channel_gate_enable[1]}]
SDC

if run exceptions "exceptions on paths into the enables" \
     --func-sdc "$scratch/func.sdc" --shift-sdc "$scratch/shift.sdc"; then
  expect exceptions "u_gate_channel2/u_gate/GATE: set_false_path at .*func.sdc:2" "a false path to the pin fails"
  expect exceptions "u_gate_channel3/u_gate/GATE: set_max_delay at .*func.sdc:3" "a maximum delay from the clock fails"
  expect exceptions "u_gate_packer/u_gate/GATE: set_disable_timing at .*func.sdc:4" "a disabled check arc fails"
  expect exceptions "u_gate_channel0/u_gate/GATE: set_clock_groups at .*func.sdc:6" "a clock group between launch and capture fails"
  expect exceptions "u_gate_channel1/u_gate/GATE: set_multicycle_path at .*shift.sdc:2" "a multicycle path through the enable net fails"
  if grep -q "func.sdc:7" "$scratch/exceptions.log"; then
    echo "FAIL exceptions: the false path to a test pin was listed"
    failed=$((failed + 1))
  else
    echo "PASS exceptions: the false path to a test pin is not listed"
    passed=$((passed + 1))
  fi
fi

# =============================================================================
# Negative slack
# =============================================================================
cat > "$scratch/uncertain.sdc" <<SDC
source $root/constraints/gadwall_func.sdc
set_clock_uncertainty -setup 6.0 [get_clocks clk_smp]
SDC
run negative_slack "a setup uncertainty of 6 ns" --func-sdc "$scratch/uncertain.sdc" \
  && expect negative_slack "u_gate_packer/u_gate/GATE setup slack -" "negative setup slack fails"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
