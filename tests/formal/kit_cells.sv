// -----------------------------------------------------------------------------
// kit_cells.sv: functional models of the clock gate's kit cells
// -----------------------------------------------------------------------------

// The enable is latched while the clock is low, as in the kit's cell
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_buf_16 (
  output logic X,
  input  logic A
);

  assign X = A;

endmodule
