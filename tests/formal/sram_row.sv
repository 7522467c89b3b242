// -----------------------------------------------------------------------------
// sram_row.sv: kit two-port SRAM modelled at one row
// -----------------------------------------------------------------------------

// Only the pins that gadwall_sram_2p256x32 drives are modelled, and only the
// tracked row holds data. A read of another row leaves A_DOUT as it was, so
// A_DOUT is meaningful only after a read of the tracked row. A read and a
// write of the row on one edge return the old word.
module sram_row (
  input  logic [7:0]  row,
  output logic [31:0] word,

  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  output logic [31:0] A_DOUT,

  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN
);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN && A_ADDR == row) begin
      A_DOUT <= word;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_WEN && B_ADDR == row) begin
      word <= B_DIN;
    end
  end

endmodule
