// Self-checking top-level testbench of dsc_top, scored by the reference model in dsc_model.
`timescale 1ns/1ps

module dsc_tb;
  import dsc_model::*;

  // CYCLE RELATIONS OF THE DESIGN
  // Fixed relations with the FIFO empty and no stall, in clk_core edges, from the specification's
  // latency tables; the parts that scale with WINDOW_DEPTH are added where they are used.
  localparam int ENTRY_LATENCY = 2;                // acceptance edge to window entry edge
  localparam int EVENT_WRITE_EXTRA = 6;            // acceptance to counter write, less WINDOW_DEPTH
  localparam int MARKER_COUNTER_EXTRA = 2;         // acceptance to the marker reaching the counter, less WINDOW_DEPTH
  localparam int COUNTER_TO_TOGGLE = 3;            // marker reaching the counter to frame_toggle flip
  localparam int TOGGLE_TO_VALID = 35;             // last lane's frame_toggle flip to first east_valid
  localparam int DRAIN_END_TO_PIXEL = 13;          // drain completion of lane k to the pixel word of strip 32k+31
  localparam int DRAIN_END_TO_RESUME = 1;          // drain completion to the next step of a stalled window
  localparam int RELEASE_TO_READY = 516;           // core reset released just after an edge to west_ready high
  localparam int HRESETN_FIRST_EDGE = 3;           // first hclk edge after hresetn rises that serves an access
  localparam int CORE_RESET_FIRST_EDGE = 4;        // the same after core_rst_n rises
  localparam int CORE_RESET_ERROR_EDGES = 2;       // hclk edges after core_rst_n rises that refuse an access
  localparam int PIXEL_BOUND = 48;
  localparam int MINIMUM_FRAME = 2570;

  // Table accesses against port A. A request rising on hclk enters the synchroniser at the first
  // clk_core edge after it and reaches its table port four edges later, five after a hold. A write
  // acknowledges at that edge and a read one edge later, and ahb_readyout rises at the second hclk
  // edge after the first one that follows the acknowledge. Port A reads the dead-time word of
  // segment s at its strip's east_valid edge less 25 - 2s, and the weight word of bin pair p at that
  // edge less 21 - 2s - p.
  localparam int REQUEST_TO_TABLE_PORT = 4;
  localparam int ACKNOWLEDGE_TO_READY = 2;
  localparam int DEADTIME_READ_TO_VALID = 25;
  localparam int WEIGHT_READ_TO_VALID = 21;
  localparam int HANDSHAKE_IDLE = 5;               // hclk cycles from one access's end to the next one's start

  // ADDRESS MAP
  localparam logic [15:0] DEADTIME_BASE = 16'h0000;
  localparam logic [15:0] WEIGHT_BASE = 16'h0800;
  localparam logic [15:0] CTRL = 16'h1000;
  localparam logic [15:0] WINDOW = 16'h1004;
  localparam logic [15:0] STATUS = 16'h1008;
  localparam logic [15:0] FRAMES_SENT = 16'h100C;
  localparam logic [15:0] FRAMES_DISCARDED = 16'h1010;
  localparam logic [15:0] PARAMS = 16'h1014;
  localparam logic [15:0] DROPPED_BASE = 16'h1020;
  localparam logic [15:0] LANE_FRAME_BASE = 16'h1030;
  localparam logic [15:0] ACCIDENTAL_BASE = 16'h1100;

  // PORTS
  // The clocks start at 0 by declaration, so that time 0 shows no falling edge in four states
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic clk_scan = 1'b0;
  logic core_rst_n;
  logic hresetn;
  logic [159:0] west_data;
  logic [3:0] west_valid;
  wire [3:0] west_ready;
  wire [63:0] east_data;
  wire east_valid;
  logic east_ready;
  wire east_last;
  logic ahb_sel;
  logic [15:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  wire ahb_readyout;
  wire [31:0] ahb_rdata;
  wire ahb_resp;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  dsc_top dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk_scan     (clk_scan),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .west_data    (west_data),
    .west_valid   (west_valid),
    .west_ready   (west_ready),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .east_ready   (east_ready),
    .east_last    (east_last),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp)
  );

  // RUN STATE
  string test_name;
  int seed;
  real period_ns;
  int failures;
  int edge_count;                                  // index of the coming clk_core edge from each falling edge on
  int watchdog_edges;
  bit [31:0] random_state;
  top_model model;
  int depth;
  int stamp_base;
  int first_number;

  // DRIVER STATE
  typedef struct {
    logic [39:0] word;
    int earliest;
  } offer_t;

  offer_t offers [4][$];
  offer_t current [4];
  bit offering [4];
  bit ignore_accepts;
  int lane_reset_edge;
  int release_edge;
  int ready_edge;                                  // first edge with all west_ready high after a release
  int count_from;
  int count_to;
  int counted_events;
  int refused [4];                                 // offered words refused by west_ready, after the bank clear
  int first_accept [4];                            // first transfer after a core reset release
  logic [3:0] ready_seen;                          // west_ready and east_valid as sampled on the last falling edge
  logic east_valid_seen;

  typedef enum int {EAST_HIGH, EAST_LOW, EAST_RANDOM, EAST_BURSTS} east_mode_t;
  east_mode_t east_mode;
  int east_percent;
  bit east_burst_high;                             // EAST_BURSTS: current level and edges left in it
  int east_burst_left;
  bit east_previous_valid;
  bit east_previous_ready;
  logic [63:0] east_previous_data;
  logic east_previous_last;
  int shown_edge;

  // SCOREBOARD STATE
  typedef struct {
    bit [63:0] data;
    int shown;
  } received_t;

  received_t received [$];
  int pixel_shown [int];                           // east_valid edge of each pixel word, by 128 x frame + word
  int receive_index;
  int frames_received;
  int compare_index;
  int frames_checked;
  bit latency_checked;
  int worst_pixel_latency;
  int worst_event_latency;
  int latency_frames;

  // TABLE CONTENTS
  int unsigned deadtime_content [512];
  int unsigned weight_content [512];

  typedef enum int {RESPONSE_OKAY, RESPONSE_ERROR, RESPONSE_ABORTED} response_t;
  response_t response_sink;

  typedef struct {
    bit weight;
    bit write;
    bit hold_wanted;                               // timed against a port A read of its word, else a control
    int index;
    int unsigned value;
    int port_edge;                                 // clk_core edge of its table port without a hold
    real end_time;
    logic [31:0] read_data;
  } table_access_t;

  table_access_t table_accesses [$];
  pixel_frame drained_frame;
  int drained_index;
  real core_rise_time;                             // last rising clk_core edge and its index
  int core_rise_edge;
  real reference_time;
  int reference_edge;
  int access_start_edge;
  int access_end_edge;
  int address_holds;                               // cycles the last address phase waited for HREADY
  int port_b_first [$];                            // port B accesses recorded during each table access
  int port_b_last [$];
  int core_edge_at [longint];                      // rising clk_core edges by time in ps, while port B is watched

  logic [15:0] unmapped [14] = '{16'h1018, 16'h101C, 16'h1040, 16'h104C, 16'h1050, 16'h10FC,
                                 16'h1180, 16'h11FC, 16'h1200, 16'h2000, 16'h4000, 16'h8000,
                                 16'hF000, 16'hFFFC};

  // REPORTING AND RANDOM VALUES
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic int random_below(int limit);
    bit [31:0] modulus;
    modulus = limit;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % modulus);
  endfunction

  function automatic int stamp(int edge_at, int fine);
    return (16 * edge_at + fine + stamp_base) & TIMESTAMP_MASK;
  endfunction

  function automatic void offer(int lane, logic [39:0] word, int earliest);
    offer_t item;
    item.word = word;
    item.earliest = earliest;
    offers[lane].push_back(item);
  endfunction

  function automatic void offer_event(int lane, int strip, int segment, int bin, int timestamp, int earliest);
    offer(lane, event_word(32 * lane + strip, segment, bin, timestamp), earliest);
  endfunction

  function automatic void offer_marker(int lane, int number, int earliest);
    offer(lane, marker_word(number), earliest);
  endfunction

  function automatic void offer_markers(int number, int earliest);
    for (int k = 0; k < 4; k++)
      offer_marker(k, number, earliest);
  endfunction

  // Random events on one lane; pair_percent of them are scatter partners of the one before
  function automatic void random_traffic(int lane, int from, int to, int density, int pair_percent, int drop_percent);
    int strip;
    int segment;
    int bin;
    int fine;
    int previous_strip;
    int previous_segment;
    previous_strip = -1;
    previous_segment = 0;
    for (int e = from; e < to; e++) begin
      if (random_below(100) >= density)
        continue;
      if (random_below(1000) < drop_percent * 10) begin
        logic [39:0] word;
        int owner;
        if (random_below(2) == 1)
          owner = (lane + 1 + random_below(3)) % 4;
        else
          owner = lane;
        strip = random_below(32);
        segment = random_below(8);
        word = event_word(32 * owner + strip, segment, random_below(4), stamp(e, 0));
        if (owner == lane)
          word[39:38] = 2 + random_below(2);
        offer(lane, word, e);
        continue;
      end
      if (previous_strip >= 0 && random_below(100) < pair_percent) begin
        int strip_step;
        int segment_step;
        do begin
          strip_step = random_below(3) - 1;
          segment_step = random_below(3) - 1;
        end while (strip_step == 0 && segment_step == 0);
        strip = previous_strip + strip_step;
        segment = previous_segment + segment_step;
        if (strip < 0 || strip > 31)
          strip = previous_strip - strip_step;
        if (segment < 0 || segment > 7)
          segment = previous_segment - segment_step;
      end else begin
        strip = random_below(32);
        segment = random_below(8);
      end
      bin = random_below(4);
      fine = random_below(16);
      offer_event(lane, strip, segment, bin, stamp(e, fine), e);
      previous_strip = strip;
      previous_segment = segment;
    end
  endfunction

  // Events whose timestamps lie 200 ticks apart, so that no compare ever matches
  function automatic int isolated_traffic(int lane, int from, int to, int density, int timestamp);
    int strip;
    int segment;
    for (int e = from; e < to; e++) begin
      if (random_below(100) >= density)
        continue;
      timestamp = (timestamp + 200) & TIMESTAMP_MASK;
      strip = random_below(32);
      segment = random_below(8);
      offer_event(lane, strip, segment, random_below(4), timestamp, e);
    end
    return timestamp;
  endfunction

  function automatic bit offers_done();
    for (int k = 0; k < 4; k++)
      if (offers[k].size() > 0 || offering[k])
        return 0;
    return 1;
  endfunction

  task automatic wait_edge(int target);
    while (edge_count < target)
      @(posedge clk_core);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ready();
    while (ready_seen !== 4'hF)
      @(posedge clk_core);
  endtask

  task automatic wait_offers_done();
    while (!offers_done())
      @(posedge clk_core);
  endtask

  // CLOCK EDGE WORK
  // Every input changes on a falling clk_core edge, and every output is sampled there, so the
  // transfer decided for the coming rising edge is known exactly.
  always @(negedge clk_core) begin
    edge_count++;
    drive_west();
    drive_east();
    if (model != null) begin
      model.advance(edge_count);
      compare_frames();
    end
  end

  // The slave shows ready while the bus reset is asserted
  always @(negedge hclk)
    if (hresetn === 1'b0 && ahb_readyout !== 1'b1)
      fail("ahb_readyout is not high while hresetn is low");

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
    core_rise_edge = edge_count;
    if (dsc_table_port::watching)
      core_edge_at[longint'($realtime * 1000.0)] = edge_count;
  end

  always @(posedge clk_core)
    if (edge_count > watchdog_edges) begin
      $display("BENCH FAIL edge %0d: watchdog expired in run %s", edge_count, test_name);
      $finish;
    end

  function automatic void drive_west();
    bit ready;
    for (int k = 0; k < 4; k++) begin
      if (!offering[k] && offers[k].size() > 0 && offers[k][0].earliest <= edge_count) begin
        current[k] = offers[k].pop_front();
        offering[k] = 1;
      end
      west_valid[k] = offering[k];
      west_data[40 * k +: 40] = offering[k] ? current[k].word : 40'd0;
      ready = west_ready[k] === 1'b1;
      ready_seen[k] = west_ready[k];

      if (core_rst_n === 1'b0 && edge_count > lane_reset_edge && west_ready[k] !== 1'b0)
        fail($sformatf("west_ready[%0d] is not low while the lane is in reset", k));
      if (core_rst_n === 1'b1 && edge_count <= release_edge + 512 && ready)
        fail($sformatf("west_ready[%0d] rose %0d edges after the reset release, inside the bank clear",
                       k, edge_count - release_edge));
      if (core_rst_n === 1'b1 && edge_count > release_edge + 2 && west_ready[k] !== 1'b0 && !ready)
        fail($sformatf("west_ready[%0d] is unknown", k));

      if (offering[k] && !ready && ready_edge > 0)
        refused[k]++;
      if (offering[k] && ready) begin
        if (!ignore_accepts) begin
          if (model == null)
            fail("a word was accepted before the bench was ready");
          else
            model.lanes[k].accept(edge_count, current[k].word);
          if (current[k].word[39:38] == 2'd0 && edge_count >= count_from && edge_count < count_to)
            counted_events++;
          if (first_accept[k] == 0)
            first_accept[k] = edge_count;
        end
        offering[k] = 0;
      end
    end
    if (ready_edge == 0 && core_rst_n === 1'b1 && west_ready === 4'hF) begin
      ready_edge = edge_count - 1;
      $display("west_ready high %0d edges after the core reset release", ready_edge - release_edge);
      if (RELEASE_TO_READY > 0 && ready_edge - release_edge != RELEASE_TO_READY)
        fail($sformatf("west_ready rose %0d edges after the release, the specification gives %0d",
                       ready_edge - release_edge, RELEASE_TO_READY));
    end
  endfunction

  function automatic void drive_east();
    bit valid;
    case (east_mode)
      EAST_HIGH: east_ready = 1'b1;
      EAST_LOW: east_ready = 1'b0;
      EAST_BURSTS: begin
        if (east_burst_left == 0) begin
          east_burst_high = !east_burst_high;
          if (east_burst_high)
            east_burst_left = 5 + random_below(36);
          else
            east_burst_left = 30 + random_below(171);
        end
        east_burst_left--;
        east_ready = east_burst_high;
      end
      default: east_ready = random_below(100) < east_percent;
    endcase
    valid = east_valid === 1'b1;
    east_valid_seen = east_valid;

    // The top takes its synchronised core reset asynchronously, so east_valid is low from the
    // first edge of a reset, unlike west_ready
    if (core_rst_n === 1'b0) begin
      if (edge_count > 2 && east_valid !== 1'b0)
        fail("east_valid is not low during the core reset");
      east_previous_valid = 0;
      return;
    end
    if (edge_count > release_edge + 2 && east_valid !== 1'b0 && !valid)
      fail("east_valid is unknown");

    if (east_previous_valid && !east_previous_ready) begin
      if (!valid)
        fail("east_valid fell before its word transferred");
      else if (east_data !== east_previous_data || east_last !== east_previous_last)
        fail("east_data changed while east_ready was low");
    end
    if (valid && (!east_previous_valid || east_previous_ready))
      shown_edge = edge_count - 1;
    if (valid && east_ready)
      receive_word(east_data, east_last === 1'b1, shown_edge);
    east_previous_valid = valid;
    east_previous_ready = east_ready;
    east_previous_data = east_data;
    east_previous_last = east_last;
  endfunction

  // SCOREBOARD
  function automatic void receive_word(logic [63:0] data, bit last, int shown);
    received_t item;
    if (^data === 1'bx)
      fail($sformatf("pixel word %0d of output frame %0d is unknown", receive_index, frames_received));
    if (receive_index == 127 && !last)
      fail($sformatf("no east_last on the 128th word of output frame %0d", frames_received));
    if (receive_index != 127 && last)
      fail($sformatf("east_last on word %0d of output frame %0d", receive_index, frames_received));
    item.data = data;
    item.shown = shown;
    received.push_back(item);
    pixel_shown[128 * frames_received + receive_index] = shown;
    if (model != null && receive_index % 32 == 31)
      model.note_drain_end(frames_received, receive_index / 32, shown - DRAIN_END_TO_PIXEL);
    receive_index++;
    if (receive_index == 128) begin
      receive_index = 0;
      frames_received++;
    end
  endfunction

  function automatic void compare_frames();
    while (received.size() > 0 && model.expected.size() > 0) begin
      pixel_frame frame;
      received_t item;
      bit match;
      frame = model.expected[0];
      item = received.pop_front();
      match = 0;
      for (int option = 0; option < frame.option_count; option++)
        if (frame.options[option][compare_index] == item.data)
          match = 1;
      if (!match)
        fail($sformatf("frame %0d strip %0d: expected pixel %h %h %h %h, seen %h %h %h %h",
                       frame.number, compare_index,
                       frame.options[0][compare_index][63:48], frame.options[0][compare_index][47:32],
                       frame.options[0][compare_index][31:16], frame.options[0][compare_index][15:0],
                       item.data[63:48], item.data[47:32], item.data[31:16], item.data[15:0]));
      if (compare_index == 0)
        measure_latency(frame, item.shown);
      compare_index++;
      if (compare_index == 128) begin
        compare_index = 0;
        frames_checked++;
        void'(model.expected.pop_front());
      end
    end
  endfunction

  // Origin of the pixel bound: the later of the last lane's last event write and its marker reaching the counter
  function automatic void measure_latency(pixel_frame frame, int first_valid);
    int origin;
    int origin_lane;
    int marker_latest;
    int marker_lane;
    int latency;
    int stalls;
    origin = -1000000;
    origin_lane = 0;
    marker_latest = -1000000;
    marker_lane = 0;
    stalls = 0;
    for (int k = 0; k < 4; k++) begin
      lane_frame part;
      int marker_reach;
      int event_write;
      part = frame.part[k];
      marker_reach = part.marker_leave + MARKER_COUNTER_EXTRA - ENTRY_LATENCY;
      event_write = part.last_event_leave == UNKNOWN ? -1000000 :
                    part.last_event_leave + EVENT_WRITE_EXTRA - ENTRY_LATENCY;
      if (marker_reach > origin) begin
        origin = marker_reach;
        origin_lane = k;
      end
      if (event_write > origin) begin
        origin = event_write;
        origin_lane = k;
      end
      if (marker_reach > marker_latest) begin
        marker_latest = marker_reach;
        marker_lane = k;
      end
      stalls += part.stall_cycles;
    end
    latency = first_valid - origin;
    if (stalls > 0)
      $display("frame %0d: first pixel word %0d cycles after its last counter write (lane %0d), after a stall",
               frame.number, latency, origin_lane);
    else
      $display("frame %0d: first pixel word %0d cycles after its last counter write (lane %0d)",
               frame.number, latency, origin_lane);
    if (stalls > 0 || east_mode != EAST_HIGH || !latency_checked)
      return;
    latency_frames++;
    if (latency > worst_pixel_latency)
      worst_pixel_latency = latency;
    if (latency > PIXEL_BOUND)
      fail($sformatf("frame %0d: first pixel word %0d cycles after the last counter write, bound %0d",
                     frame.number, latency, PIXEL_BOUND));

    // The marker follows the last event through the same stages, so the documented event latency
    // is corrected by how far the marker-to-pixel time seen at the ports departs from its own
    // documented value.
    if (frame.part[marker_lane].marker_leave - frame.part[marker_lane].marker_accept == ENTRY_LATENCY + depth) begin
      int marker_to_valid;
      int event_latency;
      marker_to_valid = first_valid - frame.part[marker_lane].marker_accept;
      event_latency = depth + EVENT_WRITE_EXTRA +
                      (marker_to_valid - (depth + MARKER_COUNTER_EXTRA + COUNTER_TO_TOGGLE + TOGGLE_TO_VALID));
      if (marker_to_valid != depth + MARKER_COUNTER_EXTRA + COUNTER_TO_TOGGLE + TOGGLE_TO_VALID)
        fail($sformatf("frame %0d: first pixel word %0d cycles after lane %0d's marker, the cycle relations give %0d",
                       frame.number, marker_to_valid, marker_lane,
                       depth + MARKER_COUNTER_EXTRA + COUNTER_TO_TOGGLE + TOGGLE_TO_VALID));
      if (event_latency > worst_event_latency)
        worst_event_latency = event_latency;
    end
  endfunction

  function automatic void scoreboard_reset();
    received.delete();
    pixel_shown.delete();
    receive_index = 0;
    frames_received = 0;
    compare_index = 0;
    east_previous_valid = 0;
  endfunction

  // AHB-LITE MASTER
  // One transfer at a time. HREADY follows the slave's readyout, so an address phase is held
  // while readyout is low, as it is just after hresetn.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit positioned,
                              output logic [31:0] read_data, output response_t response);
    int waited;
    bit error_first;
    if (!positioned)
      @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    access_start_edge = edge_count;
    address_holds = 0;
    forever begin
      if (hresetn === 1'b1 && ahb_readyout !== 1'b0 && ahb_readyout !== 1'b1)
        fail($sformatf("ahb_readyout unknown in the address phase at 0x%04h", address));
      ahb_ready = ahb_readyout !== 1'b0;
      @(negedge hclk);
      if (ahb_ready || hresetn !== 1'b1)
        break;
      address_holds++;
      if (address_holds > 200) begin
        fail($sformatf("address phase at 0x%04h held for over 200 cycles", address));
        break;
      end
    end
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    waited = 0;
    error_first = 0;
    read_data = 32'd0;
    response = RESPONSE_ABORTED;
    forever begin
      if (hresetn !== 1'b1) begin
        ahb_ready = 1'b1;
        response = RESPONSE_ABORTED;
        break;
      end
      if (ahb_readyout === 1'b1) begin
        ahb_ready = 1'b1;
        if (ahb_resp === 1'b1) begin
          if (!error_first)
            fail($sformatf("ERROR response at 0x%04h without its first cycle", address));
          response = RESPONSE_ERROR;
        end else if (ahb_resp === 1'b0) begin
          response = RESPONSE_OKAY;
        end else begin
          fail($sformatf("ahb_resp unknown at 0x%04h", address));
          response = RESPONSE_ERROR;
        end
        read_data = ahb_rdata;
        @(posedge hclk);
        break;
      end
      if (ahb_readyout !== 1'b0)
        fail($sformatf("ahb_readyout unknown at 0x%04h", address));
      error_first = ahb_resp === 1'b1;
      ahb_ready = 1'b0;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AHB access to 0x%04h did not end", address));
        break;
      end
      @(negedge hclk);
    end
    access_end_edge = edge_count;
  endtask

  // Places the caller so that the next address phase is sampled at the given hclk edge from now
  task automatic position_hclk(int edge_number);
    if (edge_number == 1) begin
      if (hclk === 1'b1)
        @(negedge hclk);
    end else begin
      repeat (edge_number - 1) @(posedge hclk);
      @(negedge hclk);
    end
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    response_t response;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("write of %h to 0x%04h ended in %s", data, address, response.name()));
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    response_t response;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, 1'b0, data, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read of 0x%04h ended in %s", address, response.name()));
    if (^data === 1'bx)
      fail($sformatf("read of 0x%04h returned unknown bits", address));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] unused;
    response_t response;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, unused, response);
    if (response != RESPONSE_ERROR)
      fail($sformatf("%s of 0x%04h, size %0d, ended in %s, not ERROR", write ? "write" : "read",
                     address, size, response.name()));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic write_table(input bit is_weight, input int index, input int unsigned value);
    bus_write((is_weight ? WEIGHT_BASE : DEADTIME_BASE) + 16'(4 * index), value);
    model.write_table(is_weight, index, value);
  endtask

  // Dead-time points 0 to points-1 of every segment and the whole weight table
  task automatic load_tables(int points);
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < points; i++)
        write_table(0, s * 64 + i, deadtime_content[s * 64 + i]);
    for (int i = 0; i < 512; i++)
      write_table(1, i, weight_content[i]);
  endtask

  // Factors and weights of at least 1.0, so that a count that is one off always changes the pixel
  function automatic void make_tables();
    for (int s = 0; s < 8; s++) begin
      int unsigned factor;
      factor = 16'h4000 + random_below(16'h0800);
      for (int i = 0; i < 64; i++) begin
        int unsigned slope;
        slope = random_below(16'h0400);
        deadtime_content[s * 64 + i] = (slope << 16) | factor;
        factor = factor + slope;
        if (factor > 16'hFF00)
          factor = 16'hFF00;
      end
    end
    for (int i = 0; i < 512; i++) begin
      int unsigned low;
      low = 16'h4000 + random_below(16'h2000);
      weight_content[i] = ((16'h4000 + random_below(16'h2000)) << 16) | low;
    end
  endfunction

  task automatic set_window(int window, int delay);
    bus_write(CTRL, 32'd0);
    wait_cycles(depth + 40);
    bus_write(WINDOW, (delay << 16) | window);
    model.set_window(window, delay);
    bus_write(CTRL, 32'd1);
  endtask

  // CORE RESET
  task automatic core_reset_assert();
    @(posedge clk_core);
    #1;
    core_rst_n = 1'b0;
    lane_reset_edge = edge_count + 1;
    ignore_accepts = 1;
    model.reset(edge_count);
    scoreboard_reset();
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #1;
    core_rst_n = 1'b1;
    release_edge = edge_count;
    ready_edge = 0;
    foreach (first_accept[k]) first_accept[k] = 0;
    model.reset(edge_count);
    ignore_accepts = 0;
  endtask

  // END OF A RUN
  task automatic settle(int timeout);
    int limit;
    wait_offers_done();
    limit = edge_count + timeout;
    while (edge_count < limit) begin
      if (model.idle() && model.expected.size() == 0 && received.size() == 0 && receive_index == 0 &&
          east_valid_seen !== 1'b1)
        break;
      @(posedge clk_core);
    end
    if (edge_count >= limit) begin
      string lanes_state;
      lanes_state = "";
      for (int k = 0; k < 4; k++)
        lanes_state = {lanes_state, $sformatf(" lane %0d: %0d pending from edge %0d, stepped to %0d, %0d closed%s;", k,
                       model.lanes[k].pending.size(),
                       model.lanes[k].pending.size() > 0 ? model.lanes[k].pending[0].accept_edge : -1,
                       model.lanes[k].done_edge, model.lanes[k].closed.size(),
                       model.lanes[k].paused ? ", waiting for a drain" : "")};
      fail($sformatf("traffic did not settle: %0d frames expected, %0d words received;%s",
                     model.expected.size(), received.size(), lanes_state));
    end
    wait_cycles(20);
    if (east_valid_seen === 1'b1 || receive_index != 0)
      fail("pixel words left after the last expected frame");
  endtask

  task automatic check_status();
    logic [31:0] data;
    check_register(FRAMES_SENT, model.frames_sent & 16'hFFFF, "FRAMES_SENT");
    check_register(FRAMES_DISCARDED, model.frames_discarded & 16'hFFFF, "FRAMES_DISCARDED");
    check_register(STATUS, model.last_sent_number << 8, "STATUS");
    for (int k = 0; k < 4; k++) begin
      check_register(DROPPED_BASE + 16'(4 * k), model.lanes[k].dropped, $sformatf("DROPPED[%0d]", k));
      check_register(LANE_FRAME_BASE + 16'(4 * k), model.lanes[k].last_closed_number,
                     $sformatf("LANE_FRAME[%0d]", k));
    end
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 8; s++) begin
        snapshot last;
        last = model.lanes[k].snapshots[model.lanes[k].snapshots.size() - 1];
        check_register(ACCIDENTAL_BASE + 16'(4 * (8 * k + s)), last.counts[s],
                       $sformatf("ACCIDENTAL[%0d][%0d]", k, s));
      end
  endtask

  // ACCIDENTAL READ UNDER TRAFFIC
  // The snapshot may change during the access, so any snapshot in force from shortly before the
  // address phase to the end of the access is accepted.
  task automatic check_accidental_live(int lane, int segment);
    logic [31:0] data;
    bit match;
    int from;
    int to;
    bus_read(ACCIDENTAL_BASE + 16'(4 * (8 * lane + segment)), data);
    from = access_start_edge - 4;
    to = access_end_edge;
    match = 0;
    foreach (model.lanes[lane].snapshots[i]) begin
      snapshot taken;
      int held_until;
      taken = model.lanes[lane].snapshots[i];
      held_until = i + 1 < model.lanes[lane].snapshots.size() ? model.lanes[lane].snapshots[i + 1].edge_taken : to + 1;
      if (taken.edge_taken <= to && held_until > from && taken.counts[segment] == data)
        match = 1;
    end
    if (!match)
      fail($sformatf("ACCIDENTAL[%0d][%0d] read %0d during edges %0d to %0d, which no snapshot held",
                     lane, segment, data, from, to));
  endtask

  // RUNS

  // Four lanes at full rate, two frames of 10,500 cycles
  task automatic run_workload();
    int start;
    int frame_length;
    frame_length = 10500;
    latency_checked = 1;
    watchdog_edges = 40000;
    load_tables(2);
    wait_ready();
    start = edge_count + 4;

    // Timestamps wrap half way through the first frame
    stamp_base = ((1 << 20) - 16 * (start + 5000)) & TIMESTAMP_MASK;
    for (int f = 0; f < 2; f++)
      for (int k = 0; k < 4; k++) begin
        int from;
        int closing;
        from = start + f * frame_length;
        closing = from + frame_length - 1 + (f == 1 && k == 2 ? 3 : 0);
        random_traffic(k, from, closing, 100, 20, 0);
        offer_marker(k, first_number + f, closing);
        if (closing < from + frame_length)
          random_traffic(k, closing + 1, from + frame_length + (f == 1 ? 4 : 0), 100, 20, 0);
      end
    count_from = start + 250;
    count_to = count_from + 10000;
    settle(6000);
    if (latency_frames != 2)
      fail($sformatf("%0d frames gave a latency figure, expected 2", latency_frames));
  endtask

  // Both halves of one counter word, one pixel segment hit back to back, saturated pixel counts, and
  // table accesses held against the datapath's reads
  task automatic run_counter_hits();
    int start;
    int unsigned factor;
    watchdog_edges = 45000;
    load_tables(2);

    // Weights of 4.0 on in-lane strips 9 and 25 of segment 5, and a factor of 4.0 from its point 1
    for (int bin_pair = 0; bin_pair < 2; bin_pair++) begin
      write_table(1, 9 * 16 + 5 * 2 + bin_pair, 32'hFFFF_FFFF);
      write_table(1, 25 * 16 + 5 * 2 + bin_pair, 32'hFFFF_FFFF);
    end
    factor = deadtime_content[5 * 64] & 32'hFFFF;
    write_table(0, 5 * 64, ((32'hFF00 - factor) << 16) | factor);
    write_table(0, 5 * 64 + 1, 32'h0000_FF00);
    wait_ready();
    start = edge_count + 4;
    for (int f = 0; f < 2; f++)
      for (int k = 0; k < 4; k++) begin
        int cursor;
        int strip_a;
        int strip_b;
        int strip_c;
        int pairs [4][2];
        pairs = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 2}};
        strip_a = 3 + k;
        strip_b = 20;
        strip_c = 11 + k;
        cursor = start + f * 900 + k;

        // Halves of one word 0, 1, 2 and 3 idle cycles apart
        for (int gap = 0; gap < 4; gap++)
          for (int p = 0; p < 4; p++) begin
            offer_event(k, strip_a, 2, pairs[p][0], stamp(cursor, 0), cursor);
            offer_event(k, strip_a, 2, pairs[p][1], stamp(cursor + 1 + gap, 0), cursor + 1 + gap);
            cursor += gap + 8;
          end

        // One counter, back to back
        for (int n = 0; n < 6; n++) begin
          offer_event(k, strip_a, 2, 2, stamp(cursor, n), cursor);
          cursor++;
        end
        cursor += 6;

        // Alternating halves, back to back
        for (int n = 0; n < 8; n++) begin
          offer_event(k, strip_a, 2, n % 2, stamp(cursor, 0), cursor);
          cursor++;
        end
        cursor += 6;

        // One word with other words between its hits
        for (int n = 0; n < 6; n++) begin
          offer_event(k, strip_a, 2, n % 2, stamp(cursor, 0), cursor);
          offer_event(k, strip_b, 5, n % 4, stamp(cursor + 1, 0), cursor + 1);
          offer_event(k, strip_c, 0, 3 - n % 4, stamp(cursor + 2, 0), cursor + 2);
          cursor += 3;
        end
        cursor += 6;

        // Random hits on three far apart pixel segments with gaps of 0 to 3 cycles
        for (int n = 0; n < 300; n++) begin
          int choice;
          choice = random_below(3);
          offer_event(k, choice == 0 ? strip_a : choice == 1 ? strip_b : strip_c, choice == 0 ? 2 : choice == 1 ? 5 : 0,
                      random_below(4), stamp(cursor, 0), cursor);
          cursor += 1 + (random_below(3) == 0 ? random_below(4) : 0);
        end
        offer_marker(k, first_number + f, cursor + 2);
      end

    // A third frame: 4,130 hits on one counter of each lane saturate its pixel count, and 4,096 on
    // the same bin of strip 25 leave it just below 65535. Segment totals of 4,096 and more use the
    // factor of 4.0.
    for (int k = 0; k < 4; k++) begin
      int cursor;
      cursor = start + 1800 + k;
      for (int n = 0; n < 4130; n++)
        offer_event(k, 9, 5, k, stamp(cursor + n, 0), cursor + n);
      cursor += 4130 + 40;
      for (int n = 0; n < 4096; n++)
        offer_event(k, 25, 5, k, stamp(cursor + n, 0), cursor + n);
      offer_marker(k, first_number + 2, cursor + 4096 + 2);
    end
    while (model.frames_decided < 3)
      @(posedge clk_core);
    foreach (model.expected[i])
      if (model.expected[i].index == 2)
        for (int k = 0; k < 4; k++) begin
          logic [15:0] saturated;
          logic [15:0] below;
          saturated = model.expected[i].options[0][32 * k + 9][16 * k +: 16];
          below = model.expected[i].options[0][32 * k + 25][16 * k +: 16];
          if (saturated != 16'hFFFF || below == 16'hFFFF || below < 16'hFE00)
            fail($sformatf("lane %0d: the model gives pixel counts %h and %h, expected FFFF and just below",
                           k, saturated, below));
        end
    table_holds(2);
    settle(9000);
  endtask

  // TABLE ACCESSES AGAINST PORT A
  function automatic real core_edge_time(int edge_number);
    return reference_time + real'(edge_number - reference_edge) * period_ns;
  endfunction

  function automatic int core_edge_after(real at);
    return reference_edge + int'($floor((at - reference_time) / period_ns)) + 1;
  endfunction

  // hclk rises at 10 ns and every 20 ns after
  function automatic real hclk_edge_after(real at);
    return 10.0 + 20.0 * ($floor((at - 10.0) / 20.0) + 1.0);
  endfunction

  // The hclk edge that ends the data phase of a table access that reaches its port at port_edge
  function automatic real access_end_time(bit write, int port_edge);
    int acknowledge_edge;
    acknowledge_edge = write ? port_edge : port_edge + 1;
    return hclk_edge_after(core_edge_time(acknowledge_edge)) + 20.0 * (ACKNOWLEDGE_TO_READY + 1);
  endfunction

  // Word of one table that port A reads at an edge while the drained frame passes, or -1. Strips not
  // yet seen east are placed 16 edges apart after the last one seen of their lane.
  function automatic int port_a_word(bit weight, int edge_at, output int reader);
    reader = -1;
    for (int lane = 0; lane < 4; lane++) begin
      int known;
      known = -1;
      for (int strip = 32 * lane; strip < 32 * lane + 32; strip++)
        if (pixel_shown.exists(128 * drained_index + strip))
          known = strip;
      if (known < 0)
        continue;
      for (int strip = 32 * lane; strip < 32 * lane + 32; strip++) begin
        int shown;
        shown = strip <= known ? pixel_shown[128 * drained_index + strip] :
                                 pixel_shown[128 * drained_index + known] + 16 * (strip - known);
        for (int segment = 0; segment < 8; segment++) begin
          if (!weight && shown - DEADTIME_READ_TO_VALID + 2 * segment == edge_at) begin
            int total;
            total = 0;
            for (int b = 0; b < 4; b++)
              total += drained_frame.part[lane].count(strip % 32, segment, b);
            reader = strip;
            return segment * 64 + (total >> 12);
          end
          for (int bin_pair = 0; bin_pair < 2; bin_pair++)
            if (weight && shown - WEIGHT_READ_TO_VALID + 2 * segment + bin_pair == edge_at) begin
              reader = strip;
              return (strip % 32) * 16 + segment * 2 + bin_pair;
            end
        end
      end
    end
    return -1;
  endfunction

  localparam int ROUND_WAIT_EDGES = 12;            // hclk edges a kind waits for its first round

  // Dead-time read and write, weight read and write held one cycle, then the controls, a dead-time
  // read and a weight write
  function automatic int table_kind(table_access_t item);
    return item.hold_wanted ? 2 * item.weight + item.write : 4 + item.weight;
  endfunction

  function automatic int table_port_edge(bit write, real start);
    return core_edge_after(start + 10.0 + (write ? 20.0 : 0.0)) + REQUEST_TO_TABLE_PORT;
  endfunction

  // In round 0 a hold of one cycle changes the hclk edge that ends the access, in round 1 a second one
  function automatic bit round_fits(bit write, bit round, int port_edge);
    return access_end_time(write, port_edge + 1 + round) - access_end_time(write, port_edge + round) >= 1.0;
  endfunction

  // Whether the round fits the timing of an access started at one of the coming falling hclk edges
  function automatic bit round_coming(bit write, bit round);
    for (int m = 0; m < ROUND_WAIT_EDGES; m++)
      if (round_fits(write, round, table_port_edge(write, $realtime + 20.0 * m)))
        return 1;
    return 0;
  endfunction

  // Times an access of the kind started at this falling hclk edge, or returns 0 if it does not fit here
  function automatic bit table_plan(int kind, bit round, output table_access_t item, output int reader);
    int word;
    item.weight = kind == 2 || kind == 3 || kind == 5;
    item.write = kind == 1 || kind == 3 || kind == 5;
    item.hold_wanted = kind < 4;
    item.port_edge = table_port_edge(item.write, $realtime);
    word = port_a_word(item.weight, item.hold_wanted ? item.port_edge : item.port_edge - 2, reader);
    if (word < 0 || item.port_edge - 2 <= edge_count || !round_fits(item.write, round, item.port_edge))
      return 0;
    item.index = word;
    return 1;
  endfunction

  // Table of an SRAM macro by its instance path, 0 dead-time, 1 weight, else -1. The name after dut
  // is u_deadtime_ram or u_weight_ram. A flattened netlist escapes the path below dut as one name
  // (\u_u_weight_ram.u_macro ), so backslashes and blanks are dropped and leading u_ are taken off.
  function automatic int table_of_macro(string path);
    string names [$];
    int from;
    from = 0;
    for (int i = 0; i <= path.len(); i++)
      if (i == path.len() || path[i] == ".") begin
        string name;
        name = "";
        for (int j = from; j < i; j++)
          if (path[j] != "\\" && path[j] != " ")
            name = {name, path.substr(j, j)};
        names.push_back(name);
        from = i + 1;
      end
    foreach (names[n])
      if (names[n] == "dut" && n + 2 < names.size() && names[n + 2] == "u_macro") begin
        string name;
        name = names[n + 1];
        while (name.len() > 2 && name.substr(0, 1) == "u_")
          name = name.substr(2, name.len() - 1);
        return name == "deadtime_ram" ? 0 : name == "weight_ram" ? 1 : -1;
      end
    return -1;
  endfunction

  // While one sent frame drains with east_ready high, AHB accesses are started at the hclk edges
  // where port A reads the accessed word at the access's table port edge. At every edge the kinds
  // are tried with the fewest accesses timed as planned first, and the first that fits is started,
  // so that no kind waits for a turn that the phase of the two clocks may never give (8 ns against
  // 20 ns takes only two phases). A held kind takes first the round it has fewer of, and controls
  // round 0. Controls take the word read two edges earlier. Weight words that lane 3 reads get new
  // values, since no later read of the frame uses them. Besides the end of each access, the edge at
  // which it enables port B of its table is checked, because at 8 ns a read held one cycle ends at
  // the same hclk edge as one not held.
  task automatic table_holds(int frame_index);
    int held [6];
    int visible [6];
    int at_port [6];
    int on_time;
    int during;
    int macros [2];
    int watched [int];
    bit table_round [$];
    int reader;
    drained_index = frame_index;
    while (!pixel_shown.exists(128 * frame_index))
      @(posedge clk_core);
    foreach (model.expected[i])
      if (model.expected[i].index == frame_index)
        drained_frame = model.expected[i];
    reference_time = core_rise_time;
    reference_edge = core_rise_edge;
    table_accesses.delete();

    // Port B of both tables, watched while the accesses run
    dsc_table_port::accesses.delete();
    dsc_table_port::watched.delete();
    foreach (dsc_table_port::paths[m])
      if (table_of_macro(dsc_table_port::paths[m]) >= 0)
        dsc_table_port::watched[m] = table_of_macro(dsc_table_port::paths[m]);
    watched = dsc_table_port::watched;
    macros = '{0, 0};
    foreach (watched[m])
      macros[watched[m]]++;
    foreach (macros[t])
      if (macros[t] != 1)
        fail($sformatf("%0d SRAM macros found as the %s table, expected one", macros[t],
                       t ? "weight" : "dead-time"));
    core_edge_at.delete();
    port_b_first.delete();
    port_b_last.delete();
    dsc_table_port::watching = 1'b1;

    while (!pixel_shown.exists(128 * frame_index + 120)) begin
      table_access_t item;
      response_t response;
      int planned [6];
      int rounds [6][2];
      int order [6];
      bit found;
      @(negedge hclk);
      if (table_accesses.size() > 0 &&
          $realtime < table_accesses[table_accesses.size() - 1].end_time + 20.0 * HANDSHAKE_IDLE)
        continue;

      // Accesses timed as planned so far, as the pixel words seen by now place the reads of port A
      foreach (planned[k]) begin
        planned[k] = 0;
        rounds[k] = '{0, 0};
      end
      foreach (table_accesses[i]) begin
        int kind;
        kind = table_kind(table_accesses[i]);
        rounds[kind][table_round[i]]++;
        if ((port_a_word(table_accesses[i].weight, table_accesses[i].port_edge, reader) == table_accesses[i].index) ==
            table_accesses[i].hold_wanted)
          planned[kind]++;
      end
      foreach (order[n]) begin
        int m;
        m = n;
        while (m > 0 && planned[order[m - 1]] > planned[n]) begin
          order[m] = order[m - 1];
          m--;
        end
        order[m] = n;
      end

      // First kind and round that fit at this edge. A kind waits for its first round if that round
      // fits the timing within ROUND_WAIT_EDGES, and no kind behind it is tried meanwhile.
      found = 0;
      foreach (order[n]) begin
        int kind;
        bit round;
        kind = order[n];
        round = kind < 4 && rounds[kind][1] < rounds[kind][0];
        found = table_plan(kind, round, item, reader);
        if (!found && round_coming(kind == 1 || kind == 3 || kind == 5, round))
          break;
        if (!found) begin
          round = !round;
          found = table_plan(kind, round, item, reader);
        end
        if (found) begin
          table_round.push_back(round);
          break;
        end
      end
      if (!found)
        continue;

      item.value = item.weight ? model.weight[item.index] : model.deadtime[item.index];
      if (item.write && item.weight && reader >= 96)
        item.value = item.value ^ 32'h0F0F_0F0F;
      port_b_first.push_back(dsc_table_port::accesses.size());
      ahb_transfer(item.write, (item.weight ? WEIGHT_BASE : DEADTIME_BASE) + 16'(4 * item.index), item.value, 3'd2,
                   1'b1, item.read_data, response);
      item.end_time = $realtime;
      port_b_last.push_back(dsc_table_port::accesses.size());
      if (response != RESPONSE_OKAY)
        fail($sformatf("table access to word %0d during the drain ended in %s", item.index, response.name()));
      if (!item.write && item.read_data !== item.value)
        fail($sformatf("%s word %0d read %h during the drain, expected %h", item.weight ? "weight" : "dead-time",
                       item.index, item.read_data, item.value));
      if (item.write)
        model.write_table(item.weight, item.index, item.value);
      table_accesses.push_back(item);
    end
    dsc_table_port::watching = 1'b0;
    dsc_table_port::watched.delete();

    // Holds as the frame's seen pixel words place the reads of port A
    while (!pixel_shown.exists(128 * frame_index + 127))
      @(posedge clk_core);
    foreach (held[k]) held[k] = 0;
    foreach (at_port[k]) at_port[k] = 0;
    on_time = 0;
    during = 0;
    foreach (table_accesses[i]) begin
      table_access_t item;
      bit hold;
      real expected_end;
      int kind_index;
      string access_name;
      dsc_table_port::port_access_t seen;
      longint seen_ps;
      item = table_accesses[i];
      hold = port_a_word(item.weight, item.port_edge, reader) == item.index;
      expected_end = access_end_time(item.write, item.port_edge + hold);
      kind_index = item.hold_wanted ? 2 * item.weight + item.write : 4 + item.weight;
      if (hold == item.hold_wanted)
        held[kind_index]++;
      if (item.end_time - expected_end > 1.0 || expected_end - item.end_time > 1.0)
        fail($sformatf("%s %s of word %0d at port edge %0d %s: ended at %0.2f ns, expected %0.2f ns",
                       item.weight ? "weight" : "dead-time", item.write ? "write" : "read", item.index,
                       item.port_edge, hold ? "against a port A read" : "with no port A read",
                       item.end_time, expected_end));

      // Port B at the edge of the hold
      access_name = $sformatf("%s %s of word %0d at port edge %0d %s", item.weight ? "weight" : "dead-time",
                              item.write ? "write" : "read", item.index, item.port_edge,
                              hold ? "against a port A read" : "with no port A read");
      during += port_b_last[i] - port_b_first[i];
      if (port_b_last[i] - port_b_first[i] != 1) begin
        fail($sformatf("%s: %0d accesses at port B of the tables during it, expected one", access_name,
                       port_b_last[i] - port_b_first[i]));
        continue;
      end
      seen = dsc_table_port::accesses[port_b_first[i]];
      seen_ps = longint'(seen.at * 1000.0);
      if (watched[seen.macro] != item.weight || seen.write != item.write || seen.address !== 9'(item.index)) begin
        fail($sformatf("%s: port B of the %s table %s word %0d", access_name,
                       watched[seen.macro] ? "weight" : "dead-time", seen.write ? "wrote" : "read", seen.address));
        continue;
      end
      at_port[kind_index]++;

      // A netlist's clock gates and buffers have no delay, so the macro's edge falls in the same
      // picosecond as the clk_core edge that drives it.
      if (!core_edge_at.exists(seen_ps))
        fail($sformatf("%s: port B enabled at %0.3f ns, at no rising clk_core edge", access_name, seen.at));
      else if (core_edge_at[seen_ps] != item.port_edge + hold)
        fail($sformatf("%s: port B enabled at edge %0d, expected %0d", access_name, core_edge_at[seen_ps],
                       item.port_edge + hold));
      else
        on_time++;
    end
    if (dsc_table_port::accesses.size() != during)
      fail($sformatf("%0d accesses at port B of the tables between the drain's accesses",
                     dsc_table_port::accesses.size() - during));
    $display("table accesses during the drain: %0d, held one cycle: dead-time read %0d, write %0d, ",
             table_accesses.size(), held[0], held[1],
             "weight read %0d, write %0d; not held: %0d, %0d", held[2], held[3], held[4], held[5]);
    foreach (visible[k]) visible[k] = 0;
    foreach (table_accesses[i])
      if (round_fits(table_accesses[i].write, 1'b0, table_accesses[i].port_edge))
        visible[table_kind(table_accesses[i])]++;
    $display("of these, a hold of one cycle would change the end of %0d, %0d, %0d, %0d; %0d, %0d",
             visible[0], visible[1], visible[2], visible[3], visible[4], visible[5]);
    $display("checked at port B of their table: %0d, %0d, %0d, %0d; %0d, %0d, of which %0d at the edge expected",
             at_port[0], at_port[1], at_port[2], at_port[3], at_port[4], at_port[5], on_time);
    foreach (held[k])
      if (held[k] < 2)
        fail($sformatf("only %0d table accesses of kind %0d were timed as planned", held[k], k));
    foreach (table_accesses[i])
      if (table_accesses[i].write && table_accesses[i].weight)
        check_register(WEIGHT_BASE + 16'(4 * table_accesses[i].index), model.weight[table_accesses[i].index],
                       $sformatf("WEIGHT[%0d] after a held write", table_accesses[i].index));
  endtask

  // Markers between hits on one counter, and two markers back to back inside the window
  task automatic run_bank_swap();
    int start;
    watchdog_edges = 35000;
    load_tables(2);
    wait_ready();
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      int cursor;
      int first_stamp;
      cursor = start;
      random_traffic(k, cursor, cursor + 300, 50, 20, 0);
      cursor += 300;

      // Event, marker, event on one counter
      offer_event(k, 7, 3, 1, stamp(cursor, 0), cursor);
      offer_marker(k, first_number, cursor + 1);
      offer_event(k, 7, 3, 1, stamp(cursor + 2, 0), cursor + 2);
      offer_event(k, 7, 3, 0, stamp(cursor + 3, 0), cursor + 3);
      cursor += 20;
      random_traffic(k, cursor, cursor + 100, 50, 20, 0);
      cursor += 100;

      // Partners on either side of two markers, and the same word on both sides
      first_stamp = stamp(cursor, 0);
      offer_event(k, 12, 4, 2, first_stamp, cursor);
      offer_marker(k, first_number + 1, cursor + 1);
      offer_marker(k, first_number + 2, cursor + 2);
      offer_event(k, 13, 4, 3, (first_stamp + 4) & TIMESTAMP_MASK, cursor + 3);
      offer_event(k, 11, 5, 1, (first_stamp + 8) & TIMESTAMP_MASK, cursor + 4);
      offer_event(k, 12, 4, 3, (first_stamp + 44) & TIMESTAMP_MASK, cursor + 5);
      cursor += 40;
      random_traffic(k, cursor, cursor + 200, 50, 20, 0);
      cursor += 200;

      // Both markers of the pair straddled by one word's halves
      offer_event(k, 20, 6, 0, stamp(cursor, 0), cursor);
      offer_marker(k, first_number + 3, cursor + 1);
      offer_event(k, 20, 6, 1, stamp(cursor + 2, 0), cursor + 2);
      offer_marker(k, first_number + 4, cursor + 3);
      offer_event(k, 20, 6, 0, stamp(cursor + 4, 0), cursor + 4);
      cursor += 40;
      random_traffic(k, cursor, cursor + 100, 50, 20, 0);
      cursor += 110;

      // A marker behind WINDOW_DEPTH - 1 events, each the partner of one that follows the marker
      // and enters as the older one leaves the window, so the marker must close every entry
      first_stamp = stamp(cursor, 0);
      for (int n = 0; n < depth - 1; n++)
        offer_event(k, 4 * (n % 8) + 1, 3 * (n / 8), 0, first_stamp, cursor + n);
      offer_marker(k, first_number + 5, cursor + depth - 1);
      for (int n = 0; n < depth - 1; n++)
        offer_event(k, 4 * (n % 8), 3 * (n / 8), 1, (first_stamp + 20) & TIMESTAMP_MASK, cursor + depth + n);
      cursor += 2 * depth + 20;
      random_traffic(k, cursor, cursor + 100, 50, 20, 0);
      offer_marker(k, first_number + 6, cursor + 110);
    end
    settle(20000);
  endtask

  // East port held low across markers, first with few events, then filling on data alone
  task automatic run_backpressure();
    int start;
    int timestamp [4];
    logic [31:0] data;
    watchdog_edges = 65000;
    load_tables(2);
    wait_ready();
    foreach (timestamp[k]) timestamp[k] = stamp(edge_count, 0);

    // Five markers in quick succession behind a stalled window
    east_mode = EAST_LOW;
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      timestamp[k] = isolated_traffic(k, start, start + 100, 60, timestamp[k]);
      for (int m = 0; m < 5; m++) begin
        offer_marker(k, first_number + m, start + 100 + 40 * m);
        timestamp[k] = isolated_traffic(k, start + 101 + 40 * m, start + 100 + 40 * (m + 1), 30, timestamp[k]);
      end
      timestamp[k] = isolated_traffic(k, start + 300, start + 400, 30, timestamp[k]);
    end
    wait_edge(start + 1500);
    for (int k = 0; k < 4; k++)
      $display("lane %0d: %0d words still offered after 1,500 cycles with the east port low",
               k, offers[k].size() + offering[k]);

    // Lane 0 is being drained into the held east port, lanes 1 to 3 wait
    bus_read(STATUS, data);
    if (data[4:0] !== 5'b11110)
      fail($sformatf("STATUS reads %h with the east port held low, expected busy and lanes 1 to 3 waiting", data));
    east_mode = EAST_HIGH;
    settle(16000);

    // Every lane offers a word each cycle while the east port is low again
    east_mode = EAST_LOW;
    foreach (refused[k]) refused[k] = 0;
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      timestamp[k] = isolated_traffic(k, start, start + 600, 100, timestamp[k]);
      offer_marker(k, first_number + 5, start + 600);
      timestamp[k] = isolated_traffic(k, start + 601, start + 1200, 100, timestamp[k]);
      offer_marker(k, first_number + 6, start + 1200);
      timestamp[k] = isolated_traffic(k, start + 1201, start + 2400, 100, timestamp[k]);
    end
    wait_edge(start + 3000);
    for (int k = 0; k < 4; k++) begin
      $display("lane %0d: west_ready refused %0d offers while the east port was low", k, refused[k]);
      if (refused[k] == 0)
        fail($sformatf("west_ready[%0d] never fell while the FIFO filled", k));
    end
    east_mode = EAST_HIGH;
    offer_markers(first_number + 7, start + 2400);
    settle(12000);

    // The east port toggles in long bursts during two frames, so that drain_ready falls and rises
    // many times inside every lane's drain
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      timestamp[k] = isolated_traffic(k, start, start + 3000, 50, timestamp[k]);
      offer_marker(k, first_number + 8, start + 3000);
      timestamp[k] = isolated_traffic(k, start + 3001, start + 6000, 50, timestamp[k]);
      offer_marker(k, first_number + 9, start + 6000);
    end
    east_mode = EAST_BURSTS;
    begin
      int checked;
      checked = frames_checked;
      while (frames_checked < checked + 2 && edge_count < start + 14000)
        @(posedge clk_core);
    end
    east_mode = EAST_HIGH;
    settle(12000);
  endtask

  // Core reset alone: mid-traffic, near a marker, and against table writes
  task automatic run_core_reset();
    int start;
    logic [31:0] data;
    response_t response;
    watchdog_edges = 40000;
    load_tables(2);
    set_window(40, 120);
    wait_ready();

    // Mid-traffic, with a frame being sent into a held east port: marker N + 1 then waits at every
    // lane's window exit, so the FIFOs hold a backlog and east_valid is high when the reset comes
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, start, start + 1000, 70, 20, 2);
      offer_marker(k, first_number, start + 1000);
      random_traffic(k, start + 1001, start + 1100, 70, 20, 2);
      offer_marker(k, first_number + 1, start + 1100);
      random_traffic(k, start + 1101, start + 1800, 70, 20, 2);
    end
    while (east_valid_seen !== 1'b1 && edge_count < start + 1200)
      @(posedge clk_core);
    east_mode = EAST_LOW;
    wait_edge(start + 1300);
    if (east_valid_seen !== 1'b1)
      fail("no pixel word waits at the east port before the core reset");
    core_reset_assert();
    for (int k = 0; k < 4; k++) begin
      offers[k].delete();
    end
    wait_cycles(3);
    expect_error(1'b0, PARAMS, 3'd2);
    core_reset_release();
    east_mode = EAST_HIGH;

    // A write sampled at the first hclk edge after the release is refused and has no effect
    position_hclk(1);
    ahb_transfer(1'b1, CTRL, 32'd0, 3'd2, 1'b1, data, response);
    if (response != RESPONSE_ERROR)
      fail($sformatf("CTRL write at the first hclk edge after the core reset ended in %s", response.name()));
    check_register(CTRL, 32'd1, "CTRL after a write refused in the first cycle");
    check_register(WINDOW, 32'h0060_0020, "WINDOW after the core reset");
    model.set_window(32, 96);

    // Words wait for the first cycle that west_ready allows
    start = edge_count + 2;
    for (int k = 0; k < 4; k++)
      random_traffic(k, start, start + 20, 100, 20, 0);
    wait_ready();
    wait_cycles(2);
    for (int k = 0; k < 4; k++)
      if (first_accept[k] != ready_edge + 1)
        fail($sformatf("lane %0d took its first word at edge %0d, west_ready rose at %0d",
                       k, first_accept[k], ready_edge));
    start = edge_count + 20;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, start, start + 2600, 60, 20, 2);
      offer_marker(k, first_number + 1, start + 2600);
    end

    // Near a marker: lanes 0 to 2 take marker N before the reset, lane 3 after it
    start = start + 2610;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, start, start + 2600, 60, 20, 0);
      offer_marker(k, first_number + 2, start + 2600 + (k == 3 ? 12 : 0));
    end
    wait_edge(start + 2604);
    core_reset_assert();
    for (int k = 0; k < 3; k++)
      offers[k].delete();
    wait_cycles(4);
    core_reset_release();
    wait_ready();
    start = edge_count + 20;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, start, start + 2600, 60, 20, 0);
      offer_marker(k, first_number + 3, start + 2600);
      random_traffic(k, start + 2601, start + 5200, 60, 20, 0);
      offer_marker(k, first_number + 4, start + 5200);
    end
    settle(12000);
    if (model.frames_discarded != 1)
      fail($sformatf("the model discarded %0d lane frames, the run expects 1", model.frames_discarded));
    check_status();

    // Table writes with the core reset asserted at 24 points across the access; the words around
    // them are loaded first so that a write to a wrong address shows
    for (int index = 8 * 64 - 48; index < 8 * 64; index++)
      write_table(0, index, 32'h3C000000 | index);
    for (int i = 0; i < 24; i++) begin
      int index;
      int unsigned value;
      int unsigned previous_value;
      logic [31:0] back;
      real offset_ns;
      index = 8 * 64 - 1 - 2 * i;
      value = 32'hA5000000 | (i << 8) | index;
      previous_value = 32'h3C000000 | index;
      offset_ns = 5.3 * i;
      fork
        begin
          ahb_transfer(1'b1, DEADTIME_BASE + 16'(4 * index), value, 3'd2, 1'b0, data, response);
        end
        begin
          @(negedge hclk);
          #(offset_ns);
          core_rst_n = 1'b0;
          lane_reset_edge = edge_count + 1;
          ignore_accepts = 1;
          model.reset(edge_count);
          scoreboard_reset();
        end
      join
      wait_cycles(3);
      core_reset_release();

      // Read back at the first to fourth hclk edge after the release
      begin
        response_t read_response;
        position_hclk(1 + i % 4);
        ahb_transfer(1'b0, DEADTIME_BASE + 16'(4 * index), 32'd0, 3'd2, 1'b1, back, read_response);
        if (i % 4 < CORE_RESET_ERROR_EDGES && read_response != RESPONSE_ERROR)
          fail($sformatf("read at hclk edge %0d after the core reset ended in %s", 1 + i % 4,
                         read_response.name()));
        if (1 + i % 4 >= CORE_RESET_FIRST_EDGE && read_response != RESPONSE_OKAY)
          fail($sformatf("read at hclk edge %0d after the core reset ended in %s", 1 + i % 4,
                         read_response.name()));
        if (read_response != RESPONSE_OKAY)
          bus_read(DEADTIME_BASE + 16'(4 * index), back);
      end
      if (response == RESPONSE_OKAY && back !== value)
        fail($sformatf("table write acknowledged before the core reset was lost: %h", back));
      else if (back !== value && back !== previous_value)
        fail($sformatf("table word %0d reads %h after a core reset during its write, neither %h nor %h",
                       index, back, previous_value, value));
      model.write_table(0, index, back);
    end
    for (int i = 0; i < 48; i++) begin
      logic [31:0] back;
      int index;
      index = 8 * 64 - 48 + i;
      bus_read(DEADTIME_BASE + 16'(4 * index), back);
      if (back !== model.deadtime[index])
        fail($sformatf("dead-time word %0d reads %h, expected %h", index, back, model.deadtime[index]));
    end
    for (int s = 0; s < 8; s++) begin
      logic [31:0] back;
      bus_read(DEADTIME_BASE + 16'(4 * s * 64), back);
      if (back !== model.deadtime[s * 64])
        fail($sformatf("dead-time word %0d reads %h, expected %h", s * 64, back, model.deadtime[s * 64]));
    end

    // A last frame after the sweep
    wait_ready();
    start = edge_count + 2;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, start, start + 600, 60, 20, 0);
      offer_marker(k, first_number + 5, start + 600);
    end
    settle(6000);
    check_status();
    test_mode_access();
  endtask

  // With test_mode high both clock trees run from clk_scan and the resets come straight from their
  // pins. The address phase is driven a quarter period after a falling clk_scan edge, so a refused
  // access must show its first ERROR cycle right after the next rising edge. Both resets are
  // asserted while test_mode changes.
  task automatic test_mode_access();
    core_reset_assert();
    hresetn = 1'b0;
    wait_cycles(4);
    test_mode = 1'b1;
    repeat (2) @(negedge clk_scan);
    #10;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    release_edge = edge_count;
    repeat (2) @(negedge clk_scan);
    #10;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = 16'h2000;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_ready = 1'b1;
    @(posedge clk_scan);
    #5;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b1)
      fail($sformatf("test mode: readyout %b, resp %b after the rising clk_scan edge that takes a refused access",
                     ahb_readyout, ahb_resp));
    @(posedge clk_scan);
    #5;
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b1)
      fail($sformatf("test mode: readyout %b, resp %b in the second ERROR cycle", ahb_readyout, ahb_resp));
    @(posedge clk_scan);
    #5;
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
      fail($sformatf("test mode: readyout %b, resp %b after the ERROR response", ahb_readyout, ahb_resp));

    // Back to functional mode
    core_reset_assert();
    hresetn = 1'b0;
    repeat (2) @(negedge clk_scan);
    test_mode = 1'b0;
    wait_cycles(4);
    hresetn_release(2);
    core_reset_release();
    wait_ready();
  endtask

  // Bus reset alone: mid-traffic, during table writes and during WINDOW writes
  task automatic run_ahb_reset();
    int start;
    logic [31:0] data;
    logic [31:0] window_before;
    response_t response;
    watchdog_edges = 40000;
    load_tables(2);
    wait_ready();
    start = edge_count + 4;
    for (int k = 0; k < 4; k++)
      for (int f = 0; f < 3; f++) begin
        random_traffic(k, start + f * 2700, start + f * 2700 + 2699, 70, 20, 2);
        offer_marker(k, first_number + f, start + f * 2700 + 2699);
      end

    // Mid-traffic, with a write or a read presented in the first cycle after the release
    for (int i = 0; i < 4; i++) begin
      int index;
      int unsigned value;
      int unsigned previous_value;
      index = 64 * (2 * i + 1) + 50;
      value = 32'h6B000000 | (i << 12) | index;
      previous_value = 32'h3C000000 | index;
      write_table(0, index, previous_value);
      wait_cycles(300 + random_below(300));
      @(negedge hclk);
      #3;
      hresetn = 1'b0;
      hresetn_release(2 + i % 3);
      if (i % 2 == 0) begin
        first_access(1'b1, DEADTIME_BASE + 16'(4 * index), value, data);
        model.write_table(0, index, value);
        check_register(DEADTIME_BASE + 16'(4 * index), value,
                       $sformatf("dead-time word %0d written in the first cycle after hresetn", index));
      end else begin
        first_access(1'b0, DEADTIME_BASE + 16'(4 * index), 32'd0, data);
        if (data !== previous_value)
          fail($sformatf("dead-time word %0d read in the first cycle after hresetn: %h, expected %h",
                         index, data, previous_value));
      end
    end
    check_register(CTRL, 32'd1, "CTRL after the bus resets");

    // Table writes cut by hresetn at 16 points across the access
    for (int i = 0; i < 16; i++) begin
      int index;
      int unsigned value;
      int unsigned previous_value;
      logic [31:0] back;
      real offset_ns;
      index = 64 * (i % 8) + 40 + i / 8;
      value = 32'h5A000000 | (i << 12) | index;
      previous_value = 32'h3C000000 | index;
      write_table(0, index, previous_value);
      offset_ns = 8.1 * i;
      fork
        begin
          ahb_transfer(1'b1, DEADTIME_BASE + 16'(4 * index), value, 3'd2, 1'b0, data, response);
        end
        begin
          @(negedge hclk);
          #(offset_ns);
          hresetn = 1'b0;
        end
      join
      hresetn_release(2);
      first_access(1'b0, DEADTIME_BASE + 16'(4 * index), 32'd0, back);
      if (back !== value && back !== previous_value)
        fail($sformatf("table word %0d reads %h after hresetn during its write, neither %h nor %h",
                       index, back, previous_value, value));
      model.write_table(0, index, back);
    end
    wait_offers_done();

    // WINDOW writes cut by hresetn, with the lanes disabled between frames
    wait_cycles(200);
    bus_write(CTRL, 32'd0);
    wait_cycles(depth + 40);
    for (int i = 0; i < 8; i++) begin
      int unsigned value;
      logic [31:0] back;
      real offset_ns;
      bus_read(WINDOW, window_before);
      value = ((100 + i) << 16) | (20 + i);
      offset_ns = 15.7 * i;
      fork
        begin
          ahb_transfer(1'b1, WINDOW, value, 3'd2, 1'b0, data, response);
        end
        begin
          @(negedge hclk);
          #(offset_ns);
          hresetn = 1'b0;
        end
      join
      hresetn_release(3);
      first_access(1'b0, WINDOW, 32'd0, back);
      if (back !== value && back !== window_before)
        fail($sformatf("WINDOW reads %h after hresetn during its write, neither %h nor %h",
                       back, window_before, value));
      model.set_window(back[8:0], back[24:16]);
    end
    check_register(CTRL, 32'd0, "CTRL");
    bus_write(CTRL, 32'd1);

    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, start, start + 2600, 70, 20, 0);
      offer_marker(k, first_number + 3, start + 2600);
    end
    settle(8000);
  endtask

  // Releases hresetn 4 ns after the given number of hclk edges
  task automatic hresetn_release(int edges);
    repeat (edges) @(posedge hclk);
    #4;
    hresetn = 1'b1;
  endtask

  // An access presented in the first cycle after hresetn rises waits for readyout, then is served
  task automatic first_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                              output logic [31:0] read_data);
    response_t response;
    position_hclk(1);
    ahb_transfer(write, address, value, 3'd2, 1'b1, read_data, response);
    if (address_holds != HRESETN_FIRST_EDGE - 1)
      fail($sformatf("%s of 0x%04h in the first cycle after hresetn was held %0d cycles, expected %0d",
                     write ? "write" : "read", address, address_holds, HRESETN_FIRST_EDGE - 1));
    if (response != RESPONSE_OKAY)
      fail($sformatf("%s of 0x%04h in the first cycle after hresetn ended in %s",
                     write ? "write" : "read", address, response.name()));
    if (^read_data === 1'bx)
      fail($sformatf("read of 0x%04h in the first cycle after hresetn returned unknown bits", address));
  endtask

  // Scatter chains along three strips, in both orders, and chains whose survivor has left
  task automatic run_scatter();
    int start;
    watchdog_edges = 40000;
    load_tables(2);
    wait_ready();
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      int cursor;
      cursor = start;
      for (int round = 0; round < 5; round++) begin
        int segment;
        int first_stamp;
        int bin_choice [4];
        foreach (bin_choice[b]) bin_choice[b] = random_below(4);
        segment = (round + k) % 8;

        // Strips 10, 11, 12 in that order
        first_stamp = stamp(cursor, 0);
        offer_event(k, 10, segment, bin_choice[0], first_stamp, cursor);
        offer_event(k, 11, segment, bin_choice[1], (first_stamp + 10) & TIMESTAMP_MASK, cursor + 1);
        offer_event(k, 12, segment, bin_choice[2], (first_stamp + 20) & TIMESTAMP_MASK, cursor + 2);
        cursor += 40;

        // Reverse order, with the first two far enough in time that only the chain links them
        first_stamp = stamp(cursor, 0);
        offer_event(k, 22, segment, bin_choice[0], first_stamp, cursor);
        offer_event(k, 21, segment, bin_choice[1], (first_stamp + 30) & TIMESTAMP_MASK, cursor + 2);
        offer_event(k, 20, segment, bin_choice[2], (first_stamp + 60) & TIMESTAMP_MASK, cursor + 4);
        cursor += 40;

        // Four strips
        first_stamp = stamp(cursor, 0);
        for (int n = 0; n < 4; n++)
          offer_event(k, 2 + n, segment, bin_choice[n], (first_stamp + 12 * n) & TIMESTAMP_MASK, cursor + n);
        cursor += 40;

        // Third hit next to both earlier ones
        first_stamp = stamp(cursor, 0);
        offer_event(k, 26, segment, bin_choice[0], first_stamp, cursor);
        offer_event(k, 27, segment, bin_choice[1], (first_stamp + 5) & TIMESTAMP_MASK, cursor + 1);
        offer_event(k, 27, segment == 7 ? 6 : segment + 1, bin_choice[2], (first_stamp + 9) & TIMESTAMP_MASK, cursor + 2);
        cursor += 40;

        // Survivor at the window exit when the third hit enters, then already gone
        for (int late = 0; late < 2; late++) begin
          first_stamp = stamp(cursor, 0);
          offer_event(k, 15, segment, 0, first_stamp, cursor);
          offer_event(k, 16, segment, bin_choice[1], (first_stamp + 10) & TIMESTAMP_MASK, cursor + 2);
          offer_event(k, 17, segment, 3, (first_stamp + 20) & TIMESTAMP_MASK, cursor + depth + late);
          cursor += 60;
        end

        // Survivor gone, the third hit linked to the absorbed one only
        first_stamp = stamp(cursor, 0);
        offer_event(k, 7, segment, 1, first_stamp, cursor);
        offer_event(k, 8, segment, 2, (first_stamp + 25) & TIMESTAMP_MASK, cursor + depth - 2);
        offer_event(k, 9, segment, 3, (first_stamp + 50) & TIMESTAMP_MASK, cursor + depth + 6);
        cursor += 60;

        // Partners WINDOW_DEPTH - 1 and WINDOW_DEPTH cycles back are seen, WINDOW_DEPTH + 1 back is not
        first_stamp = stamp(cursor, 0);
        offer_event(k, 24, segment, 0, first_stamp, cursor);
        offer_event(k, 25, segment, 1, (first_stamp + 5) & TIMESTAMP_MASK, cursor + depth - 1);
        cursor += 40;
        first_stamp = stamp(cursor, 0);
        offer_event(k, 28, segment, 0, first_stamp, cursor);
        offer_event(k, 29, segment, 1, (first_stamp + 5) & TIMESTAMP_MASK, cursor + depth);
        cursor += 40;
        first_stamp = stamp(cursor, 0);
        offer_event(k, 18, segment, 0, first_stamp, cursor);
        offer_event(k, 19, segment, 1, (first_stamp + 5) & TIMESTAMP_MASK, cursor + depth + 1);
        cursor += 40;

        // Two pairs interleaved in time
        first_stamp = stamp(cursor, 0);
        offer_event(k, 0, segment, bin_choice[0], first_stamp, cursor);
        offer_event(k, 30, segment, bin_choice[1], (first_stamp + 3) & TIMESTAMP_MASK, cursor + 1);
        offer_event(k, 1, segment, bin_choice[2], (first_stamp + 6) & TIMESTAMP_MASK, cursor + 2);
        offer_event(k, 31, segment, bin_choice[3], (first_stamp + 9) & TIMESTAMP_MASK, cursor + 3);
        cursor += 40;
      end
      offer_marker(k, first_number, start + 2600);
      random_traffic(k, start + 2601, start + 5200, 80, 60, 0);
      offer_marker(k, first_number + 1, start + 5200);
    end

    // A third frame: the partner at every window index, an event or an absorbed entry at every
    // distance from its survivor, with the rest of the window full of counted events
    for (int k = 0; k < 4; k++) begin
      int cursor;
      cursor = start + 5210;
      for (int index = 0; index < depth; index++)
        for (int distance = 0; index + distance < depth; distance++) begin
          survivor_scenario(k, cursor, index, distance);
          cursor += depth + 1;
        end
      offer_marker(k, first_number + 2, cursor + 4);
    end

    // The first frame holds the directed hits alone, so the reach pairs can be counted by hand
    while (model.frames_decided < 1)
      @(posedge clk_core);
    for (int k = 0; k < 4; k++)
      for (int round = 0; round < 5; round++) begin
        lane_frame part;
        int segment;
        part = model.expected[0].part[k];
        segment = (round + k) % 8;
        check_reach(k, part, 24, 25, segment, 1);
        check_reach(k, part, 28, 29, segment, 1);
        check_reach(k, part, 18, 19, segment, 0);
      end
    settle(8000);
  endtask

  // One window of WINDOW_DEPTH events on a grid that holds no two neighbours (strips 0, 4, ..., 28,
  // segments 0, 3 and 6), then an event of bin 3 whose oldest partner sits at the given index. With
  // a distance of 0 that partner is a grid event, next to the new one in a random direction.
  // Otherwise it is an absorbed entry off the grid whose survivor lies that many entries further
  // back. Only the survivor may take bin 3. All share one timestamp, and the next window's lies
  // 16 x (WINDOW_DEPTH + 1) ticks later, beyond both intervals.
  function automatic void survivor_scenario(int lane, int cursor, int index, int distance);
    int grid_strip [24];
    int grid_segment [24];
    int anchor;
    int next;
    int step_strip;
    int step_segment;
    int timestamp;
    timestamp = stamp(cursor, 0);
    for (int g = 0; g < 24; g++) begin
      grid_strip[g] = 4 * (g % 8);
      grid_segment[g] = 3 * (g / 8);
    end
    for (int g = 23; g > 0; g--) begin
      int other;
      int swap;
      other = random_below(g + 1);
      swap = grid_strip[g];
      grid_strip[g] = grid_strip[other];
      grid_strip[other] = swap;
      swap = grid_segment[g];
      grid_segment[g] = grid_segment[other];
      grid_segment[other] = swap;
    end

    // Direction of the new event from the partner (distance 0) or of the chain from its survivor;
    // a chain runs along a strip row or diagonally, never along a segment column
    do begin
      step_strip = random_below(3) - 1;
      step_segment = random_below(3) - 1;
    end while (distance == 0 ? (step_strip == 0 && step_segment == 0) : step_strip == 0);
    anchor = -1;
    for (int g = 0; g < 24 && anchor < 0; g++) begin
      int reach;
      reach = distance == 0 ? 1 : 2;
      if (grid_strip[g] + reach * step_strip >= 0 && grid_strip[g] + reach * step_strip <= 31 &&
          grid_segment[g] + reach * step_segment >= 0 && grid_segment[g] + reach * step_segment <= 7)
        anchor = g;
    end

    // Oldest entry first
    next = 0;
    for (int position = depth - 1; position >= 0; position--) begin
      int strip;
      int segment;
      int bin;
      if (position == index + distance) begin
        strip = grid_strip[anchor];
        segment = grid_segment[anchor];
        bin = 0;
      end else if (position == index) begin
        strip = grid_strip[anchor] + step_strip;
        segment = grid_segment[anchor] + step_segment;
        bin = 0;
      end else begin
        if (next == anchor)
          next++;
        strip = grid_strip[next];
        segment = grid_segment[next];
        bin = random_below(3);
        next++;
      end
      offer_event(lane, strip, segment, bin, timestamp, cursor + depth - 1 - position);
    end
    if (distance == 0)
      offer_event(lane, grid_strip[anchor] + step_strip, grid_segment[anchor] + step_segment, 3,
                  timestamp, cursor + depth);
    else
      offer_event(lane, grid_strip[anchor] + 2 * step_strip, grid_segment[anchor] + 2 * step_segment, 3,
                  timestamp, cursor + depth);
  endfunction

  // A pair of bins 0 and 1: merged into the first strip's bin 1, or counted on both strips
  function automatic void check_reach(int lane, lane_frame part, int strip_a, int strip_b, int segment, bit seen);
    int first_low;
    int first_high;
    int second_high;
    first_low = part.count(strip_a, segment, 0);
    first_high = part.count(strip_a, segment, 1);
    second_high = part.count(strip_b, segment, 1);
    if (first_low != !seen || first_high != seen || second_high != !seen)
      fail($sformatf("lane %0d, strips %0d and %0d, segment %0d: model counts %0d %0d %0d, expected %0d %0d %0d",
                     lane, strip_a, strip_b, segment, first_low, first_high, second_high, !seen, seen, !seen));
  endfunction

  // Delayed compare at both ends of [D, D+W], the history limit, WINDOW rules and live reads
  task automatic run_accidental();
    int start;
    int expected [4][8];
    int lags [8];
    int limit;
    int window;
    int delay;
    int taken [4];
    logic [31:0] data;
    watchdog_edges = 70000;
    load_tables(2);
    wait_ready();

    // Lags around the default W = 32, D = 96: only segments 1, 2, 3 and 5 match
    lags = '{95, 96, 128, 129, 33, 110, 32, 200};
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      int cursor;
      cursor = start;
      for (int s = 0; s < 8; s++) begin
        int first_stamp;
        first_stamp = stamp(cursor, 0);
        offer_event(k, 4 + 3 * k, s, 0, first_stamp, cursor);
        offer_event(k, 5 + 3 * k, s, 1, (first_stamp + lags[s]) & TIMESTAMP_MASK, cursor + 1);
        expected[k][s] = lags[s] >= 96 && lags[s] <= 128;
        cursor += 30;
      end
      offer_marker(k, first_number, start + 400);
    end
    wait_edge(start + 400 + depth + 20);
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 8; s++) begin
        check_register(ACCIDENTAL_BASE + 16'(4 * (8 * k + s)), expected[k][s],
                       $sformatf("ACCIDENTAL[%0d][%0d] for lag %0d", k, s, lags[s]));
        if (model.lanes[k].snapshots[model.lanes[k].snapshots.size() - 1].counts[s] != expected[k][s])
          fail($sformatf("model counts %0d accidentals for lag %0d",
                         model.lanes[k].snapshots[model.lanes[k].snapshots.size() - 1].counts[s], lags[s]));
      end
    settle(4000);

    // Delayed interval across the timestamp wrap. Marker A closes an empty frame and marker B waits
    // at the window exit until A's bank has drained. The event at the top of the band (t = D + W)
    // then waits at the window input, while the next one, just above the band, stands behind it.
    start = edge_count + 4;
    foreach (taken[k]) taken[k] = model.lanes[k].snapshots.size();
    for (int k = 0; k < 4; k++) begin
      int cursor;
      offer_marker(k, first_number + 1, start);
      offer_marker(k, first_number + 2, start + 2);
      cursor = start + 2 + (depth >= 15 ? depth - 14 : 1);
      wrap_burst(k, cursor, 32, 96, expected[k]);
      offer_marker(k, first_number + 3, cursor + 40);
    end
    wait_snapshots(taken, 3);
    check_accidental(expected, "across the timestamp wrap");
    settle(6000);

    // Both ends of [D, D + W] and of [0, W] at every window index, each with a timestamp and its
    // complement, so that every timestamp bit meets every compare both ways. Pairs are isolated,
    // and the timestamps jump between them.
    start = edge_count + 4;
    foreach (taken[k]) taken[k] = model.lanes[k].snapshots.size();
    for (int k = 0; k < 4; k++) begin
      int cursor;
      int pair_lags [7];
      pair_lags = '{95, 96, 128, 129, 0, 32, 33};
      expected[k] = '{0, 0, depth, depth, depth, depth, 0, 0};
      cursor = start;
      for (int distance = 1; distance <= depth; distance++)
        for (int choice = 0; choice < 7; choice++) begin
          int base;
          base = random_below(1 << 20);
          for (int flip = 0; flip < 2; flip++) begin
            int older;
            int strip;
            int segment;
            older = flip ? ~base & TIMESTAMP_MASK : base;
            strip = 2 + 4 * ((distance + choice) % 7);
            segment = choice < 4 ? 2 * choice + flip : 2 * (choice - 4) + flip;
            offer_event(k, strip, segment, 0, older, cursor);
            offer_event(k, flip ? strip + 1 : strip - 1, segment, 1, (older + pair_lags[choice]) & TIMESTAMP_MASK,
                        cursor + distance);
            cursor += distance + depth + 2;
          end
        end
      offer_marker(k, first_number + 4, cursor + 4);
    end
    wait_snapshots(taken, 1);
    check_accidental(expected, "at every window index");
    settle(6000);

    // WINDOW rules
    limit = 16 * (depth - 1);
    expect_error(1'b1, WINDOW, 3'd2);
    check_register(WINDOW, 32'h0060_0020, "WINDOW after a write while enabled");
    bus_write(CTRL, 32'd0);
    wait_cycles(depth + 40);
    ahb_transfer(1'b1, WINDOW, ((limit - 40 + 1) << 16) | 40, 3'd2, 1'b0, data, response_sink);
    if (response_sink != RESPONSE_ERROR)
      fail("WINDOW write with W + D above the history limit was taken");
    ahb_transfer(1'b1, WINDOW, (50 << 16) | 50, 3'd2, 1'b0, data, response_sink);
    if (response_sink != RESPONSE_ERROR)
      fail("WINDOW write with D = W was taken");
    ahb_transfer(1'b1, WINDOW, (30 << 16) | 60, 3'd2, 1'b0, data, response_sink);
    if (response_sink != RESPONSE_ERROR)
      fail("WINDOW write with D < W was taken");
    check_register(WINDOW, 32'h0060_0020, "WINDOW after refused writes");
    bus_write(WINDOW, (51 << 16) | 50);
    check_register(WINDOW, (51 << 16) | 50, "WINDOW at D = W + 1");

    // History limit: W + D at the limit, partners at and around the window's reach
    window = limit * 3 / 8;
    delay = limit - window;
    bus_write(WINDOW, 32'hFE00_FE00 | (delay << 16) | window);
    check_register(WINDOW, (delay << 16) | window, "WINDOW at the history limit");
    model.set_window(window, delay);
    bus_write(CTRL, 32'd1);
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      int cursor;
      int first_stamp;
      cursor = start;
      // Lag W + D from the oldest entry, the one leaving as the partner enters: seen
      first_stamp = stamp(cursor, 0);
      offer_event(k, 2, 0, 0, first_stamp, cursor);
      offer_event(k, 3, 0, 1, (first_stamp + limit) & TIMESTAMP_MASK, cursor + depth);
      expected[k][0] = 1;
      cursor += 50;
      // Same lag, one cycle further back: not seen
      first_stamp = stamp(cursor, 0);
      offer_event(k, 2, 1, 0, first_stamp, cursor);
      offer_event(k, 3, 1, 1, (first_stamp + limit) & TIMESTAMP_MASK, cursor + depth + 1);
      expected[k][1] = 0;
      cursor += 50;
      // Real-time spacing at the limit, one cycle inside the reach
      first_stamp = stamp(cursor, 0);
      offer_event(k, 2, 6, 0, first_stamp, cursor);
      offer_event(k, 3, 6, 1, (first_stamp + limit) & TIMESTAMP_MASK, cursor + depth - 1);
      expected[k][6] = 1;
      cursor += 50;
      // Lag D exactly, and D - 1, W + 1 inside the window
      first_stamp = stamp(cursor, 0);
      offer_event(k, 2, 2, 0, first_stamp, cursor);
      offer_event(k, 3, 2, 1, (first_stamp + delay) & TIMESTAMP_MASK, cursor + 4);
      expected[k][2] = 1;
      cursor += 50;
      first_stamp = stamp(cursor, 0);
      offer_event(k, 2, 3, 0, first_stamp, cursor);
      offer_event(k, 3, 3, 1, (first_stamp + delay - 1) & TIMESTAMP_MASK, cursor + 4);
      expected[k][3] = 0;
      cursor += 50;
      // A prompt partner and a delayed one for the same event: absorbed, still counted once
      first_stamp = stamp(cursor, 0);
      offer_event(k, 2, 4, 0, first_stamp, cursor);
      offer_event(k, 2, 5, 0, (first_stamp + limit - 10) & TIMESTAMP_MASK, cursor + 8);
      offer_event(k, 3, 4, 1, (first_stamp + limit) & TIMESTAMP_MASK, cursor + 9);
      expected[k][4] = 1;
      expected[k][5] = 1;
      expected[k][7] = 0;
      offer_marker(k, first_number + 5, start + 400);
    end
    wait_edge(start + 400 + depth + 20);
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 8; s++) begin
        check_register(ACCIDENTAL_BASE + 16'(4 * (8 * k + s)), expected[k][s],
                       $sformatf("ACCIDENTAL[%0d][%0d] at the history limit", k, s));
        if (model.lanes[k].snapshots[model.lanes[k].snapshots.size() - 1].counts[s] != expected[k][s])
          fail($sformatf("model counts %0d accidentals in segment %0d at the history limit",
                         model.lanes[k].snapshots[model.lanes[k].snapshots.size() - 1].counts[s], s));
      end
    settle(4000);

    // The wrap again with D above 255, where an event some way below D must still see no band
    if (limit >= 276) begin
      set_window(16, 260);
      wait_ready();
      start = edge_count + 4;
      foreach (taken[k]) taken[k] = model.lanes[k].snapshots.size();
      for (int k = 0; k < 4; k++) begin
        wrap_burst(k, start, 16, 260, expected[k]);
        offer_marker(k, first_number + 6, start + 40);
      end
      wait_snapshots(taken, 1);
      check_accidental(expected, "across the timestamp wrap at D = 260");
      settle(4000);
    end

    // Live reads under random traffic
    set_window(32, 96);
    start = edge_count + 4;
    for (int k = 0; k < 4; k++)
      for (int f = 0; f < 3; f++) begin
        random_traffic(k, start + 2600 * f, start + 2600 * f + 2599, 90, 30, 0);
        offer_marker(k, first_number + 7 + f, start + 2600 * f + 2599 + k);
      end
    while (!offers_done()) begin
      int lane;
      lane = random_below(4);
      check_accidental_live(lane, random_below(8));
    end
    settle(6000);
  endtask

  // One pair a segment around timestamp zero: X on strip 4s, E on strip 4s + 1, all X before all E,
  // timestamps rising throughout. Segments 0 to 6 take the delayed lags D + W, D + W + 1, D, D - 1,
  // D, D + W - 10 and D + W - 11, with E at D + 5, D + 7, D, D + 2, D + 5, D + W and D + W + 1, so
  // that all but the last lie in the band [D, D + W] where the interval wraps. Segment 7 is a
  // prompt pair at 50 and 60, below D. E of segment 5 is the 15th word. Needs W >= 12 and D > 60.
  function automatic void wrap_burst(int lane, int cursor, int window, int delay, output int counts [8]);
    int older [8];
    int newer [8];
    int newer_order [8];
    older = '{5 - window, 6 - window, 0, 3, 5, 10, 12, 50};
    newer = '{delay + 5, delay + 7, delay, delay + 2, delay + 5, delay + window, delay + window + 1, 60};
    newer_order = '{7, 2, 3, 0, 4, 1, 5, 6};
    counts = '{1, 0, 1, 0, 1, 1, 1, 0};
    for (int n = 0; n < 8; n++)
      offer_event(lane, 4 * n, n, 0, older[n] & TIMESTAMP_MASK, cursor + n);
    for (int n = 0; n < 8; n++)
      offer_event(lane, 4 * newer_order[n] + 1, newer_order[n], 1, newer[newer_order[n]] & TIMESTAMP_MASK,
                  cursor + 8 + n);
  endfunction

  // Waits until every lane has taken the given number of snapshots more, as the model sees them
  task automatic wait_snapshots(int taken [4], int count);
    bit done;
    do begin
      @(posedge clk_core);
      done = 1;
      for (int k = 0; k < 4; k++)
        if (model.lanes[k].snapshots.size() < taken[k] + count)
          done = 0;
    end while (!done);
    wait_cycles(10);
  endtask

  task automatic check_accidental(int expected [4][8], string label);
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 8; s++) begin
        int modelled;
        modelled = model.lanes[k].snapshots[model.lanes[k].snapshots.size() - 1].counts[s];
        check_register(ACCIDENTAL_BASE + 16'(4 * (8 * k + s)), expected[k][s],
                       $sformatf("ACCIDENTAL[%0d][%0d] %s", k, s, label));
        if (modelled != expected[k][s])
          fail($sformatf("model counts %0d accidentals in lane %0d, segment %0d %s, expected %0d",
                         modelled, k, s, label, expected[k][s]));
      end
  endtask

  // Table load and read-back, ERROR cases, interval 63 and writes during a drain
  task automatic run_tables();
    int start;
    logic [31:0] data;
    table_write_t planned_write;
    watchdog_edges = 420000;

    // Reset values
    check_register(CTRL, 32'd1, "CTRL");
    check_register(WINDOW, 32'h0060_0020, "WINDOW");
    check_register(STATUS, 32'd0, "STATUS");
    check_register(FRAMES_SENT, 32'd0, "FRAMES_SENT");
    check_register(FRAMES_DISCARDED, 32'd0, "FRAMES_DISCARDED");
    for (int k = 0; k < 4; k++) begin
      check_register(DROPPED_BASE + 16'(4 * k), 32'd0, "DROPPED");
      check_register(LANE_FRAME_BASE + 16'(4 * k), 32'd0, "LANE_FRAME");
    end

    // Full load with wide values, then read-back
    for (int i = 0; i < 512; i++) begin
      int unsigned low;
      low = random_below(65536);
      deadtime_content[i] = (random_below(1024) << 16) | low | 32'h0000_4000;
      low = random_below(65536);
      weight_content[i] = (random_below(65536) << 16) | low | 32'h4000_4000;
    end
    // Small factors and slopes in interval 63 of segments 0 and 7, distinct from their neighbours
    deadtime_content[63] = 32'h0456_0123;
    deadtime_content[62] = 32'h0011_0099;
    deadtime_content[64] = 32'h0000_7FFF;
    deadtime_content[511] = 32'h0321_0234;
    deadtime_content[510] = 32'h0022_0088;
    deadtime_content[0] = 32'h0000_6FFF;
    // A steep slope and a small factor in interval 16 of segment 3, where lanes 2 and 3 land
    deadtime_content[3 * 64 + 16] = 32'hFFFF_0800;
    load_tables(64);
    for (int i = 0; i < 512; i++) begin
      check_register(DEADTIME_BASE + 16'(4 * i), deadtime_content[i], $sformatf("DEADTIME[%0d]", i));
      check_register(WEIGHT_BASE + 16'(4 * i), weight_content[i], $sformatf("WEIGHT[%0d]", i));
    end

    // ERROR cases
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2);
      expect_error(1'b1, unmapped[i], 3'd2);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, CTRL, size[2:0]);
        expect_error(1'b0, CTRL, size[2:0]);
        expect_error(1'b1, WEIGHT_BASE + 16'd8, size[2:0]);
      end
    expect_error(1'b1, CTRL + 16'd1, 3'd2);
    expect_error(1'b0, CTRL + 16'd2, 3'd2);
    expect_error(1'b1, DEADTIME_BASE + 16'd3, 3'd2);
    expect_error(1'b0, WEIGHT_BASE + 16'd6, 3'd2);
    expect_error(1'b1, STATUS, 3'd2);
    expect_error(1'b1, FRAMES_SENT, 3'd2);
    expect_error(1'b1, FRAMES_DISCARDED, 3'd2);
    expect_error(1'b1, PARAMS, 3'd2);
    for (int k = 0; k < 4; k++) begin
      expect_error(1'b1, DROPPED_BASE + 16'(4 * k), 3'd2);
      expect_error(1'b1, LANE_FRAME_BASE + 16'(4 * k), 3'd2);
    end
    expect_error(1'b1, ACCIDENTAL_BASE, 3'd2);
    expect_error(1'b1, ACCIDENTAL_BASE + 16'h7C, 3'd2);
    check_register(CTRL, 32'd1, "CTRL after refused writes");
    check_register(WEIGHT_BASE + 16'd8, weight_content[2], "WEIGHT[2] after refused writes");
    check_register(PARAMS, depth, "PARAMS after a refused write");
    bus_write(CTRL, 32'hFFFF_FFFF);
    check_register(CTRL, 32'd1, "CTRL with reserved bits written");
    wait_ready();

    // Interval 63 of segment 0 (lane 0) and segment 7 (lane 1); lanes 2 and 3 saturate bin 1 of
    // one pixel segment, whose total then lies in interval 16
    start = edge_count + 4;
    saturation_traffic(0, 5, 0, start);
    saturation_traffic(1, 9, 7, start);
    for (int k = 2; k < 4; k++) begin
      for (int n = 0; n < 66000; n++)
        offer_event(k, 6, 3, 1, stamp(start + n, 0), start + n);
      random_traffic(k, start + 66000, start + 66600, 50, 20, 5);
    end

    // Bin 0 of that pixel segment odd in lane 2 and even in lane 3, so that with bin 1 at 65535 the
    // bin-pair-0 sum is even in one lane and odd in the other; then every lane drops words until
    // DROPPED saturates
    wait_edge(start + 66700);
    for (int k = 2; k < 4; k++) begin
      if (model.lanes[k].open.count(6, 3, 0) % 2 != (k == 2 ? 1 : 0))
        offer_event(k, 6, 3, 0, stamp(start + 66710, 0), start + 66710);
      dropped_traffic(k, start + 66720, 65600);
    end
    for (int k = 0; k < 2; k++)
      dropped_traffic(k, start + 258900, 65600);
    wait_offers_done();
    offer_markers(first_number, edge_count + 4);
    settle(4000);
    for (int k = 0; k < 4; k++)
      check_register(DROPPED_BASE + 16'(4 * k), 32'd65535, $sformatf("DROPPED[%0d] after 65,600 dropped words", k));

    // Dropped words, then table writes while the frame drains
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, start, start + 600, 90, 20, 15);
      offer_marker(k, first_number + 1, start + 600);
    end
    planned_write.weight = 0;
    planned_write.index = 2 * 64;
    planned_write.value = 32'h0100_5000;
    model.planned.push_back(planned_write);
    planned_write.weight = 1;
    planned_write.index = 3 * 16 + 2 * 2;
    planned_write.value = 32'h7000_6000;
    model.planned.push_back(planned_write);
    wait_edge(start + 600 + depth + 60);
    write_table(0, 2 * 64, 32'h0100_5000);
    write_table(1, 3 * 16 + 2 * 2, 32'h7000_6000);
    wait_edge(start + 600 + depth + 2200);
    model.planned.delete();
    settle(4000);
  endtask

  // Words that the lane drops, one a cycle: reserved kinds and events for other lanes' strips
  function automatic void dropped_traffic(int lane, int from, int count);
    for (int n = 0; n < count; n++) begin
      logic [39:0] word;
      int owner;
      int strip;
      int segment;
      int bin;
      owner = (lane + 1 + random_below(3)) % 4;
      strip = random_below(32);
      segment = random_below(8);
      bin = random_below(4);
      word = event_word(32 * owner + strip, segment, bin, stamp(from + n, 0));
      if (n % 2 == 0) begin
        word[31:30] = lane[1:0];
        word[39:38] = 2 + random_below(2);
      end
      offer(lane, word, from + n);
    end
  endfunction

  // About 259,000 hits on one pixel segment: bin 0 saturates, the total lands in interval 63
  function automatic void saturation_traffic(int lane, int strip, int segment, int start);
    int cursor;
    cursor = start;
    for (int n = 0; n < 66000; n++) begin
      offer_event(lane, strip, segment, 0, stamp(cursor, 0), cursor);
      cursor++;
    end
    for (int b = 1; b < 4; b++)
      for (int n = 0; n < 64300; n++) begin
        offer_event(lane, strip, segment, b, stamp(cursor, 0), cursor);
        cursor++;
      end
  endfunction

  // All lanes close two frames before the first drain ends
  task automatic run_stale_frame();
    int start;
    watchdog_edges = 40000;
    load_tables(2);
    wait_ready();
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, start, start + 300, 60, 20, 0);
      offer_marker(k, first_number, start + 300);
      random_traffic(k, start + 301, start + 400, 60, 20, 0);
      offer_marker(k, first_number + 1, start + 400 + 5 * k);
      random_traffic(k, start + 410, start + 600, 60, 20, 0);
      offer_marker(k, first_number + 2, start + 600);
      offer_marker(k, first_number + 3, start + 601);
      random_traffic(k, start + 602, start + 700, 60, 20, 0);
      offer_marker(k, first_number + 4, start + 3000);
    end
    settle(14000);

    // Lanes 0 and 1 a frame behind lanes 2 and 3: both are discarded, one after the other
    start = edge_count + 4;
    for (int k = 0; k < 4; k++) begin
      if (k < 2) begin
        random_traffic(k, start, start + 600, 60, 20, 0);
        offer_marker(k, first_number + 5, start + 600);
        random_traffic(k, start + 601, start + 2400, 60, 20, 0);
        offer_marker(k, first_number + 6, start + 4000);
      end else begin
        random_traffic(k, start, start + 2400, 60, 20, 0);
        offer_marker(k, first_number + 6, start + 2400);
      end
    end
    settle(9000);
    if (model.frames_discarded != 2)
      fail($sformatf("the model discarded %0d lane frames, the run expects 2", model.frames_discarded));
  endtask

  // Frames at the shortest stall-free length, lane 3's FIFO full and lane 0's empty
  task automatic run_min_frame();
    int start;
    int cursor;
    int gaps [4];
    watchdog_edges = 40000;
    latency_checked = 1;
    load_tables(2);
    wait_ready();
    start = edge_count + 4;

    // A short frame and a shorter one stall lane 3 long enough to fill its FIFO
    cursor = start;
    for (int k = 0; k < 4; k++) begin
      random_traffic(k, cursor, cursor + 999, 100, 20, 0);
      offer_marker(k, first_number, cursor + 999);
      random_traffic(k, cursor + 1000, cursor + 2529, 100, 20, 0);
      offer_marker(k, first_number + 1, cursor + 2529);
    end
    cursor += 2530;

    // Minimum frames: marker right after the last event, after 5 idle cycles, after 40, and right after
    gaps = '{0, 5, 40, 0};
    for (int f = 0; f < 4; f++) begin
      for (int k = 0; k < 4; k++) begin
        random_traffic(k, cursor, cursor + MINIMUM_FRAME - 1 - gaps[f], 100, 20, 0);
        offer_marker(k, first_number + 2 + f, cursor + MINIMUM_FRAME - 1);
      end
      cursor += MINIMUM_FRAME;
    end
    settle(8000);
    if (latency_frames < 3)
      fail($sformatf("only %0d minimum frames ran without a stall", latency_frames));
  endtask

  // Random traffic, random east_ready and a random window setting
  task automatic run_random();
    int start;
    int cursor;
    int window;
    int delay;
    watchdog_edges = 40000;
    load_tables(2);
    window = 8 + random_below(56);
    delay = window + 1 + random_below(16 * (depth - 1) - 2 * window - 1);
    set_window(window, delay);
    wait_ready();
    east_mode = EAST_RANDOM;
    east_percent = 40 + random_below(60);
    start = edge_count + 4;
    cursor = start;
    for (int f = 0; f < 4; f++) begin
      int length;
      length = 1500 + random_below(2500);
      for (int k = 0; k < 4; k++) begin
        int gap;
        int density;
        int pairs;
        int drops;
        gap = random_below(3) == 0 ? random_below(50) : 0;
        density = 50 + random_below(51);
        pairs = random_below(50);
        drops = random_below(5);
        random_traffic(k, cursor, cursor + length - 1 - gap, density, pairs, drops);
        offer_marker(k, first_number + f, cursor + length - 1 + random_below(20));
      end
      cursor += length + 20;
    end
    settle(14000);
  endtask

  // MAIN
  initial begin
    string text;
    logic [31:0] data;
    test_name = "workload";
    seed = 1;
    period_ns = 8.68;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    failures = 0;
    edge_count = 0;
    watchdog_edges = 20000;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    west_data = '0;
    west_valid = 4'd0;
    east_ready = 1'b0;
    east_mode = EAST_HIGH;
    east_percent = 100;
    east_burst_high = 1'b1;
    east_burst_left = 0;
    ahb_sel = 1'b0;
    ahb_addr = 16'd0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_wdata = 32'd0;
    ahb_ready = 1'b1;
    lane_reset_edge = 2;
    release_edge = 1000000;
    ready_edge = 0;
    ignore_accepts = 0;
    count_from = 0;
    count_to = 0;
    counted_events = 0;
    latency_checked = 0;
    worst_pixel_latency = 0;
    worst_event_latency = 0;
    latency_frames = 0;
    first_number = random_below(256);
    stamp_base = random_below(1 << 20);
    foreach (offering[k]) offering[k] = 0;
    foreach (first_accept[k]) first_accept[k] = 0;
    ready_seen = 4'd0;
    east_valid_seen = 1'b0;
    foreach (refused[k]) refused[k] = 0;
    scoreboard_reset();
    frames_checked = 0;
    make_tables();

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      forever #10.0 hclk = ~hclk;
      forever #20.0 clk_scan = ~clk_scan;
    join_none

    // Both resets, released together
    repeat (10) @(posedge clk_core);
    #1;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    release_edge = edge_count;
    position_hclk(CORE_RESET_FIRST_EDGE);
    ahb_transfer(1'b0, PARAMS, 32'd0, 3'd2, 1'b1, data, response_sink);
    if (response_sink != RESPONSE_OKAY || ^data === 1'bx)
      fail($sformatf("PARAMS read in the first cycle after reset: %s, %h", response_sink.name(), data));
    depth = data[4:0];
    if (depth < 12 || depth > 24) begin
      fail($sformatf("PARAMS gives WINDOW_DEPTH %0d", depth));
      depth = 16;
    end
    $display("WINDOW_DEPTH %0d", depth);
    model = new(depth);
    model.reset(edge_count);
    foreach (model.lanes[k]) begin
      model.lanes[k].entry_latency = ENTRY_LATENCY;
      model.lanes[k].resume_latency = DRAIN_END_TO_RESUME;
    end

    case (test_name)
      "workload": run_workload();
      "counter_hits": run_counter_hits();
      "bank_swap": run_bank_swap();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ahb_reset": run_ahb_reset();
      "scatter": run_scatter();
      "accidental": run_accidental();
      "tables": run_tables();
      "stale_frame": run_stale_frame();
      "min_frame": run_min_frame();
      "random": run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    if (model.unknown_table_reads > 0)
      fail($sformatf("the model read %0d table words that the run never loaded", model.unknown_table_reads));
    check_status();
    $display("%0d frames checked, %0d discarded lane frames, %0d stall cycles in the model",
             frames_checked, model.frames_discarded,
             model.lanes[0].stalled_cycles + model.lanes[1].stalled_cycles +
             model.lanes[2].stalled_cycles + model.lanes[3].stalled_cycles);
    if (frames_checked == 0)
      fail("no frame was checked");
    if (latency_frames > 0)
      $display("worst pixel latency %0d cycles over %0d frames", worst_pixel_latency, latency_frames);
    if (test_name == "workload") begin
      $display("FIGURE events_per_cycle %0.3f", real'(counted_events) / real'(count_to - count_from));
      $display("FIGURE pixel_latency_cycles %0d", worst_pixel_latency);
      $display("FIGURE event_latency_margin_cycles %0d", 9 + depth - worst_event_latency);
      if (real'(counted_events) / real'(count_to - count_from) < 4.0)
        fail("fewer than 4.0 events a cycle");
      if (9 + depth - worst_event_latency < 0)
        fail("event latency above 9 + WINDOW_DEPTH");
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
