// -----------------------------------------------------------------------------
// network_cut.sv: minmax network cut to free outputs
// -----------------------------------------------------------------------------

// Outputs are left undriven, and the proof script drives them with values
// that are free in every step.
module gadwall_minmax_network #(
  parameter int CLOSES_PER_CLOCK = 4
) (
  input  logic                              clk_smp,
  input  logic                              rst_smp_n,
  input  logic [191:0]                      smp_data,
  input  logic                              smp_valid,
  input  logic                              control_valid,
  input  logic                              control_start,
  input  logic [3:0]                        control_start_lane,
  input  logic [15:0]                       control_end_mask,
  output logic [CLOSES_PER_CLOCK-1:0][23:0] interval_left,
  output logic [CLOSES_PER_CLOCK-1:0][23:0] interval_right,
  output logic [CLOSES_PER_CLOCK-1:0]       interval_closed,
  output logic [23:0]                       tail_left,
  output logic [23:0]                       tail_right
);
endmodule
