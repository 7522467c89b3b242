# -----------------------------------------------------------------------------
# gadwall_channel_shift.sdc: scan shift sign-off constraints of the channel
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk_shift -period 40.0 [get_ports clk_smp]
set_clock_uncertainty -setup 1.200 [get_clocks clk_shift]
set_clock_uncertainty -hold  0.050 [get_clocks clk_shift]

# =============================================================================
# Mode
# =============================================================================
# Shift mode: scan enable and test mode high, so every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The reset is held high while patterns shift, so that no shifted value can
# clear a flop.
set_case_analysis 1 [get_ports rst_smp_n]

# =============================================================================
# Derates and port electrical
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk_shift]

# =============================================================================
# Scan chains (south)
# =============================================================================
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min  0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min  0.0 [get_ports {scan_out[*]}]

# =============================================================================
# Functional ports
# =============================================================================
# The functional ports keep their budgets against the shift clock.
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 3.5 $samples
set_input_delay {*}$outside -min 0.0 $samples

set control [get_ports {ctl_*}]
set_input_delay {*}$outside -max 4.5 $control
set_input_delay {*}$outside -min 0.0 $control

set word [get_ports {out_*}]
set_output_delay {*}$outside -max 5.0 $word
set_output_delay {*}$outside -min 0.0 $word
