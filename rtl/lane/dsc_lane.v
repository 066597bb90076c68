// Lane partition: word checks, event FIFO, coincidence window and frame counters.
module dsc_lane #(
  parameter WINDOW_DEPTH = 24
) (
  input         clk_core,
  input         core_rst_n,
  input  [39:0] west_data,
  input         west_valid,
  output        west_ready,
  input         drain_start,
  output [31:0] drain_data,
  output        drain_valid,
  input         drain_ready,
  output        drain_last,
  output        frame_toggle,
  output [7:0]  frame_number,
  input  [2:0]  acc_sel,
  output [23:0] acc_count,
  input         cfg_enable,
  input  [8:0]  cfg_window,
  input  [8:0]  cfg_delay,
  input  [1:0]  cfg_lane,
  output [15:0] status_dropped,
  input         scan_en,
  input         test_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  // RESET
  // The synchronised core reset is registered once, so every lane register
  // enters and leaves reset on a clock edge. Scan uses the pin itself.
  reg  rst_q;
  wire reset_n;

  always @(posedge clk_core) begin
    rst_q <= core_rst_n;
  end

  assign reset_n = test_mode ? core_rst_n : rst_q;

  // SCAN
  assign scan_out = 4'b0000;

  // INTERCONNECT
  wire        push_event;
  wire        push_marker;
  wire [31:0] push_word;
  wire [7:0]  push_number;
  wire [9:0]  sram_count;
  wire [1:0]  queue_count_next;
  wire        clearing;

  wire        item_event;
  wire        item_marker;
  wire [4:0]  item_strip;
  wire [5:0]  item_strip_above;
  wire [5:0]  item_strip_below;
  wire [2:0]  item_segment;
  wire [3:0]  item_segment_above;
  wire [3:0]  item_segment_below;
  wire [1:0]  item_bin;
  wire [19:0] item_time;
  wire        item_tag;
  wire [19:0] item_prompt_low;
  wire        item_prompt_wrap;
  wire [19:0] item_delayed_high;
  wire [19:0] item_delayed_low;
  wire        item_delayed_wrap;

  wire        exit_event;
  wire        exit_marker;
  wire [4:0]  exit_strip;
  wire [2:0]  exit_segment;
  wire [1:0]  exit_bin;
  wire        exit_tag;
  wire [7:0]  exit_number;
  wire        exit_raise;
  wire [1:0]  exit_raise_bin;
  wire        accidental_hit;
  wire [2:0]  accidental_segment;
  wire        frame_closed;

  wire        other_free;
  wire        bank_waiting;
  wire        drain_begin;
  wire        drain_done;
  wire        drain_read;
  wire [8:0]  drain_read_addr;
  wire        drain_clear;
  wire [8:0]  drain_clear_addr;
  wire [31:0] drain_read_data;

  // STALL
  // A marker waits at the window exit until the other bank has been drained;
  // the window and the FIFO output stage stop with it.
  wire advance;

  assign advance = ~(exit_marker & ~other_free);

  // UNITS
  dsc_lane_input u_input (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .west_data        (west_data),
    .west_valid       (west_valid),
    .west_ready       (west_ready),
    .cfg_enable       (cfg_enable),
    .cfg_lane         (cfg_lane),
    .clearing         (clearing),
    .sram_count       (sram_count),
    .queue_count_next (queue_count_next),
    .push_event       (push_event),
    .push_marker      (push_marker),
    .push_word        (push_word),
    .push_number      (push_number),
    .status_dropped   (status_dropped)
  );

  dsc_event_fifo u_fifo (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .advance           (advance),
    .cfg_window        (cfg_window),
    .cfg_delay         (cfg_delay),
    .push_event        (push_event),
    .push_marker       (push_marker),
    .push_word         (push_word),
    .push_number       (push_number),
    .sram_count        (sram_count),
    .queue_count_next  (queue_count_next),
    .item_event        (item_event),
    .item_marker       (item_marker),
    .item_strip        (item_strip),
    .item_strip_above  (item_strip_above),
    .item_strip_below  (item_strip_below),
    .item_segment      (item_segment),
    .item_segment_above (item_segment_above),
    .item_segment_below (item_segment_below),
    .item_bin          (item_bin),
    .item_time         (item_time),
    .item_tag          (item_tag),
    .item_prompt_low   (item_prompt_low),
    .item_prompt_wrap  (item_prompt_wrap),
    .item_delayed_high (item_delayed_high),
    .item_delayed_low  (item_delayed_low),
    .item_delayed_wrap (item_delayed_wrap)
  );

  dsc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .advance            (advance),
    .item_event         (item_event),
    .item_marker        (item_marker),
    .item_strip         (item_strip),
    .item_strip_above   (item_strip_above),
    .item_strip_below   (item_strip_below),
    .item_segment       (item_segment),
    .item_segment_above (item_segment_above),
    .item_segment_below (item_segment_below),
    .item_bin           (item_bin),
    .item_time          (item_time),
    .item_tag           (item_tag),
    .item_prompt_low    (item_prompt_low),
    .item_prompt_wrap   (item_prompt_wrap),
    .item_delayed_high  (item_delayed_high),
    .item_delayed_low   (item_delayed_low),
    .item_delayed_wrap  (item_delayed_wrap),
    .exit_event         (exit_event),
    .exit_marker        (exit_marker),
    .exit_strip         (exit_strip),
    .exit_segment       (exit_segment),
    .exit_bin           (exit_bin),
    .exit_tag           (exit_tag),
    .exit_number        (exit_number),
    .exit_raise         (exit_raise),
    .exit_raise_bin     (exit_raise_bin),
    .accidental_hit     (accidental_hit),
    .accidental_segment (accidental_segment),
    .frame_closed       (frame_closed)
  );

  dsc_accidental u_accidental (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .hit          (accidental_hit),
    .hit_segment  (accidental_segment),
    .frame_closed (frame_closed),
    .acc_sel      (acc_sel),
    .acc_count    (acc_count)
  );

  dsc_counter u_counter (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .advance          (advance),
    .exit_event       (exit_event),
    .exit_marker      (exit_marker),
    .exit_strip       (exit_strip),
    .exit_segment     (exit_segment),
    .exit_bin         (exit_bin),
    .exit_tag         (exit_tag),
    .exit_number      (exit_number),
    .exit_raise       (exit_raise),
    .exit_raise_bin   (exit_raise_bin),
    .other_free       (other_free),
    .bank_waiting     (bank_waiting),
    .clearing         (clearing),
    .drain_begin      (drain_begin),
    .drain_done       (drain_done),
    .drain_read       (drain_read),
    .drain_read_addr  (drain_read_addr),
    .drain_clear      (drain_clear),
    .drain_clear_addr (drain_clear_addr),
    .drain_read_data  (drain_read_data),
    .frame_toggle     (frame_toggle),
    .frame_number     (frame_number)
  );

  dsc_drain u_drain (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .drain_start   (drain_start),
    .drain_ready   (drain_ready),
    .bank_waiting  (bank_waiting),
    .read_data     (drain_read_data),
    .drain_data    (drain_data),
    .drain_valid   (drain_valid),
    .drain_last    (drain_last),
    .drain_begin   (drain_begin),
    .drain_done    (drain_done),
    .read_request  (drain_read),
    .read_addr     (drain_read_addr),
    .clear_request (drain_clear),
    .clear_addr    (drain_clear_addr)
  );

endmodule
