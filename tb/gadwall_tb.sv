// -----------------------------------------------------------------------------
// gadwall_tb.sv: self-checking testbench of the Gadwall-PDD block
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Case folder, relative to the folder that the bench runs in
`ifndef GADWALL_CASES
`define GADWALL_CASES "tests/cases"
`endif

module gadwall_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  SCRIPT_DEPTH   = 32768;
  localparam int  STIMULUS_DEPTH = 32768;
  localparam int  WORD_DEPTH     = 32768;
  localparam int  ITEM_DEPTH     = 4096;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  AXI_TIMEOUT    = 64;
  localparam real DRIVE_NS       = 1.0;
  localparam real MEM_PERIOD_NS  = 8.0;

  // script operations
  localparam int OP_END          = 0;
  localparam int OP_WRITE        = 1;
  localparam int OP_READ         = 2;
  localparam int OP_WAIT_REG     = 3;
  localparam int OP_STIMULUS     = 4;
  localparam int OP_WAIT_CLOCK   = 5;
  localparam int OP_EXPECT       = 6;
  localparam int OP_DRAIN        = 7;
  localparam int OP_READY        = 8;
  localparam int OP_RESET        = 9;
  localparam int OP_WAIT_RESETS  = 10;
  localparam int OP_IDLE_MODE    = 11;
  localparam int OP_WAIT_SMP     = 12;
  localparam int OP_READ_COMPARE = 13;
  localparam int OP_CHECK_IRQ    = 14;
  localparam int OP_WAIT_IRQ     = 15;
  localparam int OP_FIGURE       = 16;
  localparam int OP_THROUGHPUT   = 17;
  localparam int OP_WRITE_READ   = 18;
  localparam int OP_OUTSTANDING  = 19;
  localparam int OP_RESET_ACCESS = 20;
  localparam int OP_MARK         = 21;
  localparam int OP_CHECK_MARK   = 22;
  localparam int OP_CHECK_QUIET  = 23;
  localparam int OP_WAIT_NS      = 24;
  localparam int OP_WINDOW_END   = 25;
  localparam int OP_WATCHDOG     = 26;
  localparam int OP_NOTE         = 27;
  localparam int OP_WAIT_WORDS   = 28;
  localparam int OP_RECORD_EDGE  = 29;
  localparam int OP_TIMED_WRITE  = 30;
  localparam int OP_RESET_HELD   = 31;
  localparam int OP_RESET_WAIT   = 32;
  localparam int OP_RESET_CMD    = 33;

  // expectation modes
  localparam int EXPECT_EXACT  = 0;
  localparam int EXPECT_PADDED = 1;
  localparam int EXPECT_PREFIX = 2;
  localparam int EXPECT_EITHER = 3;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic           clk_smp = 1'b0;
  logic           clk_cfg = 1'b0;
  logic           clk_mem = 1'b0;
  logic           rst_smp_n = 1'b0;
  logic           rst_cfg_n = 1'b0;
  logic           rst_mem_n = 1'b0;

  logic [191:0]   smp_data [4];
  logic [3:0]     smp_valid = 4'h0;
  logic           smp_trig_valid = 1'b0;
  logic [3:0]     smp_trig_lane = 4'h0;

  logic [127:0]   mem_data;
  logic           mem_valid;
  logic           mem_ready = 1'b0;
  logic [271:0]   rb_in = '0;
  logic [271:0]   rb_out;

  logic [11:0]    axi_awaddr = '0;
  logic           axi_awvalid = 1'b0;
  logic           axi_awready;
  logic [31:0]    axi_wdata = '0;
  logic [3:0]     axi_wstrb = '0;
  logic           axi_wvalid = 1'b0;
  logic           axi_wready;
  logic [1:0]     axi_bresp;
  logic           axi_bvalid;
  logic           axi_bready = 1'b0;
  logic [11:0]    axi_araddr = '0;
  logic           axi_arvalid = 1'b0;
  logic           axi_arready;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;
  logic           axi_rvalid;
  logic           axi_rready = 1'b0;
  logic           axi_irq;
  logic [47:0]    scan_out;

  gadwall dut (
    .clk_smp        (clk_smp),
    .clk_cfg        (clk_cfg),
    .clk_mem        (clk_mem),
    .rst_smp_n      (rst_smp_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_mem_n      (rst_mem_n),
    .smp_ch0_data   (smp_data[0]),
    .smp_ch1_data   (smp_data[1]),
    .smp_ch2_data   (smp_data[2]),
    .smp_ch3_data   (smp_data[3]),
    .smp_ch0_valid  (smp_valid[0]),
    .smp_ch1_valid  (smp_valid[1]),
    .smp_ch2_valid  (smp_valid[2]),
    .smp_ch3_valid  (smp_valid[3]),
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
    .scan_in        (48'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run options and case files
  // ===========================================================================

  string       test_name;
  int unsigned seed;
  real         period_ns;
  int unsigned mem_phase_ps;

  logic [159:0] script   [SCRIPT_DEPTH];
  logic [799:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] words    [WORD_DEPTH];
  realtime      arrival  [WORD_DEPTH];

  int  errors = 0;
  int  step_index = 0;
  bit  checks_on = 1'b0;
  real watchdog_ns = 2.0e7;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, script line %0d: %s", $realtime, step_index, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic load(input string kind, output bit ok);
    string path;
    int    handle;
    path = $sformatf("%0s/%0s/%0s.hex", `GADWALL_CASES, test_name, kind);
    handle = $fopen(path, "r");
    ok = handle != 0;
    if (!ok) begin
      fail($sformatf("cannot open %0s", path));
      return;
    end
    $fclose(handle);
    case (kind)
      "script":   $readmemh(path, script);
      "stimulus": $readmemh(path, stimulus);
      default:    $readmemh(path, words);
    endcase
  endtask

  // ===========================================================================
  // Random sources
  // ===========================================================================

  // Own generators so that the run does not depend on the simulator's $urandom.
  logic [63:0] sample_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] ready_state  = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] bus_state    = 64'h8CB9_2BA7_2F3D_8DD7;

  function automatic logic [63:0] step(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [11:0] sample_hash(input logic [31:0] hash_seed, input logic [31:0] index,
                                              input logic [31:0] slot);
    logic [31:0] x;
    x = hash_seed ^ (index * 32'h9E37_79B1) ^ (slot * 32'h85EB_CA77);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[11:0];
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  realtime last_smp_edge = 0;
  realtime last_cfg_edge = 0;
  realtime last_mem_edge = 0;
  longint  smp_cycles = 0;
  longint  mem_cycles = 0;
  longint  cfg_cycles = 0;

  // clk_cfg toggles on every rising edge of clk_smp, so their rising edges coincide.
  task automatic run_sample_clock();
    real half;
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk_smp = 1'b1;
      clk_cfg = ~clk_cfg;
      #(half);
      clk_smp = 1'b0;
    end
  endtask

  task automatic run_memory_clock();
    #(mem_phase_ps / 1000.0);
    forever begin
      clk_mem = 1'b1;
      #(MEM_PERIOD_NS / 2.0);
      clk_mem = 1'b0;
      #(MEM_PERIOD_NS / 2.0);
    end
  endtask

  always @(posedge clk_smp) begin
    last_smp_edge = $realtime;
    smp_cycles++;
  end

  always @(posedge clk_cfg) begin
    last_cfg_edge = $realtime;
    cfg_cycles++;
  end

  always @(posedge clk_mem) begin
    last_mem_edge = $realtime;
    mem_cycles++;
  end

  // ===========================================================================
  // Sample driver
  // ===========================================================================

  bit          stim_active = 1'b0;
  int          stim_line = 0;
  int          stim_stop = 0;
  int          stim_repeat = 0;
  int          stim_index = 0;
  int          idle_mode = 1;

  task automatic drive_line();
    logic [799:0] line;
    line = stimulus[stim_line];
    if (line[777]) begin
      for (int channel = 0; channel < 4; channel++) begin
        for (int lane = 0; lane < 16; lane++) begin
          smp_data[channel][12*lane +: 12] = sample_hash(line[31:0], line[63:32] + stim_repeat, 16*channel + lane)
                                             & line[75:64] | line[87:76];
        end
      end
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        smp_data[channel] = line[192*channel +: 192];
      end
    end
    smp_valid = line[771:768];
    smp_trig_valid = line[772];
    smp_trig_lane = line[776:773];
    stim_index++;
    stim_repeat++;
    if (stim_repeat > int'(line[799:784])) begin
      stim_repeat = 0;
      stim_line++;
      if (stim_line >= stim_stop) stim_active = 1'b0;
    end
  endtask

  // Idle samples carry full-scale values on random lanes, so that a leak into
  // the envelope or the stream cannot hide behind the case data.
  task automatic drive_idle();
    logic [63:0] random;
    for (int channel = 0; channel < 4; channel++) begin
      for (int part = 0; part < 3; part++) begin
        smp_data[channel][64*part +: 64] = step(sample_state);
      end
      random = step(sample_state);
      smp_data[channel][12*random[3:0] +: 12] = 12'hFFF;
      smp_data[channel][12*random[7:4] +: 12] = 12'h000;
    end
    random = step(sample_state);
    if (idle_mode == 0) begin
      smp_valid = random[11:8];
      smp_trig_valid = random[12];
      smp_trig_lane = random[19:16];
    end else begin
      smp_valid = (random[15:8] < 8'd26) ? 4'h0 : 4'hF;
      smp_trig_valid = 1'b0;
      smp_trig_lane = random[19:16];
    end
  endtask

  always @(posedge clk_smp) begin
    #(DRIVE_NS);
    if (stim_active) drive_line();
    else drive_idle();
  end

  // ===========================================================================
  // Memory writer and read-back bus
  // ===========================================================================

  int          ready_mode = 0;
  int unsigned ready_chance = 256;
  int unsigned gap_chance = 0;
  int unsigned gap_length = 0;
  int unsigned gap_left = 0;
  int unsigned ready_count = 0;

  always @(posedge clk_mem) begin
    logic [63:0] random;
    #(DRIVE_NS);
    random = step(ready_state);
    case (ready_mode)
      0: mem_ready = 1'b1;
      2: mem_ready = 1'b0;
      4: begin
        ready_count++;
        mem_ready = ready_count % ready_chance < gap_chance;
      end
      default: begin
        if (gap_left > 0) begin
          gap_left--;
          mem_ready = 1'b0;
        end else if (ready_mode == 3 && random[47:32] < gap_chance[15:0]) begin
          gap_left = 1 + {16'd0, random[63:48]} % gap_length;
          mem_ready = 1'b0;
        end else begin
          mem_ready = {1'b0, random[7:0]} < ready_chance[8:0];
        end
      end
    endcase
    for (int part = 0; part < 4; part++) rb_in[64*part +: 64] = step(bus_state);
    random = step(bus_state);
    rb_in[271:256] = random[15:0];
  end

  // ===========================================================================
  // Stream scoreboard
  // ===========================================================================

  int      item_first [ITEM_DEPTH];
  int      item_count [ITEM_DEPTH];
  int      item_mode  [ITEM_DEPTH];
  int      item_seen  [ITEM_DEPTH];
  int      item_head = 0;
  int      item_tail = 0;
  int      received = 0;
  int      closed_count = 0;
  int      mark_count = 0;
  realtime last_offer = 0;

  function automatic bit padded_match(input logic [127:0] word, input logic [127:0] expected);
    logic [127:0] mask;
    for (int bits = 0; bits < 128; bits++) begin
      mask = (128'd1 << bits) - 128'd1;
      if (word == (expected & mask)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // An item of mode EXPECT_EITHER holds two words for each word it expects,
  // and each 32-bit bucket of the word may match the same bucket of either.
  function automatic bit either_match(input logic [127:0] word, input logic [127:0] first,
                                      input logic [127:0] second);
    for (int bucket = 0; bucket < 4; bucket++) begin
      if (word[32*bucket +: 32] !== first[32*bucket +: 32] && word[32*bucket +: 32] !== second[32*bucket +: 32])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic close_item();
    closed_count = item_seen[item_head];
    item_head++;
  endtask

  task automatic receive(input logic [127:0] word);
    int index;
    received++;
    if (item_head == item_tail) begin
      fail($sformatf("unexpected word %032h on mem_data", word));
      return;
    end
    if (item_mode[item_head] == EXPECT_EITHER) begin
      index = item_first[item_head] + 2 * item_seen[item_head];
      item_seen[item_head]++;
      if (!either_match(word, words[index], words[index + 1]))
        fail($sformatf("word %0d of item %0d: got %032h, expected %032h or %032h bucket by bucket",
                       item_seen[item_head] - 1, item_head, word, words[index], words[index + 1]));
      if (item_seen[item_head] == item_count[item_head]) close_item();
      return;
    end
    index = item_first[item_head] + item_seen[item_head];
    arrival[index] = $realtime;
    item_seen[item_head]++;
    if (word !== words[index]) begin
      if (item_mode[item_head] == EXPECT_PADDED && padded_match(word, words[index])) begin
        close_item();
        return;
      end
      fail($sformatf("word %0d of item %0d: got %032h, expected %032h", item_seen[item_head] - 1,
                     item_head, word, words[index]));
    end
    if (item_seen[item_head] == item_count[item_head]) close_item();
  endtask

  // ===========================================================================
  // Memory port and read-back checks
  // ===========================================================================

  bit           offer_pending = 1'b0;
  logic [127:0] offer_data;
  int           mem_low_age = 0;
  bit           mem_fell = 1'b0;
  logic [271:0] rb_history [2];

  // mem_low_age counts clk_mem edges since rst_mem_n was last low at an edge;
  // mem_fell marks an assertion since the previous edge.
  always @(negedge rst_mem_n) mem_fell = 1'b1;

  always @(posedge clk_mem) begin
    if (checks_on) begin

      // transfer
      if (mem_valid && mem_ready) receive(mem_data);
      if (mem_valid) last_offer = $realtime;

      // rb_out is low while rst_mem_n is, mem_valid from the first edge in reset
      if (!rst_mem_n && rb_out !== '0) fail("rb_out not zero during rst_mem_n");
      if (mem_low_age == 0) begin
        if (mem_valid) fail("mem_valid high during rst_mem_n");
        if (rb_out !== '0) fail("rb_out not zero during rst_mem_n");
      end else begin

        // offered word held until taken
        if (offer_pending) begin
          if (!mem_valid) fail("mem_valid fell before the word was taken");
          else if (mem_data !== offer_data) fail("mem_data changed before the word was taken");
        end

        // read-back pass-through
        if (mem_fell || mem_low_age < 6) begin
          if (rb_out !== '0 && rb_out !== rb_history[1]) fail("rb_out wrong around rst_mem_n");
        end else if (rb_out !== rb_history[1]) begin
          fail($sformatf("rb_out %068h, expected %068h", rb_out, rb_history[1]));
        end
      end
    end

    offer_pending = mem_valid && !mem_ready;
    offer_data = mem_data;
    rb_history[1] = rb_history[0];
    rb_history[0] = rb_in;
    mem_fell = 1'b0;
    if (!rst_mem_n) mem_low_age = 0;
    else if (mem_low_age < 1000) mem_low_age++;
  end

  // ===========================================================================
  // Output edges
  // ===========================================================================

  always @(mem_valid or mem_data) begin
    if (checks_on && $realtime != last_mem_edge) fail("mem_valid or mem_data changed between clk_mem edges");
  end

  // Every one of these outputs resets to zero. Between clk_cfg edges they may
  // only fall, and only in the time step in which rst_cfg_n is asserted. The
  // outputs are judged whole 1 ps later, because a netlist without delays
  // can clear the bits of one output in different delta cycles.
  logic [41:0] axi_outputs;
  logic [41:0] axi_outputs_last = '0;
  realtime     cfg_fall_time = -1.0;

  assign axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
                        axi_rresp, axi_irq};

  always @(axi_outputs) begin
    if (checks_on && $realtime != last_cfg_edge) begin
      if ($realtime != cfg_fall_time) fail("an AXI output or axi_irq changed between clk_cfg edges");
      else if ((axi_outputs & ~axi_outputs_last) !== '0) fail("an AXI output or axi_irq rose at rst_cfg_n");
    end
    axi_outputs_last = axi_outputs;
  end

  always @(negedge rst_cfg_n) begin
    cfg_fall_time = $realtime;
    if (checks_on) begin
      #(0.001);
      if (axi_outputs !== '0)
        fail($sformatf("AXI outputs %011h not at their reset values at rst_cfg_n", axi_outputs));
    end
  end

  // ===========================================================================
  // AXI protocol checks
  // ===========================================================================

  bit          aw_held = 1'b0;
  bit          w_held = 1'b0;
  bit          ar_held = 1'b0;
  bit          b_pending = 1'b0;
  logic [1:0]  b_last;
  bit          r_pending = 1'b0;
  logic [33:0] r_last;
  int          cfg_low_age = 0;
  bit          cfg_fell = 1'b0;
  bit          bvalid_before = 1'b0;
  logic [1:0]  bresp_before = 2'b00;
  bit          rvalid_before = 1'b0;
  logic [33:0] read_before = '0;

  always @(negedge rst_cfg_n) cfg_fell = 1'b1;

  always @(posedge clk_cfg) begin
    if (checks_on) begin
      if (cfg_low_age == 0 || cfg_fell || !rst_cfg_n) begin
        if (cfg_low_age == 0) begin
          if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
            fail("AXI ready or valid output high during rst_cfg_n");
          if (axi_irq) fail("axi_irq high during rst_cfg_n");
          if (axi_bresp !== 2'b00 || {axi_rresp, axi_rdata} !== '0)
            fail("axi_bresp or axi_rdata not zero during rst_cfg_n");
        end
        aw_held = 1'b0;
        w_held = 1'b0;
        ar_held = 1'b0;
        b_pending = 1'b0;
        r_pending = 1'b0;
      end else begin

        // response channels
        if (b_pending && (!axi_bvalid || axi_bresp !== b_last)) fail("write response withdrawn or changed");
        if (r_pending && (!axi_rvalid || {axi_rresp, axi_rdata} !== r_last)) fail("read data withdrawn or changed");
        if (axi_bvalid && !(aw_held && w_held)) fail("axi_bvalid without a write");
        if (axi_rvalid && !ar_held) fail("axi_rvalid without a read");
        if (axi_rvalid && axi_rresp !== 2'b00) fail("axi_rresp not OKAY");
        if (axi_bvalid && axi_bresp[0]) fail("axi_bresp neither OKAY nor SLVERR");
        if (ar_held && axi_arready) fail("axi_arready high while a read is outstanding");

        // responses change only as they are presented
        if (axi_bresp !== bresp_before && !(axi_bvalid && !bvalid_before))
          fail("axi_bresp changed without a new write response");
        if ({axi_rresp, axi_rdata} !== read_before && !(axi_rvalid && !rvalid_before))
          fail("axi_rdata changed without new read data");

        // handshakes
        if (axi_bvalid && axi_bready) begin
          aw_held = 1'b0;
          w_held = 1'b0;
        end
        if (axi_awvalid && axi_awready) begin
          if (aw_held) fail("write address accepted while a write is outstanding");
          aw_held = 1'b1;
        end
        if (axi_wvalid && axi_wready) begin
          if (w_held) fail("write data accepted while a write is outstanding");
          w_held = 1'b1;
        end
        if (axi_rvalid && axi_rready) ar_held = 1'b0;
        if (axi_arvalid && axi_arready) ar_held = 1'b1;
        b_pending = axi_bvalid && !axi_bready;
        b_last = axi_bresp;
        r_pending = axi_rvalid && !axi_rready;
        r_last = {axi_rresp, axi_rdata};
      end
    end
    bvalid_before = axi_bvalid;
    bresp_before = axi_bresp;
    rvalid_before = axi_rvalid;
    read_before = {axi_rresp, axi_rdata};
    cfg_fell = 1'b0;
    if (!rst_cfg_n) cfg_low_age = 0;
    else if (cfg_low_age < 1000) cfg_low_age++;
  end

  // ===========================================================================
  // AXI master
  // ===========================================================================

  // Every channel task starts right after a clk_cfg edge and drives DRIVE_NS later.
  task automatic axi_address_write(input logic [11:0] address, input int delay, output int waited);
    repeat (delay) @(posedge clk_cfg);
    #(DRIVE_NS);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) break;
      if (axi_awready) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("write address not accepted");
        break;
      end
    end
    #(DRIVE_NS);
    axi_awvalid = 1'b0;
  endtask

  task automatic axi_data_write(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                                output int waited);
    repeat (delay) @(posedge clk_cfg);
    #(DRIVE_NS);
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) break;
      if (axi_wready) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("write data not accepted");
        break;
      end
    end
    #(DRIVE_NS);
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_response(input int hold, output logic [1:0] response);
    int waited;
    waited = 0;
    response = 2'bxx;
    #(DRIVE_NS);
    forever begin
      axi_bready = hold == 0;
      @(posedge clk_cfg);
      if (!rst_cfg_n) break;
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
      if (axi_bvalid && hold > 0) hold--;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("no write response");
        break;
      end
      #(DRIVE_NS);
    end
    #(DRIVE_NS);
    axi_bready = 1'b0;
  endtask

  task automatic axi_address_read(input logic [11:0] address, input int delay, output int waited);
    repeat (delay) @(posedge clk_cfg);
    #(DRIVE_NS);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) break;
      if (axi_arready) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("read address not accepted");
        break;
      end
    end
    #(DRIVE_NS);
    axi_arvalid = 1'b0;
  endtask

  task automatic axi_data_read(input int hold, output logic [31:0] data);
    int waited;
    waited = 0;
    data = 'x;
    #(DRIVE_NS);
    forever begin
      axi_rready = hold == 0;
      @(posedge clk_cfg);
      if (!rst_cfg_n) break;
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        break;
      end
      if (axi_rvalid && hold > 0) hold--;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("no read data");
        break;
      end
      #(DRIVE_NS);
    end
    #(DRIVE_NS);
    axi_rready = 1'b0;
  endtask

  // variant 0 presents AW and W together, 1 AW first, 2 W first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int variant, output logic [1:0] response);
    int aw_waited;
    int w_waited;
    bit aw_done;
    bit w_done;
    @(posedge clk_cfg);
    aw_done = 1'b0;
    w_done = 1'b0;
    fork
      begin
        if (variant == 2) wait (w_done);
        axi_address_write(address, variant == 2 ? 2 : 0, aw_waited);
        aw_done = 1'b1;
      end
      begin
        if (variant == 1) wait (aw_done);
        axi_data_write(data, strobe, variant == 1 ? 2 : 0, w_waited);
        w_done = 1'b1;
      end
      axi_response(0, response);
    join
    if (variant == 1 && aw_waited > 3) fail("write address not accepted ahead of its data");
    if (variant == 2 && w_waited > 3) fail("write data not accepted ahead of its address");
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_cfg);
    fork
      axi_address_read(address, 0, waited);
      axi_data_read(0, data);
    join
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  int resets_active = 0;

  // align 1 counts the delay from the next rising edge of the reset's own
  // clock, and 2 from the first clk_mem edge that finds a word offered on
  // mem_data (then from the next edge of the own clock).
  task automatic pulse_reset(input int which, input real delay_ns, input real length_ns, input int align = 0);
    resets_active++;
    fork
      begin
        if (align == 2) begin
          do @(posedge clk_mem); while (!mem_valid);
        end
        if (align == 1 || (align == 2 && which != 2)) begin
          case (which)
            0: @(posedge clk_smp);
            1: @(posedge clk_cfg);
            default: @(posedge clk_mem);
          endcase
        end
        #(delay_ns);
        case (which)
          0: rst_smp_n = 1'b0;
          1: rst_cfg_n = 1'b0;
          default: rst_mem_n = 1'b0;
        endcase
        #(length_ns);
        case (which)
          0: rst_smp_n = 1'b1;
          1: rst_cfg_n = 1'b1;
          default: rst_mem_n = 1'b1;
        endcase
        resets_active--;
      end
    join_none
  endtask

  // rst_cfg_n of 16 clk_cfg cycles, then a write and a read in the first cycle after it
  task automatic reset_access(input logic [11:0] address, input logic [31:0] data,
                              input logic [11:0] read_address, input logic [31:0] expected);
    int         aw_waited;
    int         w_waited;
    int         ar_waited;
    logic [1:0] response;
    logic [31:0] value;
    @(posedge clk_cfg);
    #(5.0);
    rst_cfg_n = 1'b0;
    repeat (16) @(posedge clk_cfg);
    #(5.0);
    rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    fork
      axi_address_write(address, 0, aw_waited);
      axi_data_write(data, 4'hF, 0, w_waited);
      axi_response(0, response);
      axi_address_read(read_address, 0, ar_waited);
      axi_data_read(0, value);
    join
    if (aw_waited > 3 || w_waited > 3 || ar_waited > 3)
      fail($sformatf("access after rst_cfg_n held off %0d/%0d/%0d cycles", aw_waited, w_waited, ar_waited));
    if (response !== 2'b00) fail("write after rst_cfg_n not OKAY");
    if (value !== expected) fail($sformatf("read after rst_cfg_n returned %08h, expected %08h", value, expected));
  endtask

  // A write and a read answered and held by the master, with an interrupt
  // pending, then rst_cfg_n between edges. Every AXI output and axi_irq must
  // be at its reset value before the next edge, and neither answer returns.
  task automatic reset_held(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                            input logic [11:0] read_address, input logic [31:0] expected);
    int waited;
    int aw_waited;
    int w_waited;
    int ar_waited;
    @(posedge clk_cfg);
    fork
      axi_address_write(address, 0, aw_waited);
      axi_data_write(data, 4'hF, 0, w_waited);
      axi_address_read(read_address, 0, ar_waited);
    join
    waited = 0;
    while (!(axi_bvalid && axi_rvalid) && waited < AXI_TIMEOUT) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
      waited++;
    end
    if (!(axi_bvalid && axi_rvalid)) fail("write response and read data not both held before rst_cfg_n");
    if (axi_bresp !== response) fail($sformatf("held write answered %0d, expected %0d", axi_bresp, response));
    if (axi_rdata !== expected) fail($sformatf("held read returned %08h, expected %08h", axi_rdata, expected));
    if (!axi_irq) fail("no interrupt pending before rst_cfg_n");

    // assertion between edges
    @(posedge clk_cfg);
    #(5.0);
    rst_cfg_n = 1'b0;
    #(1.0);
    if (axi_bvalid || axi_rvalid) fail("axi_bvalid or axi_rvalid high after rst_cfg_n was asserted");
    if (axi_awready || axi_wready || axi_arready) fail("AXI ready output high after rst_cfg_n was asserted");
    if (axi_bresp !== 2'b00 || axi_rdata !== '0 || axi_rresp !== 2'b00)
      fail("axi_bresp, axi_rdata or axi_rresp not zero after rst_cfg_n was asserted");
    if (axi_irq) fail("axi_irq high after rst_cfg_n was asserted");
    repeat (16) @(posedge clk_cfg);
    #(5.0);
    rst_cfg_n = 1'b1;

    // answers dropped, bus idle again
    for (int cycle = 1; cycle <= 8; cycle++) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
      if (axi_bvalid || axi_rvalid) begin
        fail("an answer dropped by rst_cfg_n was presented again");
        break;
      end
      if (cycle == 4 && !(axi_awready && axi_wready && axi_arready))
        fail("AXI ready outputs still low four clk_cfg edges after rst_cfg_n");
    end
  endtask

  // A read, or a write with its data, raised right after rst_cfg_n is
  // asserted between edges and held by the master. No handshake may complete
  // in reset, and the request must complete after the release with at most
  // three cycles of hold-off, as one presented in the first cycle after it.
  task automatic reset_waiting(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] expected);
    int          edges;
    bit          aw_taken;
    bit          w_taken;
    bit          ar_taken;
    bit          answered;
    logic [31:0] value;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    if (!(axi_awready && axi_wready && axi_arready)) fail("AXI bus not idle before rst_cfg_n");
    #(5.0 - DRIVE_NS);
    rst_cfg_n = 1'b0;
    #(0.5);
    if (write) begin
      axi_awaddr = address;
      axi_awvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_wvalid = 1'b1;
    end else begin
      axi_araddr = address;
      axi_arvalid = 1'b1;
    end
    #(0.5);
    if (axi_awready || axi_wready || axi_arready) fail("AXI ready output high after rst_cfg_n was asserted");

    // edges counts clk_cfg edges after the release
    edges = 0;
    fork
      begin
        repeat (16) @(posedge clk_cfg);
        #(5.0);
        rst_cfg_n = 1'b1;
      end
      while (axi_awvalid || axi_wvalid || axi_arvalid) begin
        @(posedge clk_cfg);
        if (rst_cfg_n) edges++;
        aw_taken = axi_awvalid && axi_awready;
        w_taken = axi_wvalid && axi_wready;
        ar_taken = axi_arvalid && axi_arready;
        if ((aw_taken || w_taken || ar_taken) && !rst_cfg_n)
          fail("AXI request accepted while rst_cfg_n was asserted");
        #(DRIVE_NS);
        if (aw_taken) axi_awvalid = 1'b0;
        if (w_taken) axi_wvalid = 1'b0;
        if (ar_taken) axi_arvalid = 1'b0;
        if (edges >= 5 && (axi_awvalid || axi_wvalid || axi_arvalid)) begin
          fail("AXI request held off more than three cycles after rst_cfg_n");
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          axi_arvalid = 1'b0;
        end
      end
    join

    // answer
    answered = 1'b0;
    value = 'x;
    axi_bready = write;
    axi_rready = !write;
    for (int cycle = 0; cycle < 8 && !answered; cycle++) begin
      @(posedge clk_cfg);
      if (write && axi_bvalid) begin
        answered = 1'b1;
        if (axi_bresp !== 2'b00) fail("write held through rst_cfg_n not OKAY");
      end
      if (!write && axi_rvalid) begin
        answered = 1'b1;
        value = axi_rdata;
      end
    end
    #(DRIVE_NS);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (!answered) begin
      fail("request held through rst_cfg_n never answered");
      return;
    end
    if (write) axi_read(address, value);
    if (value !== expected)
      fail($sformatf("register %03h reads %08h after a request held through rst_cfg_n, expected %08h", address,
                     value, expected));
  endtask

  // ===========================================================================
  // Record interrupt
  // ===========================================================================

  // A record whose last end is in clock n at the ports is counted in
  // RECORDS_DONE on the second clk_smp edge after the one that drives clock n,
  // and IRQ_STATUS bit 3 takes the event on the first clk_cfg edge after that.
  localparam int RECORD_COUNT_EDGES = 2;
  localparam int RECORD_LEAD_CLOCKS = 8;

  // returns half of DRIVE_NS after the clk_smp edge that smp_cycles counts as number
  task automatic await_smp_edge(input longint number);
    if (smp_cycles >= number) fail($sformatf("clk_smp edge %0d has passed", number));
    while (smp_cycles < number) begin
      @(posedge clk_smp);
      #(DRIVE_NS / 2.0);
    end
  endtask

  // axi_irq is checked after the clk_cfg edge before the event's edge and
  // after the event's edge. A write, when given, is timed so that its
  // response and its effect fall on the event's edge plus offset clk_cfg edges.
  task automatic record_edge(input int clock, input logic [31:0] address, input logic [31:0] data,
                             input logic [31:0] options);
    longint     count_edge;
    longint     event_edge;
    longint     write_edge;
    int         offset;
    bit         write;
    logic [1:0] response;
    offset = int'($signed(options[7:0]));
    write = address != 32'hFFFF_FFFF;
    if (!stim_active || stim_index > clock - RECORD_LEAD_CLOCKS) begin
      fail($sformatf("record end in clock %0d is too near to time an access to it", clock));
      return;
    end
    wait (stim_index > clock - RECORD_LEAD_CLOCKS);

    // smp_cycles now counts the edge that drove clock - RECORD_LEAD_CLOCKS, and
    // clk_cfg is high after the edges on which it rises
    count_edge = smp_cycles + RECORD_LEAD_CLOCKS + RECORD_COUNT_EDGES;
    event_edge = count_edge + (clk_cfg ^ ((RECORD_LEAD_CLOCKS + RECORD_COUNT_EDGES) % 2 == 1) ? 2 : 1);
    write_edge = event_edge + 2 * offset;

    // axi_write drives AW and W after its first clk_cfg edge, both are taken on
    // the next, and the write lands on the one after that
    fork
      if (write) begin
        await_smp_edge(write_edge - 6);
        axi_write(address[11:0], data, 4'hF, 0, response);
        if (response !== 2'b00) fail("write at a record's end not OKAY");
      end
      begin
        await_smp_edge(event_edge - 2);
        if (axi_irq !== options[8])
          fail($sformatf("axi_irq is %0b before the event of clock %0d", axi_irq, clock));
        await_smp_edge(event_edge);
        if (axi_irq !== options[9])
          fail($sformatf("axi_irq is %0b at the event of clock %0d", axi_irq, clock));
      end
      if (write) begin
        await_smp_edge(write_edge);
        if (!axi_bvalid || bvalid_before)
          fail($sformatf("write response not presented %0d clk_cfg edges after the event", offset));
      end
    join
  endtask

  // ===========================================================================
  // Writes timed to the stimulus
  // ===========================================================================

  // The write takes effect on the clk_smp edge that drives the given clock,
  // which must be a clk_cfg edge. Option bit 0 asserts rst_smp_n options[31:16]
  // ps after that edge, for the minimum length.
  localparam real TIMED_RESET_NS = 233.0;

  task automatic timed_write(input int clock, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] options);
    longint     write_edge;
    logic [1:0] response;
    if (!stim_active || stim_index > clock - RECORD_LEAD_CLOCKS) begin
      fail($sformatf("clock %0d is too near to time a write to it", clock));
      return;
    end
    wait (stim_index > clock - RECORD_LEAD_CLOCKS);

    // smp_cycles counts the edge that drove clock - RECORD_LEAD_CLOCKS
    write_edge = smp_cycles + RECORD_LEAD_CLOCKS;
    if (clk_cfg !== (RECORD_LEAD_CLOCKS % 2 == 0)) begin
      fail($sformatf("clock %0d is not driven on a clk_cfg edge", clock));
      return;
    end
    fork
      begin
        await_smp_edge(write_edge - 6);
        axi_write(address, data, 4'hF, 0, response);
        if (response !== 2'b00) fail($sformatf("timed write to %03h not OKAY", address));
      end
      begin
        await_smp_edge(write_edge);
        if (!axi_bvalid || bvalid_before)
          fail($sformatf("timed write to %03h did not take effect at clock %0d", address, clock));
        if (options[0]) pulse_reset(0, real'(options[31:16]) / 1000.0 - DRIVE_NS / 2.0, TIMED_RESET_NS);
      end
    join
  endtask

  // ===========================================================================
  // Commands during rst_smp_n
  // ===========================================================================

  int holdoff_worst = -1;

  // Called between clk_cfg edges. edges counts the clk_cfg edges from the
  // call to the one on which the response is presented, -1 for none.
  task automatic write_answer(input logic [11:0] address, input logic [31:0] data, output int edges,
                              output realtime answer_time);
    longint     start;
    logic [1:0] response;
    start = cfg_cycles;
    edges = -1;
    answer_time = 0;
    fork
      axi_write(address, data, 4'hF, 0, response);
      begin
        while (!axi_bvalid && cfg_cycles - start <= AXI_TIMEOUT + 4) @(posedge axi_bvalid or posedge clk_cfg);
        if (axi_bvalid) begin
          edges = int'(cfg_cycles - start);
          answer_time = $realtime;
        end
      end
    join
    if (response !== 2'b00) fail($sformatf("write of %08h to %03h not OKAY", data, address));
  endtask

  // rst_smp_n alone for 16 clk_cfg cycles plus timing[3:0] clk_smp cycles,
  // asserted timing[31:16] ps after a clk_cfg edge (at least DRIVE_NS / 2).
  // The CONTROL write is presented so that it would take effect timing[15:8]
  // clk_cfg edges before the last clk_cfg edge ahead of the release. A write
  // to another register, when given, is made outside the reset and then in
  // it, and must be answered as fast in both.
  task automatic reset_command(input logic [31:0] command, input logic [31:0] timing, input logic [31:0] address,
                               input logic [31:0] data);
    int      extra;
    int      effect;
    int      reference;
    int      edges;
    int      holdoff;
    real     phase_ns;
    longint  origin;
    longint  start;
    longint  released;
    realtime release_time;
    realtime answer_time;
    bit      other;
    extra = int'(timing[3:0]);
    phase_ns = real'(timing[31:16]) / 1000.0;
    effect = 16 + extra / 2 - int'(timing[15:8]);
    other = address != 32'hFFFF_FFFF;

    if (other) begin
      @(posedge clk_cfg);
      #(DRIVE_NS / 2.0);
      write_answer(address[11:0], data, reference, answer_time);
    end

    @(posedge clk_cfg);
    #(DRIVE_NS / 2.0);
    origin = cfg_cycles;
    #(phase_ns - DRIVE_NS / 2.0);
    rst_smp_n = 1'b0;
    released = 0;
    release_time = 0;
    fork
      begin
        repeat (32 + extra) @(posedge clk_smp);
        #(phase_ns);
        rst_smp_n = 1'b1;
        released = cfg_cycles;
        release_time = $realtime;
      end
      begin
        if (other) begin
          write_answer(address[11:0], data, edges, answer_time);
          if (rst_smp_n)
            fail($sformatf("write to %03h during rst_smp_n not answered before the release", address[11:0]));
          else if (edges != reference)
            fail($sformatf("write to %03h during rst_smp_n answered after %0d clk_cfg edges, outside it after %0d",
                           address[11:0], edges, reference));
        end

        // axi_write presents AW and W after its first edge and would land on the second
        if (cfg_cycles > origin + effect - 3) fail("CONTROL write during rst_smp_n cannot be timed as asked");
        while (cfg_cycles < origin + effect - 3) begin
          @(posedge clk_cfg);
          #(DRIVE_NS / 2.0);
        end
        start = cfg_cycles;
        write_answer(12'h004, command, edges, answer_time);
      end
    join

    if (edges < 0) return;
    if (answer_time < release_time)
      fail($sformatf("CONTROL write of %0h answered while rst_smp_n was asserted", command));
    holdoff = int'(start + edges - released);
    $display("%0.1f ns: CONTROL %0h held through rst_smp_n, answered on clk_cfg edge %0d after the release, %0.1f ns",
             $realtime, command, holdoff, answer_time - release_time);
    if (holdoff > holdoff_worst) holdoff_worst = holdoff;
  endtask

  // ===========================================================================
  // Script
  // ===========================================================================

  realtime window_end = 0;

  function automatic string figure_name(input int id);
    case (id)
      0: return "full_start_ns";
      1: return "full_end_ns";
      2: return "idle_start_ns";
      3: return "idle_end_ns";
      default: return "marker_ns";
    endcase
  endfunction

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int timeout);
    logic [31:0] data;
    int          start;
    start = int'(smp_cycles);
    forever begin
      axi_read(address, data);
      if ((data & mask) == value) break;
      if (int'(smp_cycles) - start > 2 * timeout) begin
        fail($sformatf("register %03h stays %08h, waiting for %08h under %08h", address, data, value, mask));
        break;
      end
    end
  endtask

  task automatic compare(input logic [11:0] address, input logic [31:0] data, input int operation,
                         input logic [31:0] mask, input logic [31:0] constant);
    bit ok;
    case (operation)
      0: ok = data == closed_count;
      1: ok = data >= closed_count;
      2: ok = data < constant;
      3: ok = data > constant;
      4: ok = closed_count >= constant || (data & mask) == mask;
      5: ok = (data & mask) == constant;
      default: ok = 1'b0;
    endcase
    if (!ok) fail($sformatf("register %03h reads %08h (operation %0d, count %0d, constant %0d)", address, data,
                            operation, closed_count, constant));
  endtask

  task automatic throughput(input int first_word, input int first_pair, input int pairs, input int channels,
                            input real bound_ns);
    int delivered;
    int low;
    int high;
    bit ok;
    delivered = 0;
    for (int pair = first_pair; pair < first_pair + pairs; pair++) begin
      low = (24 * channels * pair) / 128;
      high = (24 * channels * (pair + 1) - 1) / 128;
      ok = 1'b1;
      for (int word = low; word <= high; word++) begin
        if (arrival[first_word + word] == 0 || arrival[first_word + word] > window_end + bound_ns) ok = 1'b0;
      end
      if (ok) delivered++;
    end
    $display("FIGURE stream_pairs_per_kcycle %0d", (1000 * delivered) / pairs);
    if (delivered != pairs) fail($sformatf("%0d of %0d window pairs delivered in time", delivered, pairs));
  endtask

  task automatic execute();
    int          pc;
    logic [31:0] code;
    logic [31:0] a0;
    logic [31:0] a1;
    logic [31:0] a2;
    logic [31:0] a3;
    logic [31:0] data;
    logic [1:0]  response;
    realtime     deadline;
    realtime     quiet_from;
    pc = 0;
    forever begin
      {a3, a2, a1, a0, code} = script[pc];
      step_index = pc;
      pc++;
      case (int'(code))

        OP_END: break;

        OP_WRITE: begin
          axi_write(a0[11:0], a1, a2[3:0], int'(a2[15:8]), response);
          if (a3 != 32'hFF && response !== a3[1:0])
            fail($sformatf("write %08h to %03h answered %0d, expected %0d", a1, a0[11:0], response, a3[1:0]));
        end

        OP_READ: begin
          axi_read(a0[11:0], data);
          if ((data & a2) !== (a1 & a2))
            fail($sformatf("register %03h reads %08h, expected %08h under %08h", a0[11:0], data, a1, a2));
        end

        OP_WAIT_REG: wait_register(a0[11:0], a1, a2, int'(a3));

        // a2 of 1 starts on a clk_smp edge on which clk_cfg rises, 2 on one between
        OP_STIMULUS: begin
          wait (!stim_active);
          @(posedge clk_smp);
          if (a2 != 0) begin
            #(DRIVE_NS / 2.0);
            while (clk_cfg !== (a2 == 1)) begin
              @(posedge clk_smp);
              #(DRIVE_NS / 2.0);
            end
          end
          stim_line = int'(a0);
          stim_stop = int'(a0 + a1);
          stim_repeat = 0;
          stim_index = 0;
          stim_active = 1'b1;
        end

        OP_WAIT_CLOCK: begin
          if (a0 == 32'hFFFF_FFFF) wait (!stim_active);
          else wait (!stim_active || stim_index > int'(a0));
        end

        OP_EXPECT: begin
          if (a1 != 0) begin
            item_first[item_tail] = int'(a0);
            item_count[item_tail] = int'(a1);
            item_mode[item_tail] = int'(a2);
            item_seen[item_tail] = 0;
            item_tail++;
          end
        end

        // a group that may stop early closes after a1 ns without mem_valid, counted from now at the earliest
        OP_DRAIN: begin
          deadline = $realtime + a0;
          quiet_from = $realtime;
          forever begin
            if (item_head == item_tail) break;
            if (last_offer > quiet_from) quiet_from = last_offer;
            if ((item_mode[item_head] == EXPECT_PADDED || item_mode[item_head] == EXPECT_PREFIX)
                && $realtime - quiet_from > a1) begin
              close_item();
              continue;
            end
            if ($realtime > deadline) begin
              fail($sformatf("item %0d: %0d of %0d words arrived", item_head, item_seen[item_head],
                             item_count[item_head]));
              close_item();
              continue;
            end
            @(posedge clk_mem);
          end
        end

        OP_READY: begin
          ready_mode = int'(a0);
          ready_chance = a1;
          gap_chance = a2;
          gap_length = a3 == 0 ? 1 : a3;
          gap_left = 0;
        end

        OP_RESET: pulse_reset(int'(a0), a1 / 1000.0, a2 / 1000.0, int'(a3));

        OP_WAIT_RESETS: begin
          wait (resets_active == 0);
          @(posedge clk_cfg);
        end

        OP_IDLE_MODE: idle_mode = int'(a0);

        OP_WAIT_SMP: repeat (int'(a0)) @(posedge clk_smp);

        OP_READ_COMPARE: begin
          axi_read(a0[11:0], data);
          compare(a0[11:0], data, int'(a1), a2, a3);
        end

        OP_CHECK_IRQ: begin
          repeat (2) @(posedge clk_cfg);
          if (axi_irq !== a0[0]) fail($sformatf("axi_irq is %0b, expected %0b", axi_irq, a0[0]));
        end

        OP_WAIT_IRQ: begin
          deadline = $realtime + a0;
          while (!axi_irq && $realtime < deadline) @(posedge clk_cfg);
          if (!axi_irq) fail("axi_irq did not rise");
        end

        OP_FIGURE: $display("FIGURE %0s %0d", figure_name(int'(a0)), longint'($realtime));

        OP_THROUGHPUT: throughput(int'(a0), int'(a1), int'(a2), int'(a3[7:0]), real'(a3[31:8]));

        OP_WRITE_READ: begin
          fork
            axi_write(a0[11:0], a1, 4'hF, 0, response);
            axi_read(a0[11:0], data);
          join
          if (response !== a3[1:0]) fail("write beside a read not answered as expected");
          if (data !== a2) fail($sformatf("read beside a write returned %08h, expected %08h", data, a2));
        end

        OP_OUTSTANDING: begin
          if (a0 == 0) begin
            logic [1:0] first;
            logic [1:0] second;
            int         waited;
            bit         address_done;
            bit         data_done;
            address_done = 1'b0;
            data_done = 1'b0;
            @(posedge clk_cfg);
            fork
              begin
                axi_address_write(a1[11:0], 0, waited);
                address_done = 1'b1;
              end
              begin
                axi_data_write(a2, 4'hF, 0, waited);
                data_done = 1'b1;
              end
              begin
                axi_response(6, first);
                axi_response(0, second);
              end
              // the second write is presented while the first response is held
              begin
                wait (address_done && data_done);
                fork
                  axi_address_write(a1[11:0], 0, waited);
                  axi_data_write(a3, 4'hF, 0, waited);
                join
              end
            join
            if (first !== 2'b00 || second !== 2'b00) fail("held writes not OKAY");
          end else begin
            logic [31:0] first;
            logic [31:0] second;
            int          waited;
            @(posedge clk_cfg);
            fork
              axi_address_read(a1[11:0], 0, waited);
              axi_data_read(6, first);
              begin
                repeat (2) @(posedge clk_cfg);
                axi_address_read(a1[11:0], 0, waited);
              end
            join
            axi_data_read(0, second);
            if (first !== a2 || second !== a2) fail($sformatf("held reads returned %08h and %08h", first, second));
          end
        end

        OP_RESET_ACCESS: reset_access(a0[11:0], a1, a2[11:0], a3);

        OP_MARK: mark_count = received;

        OP_CHECK_MARK: begin
          if (a0 == 0 && received - mark_count != int'(a1))
            fail($sformatf("%0d words since the mark, expected %0d", received - mark_count, a1));
          if (a0 == 1 && received - mark_count > int'(a1))
            fail($sformatf("%0d words since the mark, expected at most %0d", received - mark_count, a1));
          if (a0 == 2 && received - mark_count < int'(a1))
            fail($sformatf("%0d words since the mark, expected at least %0d", received - mark_count, a1));
        end

        OP_CHECK_QUIET: begin
          deadline = $realtime + a0;
          while ($realtime < deadline) begin
            @(posedge clk_mem);
            if (mem_valid) begin
              fail("mem_valid high while the block must be quiet");
              break;
            end
          end
        end

        OP_WAIT_NS: #(real'(a0));

        OP_WINDOW_END: window_end = $realtime;

        OP_WATCHDOG: watchdog_ns = real'(a0) * 1000.0;

        OP_NOTE: $display("%0.1f ns: step %0d", $realtime, a0);

        OP_WAIT_WORDS: begin
          deadline = $realtime + a1;
          while (received < mark_count + int'(a0) && $realtime < deadline) @(posedge clk_mem);
          if (received < mark_count + int'(a0)) fail("words did not arrive");
        end

        OP_RECORD_EDGE: record_edge(int'(a0), a1, a2, a3);

        OP_TIMED_WRITE: timed_write(int'(a0), a1[11:0], a2, a3);

        OP_RESET_HELD: reset_held(a0[11:0], a1, a0[17:16], a2[11:0], a3);

        OP_RESET_WAIT: reset_waiting(a0[16], a0[11:0], a1, a2);

        OP_RESET_CMD: reset_command(a0, a1, a2, a3);

        default: begin
          fail($sformatf("unknown script operation %0d at line %0d", code, pc - 1));
          break;
        end
      endcase
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  bit started = 1'b0;

  initial begin : main
    bit ok_script;
    bit ok_stimulus;
    bit ok_words;

    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    if (!$value$plusargs("mem_phase_ps=%d", mem_phase_ps)) mem_phase_ps = 1300;
    sample_state = sample_state ^ {32'd0, seed};
    ready_state = ready_state ^ {seed, 32'd0};
    bus_state = bus_state + {32'd0, seed};
    for (int channel = 0; channel < 4; channel++) smp_data[channel] = '0;
    for (int index = 0; index < WORD_DEPTH; index++) arrival[index] = 0;
    rb_history[0] = '0;
    rb_history[1] = '0;

    load("script", ok_script);
    load("stimulus", ok_stimulus);
    load("words", ok_words);
    if (!(ok_script && ok_stimulus && ok_words)) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %0s, seed %0d, clk_smp %0.4f ns, clk_mem phase %0d ps", test_name, seed, period_ns,
             mem_phase_ps);
    started = 1'b1;

    // power-on reset of every domain
    #(300.0);
    rst_cfg_n = 1'b1;
    #(3.3);
    rst_smp_n = 1'b1;
    #(2.9);
    rst_mem_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
    checks_on = 1'b1;

    execute();

    repeat (4) @(posedge clk_cfg);
    if (item_head != item_tail) fail($sformatf("%0d expected word groups left open", item_tail - item_head));
    if (holdoff_worst >= 0) $display("FIGURE command_holdoff_cycles %0d", holdoff_worst);
    $display("FIGURE cycles %0d", smp_cycles);
    $display("%0d clk_smp cycles, %0d words received", smp_cycles, received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (started);
    run_sample_clock();
  end

  initial begin
    wait (started);
    run_memory_clock();
  end

  initial begin : watchdog
    wait (started);
    while ($realtime < watchdog_ns) #(1000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
