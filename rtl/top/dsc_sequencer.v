// Frame sequencer that aligns the lanes' closed frames and drains them in turn.
module dsc_sequencer (
  input             clk,
  input             rst_n,

  // LANES
  input      [3:0]  frame_toggle,
  input      [31:0] frame_number,
  input      [3:0]  drain_valid,
  input      [3:0]  drain_last,
  output     [3:0]  drain_start,
  output     [3:0]  drain_ready,

  // PIXEL PATH
  input             credit_room,
  input             frame_sent,
  output     [3:0]  lane_select,
  output            word_valid,
  output     [8:0]  word_index,
  output            last_lane,
  output            strip_start,
  output            path_active,

  // STATUS
  output     [3:0]  frame_waiting,
  output            busy,
  output     [7:0]  current_number,
  output            frame_discarded
);

  // STATES
  localparam WAIT  = 2'd0;
  localparam NEXT  = 2'd1;
  localparam DRAIN = 2'd2;

  // LANE INPUT REGISTERS
  reg [3:0]  toggle_q;
  reg [31:0] number_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 4'd0;
      number_q <= 32'd0;
    end else begin
      toggle_q <= frame_toggle;
      number_q <= frame_number;
    end
  end

  // FRAME COMPARISON
  wire [7:0] number0;
  wire [7:0] number1;
  wire [7:0] number2;
  wire [7:0] number3;
  reg  [3:0] seen_q;
  wire [3:0] waiting;
  wire       all_waiting;
  wire       numbers_equal;

  assign number0 = number_q[7:0];
  assign number1 = number_q[15:8];
  assign number2 = number_q[23:16];
  assign number3 = number_q[31:24];
  assign waiting = toggle_q ^ seen_q;
  assign all_waiting = &waiting;
  assign numbers_equal = (number0 == number1) & (number0 == number2) & (number0 == number3);

  // NEWEST NUMBER
  wire [7:0] difference01;
  wire [7:0] difference02;
  wire [7:0] difference03;
  wire [7:0] difference12;
  wire [7:0] difference13;
  wire [7:0] difference23;
  wire [3:0] newest;
  reg  [7:0] target;
  wire       no_newest;
  wire [3:0] discard_mask;

  assign difference01 = number0 - number1;
  assign difference02 = number0 - number2;
  assign difference03 = number0 - number3;
  assign difference12 = number1 - number2;
  assign difference13 = number1 - number3;
  assign difference23 = number2 - number3;

  // Lane i is over lane j when i - j modulo 256 lies in 0 to 127. A
  // difference of exactly 128 puts neither lane over the other.
  wire lane0_over_lane1;
  wire lane0_over_lane2;
  wire lane0_over_lane3;
  wire lane1_over_lane2;
  wire lane1_over_lane3;
  wire lane2_over_lane3;
  wire lane1_over_lane0;
  wire lane2_over_lane0;
  wire lane3_over_lane0;
  wire lane2_over_lane1;
  wire lane3_over_lane1;
  wire lane3_over_lane2;

  assign lane0_over_lane1 = ~difference01[7];
  assign lane0_over_lane2 = ~difference02[7];
  assign lane0_over_lane3 = ~difference03[7];
  assign lane1_over_lane2 = ~difference12[7];
  assign lane1_over_lane3 = ~difference13[7];
  assign lane2_over_lane3 = ~difference23[7];
  assign lane1_over_lane0 = (difference01 == 8'd0) | (difference01[7] & |difference01[6:0]);
  assign lane2_over_lane0 = (difference02 == 8'd0) | (difference02[7] & |difference02[6:0]);
  assign lane3_over_lane0 = (difference03 == 8'd0) | (difference03[7] & |difference03[6:0]);
  assign lane2_over_lane1 = (difference12 == 8'd0) | (difference12[7] & |difference12[6:0]);
  assign lane3_over_lane1 = (difference13 == 8'd0) | (difference13[7] & |difference13[6:0]);
  assign lane3_over_lane2 = (difference23 == 8'd0) | (difference23[7] & |difference23[6:0]);

  assign newest[0] = lane0_over_lane1 & lane0_over_lane2 & lane0_over_lane3;
  assign newest[1] = lane1_over_lane0 & lane1_over_lane2 & lane1_over_lane3;
  assign newest[2] = lane2_over_lane0 & lane2_over_lane1 & lane2_over_lane3;
  assign newest[3] = lane3_over_lane0 & lane3_over_lane1 & lane3_over_lane2;

  always @(*) begin
    if (newest[0]) begin
      target = number0;
    end else if (newest[1]) begin
      target = number1;
    end else if (newest[2]) begin
      target = number2;
    end else begin
      target = number3;
    end
  end

  // With no lane ahead of all others the numbers are beyond repair, so every
  // lane frame is discarded.
  assign no_newest = ~|newest;
  assign discard_mask[0] = no_newest | (number0 != target);
  assign discard_mask[1] = no_newest | (number1 != target);
  assign discard_mask[2] = no_newest | (number2 != target);
  assign discard_mask[3] = no_newest | (number3 != target);

  // DRAIN TRANSFER
  reg  [1:0] state;
  reg  [3:0] plan;
  reg  [3:0] active;
  reg        send;
  reg  [8:0] word_count;
  reg  [3:0] drain_start_q;
  reg  [3:0] drain_ready_q;
  reg        output_pending;
  reg  [7:0] current_number_q;
  reg        discarded_q;
  wire       transfer;
  wire       transfer_last;

  assign transfer = |(drain_valid & drain_ready_q);
  assign transfer_last = |(drain_valid & drain_ready_q & drain_last);

  // LANE CHOICE
  // The lowest lane still planned drains first, so pixel words leave in
  // global strip order.
  wire [3:0] lowest;

  assign lowest[0] = plan[0];
  assign lowest[1] = plan[1] & ~plan[0];
  assign lowest[2] = plan[2] & ~|plan[1:0];
  assign lowest[3] = plan[3] & ~|plan[2:0];

  // NEXT STATE
  reg  [1:0] state_next;
  reg  [3:0] plan_next;
  reg  [3:0] active_next;
  reg        send_next;
  reg  [3:0] start_next;
  reg        pending_next;
  wire [8:0] count_next;

  always @(*) begin
    state_next = state;
    plan_next = plan;
    active_next = active;
    send_next = send;
    start_next = 4'd0;
    pending_next = output_pending & ~frame_sent;
    case (state)
      WAIT: begin
        if (all_waiting & numbers_equal & ~output_pending) begin
          state_next = DRAIN;
          plan_next = 4'b1110;
          active_next = 4'b0001;
          send_next = 1'b1;
          start_next = 4'b0001;
          pending_next = 1'b1;
        end else if (all_waiting & ~numbers_equal) begin
          state_next = NEXT;
          plan_next = discard_mask;
          send_next = 1'b0;
        end
      end
      NEXT: begin
        state_next = DRAIN;
        plan_next = plan & ~lowest;
        active_next = lowest;
        start_next = lowest;
      end
      default: begin
        if (transfer_last) begin
          if (plan == 4'd0) begin
            state_next = WAIT;
            active_next = 4'd0;
          end else begin
            plan_next = plan & ~lowest;
            active_next = lowest;
            start_next = lowest;
          end
        end
      end
    endcase
  end

  assign count_next = transfer_last ? 9'd0 : word_count + {8'd0, transfer};

  // A new pixel strip is taken only with room for its word at the output, so
  // no pixel word is lost while east_ready is low.
  wire ready_next;

  assign ready_next = (state_next == DRAIN) & (~send_next | (count_next[3:0] != 4'd0) | credit_room);

  // REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      plan <= 4'd0;
      active <= 4'd0;
      send <= 1'b0;
      word_count <= 9'd0;
      seen_q <= 4'd0;
      drain_start_q <= 4'd0;
      drain_ready_q <= 4'd0;
      output_pending <= 1'b0;
      current_number_q <= 8'd0;
      discarded_q <= 1'b0;
    end else begin
      state <= state_next;
      plan <= plan_next;
      active <= active_next;
      send <= send_next;
      word_count <= count_next;
      seen_q <= seen_q ^ start_next;
      drain_start_q <= start_next;
      drain_ready_q <= active_next & {4{ready_next}};
      output_pending <= pending_next;
      discarded_q <= transfer_last & ~send;
      if ((state == WAIT) & (state_next == DRAIN)) begin
        current_number_q <= number0;
      end
    end
  end

  // OUTPUTS
  assign drain_start = drain_start_q;
  assign drain_ready = drain_ready_q;
  assign lane_select = active;
  assign word_valid = transfer & send;
  assign word_index = word_count;
  assign last_lane = active[3];
  assign strip_start = transfer & send & (word_count[3:0] == 4'd0);
  assign path_active = (state == DRAIN) & send;
  assign frame_waiting = waiting;
  assign busy = (state != WAIT);
  assign current_number = current_number_q;
  assign frame_discarded = discarded_q;

endmodule
