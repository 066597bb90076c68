// Depth-segment combiner top with four lanes, register access and the pixel datapath.
module dsc_top #(
  parameter WINDOW_DEPTH = 24  // must equal the lane default, never overridden
) (
  // WEST
  input  [159:0] west_data,
  input  [3:0]   west_valid,
  output [3:0]   west_ready,

  // EAST
  output [63:0]  east_data,
  output         east_valid,
  input          east_ready,
  output         east_last,

  // NORTH
  input          ahb_sel,
  input  [15:0]  ahb_addr,
  input  [1:0]   ahb_trans,
  input          ahb_write,
  input  [2:0]   ahb_size,
  input  [31:0]  ahb_wdata,
  input          ahb_ready,
  output         ahb_readyout,
  output [31:0]  ahb_rdata,
  output         ahb_resp,
  input          hclk,
  input          hresetn,

  // CLOCK, RESET AND TEST
  input          clk_core,
  input          core_rst_n,
  input          clk_scan,
  input          scan_en,
  input          test_mode,
  input  [19:0]  scan_in,
  output [19:0]  scan_out
);

  // CLOCKS
  wire core_clock;
  wire bus_clock;

  dsc_clock_mux u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_test       (clk_scan),
    .select         (test_mode),
    .clk_out        (core_clock)
  );

  dsc_clock_mux u_bus_clock_mux (
    .clk_functional (hclk),
    .clk_test       (clk_scan),
    .select         (test_mode),
    .clk_out        (bus_clock)
  );

  // RESETS
  wire core_reset_n;
  wire bus_reset_n;
  wire core_reset_bus_n;

  dsc_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  dsc_reset_sync u_bus_reset_sync (
    .clk       (bus_clock),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (bus_reset_n)
  );

  // The core reset from the core synchroniser, released on hclk, clears the bus side's
  // request flop, so no request stands while the core registers are held.
  dsc_reset_sync u_core_reset_bus_sync (
    .clk       (bus_clock),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_bus_n)
  );

  // LANE SIGNALS
  wire [3:0]   drain_start;
  wire [127:0] drain_data;
  wire [3:0]   drain_valid;
  wire [3:0]   drain_ready;
  wire [3:0]   drain_last;
  wire [3:0]   frame_toggle;
  wire [31:0]  frame_number;
  wire [2:0]   accidental_select;
  wire [95:0]  accidental_count;
  wire [63:0]  dropped_count;
  wire         cfg_enable;
  wire [8:0]   cfg_window;
  wire [8:0]   cfg_delay;

  // LANES
  dsc_lane u_lane0 (
    .clk_core       (core_clock),
    .core_rst_n     (core_reset_n),
    .west_data      (west_data[39:0]),
    .west_valid     (west_valid[0]),
    .west_ready     (west_ready[0]),
    .drain_start    (drain_start[0]),
    .drain_data     (drain_data[31:0]),
    .drain_valid    (drain_valid[0]),
    .drain_ready    (drain_ready[0]),
    .drain_last     (drain_last[0]),
    .frame_toggle   (frame_toggle[0]),
    .frame_number   (frame_number[7:0]),
    .acc_sel        (accidental_select),
    .acc_count      (accidental_count[23:0]),
    .cfg_enable     (cfg_enable),
    .cfg_window     (cfg_window),
    .cfg_delay      (cfg_delay),
    .cfg_lane       (2'd0),
    .status_dropped (dropped_count[15:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  dsc_lane u_lane1 (
    .clk_core       (core_clock),
    .core_rst_n     (core_reset_n),
    .west_data      (west_data[79:40]),
    .west_valid     (west_valid[1]),
    .west_ready     (west_ready[1]),
    .drain_start    (drain_start[1]),
    .drain_data     (drain_data[63:32]),
    .drain_valid    (drain_valid[1]),
    .drain_ready    (drain_ready[1]),
    .drain_last     (drain_last[1]),
    .frame_toggle   (frame_toggle[1]),
    .frame_number   (frame_number[15:8]),
    .acc_sel        (accidental_select),
    .acc_count      (accidental_count[47:24]),
    .cfg_enable     (cfg_enable),
    .cfg_window     (cfg_window),
    .cfg_delay      (cfg_delay),
    .cfg_lane       (2'd1),
    .status_dropped (dropped_count[31:16]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  dsc_lane u_lane2 (
    .clk_core       (core_clock),
    .core_rst_n     (core_reset_n),
    .west_data      (west_data[119:80]),
    .west_valid     (west_valid[2]),
    .west_ready     (west_ready[2]),
    .drain_start    (drain_start[2]),
    .drain_data     (drain_data[95:64]),
    .drain_valid    (drain_valid[2]),
    .drain_ready    (drain_ready[2]),
    .drain_last     (drain_last[2]),
    .frame_toggle   (frame_toggle[2]),
    .frame_number   (frame_number[23:16]),
    .acc_sel        (accidental_select),
    .acc_count      (accidental_count[71:48]),
    .cfg_enable     (cfg_enable),
    .cfg_window     (cfg_window),
    .cfg_delay      (cfg_delay),
    .cfg_lane       (2'd2),
    .status_dropped (dropped_count[47:32]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  dsc_lane u_lane3 (
    .clk_core       (core_clock),
    .core_rst_n     (core_reset_n),
    .west_data      (west_data[159:120]),
    .west_valid     (west_valid[3]),
    .west_ready     (west_ready[3]),
    .drain_start    (drain_start[3]),
    .drain_data     (drain_data[127:96]),
    .drain_valid    (drain_valid[3]),
    .drain_ready    (drain_ready[3]),
    .drain_last     (drain_last[3]),
    .frame_toggle   (frame_toggle[3]),
    .frame_number   (frame_number[31:24]),
    .acc_sel        (accidental_select),
    .acc_count      (accidental_count[95:72]),
    .cfg_enable     (cfg_enable),
    .cfg_window     (cfg_window),
    .cfg_delay      (cfg_delay),
    .cfg_lane       (2'd3),
    .status_dropped (dropped_count[63:48]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Chains of the top's own registers are stitched by the scan flow.
  wire [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // BUS SIDE OF THE ACCESS HANDSHAKE
  wire        access_request;
  wire        access_acknowledge;
  wire [10:0] access_address;
  wire        access_write;
  wire [31:0] access_data;
  wire [31:0] access_read_data;
  wire        access_error;

  dsc_ahb_slave u_ahb_slave (
    .clk              (bus_clock),
    .rst_n            (bus_reset_n),
    .reset_pin_n      (hresetn),
    .core_reset_pin_n (core_rst_n),
    .core_reset_n     (core_reset_bus_n),
    .test_mode        (test_mode),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready        (ahb_ready),
    .ahb_readyout     (ahb_readyout),
    .ahb_rdata        (ahb_rdata),
    .ahb_resp         (ahb_resp),
    .request          (access_request),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_data      (access_data),
    .acknowledge      (access_acknowledge),
    .core_read_data   (access_read_data),
    .core_error       (access_error)
  );

  // CORE SIDE OF THE ACCESS HANDSHAKE
  wire        config_write;
  wire        config_select;
  wire [31:0] write_data;
  wire [6:0]  register_address;
  wire [31:0] register_data;
  wire        window_refused;
  wire        deadtime_port_men;
  wire        deadtime_port_wen;
  wire        deadtime_port_ren;
  wire        weight_port_men;
  wire        weight_port_wen;
  wire        weight_port_ren;
  wire [8:0]  table_address;
  wire [31:0] deadtime_port_data;
  wire [31:0] weight_port_data;
  wire        deadtime_read_next;
  wire [8:0]  deadtime_address_next;
  wire        weight_read_next;
  wire [8:0]  weight_address_next;

  dsc_core_access u_core_access (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .test_mode             (test_mode),
    .bus_reset_n           (hresetn),
    .request               (access_request),
    .access_address        (access_address),
    .access_write          (access_write),
    .access_data           (access_data),
    .acknowledge           (access_acknowledge),
    .read_data             (access_read_data),
    .error                 (access_error),
    .config_write          (config_write),
    .config_select         (config_select),
    .write_data            (write_data),
    .window_refused        (window_refused),
    .register_address      (register_address),
    .register_data         (register_data),
    .accidental_select     (accidental_select),
    .deadtime_men          (deadtime_port_men),
    .deadtime_wen          (deadtime_port_wen),
    .deadtime_ren          (deadtime_port_ren),
    .weight_men            (weight_port_men),
    .weight_wen            (weight_port_wen),
    .weight_ren            (weight_port_ren),
    .table_address         (table_address),
    .deadtime_read_data    (deadtime_port_data),
    .weight_read_data      (weight_port_data),
    .deadtime_read_next    (deadtime_read_next),
    .deadtime_address_next (deadtime_address_next),
    .weight_read_next      (weight_read_next),
    .weight_address_next   (weight_address_next)
  );

  // CONFIGURATION AND STATUS
  wire [3:0] frame_waiting;
  wire       sequencer_busy;
  wire [7:0] sent_number;
  wire       frame_sent;
  wire       frame_discarded;

  dsc_config #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_config (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .write_enable     (config_write),
    .write_select     (config_select),
    .write_window     (write_data[8:0]),
    .write_delay      (write_data[24:16]),
    .window_refused   (window_refused),
    .read_address     (register_address),
    .read_data        (register_data),
    .frame_waiting    (frame_waiting),
    .sequencer_busy   (sequencer_busy),
    .frame_sent       (frame_sent),
    .sent_number      (sent_number),
    .frame_discarded  (frame_discarded),
    .dropped_count    (dropped_count),
    .frame_number     (frame_number),
    .accidental_count (accidental_count),
    .cfg_enable       (cfg_enable),
    .cfg_window       (cfg_window),
    .cfg_delay        (cfg_delay)
  );

  // FRAME SEQUENCER
  wire       credit_room;
  wire [3:0] lane_select;
  wire       word_valid;
  wire [8:0] word_index;
  wire       last_lane;
  wire       strip_start;
  wire       path_active;

  dsc_sequencer u_sequencer (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .frame_toggle    (frame_toggle),
    .frame_number    (frame_number),
    .drain_valid     (drain_valid),
    .drain_last      (drain_last),
    .drain_start     (drain_start),
    .drain_ready     (drain_ready),
    .credit_room     (credit_room),
    .frame_sent      (frame_sent),
    .lane_select     (lane_select),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .last_lane       (last_lane),
    .strip_start     (strip_start),
    .path_active     (path_active),
    .frame_waiting   (frame_waiting),
    .busy            (sequencer_busy),
    .current_number  (sent_number),
    .frame_discarded (frame_discarded)
  );

  // PIXEL DATAPATH
  wire        deadtime_men;
  wire        deadtime_ren;
  wire [8:0]  deadtime_address;
  wire [31:0] deadtime_word;
  wire        weight_men;
  wire        weight_ren;
  wire [8:0]  weight_address;
  wire [31:0] weight_word;
  wire        pixel_valid;
  wire [63:0] pixel_data;
  wire        pixel_last;

  dsc_pixel_path u_pixel_path (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .path_active           (path_active),
    .word_valid            (word_valid),
    .word_index            (word_index),
    .last_lane             (last_lane),
    .lane_select           (lane_select),
    .drain_data            (drain_data),
    .deadtime_men          (deadtime_men),
    .deadtime_ren          (deadtime_ren),
    .deadtime_address      (deadtime_address),
    .deadtime_data         (deadtime_word),
    .weight_men            (weight_men),
    .weight_ren            (weight_ren),
    .weight_address        (weight_address),
    .weight_data           (weight_word),
    .deadtime_read_next    (deadtime_read_next),
    .deadtime_address_next (deadtime_address_next),
    .weight_read_next      (weight_read_next),
    .weight_address_next   (weight_address_next),
    .pixel_valid           (pixel_valid),
    .pixel_data            (pixel_data),
    .pixel_last            (pixel_last)
  );

  // PIXEL OUTPUT
  dsc_pixel_output u_pixel_output (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_last  (pixel_last),
    .strip_start (strip_start),
    .credit_room (credit_room),
    .east_data   (east_data),
    .east_valid  (east_valid),
    .east_ready  (east_ready),
    .east_last   (east_last),
    .frame_sent  (frame_sent)
  );

  // TABLES
  dsc_sram_512x32 u_deadtime_ram (
    .clk       (core_clock),
    .test_mode (test_mode),
    .a_men     (deadtime_men),
    .a_wen     (1'b0),
    .a_ren     (deadtime_ren),
    .a_addr    (deadtime_address),
    .a_din     (32'd0),
    .a_dout    (deadtime_word),
    .b_men     (deadtime_port_men),
    .b_wen     (deadtime_port_wen),
    .b_ren     (deadtime_port_ren),
    .b_addr    (table_address),
    .b_din     (write_data),
    .b_dout    (deadtime_port_data)
  );

  dsc_sram_512x32 u_weight_ram (
    .clk       (core_clock),
    .test_mode (test_mode),
    .a_men     (weight_men),
    .a_wen     (1'b0),
    .a_ren     (weight_ren),
    .a_addr    (weight_address),
    .a_din     (32'd0),
    .a_dout    (weight_word),
    .b_men     (weight_port_men),
    .b_wen     (weight_port_wen),
    .b_ren     (weight_port_ren),
    .b_addr    (table_address),
    .b_din     (write_data),
    .b_dout    (weight_port_data)
  );

endmodule
