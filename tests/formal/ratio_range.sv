// -----------------------------------------------------------------------------
// ratio_range.sv: register file holds the ratio at 2^20 or below
// -----------------------------------------------------------------------------

module ratio_range_check (
  input logic        cfg_reset_n,
  input logic [20:0] config_ratio
);

  always_comb begin
    if (cfg_reset_n) begin
      ratio_held : assert (config_ratio <= 21'd1_048_576);
    end
  end

endmodule

bind gadwall_register_file ratio_range_check u_ratio_range_check (.*);

// =============================================================================
// Register file with every input free, from reset
// =============================================================================
module ratio_range (
  input  logic        clk_cfg,
  input  logic        cfg_reset_n,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  input  logic        axi_rready,
  input  logic        status_run_active,
  input  logic        status_readback_active,
  input  logic        status_armed,
  input  logic [15:0] records_done,
  input  logic [25:0] stream_words,
  input  logic        event_run_done,
  input  logic        event_readback_done,
  input  logic [3:0]  event_error,
  output logic [20:0] config_ratio
);

  gadwall_register_file u_register_file (
    .clk_cfg                (clk_cfg),
    .cfg_reset_n            (cfg_reset_n),
    .axi_awaddr             (axi_awaddr),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (),
    .axi_bresp              (),
    .axi_bvalid             (),
    .axi_bready             (axi_bready),
    .axi_araddr             (axi_araddr),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (),
    .axi_rdata              (),
    .axi_rresp              (),
    .axi_rvalid             (),
    .axi_rready             (axi_rready),
    .axi_irq                (),
    .command_run_start      (),
    .command_abort          (),
    .command_readback_start (),
    .config_clear_on_start  (),
    .config_stream_enable   (),
    .config_channel_enable  (),
    .config_ratio           (config_ratio),
    .config_record_length   (),
    .config_record_count    (),
    .status_run_active      (status_run_active),
    .status_readback_active (status_readback_active),
    .status_armed           (status_armed),
    .records_done           (records_done),
    .stream_words           (stream_words),
    .event_run_done         (event_run_done),
    .event_readback_done    (event_readback_done),
    .event_error            (event_error)
  );

  // reset until the first clock edge
  logic first = 1'b1;

  always_ff @(posedge clk_cfg) first <= 1'b0;

  always_comb begin
    if (first) assume (!cfg_reset_n);
  end

endmodule
