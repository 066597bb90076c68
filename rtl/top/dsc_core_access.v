// Core side of the register and table access handshake.
module dsc_core_access (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             bus_reset_n,          // hresetn pin, bus clock domain

  // HANDSHAKE
  input             request,              // bus clock domain
  input      [10:0] access_address,       // held by the bus side
  input             access_write,         // held by the bus side
  input      [31:0] access_data,          // held by the bus side
  output            acknowledge,
  output     [31:0] read_data,
  output            error,

  // REGISTERS
  output            config_write,
  output            config_select,        // 0 CTRL, 1 WINDOW
  output     [31:0] write_data,
  input             window_refused,
  output     [6:0]  register_address,     // byte address bits 8:2
  input      [31:0] register_data,
  output     [2:0]  accidental_select,

  // TABLE PORT B
  output            deadtime_men,
  output            deadtime_wen,
  output            deadtime_ren,
  output            weight_men,
  output            weight_wen,
  output            weight_ren,
  output     [8:0]  table_address,
  input      [31:0] deadtime_read_data,
  input      [31:0] weight_read_data,

  // TABLE PORT A, NEXT CYCLE
  input             deadtime_read_next,
  input      [8:0]  deadtime_address_next,
  input             weight_read_next,
  input      [8:0]  weight_address_next
);

  // STATES
  localparam IDLE            = 3'd0;
  localparam TABLE_STAGE     = 3'd1;
  localparam TABLE_LAUNCH    = 3'd2;
  localparam TABLE_READ      = 3'd3;
  localparam REGISTER_CHECK  = 3'd4;
  localparam REGISTER_WRITE  = 3'd5;
  localparam REGISTER_READ   = 3'd6;
  localparam ACKNOWLEDGE     = 3'd7;

  // Register reads wait for the lanes' accidental snapshot, which follows
  // acc_sel two cycles later, and for the registered read mux.
  localparam READ_WAIT = 2'd3;

  reg  [2:0]  state;
  reg  [1:0]  wait_count;
  reg         acknowledge_q;
  reg  [2:0]  select_q;
  reg  [9:0]  address_q;                  // drives the table address, no reset
  reg         write_q;                    // no reset
  reg  [31:0] data_q;                     // drives the table data, no reset
  reg  [31:0] read_data_q;                // held for the bus side, no reset
  reg         error_q;                    // held for the bus side, no reset
  reg         reset_q;
  reg         deadtime_men_q;
  reg         deadtime_wen_q;
  reg         deadtime_ren_q;
  reg         weight_men_q;
  reg         weight_wen_q;
  reg         weight_ren_q;
  reg         config_write_q;

  // SYNCHRONISERS
  wire request_sync;
  wire bus_reset_sync_n;

  dsc_sync #(
    .RESET_VALUE (0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The bus reset enters as data only, so it never resets a core register
  // asynchronously.
  dsc_sync #(
    .RESET_VALUE (0)
  ) u_bus_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_reset_n),
    .q     (bus_reset_sync_n)
  );

  // REGISTERED RESET
  // Enables of the table ports reset synchronously from this flop, so a reset
  // never moves them inside the macro's setup and hold window.
  always @(posedge clk) begin
    reset_q <= rst_n;
  end

  // DECODE
  wire is_weight;
  wire is_window;
  wire collision;
  wire launched;
  wire handshake_reset;

  assign is_weight = address_q[9];
  assign is_window = (address_q[5:0] == 6'd1);
  assign collision = is_weight ? (weight_read_next & (weight_address_next == address_q[8:0])) : (deadtime_read_next & (deadtime_address_next == address_q[8:0]));
  assign launched = deadtime_men_q | weight_men_q | config_write_q;
  assign handshake_reset = ~reset_q | (~bus_reset_sync_n & ~test_mode);

  // ACCESS STATE
  // A reset waits for a launched table or register write to pass its edge.
  always @(posedge clk) begin
    if (handshake_reset & ~launched) begin
      state <= IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            if (~access_address[10]) begin
              state <= TABLE_STAGE;
            end else if (access_write) begin
              state <= REGISTER_CHECK;
            end else begin
              state <= REGISTER_READ;
            end
          end
        end
        TABLE_STAGE: begin
          if (~collision) begin
            state <= TABLE_LAUNCH;
          end
        end
        TABLE_LAUNCH: begin
          if (write_q) begin
            state <= ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end else begin
            state <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          state <= ACKNOWLEDGE;
          acknowledge_q <= 1'b1;
        end
        REGISTER_CHECK: begin
          if (is_window & window_refused) begin
            state <= ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end else begin
            state <= REGISTER_WRITE;
          end
        end
        REGISTER_WRITE: begin
          state <= ACKNOWLEDGE;
          acknowledge_q <= 1'b1;
        end
        REGISTER_READ: begin
          if (wait_count == 2'd0) begin
            state <= ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end
        end
        default: begin
          if (~request_sync) begin
            state <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // PORT ENABLES
  wire launch;

  assign launch = (state == TABLE_STAGE) & ~collision & ~handshake_reset;

  always @(posedge clk) begin
    if (~reset_q) begin
      deadtime_men_q <= 1'b0;
      deadtime_wen_q <= 1'b0;
      deadtime_ren_q <= 1'b0;
      weight_men_q <= 1'b0;
      weight_wen_q <= 1'b0;
      weight_ren_q <= 1'b0;
      config_write_q <= 1'b0;
    end else begin
      deadtime_men_q <= launch & ~is_weight;
      deadtime_wen_q <= launch & ~is_weight & write_q;
      deadtime_ren_q <= launch & ~is_weight & ~write_q;
      weight_men_q <= launch & is_weight;
      weight_wen_q <= launch & is_weight & write_q;
      weight_ren_q <= launch & is_weight & ~write_q;
      config_write_q <= (state == REGISTER_CHECK) & ~(is_window & window_refused) & ~handshake_reset;
    end
  end

  // HELD ACCESS AND RESPONSE
  always @(posedge clk) begin
    if ((state == IDLE) & request_sync) begin
      address_q <= access_address[9:0];
      write_q <= access_write;
      data_q <= access_data;
      error_q <= 1'b0;
    end
    if (state == TABLE_READ) begin
      read_data_q <= is_weight ? weight_read_data : deadtime_read_data;
    end
    if ((state == REGISTER_READ) & (wait_count == 2'd0)) begin
      read_data_q <= register_data;
    end
    if ((state == REGISTER_CHECK) & is_window & window_refused) begin
      error_q <= 1'b1;
    end
  end

  // READ WAIT AND SNAPSHOT SELECT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 2'd0;
      select_q <= 3'd0;
    end else begin
      if ((state == IDLE) & request_sync) begin
        wait_count <= READ_WAIT;
        select_q <= access_address[2:0];
      end else if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end
    end
  end

  // OUTPUTS
  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign error = error_q;
  assign config_write = config_write_q;
  assign config_select = address_q[0];
  assign write_data = data_q;
  assign register_address = address_q[6:0];
  assign accidental_select = select_q;
  assign deadtime_men = deadtime_men_q;
  assign deadtime_wen = deadtime_wen_q;
  assign deadtime_ren = deadtime_ren_q;
  assign weight_men = weight_men_q;
  assign weight_wen = weight_wen_q;
  assign weight_ren = weight_ren_q;
  assign table_address = address_q[8:0];

endmodule
