# -----------------------------------------------------------------------------
# gadwall.sdc: flow constraints of the block top
# -----------------------------------------------------------------------------
# test_mode and scan_en are left free here, so that the flow repairs hold on
# the shift paths too. The functional sign-off mode sources this file after
# setting gadwall_mode and holding both by case analysis.

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_smp -period 7.2727  [get_ports clk_smp]
create_clock -name clk_cfg -period 14.5454 [get_ports clk_cfg]
create_clock -name clk_mem -period 8.0     [get_ports clk_mem]

set_clock_uncertainty -setup 0.218 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.436 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.240 [get_clocks clk_mem]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Drivers and loads
# =============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================
# Budgets count from the mean clock arrival at the port registers, which
# at_mean_arrival names once the tree is built.
source /opt/signoff/sdc.tcl

# samples and trigger (north, clk_smp)
set smp_clock  [at_mean_arrival clk_smp]
set smp_inputs [get_ports smp_*]
set_input_delay {*}$smp_clock -max 3.3 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0 $smp_inputs

# memory writer (west, clk_mem)
set mem_clock   [at_mean_arrival clk_mem]
set mem_outputs [get_ports {mem_data[*] mem_valid}]
set_output_delay {*}$mem_clock -max 3.6 $mem_outputs
set_output_delay {*}$mem_clock -min 0.0 $mem_outputs
set_input_delay  {*}$mem_clock -max 3.6 [get_ports mem_ready]
set_input_delay  {*}$mem_clock -min 0.0 [get_ports mem_ready]

# read-back pass-through (west in, east out, clk_mem)
set_input_delay  {*}$mem_clock -max 4.0 [get_ports {rb_in[*]}]
set_input_delay  {*}$mem_clock -min 0.0 [get_ports {rb_in[*]}]
set_output_delay {*}$mem_clock -max 4.0 [get_ports {rb_out[*]}]
set_output_delay {*}$mem_clock -min 0.0 [get_ports {rb_out[*]}]

# register interface (south, clk_cfg)
set cfg_clock   [at_mean_arrival clk_cfg]
set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$cfg_clock -max 5.8 $axi_inputs
set_input_delay  {*}$cfg_clock -min 0.0 $axi_inputs
set_output_delay {*}$cfg_clock -max 5.8 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs

# scan chains (south)
# Scan ports are signed off in shift mode at 40 ns. At the functional period
# they only need a bound, so that every endpoint behind them is constrained
# and the shift paths get hold repair. Bits 39:0 carry the partitions'
# chains. The top's own chains each stay in one domain and are timed
# against its clock, in the order that the flow stitches them.
set scan_chain_clocks {clk_smp clk_smp clk_smp clk_cfg clk_mem clk_mem clk_mem clk_mem}
set scan_ports [dict create clk_smp {} clk_cfg {} clk_mem {}]
for {set bit 0} {$bit < 48} {incr bit} {
  set clock [expr {$bit < 40 ? "clk_smp" : [lindex $scan_chain_clocks [expr {$bit - 40}]]}]
  dict lappend scan_ports $clock "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach {clock reference} [list clk_smp $smp_clock clk_cfg $cfg_clock clk_mem $mem_clock] {
  set chain_inputs  [get_ports [dict get $scan_ports $clock] -filter "direction == input"]
  set chain_outputs [get_ports [dict get $scan_ports $clock] -filter "direction == output"]
  set_input_delay  {*}$reference -max 1.0 $chain_inputs
  set_input_delay  {*}$reference -min 0.0 $chain_inputs
  set_output_delay {*}$reference -max 1.0 $chain_outputs
  set_output_delay {*}$reference -min 0.0 $chain_outputs
}

# test controls (south), in the flow only
# test_mode and scan_en change only on tester edges and reach all three
# domains. They carry a clk_smp input delay, so that the gate and scan
# enable pins count as constrained, and every path from them is bounded to
# what a tester edge leaves in shift mode (40 ns less 10 ns of port delay
# and 1.2 ns of uncertainty) rather than timed against a functional clock.
if {![info exists ::gadwall_mode]} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$smp_clock 0.0 $test_controls
  # static test controls, bounded by one tester period whatever clock captures
  set_max_delay 28.8 -ignore_clock_latency -from $test_controls
  # static test controls, no hold check
  set_false_path -hold -from $test_controls
}

# =============================================================================
# Resets
# =============================================================================
# The raw resets are asynchronous. Each reaches only the two flops of its own
# synchronizer, bounded like a crossing and free of hold.
foreach {port domain} {rst_smp_n smp rst_cfg_n cfg rst_mem_n mem} {
  set stages [get_cells -hierarchical "*u_reset_${domain}/stage*_q*"]
  # raw reset into its synchronizer, bounded like a crossing
  set_max_delay 7.0 -ignore_clock_latency -from [get_ports $port] -to $stages
  # no hold check on the asynchronous assertion
  set_false_path -hold -from [get_ports $port] -to $stages
}

# =============================================================================
# Crossings of clk_mem
# =============================================================================
# clk_mem is asynchronous to clk_smp and clk_cfg. Every path between them
# leaves a Gray pointer or a flush handshake register of the stream FIFO and
# ends on a synchronizer first stage. It is bounded to 7.0 ns without clock
# latency, so that the synchronized pointer is never more than one step old,
# and has no hold check.
proc crossing_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  if {![llength $found]} { error "no register of $clock matches $pattern" }
  return $found
}

set write_pointer   [crossing_registers clk_smp "*/write_gray_q*"]
set write_handshake [concat [crossing_registers clk_smp "*/smp_request_q*"] \
                            [crossing_registers clk_smp "*/smp_acknowledge_q*"]]
set read_pointer    [crossing_registers clk_mem "*/read_gray_q*"]
set read_handshake  [concat [crossing_registers clk_mem "*/mem_request_q*"] \
                            [crossing_registers clk_mem "*/mem_acknowledge_q*"]]
set mem_first_stage [crossing_registers clk_mem "*/u_sync_*/stage1_q*"]
set smp_first_stage [crossing_registers clk_smp "*/u_sync_*/stage1_q*"]

# write pointer and flush handshake into the read side
set_max_delay 7.0 -ignore_clock_latency -from [concat $write_pointer $write_handshake] -to $mem_first_stage
# write side to read side, no hold check across the asynchronous boundary
set_false_path -hold -from [concat $write_pointer $write_handshake] -to $mem_first_stage

# read pointer and flush handshake into the write side
set_max_delay 7.0 -ignore_clock_latency -from [concat $read_pointer $read_handshake] -to $smp_first_stage
# read side to write side, no hold check across the asynchronous boundary
set_false_path -hold -from [concat $read_pointer $read_handshake] -to $smp_first_stage
