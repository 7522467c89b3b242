--- a/rtl/gadwall_register_file.sv
+++ b/rtl/gadwall_register_file.sv
@@ -95,9 +95,10 @@
   logic [10:0] record_length_q;
   logic [15:0] record_count_q;
   logic [3:0]  error_q;
-  logic [2:0]  irq_status_q;
-  logic [2:0]  irq_enable_q;
+  logic [3:0]  irq_status_q;
+  logic [3:0]  irq_enable_q;
   logic        irq_q;
+  logic        records_done_parity_q;
 
   logic [7:0]  config_merged;
   logic [31:0] ratio_merged;
@@ -105,9 +106,10 @@
   logic [31:0] record_count_merged;
   logic        write_rejected;
   logic [3:0]  error_next;
-  logic [2:0]  irq_events;
-  logic [2:0]  irq_status_next;
-  logic [2:0]  irq_enable_next;
+  logic        record_event;
+  logic [3:0]  irq_events;
+  logic [3:0]  irq_status_next;
+  logic [3:0]  irq_enable_next;
 
   // ---------------------------------------------------------------------------
   // Write channels
@@ -197,8 +199,19 @@
   // Registers
   // ---------------------------------------------------------------------------
 
+  // Record ends are at least 5 clk_smp cycles apart, so each increment of
+  // RECORDS_DONE flips bit 0 in a clk_cfg cycle of its own. The clear at
+  // RUN_START and a reset of clk_smp leave the count at zero and raise nothing.
+  assign record_event = (records_done[0] != records_done_parity_q) && (records_done != 16'd0);
+
+  // Kept out of reset, so that it follows RECORDS_DONE through a reset of
+  // clk_cfg and records counted before that reset raise no event.
+  always_ff @(posedge clk_cfg) begin
+    records_done_parity_q <= records_done[0];
+  end
+
   // An event in the cycle of a write of one to its bit leaves the bit set
-  assign irq_events = {|event_error, event_readback_done, event_run_done};
+  assign irq_events = {record_event, |event_error, event_readback_done, event_run_done};
 
   always_comb begin
     error_next      = error_q | event_error;
@@ -207,8 +220,8 @@
     if (write_perform && write_strobe_q[0]) begin
       case (write_address_q)
         ADDRESS_ERROR:      error_next      = (error_q & ~write_data_q[3:0]) | event_error;
-        ADDRESS_IRQ_STATUS: irq_status_next = (irq_status_q & ~write_data_q[2:0]) | irq_events;
-        ADDRESS_IRQ_ENABLE: irq_enable_next = write_data_q[2:0];
+        ADDRESS_IRQ_STATUS: irq_status_next = (irq_status_q & ~write_data_q[3:0]) | irq_events;
+        ADDRESS_IRQ_ENABLE: irq_enable_next = write_data_q[3:0];
         default:            ;
       endcase
     end
@@ -271,8 +284,8 @@
       ADDRESS_RECORD_COUNT:  read_value = {16'h0, record_count_q};
       ADDRESS_STATUS:        read_value = {29'h0, status_armed, status_readback_active, status_run_active};
       ADDRESS_ERROR:         read_value = {28'h0, error_q};
-      ADDRESS_IRQ_STATUS:    read_value = {29'h0, irq_status_q};
-      ADDRESS_IRQ_ENABLE:    read_value = {29'h0, irq_enable_q};
+      ADDRESS_IRQ_STATUS:    read_value = {28'h0, irq_status_q};
+      ADDRESS_IRQ_ENABLE:    read_value = {28'h0, irq_enable_q};
       ADDRESS_RECORDS_DONE:  read_value = {16'h0, records_done};
       ADDRESS_STREAM_WORDS:  read_value = {6'h0, stream_words};
       default:               read_value = 32'h0;
