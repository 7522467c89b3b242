// -----------------------------------------------------------------------------
// bank_clock.sv: bank 2 written on the falling clock edge
// -----------------------------------------------------------------------------

// The proof script deletes this box and drives its row with a free constant.
// An undriven net would read as x and become a new free value at every use.
(* blackbox *)
module free_row (
  output logic [7:0] row
);
endmodule

// Two models of u_bank2 at one row take its own port nets. The second has
// port B on the inverted b_clk, as in the mutant. The merge itself reads the
// black box's free output, so the models drive nothing.
module bank_clock_check (
  input logic        a_clk,
  input logic        a_read,
  input logic [7:0]  a_address,
  input logic        b_clk,
  input logic        b_write,
  input logic [7:0]  b_address,
  input logic [31:0] b_data
);

  logic [7:0]  tracked_row;
  logic [31:0] rtl_word;
  logic [31:0] rtl_data;
  logic [31:0] mutant_word;
  logic [31:0] mutant_data;

  // Tracked row
  free_row u_free_row (.row(tracked_row));

  // RTL and mutant copies
  sram_row u_rtl (
    .row    (tracked_row),
    .word   (rtl_word),
    .A_CLK  (a_clk),
    .A_MEN  (a_read),
    .A_REN  (a_read),
    .A_ADDR (a_address),
    .A_DOUT (rtl_data),
    .B_CLK  (b_clk),
    .B_MEN  (b_write),
    .B_WEN  (b_write),
    .B_ADDR (b_address),
    .B_DIN  (b_data)
  );

  sram_row u_mutant (
    .row    (tracked_row),
    .word   (mutant_word),
    .A_CLK  (a_clk),
    .A_MEN  (a_read),
    .A_REN  (a_read),
    .A_ADDR (a_address),
    .A_DOUT (mutant_data),
    .B_CLK  (~b_clk),
    .B_MEN  (b_write),
    .B_WEN  (b_write),
    .B_ADDR (b_address),
    .B_DIN  (b_data)
  );

  // Row after the pending write
  logic [31:0] written_word;

  assign written_word = (b_write && b_address == tracked_row) ? b_data : rtl_word;

  // Copies between edges
  // The RTL's first rising edge writes whatever port B holds at power-up, a
  // write the mutant never makes. The rows power up unknown anyway, so the
  // mutant's copy is assumed to power up as the RTL's is after that edge.
  logic started = 1'b0;

  always_ff @(posedge b_clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      powered_up_alike : assume (mutant_word == written_word);
    end
    if (b_clk && started) begin
      alike_after_rise : assert (mutant_word == rtl_word);
    end
    if (!b_clk) begin
      ahead_while_low : assert (mutant_word == written_word);
    end
  end

  // Reads compared
  // A read that meets a write of its row on one edge is undefined in the
  // macro and is left out. Out of reset the merge's port_collision assertion
  // rules it out, and in reset the read is dropped.
  logic compared = 1'b0;

  always_ff @(posedge a_clk) begin
    compared <= a_read && a_address == tracked_row && !(b_write && b_address == tracked_row);
  end

  always_comb begin
    if (compared) begin
      read_unchanged : assert (mutant_data == rtl_data);
    end
  end

endmodule

bind gadwall_envelope_merge bank_clock_check u_bank_clock_check (
  .a_clk     (u_bank2.a_clk),
  .a_read    (u_bank2.a_read),
  .a_address (u_bank2.a_address),
  .b_clk     (u_bank2.b_clk),
  .b_write   (u_bank2.b_write),
  .b_address (u_bank2.b_address),
  .b_data    (u_bank2.b_data)
);
