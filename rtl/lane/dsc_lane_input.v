// Lane word input register, word checks and west flow control.
module dsc_lane_input (
  input             clk,
  input             reset_n,
  input      [39:0] west_data,
  input             west_valid,
  output reg        west_ready,
  input             cfg_enable,
  input      [1:0]  cfg_lane,
  input             clearing,
  input      [9:0]  sram_count,
  input      [1:0]  queue_count_next,
  output            push_event,
  output            push_marker,
  output     [31:0] push_word,
  output     [7:0]  push_number,
  output reg [15:0] status_dropped
);

  // INPUT REGISTER
  reg [39:0] word;
  reg        word_valid;

  always @(posedge clk) begin
    word <= west_data;
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= west_valid & west_ready;
    end
  end

  // WORD CHECKS
  wire [1:0] kind;
  wire       own_strip;
  wire       dropped;

  assign kind = word[39:38];
  assign own_strip = (word[31:30] == cfg_lane);
  assign push_event = word_valid & (kind == 2'd0) & own_strip;
  assign push_marker = word_valid & (kind == 2'd1);
  assign dropped = word_valid & ~push_event & ~push_marker;
  assign push_word = word[31:0];
  assign push_number = word[7:0];

  // DROP COUNT
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_dropped <= 16'd0;
    end else if (dropped && (status_dropped != 16'hFFFF)) begin
      status_dropped <= status_dropped + 16'd1;
    end
  end

  // FLOW CONTROL
  // Ready is registered, so the limits leave room for the words still to come:
  // the one in the input register and those accepted at this edge and the next.
  wire       fifo_room;
  wire       queue_room;
  wire [2:0] queue_demand;

  assign fifo_room = (sram_count <= 10'd509);
  assign queue_demand = {1'b0, queue_count_next} + {2'b00, west_ready};
  assign queue_room = (queue_demand <= 3'd1);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      west_ready <= 1'b0;
    end else begin
      west_ready <= cfg_enable & ~clearing & fifo_room & queue_room;
    end
  end

endmodule
