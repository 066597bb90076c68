// AHB-Lite slave that hands every legal access to the core clock domain.
module dsc_ahb_slave (
  input             clk,
  input             rst_n,
  input             reset_pin_n,       // hresetn before its synchroniser
  input             core_reset_pin_n,  // core_rst_n before its synchronisers
  input             core_reset_n,      // core reset released on clk, clears the request flop
  input             test_mode,

  // AHB-LITE
  input             ahb_sel,
  input      [15:0] ahb_addr,
  input      [1:0]  ahb_trans,
  input             ahb_write,
  input      [2:0]  ahb_size,
  input      [31:0] ahb_wdata,
  input             ahb_ready,
  output            ahb_readyout,
  output     [31:0] ahb_rdata,
  output            ahb_resp,

  // HANDSHAKE
  output            request,
  output     [10:0] access_address,    // byte address bits 12:2
  output            access_write,
  output     [31:0] access_data,
  input             acknowledge,       // core clock domain
  input      [31:0] core_read_data,    // held by the core side
  input             core_error         // held by the core side
);

  // STATES
  localparam IDLE         = 3'd0;
  localparam WRITE_DATA   = 3'd1;
  localparam PENDING      = 3'd2;
  localparam REQUEST      = 3'd3;
  localparam ERROR_FIRST  = 3'd4;
  localparam ERROR_SECOND = 3'd5;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg         readyout_q;
  reg         readyout_next;
  reg         resp_q;
  reg         resp_next;
  reg         request_q;
  reg  [31:0] read_data_q;
  reg  [10:0] address_q;               // held, no reset
  reg         write_q;                 // held, no reset
  reg  [31:0] data_q;                  // held, no reset

  // CROSS-DOMAIN TERMS
  // The state machine sees the core reset pin through a synchroniser that takes up its
  // assertion as well as its release, so every input of the next-state logic changes at clk
  // edges alone. Only the request flop keeps an asynchronous clear, from the core reset as the
  // core side sees it, so no request stands while the core registers are held.
  wire core_up_sync;
  wire core_ready;
  wire request_rst_n;
  wire acknowledge_sync;

  dsc_reset_status_sync u_core_ready_sync (
    .clk      (clk),
    .rst_in_n (core_reset_pin_n),
    .status_n (core_up_sync)
  );

  assign core_ready = core_up_sync | test_mode;
  assign request_rst_n = rst_n & (core_reset_n | test_mode);

  dsc_sync #(
    .RESET_VALUE (0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ADDRESS DECODE
  // HTRANS bit 0 only tells SEQ from NONSEQ, which a single-word slave ignores.
  wire       unused_trans_sequential;
  wire       address_phase;
  wire       table_space;
  wire       register_space;
  wire       accidental_space;
  wire [5:0] offset;
  wire       register_mapped;
  wire       register_writable;
  wire       mapped;
  wire       writable;
  wire       legal;

  assign unused_trans_sequential = ahb_trans[0];
  assign address_phase = ahb_sel & ahb_trans[1] & ahb_ready & readyout_q;
  assign table_space = (ahb_addr[15:12] == 4'h0);
  assign register_space = (ahb_addr[15:8] == 8'h10);
  assign accidental_space = (ahb_addr[15:7] == 9'h022);
  assign offset = ahb_addr[7:2];
  assign register_mapped = register_space & ((offset <= 6'd5) | (offset[5:3] == 3'b001));
  assign register_writable = register_space & (offset[5:1] == 5'd0);
  assign mapped = table_space | register_mapped | accidental_space;
  assign writable = table_space | register_writable;
  assign legal = mapped & (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00) & (~ahb_write | writable);

  // NEXT STATE
  always @(*) begin
    state_next = state;
    readyout_next = readyout_q;
    resp_next = resp_q;
    case (state)
      IDLE, ERROR_SECOND: begin
        state_next = IDLE;
        readyout_next = 1'b1;
        resp_next = 1'b0;
        if (address_phase) begin
          readyout_next = 1'b0;
          if (~legal | ~core_ready) begin
            state_next = ERROR_FIRST;
            resp_next = 1'b1;
          end else if (ahb_write) begin
            state_next = WRITE_DATA;
          end else if (acknowledge_sync) begin
            state_next = PENDING;
          end else begin
            state_next = REQUEST;
          end
        end
      end
      WRITE_DATA, PENDING: begin
        if (~core_ready) begin
          state_next = ERROR_FIRST;
          resp_next = 1'b1;
        end else if (acknowledge_sync) begin
          state_next = PENDING;
        end else begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (~core_ready) begin
          state_next = ERROR_FIRST;
          resp_next = 1'b1;
        end else if (acknowledge_sync) begin
          if (core_error) begin
            state_next = ERROR_FIRST;
            resp_next = 1'b1;
          end else begin
            state_next = IDLE;
            readyout_next = 1'b1;
          end
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
        readyout_next = 1'b1;
        resp_next = 1'b1;
      end
      default: begin
        state_next = IDLE;
        readyout_next = 1'b1;
        resp_next = 1'b0;
      end
    endcase
  end

  // RESPONSE REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
      read_data_q <= 32'd0;
    end else begin
      state <= state_next;
      readyout_q <= readyout_next;
      resp_q <= resp_next;
      if ((state == REQUEST) & acknowledge_sync & ~write_q) begin
        read_data_q <= core_read_data;
      end
    end
  end

  // REQUEST
  // The request flop is also cleared by the core reset, so a core reset alone
  // leaves no request standing when the core side comes back.
  always @(posedge clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= (state_next == REQUEST);
    end
  end

  // HELD ACCESS
  always @(posedge clk) begin
    if (address_phase & legal) begin
      address_q <= ahb_addr[12:2];
      write_q <= ahb_write;
    end
    if (state == WRITE_DATA) begin
      data_q <= ahb_wdata;
    end
  end

  // OUTPUTS
  // For the two edges between the release of hresetn and that of the synchronised reset,
  // the slave inserts wait states, so an address phase in the first cycle after reset is
  // held by the master and sampled once the slave is running.
  assign ahb_readyout = rst_n ? readyout_q : ~reset_pin_n;
  assign ahb_resp = resp_q;
  assign ahb_rdata = read_data_q;
  assign request = request_q;
  assign access_address = address_q;
  assign access_write = write_q;
  assign access_data = data_q;

endmodule
