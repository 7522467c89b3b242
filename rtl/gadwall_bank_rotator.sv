// -----------------------------------------------------------------------------
// gadwall_bank_rotator.sv: routes the pairs of a clock to their banks
// -----------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Bank of every pair
  // ---------------------------------------------------------------------------

  // Pair j of the clock holds bucket + j, so bank i takes pair (i - bucket) mod 4.
  // Banks below bucket[1:0] hold the pairs that wrap into the next row.
  logic [7:0]       next_row;
  logic [3:0]       fold_d;
  logic [3:0]       read_d;
  logic [3:0][7:0]  row_d;
  logic [3:0][23:0] pair_d;

  assign next_row = bucket[9:2] + 8'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] slot;
      slot         = bank[1:0] - bucket[1:0];
      fold_d[bank] = 1'b0;
      pair_d[bank] = '0;
      for (int j = 0; j < CLOSES_PER_CLOCK; j++) begin
        if (slot == j[1:0]) begin
          fold_d[bank] = pair_valid[j];
          pair_d[bank] = pair[j];
        end
      end
      read_d[bank] = readback & (bucket[1:0] == bank[1:0]);
      if (~clear & (bank[1:0] < bucket[1:0])) begin
        row_d[bank] = next_row;
      end else begin
        row_d[bank] = bucket[9:2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E6 registers at each bank
  // ---------------------------------------------------------------------------

  // The port A enable has a register of its own, so that the macro pins are
  // driven straight from flops. The flags are cleared on the clk_smp edge and
  // the rows and pairs are never cleared, so the macro's read port changes
  // only on clock edges, also when rst_smp_n is asserted between them.

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk_smp) begin
      if (!rst_smp_n) begin
        bank_access[bank] <= 1'b0;
        bank_fold[bank]   <= 1'b0;
        bank_read[bank]   <= 1'b0;
        bank_clear[bank]  <= 1'b0;
      end else begin
        bank_access[bank] <= fold_d[bank] | read_d[bank];
        bank_fold[bank]   <= fold_d[bank];
        bank_read[bank]   <= read_d[bank];
        bank_clear[bank]  <= clear;
      end
    end

    always_ff @(posedge clk_smp) begin
      if (fold_d[bank] | read_d[bank] | clear) begin
        bank_row[bank] <= row_d[bank];
      end
    end

    always_ff @(posedge clk_smp) begin
      if (fold_d[bank]) begin
        bank_pair[bank] <= pair_d[bank];
      end
    end
  end

endmodule
