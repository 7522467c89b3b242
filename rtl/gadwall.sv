// -----------------------------------------------------------------------------
// gadwall.sv: Gadwall-PDD four-channel peak-detect decimator
// -----------------------------------------------------------------------------

module gadwall (
  input  logic         clk_smp,
  input  logic         clk_cfg,
  input  logic         clk_mem,
  input  logic         rst_smp_n,
  input  logic         rst_cfg_n,
  input  logic         rst_mem_n,

  input  logic [191:0] smp_ch0_data,
  input  logic [191:0] smp_ch1_data,
  input  logic [191:0] smp_ch2_data,
  input  logic [191:0] smp_ch3_data,
  input  logic         smp_ch0_valid,
  input  logic         smp_ch1_valid,
  input  logic         smp_ch2_valid,
  input  logic         smp_ch3_valid,
  input  logic         smp_trig_valid,
  input  logic [3:0]   smp_trig_lane,

  output logic [127:0] mem_data,
  output logic         mem_valid,
  input  logic         mem_ready,

  input  logic [271:0] rb_in,
  output logic [271:0] rb_out,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         axi_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [47:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  // Flops that launch into another clock's timed paths, or drive ports that
  // may change only on their own edges, are cleared synchronously. The rest
  // are cleared asynchronously from the same synchronizer.
  // verilator lint_off SYNCASYNCNET
  logic smp_reset_n;
  logic cfg_reset_n;
  logic mem_reset_n;
  // verilator lint_on SYNCASYNCNET

  gadwall_reset_sync u_reset_smp (
    .clk          (clk_smp),
    .reset_n      (rst_smp_n),
    .test_mode    (test_mode),
    .reset_sync_n (smp_reset_n)
  );

  gadwall_reset_sync u_reset_cfg (
    .clk          (clk_cfg),
    .reset_n      (rst_cfg_n),
    .test_mode    (test_mode),
    .reset_sync_n (cfg_reset_n)
  );

  gadwall_reset_sync u_reset_mem (
    .clk          (clk_mem),
    .reset_n      (rst_mem_n),
    .test_mode    (test_mode),
    .reset_sync_n (mem_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic        command_run_start;
  logic        command_abort;
  logic        command_readback_start;
  logic        config_clear_on_start;
  logic        config_stream_enable;
  logic [3:0]  config_channel_enable;
  logic [20:0] config_ratio;
  logic [10:0] config_record_length;
  logic [15:0] config_record_count;
  logic        status_run_active;
  logic        status_readback_active;
  logic        status_armed;
  logic [15:0] records_done;
  logic [25:0] stream_words;
  logic        event_run_done;
  logic        event_readback_done;
  logic [4:0]  event_error;
  logic        command_ready;

  gadwall_register_file u_register_file (
    .clk_cfg                (clk_cfg),
    .cfg_reset_n            (cfg_reset_n),
    .axi_awaddr             (axi_awaddr),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_bresp              (axi_bresp),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_araddr             (axi_araddr),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_irq                (axi_irq),
    .command_run_start      (command_run_start),
    .command_abort          (command_abort),
    .command_readback_start (command_readback_start),
    .config_clear_on_start  (config_clear_on_start),
    .config_stream_enable   (config_stream_enable),
    .config_channel_enable  (config_channel_enable),
    .config_ratio           (config_ratio),
    .config_record_length   (config_record_length),
    .config_record_count    (config_record_count),
    .status_run_active      (status_run_active),
    .status_readback_active (status_readback_active),
    .status_armed           (status_armed),
    .records_done           (records_done),
    .stream_words           (stream_words),
    .event_run_done         (event_run_done),
    .event_readback_done    (event_readback_done),
    .event_error            (event_error),
    .command_ready          (command_ready)
  );

  // ---------------------------------------------------------------------------
  // Record sequencer
  // ---------------------------------------------------------------------------

  logic        ctl_valid;
  logic        ctl_start;
  logic [3:0]  ctl_start_lane;
  logic [15:0] ctl_end_mask;
  logic        ctl_stop;
  logic [9:0]  ctl_bucket;
  logic        ctl_stream;
  logic        ctl_clear;
  logic        ctl_readback;
  logic [3:0]  packer_channel_enable;
  logic        packer_clear_count;
  logic        packer_begin;
  logic        packer_active;
  logic        packer_pad;
  logic        packer_stream_stopped;
  logic        packer_overflow;
  logic        fifo_flush_busy;
  logic [8:0]  fifo_free_words;
  logic [3:0]  channel_gate_enable;
  logic        packer_gate_enable;

  gadwall_record_sequencer u_record_sequencer (
    .clk_smp                (clk_smp),
    .smp_reset_n            (smp_reset_n),
    .sample_valid           ({smp_ch3_valid, smp_ch2_valid, smp_ch1_valid, smp_ch0_valid}),
    .trigger_valid          (smp_trig_valid),
    .trigger_lane           (smp_trig_lane),
    .command_run_start      (command_run_start),
    .command_abort          (command_abort),
    .command_readback_start (command_readback_start),
    .config_clear_on_start  (config_clear_on_start),
    .config_stream_enable   (config_stream_enable),
    .config_channel_enable  (config_channel_enable),
    .config_ratio           (config_ratio),
    .config_record_length   (config_record_length),
    .config_record_count    (config_record_count),
    .status_run_active      (status_run_active),
    .status_readback_active (status_readback_active),
    .status_armed           (status_armed),
    .records_done           (records_done),
    .event_run_done         (event_run_done),
    .event_readback_done    (event_readback_done),
    .event_error            (event_error),
    .ctl_valid              (ctl_valid),
    .ctl_start              (ctl_start),
    .ctl_start_lane         (ctl_start_lane),
    .ctl_end_mask           (ctl_end_mask),
    .ctl_stop               (ctl_stop),
    .ctl_bucket             (ctl_bucket),
    .ctl_stream             (ctl_stream),
    .ctl_clear              (ctl_clear),
    .ctl_readback           (ctl_readback),
    .packer_channel_enable  (packer_channel_enable),
    .packer_clear_count     (packer_clear_count),
    .packer_begin           (packer_begin),
    .packer_active          (packer_active),
    .packer_pad             (packer_pad),
    .packer_stream_stopped  (packer_stream_stopped),
    .packer_overflow        (packer_overflow),
    .fifo_flush_busy        (fifo_flush_busy),
    .fifo_free_words        (fifo_free_words),
    .channel_gate_enable    (channel_gate_enable),
    .packer_gate_enable     (packer_gate_enable),
    .command_ready          (command_ready)
  );

  // ---------------------------------------------------------------------------
  // Regional clock gates
  // ---------------------------------------------------------------------------

  logic [3:0] clk_channel;
  logic       clk_packer;

  gadwall_clock_gate u_gate_channel0 (
    .clk         (clk_smp),
    .enable      (channel_gate_enable[0]),
    .test_enable (test_mode),
    .gated_clock (clk_channel[0])
  );

  gadwall_clock_gate u_gate_channel1 (
    .clk         (clk_smp),
    .enable      (channel_gate_enable[1]),
    .test_enable (test_mode),
    .gated_clock (clk_channel[1])
  );

  gadwall_clock_gate u_gate_channel2 (
    .clk         (clk_smp),
    .enable      (channel_gate_enable[2]),
    .test_enable (test_mode),
    .gated_clock (clk_channel[2])
  );

  gadwall_clock_gate u_gate_channel3 (
    .clk         (clk_smp),
    .enable      (channel_gate_enable[3]),
    .test_enable (test_mode),
    .gated_clock (clk_channel[3])
  );

  gadwall_clock_gate u_gate_packer (
    .clk         (clk_smp),
    .enable      (packer_gate_enable),
    .test_enable (test_mode),
    .gated_clock (clk_packer)
  );

  // ---------------------------------------------------------------------------
  // Channel partitions
  // ---------------------------------------------------------------------------

  logic [3:0]       channel_out_valid;
  logic [3:0]       channel_out_kind;
  logic [3:0][31:0] channel_out_data;

  gadwall_channel u_channel0 (
    .clk_smp        (clk_channel[0]),
    .rst_smp_n      (smp_reset_n),
    .smp_data       (smp_ch0_data),
    .smp_valid      (smp_ch0_valid),
    .ctl_valid      (ctl_valid),
    .ctl_start      (ctl_start),
    .ctl_start_lane (ctl_start_lane),
    .ctl_end_mask   (ctl_end_mask),
    .ctl_stop       (ctl_stop),
    .ctl_bucket     (ctl_bucket),
    .ctl_stream     (ctl_stream),
    .ctl_clear      (ctl_clear),
    .ctl_readback   (ctl_readback),
    .out_valid      (channel_out_valid[0]),
    .out_kind       (channel_out_kind[0]),
    .out_data       (channel_out_data[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:0]),
    .scan_out       (scan_out[9:0])
  );

  gadwall_channel u_channel1 (
    .clk_smp        (clk_channel[1]),
    .rst_smp_n      (smp_reset_n),
    .smp_data       (smp_ch1_data),
    .smp_valid      (smp_ch1_valid),
    .ctl_valid      (ctl_valid),
    .ctl_start      (ctl_start),
    .ctl_start_lane (ctl_start_lane),
    .ctl_end_mask   (ctl_end_mask),
    .ctl_stop       (ctl_stop),
    .ctl_bucket     (ctl_bucket),
    .ctl_stream     (ctl_stream),
    .ctl_clear      (ctl_clear),
    .ctl_readback   (ctl_readback),
    .out_valid      (channel_out_valid[1]),
    .out_kind       (channel_out_kind[1]),
    .out_data       (channel_out_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:10]),
    .scan_out       (scan_out[19:10])
  );

  gadwall_channel u_channel2 (
    .clk_smp        (clk_channel[2]),
    .rst_smp_n      (smp_reset_n),
    .smp_data       (smp_ch2_data),
    .smp_valid      (smp_ch2_valid),
    .ctl_valid      (ctl_valid),
    .ctl_start      (ctl_start),
    .ctl_start_lane (ctl_start_lane),
    .ctl_end_mask   (ctl_end_mask),
    .ctl_stop       (ctl_stop),
    .ctl_bucket     (ctl_bucket),
    .ctl_stream     (ctl_stream),
    .ctl_clear      (ctl_clear),
    .ctl_readback   (ctl_readback),
    .out_valid      (channel_out_valid[2]),
    .out_kind       (channel_out_kind[2]),
    .out_data       (channel_out_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[29:20]),
    .scan_out       (scan_out[29:20])
  );

  gadwall_channel u_channel3 (
    .clk_smp        (clk_channel[3]),
    .rst_smp_n      (smp_reset_n),
    .smp_data       (smp_ch3_data),
    .smp_valid      (smp_ch3_valid),
    .ctl_valid      (ctl_valid),
    .ctl_start      (ctl_start),
    .ctl_start_lane (ctl_start_lane),
    .ctl_end_mask   (ctl_end_mask),
    .ctl_stop       (ctl_stop),
    .ctl_bucket     (ctl_bucket),
    .ctl_stream     (ctl_stream),
    .ctl_clear      (ctl_clear),
    .ctl_readback   (ctl_readback),
    .out_valid      (channel_out_valid[3]),
    .out_kind       (channel_out_kind[3]),
    .out_data       (channel_out_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:30]),
    .scan_out       (scan_out[39:30])
  );

  assign scan_out[47:40] = '0;

  // ---------------------------------------------------------------------------
  // Packer and stream FIFO
  // ---------------------------------------------------------------------------

  logic         write_valid;
  logic [127:0] write_data;
  logic         write_accept;

  gadwall_packer u_packer (
    .clk_packer     (clk_packer),
    .smp_reset_n    (smp_reset_n),
    .channel_valid  (channel_out_valid),
    .channel_kind   (channel_out_kind),
    .channel_data   (channel_out_data),
    .channel_enable (packer_channel_enable),
    .clear_count    (packer_clear_count),
    .begin_pulse    (packer_begin),
    .active         (packer_active),
    .pad_request    (packer_pad),
    .stream_stopped (packer_stream_stopped),
    .overflow_event (packer_overflow),
    .stream_words   (stream_words),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_accept   (write_accept),
    .flush_busy     (fifo_flush_busy)
  );

  gadwall_stream_fifo u_stream_fifo (
    .clk_smp      (clk_smp),
    .clk_write    (clk_packer),
    .smp_reset_n  (smp_reset_n),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_accept (write_accept),
    .flush_busy   (fifo_flush_busy),
    .free_words   (fifo_free_words),
    .clk_mem      (clk_mem),
    .mem_reset_n  (mem_reset_n),
    .mem_data     (mem_data),
    .mem_valid    (mem_valid),
    .mem_ready    (mem_ready)
  );

  // ---------------------------------------------------------------------------
  // Read-back pass-through
  // ---------------------------------------------------------------------------

  gadwall_readback_pipe u_readback_pipe (
    .clk_mem     (clk_mem),
    .mem_reset_n (mem_reset_n),
    .rb_in       (rb_in),
    .rb_out      (rb_out)
  );

endmodule
