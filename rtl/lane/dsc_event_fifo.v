// Event FIFO in SRAM with prefetch slots, a marker queue and the window output stage.
module dsc_event_fifo (
  input             clk,
  input             reset_n,
  input             test_mode,
  input             advance,
  input      [8:0]  cfg_window,
  input      [8:0]  cfg_delay,
  input             push_event,
  input             push_marker,
  input      [31:0] push_word,
  input      [7:0]  push_number,
  output reg [9:0]  sram_count,
  output     [1:0]  queue_count_next,
  output reg        item_event,
  output reg        item_marker,
  output reg [4:0]  item_strip,
  output reg [5:0]  item_strip_above,
  output reg [5:0]  item_strip_below,
  output reg [2:0]  item_segment,
  output reg [3:0]  item_segment_above,
  output reg [3:0]  item_segment_below,
  output reg [1:0]  item_bin,
  output reg [19:0] item_time,
  output reg        item_tag,
  output reg [19:0] item_prompt_low,
  output reg        item_prompt_wrap,
  output reg [19:0] item_delayed_high,
  output reg [19:0] item_delayed_low,
  output reg        item_delayed_wrap
);

  // EVENT COUNTS
  // Counts are 10 bits wide, so a position never aliases across a full SRAM.
  reg [9:0] write_count;                // events pushed
  reg [9:0] fetch_count;                // events past the SRAM
  reg [9:0] emit_count;                 // events given to the window
  reg       emit_tag;                   // parity of markers given to the window

  // PREFETCH SLOTS
  reg [119:0] slot_data;                // slot 0 is the head
  reg [2:0]   slot_count;
  reg         slots_empty;

  // SRAM PORT REGISTERS
  reg        ram_write;
  reg [8:0]  ram_write_addr;
  reg [31:0] ram_write_data;
  reg        ram_read;
  reg [8:0]  ram_read_addr;
  reg        ram_returning;

  wire [31:0] ram_read_data;

  // MARKER QUEUE
  reg [1:0] queue_count;
  reg [9:0] queue_position0;
  reg [7:0] queue_number0;
  reg [9:0] queue_position1;
  reg [7:0] queue_number1;

  // STATE DECODE
  wire sram_empty;
  wire reads_idle;
  wire slots_full;
  wire marker_due;
  wire marker_immediate;
  wire [2:0] slot_demand;

  assign sram_empty = (fetch_count == write_count);
  assign reads_idle = ~ram_read & ~ram_returning;
  assign slots_full = slot_count[2];
  assign marker_due = (queue_count != 2'd0) & (queue_position0 == emit_count);
  assign marker_immediate = (queue_count == 2'd0) & (write_count == emit_count);
  assign slot_demand = slot_count + {2'b00, ram_read} + {2'b00, ram_returning};

  // OUTPUT STAGE CHOICE
  wire take_queued_marker;
  wire take_new_marker;
  wire take_slot;
  wire take_bypass;

  assign take_queued_marker = advance & marker_due;
  assign take_new_marker = advance & push_marker & marker_immediate;
  assign take_slot = advance & ~marker_due & ~slots_empty;
  assign take_bypass = advance & ~marker_due & slots_empty & push_event & sram_empty & reads_idle;

  // EVENT ROUTING
  wire to_slot;
  wire to_sram;
  wire read_now;
  wire slot_push;

  assign to_slot = push_event & ~take_bypass & sram_empty & reads_idle & ~slots_full;
  assign to_sram = push_event & ~take_bypass & ~to_slot;
  assign read_now = ~sram_empty & (slot_demand <= 3'd3);
  assign slot_push = ram_returning | to_slot;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_count <= 10'd0;
      fetch_count <= 10'd0;
      emit_count <= 10'd0;
      emit_tag <= 1'b0;
      sram_count <= 10'd0;
    end else begin
      write_count <= write_count + {9'd0, push_event};
      fetch_count <= fetch_count + {9'd0, take_bypass | to_slot | read_now};
      emit_count <= emit_count + {9'd0, take_slot | take_bypass};
      emit_tag <= emit_tag ^ (take_queued_marker | take_new_marker);
      sram_count <= sram_count + {9'd0, to_sram} - {9'd0, read_now};
    end
  end

  // SRAM ACCESS
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ram_write <= 1'b0;
      ram_read <= 1'b0;
      ram_returning <= 1'b0;
    end else begin
      ram_write <= to_sram;
      ram_read <= read_now;
      ram_returning <= ram_read;
    end
  end

  always @(posedge clk) begin
    ram_write_addr <= write_count[8:0];
    ram_write_data <= push_word;
    ram_read_addr <= fetch_count[8:0];
  end

  dsc_sram_512x32 u_fifo_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .a_men     (ram_write),
    .a_wen     (ram_write),
    .a_ren     (1'b0),
    .a_addr    (ram_write_addr),
    .a_din     (ram_write_data),
    .a_dout    (),
    .b_men     (ram_read),
    .b_wen     (1'b0),
    .b_ren     (ram_read),
    .b_addr    (ram_read_addr),
    .b_din     (32'd0),
    .b_dout    (ram_read_data)
  );

  // PREFETCH SLOT UPDATE
  // The lane number bits [31:30] are not kept past the SRAM.
  wire [29:0] slot_in;
  wire [29:0] slot_head;
  wire [2:0]  slots_after_pop;
  wire [2:0]  slots_next;
  integer     slot;

  assign slot_in = ram_returning ? ram_read_data[29:0] : push_word[29:0];
  assign slot_head = slot_data[29:0];
  assign slots_after_pop = slot_count - {2'b00, take_slot};
  assign slots_next = slots_after_pop + {2'b00, slot_push};

  always @(posedge clk) begin
    for (slot = 0; slot < 3; slot = slot + 1) begin
      if (slot_push && (slots_after_pop == slot[2:0])) begin
        slot_data[30 * slot +: 30] <= slot_in;
      end else if (take_slot) begin
        slot_data[30 * slot +: 30] <= slot_data[30 * slot + 30 +: 30];
      end
    end
    if (slot_push && (slots_after_pop == 3'd3)) begin
      slot_data[119:90] <= slot_in;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_count <= 3'd0;
      slots_empty <= 1'b1;
    end else begin
      slot_count <= slots_next;
      slots_empty <= (slots_next == 3'd0);
    end
  end

  // MARKER QUEUE UPDATE
  wire queue_push;
  wire queue_pop;

  assign queue_push = push_marker & ~take_new_marker;
  assign queue_pop = take_queued_marker;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always @(posedge clk) begin
    if (queue_pop && (queue_count == 2'd2)) begin
      queue_position0 <= queue_position1;
      queue_number0 <= queue_number1;
    end else if (queue_push && (queue_count_next == 2'd1)) begin
      queue_position0 <= write_count;
      queue_number0 <= push_number;
    end
    if (queue_push && (queue_count_next == 2'd2)) begin
      queue_position1 <= write_count;
      queue_number1 <= push_number;
    end
  end

  // WINDOW BOUNDS
  // Interval edges are worked out here, a cycle ahead of the window compare.
  // The spans follow the static configuration through registers.
  reg  [9:0]  prompt_span;              // W + 1
  reg  [9:0]  delayed_span;             // D + W + 1
  reg  [9:0]  delayed_end;              // D + W
  wire [29:0] source;
  wire [19:0] source_time;
  wire [20:0] prompt_low;
  wire [19:0] delayed_high;
  wire [19:0] delayed_low;
  wire        delayed_wrap;
  wire [7:0]  marker_number;

  always @(posedge clk) begin
    prompt_span <= {1'b0, cfg_window} + 10'd1;
    delayed_span <= {1'b0, cfg_delay} + {1'b0, cfg_window} + 10'd1;
    delayed_end <= {1'b0, cfg_delay} + {1'b0, cfg_window};
  end

  assign source = slots_empty ? push_word[29:0] : slot_head;
  assign source_time = source[19:0];
  assign prompt_low = {1'b0, source_time} - {11'd0, prompt_span};
  assign delayed_high = source_time - {11'd0, cfg_delay};
  assign delayed_low = source_time - {10'd0, delayed_span};
  assign delayed_wrap = (source_time >= {11'd0, cfg_delay}) & (source_time <= {10'd0, delayed_end});
  assign marker_number = marker_due ? queue_number0 : push_number;

  // OUTPUT STAGE
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      item_event <= 1'b0;
      item_marker <= 1'b0;
    end else if (advance) begin
      item_event <= take_slot | take_bypass;
      item_marker <= take_queued_marker | take_new_marker;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      item_strip <= source[29:25];
      item_strip_above <= {1'b0, source[29:25]} + 6'd1;
      item_strip_below <= {1'b0, source[29:25]} - 6'd1;
      item_segment <= source[24:22];
      item_segment_above <= {1'b0, source[24:22]} + 4'd1;
      item_segment_below <= {1'b0, source[24:22]} - 4'd1;
      item_bin <= source[21:20];
      item_tag <= emit_tag;
      item_prompt_low <= prompt_low[19:0];
      item_prompt_wrap <= prompt_low[20];
      item_delayed_high <= delayed_high;
      item_delayed_low <= delayed_low;
      item_delayed_wrap <= delayed_wrap;
      if (take_queued_marker || take_new_marker) begin
        item_time <= {12'd0, marker_number};
      end else begin
        item_time <= source_time;
      end
    end
  end

endmodule
