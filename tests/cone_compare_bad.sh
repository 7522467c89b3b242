#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cone_compare_bad.sh: the ECO's register compare on small netlists
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON:-python3}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
scratch=build/checks_targets/cone_compare_bad
rm -rf "$scratch"
mkdir -p "$scratch"
[[ -s $liberty ]] || { echo "cone_compare_bad: FAIL no Liberty $liberty"; exit 1; }

# =============================================================================
# Netlists
# =============================================================================
# The patched netlist holds a register that loads nothing (spare_q), one
# that a live register reads through a gate (count_q), and one that only an
# output port reads (flag_q). Each layout below drops or changes one thing.
netlist() {
  local name=$1 body=$2
  cat > "$scratch/$name.v" <<EOF
module gadwall (input clk, input rst_n, input a, input b, output y, output z);
  wire spare, count, flag, n1, n2;
$body
endmodule
EOF
}

patched='  sg13g2_dfrbpq_1 spare_q (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(spare));
  sg13g2_dfrbpq_1 count_q (.CLK(clk), .D(b), .RESET_B(rst_n), .Q(count));
  sg13g2_dfrbpq_1 flag_q (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(flag));
  sg13g2_nand2_1 g1 (.A(count), .B(a), .Y(n1));
  sg13g2_dfrbpq_1 total_q (.CLK(clk), .D(n1), .RESET_B(rst_n), .Q(y));
  assign z = flag;'
netlist patched "$patched"
netlist same "$patched"
netlist unloaded_absent "$(grep -v 'spare_q' <<< "$patched")"
netlist live_absent "$(grep -v 'count_q' <<< "$patched")"
netlist port_absent "$(grep -v 'flag_q' <<< "$patched")
  assign flag = 1'b0;"
netlist changed "$(sed 's/sg13g2_nand2_1 g1 (.A(count), .B(a), .Y(n1));/sg13g2_xor2_1 g1 (.A(count), .B(a), .X(n1));/' <<< "$patched")"

# =============================================================================
# Expectations
# =============================================================================
failures=0

expect() {
  local name=$1 status=$2 pattern=$3
  "$python" eco/cone_patch.py compare --released "$scratch/$name.v" --patched "$scratch/patched.v" \
    --liberty "$liberty" > "$scratch/$name.log" 2>&1
  local got=$?
  if [[ $got -ne $status ]] || ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "cone_compare_bad: $name gave status $got, expected $status with '$pattern'"
    sed 's/^/  /' "$scratch/$name.log"
    failures=$((failures + 1))
  else
    echo "cone_compare_bad: $name: $(grep -- "$pattern" "$scratch/$name.log" | head -1 | sed 's/^ *//')"
  fi
}

expect same            0 "cone_patch: PASS"
expect unloaded_absent 0 "absent spare_q: its output reaches no register"
expect live_absent     1 "missing count_q"
expect port_absent     1 "missing flag_q"
expect changed         1 "changed total_q D"

if [[ $failures -ne 0 ]]; then
  echo "cone_compare_bad: FAIL, $failures cases"
  exit 1
fi
echo "cone_compare_bad: PASS, 5 cases"
