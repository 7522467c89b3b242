--- a/tb/gadwall_tb.sv
+++ b/tb/gadwall_tb.sv
@@ -55,6 +55,7 @@
   localparam int OP_NOTE         = 27;
   localparam int OP_WAIT_WORDS   = 28;
   localparam int OP_RECORD_EDGE  = 29;
+  localparam int OP_TIMED_WRITE  = 30;
 
   // expectation modes
   localparam int EXPECT_EXACT  = 0;
@@ -849,6 +850,46 @@
   endtask
 
   // ===========================================================================
+  // Writes timed to the stimulus
+  // ===========================================================================
+
+  // The write takes effect on the clk_smp edge that drives the given clock,
+  // which must be a clk_cfg edge. Option bit 0 asserts rst_smp_n options[31:16]
+  // ps after that edge, for the minimum length.
+  localparam real TIMED_RESET_NS = 233.0;
+
+  task automatic timed_write(input int clock, input logic [11:0] address, input logic [31:0] data,
+                             input logic [31:0] options);
+    longint     write_edge;
+    logic [1:0] response;
+    if (!stim_active || stim_index > clock - RECORD_LEAD_CLOCKS) begin
+      fail($sformatf("clock %0d is too near to time a write to it", clock));
+      return;
+    end
+    wait (stim_index > clock - RECORD_LEAD_CLOCKS);
+
+    // smp_cycles counts the edge that drove clock - RECORD_LEAD_CLOCKS
+    write_edge = smp_cycles + RECORD_LEAD_CLOCKS;
+    if (clk_cfg !== (RECORD_LEAD_CLOCKS % 2 == 0)) begin
+      fail($sformatf("clock %0d is not driven on a clk_cfg edge", clock));
+      return;
+    end
+    fork
+      begin
+        await_smp_edge(write_edge - 6);
+        axi_write(address, data, 4'hF, 0, response);
+        if (response !== 2'b00) fail($sformatf("timed write to %03h not OKAY", address));
+      end
+      begin
+        await_smp_edge(write_edge);
+        if (!axi_bvalid || bvalid_before)
+          fail($sformatf("timed write to %03h did not take effect at clock %0d", address, clock));
+        if (options[0]) pulse_reset(0, real'(options[31:16]) / 1000.0 - DRIVE_NS / 2.0, TIMED_RESET_NS);
+      end
+    join
+  endtask
+
+  // ===========================================================================
   // Script
   // ===========================================================================
 
@@ -949,9 +990,17 @@
 
         OP_WAIT_REG: wait_register(a0[11:0], a1, a2, int'(a3));
 
+        // a2 of 1 starts on a clk_smp edge on which clk_cfg rises, 2 on one between
         OP_STIMULUS: begin
           wait (!stim_active);
           @(posedge clk_smp);
+          if (a2 != 0) begin
+            #(DRIVE_NS / 2.0);
+            while (clk_cfg !== (a2 == 1)) begin
+              @(posedge clk_smp);
+              #(DRIVE_NS / 2.0);
+            end
+          end
           stim_line = int'(a0);
           stim_stop = int'(a0 + a1);
           stim_repeat = 0;
@@ -1134,6 +1183,8 @@
 
         OP_RECORD_EDGE: record_edge(int'(a0), a1, a2, a3);
 
+        OP_TIMED_WRITE: timed_write(int'(a0), a1[11:0], a2, a3);
+
         default: begin
           fail($sformatf("unknown script operation %0d at line %0d", code, pc - 1));
           break;
