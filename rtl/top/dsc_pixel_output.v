// East pixel port with a two-word queue and the drain credit.
module dsc_pixel_output (
  input         clk,
  input         rst_n,

  // PIXEL WORDS
  input         pixel_valid,
  input  [63:0] pixel_data,
  input         pixel_last,

  // CREDIT
  input         strip_start,
  output        credit_room,

  // EAST
  output [63:0] east_data,
  output        east_valid,
  input         east_ready,
  output        east_last,
  output        frame_sent
);

  // Words the output can hold: the east register and two queue entries.
  localparam [1:0] CAPACITY = 2'd3;

  // EAST REGISTER AND QUEUE
  reg  [63:0] east_data_q;
  reg         east_valid_q;
  reg         east_last_q;
  reg  [64:0] queue0;
  reg  [64:0] queue1;
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  queue_count;
  reg         frame_sent_q;
  wire        pop;
  wire        east_free;
  wire        queue_empty;
  wire        bypass;
  wire        push;
  wire [64:0] queue_head;

  assign pop = east_valid_q & east_ready;
  assign east_free = ~east_valid_q | east_ready;
  assign queue_empty = (queue_count == 2'd0);
  // The queue write never waits on east_ready, which arrives late from the
  // port. A word that meets a full east register takes the queue even when
  // that register empties at the same edge.
  assign bypass = pixel_valid & ~east_valid_q & queue_empty;
  assign push = pixel_valid & ~bypass;
  assign queue_head = read_pointer ? queue1 : queue0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_data_q <= 64'd0;
      east_valid_q <= 1'b0;
      east_last_q <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
      frame_sent_q <= 1'b0;
    end else begin
      if (east_free) begin
        if (~queue_empty) begin
          east_data_q <= queue_head[63:0];
          east_last_q <= queue_head[64];
          east_valid_q <= 1'b1;
          read_pointer <= ~read_pointer;
        end else if (bypass) begin
          east_data_q <= pixel_data;
          east_last_q <= pixel_last;
          east_valid_q <= 1'b1;
        end else begin
          east_valid_q <= 1'b0;
          east_last_q <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, east_free & ~queue_empty};
      frame_sent_q <= pop & east_last_q;
    end
  end

  // QUEUE ENTRIES
  always @(posedge clk) begin
    if (push & ~write_pointer) begin
      queue0 <= {pixel_last, pixel_data};
    end
    if (push & write_pointer) begin
      queue1 <= {pixel_last, pixel_data};
    end
  end

  // CREDIT
  // One credit per pixel strip from its first drain word until its pixel word
  // leaves east. The queue can never overflow while the credits stay within
  // the capacity.
  reg  [1:0] owed;
  wire [1:0] owed_taken;

  assign owed_taken = owed + {1'b0, strip_start};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 2'd0;
    end else begin
      owed <= owed_taken - {1'b0, pop};
    end
  end

  // OUTPUTS
  assign credit_room = (owed_taken < CAPACITY);
  assign east_data = east_data_q;
  assign east_valid = east_valid_q;
  assign east_last = east_last_q;
  assign frame_sent = frame_sent_q;

endmodule
