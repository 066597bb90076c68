// Coincidence window with prompt partner search, chain absorption and delayed compare.
module dsc_window #(
  parameter WINDOW_DEPTH = 24
) (
  input             clk,
  input             reset_n,
  input             advance,
  input             item_event,
  input             item_marker,
  input      [4:0]  item_strip,
  input      [5:0]  item_strip_above,
  input      [5:0]  item_strip_below,
  input      [2:0]  item_segment,
  input      [3:0]  item_segment_above,
  input      [3:0]  item_segment_below,
  input      [1:0]  item_bin,
  input      [19:0] item_time,
  input             item_tag,
  input      [19:0] item_prompt_low,
  input             item_prompt_wrap,
  input      [19:0] item_delayed_high,
  input      [19:0] item_delayed_low,
  input             item_delayed_wrap,
  output            exit_event,
  output            exit_marker,
  output     [4:0]  exit_strip,
  output     [2:0]  exit_segment,
  output     [1:0]  exit_bin,
  output            exit_tag,
  output     [7:0]  exit_number,
  output            exit_raise,
  output     [1:0]  exit_raise_bin,
  output reg        accidental_hit,
  output reg [2:0]  accidental_segment,
  output reg        frame_closed
);

  localparam DEPTH = WINDOW_DEPTH;
  localparam TRIANGLE = DEPTH * (DEPTH + 1) / 2;

  // Entry i keeps its survivor as a one-hot distance of DEPTH-i bits: bit d set
  // means the survivor is d entries older, bit 0 is an event entry itself, and
  // no bit set means the survivor has left. The vectors are packed end to end.
  function integer distance_base;
    input integer index;
    begin
      distance_base = index * DEPTH - (index * (index - 1)) / 2;
    end
  endfunction

  // ENTRIES
  reg [DEPTH-1:0]      open;            // event or absorbed, not closed
  reg [DEPTH-1:0]      counts;          // event that is counted
  reg [DEPTH-1:0]      marker;
  reg [5*DEPTH-1:0]    strip;
  reg [3*DEPTH-1:0]    segment;
  reg [2*DEPTH-1:0]    bin;
  reg [20*DEPTH-1:0]   time_stamp;      // frame number in [7:0] for a marker
  reg [DEPTH-1:0]      tag;
  reg [TRIANGLE-1:0]   distance;

  // COMPARE
  wire [DEPTH-1:0] partner;
  wire [DEPTH-1:0] delayed_partner;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : compare
      wire [4:0]  entry_strip;
      wire [2:0]  entry_segment;
      wire [19:0] entry_time;
      wire        strip_same;
      wire        strip_near;
      wire        segment_same;
      wire        segment_near;
      wire        neighbour;
      wire        prompt_after_low;
      wire        prompt_before_high;
      wire        prompt_inside;
      wire        delayed_after_low;
      wire        delayed_before_high;
      wire        delayed_inside;
      wire        candidate;

      assign entry_strip = strip[5 * entry +: 5];
      assign entry_segment = segment[3 * entry +: 3];
      assign entry_time = time_stamp[20 * entry +: 20];

      assign strip_same = (entry_strip == item_strip);
      assign strip_near = strip_same | ({1'b0, entry_strip} == item_strip_above) | ({1'b0, entry_strip} == item_strip_below);
      assign segment_same = (entry_segment == item_segment);
      assign segment_near = segment_same | ({1'b0, entry_segment} == item_segment_above) | ({1'b0, entry_segment} == item_segment_below);
      assign neighbour = strip_near & segment_near & ~(strip_same & segment_same);

      assign prompt_after_low = (entry_time > item_prompt_low);
      assign prompt_before_high = (entry_time <= item_time);
      assign prompt_inside = item_prompt_wrap ? (prompt_after_low | prompt_before_high) : (prompt_after_low & prompt_before_high);
      assign delayed_after_low = (entry_time > item_delayed_low);
      assign delayed_before_high = (entry_time <= item_delayed_high);
      assign delayed_inside = item_delayed_wrap ? (delayed_after_low | delayed_before_high) : (delayed_after_low & delayed_before_high);

      assign candidate = item_event & open[entry] & neighbour;
      assign partner[entry] = candidate & prompt_inside;
      assign delayed_partner[entry] = candidate & delayed_inside;
    end
  endgenerate

  // OLDEST PARTNER
  wire [DEPTH-1:0] oldest;
  wire             any_partner;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : pick
      if (entry == DEPTH - 1) begin : top
        assign oldest[entry] = partner[entry];
      end else begin : below
        assign oldest[entry] = partner[entry] & ~(|partner[DEPTH-1:entry+1]);
      end
    end
  endgenerate

  assign any_partner = |partner;

  // SURVIVOR
  reg [DEPTH-1:0] survivor;
  integer         position;
  integer         source;

  always @(*) begin
    survivor = {DEPTH{1'b0}};
    for (position = 0; position < DEPTH; position = position + 1) begin
      for (source = 0; source <= position; source = source + 1) begin
        survivor[position] = survivor[position] | (oldest[source] & distance[distance_base(source) + position - source]);
      end
    end
  end

  // BIN RAISE
  // The survivor takes the higher bin one edge later, as a pending raise that
  // moves with the entry. Nothing reads a bin before then, and the compare
  // path ends at the survivor vector. A survivor leaving the window at this
  // edge hands its raise to the counter.
  reg [DEPTH-1:0]    pending;
  reg [1:0]          pending_bin;
  reg                exit_pending;
  wire [2*DEPTH-1:0] raised_bin;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : raise
      wire [1:0] entry_bin;
      wire       higher;

      assign entry_bin = bin[2 * entry +: 2];
      assign higher = pending[entry] & (pending_bin > entry_bin);
      assign raised_bin[2 * entry +: 2] = higher ? pending_bin : entry_bin;
    end
  endgenerate

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= {DEPTH{1'b0}};
      exit_pending <= 1'b0;
    end else if (advance) begin
      pending <= {survivor[DEPTH-2:0], 1'b0};
      exit_pending <= survivor[DEPTH-1];
    end else begin
      exit_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      pending_bin <= item_bin;
    end
  end

  assign exit_raise = exit_pending;
  assign exit_raise_bin = pending_bin;

  // SHIFT
  wire [DEPTH-1:0] new_distance;

  assign new_distance = any_partner ? {survivor[DEPTH-2:0], 1'b0} : {{(DEPTH-1){1'b0}}, item_event};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open <= {DEPTH{1'b0}};
      counts <= {DEPTH{1'b0}};
      marker <= {DEPTH{1'b0}};
    end else if (advance) begin
      open <= {open[DEPTH-2:0] & {(DEPTH-1){~item_marker}}, item_event};
      counts <= {counts[DEPTH-2:0], item_event & ~any_partner};
      marker <= {marker[DEPTH-2:0], item_marker};
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      strip <= {strip[5*DEPTH-6:0], item_strip};
      segment <= {segment[3*DEPTH-4:0], item_segment};
      bin <= {raised_bin[2*DEPTH-3:0], item_bin};
      time_stamp <= {time_stamp[20*DEPTH-21:0], item_time};
      tag <= {tag[DEPTH-2:0], item_tag};
    end
  end

  integer target;
  integer step;

  always @(posedge clk) begin
    if (advance) begin
      for (step = 0; step < DEPTH; step = step + 1) begin
        distance[step] <= new_distance[step];
      end
      for (target = 1; target < DEPTH; target = target + 1) begin
        for (step = 0; step < DEPTH - target; step = step + 1) begin
          distance[distance_base(target) + step] <= distance[distance_base(target - 1) + step];
        end
      end
    end
  end

  // EXIT
  assign exit_event = counts[DEPTH-1];
  assign exit_marker = marker[DEPTH-1];
  assign exit_strip = strip[5*DEPTH-1 -: 5];
  assign exit_segment = segment[3*DEPTH-1 -: 3];
  assign exit_bin = raised_bin[2*DEPTH-1 -: 2];
  assign exit_tag = tag[DEPTH-1];
  assign exit_number = time_stamp[20*(DEPTH-1) +: 8];

  // ACCIDENTAL AND FRAME PULSES
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accidental_hit <= 1'b0;
      frame_closed <= 1'b0;
    end else begin
      accidental_hit <= advance & (|delayed_partner);
      frame_closed <= advance & item_marker;
    end
  end

  always @(posedge clk) begin
    accidental_segment <= item_segment;
  end

endmodule
