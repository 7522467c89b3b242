--- a/rtl/gadwall.sv
+++ b/rtl/gadwall.sv
@@ -110,7 +110,7 @@
   logic [25:0] stream_words;
   logic        event_run_done;
   logic        event_readback_done;
-  logic [3:0]  event_error;
+  logic [4:0]  event_error;
 
   gadwall_register_file u_register_file (
     .clk_cfg                (clk_cfg),
--- a/rtl/gadwall_record_sequencer.sv
+++ b/rtl/gadwall_record_sequencer.sv
@@ -25,7 +25,7 @@
   output logic [15:0] records_done,
   output logic        event_run_done,
   output logic        event_readback_done,
-  output logic [3:0]  event_error,
+  output logic [4:0]  event_error,
 
   output logic        ctl_valid,
   output logic        ctl_start,
@@ -724,6 +724,9 @@
 
   // These flops are read from clk_cfg, so they are cleared on the clock edge.
   // Events are stretched to two clk_smp cycles and caught once by clk_cfg.
+  // An ignored start needs no stretch, because a command's start edge always
+  // falls on the mid-cycle clk_smp edge, one clk_smp cycle before clk_cfg
+  // samples it.
 
   logic       status_run_active_q;
   logic       status_readback_active_q;
@@ -732,6 +735,7 @@
   logic [5:0] event_first_q;
   logic [5:0] event_q;
   logic [5:0] event_next;
+  logic       command_ignored_q;
 
   assign event_next = {readback_flushed_next,
                        run_state & mismatch,
@@ -749,6 +753,7 @@
       packer_clear_count_q     <= 1'b0;
       event_first_q            <= '0;
       event_q                  <= '0;
+      command_ignored_q        <= 1'b0;
     end else begin
       status_run_active_q      <= run_state_next;
       status_readback_active_q <= readback_state_next;
@@ -756,6 +761,7 @@
       packer_clear_count_q     <= starting & run_start;
       event_first_q            <= event_next;
       event_q                  <= event_next | event_first_q;
+      command_ignored_q        <= !starting & (run_start | readback_start);
       if (starting && run_start) begin
         records_done_q <= '0;
       end else if (record_done) begin
@@ -771,6 +777,6 @@
   assign packer_clear_count     = packer_clear_count_q;
   assign event_run_done         = event_q[0];
   assign event_readback_done    = event_q[1];
-  assign event_error            = event_q[5:2];
+  assign event_error            = {command_ignored_q, event_q[5:2]};
 
 endmodule
--- a/rtl/gadwall_register_file.sv
+++ b/rtl/gadwall_register_file.sv
@@ -45,7 +45,7 @@
   input  logic [25:0] stream_words,
   input  logic        event_run_done,
   input  logic        event_readback_done,
-  input  logic [3:0]  event_error
+  input  logic [4:0]  event_error
 );
 
   // Every flop here is cleared on a clk_cfg edge, because its outputs are
@@ -94,7 +94,7 @@
   logic [20:0] ratio_q;
   logic [10:0] record_length_q;
   logic [15:0] record_count_q;
-  logic [3:0]  error_q;
+  logic [4:0]  error_q;
   logic [3:0]  irq_status_q;
   logic [3:0]  irq_enable_q;
   logic        irq_q;
@@ -105,7 +105,7 @@
   logic [31:0] record_length_merged;
   logic [31:0] record_count_merged;
   logic        write_rejected;
-  logic [3:0]  error_next;
+  logic [4:0]  error_next;
   logic        record_event;
   logic [3:0]  irq_events;
   logic [3:0]  irq_status_next;
@@ -219,7 +219,7 @@
     irq_enable_next = irq_enable_q;
     if (write_perform && write_strobe_q[0]) begin
       case (write_address_q)
-        ADDRESS_ERROR:      error_next      = (error_q & ~write_data_q[3:0]) | event_error;
+        ADDRESS_ERROR:      error_next      = (error_q & ~write_data_q[4:0]) | event_error;
         ADDRESS_IRQ_STATUS: irq_status_next = (irq_status_q & ~write_data_q[3:0]) | irq_events;
         ADDRESS_IRQ_ENABLE: irq_enable_next = write_data_q[3:0];
         default:            ;
@@ -283,7 +283,7 @@
       ADDRESS_RECORD_LENGTH: read_value = {21'h0, record_length_q};
       ADDRESS_RECORD_COUNT:  read_value = {16'h0, record_count_q};
       ADDRESS_STATUS:        read_value = {29'h0, status_armed, status_readback_active, status_run_active};
-      ADDRESS_ERROR:         read_value = {28'h0, error_q};
+      ADDRESS_ERROR:         read_value = {27'h0, error_q};
       ADDRESS_IRQ_STATUS:    read_value = {28'h0, irq_status_q};
       ADDRESS_IRQ_ENABLE:    read_value = {28'h0, irq_enable_q};
       ADDRESS_RECORDS_DONE:  read_value = {16'h0, records_done};
