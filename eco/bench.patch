--- a/tb/gadwall_tb.sv
+++ b/tb/gadwall_tb.sv
@@ -4,6 +4,11 @@
 
 `timescale 1ns/1ps
 
+// Case folder, relative to the folder that the bench runs in
+`ifndef GADWALL_CASES
+`define GADWALL_CASES "tests/cases"
+`endif
+
 module gadwall_tb;
 
   // ===========================================================================
@@ -49,6 +54,7 @@
   localparam int OP_WATCHDOG     = 26;
   localparam int OP_NOTE         = 27;
   localparam int OP_WAIT_WORDS   = 28;
+  localparam int OP_RECORD_EDGE  = 29;
 
   // expectation modes
   localparam int EXPECT_EXACT  = 0;
@@ -174,7 +180,7 @@
   task automatic load(input string kind, output bit ok);
     string path;
     int    handle;
-    path = $sformatf("tests/cases/%0s/%0s.hex", test_name, kind);
+    path = $sformatf("%0s/%0s/%0s.hex", `GADWALL_CASES, test_name, kind);
     handle = $fopen(path, "r");
     ok = handle != 0;
     if (!ok) begin
@@ -775,6 +781,74 @@
   endtask
 
   // ===========================================================================
+  // Record interrupt
+  // ===========================================================================
+
+  // A record whose last end is in clock n at the ports is counted in
+  // RECORDS_DONE on the second clk_smp edge after the one that drives clock n,
+  // and IRQ_STATUS bit 3 takes the event on the first clk_cfg edge after that.
+  localparam int RECORD_COUNT_EDGES = 2;
+  localparam int RECORD_LEAD_CLOCKS = 8;
+
+  // returns half of DRIVE_NS after the clk_smp edge that smp_cycles counts as number
+  task automatic await_smp_edge(input longint number);
+    if (smp_cycles >= number) fail($sformatf("clk_smp edge %0d has passed", number));
+    while (smp_cycles < number) begin
+      @(posedge clk_smp);
+      #(DRIVE_NS / 2.0);
+    end
+  endtask
+
+  // axi_irq is checked after the clk_cfg edge before the event's edge and
+  // after the event's edge. A write, when given, is timed so that its
+  // response and its effect fall on the event's edge plus offset clk_cfg edges.
+  task automatic record_edge(input int clock, input logic [31:0] address, input logic [31:0] data,
+                             input logic [31:0] options);
+    longint     count_edge;
+    longint     event_edge;
+    longint     write_edge;
+    int         offset;
+    bit         write;
+    logic [1:0] response;
+    offset = int'($signed(options[7:0]));
+    write = address != 32'hFFFF_FFFF;
+    if (!stim_active || stim_index > clock - RECORD_LEAD_CLOCKS) begin
+      fail($sformatf("record end in clock %0d is too near to time an access to it", clock));
+      return;
+    end
+    wait (stim_index > clock - RECORD_LEAD_CLOCKS);
+
+    // smp_cycles now counts the edge that drove clock - RECORD_LEAD_CLOCKS, and
+    // clk_cfg is high after the edges on which it rises
+    count_edge = smp_cycles + RECORD_LEAD_CLOCKS + RECORD_COUNT_EDGES;
+    event_edge = count_edge + (clk_cfg ^ ((RECORD_LEAD_CLOCKS + RECORD_COUNT_EDGES) % 2 == 1) ? 2 : 1);
+    write_edge = event_edge + 2 * offset;
+
+    // axi_write drives AW and W after its first clk_cfg edge, both are taken on
+    // the next, and the write lands on the one after that
+    fork
+      if (write) begin
+        await_smp_edge(write_edge - 6);
+        axi_write(address[11:0], data, 4'hF, 0, response);
+        if (response !== 2'b00) fail("write at a record's end not OKAY");
+      end
+      begin
+        await_smp_edge(event_edge - 2);
+        if (axi_irq !== options[8])
+          fail($sformatf("axi_irq is %0b before the event of clock %0d", axi_irq, clock));
+        await_smp_edge(event_edge);
+        if (axi_irq !== options[9])
+          fail($sformatf("axi_irq is %0b at the event of clock %0d", axi_irq, clock));
+      end
+      if (write) begin
+        await_smp_edge(write_edge);
+        if (!axi_bvalid || bvalid_before)
+          fail($sformatf("write response not presented %0d clk_cfg edges after the event", offset));
+      end
+    join
+  endtask
+
+  // ===========================================================================
   // Script
   // ===========================================================================
 
@@ -1058,6 +1132,8 @@
           if (received < mark_count + int'(a0)) fail("words did not arrive");
         end
 
+        OP_RECORD_EDGE: record_edge(int'(a0), a1, a2, a3);
+
         default: begin
           fail($sformatf("unknown script operation %0d at line %0d", code, pc - 1));
           break;
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -53,6 +53,7 @@
 OP_WATCHDOG     = 26
 OP_NOTE         = 27
 OP_WAIT_WORDS   = 28
+OP_RECORD_EDGE  = 29
 
 EXACT  = 0
 PADDED = 1
@@ -190,7 +191,7 @@
 
     def clear_events(self):
         self.write(gm.ERROR, 0xF)
-        self.write(gm.IRQ_STATUS, 0x7)
+        self.write(gm.IRQ_STATUS, gm.IRQ_MASK)
 
     def check_registers(self, *addresses):
         for address in addresses:
@@ -227,6 +228,7 @@
         self.play(lines)
         for clock, action in sorted(events, key=lambda event: event[0]):
             self.wait_clock(clock)
+            self.model.advance(clock)
             action()
         if abort_clock is not None:
             self.wait_clock(abort_clock)
@@ -246,6 +248,19 @@
         self.write(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
         self.op(OP_CHECK_IRQ, int(self.model.irq_line()))
 
+    def record_edge(self, clock, write=None, offset=0):
+        """axi_irq at the event of the record ending in the clock, and a RW1C write timed to it."""
+        assert offset in (0, 1)
+        before = int(self.model.irq_line())
+        if write and offset == 0:
+            self.model.write(*write)
+        self.model.advance(clock)
+        after = int(self.model.irq_line())
+        if write and offset > 0:
+            self.model.write(*write)
+        address, data = write if write else (END, 0)
+        self.op(OP_RECORD_EDGE, clock, address, data, (offset & 0xFF) | (before << 8) | (after << 9))
+
     def readback(self, mode=EXACT, events=(), at_once=False, wild=False):
         if not at_once:
             self.op(OP_IDLE_MODE, 0 if wild else 1)
@@ -651,7 +666,7 @@
         case.readback(at_once=True)
         case.drain()
         case.check_registers(gm.STATUS, gm.RECORDS_DONE, gm.IRQ_STATUS)
-        case.write(gm.IRQ_STATUS, 0x7)
+        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
         case.write(gm.IRQ_ENABLE, 0x7)
 
     # rst_mem_n during a read-back stops it; a new read-back returns every word
@@ -703,7 +718,7 @@
         case.drain(quiet_ns=300)
         case.read(gm.STATUS, 0)
         case.read(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE)
-        case.write(gm.IRQ_STATUS, 0x7)
+        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
 
     # one channel, padded last word
     case.configure(channels=0x2, length=5)
@@ -821,6 +836,7 @@
         (120, lambda: case.wait_ns(400)),
         (120, lambda: case.op(OP_MARK)),
         (120, lambda: case.reset(SMP, 2100)),
+        (120, lambda: case.model.cut(120)),
         (120, lambda: case.op(OP_WAIT_RESETS)),
         (120, lambda: case.wait_ns(400)),
         (120, lambda: case.op(OP_CHECK_MARK, 0, 0)),
@@ -864,6 +880,7 @@
     case.wait_clock(120)
     case.reset(SMP, 2100)
     case.op(OP_WAIT_RESETS)
+    case.model.cut(120)
     case.model.end_run()
     case.model.registers[gm.IRQ_STATUS] &= ~gm.IRQ_RUN_DONE
     case.model.records_done = None
@@ -902,7 +919,7 @@
         case.wait_clock(END)
         case.drain()
         case.check_registers(gm.STATUS, gm.RECORDS_DONE, gm.STREAM_WORDS, gm.ERROR, gm.IRQ_STATUS)
-        case.write(gm.IRQ_STATUS, 0x7)
+        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
         case.readback()
 
     # overflow, then a run armed at once
@@ -954,7 +971,7 @@
     lines = stream_lines(1024)
     case.op(OP_IDLE_MODE, 1)
     case.start_run()
-    result = case.model.acquire(lines)
+    result = case.model.acquire(lines, end=False)
     case.expect(result.words, PREFIX)
     case.play(lines)
     case.wait_clock(400)
@@ -964,6 +981,8 @@
     case.read(gm.CONFIG)
     case.read(gm.RATIO)
     case.op(OP_WAIT_RESETS)
+    case.model.cut(400)
+    case.model.end_run()
     case.model.registers[gm.IRQ_STATUS] &= ~gm.IRQ_RUN_DONE
     case.model.forget_envelope()
 
@@ -1006,7 +1025,7 @@
     case.model.reset_cfg()
     case.wait_register(gm.STATUS, 0x7, 0)
     case.check_reset_values(events=False)
-    case.write(gm.IRQ_STATUS, 0x7)
+    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
     case.wait_clock(END)
     case.drain()
     case.configure(length=16)
@@ -1123,7 +1142,7 @@
         case.model.stream_words = None
         case.model.forget_envelope()
         case.write(gm.ERROR, 0xF)
-        case.write(gm.IRQ_STATUS, 0x7)
+        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
         case.write(gm.IRQ_ENABLE, 0x7)
 
     # the block is whole afterwards
@@ -1153,7 +1172,7 @@
     case.reset(SMP, reset_ps)
     case.op(OP_WAIT_RESETS)
     case.wait_clock(END)
-    case.read(gm.IRQ_STATUS, 0)
+    case.read(gm.IRQ_STATUS)
     case.readback()
     case.finish()
 
@@ -1202,7 +1221,7 @@
             case.model.records_done = None
             case.model.stream_words = None
             case.write(gm.ERROR, 0xF)
-            case.write(gm.IRQ_STATUS, 0x7)
+            case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
         case.model.forget_envelope()
 
     # rst_smp_n swept while mem_ready is low: only a word already offered comes out
@@ -1228,7 +1247,7 @@
         case.model.registers[gm.IRQ_STATUS] = 0
         case.model.records_done = None
         case.model.stream_words = None
-        case.write(gm.IRQ_STATUS, 0x7)
+        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
     case.model.forget_envelope()
 
     case.configure(clear=True, channels=ALL, length=64)
@@ -1239,7 +1258,7 @@
 
 
 def case_registers():
-    """Register file: values, strobes, ranges, RW1C, concurrent requests and commands."""
+    """Register file: values, strobes, ranges, RW1C, concurrent requests, commands, record interrupt."""
     case = Case('registers', 19, 4_000)
     case.check_reset_values()
     for address in (gm.STATUS, gm.RECORDS_DONE, gm.STREAM_WORDS, 0x030, 0x100, 0xFFC):
@@ -1254,7 +1273,7 @@
     case.write(gm.CONFIG, 0xFFFF_FFFF)
     case.read(gm.CONFIG, 0xF3)
     case.write(gm.IRQ_ENABLE, 0xFFFF_FFFF)
-    case.read(gm.IRQ_ENABLE, 0x7)
+    case.read(gm.IRQ_ENABLE, gm.IRQ_MASK)
     case.write(gm.IRQ_ENABLE, 0)
 
     # byte strobes and ignored address bits
@@ -1392,11 +1411,11 @@
     case.op(OP_CHECK_IRQ, 0)
     case.wait_clock(END)
     case.model.registers[gm.ERROR] = 0
-    case.model.registers[gm.IRQ_STATUS] = gm.IRQ_RUN_DONE
+    case.model.registers[gm.IRQ_STATUS] = gm.IRQ_RUN_DONE | gm.IRQ_RECORD_DONE
     case.play(record)
     case.wait_clock(END)
     case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
-    case.read(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
+    case.read(gm.IRQ_STATUS)
     case.op(OP_CHECK_IRQ, 0)
     case.write(gm.IRQ_ENABLE, gm.IRQ_RUN_DONE | gm.IRQ_ERROR)
     case.op(OP_CHECK_IRQ, 1)
@@ -1464,7 +1483,7 @@
     case.drain()
     case.read(gm.STATUS, 0)
     case.read(gm.IRQ_STATUS)
-    case.write(gm.IRQ_STATUS, 0x7)
+    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
     case.ready(0)
 
     # ABORT while idle, ABORT with RUN_START while armed and while idle
@@ -1479,7 +1498,7 @@
     case.wait_ns(300)
     case.read(gm.STATUS, 0)
     case.read(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
-    case.write(gm.IRQ_STATUS, 0x7)
+    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
     case.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
     case.wait_register(gm.STATUS, gm.ARMED, gm.ARMED)
     lines = case.random_lines(8, trigger=True, lane=0) + case.random_lines(8)
@@ -1489,9 +1508,115 @@
     case.wait_clock(END)
     case.finish_run()
     case.readback()
+    record_interrupt(case)
     case.finish()
 
 
+def record_interrupt(case):
+    """RECORD_DONE against RECORDS_DONE, at its latency, with clears, enables, bursts, ABORT and rst_cfg_n."""
+    record = (gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
+
+    def between(enable=None):
+        case.read(gm.RECORDS_DONE)
+        case.read(gm.IRQ_STATUS)
+        case.write(*record)
+        case.read(gm.IRQ_STATUS)
+        case.op(OP_CHECK_IRQ, int(case.model.irq_line()))
+        if enable is not None:
+            case.write(gm.IRQ_ENABLE, enable)
+
+    # Records of one clock at R = 4, spaced so that the bit is read and cleared
+    # between them. The odd spacing puts the ends at both phases of clk_cfg.
+    case.clear_events()
+    case.write(gm.IRQ_ENABLE, 0x7)
+    case.configure(ratio=4, length=1, count=5, channels=ALL, stream=False, clear=False)
+    spacing = 121
+    ends = [10 + spacing * index for index in range(5)]
+    lines = case.random_lines(10)
+    for end in ends:
+        lines += case.random_lines(spacing, trigger=True, lane=case.rng.randrange(13))
+    result = case.run(lines, events=[
+        (ends[0] - 30, lambda: case.record_edge(ends[0])),
+        (ends[0] + 20, lambda: between(enable=gm.IRQ_MASK)),
+        (ends[1] - 30, lambda: case.record_edge(ends[1])),
+        (ends[1] + 20, lambda: between()),
+        (ends[2] - 30, lambda: case.record_edge(ends[2], write=record)),
+        (ends[2] + 20, lambda: between()),
+        (ends[3] - 30, lambda: case.record_edge(ends[3], write=record)),
+        (ends[3] + 20, lambda: between()),
+        (ends[4] - 30, lambda: case.record_edge(ends[4], write=record, offset=1)),
+    ])
+    assert [end[0] for end in result.record_ends] == ends
+
+    # At a power of two RECORDS_DONE has one bit set, on which alone its test
+    # against zero rests. Bursts at the hold-off limit bring the count to one short
+    # of each, the bit is cleared, and one record follows. RUN_START has cleared an
+    # odd count first.
+    case.configure(count=1 << 15, channels=0x1)
+    data = gm.constant_data(0x5A5)
+    lines = [Line(data=data, repeat=20)]
+    events = [(5, lambda: case.read(gm.RECORDS_DONE, 0)), (5, lambda: case.read(gm.IRQ_STATUS, 0))]
+    clock = 20
+    count = 0
+    for bit in range(16):
+        burst = (1 << bit) - 1 - count
+        if burst > 0:
+            lines.append(Line(data=data, trigger=True, lane=0, repeat=5 * (burst - 1) + 1))
+            clock += 5 * (burst - 1) + 1
+            count += burst
+        lines.append(Line(data=data, repeat=60))
+        events.append((clock + 20, lambda: case.write(*record)))
+        clock += 60
+        lines.append(Line(data=data, trigger=True, lane=0))
+        lines.append(Line(data=data, repeat=60))
+        count += 1
+        if bit < 15:
+            events.append((clock + 20, lambda: case.read(gm.RECORDS_DONE)))
+            events.append((clock + 20, lambda: case.read(gm.IRQ_STATUS)))
+        clock += 61
+    result = case.run(lines, events=events)
+    assert result.records_done == 1 << 15
+
+    # A burst at the hold-off limit, checked at the run's end through
+    # RECORDS_DONE and the one set bit
+    case.configure(count=15, channels=ALL, clear=True)
+    lines = case.random_lines(40)
+    lines.append(Line(seed=case.seed, base=case.hash_base, trigger=True, lane=0, repeat=15 * 5 + 10))
+    case.hash_base += 15 * 5 + 10
+    result = case.run(lines)
+    assert [end[0] for end in result.record_ends] == list(range(40, 40 + 15 * 5, 5))
+
+    # a clear of RECORD_DONE leaves READBACK_DONE set
+    case.write(gm.CONTROL, gm.READBACK_START)
+    case.expect(case.model.readback())
+    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
+    case.drain()
+    case.read(gm.IRQ_STATUS)
+    case.write(*record)
+    case.read(gm.IRQ_STATUS)
+    case.write(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE)
+    case.read(gm.IRQ_STATUS)
+
+    # rst_cfg_n alone after an odd count raises no event
+    case.reset(CFG)
+    case.op(OP_WAIT_RESETS)
+    case.model.reset_cfg()
+    case.op(OP_WAIT_SMP, 40)
+    case.check_reset_values()
+    case.read(gm.RECORDS_DONE, 15)
+
+    # ABORT in the second record: one event, for the record that RECORDS_DONE counts
+    case.write(gm.IRQ_ENABLE, gm.IRQ_MASK)
+    case.configure(ratio=512, length=2, count=3, channels=ALL, stream=False, clear=False)
+    lines = case.random_lines(10) + case.random_lines(90, trigger=True, lane=5)
+    lines += case.random_lines(100, trigger=True, lane=9)
+    result = case.run(lines, abort_clock=140, events=[
+        (5, lambda: case.read(gm.IRQ_STATUS, 0)),
+        (90, lambda: between()),
+    ])
+    assert result.records_done == 1 and len(result.closes) == 3
+
+
 def case_control():
     """Valid mismatch, ABORT in a record and in a clear, triggers in the clear."""
     case = Case('control', 20, 4_000)
@@ -1585,14 +1710,14 @@
     case.read(gm.STATUS, 0)
     case.read(gm.IRQ_STATUS)
     case.read(gm.STREAM_WORDS, 0)
-    case.write(gm.IRQ_STATUS, 0x7)
+    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
     case.configure(clear=False)
     case.start_run()
     case.write(gm.CONTROL, gm.ABORT)
     case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
     case.read(gm.STATUS, 0)
     case.read(gm.RECORDS_DONE, 0)
-    case.write(gm.IRQ_STATUS, 0x7)
+    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
 
     # ABORT swept across the end of the clear and the arming
     case.configure(ratio=16, length=4, count=1, channels=0x9, stream=True, clear=True)
@@ -1603,7 +1728,7 @@
         case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
         case.read(gm.STATUS, 0)
         case.read(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
-        case.write(gm.IRQ_STATUS, 0x7)
+        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
     case.op(OP_CHECK_QUIET, 300)
 
     # ABORT while armed between records, with part of a word in the packer
@@ -1643,7 +1768,7 @@
             case.read(gm.STATUS, 0)
             case.wait_clock(END)
             case.drain(quiet_ns=300)
-            case.write(gm.IRQ_STATUS, 0x7)
+            case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
             case.model.registers[gm.IRQ_STATUS] = 0
             case.model.records_done = None
             case.model.stream_words = None
@@ -1670,7 +1795,7 @@
         case.wait_clock(END)
         case.drain()
         case.check_registers(gm.STATUS, gm.RECORDS_DONE, gm.STREAM_WORDS, gm.ERROR, gm.IRQ_STATUS)
-        case.write(gm.IRQ_STATUS, 0x7)
+        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
     case.configure(channels=ALL, length=64)
     case.readback()
 
