// -----------------------------------------------------------------------------
// merge_cut.sv: envelope merge cut to free outputs
// -----------------------------------------------------------------------------

// Outputs are left undriven, as in network_cut.sv
module gadwall_envelope_merge (
  input  logic             clk_smp,
  input  logic             rst_smp_n,
  input  logic [3:0]       bank_access,
  input  logic [3:0]       bank_fold,
  input  logic [3:0]       bank_read,
  input  logic [3:0]       bank_clear,
  input  logic [3:0][7:0]  bank_row,
  input  logic [3:0][23:0] bank_pair,
  output logic             readback_valid,
  output logic [31:0]      readback_word
);
endmodule
