# -----------------------------------------------------------------------------
# gadwall_channel.sdc: flow constraints of the channel partition
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_smp -period 7.2727 [get_ports clk_smp]
set_clock_uncertainty -setup 0.218 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.050 [get_clocks clk_smp]

# The shift clock rides on the same port, so that one tree is built and
# repaired for both modes while scan_en and test_mode stay free.
create_clock -name clk_shift -period 40.0 -add [get_ports clk_smp]
set_clock_uncertainty -setup 1.200 [get_clocks clk_shift]
set_clock_uncertainty -hold  0.050 [get_clocks clk_shift]

# Only one of the two clocks is ever on the port.
set_clock_groups -physically_exclusive -group clk_smp -group clk_shift

# =============================================================================
# Derates and port electrical
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Sample interface (north)
# =============================================================================
set functional [at_mean_arrival clk_smp]
set samples    [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$functional -max 3.5 $samples
set_input_delay {*}$functional -min 0.0 $samples

# =============================================================================
# Control word and reset (south)
# =============================================================================
# The reset is released on a clk_smp edge by the top's synchronizer, so it is
# timed as an input and its release is checked by recovery and removal.
set control [get_ports {ctl_* rst_smp_n}]
set_input_delay {*}$functional -max 4.5 $control
set_input_delay {*}$functional -min 0.0 $control

# =============================================================================
# Output word (south)
# =============================================================================
set word [get_ports {out_*}]
set_output_delay {*}$functional -max 5.0 $word
set_output_delay {*}$functional -min 0.0 $word

# =============================================================================
# Test interface (south)
# =============================================================================
set shift [at_mean_arrival clk_shift]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$shift -max 10.0 $test_inputs
set_input_delay  {*}$shift -min  0.0 $test_inputs
set_output_delay {*}$shift -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min  0.0 [get_ports {scan_out[*]}]
