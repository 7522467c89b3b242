--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "gadwall",
   "files": [
-    "rtl/gadwall_sram_2p256x32.sv",
-    "rtl/gadwall_minmax_network.sv",
-    "rtl/gadwall_running_extremum.sv",
-    "rtl/gadwall_bank_rotator.sv",
-    "rtl/gadwall_envelope_merge.sv",
-    "rtl/gadwall_channel.sv",
-    "rtl/gadwall_sync.sv",
-    "rtl/gadwall_reset_sync.sv",
-    "rtl/gadwall_clock_gate.sv",
-    "rtl/gadwall_register_file.sv",
-    "rtl/gadwall_record_sequencer.sv",
-    "rtl/gadwall_packer.sv",
-    "rtl/gadwall_stream_fifo.sv",
-    "rtl/gadwall_readback_pipe.sv",
-    "rtl/gadwall.sv"
+    "build/eco/src/rtl/gadwall_sram_2p256x32.sv",
+    "build/eco/src/rtl/gadwall_minmax_network.sv",
+    "build/eco/src/rtl/gadwall_running_extremum.sv",
+    "build/eco/src/rtl/gadwall_bank_rotator.sv",
+    "build/eco/src/rtl/gadwall_envelope_merge.sv",
+    "build/eco/src/rtl/gadwall_channel.sv",
+    "build/eco/src/rtl/gadwall_sync.sv",
+    "build/eco/src/rtl/gadwall_reset_sync.sv",
+    "build/eco/src/rtl/gadwall_clock_gate.sv",
+    "build/eco/src/rtl/gadwall_register_file.sv",
+    "build/eco/src/rtl/gadwall_record_sequencer.sv",
+    "build/eco/src/rtl/gadwall_packer.sv",
+    "build/eco/src/rtl/gadwall_stream_fifo.sv",
+    "build/eco/src/rtl/gadwall_readback_pipe.sv",
+    "build/eco/src/rtl/gadwall.sv"
   ],
   "inc": [],
   "clocks": [
@@ -55,14 +55,17 @@
   "bench": {
     "top": "gadwall_tb",
     "files": [
-      "tb/gadwall_tb.sv"
+      "build/eco/src/tb/gadwall_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
+    "defines": [
+      "GADWALL_CASES=\"build/eco/src/tests/cases\""
+    ],
     "plusargs": [
       "+test=ratios +mem_phase_ps=1300",
       "+test=trigger +mem_phase_ps=2900",
@@ -79,7 +82,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/gadwall_model.py",
+  "model": "build/eco/src/model/gadwall_model.py",
   "macros": [
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
     "gadwall_channel"
