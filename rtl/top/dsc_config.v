// Configuration and status registers with their read multiplexer.
module dsc_config #(
  parameter WINDOW_DEPTH = 24
) (
  input             clk,
  input             rst_n,
  input             scan_en,

  // WRITE
  input             write_enable,
  input             write_select,        // 0 CTRL, 1 WINDOW
  input      [8:0]  write_window,        // CTRL.enable in bit 0
  input      [8:0]  write_delay,
  output            window_refused,

  // READ
  input      [6:0]  read_address,        // byte address bits 8:2
  output     [31:0] read_data,

  // STATUS SOURCES
  input      [3:0]  frame_waiting,
  input             sequencer_busy,
  input             frame_sent,
  input      [7:0]  sent_number,
  input             frame_discarded,
  input      [63:0] dropped_count,
  input      [31:0] frame_number,
  input      [95:0] accidental_count,

  // LANE CONFIGURATION
  output            cfg_enable,
  output     [8:0]  cfg_window,
  output     [8:0]  cfg_delay
);

  // Longest lag the window holds, in timestamp ticks.
  localparam [9:0] HISTORY_LIMIT = 16 * (WINDOW_DEPTH - 1);
  localparam [4:0] DEPTH_FIELD = WINDOW_DEPTH;

  // WINDOW RULES
  wire [9:0] new_span;

  assign new_span = {1'b0, write_window} + {1'b0, write_delay};
  assign window_refused = cfg_enable | (new_span > HISTORY_LIMIT) | (write_delay <= write_window);

  // CONFIGURATION REGISTERS
  // The gate also opens in reset, so a simulator that starts with the reset
  // already low still sees a clock edge and loads the reset values.
  wire       config_clock;
  wire       config_enable;
  reg        enable_q;
  reg  [8:0] window_q;
  reg  [8:0] delay_q;

  assign config_enable = write_enable | ~rst_n;

  dsc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      window_q <= 9'd32;
      delay_q <= 9'd96;
    end else if (write_select) begin
      window_q <= write_window;
      delay_q <= write_delay;
    end else begin
      enable_q <= write_window[0];
    end
  end

  // FRAME COUNTERS
  reg [15:0] frames_sent_q;
  reg [15:0] frames_discarded_q;
  reg [7:0]  last_sent_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_sent_q <= 16'd0;
      frames_discarded_q <= 16'd0;
      last_sent_q <= 8'd0;
    end else begin
      if (frame_sent) begin
        frames_sent_q <= frames_sent_q + 16'd1;
        last_sent_q <= sent_number;
      end
      if (frame_discarded) begin
        frames_discarded_q <= frames_discarded_q + 16'd1;
      end
    end
  end

  // READ MULTIPLEXER
  wire [1:0]  lane;
  reg  [31:0] read_word;
  reg  [31:0] read_data_q;

  assign lane = read_address[4:3];

  always @(*) begin
    read_word = 32'd0;
    if (read_address[6]) begin
      read_word[23:0] = accidental_count[lane * 24 +: 24];
    end else begin
      case (read_address[5:0])
        6'd0: read_word[0] = enable_q;
        6'd1: read_word = {7'd0, delay_q, 7'd0, window_q};
        6'd2: read_word = {16'd0, last_sent_q, 3'd0, sequencer_busy, frame_waiting};
        6'd3: read_word[15:0] = frames_sent_q;
        6'd4: read_word[15:0] = frames_discarded_q;
        6'd5: read_word[4:0] = DEPTH_FIELD;
        6'd8, 6'd9, 6'd10, 6'd11: read_word[15:0] = dropped_count[read_address[1:0] * 16 +: 16];
        6'd12, 6'd13, 6'd14, 6'd15: read_word[7:0] = frame_number[read_address[1:0] * 8 +: 8];
        default: read_word = 32'd0;
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 32'd0;
    end else begin
      read_data_q <= read_word;
    end
  end

  // OUTPUTS
  assign read_data = read_data_q;
  assign cfg_enable = enable_q;
  assign cfg_window = window_q;
  assign cfg_delay = delay_q;

endmodule
