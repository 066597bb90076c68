diff -ruN a/rtl/top/dsc_pixel_path.v b/rtl/top/dsc_pixel_path.v
--- a/rtl/top/dsc_pixel_path.v
+++ b/rtl/top/dsc_pixel_path.v
@@ -216,7 +216,9 @@
 
   // COUNT PRODUCT
   // n * f in three slices of the factor (bits 16:12, 11:6, 5:0), summed in
-  // the next stage.
+  // the next stage. The low slice also carries the rounding half 2^11 of
+  // c2 = (n * f + 2^11) >> 12; at most 65535 * 63 + 2048 = 4,130,753, so it
+  // keeps its 22 bits and the sum stage is unchanged.
   reg  [20:0] product_a_high;
   reg  [21:0] product_a_middle;
   reg  [21:0] product_a_low;
@@ -230,25 +232,30 @@
   always @(posedge path_clock) begin
     product_a_high <= count_a * factor[16:12];
     product_a_middle <= count_a * factor[11:6];
-    product_a_low <= count_a * factor[5:0];
+    product_a_low <= count_a * factor[5:0] + 22'd2048;
     product_b_high <= count_b * factor[16:12];
     product_b_middle <= count_b * factor[11:6];
-    product_b_low <= count_b * factor[5:0];
+    product_b_low <= count_b * factor[5:0] + 22'd2048;
     product_first <= (factor_segment == 3'd0);
     product_strip_end <= second_pending & (factor_segment == 3'd7);
     product_frame_end <= second_pending & (factor_segment == 3'd7) & (factor_strip == 5'd31) & factor_last_lane;
   end
 
   // SCALED COUNT
-  // c = n * f >> 14
+  // c2 = (n * f + 2^11) >> 12 in quarter counts, held as its whole counts
+  // q = c2 >> 2 and its quarters r = c2 & 3.
   wire [32:0] scaled_a_sum;
   wire [32:0] scaled_b_sum;
   wire [18:0] scaled_a_next;
   wire [18:0] scaled_b_next;
-  wire [13:0] unused_scaled_a_fraction;
-  wire [13:0] unused_scaled_b_fraction;
+  wire [1:0]  scaled_a_quarters_next;
+  wire [1:0]  scaled_b_quarters_next;
+  wire [11:0] unused_scaled_a_fraction;
+  wire [11:0] unused_scaled_b_fraction;
   reg  [18:0] scaled_a;
   reg  [18:0] scaled_b;
+  reg  [1:0]  scaled_a_quarters;
+  reg  [1:0]  scaled_b_quarters;
   reg         scaled_first;
   reg         scaled_strip_end;
   reg         scaled_frame_end;
@@ -256,12 +263,14 @@
 
   assign scaled_a_sum = {product_a_high, 12'd0} + {5'd0, product_a_middle, 6'd0} + {11'd0, product_a_low};
   assign scaled_b_sum = {product_b_high, 12'd0} + {5'd0, product_b_middle, 6'd0} + {11'd0, product_b_low};
-  assign {scaled_a_next, unused_scaled_a_fraction} = scaled_a_sum;
-  assign {scaled_b_next, unused_scaled_b_fraction} = scaled_b_sum;
+  assign {scaled_a_next, scaled_a_quarters_next, unused_scaled_a_fraction} = scaled_a_sum;
+  assign {scaled_b_next, scaled_b_quarters_next, unused_scaled_b_fraction} = scaled_b_sum;
 
   always @(posedge path_clock) begin
     scaled_a <= scaled_a_next;
     scaled_b <= scaled_b_next;
+    scaled_a_quarters <= scaled_a_quarters_next;
+    scaled_b_quarters <= scaled_b_quarters_next;
     scaled_first <= product_first;
     scaled_strip_end <= product_strip_end;
     scaled_frame_end <= product_frame_end;
@@ -269,9 +278,17 @@
   end
 
   // WEIGHT PRODUCT
-  // c * W in three slices of the weight (bits 15:11, 10:5, 4:0).
+  // q * W in three slices of the weight (bits 15:11, 10:5, 4:0). The low
+  // slice also carries the quarters' share (r * W) >> 2 and the rounding half
+  // 2^13, so that v = (c2 * W + 2^15) >> 16 = (q * W + ((r * W) >> 2) + 2^13)
+  // >> 14 exactly; at most 524287 * 31 + 49151 + 8192 = 16,310,240, so it
+  // keeps its 24 bits.
   wire [15:0] weight_a;
   wire [15:0] weight_b;
+  wire [15:0] quarters_a_share;
+  wire [15:0] quarters_b_share;
+  wire [1:0]  unused_quarters_a_share;
+  wire [1:0]  unused_quarters_b_share;
   reg  [23:0] weighted_a_high;
   reg  [24:0] weighted_a_middle;
   reg  [23:0] weighted_a_low;
@@ -284,14 +301,16 @@
 
   assign weight_a = weight_word[15:0];
   assign weight_b = weight_word[31:16];
+  assign {quarters_a_share, unused_quarters_a_share} = scaled_a_quarters * weight_a;
+  assign {quarters_b_share, unused_quarters_b_share} = scaled_b_quarters * weight_b;
 
   always @(posedge path_clock) begin
     weighted_a_high <= scaled_a * weight_a[15:11];
     weighted_a_middle <= scaled_a * weight_a[10:5];
-    weighted_a_low <= scaled_a * weight_a[4:0];
+    weighted_a_low <= scaled_a * weight_a[4:0] + {8'd0, quarters_a_share} + 24'd8192;
     weighted_b_high <= scaled_b * weight_b[15:11];
     weighted_b_middle <= scaled_b * weight_b[10:5];
-    weighted_b_low <= scaled_b * weight_b[4:0];
+    weighted_b_low <= scaled_b * weight_b[4:0] + {8'd0, quarters_b_share} + 24'd8192;
     weighted_first <= scaled_first;
     weighted_strip_end <= scaled_strip_end;
     weighted_frame_end <= scaled_frame_end;
diff -ruN a/tb/dsc_model.sv b/tb/dsc_model.sv
--- a/tb/dsc_model.sv
+++ b/tb/dsc_model.sv
@@ -383,9 +383,14 @@
     int busy_until;                       // estimated end of the sequencer's last drain
     int unknown_table_reads;
     drain_seen_t drain_seen [$];          // drain ends seen at the east port
+    string arithmetic;                    // pixel arithmetic of release 1.1, or 1.0's truncation
+    bit round_half;
 
     function new(int depth);
       this.depth = depth;
+      arithmetic = "1.1";
+      void'($value$plusargs("arithmetic=%s", arithmetic));
+      round_half = arithmetic != "1.0";
       foreach (lanes[k]) lanes[k] = new(k, depth);
       foreach (deadtime[i]) begin
         deadtime[i] = 0;
@@ -546,8 +551,10 @@
     function bit [63:0] pixel(lane_frame part, int strip, ref int unsigned deadtime_used [512],
                               ref int unsigned weight_used [512]);
       longint unsigned sums [4];
+      longint unsigned half;
       bit [63:0] word;
       foreach (sums[b]) sums[b] = 0;
+      half = round_half ? 1 << 13 : 0;
       for (int segment = 0; segment < 8; segment++) begin
         longint unsigned counts [4];
         longint unsigned total;
@@ -572,8 +579,8 @@
             unknown_table_reads++;
           weight_word = weight_used[weight_index];
           scale = b % 2 ? weight_word[31:16] : weight_word[15:0];
-          corrected = (counts[b] * factor) >> 14;
-          sums[b] += (corrected * scale) >> 14;
+          corrected = (counts[b] * factor + half) >> 14;
+          sums[b] += (corrected * scale + half) >> 14;
         end
       end
       foreach (sums[b])
diff -ruN a/tb/dsc_tb.sv b/tb/dsc_tb.sv
--- a/tb/dsc_tb.sv
+++ b/tb/dsc_tb.sv
@@ -165,6 +165,12 @@
   int worst_pixel_latency;
   int worst_event_latency;
   int latency_frames;
+  real pixel_error_sum;                            // received pixel counts less the exact ones
+  int pixel_error_count;
+  int typed_frame;                                 // output frame with a typed-in count on bin k of lane k
+  int typed_strip;                                 // in-lane strip of that count, -1 for none
+  int typed_count;
+  int typed_seen;
 
   // TABLE CONTENTS
   int unsigned deadtime_content [512];
@@ -467,6 +473,12 @@
       fail($sformatf("no east_last on the 128th word of output frame %0d", frames_received));
     if (receive_index != 127 && last)
       fail($sformatf("east_last on word %0d of output frame %0d", receive_index, frames_received));
+    if (typed_strip >= 0 && frames_received == typed_frame && receive_index % 32 == typed_strip) begin
+      typed_seen++;
+      if (data[16 * (receive_index / 32) +: 16] !== 16'(typed_count))
+        fail($sformatf("pixel word %0d of output frame %0d: bin %0d counts %0d, %0d by hand", receive_index,
+                       frames_received, receive_index / 32, data[16 * (receive_index / 32) +: 16], typed_count));
+    end
     item.data = data;
     item.shown = shown;
     received.push_back(item);
@@ -499,6 +511,8 @@
                        item.data[63:48], item.data[47:32], item.data[31:16], item.data[15:0]));
       if (compare_index == 0)
         measure_latency(frame, item.shown);
+      if (test_name == "workload")
+        add_pixel_error(frame, compare_index, item.data);
       compare_index++;
       if (compare_index == 128) begin
         compare_index = 0;
@@ -577,6 +591,37 @@
     end
   endfunction
 
+  // Each unsaturated pixel count against the exact sum of n * f * W / 2^28, with f as the
+  // specification interpolates it
+  function automatic void add_pixel_error(pixel_frame frame, int word_index, logic [63:0] data);
+    lane_frame part;
+    int strip;
+    part = frame.part[word_index / 32];
+    strip = word_index % 32;
+    for (int b = 0; b < 4; b++) begin
+      real exact;
+      if (data[16 * b +: 16] == 16'hFFFF)
+        continue;
+      exact = 0.0;
+      for (int segment = 0; segment < 8; segment++) begin
+        int total;
+        int unsigned point;
+        int unsigned weight_word;
+        longint factor;
+        total = 0;
+        for (int c = 0; c < 4; c++)
+          total += part.count(strip, segment, c);
+        point = model.deadtime[segment * 64 + (total >> 12)];
+        factor = point[15:0] + ((longint'(point[31:16]) * (total & 12'hFFF)) >> 12);
+        weight_word = model.weight[strip * 16 + segment * 2 + b / 2];
+        exact += real'(part.count(strip, segment, b)) * real'(factor) *
+                 real'(b % 2 ? weight_word[31:16] : weight_word[15:0]) / real'(1 << 28);
+      end
+      pixel_error_sum += real'(data[16 * b +: 16]) - exact;
+      pixel_error_count++;
+    end
+  endfunction
+
   function automatic void scoreboard_reset();
     received.delete();
     pixel_shown.delete();
@@ -2073,11 +2118,14 @@
       end
   endtask
 
-  // Table load and read-back, ERROR cases, interval 63 and writes during a drain
+  // Table load and read-back, ERROR cases, interval 63, writes during a drain and rounding
   task automatic run_tables();
     int start;
     logic [31:0] data;
     table_write_t planned_write;
+    int hits [5];
+    int unsigned factors [5];
+    int unsigned weights [5];
     watchdog_edges = 420000;
 
     // Reset values
@@ -2194,6 +2242,43 @@
     wait_edge(start + 600 + depth + 2200);
     model.planned.delete();
     settle(4000);
+
+    // Rounding of the pixel arithmetic, with S = 0 at point 0 of each segment used, so that f = F.
+    // Lane k puts 3 hits on bin k of strip 6, segment 6, with f = 1.5 and W = 1.375. Exactly
+    // c = 4.5 and v = 6.1875, so rounding half up at both shifts gives 7, truncation 5, and
+    // rounding at one shift only 6. The other cases stand on bins 0 and 1 of strips 10 to 22,
+    // one segment each, with n * f and c * W one below a half, on it or just above it, and the
+    // bits of the low slices of both products set in turn.
+    hits = '{1, 273, 11, 81, 131};
+    factors = '{16'h5FFF, 16'hDC7C, 16'hFE40, 16'hDF36, 16'h407F};
+    weights = '{16'h9FFF, 16'h58B9, 16'h4F58, 16'h97FE, 16'h4000};
+    write_table(0, 6 * 64, 32'h0000_6000);
+    write_table(1, 6 * 16 + 6 * 2, 32'h5800_5800);
+    write_table(1, 6 * 16 + 6 * 2 + 1, 32'h5800_5800);
+    for (int i = 0; i < 5; i++) begin
+      write_table(0, i * 64, factors[i]);
+      write_table(1, (10 + 3 * i) * 16 + i * 2, (weights[i] << 16) | weights[i]);
+    end
+    typed_frame = frames_received;
+    typed_strip = 6;
+    typed_count = model.round_half ? 7 : 5;
+    start = edge_count + 4;
+    for (int k = 0; k < 4; k++) begin
+      int cursor;
+      cursor = start;
+      for (int n = 0; n < 3; n++)
+        offer_event(k, 6, 6, k, stamp(cursor + 2 * n, 0), cursor + 2 * n);
+      cursor += 6;
+      for (int i = 0; i < 5; i++)
+        for (int n = 0; n < 2 * hits[i]; n++) begin
+          offer_event(k, 10 + 3 * i, i, n % 2, stamp(cursor, 0), cursor);
+          cursor++;
+        end
+      offer_marker(k, first_number + 2, cursor + 2);
+    end
+    settle(4000);
+    if (typed_seen != 4)
+      fail($sformatf("%0d pixel words with a typed-in count were received, expected 4", typed_seen));
   endtask
 
   // Words that the lane drops, one a cycle: reserved kinds and events for other lanes' strips
@@ -2392,6 +2477,11 @@
     worst_pixel_latency = 0;
     worst_event_latency = 0;
     latency_frames = 0;
+    pixel_error_sum = 0.0;
+    pixel_error_count = 0;
+    typed_frame = 0;
+    typed_strip = -1;
+    typed_seen = 0;
     first_number = random_below(256);
     stamp_base = random_below(1 << 20);
     foreach (offering[k]) offering[k] = 0;
@@ -2426,6 +2516,9 @@
     end
     $display("WINDOW_DEPTH %0d", depth);
     model = new(depth);
+    if (model.arithmetic != "1.0" && model.arithmetic != "1.1")
+      fail($sformatf("no pixel arithmetic %s, only 1.0 and 1.1", model.arithmetic));
+    $display("pixel arithmetic %s", model.arithmetic);
     model.reset(edge_count);
     foreach (model.lanes[k]) begin
       model.lanes[k].entry_latency = ENTRY_LATENCY;
@@ -2463,6 +2556,10 @@
       $display("FIGURE events_per_cycle %0.3f", real'(counted_events) / real'(count_to - count_from));
       $display("FIGURE pixel_latency_cycles %0d", worst_pixel_latency);
       $display("FIGURE event_latency_margin_cycles %0d", 9 + depth - worst_event_latency);
+      if (pixel_error_count == 0)
+        fail("no pixel count was compared with the exact arithmetic");
+      else
+        $display("FIGURE pixel_error_mcounts %0d", int'(1000.0 * pixel_error_sum / pixel_error_count));
       if (real'(counted_events) / real'(count_to - count_from) < 4.0)
         fail("fewer than 4.0 events a cycle");
       if (9 + depth - worst_event_latency < 0)
