#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# idle_power_bad.sh: the idle-power check fails on bad inputs
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Each case must end with the given exit status and print the given line.
# $1 name, $2 status, $3 pattern, $4 description, then the command.
expect() {
  local name=$1 expected=$2 pattern=$3 description=$4 status
  shift 4
  "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ "$status" -ne "$expected" ] || ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "idle_power_bad: $description gives exit status $status, $expected expected with \"$pattern\""
    cat "$scratch/$name.log"
    exit 1
  fi
  echo "idle_power_bad: $description, exit status $status as expected"
}

# =============================================================================
# Driver inputs
# =============================================================================
# A SPEF or netlist that is not there stops the run before the build.
echo "module gadwall; endmodule" > "$scratch/top.v"
echo "*SPEF" > "$scratch/top.spef"
expect missing_spef 1 "missing or empty input $scratch/missing.spef" "a missing partition SPEF" \
  scripts/idle_power.sh --top-netlist "$scratch/top.v" --top-spef "$scratch/top.spef" \
  --partition-netlist "$scratch/top.v" --partition-spef "$scratch/missing.spef" --build "$scratch/missing"
: > "$scratch/empty.spef"
expect empty_spef 1 "missing or empty input $scratch/empty.spef" "an empty top SPEF" \
  scripts/idle_power.sh --top-netlist "$scratch/top.v" --top-spef "$scratch/empty.spef" \
  --partition-netlist "$scratch/top.v" --partition-spef "$scratch/top.spef" --build "$scratch/empty"
expect no_spef 1 "usage" "a top netlist without its SPEF" \
  scripts/idle_power.sh --top-netlist "$scratch/top.v" \
  --partition-netlist "$scratch/top.v" --partition-spef "$scratch/top.spef" --build "$scratch/none"

# =============================================================================
# Window results
# =============================================================================
# A folder as a complete run leaves it, with an idle share of 10%. Each case
# below copies it and spoils one part.
good=$scratch/good
mkdir -p "$good"
cat > "$good/inputs.json" << 'EOF'
{"bench_run": "+test=workload", "clk_smp_period_ns": "7.2727"}
EOF
cat > "$good/run.log" << 'EOF'
FIGURE full_start_ns 2833
FIGURE full_end_ns 14250
FIGURE idle_start_ns 16337
FIGURE idle_end_ns 30881
BENCH PASS
- tb/gadwall_tb.sv:1121: Verilog $finish
EOF
echo 0 > "$good/run.status"
cat > "$good/windows.txt" << 'EOF'
full_start_ns 2833.444
full_end_ns 14250.484
idle_start_ns 16336.548
idle_end_ns 30880.548
EOF
for window in full idle; do
  printf '#1\n1!\n#2\n0!\n' > "$good/$window.vcd"
  printf 'partitions 4\nsrams 20\ndrivers 1000\nmissing_parasitics 0\npins_vcd 5000\npins_unannotated 0\n' \
    > "$good/$window.result"
  echo '[{"name": "u_channel0/u_merge\/u_bank0\/u_macro", "total": 1.0e-02}]' > "$good/$window.sram.json"
done
echo '{"Total": {"total": 2.1e-01}}' > "$good/full.design.json"
echo '{"Total": {"total": 3.0e-02}}' > "$good/idle.design.json"

spoil() {
  rm -rf "$scratch/$1"
  cp -r "$good" "$scratch/$1"
}

expect good 0 "idle power PASS" "the unspoilt folder (a control that must pass)" \
  python3 scripts/idle_power_report.py "$good" "$good/inputs.json"

spoil marker
sed -i '/idle_end_ns/d' "$scratch/marker/windows.txt"
expect marker 1 "idle window: marker missing" "a missing idle_end marker" \
  python3 scripts/idle_power_report.py "$scratch/marker" "$scratch/marker/inputs.json"

spoil empty
sed -i 's/^idle_end_ns .*/idle_end_ns 16336.548/' "$scratch/empty/windows.txt"
sed -i 's/^FIGURE idle_end_ns .*/FIGURE idle_end_ns 16337/' "$scratch/empty/run.log"
expect empty 1 "idle window: shorter than one clk_smp period" "an empty idle window" \
  python3 scripts/idle_power_report.py "$scratch/empty" "$scratch/empty/inputs.json"

spoil unchanged
printf '#1\n1!\n' > "$scratch/unchanged/full.vcd"
expect unchanged 1 "full window: no value changes dumped" "a VCD without value changes" \
  python3 scripts/idle_power_report.py "$scratch/unchanged" "$scratch/unchanged/inputs.json"

spoil activity
sed -i 's/^pins_unannotated .*/pins_unannotated 500/' "$scratch/activity/idle.result"
expect activity 1 "idle window: activity missing on 9.1% of pins" "activity missing on 9% of pins" \
  python3 scripts/idle_power_report.py "$scratch/activity" "$scratch/activity/inputs.json"

spoil parasitics
sed -i 's/^missing_parasitics .*/missing_parasitics 300/' "$scratch/parasitics/full.result"
expect parasitics 1 "full window: parasitics missing on 30.0% of drivers" "parasitics missing on 30% of drivers" \
  python3 scripts/idle_power_report.py "$scratch/parasitics" "$scratch/parasitics/inputs.json"

spoil sta
rm "$scratch/sta/full.result"
expect sta 1 "full window: sta gave no result" "an sta run that stopped early" \
  python3 scripts/idle_power_report.py "$scratch/sta" "$scratch/sta/inputs.json"

spoil bench
sed -i 's/^BENCH PASS$/BENCH FAIL/' "$scratch/bench/run.log"
expect bench 1 "workload run did not pass" "a failing gate-level bench" \
  python3 scripts/idle_power_report.py "$scratch/bench" "$scratch/bench/inputs.json"

# 60 mW idle against 200 mW full load is 30%.
spoil ratio
echo '{"Total": {"total": 7.0e-02}}' > "$scratch/ratio/idle.design.json"
expect ratio 1 "idle power is 30.0% of full load, above 15%" "an idle share of 30%" \
  python3 scripts/idle_power_report.py "$scratch/ratio" "$scratch/ratio/inputs.json"

echo "idle_power_bad: every case as expected"
