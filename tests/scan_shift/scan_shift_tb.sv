// -----------------------------------------------------------------------------
// scan_shift_tb.sv: shift flush of every scan chain of a level
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

`ifdef LEVEL_TOP
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 10;
`endif
  localparam real HALF_PERIOD_NS = 20.0;
  localparam int  MAXIMUM_LENGTH = 400;

  // Pattern segments, in shift cycles. The runs of zeros and ones are longer
  // than any chain, so that every flop, reset synchronizer stages included,
  // holds a zero at once before the ones arrive.
  localparam int HEAD_LENGTH      = 64;
  localparam int SIGNATURE_LENGTH = 32;
  localparam int RUN_LENGTH       = MAXIMUM_LENGTH + 40;
  localparam int ZEROS_START      = HEAD_LENGTH + SIGNATURE_LENGTH;
  localparam int ONES_START       = ZEROS_START + RUN_LENGTH;
  localparam int TAIL_START       = ONES_START + RUN_LENGTH;
  localparam int PATTERN_LENGTH   = TAIL_START + HEAD_LENGTH;
  localparam int SHIFT_CYCLES     = PATTERN_LENGTH + MAXIMUM_LENGTH + 40;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clock = ~clock;

  // Shift mode: all clocks at the shift period in phase, resets high,
  // functional inputs held low.
`ifdef LEVEL_TOP
  gadwall dut (
    .clk_smp        (clock),
    .clk_cfg        (clock),
    .clk_mem        (clock),
    .rst_smp_n      (1'b1),
    .rst_cfg_n      (1'b1),
    .rst_mem_n      (1'b1),
    .smp_ch0_data   (192'h0),
    .smp_ch1_data   (192'h0),
    .smp_ch2_data   (192'h0),
    .smp_ch3_data   (192'h0),
    .smp_ch0_valid  (1'b0),
    .smp_ch1_valid  (1'b0),
    .smp_ch2_valid  (1'b0),
    .smp_ch3_valid  (1'b0),
    .smp_trig_valid (1'b0),
    .smp_trig_lane  (4'h0),
    .mem_data       (),
    .mem_valid      (),
    .mem_ready      (1'b0),
    .rb_in          (272'h0),
    .rb_out         (),
    .axi_awaddr     (12'h0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_wdata      (32'h0),
    .axi_wstrb      (4'h0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_bresp      (),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_araddr     (12'h0),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_rdata      (),
    .axi_rresp      (),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_irq        (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  gadwall_channel dut (
    .clk_smp        (clock),
    .rst_smp_n      (1'b1),
    .smp_data       (192'h0),
    .smp_valid      (1'b0),
    .ctl_valid      (1'b0),
    .ctl_start      (1'b0),
    .ctl_start_lane (4'h0),
    .ctl_end_mask   (16'h0),
    .ctl_stop       (1'b0),
    .ctl_bucket     (10'h0),
    .ctl_stream     (1'b0),
    .ctl_clear      (1'b0),
    .ctl_readback   (1'b0),
    .out_valid      (),
    .out_kind       (),
    .out_data       (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // 0011 head and tail, a signature of the chain's own, then the long runs
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] signature;
    signature = 32'(chain + 1) * 32'h9E37_79B1;
    if (cycle < HEAD_LENGTH)           return cycle % 4 >= 2;
    else if (cycle < ZEROS_START)      return signature[cycle - HEAD_LENGTH];
    else if (cycle < ONES_START)       return 1'b0;
    else if (cycle < TAIL_START)       return 1'b1;
    else                               return cycle % 4 >= 2;
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  // scan_out is sampled and scan_in driven at the falling edge, so the
  // sample of cycle t holds the bit that went in at cycle t - length. When
  // the ones are about to enter, every chain is full of zeros.
  logic [CHAINS-1:0] captured [SHIFT_CYCLES];

  initial begin
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clock);
      captured[cycle] = scan_out;
      if (cycle == ONES_START) check_sync_stages();
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end
    check_chains();
    $finish;
  end

  // ===========================================================================
  // Check
  // ===========================================================================

  // synchronizer stage probes, written by run.sh from the netlist
`include "sync_stages.svh"

  // The length is where the first one after the zero run comes out, with
  // a known zero in each of the MAXIMUM_LENGTH samples before it. Every
  // later sample must then equal the bit that went in length cycles before.
  task automatic check_chains();
    int failures;
    int total;
    failures = 0;
    total    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int unknowns;
      int first_bad;
      length = -1;
      for (int cycle = MAXIMUM_LENGTH; cycle < SHIFT_CYCLES && length < 0; cycle++) begin
        if (captured[cycle][chain] === 1'b1) begin
          logic zeros;
          zeros = 1'b1;
          for (int back = 1; back <= MAXIMUM_LENGTH; back++) begin
            if (captured[cycle - back][chain] !== 1'b0) zeros = 1'b0;
          end
          if (zeros) length = cycle - ONES_START;
        end
      end
      if (length < 1) begin
        $display("CHAIN %0d length - FAIL: the zero-to-one edge never came out", chain);
        failures++;
        continue;
      end
      if (length > MAXIMUM_LENGTH) begin
        $display("CHAIN %0d length %0d FAIL: longer than %0d", chain, length, MAXIMUM_LENGTH);
        failures++;
        continue;
      end

      mismatches = 0;
      unknowns   = 0;
      first_bad  = -1;
      for (int cycle = length; cycle < SHIFT_CYCLES; cycle++) begin
        if (captured[cycle][chain] !== 1'b0 && captured[cycle][chain] !== 1'b1) begin
          unknowns++;
          if (first_bad < 0) first_bad = cycle;
        end else if (captured[cycle][chain] !== pattern(chain, cycle - length)) begin
          mismatches++;
          if (first_bad < 0) first_bad = cycle;
        end
      end
      total += length;
      if (mismatches == 0 && unknowns == 0) begin
        $display("CHAIN %0d length %0d pass", chain, length);
      end else begin
        $display("CHAIN %0d length %0d FAIL: %0d mismatches, %0d unknown, first at cycle %0d",
                 chain, length, mismatches, unknowns, first_bad);
        failures++;
      end
    end
    $display("FLOPS %0d", total);
    if (failures == 0) $display("SCAN_SHIFT PASS");
    else               $display("SCAN_SHIFT FAIL: %0d chains", failures);
  endtask

endmodule
