Clock gates of the low-power revision, applied to the revision's copy after the
quarter-count patch. Every gate is a dsc_clock_gate with scan_en as its test
enable, and each enable is the condition under which its registers load a new
value, or a superset of it, so the function at the ports is unchanged. Gates of
registers with a reset also open in reset. Where the enable is exactly the
load condition, the gated registers load on every edge of their gated clock,
with no branch that repeats the enable. The counter's bank states stay on the
free clock, since each state waits for one event and a gate open for all of
them would leave hold branches that never run.

Called for by release 1.3's sign-off power reports on the bench's workload:

  dsc_lane     power_mw 18.80  sequential_power_mw 11.86  clock_power_mw 3.81
  dsc_top_eco  power_mw 80.89  sequential_power_mw 3.30   clock_power_mw 1.92

and by these register groups of power/instances.tsv, whose enables are idle on
most cycles of the workload (duty in the revision's run record, section "Where
the power goes"):

  dsc_lane     u_window entries         1,142 registers  6.24 mW  active 63.1%
  dsc_lane     u_drain (all but start)    160 registers  0.79 mW  active  3.1%
  dsc_lane     u_accidental.live          192 registers  0.90 mW  active  0.2 to 0.5%
  dsc_lane     u_accidental.acc_count      24 registers  0.11 mW  active  0.1%
  dsc_lane     u_fifo.slot_data           120 registers  0.60 mW  active  0%
  dsc_lane     u_fifo SRAM port registers  50 registers  0.27 mW  active  0%
  dsc_lane     u_fifo marker queue         36 registers  0.18 mW  active  0%
  dsc_lane     u_fifo item fields         113 registers  0.62 mW  active 63.0%
  dsc_lane     u_counter clear counter     10 registers  0.05 mW  active after reset only
  dsc_top_eco  u_pixel_output data        194 registers  0.94 mW  active  0 to 0.8%
  dsc_top_eco  u_core_access held access   75 registers  0.35 mW  active  0.1 to 1.7%
  dsc_top_eco  u_sequencer.number_q        32 registers  0.14 mW  active  0%
  dsc_top_eco  u_config counters, read     72 registers  0.35 mW  active  0 to 0.2%

diff -ruN a/rtl/lane/dsc_accidental.v b/rtl/lane/dsc_accidental.v
--- a/rtl/lane/dsc_accidental.v
+++ b/rtl/lane/dsc_accidental.v
@@ -11,28 +11,44 @@
 );
 
   // LIVE COUNTERS
-  // One event adds at most one, so a single incrementer serves all eight counters.
-  reg  [191:0] live;
+  // One event adds at most one, so a single incrementer serves all eight
+  // counters. Each counter has a clock gate of its own, open for a hit on its
+  // segment, at the frame close and in reset.
+  wire [191:0] live;
   wire [23:0]  live_selected;
   wire [23:0]  live_incremented;
-  integer      segment;
 
   assign live_selected = live[24 * hit_segment +: 24];
   assign live_incremented = (live_selected == 24'hFFFFFF) ? live_selected : live_selected + 24'd1;
 
-  always @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
-      live <= 192'd0;
-    end else if (frame_closed) begin
-      live <= 192'd0;
-    end else if (hit) begin
-      for (segment = 0; segment < 8; segment = segment + 1) begin
-        if (hit_segment == segment[2:0]) begin
-          live[24 * segment +: 24] <= live_incremented;
+  genvar segment;
+  generate
+    for (segment = 0; segment < 8; segment = segment + 1) begin : live_segment
+      reg  [23:0] count;
+      wire        live_enable;
+      wire        live_clock;
+
+      assign live_enable = ~reset_n | frame_closed | (hit & (hit_segment == segment));
+      assign live[24 * segment +: 24] = count;
+
+      dsc_clock_gate u_live_gate (
+        .clk         (clk),
+        .enable      (live_enable),
+        .test_enable (scan_en),
+        .gated_clk   (live_clock)
+      );
+
+      always @(posedge live_clock or negedge reset_n) begin
+        if (!reset_n) begin
+          count <= 24'd0;
+        end else if (frame_closed) begin
+          count <= 24'd0;
+        end else begin
+          count <= live_incremented;
         end
       end
     end
-  end
+  endgenerate
 
   // SNAPSHOTS
   wire         snapshot_clk;
@@ -54,15 +70,36 @@
   end
 
   // READ PORT
-  reg [2:0] select;
+  // The read register loads only when the selected snapshot differs from it,
+  // or in reset.
+  reg  [2:0]  select;
+  wire [23:0] selected;
+  wire        read_enable;
+  wire        read_clock;
+
+  assign selected = snapshot[24 * select +: 24];
+  assign read_enable = ~reset_n | (selected != acc_count);
+
+  dsc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clock)
+  );
 
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       select <= 3'd0;
-      acc_count <= 24'd0;
     end else begin
       select <= acc_sel;
