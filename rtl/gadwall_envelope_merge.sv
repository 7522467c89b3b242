// -----------------------------------------------------------------------------
// gadwall_envelope_merge.sv: bucket fold, read-back and clear in four banks
// -----------------------------------------------------------------------------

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

  localparam logic [31:0] EMPTY_WORD = 32'h0000_0FFF;

  // ---------------------------------------------------------------------------
  // Bank pipelines
  // ---------------------------------------------------------------------------

  logic [3:0]       fold_e7;
  logic [3:0]       read_e7;
  logic [3:0]       clear_e7;
  logic [3:0][7:0]  row_e7;
  logic [3:0][23:0] pair_e7;

  logic [3:0][31:0] bank_data;
  logic [3:0][31:0] word_e8;
  logic [3:0]       fold_e8;
  logic [3:0]       read_e8;
  logic [3:0]       clear_e8;
  logic [3:0][7:0]  row_e8;
  logic [3:0][23:0] pair_e8;

  logic [3:0]       write_e9;
  logic [3:0][7:0]  row_e9;
  logic [3:0][31:0] word_e9;

  // The macros' inputs change only on clk_smp edges, also when rst_smp_n is
  // asserted between them: the flags of every stage are cleared on the edge,
  // and the rows, pairs and words are loaded only beside a flag and never
  // cleared. A fold whose write flag is taken on the edge that first sees the
  // reset therefore writes a row and word loaded before it, whole.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    // E7 bank read edge
    always_ff @(posedge clk_smp) begin
      if (!rst_smp_n) begin
        fold_e7[bank]  <= 1'b0;
        read_e7[bank]  <= 1'b0;
        clear_e7[bank] <= 1'b0;
      end else begin
        fold_e7[bank]  <= bank_fold[bank];
        read_e7[bank]  <= bank_read[bank];
        clear_e7[bank] <= bank_clear[bank];
      end
    end

    always_ff @(posedge clk_smp) begin
      if (bank_fold[bank] | bank_clear[bank]) begin
        row_e7[bank] <= bank_row[bank];
      end
    end

    always_ff @(posedge clk_smp) begin
      if (bank_fold[bank]) begin
        pair_e7[bank] <= bank_pair[bank];
      end
    end

    // E8 bank output registered with nothing in front of it, because the
    // macro's clock-to-output leaves little of the cycle.
    always_ff @(posedge clk_smp) begin
      word_e8[bank] <= bank_data[bank];
    end

    always_ff @(posedge clk_smp) begin
      if (!rst_smp_n) begin
        fold_e8[bank]  <= 1'b0;
        read_e8[bank]  <= 1'b0;
        clear_e8[bank] <= 1'b0;
      end else begin
        fold_e8[bank]  <= fold_e7[bank];
        read_e8[bank]  <= read_e7[bank];
        clear_e8[bank] <= clear_e7[bank];
      end
    end

    always_ff @(posedge clk_smp) begin
      if (fold_e7[bank] | clear_e7[bank]) begin
        row_e8[bank] <= row_e7[bank];
      end
    end

    always_ff @(posedge clk_smp) begin
      if (fold_e7[bank]) begin
        pair_e8[bank] <= pair_e7[bank];
      end
    end

    // E9 merged word
    logic [11:0] merged_min;
    logic [11:0] merged_max;
    logic [7:0]  merged_count;
    logic [31:0] merged_word;

    assign merged_min   = (pair_e8[bank][11:0] <= word_e8[bank][11:0]) ? pair_e8[bank][11:0] : word_e8[bank][11:0];
    assign merged_max   = (pair_e8[bank][23:12] >= word_e8[bank][23:12]) ? pair_e8[bank][23:12] : word_e8[bank][23:12];
    assign merged_count = (&word_e8[bank][31:24]) ? 8'hFF : word_e8[bank][31:24] + 8'd1;
    assign merged_word  = clear_e8[bank] ? EMPTY_WORD : {merged_count, merged_max, merged_min};

    always_ff @(posedge clk_smp) begin
      if (!rst_smp_n) begin
        write_e9[bank] <= 1'b0;
      end else begin
        write_e9[bank] <= fold_e8[bank] | clear_e8[bank];
      end
    end

    always_ff @(posedge clk_smp) begin
      if (fold_e8[bank] | clear_e8[bank]) begin
        row_e9[bank]  <= row_e8[bank];
        word_e9[bank] <= merged_word;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // Port A reads at E7 from the rotator's row, port B writes at E10
  gadwall_sram_2p256x32 u_bank0 (
    .a_clk     (clk_smp),
    .a_read    (bank_access[0]),
    .a_address (bank_row[0]),
    .a_data    (bank_data[0]),
    .b_clk     (clk_smp),
    .b_write   (write_e9[0]),
    .b_address (row_e9[0]),
    .b_data    (word_e9[0])
  );

  gadwall_sram_2p256x32 u_bank1 (
    .a_clk     (clk_smp),
    .a_read    (bank_access[1]),
    .a_address (bank_row[1]),
    .a_data    (bank_data[1]),
    .b_clk     (clk_smp),
    .b_write   (write_e9[1]),
    .b_address (row_e9[1]),
    .b_data    (word_e9[1])
  );

  gadwall_sram_2p256x32 u_bank2 (
    .a_clk     (clk_smp),
    .a_read    (bank_access[2]),
    .a_address (bank_row[2]),
    .a_data    (bank_data[2]),
    .b_clk     (clk_smp),
    .b_write   (write_e9[2]),
    .b_address (row_e9[2]),
    .b_data    (word_e9[2])
  );

  gadwall_sram_2p256x32 u_bank3 (
    .a_clk     (clk_smp),
    .a_read    (bank_access[3]),
    .a_address (bank_row[3]),
    .a_data    (bank_data[3]),
    .b_clk     (clk_smp),
    .b_write   (write_e9[3]),
    .b_address (row_e9[3]),
    .b_data    (word_e9[3])
  );

  // Port collisions
  // The macro leaves a read and a write of one row on one edge undefined, and
  // the sequencer's spacing rules are what prevent it, so check them here.
  for (genvar bank = 0; bank < 4; bank++) begin : g_collision
    port_collision : assert property (@(posedge clk_smp) disable iff (!rst_smp_n)
      !(bank_access[bank] && write_e9[bank] && (bank_row[bank] == row_e9[bank])));
  end

  // ---------------------------------------------------------------------------
  // Read-back word
  // ---------------------------------------------------------------------------

  always_comb begin
    readback_valid = |read_e8;
    readback_word  = '0;
    for (int bank = 0; bank < 4; bank++) begin
      readback_word = readback_word | ({32{read_e8[bank]}} & word_e8[bank]);
    end
  end

endmodule
