// Drain of the closed bank in address order with clear behind and a valid/ready output.
module dsc_drain (
  input         clk,
  input         reset_n,
  input         drain_start,
  input         drain_ready,
  input         bank_waiting,
  input  [31:0] read_data,
  output [31:0] drain_data,
  output        drain_valid,
  output        drain_last,
  output        drain_begin,
  output        drain_done,
  output        read_request,
  output [8:0]  read_addr,
  output        clear_request,
  output [8:0]  clear_addr
);

  // START
  reg start;
  reg draining;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= drain_start;
    end
  end

  assign drain_begin = start & bank_waiting & ~draining;

  // READ ISSUE
  // Reads are issued against free output slots, counting the two reads in flight.
  reg [9:0] next_addr;
  reg       issued;
  reg [8:0] issued_addr;
  reg       issued_last;
  reg       fetched;
  reg       fetched_last;
  reg [2:0] slot_count;
  wire [2:0] slot_demand;

  assign slot_demand = slot_count + {2'b00, issued} + {2'b00, fetched};
  assign read_request = (draining | drain_begin) & ~next_addr[9] & (slot_demand <= 3'd3);
  assign read_addr = next_addr[8:0];
  assign clear_request = issued;
  assign clear_addr = issued_addr;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      next_addr <= 10'd0;
      issued <= 1'b0;
      issued_last <= 1'b0;
      fetched <= 1'b0;
      fetched_last <= 1'b0;
    end else begin
      if (drain_begin) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
      if (drain_done) begin
        next_addr <= 10'd0;
      end else if (read_request) begin
        next_addr <= next_addr + 10'd1;
      end
      issued <= read_request;
      issued_last <= read_request & (next_addr[8:0] == 9'd511);
      fetched <= issued;
      fetched_last <= issued_last;
    end
  end

  always @(posedge clk) begin
    issued_addr <= next_addr[8:0];
  end

  // OUTPUT SLOTS
  // Slot 0 is the output register; later slots close up as words leave.
  reg  [131:0] slot;                    // {last, data} per slot
  wire [32:0]  incoming;
  wire         pop;
  wire [2:0]   count_after_pop;
  integer      index;

  assign incoming = {fetched_last, read_data};
  assign pop = drain_valid & drain_ready;
  assign count_after_pop = slot_count - {2'b00, pop};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot <= 132'd0;
      slot_count <= 3'd0;
    end else begin
      for (index = 0; index < 3; index = index + 1) begin
        if (fetched && (count_after_pop == index[2:0])) begin
          slot[33 * index +: 33] <= incoming;
        end else if (pop) begin
          slot[33 * index +: 33] <= slot[33 * index + 33 +: 33];
        end
      end
      if (fetched && (count_after_pop == 3'd3)) begin
        slot[131:99] <= incoming;
      end
      slot_count <= count_after_pop + {2'b00, fetched};
    end
  end

  reg valid;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= (count_after_pop != 3'd0) | fetched;
    end
  end

  assign drain_data = slot[31:0];
  assign drain_last = slot[32];
  assign drain_valid = valid;
  assign drain_done = pop & drain_last;

endmodule