-      acc_count <= snapshot[24 * select +: 24];
+    end
+  end
+
+  always @(posedge read_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      acc_count <= 24'd0;
+    end else begin
+      acc_count <= selected;
     end
   end
 
diff -ruN a/rtl/lane/dsc_counter.v b/rtl/lane/dsc_counter.v
--- a/rtl/lane/dsc_counter.v
+++ b/rtl/lane/dsc_counter.v
@@ -3,6 +3,7 @@
   input             clk,
   input             reset_n,
   input             test_mode,
+  input             scan_en,
   input             advance,
   input             exit_event,
   input             exit_marker,
@@ -124,14 +125,30 @@
 
   assign collide = access_event & (access_addr == enter_addr) & (access_tag == enter_tag);
 
+  // CLEAR CLOCK
+  // The clear counter runs only in reset and for the clear after it. The gate
+  // stays open in reset, as the clock edges in reset are what clear the
+  // registers in a simulation that starts with the reset already low.
+  wire clear_enable;
+  wire clear_clock;
+
+  assign clear_enable = ~reset_n | clearing;
+
+  dsc_clock_gate u_clear_gate (
+    .clk         (clk),
+    .enable      (clear_enable),
+    .test_enable (scan_en),
+    .gated_clk   (clear_clock)
+  );
+
   // CLEAR AFTER RESET
   reg [8:0] clear_addr;
 
-  always @(posedge clk or negedge reset_n) begin
+  always @(posedge clear_clock or negedge reset_n) begin
     if (!reset_n) begin
       clearing <= 1'b1;
       clear_addr <= 9'd0;
-    end else if (clearing) begin
+    end else begin
       clear_addr <= clear_addr + 9'd1;
       if (clear_addr == 9'd511) begin
         clearing <= 1'b0;
diff -ruN a/rtl/lane/dsc_drain.v b/rtl/lane/dsc_drain.v
--- a/rtl/lane/dsc_drain.v
+++ b/rtl/lane/dsc_drain.v
@@ -2,6 +2,7 @@
 module dsc_drain (
   input         clk,
   input         reset_n,
+  input         scan_en,
   input         drain_start,
   input         drain_ready,
   input         bank_waiting,
@@ -40,15 +41,32 @@
   reg       fetched;
   reg       fetched_last;
   reg [2:0] slot_count;
+  reg       valid;
   wire [2:0] slot_demand;
 
+  // DRAIN CLOCK
+  // Every register but the start pulse holds between drains: nothing moves
+  // without a drain under way, a read in flight or a word in the slots. The
+  // gate stays open in reset.
+  wire drain_enable;
+  wire drain_clock;
+
+  assign drain_enable = ~reset_n | drain_begin | draining | issued | fetched | valid;
+
+  dsc_clock_gate u_drain_gate (
+    .clk         (clk),
+    .enable      (drain_enable),
+    .test_enable (scan_en),
+    .gated_clk   (drain_clock)
+  );
+
   assign slot_demand = slot_count + {2'b00, issued} + {2'b00, fetched};
   assign read_request = (draining | drain_begin) & ~next_addr[9] & (slot_demand <= 3'd3);
   assign read_addr = next_addr[8:0];
   assign clear_request = issued;
   assign clear_addr = issued_addr;
 
-  always @(posedge clk or negedge reset_n) begin
+  always @(posedge drain_clock or negedge reset_n) begin
     if (!reset_n) begin
       draining <= 1'b0;
       next_addr <= 10'd0;
@@ -74,7 +92,7 @@
     end
   end
 
-  always @(posedge clk) begin
+  always @(posedge drain_clock) begin
     issued_addr <= next_addr[8:0];
   end
 
@@ -90,7 +108,7 @@
   assign pop = drain_valid & drain_ready;
   assign count_after_pop = slot_count - {2'b00, pop};
 
-  always @(posedge clk or negedge reset_n) begin
+  always @(posedge drain_clock or negedge reset_n) begin
     if (!reset_n) begin
       slot <= 132'd0;
       slot_count <= 3'd0;
@@ -109,9 +127,7 @@
     end
   end
 
-  reg valid;
-
-  always @(posedge clk or negedge reset_n) begin
+  always @(posedge drain_clock or negedge reset_n) begin
     if (!reset_n) begin
       valid <= 1'b0;
     end else begin
diff -ruN a/rtl/lane/dsc_event_fifo.v b/rtl/lane/dsc_event_fifo.v
--- a/rtl/lane/dsc_event_fifo.v
+++ b/rtl/lane/dsc_event_fifo.v
@@ -3,6 +3,7 @@
   input             clk,
   input             reset_n,
   input             test_mode,
+  input             scan_en,
   input             advance,
   input      [8:0]  cfg_window,
   input      [8:0]  cfg_delay,
@@ -125,7 +126,21 @@
     end
   end
 
-  always @(posedge clk) begin
+  // The port registers load only for an access, and the SRAM reads them only
+  // at the edge after one.
+  wire ram_port_enable;
+  wire ram_port_clock;
+
+  assign ram_port_enable = to_sram | read_now;
+
+  dsc_clock_gate u_ram_port_gate (
+    .clk         (clk),
+    .enable      (ram_port_enable),
+    .test_enable (scan_en),
+    .gated_clk   (ram_port_clock)
+  );
+
+  always @(posedge ram_port_clock) begin
     ram_write_addr <= write_count[8:0];
     ram_write_data <= push_word;
     ram_read_addr <= fetch_count[8:0];
@@ -161,7 +176,19 @@
   assign slots_after_pop = slot_count - {2'b00, take_slot};
   assign slots_next = slots_after_pop + {2'b00, slot_push};
 
-  always @(posedge clk) begin
+  wire slot_enable;
+  wire slot_clock;
+
+  assign slot_enable = slot_push | take_slot;
+
+  dsc_clock_gate u_slot_gate (
+    .clk         (clk),
+    .enable      (slot_enable),
+    .test_enable (scan_en),
+    .gated_clk   (slot_clock)
+  );
+
+  always @(posedge slot_clock) begin
     for (slot = 0; slot < 3; slot = slot + 1) begin
       if (slot_push && (slots_after_pop == slot[2:0])) begin
         slot_data[30 * slot +: 30] <= slot_in;
@@ -200,7 +227,19 @@
     end
   end
 
-  always @(posedge clk) begin
+  wire queue_enable;
+  wire queue_clock;
+
+  assign queue_enable = queue_push | queue_pop;
+
+  dsc_clock_gate u_queue_gate (
+    .clk         (clk),
+    .enable      (queue_enable),
+    .test_enable (scan_en),
+    .gated_clk   (queue_clock)
+  );
+
+  always @(posedge queue_clock) begin
     if (queue_pop && (queue_count == 2'd2)) begin
       queue_position0 <= queue_position1;
       queue_number0 <= queue_number1;
@@ -253,26 +292,38 @@
     end
   end
 
-  always @(posedge clk) begin
-    if (advance) begin
-      item_strip <= source[29:25];
-      item_strip_above <= {1'b0, source[29:25]} + 6'd1;
-      item_strip_below <= {1'b0, source[29:25]} - 6'd1;
-      item_segment <= source[24:22];
-      item_segment_above <= {1'b0, source[24:22]} + 4'd1;
-      item_segment_below <= {1'b0, source[24:22]} - 4'd1;
-      item_bin <= source[21:20];
-      item_tag <= emit_tag;
-      item_prompt_low <= prompt_low[19:0];
-      item_prompt_wrap <= prompt_low[20];
-      item_delayed_high <= delayed_high;
-      item_delayed_low <= delayed_low;
-      item_delayed_wrap <= delayed_wrap;
-      if (take_queued_marker || take_new_marker) begin
-        item_time <= {12'd0, marker_number};
-      end else begin
-        item_time <= source_time;
-      end
+  // The item fields load only with an item. A bubble keeps the fields before
+  // it, which the window never reads without item_event or item_marker.
+  wire item_enable;
+  wire item_clock;
+
+  assign item_enable = take_slot | take_bypass | take_queued_marker | take_new_marker;
+
+  dsc_clock_gate u_item_gate (
+    .clk         (clk),
+    .enable      (item_enable),
+    .test_enable (scan_en),
+    .gated_clk   (item_clock)
+  );
+
+  always @(posedge item_clock) begin
+    item_strip <= source[29:25];
+    item_strip_above <= {1'b0, source[29:25]} + 6'd1;
+    item_strip_below <= {1'b0, source[29:25]} - 6'd1;
+    item_segment <= source[24:22];
+    item_segment_above <= {1'b0, source[24:22]} + 4'd1;
+    item_segment_below <= {1'b0, source[24:22]} - 4'd1;
+    item_bin <= source[21:20];
+    item_tag <= emit_tag;
+    item_prompt_low <= prompt_low[19:0];
+    item_prompt_wrap <= prompt_low[20];
+    item_delayed_high <= delayed_high;
+    item_delayed_low <= delayed_low;
+    item_delayed_wrap <= delayed_wrap;
+    if (take_queued_marker || take_new_marker) begin
+      item_time <= {12'd0, marker_number};
+    end else begin
+      item_time <= source_time;
     end
   end
 
diff -ruN a/rtl/lane/dsc_lane.v b/rtl/lane/dsc_lane.v
--- a/rtl/lane/dsc_lane.v
+++ b/rtl/lane/dsc_lane.v
@@ -120,6 +120,7 @@
   dsc_event_fifo u_fifo (
     .clk               (clk_core),
     .reset_n           (reset_n),
+    .scan_en           (scan_en),
     .test_mode         (test_mode),
     .advance           (advance),
     .cfg_window        (cfg_window),
@@ -153,6 +154,7 @@
   ) u_window (
     .clk                (clk_core),
     .reset_n            (reset_n),
+    .scan_en            (scan_en),
     .advance            (advance),
     .item_event         (item_event),
     .item_marker        (item_marker),
@@ -198,6 +200,7 @@
   dsc_counter u_counter (
     .clk              (clk_core),
     .reset_n          (reset_n),
+    .scan_en          (scan_en),
     .test_mode        (test_mode),
     .advance          (advance),
     .exit_event       (exit_event),
@@ -226,6 +229,7 @@
   dsc_drain u_drain (
     .clk           (clk_core),
     .reset_n       (reset_n),
+    .scan_en       (scan_en),
     .drain_start   (drain_start),
     .drain_ready   (drain_ready),
     .bank_waiting  (bank_waiting),
diff -ruN a/rtl/lane/dsc_window.v b/rtl/lane/dsc_window.v
--- a/rtl/lane/dsc_window.v
+++ b/rtl/lane/dsc_window.v
@@ -4,6 +4,7 @@
 ) (
   input             clk,
   input             reset_n,
+  input             scan_en,
   input             advance,
   input             item_event,
   input             item_marker,
@@ -145,6 +146,23 @@
   reg                exit_pending;
   wire [2*DEPTH-1:0] raised_bin;
 
+  // ENTRY CLOCK
+  // The entries hold while the window is empty and no item enters: a shift
+  // would then move only bubbles, whose fields nothing reads. The gate stays
+  // open in reset, as the clock edges in reset are what clear the registers
+  // in a simulation that starts with the reset already low.
+  wire entries_enable;
+  wire entries_clock;
+
+  assign entries_enable = ~reset_n | advance & (item_event | item_marker | (|open) | (|counts) | (|marker) | (|pending));
+
+  dsc_clock_gate u_entries_gate (
+    .clk         (clk),
+    .enable      (entries_enable),
+    .test_enable (scan_en),
+    .gated_clk   (entries_clock)
+  );
+
   generate
     for (entry = 0; entry < DEPTH; entry = entry + 1) begin : raise
       wire [1:0] entry_bin;
@@ -156,22 +174,26 @@
     end
   endgenerate
 
-  always @(posedge clk or negedge reset_n) begin
+  always @(posedge entries_clock or negedge reset_n) begin
     if (!reset_n) begin
       pending <= {DEPTH{1'b0}};
+    end else begin
+      pending <= {survivor[DEPTH-2:0], 1'b0};
+    end
+  end
+
+  always @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
       exit_pending <= 1'b0;
     end else if (advance) begin
-      pending <= {survivor[DEPTH-2:0], 1'b0};
       exit_pending <= survivor[DEPTH-1];
     end else begin
       exit_pending <= 1'b0;
     end
   end
 
-  always @(posedge clk) begin
-    if (advance) begin
-      pending_bin <= item_bin;
-    end
+  always @(posedge entries_clock) begin
+    pending_bin <= item_bin;
   end
 
   assign exit_raise = exit_pending;
@@ -182,40 +204,36 @@
 
   assign new_distance = any_partner ? {survivor[DEPTH-2:0], 1'b0} : {{(DEPTH-1){1'b0}}, item_event};
 
-  always @(posedge clk or negedge reset_n) begin
+  always @(posedge entries_clock or negedge reset_n) begin
     if (!reset_n) begin
       open <= {DEPTH{1'b0}};
       counts <= {DEPTH{1'b0}};
       marker <= {DEPTH{1'b0}};
-    end else if (advance) begin
+    end else begin
       open <= {open[DEPTH-2:0] & {(DEPTH-1){~item_marker}}, item_event};
       counts <= {counts[DEPTH-2:0], item_event & ~any_partner};
       marker <= {marker[DEPTH-2:0], item_marker};
     end
   end
 
-  always @(posedge clk) begin
-    if (advance) begin
-      strip <= {strip[5*DEPTH-6:0], item_strip};
-      segment <= {segment[3*DEPTH-4:0], item_segment};
-      bin <= {raised_bin[2*DEPTH-3:0], item_bin};
-      time_stamp <= {time_stamp[20*DEPTH-21:0], item_time};
-      tag <= {tag[DEPTH-2:0], item_tag};
-    end
+  always @(posedge entries_clock) begin
+    strip <= {strip[5*DEPTH-6:0], item_strip};
+    segment <= {segment[3*DEPTH-4:0], item_segment};
+    bin <= {raised_bin[2*DEPTH-3:0], item_bin};
+    time_stamp <= {time_stamp[20*DEPTH-21:0], item_time};
+    tag <= {tag[DEPTH-2:0], item_tag};
   end
 
   integer target;
   integer step;
 
-  always @(posedge clk) begin
-    if (advance) begin
-      for (step = 0; step < DEPTH; step = step + 1) begin
-        distance[step] <= new_distance[step];
-      end
-      for (target = 1; target < DEPTH; target = target + 1) begin
-        for (step = 0; step < DEPTH - target; step = step + 1) begin
-          distance[distance_base(target) + step] <= distance[distance_base(target - 1) + step];
-        end
+  always @(posedge entries_clock) begin
+    for (step = 0; step < DEPTH; step = step + 1) begin
+      distance[step] <= new_distance[step];
+    end
+    for (target = 1; target < DEPTH; target = target + 1) begin
+      for (step = 0; step < DEPTH - target; step = step + 1) begin
+        distance[distance_base(target) + step] <= distance[distance_base(target - 1) + step];
       end
     end
   end
diff -ruN a/rtl/top/dsc_config.v b/rtl/top/dsc_config.v
--- a/rtl/top/dsc_config.v
+++ b/rtl/top/dsc_config.v
@@ -75,11 +75,23 @@
   end
 
   // FRAME COUNTERS
-  reg [15:0] frames_sent_q;
-  reg [15:0] frames_discarded_q;
-  reg [7:0]  last_sent_q;
+  // The counters' gate opens for a frame sent or discarded, and in reset.
+  reg  [15:0] frames_sent_q;
+  reg  [15:0] frames_discarded_q;
+  reg  [7:0]  last_sent_q;
+  wire        counter_enable;
+  wire        counter_clock;
+
+  assign counter_enable = ~rst_n | frame_sent | frame_discarded;
+
+  dsc_clock_gate u_counter_gate (
+    .clk         (clk),
+    .enable      (counter_enable),
+    .test_enable (scan_en),
+    .gated_clk   (counter_clock)
+  );
 
-  always @(posedge clk or negedge rst_n) begin
+  always @(posedge counter_clock or negedge rst_n) begin
     if (!rst_n) begin
       frames_sent_q <= 16'd0;
       frames_discarded_q <= 16'd0;
@@ -121,7 +133,21 @@
     end
   end
 
-  always @(posedge clk or negedge rst_n) begin
+  // The read register loads only when the addressed word differs from it, or
+  // in reset, as the frame counters' gate does.
+  wire read_enable;
+  wire read_clock;
+
+  assign read_enable = ~rst_n | (read_word != read_data_q);
+
+  dsc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clock)
+  );
+
+  always @(posedge read_clock or negedge rst_n) begin
     if (!rst_n) begin
       read_data_q <= 32'd0;
     end else begin
diff -ruN a/rtl/top/dsc_core_access.v b/rtl/top/dsc_core_access.v
--- a/rtl/top/dsc_core_access.v
+++ b/rtl/top/dsc_core_access.v
@@ -2,6 +2,7 @@
 module dsc_core_access (
   input             clk,
   input             rst_n,
+  input             scan_en,
   input             test_mode,
   input             bus_reset_n,          // hresetn pin, bus clock domain
 
@@ -207,19 +208,48 @@
   end
 
   // HELD ACCESS AND RESPONSE
-  always @(posedge clk) begin
-    if ((state == IDLE) & request_sync) begin
-      address_q <= access_address[9:0];
-      write_q <= access_write;
-      data_q <= access_data;
-      error_q <= 1'b0;
-    end
+  // The held access and the read data load only in the states that set them.
+  wire access_enable;
+  wire access_clock;
+  wire response_enable;
+  wire response_clock;
+
+  assign access_enable = (state == IDLE) & request_sync;
+  assign response_enable = (state == TABLE_READ) | ((state == REGISTER_READ) & (wait_count == 2'd0));
+
+  dsc_clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      (access_enable),
+    .test_enable (scan_en),
+    .gated_clk   (access_clock)
+  );
+
+  dsc_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (response_enable),
+    .test_enable (scan_en),
+    .gated_clk   (response_clock)
+  );
+
+  always @(posedge access_clock) begin
+    address_q <= access_address[9:0];
+    write_q <= access_write;
+    data_q <= access_data;
+  end
+
+  always @(posedge response_clock) begin
     if (state == TABLE_READ) begin
       read_data_q <= is_weight ? weight_read_data : deadtime_read_data;
     end
     if ((state == REGISTER_READ) & (wait_count == 2'd0)) begin
       read_data_q <= register_data;
     end
+  end
+
+  always @(posedge clk) begin
+    if ((state == IDLE) & request_sync) begin
+      error_q <= 1'b0;
+    end
     if ((state == REGISTER_CHECK) & is_window & window_refused) begin
       error_q <= 1'b1;
     end
diff -ruN a/rtl/top/dsc_pixel_output.v b/rtl/top/dsc_pixel_output.v
--- a/rtl/top/dsc_pixel_output.v
+++ b/rtl/top/dsc_pixel_output.v
@@ -2,6 +2,7 @@
 module dsc_pixel_output (
   input         clk,
   input         rst_n,
+  input         scan_en,
 
   // PIXEL WORDS
   input         pixel_valid,
@@ -50,9 +51,53 @@
   assign push = pixel_valid & ~bypass;
   assign queue_head = read_pointer ? queue1 : queue0;
 
-  always @(posedge clk or negedge rst_n) begin
+  // DATA CLOCKS
+  // The east data and each queue entry load only when a word enters them. The
+  // east register's gate stays open in reset.
+  wire east_enable;
+  wire east_clock;
+  wire queue0_enable;
+  wire queue0_clock;
+  wire queue1_enable;
+  wire queue1_clock;
+
+  assign east_enable = ~rst_n | east_free & (~queue_empty | bypass);
+  assign queue0_enable = push & ~write_pointer;
+  assign queue1_enable = push & write_pointer;
+
+  dsc_clock_gate u_east_gate (
+    .clk         (clk),
+    .enable      (east_enable),
+    .test_enable (scan_en),
+    .gated_clk   (east_clock)
+  );
+
+  dsc_clock_gate u_queue0_gate (
+    .clk         (clk),
+    .enable      (queue0_enable),
+    .test_enable (scan_en),
+    .gated_clk   (queue0_clock)
+  );
+
+  dsc_clock_gate u_queue1_gate (
+    .clk         (clk),
+    .enable      (queue1_enable),
+    .test_enable (scan_en),
+    .gated_clk   (queue1_clock)
+  );
+
+  always @(posedge east_clock or negedge rst_n) begin
     if (!rst_n) begin
       east_data_q <= 64'd0;
+    end else if (~queue_empty) begin
+      east_data_q <= queue_head[63:0];
+    end else begin
+      east_data_q <= pixel_data;
+    end
+  end
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       east_valid_q <= 1'b0;
       east_last_q <= 1'b0;
       write_pointer <= 1'b0;
@@ -62,12 +107,10 @@
     end else begin
       if (east_free) begin
         if (~queue_empty) begin
-          east_data_q <= queue_head[63:0];
           east_last_q <= queue_head[64];
           east_valid_q <= 1'b1;
           read_pointer <= ~read_pointer;
         end else if (bypass) begin
-          east_data_q <= pixel_data;
           east_last_q <= pixel_last;
           east_valid_q <= 1'b1;
         end else begin
@@ -84,13 +127,12 @@
   end
 
   // QUEUE ENTRIES
-  always @(posedge clk) begin
-    if (push & ~write_pointer) begin
-      queue0 <= {pixel_last, pixel_data};
-    end
-    if (push & write_pointer) begin
-      queue1 <= {pixel_last, pixel_data};
-    end
+  always @(posedge queue0_clock) begin
+    queue0 <= {pixel_last, pixel_data};
+  end
+
+  always @(posedge queue1_clock) begin
+    queue1 <= {pixel_last, pixel_data};
   end
 
   // CREDIT
diff -ruN a/rtl/top/dsc_sequencer.v b/rtl/top/dsc_sequencer.v
--- a/rtl/top/dsc_sequencer.v
+++ b/rtl/top/dsc_sequencer.v
@@ -2,6 +2,7 @@
 module dsc_sequencer (
   input             clk,
   input             rst_n,
+  input             scan_en,
 
   // LANES
   input      [3:0]  frame_toggle,
@@ -34,15 +35,34 @@
   localparam DRAIN = 2'd2;
 
   // LANE INPUT REGISTERS
-  reg [3:0]  toggle_q;
-  reg [31:0] number_q;
+  // The frame numbers load only when a lane's number differs from its copy,
+  // or in reset.
+  reg  [3:0]  toggle_q;
+  reg  [31:0] number_q;
+  wire        number_enable;
+  wire        number_clock;
+
+  assign number_enable = ~rst_n | (frame_number != number_q);
+
+  dsc_clock_gate u_number_gate (
+    .clk         (clk),
+    .enable      (number_enable),
+    .test_enable (scan_en),
+    .gated_clk   (number_clock)
+  );
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       toggle_q <= 4'd0;
-      number_q <= 32'd0;
     end else begin
       toggle_q <= frame_toggle;
+    end
+  end
+
+  always @(posedge number_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      number_q <= 32'd0;
+    end else begin
       number_q <= frame_number;
     end
   end
diff -ruN a/rtl/top/dsc_top.v b/rtl/top/dsc_top.v
--- a/rtl/top/dsc_top.v
+++ b/rtl/top/dsc_top.v
@@ -267,6 +267,7 @@
   dsc_core_access u_core_access (
     .clk                   (core_clock),
     .rst_n                 (core_reset_n),
+    .scan_en               (scan_en),
     .test_mode             (test_mode),
     .bus_reset_n           (hresetn),
     .request               (access_request),
@@ -343,6 +344,7 @@
   dsc_sequencer u_sequencer (
     .clk             (core_clock),
     .rst_n           (core_reset_n),
+    .scan_en         (scan_en),
     .frame_toggle    (frame_toggle),
     .frame_number    (frame_number),
     .drain_valid     (drain_valid),
@@ -407,6 +409,7 @@
   dsc_pixel_output u_pixel_output (
     .clk         (core_clock),
     .rst_n       (core_reset_n),
+    .scan_en     (scan_en),
     .pixel_valid (pixel_valid),
     .pixel_data  (pixel_data),
     .pixel_last  (pixel_last),
