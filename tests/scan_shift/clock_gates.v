// -----------------------------------------------------------------------------
// clock_gates.v: latch clock gates missing from the Liberty models
// -----------------------------------------------------------------------------

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable;

  always @(CLK or GATE)
    if (!CLK) enable <= GATE;

  assign GCLK = CLK & enable;
endmodule
