# -----------------------------------------------------------------------------
# gadwall_channel_func.sdc: functional sign-off constraints of the channel
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk_smp -period 7.2727 [get_ports clk_smp]
set_clock_uncertainty -setup 0.218 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.050 [get_clocks clk_smp]

# =============================================================================
# Mode
# =============================================================================
# Functional mode: scan shift off and clock-gate test enables low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Derates and port electrical
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk_smp]

# =============================================================================
# Sample interface (north)
# =============================================================================
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 3.5 $samples
set_input_delay {*}$outside -min 0.0 $samples

# =============================================================================
# Control word and reset (south)
# =============================================================================
# The reset is released on a clk_smp edge by the top's synchronizer, so it is
# timed as an input and its release is checked by recovery and removal.
set control [get_ports {ctl_* rst_smp_n}]
set_input_delay {*}$outside -max 4.5 $control
set_input_delay {*}$outside -min 0.0 $control

# =============================================================================
# Output word (south)
# =============================================================================
set word [get_ports {out_*}]
set_output_delay {*}$outside -max 5.0 $word
set_output_delay {*}$outside -min 0.0 $word

# =============================================================================
# Scan chain ends (south)
# =============================================================================
# The chain ends are plain ports in this mode and keep the generic budgets.
set_input_delay  {*}$outside -max 3.5 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
