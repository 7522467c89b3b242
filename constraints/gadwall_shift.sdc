# -----------------------------------------------------------------------------
# gadwall_shift.sdc: scan shift sign-off mode of the block top
# -----------------------------------------------------------------------------

# =============================================================================
# Mode
# =============================================================================
# shift mode: synchronizers pass their resets through, regional gates are on
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flops take their chain inputs
set_case_analysis 1 [get_ports scan_en]
# the tester holds every reset inactive while it shifts
set_case_analysis 1 [get_ports {rst_smp_n rst_cfg_n rst_mem_n}]

# =============================================================================
# Clocks
# =============================================================================
# All three clock ports run the tester's 25 MHz clock in phase.
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
create_clock -name clk_mem -period 40.0 [get_ports clk_mem]

set_clock_uncertainty -setup 1.200 [all_clocks]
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
source /opt/signoff/sdc.tcl

# Every port is timed by the tester at 10 ns in and out, against the clock of
# its interface. The partitions' scan ports go with clk_smp, which clocks
# every partition, and each of the top's own chains with its own domain.
set smp_clock [at_mean_arrival clk_smp]
set mem_clock [at_mean_arrival clk_mem]
set cfg_clock [at_mean_arrival clk_cfg]

# samples and trigger (north)
set smp_inputs [get_ports smp_*]
set_input_delay {*}$smp_clock -max 10.0 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0  $smp_inputs

# memory writer and read-back pass-through (west and east)
set mem_inputs  [get_ports {mem_ready rb_in[*]}]
set mem_outputs [get_ports {mem_data[*] mem_valid rb_out[*]}]
set_input_delay  {*}$mem_clock -max 10.0 $mem_inputs
set_input_delay  {*}$mem_clock -min 0.0  $mem_inputs
set_output_delay {*}$mem_clock -max 10.0 $mem_outputs
set_output_delay {*}$mem_clock -min 0.0  $mem_outputs

# register interface (south)
set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$cfg_clock -max 10.0 $axi_inputs
set_input_delay  {*}$cfg_clock -min 0.0  $axi_inputs
set_output_delay {*}$cfg_clock -max 10.0 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0  $axi_outputs

# scan chains (south)
set scan_chain_clocks {clk_smp clk_smp clk_smp clk_cfg clk_mem clk_mem clk_mem clk_mem}
set scan_ports [dict create clk_smp {} clk_cfg {} clk_mem {}]
for {set bit 0} {$bit < 48} {incr bit} {
  set clock [expr {$bit < 40 ? "clk_smp" : [lindex $scan_chain_clocks [expr {$bit - 40}]]}]
  dict lappend scan_ports $clock "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach {clock reference} [list clk_smp $smp_clock clk_cfg $cfg_clock clk_mem $mem_clock] {
  set chain_inputs  [get_ports [dict get $scan_ports $clock] -filter "direction == input"]
  set chain_outputs [get_ports [dict get $scan_ports $clock] -filter "direction == output"]
  set_input_delay  {*}$reference -max 10.0 $chain_inputs
  set_input_delay  {*}$reference -min 0.0  $chain_inputs
  set_output_delay {*}$reference -max 10.0 $chain_outputs
  set_output_delay {*}$reference -min 0.0  $chain_outputs
}

# =============================================================================
# Crossings of clk_mem
# =============================================================================
# The functional crossings keep their bound in shift mode, so that the same
# paths are treated alike in both modes.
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
