// Counter banks with the read-modify-write pipeline, bank states and the clear after reset.
module dsc_counter (
  input             clk,
  input             reset_n,
  input             test_mode,
  input             advance,
  input             exit_event,
  input             exit_marker,
  input      [4:0]  exit_strip,
  input      [2:0]  exit_segment,
  input      [1:0]  exit_bin,
  input             exit_tag,
  input      [7:0]  exit_number,
  input             exit_raise,
  input      [1:0]  exit_raise_bin,
  output            other_free,
  output            bank_waiting,
  output reg        clearing,
  input             drain_begin,
  input             drain_done,
  input             drain_read,
  input      [8:0]  drain_read_addr,
  input             drain_clear,
  input      [8:0]  drain_clear_addr,
  output     [31:0] drain_read_data,
  output reg        frame_toggle,
  output reg [7:0]  frame_number
);

  localparam FREE = 2'd0;
  localparam CLOSING = 2'd1;
  localparam WAITING = 2'd2;
  localparam DRAINING = 2'd3;

  // BANK STATE
  // The counting bank is the active tag; the other bank is closing, waiting,
  // draining or free. A marker passes the window exit only when it is free.
  reg       active_tag;
  reg [1:0] other_state;
  wire      marker_pass;

  assign other_free = (other_state == FREE);
  assign bank_waiting = (other_state == WAITING);
  assign marker_pass = exit_marker & other_free;

  // PIPELINE REGISTERS
  reg       enter_event;
  reg       enter_marker;
  reg [7:0] enter_pixel;
  reg [1:0] enter_bin;
  reg       enter_tag;
  reg [7:0] enter_number;

  reg       request_event;
  reg       request_marker;
  reg [8:0] request_addr;
  reg       request_half;
  reg       request_tag;
  reg [7:0] request_number;

  reg       access_event;
  reg       access_marker;
  reg [8:0] access_addr;
  reg       access_half;
  reg       access_tag;
  reg [7:0] access_number;

  reg       update_event;
  reg [8:0] update_addr;
  reg       update_half;
  reg       update_tag;

  // LATE BIN RAISE
  wire [1:0] raised_bin;
  wire [8:0] enter_addr;
  wire       enter_half;

  assign raised_bin = (exit_raise && (exit_raise_bin > enter_bin)) ? exit_raise_bin : enter_bin;
  assign enter_addr = {enter_pixel, raised_bin[1]};
  assign enter_half = raised_bin[0];

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enter_event <= 1'b0;
      enter_marker <= 1'b0;
      request_event <= 1'b0;
      request_marker <= 1'b0;
      access_event <= 1'b0;
      access_marker <= 1'b0;
      update_event <= 1'b0;
    end else begin
      enter_event <= advance & exit_event;
      enter_marker <= advance & exit_marker;
      request_event <= enter_event;
      request_marker <= enter_marker;
      access_event <= request_event;
      access_marker <= request_marker;
      update_event <= access_event;
    end
  end

  always @(posedge clk) begin
    enter_pixel <= {exit_strip, exit_segment};
    enter_bin <= exit_bin;
    enter_tag <= exit_tag;
    enter_number <= exit_number;
    request_addr <= enter_addr;
    request_half <= enter_half;
    request_tag <= enter_tag;
    request_number <= enter_number;
    access_addr <= request_addr;
    access_half <= request_half;
    access_tag <= request_tag;
    access_number <= request_number;
    update_addr <= access_addr;
    update_half <= access_half;
    update_tag <= access_tag;
  end

  // READ SUPPRESSION
  // A read of the word that port B writes at the same edge returns undefined
  // data, so that read is dropped and the write history supplies the word.
  wire collide;

  assign collide = access_event & (access_addr == enter_addr) & (access_tag == enter_tag);

  // CLEAR AFTER RESET
  reg [8:0] clear_addr;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_addr <= 9'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  // BANK PORT REGISTERS
  reg  [1:0]  bank_read;
  reg  [17:0] bank_read_addr;
  reg  [1:0]  bank_write;
  reg  [17:0] bank_write_addr;
  reg  [1:0]  bank_count_write;
  wire [1:0]  counter_read;
  wire [1:0]  counter_write;
  wire [1:0]  drain_bank;

  assign counter_read = {enter_event & enter_tag, enter_event & ~enter_tag};
  assign counter_write = {access_event & access_tag, access_event & ~access_tag};
  assign drain_bank = {~active_tag, active_tag};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_read <= 2'b00;
      bank_write <= 2'b00;
    end else begin
      bank_read <= (counter_read & {2{~collide}}) | (drain_bank & {2{drain_read}});
      bank_write <= {2{clearing}} | counter_write | (drain_bank & {2{drain_clear}});
    end
  end

  always @(posedge clk) begin
    bank_count_write <= counter_write;
    bank_read_addr[8:0] <= counter_read[0] ? enter_addr : drain_read_addr;
    bank_read_addr[17:9] <= counter_read[1] ? enter_addr : drain_read_addr;
    if (clearing) begin
      bank_write_addr <= {clear_addr, clear_addr};
    end else begin
      bank_write_addr[8:0] <= counter_write[0] ? access_addr : drain_clear_addr;
      bank_write_addr[17:9] <= counter_write[1] ? access_addr : drain_clear_addr;
    end
  end

  // BANKS
  wire [31:0] bank0_data;
  wire [31:0] bank1_data;
  wire [31:0] bank0_write_data;
  wire [31:0] bank1_write_data;
  wire [31:0] merged;

  assign bank0_write_data = merged & {32{bank_count_write[0]}};
  assign bank1_write_data = merged & {32{bank_count_write[1]}};

  dsc_sram_512x32 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_men     (bank_read[0]),
    .a_wen     (1'b0),
    .a_ren     (bank_read[0]),
    .a_addr    (bank_read_addr[8:0]),
    .a_din     (32'd0),
    .a_dout    (bank0_data),
    .b_men     (bank_write[0]),
    .b_wen     (bank_write[0]),
    .b_ren     (1'b0),
    .b_addr    (bank_write_addr[8:0]),
    .b_din     (bank0_write_data),
    .b_dout    ()
  );

  dsc_sram_512x32 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_men     (bank_read[1]),
    .a_wen     (1'b0),
    .a_ren     (bank_read[1]),
    .a_addr    (bank_read_addr[17:9]),
    .a_din     (32'd0),
    .a_dout    (bank1_data),
    .b_men     (bank_write[1]),
    .b_wen     (bank_write[1]),
    .b_ren     (1'b0),
    .b_addr    (bank_write_addr[17:9]),
    .b_din     (bank1_write_data),
    .b_dout    ()
  );

  assign drain_read_data = active_tag ? bank0_data : bank1_data;

  // READ DATA AND WRITE HISTORY
  // The two writes still in flight are compared a cycle early, so the merge
  // below starts from plain register outputs.
  reg [31:0] read_data;
  reg        hit_newer;
  reg        hit_older;
  reg        newer_valid;
  reg [8:0]  newer_addr;
  reg        newer_tag;
  reg [31:0] newer_data;
  reg [31:0] older_data;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      newer_valid <= 1'b0;
    end else begin
      newer_valid <= update_event;
    end
  end

  // These registers steer the bank write data, so they take no reset.
  always @(posedge clk) begin
    hit_newer <= update_event & (update_addr == access_addr) & (update_tag == access_tag);
    hit_older <= newer_valid & (newer_addr == access_addr) & (newer_tag == access_tag);
    read_data <= access_tag ? bank1_data : bank0_data;
    newer_addr <= update_addr;
    newer_tag <= update_tag;
    newer_data <= merged;
    older_data <= newer_data;
  end

  // INCREMENT
  wire [31:0] base;
  wire [15:0] low_next;
  wire [15:0] high_next;

  assign base = hit_newer ? newer_data : (hit_older ? older_data : read_data);
  assign low_next = (&base[15:0]) ? base[15:0] : base[15:0] + 16'd1;
  assign high_next = (&base[31:16]) ? base[31:16] : base[31:16] + 16'd1;
  assign merged = update_half ? {high_next, base[15:0]} : {base[31:16], low_next};

  // FRAME CLOSE
  // The old bank closes as the marker leaves the access stage, at the edge of
  // the last write that an event ahead of the marker makes.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active_tag <= 1'b0;
      other_state <= FREE;
      frame_toggle <= 1'b0;
      frame_number <= 8'd0;
    end else begin
      case (other_state)
        FREE: begin
          if (marker_pass) begin
            active_tag <= ~active_tag;
            other_state <= CLOSING;
          end
        end
        CLOSING: begin
          if (access_marker) begin
            other_state <= WAITING;
            frame_toggle <= ~frame_toggle;
            frame_number <= access_number;
          end
        end
        WAITING: begin
          if (drain_begin) begin
            other_state <= DRAINING;
          end
        end
        default: begin
          if (drain_done) begin
            other_state <= FREE;
          end
        end
      endcase
    end
  end

endmodule
