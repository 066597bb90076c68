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
@@ -383,9 +383,16 @@
     int busy_until;                       // estimated end of the sequencer's last drain
     int unknown_table_reads;
     drain_seen_t drain_seen [$];          // drain ends seen at the east port
+    string arithmetic;                    // pixel arithmetic of release 1.2, 1.1 or 1.0
+    bit round_half;
+    int count_shift;                      // 12 for quarter counts, else 14
 
     function new(int depth);
       this.depth = depth;
+      arithmetic = "1.2";
+      void'($value$plusargs("arithmetic=%s", arithmetic));
+      round_half = arithmetic != "1.0";
+      count_shift = arithmetic == "1.2" ? 12 : 14;
       foreach (lanes[k]) lanes[k] = new(k, depth);
       foreach (deadtime[i]) begin
         deadtime[i] = 0;
@@ -546,8 +553,12 @@
     function bit [63:0] pixel(lane_frame part, int strip, ref int unsigned deadtime_used [512],
                               ref int unsigned weight_used [512]);
       longint unsigned sums [4];
+      longint unsigned count_half;
+      longint unsigned weight_half;
       bit [63:0] word;
       foreach (sums[b]) sums[b] = 0;
+      count_half = round_half ? 1 << (count_shift - 1) : 0;
+      weight_half = round_half ? 1 << (27 - count_shift) : 0;
       for (int segment = 0; segment < 8; segment++) begin
         longint unsigned counts [4];
         longint unsigned total;
@@ -572,8 +583,8 @@
             unknown_table_reads++;
           weight_word = weight_used[weight_index];
           scale = b % 2 ? weight_word[31:16] : weight_word[15:0];
-          corrected = (counts[b] * factor) >> 14;
-          sums[b] += (corrected * scale) >> 14;
+          corrected = (counts[b] * factor + count_half) >> count_shift;
+          sums[b] += (corrected * scale + weight_half) >> (28 - count_shift);
         end
       end
       foreach (sums[b])
diff -ruN a/tb/dsc_tb.sv b/tb/dsc_tb.sv
--- a/tb/dsc_tb.sv
+++ b/tb/dsc_tb.sv
@@ -165,6 +165,11 @@
   int worst_pixel_latency;
   int worst_event_latency;
   int latency_frames;
+  real pixel_error_sum;                            // received pixel counts less the exact ones
+  int pixel_error_count;
+  int typed_frame;                                 // output frame with typed-in counts on bin k of lane k
+  int typed_counts [32];                           // by in-lane strip, -1 for none
+  int typed_seen;
 
   // TABLE CONTENTS
   int unsigned deadtime_content [512];
@@ -472,6 +477,13 @@
       fail($sformatf("no east_last on the 128th word of output frame %0d", frames_received));
     if (receive_index != 127 && last)
       fail($sformatf("east_last on word %0d of output frame %0d", receive_index, frames_received));
+    if (frames_received == typed_frame && typed_counts[receive_index % 32] >= 0) begin
+      typed_seen++;
+      if (data[16 * (receive_index / 32) +: 16] !== 16'(typed_counts[receive_index % 32]))
+        fail($sformatf("pixel word %0d of output frame %0d: bin %0d counts %0d, %0d by hand", receive_index,
+                       frames_received, receive_index / 32, data[16 * (receive_index / 32) +: 16],
+                       typed_counts[receive_index % 32]));
+    end
     item.data = data;
     item.shown = shown;
     received.push_back(item);
@@ -504,6 +516,8 @@
                        item.data[63:48], item.data[47:32], item.data[31:16], item.data[15:0]));
       if (compare_index == 0)
         measure_latency(frame, item.shown);
+      if (test_name == "workload")
+        add_pixel_error(frame, compare_index, item.data);
       compare_index++;
       if (compare_index == 128) begin
         compare_index = 0;
@@ -582,6 +596,37 @@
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
@@ -2251,11 +2296,15 @@
       end
   endtask
 
-  // Table load and read-back, ERROR cases, interval 63 and writes during a drain
+  // Table load and read-back, ERROR cases, interval 63, writes during a drain and rounding
   task automatic run_tables();
     int start;
     logic [31:0] data;
     table_write_t planned_write;
