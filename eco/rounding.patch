--- a/rtl/top/dsc_pixel_path.v
+++ b/rtl/top/dsc_pixel_path.v
@@ -216,7 +216,9 @@
 
   // COUNT PRODUCT
   // n * f in three slices of the factor (bits 16:12, 11:6, 5:0), summed in
-  // the next stage.
+  // the next stage. The low slice also carries the rounding half 2^13 of
+  // c = (n * f + 2^13) >> 14; at most 65535 * 63 + 8192 = 4,136,897, so it
+  // keeps its 22 bits and the sum stage is unchanged.
   reg  [20:0] product_a_high;
   reg  [21:0] product_a_middle;
   reg  [21:0] product_a_low;
@@ -230,17 +232,17 @@
   always @(posedge path_clock) begin
     product_a_high <= count_a * factor[16:12];
     product_a_middle <= count_a * factor[11:6];
-    product_a_low <= count_a * factor[5:0];
+    product_a_low <= count_a * factor[5:0] + 22'd8192;
     product_b_high <= count_b * factor[16:12];
     product_b_middle <= count_b * factor[11:6];
-    product_b_low <= count_b * factor[5:0];
+    product_b_low <= count_b * factor[5:0] + 22'd8192;
     product_first <= (factor_segment == 3'd0);
     product_strip_end <= second_pending & (factor_segment == 3'd7);
     product_frame_end <= second_pending & (factor_segment == 3'd7) & (factor_strip == 5'd31) & factor_last_lane;
   end
 
   // SCALED COUNT
-  // c = n * f >> 14
+  // c = (n * f + 2^13) >> 14, rounded half up
   wire [32:0] scaled_a_sum;
   wire [32:0] scaled_b_sum;
   wire [18:0] scaled_a_next;
@@ -269,7 +271,9 @@
   end
 
   // WEIGHT PRODUCT
-  // c * W in three slices of the weight (bits 15:11, 10:5, 4:0).
+  // c * W in three slices of the weight (bits 15:11, 10:5, 4:0). The low
+  // slice also carries the rounding half 2^13 of v = (c * W + 2^13) >> 14; at
+  // most 524287 * 31 + 8192 = 16,261,089, so it keeps its 24 bits.
   wire [15:0] weight_a;
   wire [15:0] weight_b;
   reg  [23:0] weighted_a_high;
@@ -288,17 +292,17 @@
   always @(posedge path_clock) begin
     weighted_a_high <= scaled_a * weight_a[15:11];
     weighted_a_middle <= scaled_a * weight_a[10:5];
-    weighted_a_low <= scaled_a * weight_a[4:0];
+    weighted_a_low <= scaled_a * weight_a[4:0] + 24'd8192;
     weighted_b_high <= scaled_b * weight_b[15:11];
     weighted_b_middle <= scaled_b * weight_b[10:5];
-    weighted_b_low <= scaled_b * weight_b[4:0];
+    weighted_b_low <= scaled_b * weight_b[4:0] + 24'd8192;
     weighted_first <= scaled_first;
     weighted_strip_end <= scaled_strip_end;
     weighted_frame_end <= scaled_frame_end;
   end
 
   // WEIGHTED VALUE
-  // v = c * W >> 14
+  // v = (c * W + 2^13) >> 14, rounded half up
   wire [34:0] value_a_sum;
   wire [34:0] value_b_sum;
   wire [20:0] value_a_next;
