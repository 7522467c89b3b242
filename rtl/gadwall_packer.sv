// -----------------------------------------------------------------------------
// gadwall_packer.sv: dense packer of stream pairs and read-back words
// -----------------------------------------------------------------------------

module gadwall_packer (
  input  logic             clk_packer,
  input  logic             smp_reset_n,

  input  logic [3:0]       channel_valid,
  input  logic [3:0]       channel_kind,
  input  logic [3:0][31:0] channel_data,

  input  logic [3:0]       channel_enable,
  input  logic             clear_count,
  input  logic             begin_pulse,
  input  logic             active,
  input  logic             pad_request,
  output logic             stream_stopped,
  output logic             overflow_event,
  output logic [25:0]      stream_words,

  output logic             write_valid,
  output logic [127:0]     write_data,
  input  logic             write_accept,
  input  logic             flush_busy
);

  logic [3:0]        input_valid_q;
  logic [3:0]        input_kind_q;
  logic [3:0][31:0]  input_data_q;

  logic [3:0][31:0]  slot_data;
  logic [2:0]        channel_count;
  logic [127:0]      chunk;
  logic              chunk_valid;
  logic              chunk_kind;
  logic [4:0]        chunk_bytes;
  logic [127:0]      chunk_q;
  logic              chunk_valid_q;
  logic              chunk_kind_q;
  logic [4:0]        chunk_bytes_q;

  logic [127:0]      shifted_by1;
  logic [127:0]      shifted_by2;
  logic [127:0]      shifted_by4;
  logic [127:0]      shifted_by8;
  logic [127:0]      rotate_by1;
  logic [127:0]      rotate_by2;
  logic [127:0]      rotate_by4;
  logic [127:0]      chunk_rotated;
  logic [127:0]      keep_mask;
  logic [4:0]        fill_total;
  logic [3:0]        fill_next;
  logic [127:0]      accumulator_q;
  logic [3:0]        fill_q;
  logic [3:0][3:0]   fill_slice;
  logic [3:0][3:0]   fill_slice_q;
  logic [15:0]       keep_q;
  logic              accumulator_kind_q;
  logic [127:0]      word_q;
  logic              word_valid_q;
  logic              word_kind_q;

  logic              stopped_q;
  logic              overflow;
  logic              overflow_q;
  logic [25:0]       stream_words_q;

  // ---------------------------------------------------------------------------
  // Input registers at the partition wires
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_packer or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      input_valid_q <= '0;
      input_kind_q  <= '0;
      input_data_q  <= '0;
    end else begin
      input_valid_q <= channel_valid;
      input_kind_q  <= channel_kind;
      input_data_q  <= channel_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Compaction of the enabled channels
  // ---------------------------------------------------------------------------

  always_comb begin
    slot_data     = '0;
    channel_count = '0;
    for (int channel = 0; channel < 4; channel++) begin
      if (channel_enable[channel]) begin
        slot_data[channel_count[1:0]] = input_data_q[channel];
        channel_count                 = channel_count + 3'd1;
      end
    end
  end

  assign chunk_valid = |(input_valid_q & channel_enable);
  assign chunk_kind  = |(input_kind_q & channel_enable);

  // Stream pairs are 24 bits, read-back words 32 bits, both from bit 0
  always_comb begin
    if (chunk_kind) begin
      chunk       = {slot_data[3], slot_data[2], slot_data[1], slot_data[0]};
      chunk_bytes = {channel_count, 2'b00};
    end else begin
      chunk       = {32'h0, slot_data[3][23:0], slot_data[2][23:0], slot_data[1][23:0], slot_data[0][23:0]};
      chunk_bytes = {channel_count, 2'b00} - {2'b00, channel_count};
    end
  end

  always_ff @(posedge clk_packer or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      chunk_q       <= '0;
      chunk_valid_q <= 1'b0;
      chunk_kind_q  <= 1'b0;
      chunk_bytes_q <= '0;
    end else begin
      chunk_valid_q <= chunk_valid;
      if (chunk_valid) begin
        chunk_q       <= chunk;
        chunk_kind_q  <= chunk_kind;
        chunk_bytes_q <= chunk_bytes;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge into the partial word
  // ---------------------------------------------------------------------------

  // Every fill is a whole number of bytes, so the chunk is rotated by bytes.
  // Bytes at or above the fill complete the current word, and bytes below it
  // are the part that wrapped into the next word.
  assign fill_total = {1'b0, fill_q} + chunk_bytes_q;

  always_comb begin
    fill_next = fill_q;
    if (begin_pulse) begin
      fill_next = '0;
    end else if (chunk_valid_q) begin
      fill_next = fill_total[3:0];
    end else if (pad_request && fill_q != 4'd0) begin
      fill_next = '0;
    end
  end

  // Each 32-bit slice of the rotator selects from a copy of the fill of its
  // own, and the keep mask is registered from the next fill, because one
  // fill register drove over 300 gate inputs through ten buffer stages.
  // Odd copies are stored inverted, so that synthesis keeps them apart.
  always_ff @(posedge clk_packer or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      fill_slice_q <= {4'hf, 4'h0, 4'hf, 4'h0};
      keep_q       <= '1;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        fill_slice_q[slice] <= slice[0] ? ~fill_next : fill_next;
      end
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        keep_q[byte_index] <= 4'(byte_index) >= fill_next;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      fill_slice[slice] = slice[0] ? ~fill_slice_q[slice] : fill_slice_q[slice];
    end
  end

  assign shifted_by1 = {chunk_q[119:0], chunk_q[127:120]};
  assign shifted_by2 = {rotate_by1[111:0], rotate_by1[127:112]};
  assign shifted_by4 = {rotate_by2[95:0], rotate_by2[127:96]};
  assign shifted_by8 = {rotate_by4[63:0], rotate_by4[127:64]};

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      rotate_by1[32*slice +: 32]    = fill_slice[slice][0] ? shifted_by1[32*slice +: 32] : chunk_q[32*slice +: 32];
      rotate_by2[32*slice +: 32]    = fill_slice[slice][1] ? shifted_by2[32*slice +: 32] : rotate_by1[32*slice +: 32];
      rotate_by4[32*slice +: 32]    = fill_slice[slice][2] ? shifted_by4[32*slice +: 32] : rotate_by2[32*slice +: 32];
      chunk_rotated[32*slice +: 32] = fill_slice[slice][3] ? shifted_by8[32*slice +: 32] : rotate_by4[32*slice +: 32];
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      keep_mask[8*byte_index +: 8] = {8{keep_q[byte_index]}};
    end
  end

  always_ff @(posedge clk_packer or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      accumulator_q      <= '0;
      fill_q             <= '0;
      accumulator_kind_q <= 1'b0;
      word_kind_q        <= 1'b0;
    end else if (begin_pulse) begin
      accumulator_q      <= '0;
      fill_q             <= '0;
    end else if (chunk_valid_q) begin
      accumulator_kind_q <= chunk_kind_q;
      if (fill_total[4]) begin
        word_kind_q   <= chunk_kind_q;
        accumulator_q <= chunk_rotated & ~keep_mask;
      end else begin
        accumulator_q <= accumulator_q | chunk_rotated;
      end
      fill_q <= fill_total[3:0];
    end else if (pad_request && fill_q != 4'd0) begin
      word_kind_q   <= accumulator_kind_q;
      accumulator_q <= '0;
      fill_q        <= '0;
    end
  end

  // The word and its valid flag drive the FIFO macros' write port, so they
  // change only on clock edges, also when rst_smp_n is asserted between them.
  // The flag is cleared on the edge, with the regional gate on throughout the
  // reset, and the word is never cleared, since a clear in front of it lay on
  // the packer's slowest path.
  always_ff @(posedge clk_packer) begin
    if (!smp_reset_n || begin_pulse) begin
      word_valid_q <= 1'b0;
    end else if (chunk_valid_q) begin
      word_valid_q <= fill_total[4];
    end else begin
      word_valid_q <= pad_request && fill_q != 4'd0;
    end
  end

  always_ff @(posedge clk_packer) begin
    if (!begin_pulse && chunk_valid_q && fill_total[4]) begin
      word_q <= accumulator_q | (chunk_rotated & keep_mask);
    end else if (!begin_pulse && !chunk_valid_q && pad_request && fill_q != 4'd0) begin
      word_q <= accumulator_q;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO write, overflow stop and word count
  // ---------------------------------------------------------------------------

  // A lost word would shift every later pair, so after the first loss
  // nothing more is written until the next begin.
  assign write_valid = word_valid_q & !stopped_q;
  assign write_data  = word_q;
  assign overflow    = write_valid & !write_accept & !flush_busy & !word_kind_q;

  always_ff @(posedge clk_packer) begin
    if (!smp_reset_n) begin
      stopped_q  <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      if (begin_pulse) begin
        stopped_q <= 1'b0;
      end else if ((write_valid && !write_accept) || (active && flush_busy)) begin
        stopped_q <= 1'b1;
      end
      overflow_q <= overflow;
    end
  end

  // Read by the register file, so cleared on the clock edge
  always_ff @(posedge clk_packer) begin
    if (!smp_reset_n || clear_count) begin
      stream_words_q <= '0;
    end else if (write_accept && !word_kind_q) begin
      stream_words_q <= stream_words_q + 26'd1;
    end
  end

  assign stream_stopped = stopped_q;
  assign overflow_event = overflow_q;
  assign stream_words   = stream_words_q;

endmodule