+    int hits [6];
+    int unsigned factors [6];
+    int unsigned weights [6];
+    int large_strip;
     watchdog_edges = 420000;
 
     // Reset values
@@ -2286,6 +2335,8 @@
     deadtime_content[0] = 32'h0000_6FFF;
     // A steep slope and a small factor in interval 16 of segment 3, where lanes 2 and 3 land
     deadtime_content[3 * 64 + 16] = 32'hFFFF_0800;
+    // f of almost 8.0 at the end of interval 15 of segment 4, for the held counter of lanes 2 and 3
+    deadtime_content[4 * 64 + 15] = 32'hFFFF_FFFF;
     load_tables(64);
     for (int i = 0; i < 512; i++) begin
       check_register(DEADTIME_BASE + 16'(4 * i), deadtime_content[i], $sformatf("DEADTIME[%0d]", i));
@@ -2324,6 +2375,62 @@
     check_register(CTRL, 32'd1, "CTRL with reserved bits written");
     wait_ready();
 
+    // Rounding of the pixel arithmetic. This frame comes first, so that on a faulty datapath the
+    // typed-in counts are compared before model mismatches of other frames end the run. Point 0
+    // of each segment has S = 0, so f = F, and lane k puts its hits on bin k.
+    // Strip 3, segment 7: 1 hit with f = 1.125 and W = 1.375, exactly 1.546875, which only rounding
+    // at both shifts of release 1.2 takes to 2 (1 in 1.0 and 1.1).
+    // Strip 6, segment 6: 3 hits with f = 1.5 and W = 1.375, exactly c = 4.5 and v = 6.1875,
+    // which gives 5 by truncation, 7 in 1.1 and 6 in 1.2.
+    // The other cases stand on bins 0 and 1 of strips 10 to 25, one segment each. In the first
+    // three n * f falls one below the half 2^11 of the count product, on it and one above it,
+    // in the last three c2 * W falls one below the half 2^15 of the weight product, on it and
+    // one above it.
+    hits = '{7, 9, 63, 143, 7, 156};
+    factors = '{16'h9A49, 16'hC800, 16'hB7BF, 16'h8631, 16'hB371, 16'hFA2D};
+    weights = '{16'h8B73, 16'hE5F3, 16'hF9D4, 16'hADB1, 16'h8000, 16'hEC37};
+    write_table(0, 7 * 64, 32'h0000_4800);
+    write_table(0, 6 * 64, 32'h0000_6000);
+    for (int pair = 0; pair < 2; pair++) begin
+      write_table(1, 3 * 16 + 7 * 2 + pair, 32'h5800_5800);
+      write_table(1, 6 * 16 + 6 * 2 + pair, 32'h5800_5800);
+    end
+    for (int i = 0; i < 6; i++) begin
+      write_table(0, i * 64, factors[i]);
+      write_table(1, (10 + 3 * i) * 16 + i * 2, (weights[i] << 16) | weights[i]);
+    end
+    typed_frame = frames_received;
+    typed_counts[3] = model.arithmetic == "1.2" ? 2 : 1;
+    typed_counts[6] = model.arithmetic == "1.0" ? 5 : model.arithmetic == "1.1" ? 7 : 6;
+    start = edge_count + 4;
+    for (int k = 0; k < 4; k++) begin
+      int cursor;
+      cursor = start;
+      offer_event(k, 3, 7, k, stamp(cursor, 0), cursor);
+      for (int n = 0; n < 3; n++)
+        offer_event(k, 6, 6, k, stamp(cursor + 2 + 2 * n, 0), cursor + 2 + 2 * n);
+      cursor += 10;
+      for (int i = 0; i < 6; i++)
+        for (int n = 0; n < 2 * hits[i]; n++) begin
+          offer_event(k, 10 + 3 * i, i, n % 2, stamp(cursor, 0), cursor);
+          cursor++;
+        end
+      offer_marker(k, first_number, cursor + 2);
+    end
+    settle(4000);
+    if (typed_seen != 8)
+      fail($sformatf("%0d pixel words with a typed-in count were received, expected 8", typed_seen));
+
+    // The loaded tables again for the frames that follow
+    for (int s = 0; s < 8; s++)
+      write_table(0, s * 64, deadtime_content[s * 64]);
+    for (int pair = 0; pair < 2; pair++) begin
+      write_table(1, 3 * 16 + 7 * 2 + pair, weight_content[3 * 16 + 7 * 2 + pair]);
+      write_table(1, 6 * 16 + 6 * 2 + pair, weight_content[6 * 16 + 6 * 2 + pair]);
+    end
+    for (int i = 0; i < 6; i++)
+      write_table(1, (10 + 3 * i) * 16 + i * 2, weight_content[(10 + 3 * i) * 16 + i * 2]);
+
     // Interval 63 of segment 0 (lane 0) and segment 7 (lane 1); lanes 2 and 3 saturate bin 1 of
     // one pixel segment, whose total then lies in interval 16
     start = edge_count + 4;
@@ -2344,10 +2451,34 @@
         offer_event(k, 6, 3, 0, stamp(start + 66710, 0), start + 66710);
       dropped_traffic(k, start + 66720, 65600);
     end
+
+    // Lanes 2 and 3 then fill bin k of segment 4 of a strip that their traffic left empty up to
+    // 65535, so that the segment total ends interval 15, where f = 7.999. A weight below 0.125
+    // with bits 4:0 all set keeps the pixel count below 65535, while q * W[4:0] reaches bits 19
+    // to 23 of the low slice of the weight product.
+    large_strip = -1;
+    for (int strip = 31; strip >= 0; strip--) begin
+      int total;
+      total = 0;
+      for (int k = 2; k < 4; k++)
+        for (int b = 0; b < 4; b++)
+          total += model.lanes[k].open.count(strip, 4, b);
+      if (total == 0)
+        large_strip = strip;
+    end
+    if (large_strip < 0) begin
+      fail("no strip of lanes 2 and 3 is empty in segment 4");
+      large_strip = 0;
+    end
+    weight_content[large_strip * 16 + 4 * 2 + 1] = 32'h02BF_041F;
+    write_table(1, large_strip * 16 + 4 * 2 + 1, weight_content[large_strip * 16 + 4 * 2 + 1]);
+    for (int k = 2; k < 4; k++)
+      for (int n = 0; n < 65600; n++)
+        offer_event(k, large_strip, 4, k, stamp(start + 132400 + n, 0), start + 132400 + n);
     for (int k = 0; k < 2; k++)
       dropped_traffic(k, start + 258900, 65600);
     wait_offers_done();
-    offer_markers(first_number, edge_count + 4);
+    offer_markers(first_number + 1, edge_count + 4);
     settle(4000);
     for (int k = 0; k < 4; k++)
       check_register(DROPPED_BASE + 16'(4 * k), 32'd65535, $sformatf("DROPPED[%0d] after 65,600 dropped words", k));
@@ -2356,7 +2487,7 @@
     start = edge_count + 4;
     for (int k = 0; k < 4; k++) begin
       random_traffic(k, start, start + 600, 90, 20, 15);
-      offer_marker(k, first_number + 1, start + 600);
+      offer_marker(k, first_number + 2, start + 600);
     end
     planned_write.weight = 0;
     planned_write.index = 2 * 64;
@@ -2570,6 +2701,11 @@
     worst_pixel_latency = 0;
     worst_event_latency = 0;
     latency_frames = 0;
+    pixel_error_sum = 0.0;
+    pixel_error_count = 0;
+    typed_frame = 0;
+    foreach (typed_counts[s]) typed_counts[s] = -1;
+    typed_seen = 0;
     first_number = random_below(256);
     stamp_base = random_below(1 << 20);
     foreach (offering[k]) offering[k] = 0;
@@ -2604,6 +2740,9 @@
     end
     $display("WINDOW_DEPTH %0d", depth);
     model = new(depth);
+    if (model.arithmetic != "1.0" && model.arithmetic != "1.1" && model.arithmetic != "1.2")
+      fail($sformatf("no pixel arithmetic %s, only 1.0, 1.1 and 1.2", model.arithmetic));
+    $display("pixel arithmetic %s", model.arithmetic);
     model.reset(edge_count);
     foreach (model.lanes[k]) begin
       model.lanes[k].entry_latency = ENTRY_LATENCY;
@@ -2641,6 +2780,10 @@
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
