#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_chains_bad.sh: the scan chain description on small netlists
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

for file in "$lef_dir/sg13g2_tech.lef" "$lef_dir/sg13g2_stdcell.lef" "$liberty"; do
  if [ ! -r "$file" ]; then
    echo "FAIL no kit view $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# =============================================================================
# Netlists
# =============================================================================
# Chain 0 runs scan_in[0], f0, f1 and scan_out[0], chain 1 scan_in[1], f2
# and scan_out[1], each chain end through an AND with scan_en. A case
# replaces one line of the good netlist.
cat > "$scratch/good.v" <<'VERILOG'
module tiny (clk, clk_other, rst_n, scan_en, d, scan_in, scan_out, q);
  input clk, clk_other, rst_n, scan_en, d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire in0, q0, q1, q2, q3, clk0;
  sg13g2_buf_1 in_buffer (.A(scan_in[0]), .X(in0));
  sg13g2_buf_1 clock_buffer (.A(clk), .X(clk0));
  sg13g2_sdfrbpq_1 f0 (.CLK(clk0), .RESET_B(rst_n), .D(d), .SCD(in0), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 f1 (.CLK(clk0), .RESET_B(rst_n), .D(q0), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 f2 (.CLK(clk), .RESET_B(rst_n), .D(q1), .SCD(scan_in[1]), .SCE(scan_en), .Q(q2));
  sg13g2_and2_1 out_gate0 (.A(q1), .B(scan_en), .X(scan_out[0]));
  sg13g2_and2_1 out_gate1 (.A(q2), .B(scan_en), .X(scan_out[1]));
  sg13g2_buf_1 out_buffer (.A(q2), .X(q));
endmodule
VERILOG

# variant NAME SED-SCRIPT
variant() {
  sed "$2" "$scratch/good.v" > "$scratch/$1.v"
  if cmp -s "$scratch/good.v" "$scratch/$1.v"; then
    echo "FAIL $1: the netlist was not changed"
    failed=$((failed + 1))
  fi
}

variant unchained 's/sg13g2_and2_1 out_gate1/sg13g2_sdfrbpq_1 f3 (.CLK(clk), .RESET_B(rst_n), .D(d), .SCD(d), .SCE(scan_en), .Q(q3));\n  &/'
variant broken 's/\.A(q1), \.B(scan_en)/.A(d), .B(scan_en)/'
variant mixed 's/f1 (\.CLK(clk0)/f1 (.CLK(clk_other)/'
variant crossed 's/X(scan_out\[0\])/X(swap)/; s/X(scan_out\[1\])/X(scan_out[0])/; s/X(swap)/X(scan_out[1])/'

for name in good unchained broken mixed crossed; do
  cat > "$scratch/$name.tcl" <<TCL
read_liberty $liberty
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_verilog $scratch/$name.v
link_design tiny
write_db $scratch/$name.odb
TCL
  if ! openroad -exit -no_init -no_splash "$scratch/$name.tcl" > "$scratch/$name.build.log" 2>&1 \
     || [ ! -s "$scratch/$name.odb" ]; then
    echo "FAIL $name: openroad could not build the database (see below)"
    tail -5 "$scratch/$name.build.log"
    failed=$((failed + 1))
  fi
done

# =============================================================================
# Cases
# =============================================================================
# run NAME EXPECTED-STATUS PATTERN DESCRIPTION [ARGUMENTS...]
run() {
  local name=$1 expected=$2 pattern=$3 description=$4 status
  shift 4
  openroad -python -exit -no_init scripts/scan_chains.py --odb "$scratch/$name.odb" \
    --chains "$scratch/$name.chains.txt" --unchained "$scratch/$name.unchained.txt" "$@" \
    > "$scratch/$name.log" 2>&1
  status=$?
  if [ "$status" -eq "$expected" ] && grep -qs -- "$pattern" "$scratch/$name.log" "$scratch/$name".*.txt; then
    echo "PASS $name: $description"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $description gave exit status $status, $expected expected with \"$pattern\""
    grep "^scan_chains" "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

run good 0 "^ *1  f2$" "the good netlist passes with f2 alone on chain 1"
run unchained 1 "f3 (sg13g2_sdfrbpq_1) is off the chains" "an unchained flop fails"
cp "$scratch/unchained.odb" "$scratch/allowed.odb"
run allowed 0 "^f3 .*held for the test" "an unchained flop with a reason passes" \
  --allow "f3=held for the test"
run broken 1 "chain from scan_in\[0\]: net .* reaches no scan element" "a chain cut before its scan_out fails"
run mixed 1 "mixes the clock domains clk, clk_other" "a chain over two clocks fails"
run crossed 1 "chain from scan_in\[0\] ends on scan_out\[1\], not scan_out\[0\]" "chains on swapped scan_out ports fail"
cp "$scratch/good.odb" "$scratch/long.odb"
run long 1 "holds 2 flops, over 1" "a chain over the length limit fails" --max-length 1
run missing 1 "FAIL no database" "a missing database fails"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
