diff -ruN a/rtl/orpine_sf.v b/rtl/orpine_sf.v
--- a/rtl/orpine_sf.v
+++ b/rtl/orpine_sf.v
@@ -119,6 +119,8 @@
   wire [37:0]  f4_addr;
 
   wire         filter_en;
+  wire         filter_en_ports;
+  wire         fill_overrun;
   wire         affinity_hamming;
   wire         stream_off;
   wire         cache_off;
@@ -227,7 +229,7 @@
         .f3_addr           (f3_addr),
         .f4_valid          (f4_valid),
         .f4_addr           (f4_addr),
-        .filter_en         (filter_en),
+        .filter_en         (filter_en_ports),
         .stream_on         (stream_on),
         .stream_off        (stream_off),
         .cache_off         (cache_off),
@@ -312,9 +314,14 @@
     .f3_valid   (f3_valid),
     .f3_addr    (f3_addr),
     .f4_valid   (f4_valid),
-    .f4_addr    (f4_addr)
+    .f4_addr    (f4_addr),
+    .fill_overrun (fill_overrun)
   );
 
+  // After a fill overrun the stream registers and the wrap tracker may have lost a line, so every port passes every
+  // snoop until the next reset. CTRL.filter_en itself keeps its written value.
+  assign filter_en_ports = filter_en & ~fill_overrun;
+
   // range filter
   sf_range u_range (
     .clk           (clk),
@@ -374,6 +381,7 @@
     .stream_on        (stream_on),
     .active_set       (active_set),
     .tracker_count    (tracker_count),
+    .fill_overrun     (fill_overrun),
     .cfg_valid        (cfg_valid),
     .cfg_rid          (cfg_rid),
     .cfg_data         (cfg_data),
diff -ruN a/rtl/sf_cfg.v b/rtl/sf_cfg.v
--- a/rtl/sf_cfg.v
+++ b/rtl/sf_cfg.v
@@ -17,6 +17,7 @@
     input  wire            stream_on,
     input  wire            active_set,
     input  wire [9:0]      tracker_count,
+    input  wire            fill_overrun,
     output reg             cfg_valid,
     output reg  [7:0]      cfg_rid,
     output reg  [31:0]     cfg_data,
@@ -181,7 +182,7 @@
     always @(*) begin
         case (req_index)
             INDEX_CTRL: read_value = {18'd0, threshold, range_en, cache_off, stream_off, affinity_hamming, filter_en};
-            INDEX_STATUS: read_value = {16'd0, bist_fail, error, stream_on, init_busy, bist_done, bist_busy};
+            INDEX_STATUS: read_value = {15'd0, fill_overrun, bist_fail, error, stream_on, init_busy, bist_done, bist_busy};
             INDEX_STREAM: read_value = {20'd0, tracker_count, 1'b0, active_set};
             6'h10: read_value = base_low[0*32 +: 32];
             6'h11: read_value = {26'd0, base_high[0*6 +: 6]};
diff -ruN a/rtl/sf_fill_in.v b/rtl/sf_fill_in.v
--- a/rtl/sf_fill_in.v
+++ b/rtl/sf_fill_in.v
@@ -16,7 +16,8 @@
     output reg         f3_valid,
     output reg  [37:0] f3_addr,
     output reg         f4_valid,
-    output reg  [37:0] f4_addr
+    output reg  [37:0] f4_addr,
+    output reg         fill_overrun
 );
 
     // Shift valid bits
@@ -34,6 +35,18 @@
         end
     end
 
+    // Fill overrun
+    // Fills come at most every second cycle. Two in consecutive cycles meet in F1 and F2, where the stream unit keeps
+    // one address copy and the wrap tracker reads in F2 what it writes in F3, so their state may lose the first
+    // fill's line. The flag holds until a reset of the slice, which alone rebuilds that state.
+    always @(posedge clk) begin
+        if (rst) begin
+            fill_overrun <= 1'b0;
+        end else begin
+            fill_overrun <= fill_overrun | (f1_valid & f2_valid);
+        end
+    end
+
     // Shift addresses
     always @(posedge clk) begin
         f1_addr <= fill_addr;
