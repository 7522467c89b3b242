// -----------------------------------------------------------------------------
// rotator_cut.sv: bank rotator cut to free outputs
// -----------------------------------------------------------------------------

// Outputs are left undriven, as in network_cut.sv
module gadwall_bank_rotator #(
  parameter int CLOSES_PER_CLOCK = 4
) (
  input  logic                              clk_smp,
  input  logic                              rst_smp_n,
  input  logic [CLOSES_PER_CLOCK-1:0][23:0] pair,
  input  logic [CLOSES_PER_CLOCK-1:0]       pair_valid,
  input  logic [9:0]                        bucket,
  input  logic                              clear,
  input  logic                              readback,
  output logic [3:0]                        bank_access,
  output logic [3:0]                        bank_fold,
  output logic [3:0]                        bank_read,
  output logic [3:0]                        bank_clear,
  output logic [3:0][7:0]                   bank_row,
  output logic [3:0][23:0]                  bank_pair
);
endmodule
