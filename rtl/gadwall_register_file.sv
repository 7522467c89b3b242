// -----------------------------------------------------------------------------
// gadwall_register_file.sv: AXI4-Lite register file
// -----------------------------------------------------------------------------

module gadwall_register_file (
  input  logic        clk_cfg,
  input  logic        cfg_reset_n,

  // Address bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        axi_irq,

  output logic        command_run_start,
  output logic        command_abort,
  output logic        command_readback_start,
  output logic        config_clear_on_start,
  output logic        config_stream_enable,
  output logic [3:0]  config_channel_enable,
  output logic [20:0] config_ratio,
  output logic [10:0] config_record_length,
  output logic [15:0] config_record_count,

  input  logic        status_run_active,
  input  logic        status_readback_active,
  input  logic        status_armed,
  input  logic [15:0] records_done,
  input  logic [25:0] stream_words,
  input  logic        event_run_done,
  input  logic        event_readback_done,
  input  logic [4:0]  event_error,
  input  logic        command_ready
);

  // The flops behind the AXI outputs and axi_irq launch no path into clk_smp,
  // so cfg_reset_n clears them at once, as the interface asks of a reset. The
  // rest are cleared on a clk_cfg edge, because they launch paths into clk_smp
  // that are timed from clk_cfg, or feed the write decision, whose clear on
  // the edge keeps the command and configuration registers from taking a
  // write in the cycle in which the reset is asserted.

  localparam logic [31:0] IDENTIFIER = 32'h4744_5044;

  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL       = 10'h001;
  localparam logic [9:0] ADDRESS_CONFIG        = 10'h002;
  localparam logic [9:0] ADDRESS_RATIO         = 10'h003;
  localparam logic [9:0] ADDRESS_RECORD_LENGTH = 10'h004;
  localparam logic [9:0] ADDRESS_RECORD_COUNT  = 10'h005;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h006;
  localparam logic [9:0] ADDRESS_ERROR         = 10'h007;
  localparam logic [9:0] ADDRESS_IRQ_STATUS    = 10'h008;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE    = 10'h009;
  localparam logic [9:0] ADDRESS_RECORDS_DONE  = 10'h00A;
  localparam logic [9:0] ADDRESS_STREAM_WORDS  = 10'h00B;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        awready_q;
  logic        write_address_held_q;
  logic [9:0]  write_address_q;
  logic        wready_q;
  logic        write_data_held_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        write_perform;
  logic        write_done;
  logic [31:0] write_mask;

  logic        arready_q;
  logic        read_held_q;
  logic [9:0]  read_address_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  logic [2:0]  command_q;
  logic [7:0]  config_q;
  logic [20:0] ratio_q;
  logic [10:0] record_length_q;
  logic [15:0] record_count_q;
  logic [4:0]  error_q;
  logic [3:0]  irq_status_q;
  logic [3:0]  irq_enable_q;
  logic        irq_q;
  logic        records_done_parity_q;

  logic [7:0]  config_merged;
  logic [31:0] ratio_merged;
  logic [31:0] record_length_merged;
  logic [31:0] record_count_merged;
  logic        write_rejected;
  logic [4:0]  error_next;
  logic        record_event;
  logic [3:0]  irq_events;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  // Address and data are held independently. The write takes place in the
  // cycle after both are held, and the response follows it. A write of
  // CONTROL waits while the sequencer is in reset, since it could not take
  // the command; command_ready comes from a flop cleared on a clk_smp edge.
  assign write_perform = write_address_held_q & write_data_held_q & !bvalid_q
                       & (command_ready | (write_address_q != ADDRESS_CONTROL));
  assign write_done    = bvalid_q & axi_bready;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      write_address_held_q <= 1'b0;
      write_address_q      <= '0;
      write_data_held_q    <= 1'b0;
      write_data_q         <= '0;
      write_strobe_q       <= '0;
    end else begin
      if (awready_q && axi_awvalid) begin
        write_address_held_q <= 1'b1;
        write_address_q      <= axi_awaddr[11:2];
      end else if (write_done) begin
        write_address_held_q <= 1'b0;
      end

      if (wready_q && axi_wvalid) begin
        write_data_held_q <= 1'b1;
        write_data_q      <= axi_wdata;
        write_strobe_q    <= axi_wstrb;
      end else if (write_done) begin
        write_data_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      bresp_q   <= RESPONSE_OKAY;
    end else begin
      if (awready_q && axi_awvalid) begin
        awready_q <= 1'b0;
      end else if (write_done || !write_address_held_q) begin
        awready_q <= 1'b1;
      end

      if (wready_q && axi_wvalid) begin
        wready_q <= 1'b0;
      end else if (write_done || !write_data_held_q) begin
        wready_q <= 1'b1;
      end

      if (write_perform) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_rejected ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (write_done) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = bresp_q;

  // ---------------------------------------------------------------------------
  // Write checks and merged values
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      write_mask[8*byte_index +: 8] = {8{write_strobe_q[byte_index]}};
    end
  end

  assign config_merged        = write_strobe_q[0] ? (write_data_q[7:0] & 8'hF3) : config_q;
  assign ratio_merged         = ({11'h0, ratio_q} & ~write_mask) | (write_data_q & write_mask);
  assign record_length_merged = ({21'h0, record_length_q} & ~write_mask) | (write_data_q & write_mask);
  assign record_count_merged  = ({16'h0, record_count_q} & ~write_mask) | (write_data_q & write_mask);

  always_comb begin
    write_rejected = 1'b0;
    case (write_address_q)
      ADDRESS_CONFIG:        write_rejected = config_merged[7:4] == 4'h0;
      ADDRESS_RATIO:         write_rejected = ratio_merged < 32'd4 || ratio_merged > 32'd1_048_576;
      ADDRESS_RECORD_LENGTH: write_rejected = record_length_merged < 32'd1 || record_length_merged > 32'd1024;
      ADDRESS_RECORD_COUNT:  write_rejected = record_count_merged < 32'd1 || record_count_merged > 32'd65_535;
      default:               write_rejected = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Record ends are at least 5 clk_smp cycles apart, so each increment of
  // RECORDS_DONE flips bit 0 in a clk_cfg cycle of its own. The clear at
  // RUN_START and a reset of clk_smp leave the count at zero and raise nothing.
  assign record_event = (records_done[0] != records_done_parity_q) && (records_done != 16'd0);

  // Kept out of reset, so that it follows RECORDS_DONE through a reset of
  // clk_cfg and records counted before that reset raise no event.
  always_ff @(posedge clk_cfg) begin
    records_done_parity_q <= records_done[0];
  end

  // An event in the cycle of a write of one to its bit leaves the bit set
  assign irq_events = {record_event, |event_error, event_readback_done, event_run_done};

  always_comb begin
    error_next      = error_q | event_error;
    irq_status_next = irq_status_q | irq_events;
    irq_enable_next = irq_enable_q;
    if (write_perform && write_strobe_q[0]) begin
      case (write_address_q)
        ADDRESS_ERROR:      error_next      = (error_q & ~write_data_q[4:0]) | event_error;
        ADDRESS_IRQ_STATUS: irq_status_next = (irq_status_q & ~write_data_q[3:0]) | irq_events;
        ADDRESS_IRQ_ENABLE: irq_enable_next = write_data_q[3:0];
        default:            ;
      endcase
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      // The sequencer sees a clk_cfg reset as an abort held for its length
      command_q        <= 3'b010;
      config_q         <= 8'hF2;
      ratio_q          <= 21'd16;
      record_length_q  <= 11'd1024;
      record_count_q   <= 16'd1;
      error_q          <= '0;
      irq_status_q     <= '0;
      irq_enable_q     <= '0;
    end else begin
      command_q <= '0;
      if (write_perform && !write_rejected) begin
        case (write_address_q)
          ADDRESS_CONTROL: begin
            command_q <= write_data_q[2:0] & {3{write_strobe_q[0]}};
          end
          ADDRESS_CONFIG: begin
            config_q <= config_merged;
          end
          ADDRESS_RATIO: begin
            ratio_q <= ratio_merged[20:0];
          end
          ADDRESS_RECORD_LENGTH: begin
            record_length_q <= record_length_merged[10:0];
          end
          ADDRESS_RECORD_COUNT: begin
            record_count_q <= record_count_merged[15:0];
          end
          default: begin
          end
        endcase
      end
      error_q      <= error_next;
      irq_status_q <= irq_status_next;
      irq_enable_q <= irq_enable_next;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  assign axi_irq = irq_q;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  always_comb begin
    case (read_address_q)
      ADDRESS_ID:            read_value = IDENTIFIER;
      ADDRESS_CONFIG:        read_value = {24'h0, config_q};
      ADDRESS_RATIO:         read_value = {11'h0, ratio_q};
      ADDRESS_RECORD_LENGTH: read_value = {21'h0, record_length_q};
      ADDRESS_RECORD_COUNT:  read_value = {16'h0, record_count_q};
      ADDRESS_STATUS:        read_value = {29'h0, status_armed, status_readback_active, status_run_active};
      ADDRESS_ERROR:         read_value = {27'h0, error_q};
      ADDRESS_IRQ_STATUS:    read_value = {28'h0, irq_status_q};
      ADDRESS_IRQ_ENABLE:    read_value = {28'h0, irq_enable_q};
      ADDRESS_RECORDS_DONE:  read_value = {16'h0, records_done};
      ADDRESS_STREAM_WORDS:  read_value = {6'h0, stream_words};
      default:               read_value = 32'h0;
    endcase
  end

  // The address is registered first and the data a cycle later, so a read
  // that meets a write to the same register returns the value before it.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      read_held_q    <= 1'b0;
      read_address_q <= '0;
    end else begin
      if (arready_q && axi_arvalid) begin
        read_held_q    <= 1'b1;
        read_address_q <= axi_araddr[11:2];
      end else if (read_held_q) begin
        read_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rdata_q   <= '0;
    end else begin
      if (arready_q && axi_arvalid) begin
        arready_q <= 1'b0;
      end else if ((!read_held_q && !rvalid_q) || (rvalid_q && axi_rready)) begin
        arready_q <= 1'b1;
      end

      if (read_held_q) begin
        rvalid_q <= 1'b1;
        rdata_q  <= read_value;
      end else if (rvalid_q && axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign axi_arready = arready_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = RESPONSE_OKAY;

  // ---------------------------------------------------------------------------
  // Outputs to the sequencer
  // ---------------------------------------------------------------------------

  assign command_run_start      = command_q[0];
  assign command_abort          = command_q[1];
  assign command_readback_start = command_q[2];
  assign config_clear_on_start  = config_q[0];
  assign config_stream_enable   = config_q[1];
  assign config_channel_enable  = config_q[7:4];
  assign config_ratio           = ratio_q;
  assign config_record_length   = record_length_q;
  assign config_record_count    = record_count_q;

endmodule
