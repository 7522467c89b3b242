// -----------------------------------------------------------------------------
// four_state_tb.sv: unknown-output check after reset, at the ports
// -----------------------------------------------------------------------------

`timescale 1ns/1fs

module four_state_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real SMP_HALF_NS     = 3.63635;
  localparam real CFG_HALF_NS     = 7.2727;
  localparam real MEM_HALF_NS     = 4.0;
  localparam real RESET_MINIMUM   = 16 * 2 * CFG_HALF_NS;
  localparam int  AXI_TIMEOUT     = 64;
  localparam int  RUN_TIMEOUT     = 4000;
  localparam int  REPORT_LIMIT    = 10;

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL       = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG        = 12'h008;
  localparam logic [11:0] ADDRESS_RATIO         = 12'h00C;
  localparam logic [11:0] ADDRESS_RECORD_LENGTH = 12'h010;
  localparam logic [11:0] ADDRESS_RECORD_COUNT  = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h018;
  localparam logic [11:0] ADDRESS_IRQ_STATUS    = 12'h020;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE    = 12'h024;
  localparam logic [11:0] ADDRESS_STREAM_WORDS  = 12'h02C;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk_smp = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_mem = 1'b0;
  logic         rst_smp_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         rst_mem_n = 1'b1;

  logic [191:0] smp_ch0_data = '0;
  logic [191:0] smp_ch1_data = '0;
  logic [191:0] smp_ch2_data = '0;
  logic [191:0] smp_ch3_data = '0;
  logic         smp_valid = 1'b1;
  logic         smp_trig_valid = 1'b0;
  logic [3:0]   smp_trig_lane = 4'd3;

  logic [127:0] mem_data;
  logic         mem_valid;
  logic         mem_ready = 1'b1;
  logic [271:0] rb_in = '0;
  logic [271:0] rb_out;

  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic         axi_irq;

  logic [47:0]  scan_out;

  gadwall dut (
    .clk_smp        (clk_smp),
    .clk_cfg        (clk_cfg),
    .clk_mem        (clk_mem),
    .rst_smp_n      (rst_smp_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_mem_n      (rst_mem_n),
    .smp_ch0_data   (smp_ch0_data),
    .smp_ch1_data   (smp_ch1_data),
    .smp_ch2_data   (smp_ch2_data),
    .smp_ch3_data   (smp_ch3_data),
    .smp_ch0_valid  (smp_valid),
    .smp_ch1_valid  (smp_valid),
    .smp_ch2_valid  (smp_valid),
    .smp_ch3_valid  (smp_valid),
    .smp_trig_valid (smp_trig_valid),
    .smp_trig_lane  (smp_trig_lane),
    .mem_data       (mem_data),
    .mem_valid      (mem_valid),
    .mem_ready      (mem_ready),
    .rb_in          (rb_in),
    .rb_out         (rb_out),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_irq        (axi_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (48'h0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk_cfg toggles in the same time step as clk_smp, never from it, so that
  // both domains sample before either updates.
  int mem_phase_ps = 1300;

  always #(SMP_HALF_NS) clk_smp = ~clk_smp;
  always #(CFG_HALF_NS) clk_cfg = ~clk_cfg;

  initial begin
    void'($value$plusargs("mem_phase_ps=%d", mem_phase_ps));
    #(mem_phase_ps / 1000.0);
    forever #(MEM_HALF_NS) clk_mem = ~clk_mem;
  end

  // ===========================================================================
  // Reset schedule
  // ===========================================================================

  // Times in picoseconds from plusargs, each reset low from its assert to its
  // release time.
  int  smp_assert_ps  = 20000;
  int  cfg_assert_ps  = 20000;
  int  mem_assert_ps  = 20000;
  int  smp_release_ps = 260000;
  int  cfg_release_ps = 260000;
  int  mem_release_ps = 260000;
  real check_start_ns;
  real all_released_ns;
  logic checking = 1'b0;

  initial begin
    void'($value$plusargs("smp_assert_ps=%d", smp_assert_ps));
    void'($value$plusargs("cfg_assert_ps=%d", cfg_assert_ps));
    void'($value$plusargs("mem_assert_ps=%d", mem_assert_ps));
    void'($value$plusargs("smp_release_ps=%d", smp_release_ps));
    void'($value$plusargs("cfg_release_ps=%d", cfg_release_ps));
    void'($value$plusargs("mem_release_ps=%d", mem_release_ps));

    check_start_ns  = min3(smp_release_ps, cfg_release_ps, mem_release_ps) / 1000.0;
    all_released_ns = max3(smp_release_ps, cfg_release_ps, mem_release_ps) / 1000.0;

    // Every reset must have held its minimum when the first is released
    if (check_start_ns - smp_assert_ps / 1000.0 < RESET_MINIMUM ||
        check_start_ns - cfg_assert_ps / 1000.0 < RESET_MINIMUM ||
        check_start_ns - mem_assert_ps / 1000.0 < RESET_MINIMUM) begin
      $display("FOUR_STATE FAIL: schedule holds a reset shorter than %0.3f ns", RESET_MINIMUM);
      $finish;
    end
  end

  function automatic int min3(input int a, input int b, input int c);
    return (a < b) ? ((a < c) ? a : c) : ((b < c) ? b : c);
  endfunction

  function automatic int max3(input int a, input int b, input int c);
    return (a > b) ? ((a > c) ? a : c) : ((b > c) ? b : c);
  endfunction

  initial begin
    #1;
    fork
      begin #(smp_assert_ps / 1000.0 - 1); rst_smp_n = 1'b0; end
      begin #(cfg_assert_ps / 1000.0 - 1); rst_cfg_n = 1'b0; end
      begin #(mem_assert_ps / 1000.0 - 1); rst_mem_n = 1'b0; end
      begin #(smp_release_ps / 1000.0 - 1); rst_smp_n = 1'b1; end
      begin #(cfg_release_ps / 1000.0 - 1); rst_cfg_n = 1'b1; end
      begin #(mem_release_ps / 1000.0 - 1); rst_mem_n = 1'b1; end
      begin #(check_start_ns - 1); checking = 1'b1; end
    join
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Samples, trigger and read-back bus change at the falling edge of their
  // clock and hold known values throughout.
  int smp_cycle = 0;
  logic trigger_enable = 1'b0;

  always @(negedge clk_smp) begin
    smp_cycle <= smp_cycle + 1;
    for (int lane = 0; lane < 16; lane++) begin
      smp_ch0_data[12*lane +: 12] <= 12'(smp_cycle * 37 + lane * 101);
      smp_ch1_data[12*lane +: 12] <= 12'(smp_cycle * 53 + lane * 67 + 11);
      smp_ch2_data[12*lane +: 12] <= 12'(4095 - smp_cycle * 29 - lane * 83);
      smp_ch3_data[12*lane +: 12] <= 12'(smp_cycle * 71 + lane * 13 + 2000);
    end
    smp_trig_valid <= trigger_enable && (smp_cycle % 40 == 0);
  end

  int mem_cycle = 0;

  always @(negedge clk_mem) begin
    mem_cycle <= mem_cycle + 1;
    mem_ready <= (mem_cycle % 5 != 4);
    for (int part = 0; part < 17; part++) begin
      rb_in[16*part +: 16] <= 16'(mem_cycle * 257 + part * 4099);
    end
  end

  // ===========================================================================
  // Unknown-output check
  // ===========================================================================

  // Outputs are sampled in the middle of each clk_smp and clk_mem cycle, where
  // every registered output has settled.
  int unknown_count = 0;
  int mem_valid_count = 0;

  task automatic check_outputs(input string where);
    if ($isunknown(mem_valid))   report_unknown(where, "mem_valid");
    if ($isunknown(mem_data))    report_unknown(where, "mem_data");
    if ($isunknown(rb_out))      report_unknown(where, "rb_out");
    if ($isunknown(axi_awready)) report_unknown(where, "axi_awready");
    if ($isunknown(axi_wready))  report_unknown(where, "axi_wready");
    if ($isunknown(axi_bresp))   report_unknown(where, "axi_bresp");
    if ($isunknown(axi_bvalid))  report_unknown(where, "axi_bvalid");
    if ($isunknown(axi_arready)) report_unknown(where, "axi_arready");
    if ($isunknown(axi_rdata))   report_unknown(where, "axi_rdata");
    if ($isunknown(axi_rresp))   report_unknown(where, "axi_rresp");
    if ($isunknown(axi_rvalid))  report_unknown(where, "axi_rvalid");
    if ($isunknown(axi_irq))     report_unknown(where, "axi_irq");
    if ($isunknown(scan_out))    report_unknown(where, $sformatf("scan_out bits%s", unknown_bits(scan_out)));
  endtask

  function automatic string unknown_bits(input logic [47:0] value);
    string bits;
    bits = "";
    for (int index = 47; index >= 0; index--) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) bits = {bits, $sformatf(" %0d", index)};
    end
    return bits;
  endfunction

  // The run ends at the report limit, because a design full of unknowns
  // simulates slowly and the verdict is already set.
  task automatic report_unknown(input string where, input string name);
    unknown_count++;
    $display("ERROR %0.3f ns: %s unknown at the %s sample", $realtime, name, where);
    if (unknown_count == REPORT_LIMIT) begin
      $display("checked from %0.3f ns to %0.3f ns, stopped at %0d unknown samples",
               check_start_ns, $realtime, unknown_count);
      $display("FOUR_STATE FAIL");
      $finish;
    end
  endtask

  always @(negedge clk_smp) begin
    if (checking) check_outputs("clk_smp");
  end

  always @(negedge clk_mem) begin
    if (checking) begin
      check_outputs("clk_mem");
      if (mem_valid === 1'b1) mem_valid_count++;
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  // Ready and valid are read at the falling edge, where they hold the values
  // that the next rising edge sees.
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic address_fire;
    logic data_fire;
    logic response_fire;
    int   cycles;
    @(negedge clk_cfg);
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    cycles      = 0;
    while (axi_awvalid || axi_wvalid) begin
      address_fire = axi_awvalid && axi_awready === 1'b1;
      data_fire    = axi_wvalid && axi_wready === 1'b1;
      @(negedge clk_cfg);
      if (address_fire) axi_awvalid = 1'b0;
      if (data_fire)    axi_wvalid  = 1'b0;
      if (++cycles > AXI_TIMEOUT) begin
        fail($sformatf("write of 0x%03h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
    end
    axi_bready = 1'b1;
    cycles     = 0;
    do begin
      response_fire = axi_bvalid === 1'b1;
      if (response_fire && axi_bresp !== 2'b00) begin
        fail($sformatf("write of 0x%03h answered with %b", address, axi_bresp));
      end
      @(negedge clk_cfg);
      if (++cycles > AXI_TIMEOUT) begin
        fail($sformatf("write of 0x%03h has no response", address));
        break;
      end
    end while (!response_fire);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic address_fire;
    logic data_fire;
    int   cycles;
    data = 'x;
    @(negedge clk_cfg);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    cycles      = 0;
    do begin
      address_fire = axi_arready === 1'b1;
      @(negedge clk_cfg);
      if (++cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end while (!address_fire);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    cycles      = 0;
    do begin
      data_fire = axi_rvalid === 1'b1;
      if (data_fire) data = axi_rdata;
      @(negedge clk_cfg);
      if (++cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h has no data", address));
        break;
      end
    end while (!data_fire);
    axi_rready = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [31:0] value;
  int          cycles;

  initial begin
    #1;
    #(all_released_ns);
    repeat (4) @(negedge clk_cfg);

    // identifier and run setup
    axi_read(ADDRESS_ID, value);
    if (value !== 32'h4744_5044) fail($sformatf("ID reads 0x%08h", value));
    axi_write(ADDRESS_IRQ_ENABLE,    32'h0000_0007);
    axi_write(ADDRESS_CONFIG,        32'h0000_00F2);
    axi_write(ADDRESS_RATIO,         32'd16);
    axi_write(ADDRESS_RECORD_LENGTH, 32'd8);
    axi_write(ADDRESS_RECORD_COUNT,  32'd2);

    // run start, with triggers every 40 clk_smp cycles
    trigger_enable = 1'b1;
    axi_write(ADDRESS_CONTROL, 32'h0000_0001);
    cycles = 0;
    while (axi_irq !== 1'b1 && cycles < RUN_TIMEOUT) begin
      @(negedge clk_cfg);
      cycles++;
    end
    trigger_enable = 1'b0;
    if (axi_irq !== 1'b1) fail("the run did not raise axi_irq");

    // run result and interrupt clear
    axi_read(ADDRESS_IRQ_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("IRQ_STATUS reads 0x%08h", value));
    axi_read(ADDRESS_STREAM_WORDS, value);
    if (value !== 32'd12) fail($sformatf("STREAM_WORDS reads %0d, 12 expected", value));
    axi_read(ADDRESS_STATUS, value);
    if (value !== 32'd0) fail($sformatf("STATUS reads 0x%08h", value));
    axi_write(ADDRESS_IRQ_STATUS, 32'h0000_0007);
    repeat (32) @(negedge clk_cfg);
    if (axi_irq !== 1'b0) fail("axi_irq stays high after the clear");
    if (mem_valid_count == 0) fail("no stream word was offered on mem_data");

    // result
    $display("checked from %0.3f ns to %0.3f ns, %0d unknown samples, %0d other errors",
             check_start_ns, $realtime, unknown_count, failures);
    if (unknown_count == 0 && failures == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
