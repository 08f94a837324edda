--- a/rtl/skathi_bcr.sv
+++ b/rtl/skathi_bcr.sv
@@ -377,9 +377,11 @@
   );
 
   // Partitions. The window bus enters both north partitions, which relay it south.
+  // Each partition takes the top's synchronized reset into its own
+  // synchronizer, so every partition leaves reset two edges after the top.
   bcr_quad u_quad_nw (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(core_rst_n),
     .scan_en(scan_en),
     .test_mode(test_mode),
     .up_position(2'(NW)),
@@ -432,7 +434,7 @@
 
   bcr_quad u_quad_ne (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(core_rst_n),
     .scan_en(scan_en),
     .test_mode(test_mode),
     .up_position(2'(NE)),
@@ -485,7 +487,7 @@
 
   bcr_quad u_quad_sw (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(core_rst_n),
     .scan_en(scan_en),
     .test_mode(test_mode),
     .up_position(2'(SW)),
@@ -538,7 +540,7 @@
 
   bcr_quad u_quad_se (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(core_rst_n),
     .scan_en(scan_en),
     .test_mode(test_mode),
     .up_position(2'(SE)),
--- a/tb/bcr_model.sv
+++ b/tb/bcr_model.sv
@@ -35,6 +35,7 @@
   localparam int BURSTS = 64;
   localparam int FRAME_BITS = 52;
   localparam int CHAIN_RETURN = 38;
+  localparam int QUAD_RESET_LAG = 2;
   localparam int PHASE_MASK = (1 << PHASE_W) - 1;
   localparam logic [31:0] TOP_ID = 32'h42435201;
   localparam logic [23:0] QUAD_ID = 24'h424351;
@@ -136,6 +137,10 @@
 
   int now;
 
+  // The partitions leave reset two edges after the top, so their lanes take
+  // no word before this one (test_mode releases everything together).
+  int lane_first_word;
+
   // top registers
   int window_latency;
   bit window_enable;
@@ -386,6 +391,7 @@
 
   task automatic core_reset();
     now = 0;
+    lane_first_word = test_mode ? 0 : QUAD_RESET_LAG;
 
     window_latency = 8;
     window_enable = 1'b1;
@@ -538,7 +544,7 @@
 
     // lane outputs, from the NCO registers of the last cycle
     word = now - 6;
-    if (word >= 0) begin
+    if (word >= lane_first_word) begin
       for (int n = 0; n < LANES; n++) begin
         out_phase[n] = ((phase[n] - 32 * period[n]) & PHASE_MASK) >> 7;
         out_period[n] = period[n] >> 4;
@@ -727,7 +733,9 @@
     word_start[word % 16] = word_in_window[word % 16] && burst_start[b] == word;
     word_end[word % 16] = word_in_window[word % 16] && burst_end[b] == word;
     word_burst[word % 16] = mark_id;
-    for (int n = 0; n < LANES; n++) predict(n, word, b);
+    if (word >= lane_first_word) begin
+      for (int n = 0; n < LANES; n++) predict(n, word, b);
+    end
   endtask
 
   // Prediction, relock, loop sum and statistics of one lane's word
