// -----------------------------------------------------------------------------
// gadwall_stream_fifo.sv: 256 x 128 asynchronous stream FIFO
// -----------------------------------------------------------------------------

module gadwall_stream_fifo (
  input  logic         clk_smp,
  input  logic         clk_write,
  input  logic         smp_reset_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         write_accept,
  output logic         flush_busy,
  output logic [8:0]   free_words,

  input  logic         clk_mem,
  input  logic         mem_reset_n,
  output logic [127:0] mem_data,
  output logic         mem_valid,
  input  logic         mem_ready
);

  localparam int QUEUE_DEPTH = 4;

  // Each side's pointer crossing is frozen while any flush handshake is open on
  // that side, and is cleared to zero at least one cycle before the handshake
  // edge that the other side waits on. The other side therefore never trusts
  // a pointer sampled during the jump.

  logic         smp_request_q;
  logic         smp_acknowledged_q;
  logic         smp_acknowledge_q;
  logic [1:0]   smp_respond_count_q;
  logic         mem_request_sync;
  logic         mem_acknowledge_sync;
  logic         write_gray_clear;
  logic [8:0]   write_pointer_q;
  logic [8:0]   write_gray_q;
  logic [8:0]   read_gray_sync;
  logic [8:0]   read_pointer_sync_q;
  logic [8:0]   used_words;
  logic [8:0]   free_q;

  logic         mem_request_q;
  logic         mem_acknowledged_q;
  logic         mem_acknowledge_q;
  logic         mem_respond_q;
  logic         smp_request_sync;
  logic         smp_acknowledge_sync;
  logic         read_gray_clear;
  logic         mem_busy;
  logic [8:0]   read_pointer_q;
  logic [8:0]   read_gray_q;
  logic [8:0]   write_gray_sync;
  logic         empty;
  logic         read_issue;
  logic [127:0] sram_data;

  logic         issued_q;
  logic [127:0] fetch_data_q;
  logic         fetch_valid_q;
  logic [127:0] skid_data_q [3];
  logic [1:0]   skid_head_q;
  logic [1:0]   skid_tail_q;
  logic [1:0]   skid_count_q;
  logic [2:0]   occupancy_q;
  logic [127:0] port_data_q;
  logic         port_valid_q;
  logic         take;
  logic         port_free;
  logic [1:0]   skid_head_next;
  logic [1:0]   skid_tail_next;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Write side flush handshake (ungated clk_smp)
  // ---------------------------------------------------------------------------

  gadwall_sync #(.WIDTH(2)) u_sync_mem_flush (
    .clk       (clk_smp),
    .reset_n   (1'b1),
    .data      ({mem_request_q, mem_acknowledge_q}),
    .data_sync ({mem_request_sync, mem_acknowledge_sync})
  );

  // The request is held for the whole write side reset. A new request waits
  // for the previous acknowledge to fall, so a stale one is never taken.
  always_ff @(posedge clk_smp) begin
    if (!smp_reset_n) begin
      smp_request_q <= smp_request_q | !mem_acknowledge_sync;
    end else if (smp_acknowledged_q) begin
      smp_request_q <= 1'b0;
    end
    smp_acknowledged_q <= smp_request_q & mem_acknowledge_sync;
  end

  // Acknowledge waits three cycles so that the packer gate is on and the
  // write pointer has been cleared on the gated branch. Cleared on the clock
  // edge, as is every flop behind the macros' write enable.
  always_ff @(posedge clk_smp) begin
    if (!smp_reset_n) begin
      smp_respond_count_q <= '0;
      smp_acknowledge_q   <= 1'b0;
    end else begin
      if (!mem_request_sync) begin
        smp_respond_count_q <= '0;
      end else if (smp_respond_count_q != 2'd3) begin
        smp_respond_count_q <= smp_respond_count_q + 2'd1;
      end
      smp_acknowledge_q <= mem_request_sync & (smp_acknowledge_q | (smp_respond_count_q == 2'd3));
    end
  end

  assign flush_busy       = smp_request_q | mem_acknowledge_sync | mem_request_sync | smp_acknowledge_q;
  assign write_gray_clear = (smp_request_q & mem_acknowledge_sync) | (mem_request_sync & !smp_acknowledge_q);

  // ---------------------------------------------------------------------------
  // Write pointer (packer gate branch)
  // ---------------------------------------------------------------------------

  assign write_accept = write_valid & !used_words[8] & !flush_busy;

  always_ff @(posedge clk_write) begin
    if (flush_busy) begin
      write_pointer_q <= '0;
    end else if (write_accept) begin
      write_pointer_q <= write_pointer_q + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer crossing and free count (ungated clk_smp)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_smp) begin
    if (write_gray_clear) begin
      write_gray_q <= '0;
    end else if (!flush_busy) begin
      write_gray_q <= write_pointer_q ^ (write_pointer_q >> 1);
    end
  end

  gadwall_sync #(.WIDTH(9)) u_sync_read_gray (
    .clk       (clk_smp),
    .reset_n   (smp_reset_n),
    .data      (read_gray_q),
    .data_sync (read_gray_sync)
  );

  assign used_words = write_pointer_q - read_pointer_sync_q;

  always_ff @(posedge clk_smp) begin
    if (!smp_reset_n) begin
      read_pointer_sync_q <= '0;
      free_q              <= '0;
    end else begin
      read_pointer_sync_q <= gray_to_binary(read_gray_sync);
      free_q              <= 9'd256 - used_words;
    end
  end

  assign free_words = free_q;

  // ---------------------------------------------------------------------------
  // Read side flush handshake (clk_mem)
  // ---------------------------------------------------------------------------

  gadwall_sync #(.WIDTH(2)) u_sync_smp_flush (
    .clk       (clk_mem),
    .reset_n   (1'b1),
    .data      ({smp_request_q, smp_acknowledge_q}),
    .data_sync ({smp_request_sync, smp_acknowledge_sync})
  );

  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      mem_request_q <= mem_request_q | !smp_acknowledge_sync;
    end else if (mem_acknowledged_q) begin
      mem_request_q <= 1'b0;
    end
    mem_acknowledged_q <= mem_request_q & smp_acknowledge_sync;
  end

  // The acknowledge does not wait for mem_ready: the port word is kept.
  // Cleared on the clock edge, as is every flop behind the macros' read
  // enable.
  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      mem_respond_q     <= 1'b0;
      mem_acknowledge_q <= 1'b0;
    end else begin
      mem_respond_q     <= smp_request_sync;
      mem_acknowledge_q <= smp_request_sync & (mem_acknowledge_q | mem_respond_q);
    end
  end

  assign mem_busy        = mem_request_q | smp_acknowledge_sync | smp_request_sync | mem_acknowledge_q;
  assign read_gray_clear = (mem_request_q & smp_acknowledge_sync) | (smp_request_sync & !mem_acknowledge_q);

  // ---------------------------------------------------------------------------
  // Read pointer and crossing
  // ---------------------------------------------------------------------------

  // Not cleared by the reset, since it decides the macros' read enable: the
  // flush handshake holds reads off until a cleared pointer has crossed.
  gadwall_sync #(.WIDTH(9)) u_sync_write_gray (
    .clk       (clk_mem),
    .reset_n   (1'b1),
    .data      (write_gray_q),
    .data_sync (write_gray_sync)
  );

  assign empty      = (read_pointer_q ^ (read_pointer_q >> 1)) == write_gray_sync;
  assign read_issue = !mem_busy & !empty & (occupancy_q != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk_mem) begin
    if (mem_busy) begin
      read_pointer_q <= '0;
    end else if (read_issue) begin
      read_pointer_q <= read_pointer_q + 9'd1;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (read_gray_clear) begin
      read_gray_q <= '0;
    end else if (!mem_busy) begin
      read_gray_q <= read_pointer_q ^ (read_pointer_q >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  for (genvar slice = 0; slice < 4; slice++) begin : g_sram
    gadwall_sram_2p256x32 u_sram (
      .a_clk     (clk_mem),
      .a_read    (read_issue),
      .a_address (read_pointer_q[7:0]),
      .a_data    (sram_data[32*slice +: 32]),
      .b_clk     (clk_write),
      .b_write   (write_accept),
      .b_address (write_pointer_q[7:0]),
      .b_data    (write_data[32*slice +: 32])
    );
  end

  // ---------------------------------------------------------------------------
  // Output queue: SRAM register, skid entries, port register
  // ---------------------------------------------------------------------------

  // Reads are issued against registered state only, so up to four words can
  // be in flight or held when mem_ready falls: one at the port, three in the
  // skid entries.

  // Data registers are cleared too, so that no scan chain ends on an unknown
  // value in functional mode
  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      fetch_data_q <= '0;
    end else begin
      fetch_data_q <= sram_data;
    end
  end

  assign take           = port_valid_q & mem_ready;
  assign port_free      = !port_valid_q | mem_ready;
  assign skid_head_next = (skid_head_q == 2'd2) ? 2'd0 : skid_head_q + 2'd1;
  assign skid_tail_next = (skid_tail_q == 2'd2) ? 2'd0 : skid_tail_q + 2'd1;

  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      issued_q      <= 1'b0;
      fetch_valid_q <= 1'b0;
      skid_head_q   <= '0;
      skid_tail_q   <= '0;
      skid_count_q  <= '0;
      occupancy_q   <= '0;
      port_valid_q  <= 1'b0;
    end else if (mem_busy) begin
      issued_q      <= 1'b0;
      fetch_valid_q <= 1'b0;
      skid_head_q   <= '0;
      skid_tail_q   <= '0;
      skid_count_q  <= '0;
      occupancy_q   <= {2'b00, port_valid_q & !mem_ready};
      if (take) begin
        port_valid_q <= 1'b0;
      end
    end else begin
      issued_q      <= read_issue;
      fetch_valid_q <= issued_q;
      occupancy_q   <= occupancy_q + {2'b00, read_issue} - {2'b00, take};
      if (port_free && skid_count_q != 2'd0) begin
        port_valid_q <= 1'b1;
        skid_head_q  <= skid_head_next;
        if (fetch_valid_q) begin
          skid_tail_q <= skid_tail_next;
        end else begin
          skid_count_q <= skid_count_q - 2'd1;
        end
      end else if (port_free) begin
        port_valid_q <= fetch_valid_q;
      end else if (fetch_valid_q) begin
        skid_tail_q  <= skid_tail_next;
        skid_count_q <= skid_count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      skid_data_q <= '{default: '0};
    end else if (fetch_valid_q && !mem_busy && (skid_count_q != 2'd0 || !port_free)) begin
      skid_data_q[skid_tail_q] <= fetch_data_q;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      port_data_q <= '0;
    end else if (port_free && !mem_busy && skid_count_q != 2'd0) begin
      port_data_q <= skid_data_q[skid_head_q];
    end else if (port_free && !mem_busy && fetch_valid_q) begin
      port_data_q <= fetch_data_q;
    end
  end

  assign mem_data  = port_data_q;
  assign mem_valid = port_valid_q;

endmodule
