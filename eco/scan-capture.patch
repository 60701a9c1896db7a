Release 2.1: scan capture through the clock gates.
Every rce_clock_gate takes scan_en as its test enable in place of scan_mode, so the
gates are open in shift and follow their functional enables in capture. scan_mode is
left with the reset synchronizer bypass alone. Release 2.0's rtl/ is unchanged, and
make applies this to a copy (patch -p1 from the repository root).

--- a/rtl/rce.sv
+++ b/rtl/rce.sv
@@ -107,7 +107,7 @@
     rce_mitigation u_mitigation (
       .clk                (clk),
       .rst_n              (core_rst_n),
-      .scan_mode          (scan_mode),
+      .scan_en            (scan_en),
       .enable             (mitigation_enable),
       .threshold          (mitigation_threshold),
       .sample_valid       (accepted_valid),
@@ -186,7 +186,7 @@
   rce_seq u_seq (
     .clk               (clk),
     .rst_n             (core_rst_n),
-    .scan_mode         (scan_mode),
+    .scan_en           (scan_en),
     .run               (run),
     .frame_stored      (frame_stored),
     .busy              (busy),
@@ -283,7 +283,7 @@
   rce_issue u_issue (
     .clk              (clk),
     .rst_n            (core_rst_n),
-    .scan_mode        (scan_mode),
+    .scan_en          (scan_en),
     .issue_enable     (issue_enable),
     .set_ready        (set_ready),
     .set_end          (set_end),
@@ -384,7 +384,6 @@
     rce_bank u_bank (
       .clk          (clk),
       .rst_n        (core_rst_n),
-      .scan_mode    (scan_mode),
       .scan_en      (scan_en),
       .write_select (bank_write_select[b]),
       .source_row   (source_row),
@@ -408,7 +407,7 @@
     rce_clock_gate u_lane_gate (
       .clk         (clk),
       .enable      (processing),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (lane_clk)
     );
 
@@ -442,7 +441,7 @@
   rce_map u_map (
     .clk                  (clk),
     .rst_n                (core_rst_n),
-    .scan_mode            (scan_mode),
+    .scan_en              (scan_en),
     .result_magnitude     (result_magnitude),
     .result_address       (result_address),
     .result_slot          (result_slot),
@@ -476,7 +475,7 @@
   rce_stats u_stats (
     .clk             (clk),
     .rst_n           (core_rst_n),
-    .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
     .processing      (processing),
     .clear           (stats_clear),
     .beat_valid      (beat_valid),
@@ -557,7 +556,7 @@
   rce_bridge u_bridge (
     .hclk               (hclk),
     .hresetn            (hresetn),
-    .scan_mode          (scan_mode),
+    .scan_en            (scan_en),
     .bus_start          (bus_start),
     .bus_write          (bus_write),
     .bus_address        (bus_address),
--- a/rtl/rce_bank.sv
+++ b/rtl/rce_bank.sv
@@ -3,7 +3,6 @@
 (
   input  logic                clk,
   input  logic                rst_n,
-  input  logic                scan_mode,
   input  logic                scan_en,
 
   // port A writers: lane 0, lane 1, ingest
@@ -61,7 +60,7 @@
   rce_clock_gate u_output_gate (
     .clk         (clk),
     .enable      (read_strobe),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (output_clk)
   );
 
--- a/rtl/rce_bridge.sv
+++ b/rtl/rce_bridge.sv
@@ -2,7 +2,7 @@
   // hclk half
   input  logic        hclk,
   input  logic        hresetn,
-  input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        bus_start,
   input  logic        bus_write,
   input  logic [15:0] bus_address,
@@ -132,7 +132,7 @@
   rce_clock_gate u_held_gate (
     .clk         (hclk),
     .enable      (raise),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (held_clk)
   );
 
@@ -184,7 +184,7 @@
   rce_clock_gate u_request_gate (
     .clk         (clk),
     .enable      (start),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (request_clk)
   );
 
@@ -198,7 +198,7 @@
   rce_clock_gate u_response_gate (
     .clk         (clk),
     .enable      (serving & response_valid),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (response_clk)
   );
 
--- a/rtl/rce_issue.sv
+++ b/rtl/rce_issue.sv
@@ -3,7 +3,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
-  input  logic                 scan_mode,
+  input  logic                 scan_en,
 
   // next set from the sequencer
   input  logic                 issue_enable,
@@ -192,7 +192,7 @@
   rce_clock_gate u_config_gate (
     .clk         (clk),
     .enable      (set_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (config_clk)
   );
 
--- a/rtl/rce_map.sv
+++ b/rtl/rce_map.sv
@@ -3,7 +3,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
-  input  logic                 scan_mode,
+  input  logic                 scan_en,
 
   // magnitudes at cycle LATENCY
   input  logic                 result_magnitude [LANES],
@@ -84,7 +84,7 @@
     rce_clock_gate u_half_gate (
       .clk         (clk),
       .enable      (result_magnitude[0] & ~result_slot),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (half_clk)
     );
 
@@ -104,7 +104,7 @@
   rce_clock_gate u_beat_gate (
     .clk         (clk),
     .enable      (beat_next),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (beat_clk)
   );
 
@@ -125,7 +125,7 @@
     rce_clock_gate u_gate (
       .clk         (clk),
       .enable      (beat_valid & (write_pointer == 5'(entry))),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
 
--- a/rtl/rce_mitigation.sv
+++ b/rtl/rce_mitigation.sv
@@ -3,7 +3,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
-  input  logic                 scan_mode,
+  input  logic                 scan_en,
 
   // MIT_CTRL.ENABLE and MIT_THRESHOLD
   input  logic                 enable,
@@ -156,7 +156,7 @@
     rce_clock_gate u_gate (
       .clk         (clk),
       .enable      (measure_valid & (channel == 2'(c))),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (channel_clk)
     );
 
--- a/rtl/rce_seq.sv
+++ b/rtl/rce_seq.sv
@@ -3,7 +3,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
-  input  logic                 scan_mode,
+  input  logic                 scan_en,
 
   // frame control
   input  logic                 run,
@@ -191,7 +191,7 @@
   rce_clock_gate u_result_gate (
     .clk         (clk),
     .enable      (finish & ~error_stop_seen),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (result_clk)
   );
 
@@ -268,7 +268,7 @@
     rce_clock_gate u_gate (
       .clk         (clk),
       .enable      (fetch_stage[1][2] & selected),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (word_clk[word])
     );
   end
--- a/rtl/rce_stats.sv
+++ b/rtl/rce_stats.sv
@@ -1,7 +1,7 @@
 module rce_stats (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        processing,
   input  logic        clear,
 
@@ -30,14 +30,14 @@
   rce_clock_gate u_stage_gate (
     .clk         (clk),
     .enable      (processing),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (stage_clk)
   );
 
   rce_clock_gate u_total_gate (
     .clk         (clk),
     .enable      (processing & (clear | pair_valid)),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (total_clk)
   );
 
