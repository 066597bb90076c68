`timescale 1ns / 1ps

module ahb_reset_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real BUS_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int POOL_SIZE = 64;               // table words in use, half in each table
  localparam int FIRST_CYCLE = -2;             // fall points, in hclk cycles from the address phase
  localparam int LAST_CYCLE = 7;
  localparam int PHASES = 40;                  // fall points within each cycle, 0.5 ns apart

  // CLOCKS
  // clk_core starts 1.234 ns late and every reset edge falls 50 ps past a 0.5 ns step from an
  // hclk edge. With 1 ps resolution no reset edge then meets an edge of either clock, which
  // would leave the order of the two events to the simulator.
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    #1.234;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  always #(BUS_PERIOD / 2) hclk = ~hclk;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // DUT
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_sel = 1'b0;
  logic [15:0] ahb_addr = 16'd0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [31:0] ahb_wdata = 32'd0;

  wire [3:0]  west_ready;
  wire [63:0] east_data;
  wire        east_valid;
  wire        east_last;
  wire        ahb_readyout;
  wire [31:0] ahb_rdata;
  wire        ahb_resp;
  wire [19:0] scan_out;

  dsc_top dut (
    .west_data    (160'd0),
    .west_valid   (4'd0),
    .west_ready   (west_ready),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .east_ready   (1'b1),
    .east_last    (east_last),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (3'b010),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),              // the only slave on the bus
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_scan     (clk_scan),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $error("AHB RESET FAIL %s", message);
    if (failures >= 10) $fatal(1, "AHB RESET FAIL stopped after %0d failures", failures);
  endfunction

  // HCLK EDGE COUNT
  // Updated after the edge, so a process woken by the same edge still reads the old count.
  int bus_edges = 0;

  always @(posedge hclk) bus_edges <= bus_edges + 1;

  // CROSSING TERMS CHANGE AT SLAVE CLOCK EDGES
  realtime slave_edge = -1.0;
  bit crossing_armed = 1'b0;
  int core_ready_changes = 0;
  int acknowledge_changes = 0;

  always @(posedge dut.u_ahb_slave.clk) slave_edge = $realtime;

  always @(dut.u_ahb_slave.core_ready) begin
    if (crossing_armed) begin
      core_ready_changes++;
      if ($realtime != slave_edge)
        fail($sformatf("core_ready changed to %b at %0.3f ns, the slave's last clock edge was at %0.3f ns",
                       dut.u_ahb_slave.core_ready, $realtime, slave_edge));
    end
  end

  always @(dut.u_ahb_slave.acknowledge_sync) begin
    if (crossing_armed) begin
      acknowledge_changes++;
      if ($realtime != slave_edge)
        fail($sformatf("acknowledge_sync changed to %b at %0.3f ns, the slave's last clock edge was at %0.3f ns",
                       dut.u_ahb_slave.acknowledge_sync, $realtime, slave_edge));
    end
  end

  // RESPONSE PROTOCOL
  // Sampled at the hclk edge, that is, the values of the cycle that the edge ends.
  bit protocol_armed = 1'b0;
  bit error_first_seen = 1'b0;
  int error_responses = 0;

  always @(posedge hclk) begin
    if (protocol_armed) begin
      if ($isunknown({ahb_readyout, ahb_resp})) begin
        fail($sformatf("ahb_readyout %b, ahb_resp %b at %0.3f ns", ahb_readyout, ahb_resp, $realtime));
        error_first_seen = 1'b0;
      end else if (ahb_resp && !ahb_readyout) begin
        if (error_first_seen)
          fail($sformatf("first ERROR cycle repeated at %0.3f ns", $realtime));
        error_first_seen = 1'b1;
      end else if (ahb_resp) begin
        if (!error_first_seen)
          fail($sformatf("ahb_resp high with ahb_readyout high at %0.3f ns, without a first ERROR cycle",
                         $realtime));
        else
          error_responses++;
        error_first_seen = 1'b0;
      end else begin
        if (error_first_seen)
          fail($sformatf("single-cycle ERROR, ahb_resp low again at %0.3f ns", $realtime));
        error_first_seen = 1'b0;
      end
    end
  end

  // BUS MASTER
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;                         // write data, or the read data returned
    logic        error;
    int          edge_count;                   // hclk edge that sampled the address phase
  } transfer_t;

  task automatic drive_idle;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_addr = 16'd0;
  endtask

  task automatic drive_address(input transfer_t transfer);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = transfer.write;
    ahb_addr = transfer.address;
  endtask

  // The first address phase is presented for hclk edge first_edge, or for the next edge if
  // that one is too close, and each further one is pipelined into the data phase before it.
  // Inputs change 1 ns after an hclk edge, apart from the first address, which may be
  // presented at once.
  task automatic run(ref transfer_t transfers[$], input int first_edge);
    int presented = 0;
    int data_phase = -1;
    int finished = 0;
    int waits = 0;

    while (bus_edges < first_edge - 1) begin
      @(posedge hclk);
      #1;
    end
    drive_address(transfers[0]);

    while (finished < transfers.size()) begin
      @(posedge hclk);
      if (ahb_readyout === 1'b1) begin
        if (data_phase >= 0) begin
          transfers[data_phase].error = ahb_resp;
          if (!transfers[data_phase].write) transfers[data_phase].data = ahb_rdata;
          finished++;
        end
        data_phase = -1;
        if (presented < transfers.size()) begin
          transfers[presented].edge_count = bus_edges + 1;
          data_phase = presented;
          presented++;
        end
        waits = 0;
      end else if (++waits > 40) begin
        $fatal(1, "AHB RESET FAIL ahb_readyout low for 40 cycles at %0.3f ns", $realtime);
      end

      #1;
      ahb_wdata = (data_phase >= 0 && transfers[data_phase].write) ? transfers[data_phase].data : 32'd0;
      if (presented < transfers.size()) drive_address(transfers[presented]);
      else drive_idle();
    end
  endtask

  // TABLE WORDS
  // Every write carries a new serial number above the word's own address, so a word read from
  // another address or from before a write never matches.
  logic [15:0] pool [POOL_SIZE];
  logic [31:0] table_word [logic [15:0]];
  int pool_next = 0;
  int serial = 0;

  function automatic logic [15:0] next_address();
    next_address = pool[pool_next % POOL_SIZE];
    pool_next++;
  endfunction

  function automatic transfer_t table_write(input logic [15:0] address);
    table_write = '{write: 1'b1, address: address, data: 32'hx, error: 1'bx, edge_count: 0};
    serial++;
    table_write.data = {serial[15:0], address};
  endfunction

  function automatic transfer_t table_read(input logic [15:0] address);
    table_read = '{write: 1'b0, address: address, data: 32'hx, error: 1'bx, edge_count: 0};
  endfunction

  // first hclk rising edge at 10 ns
  function automatic realtime sampled_time(input transfer_t transfer);
    sampled_time = 10.0 + BUS_PERIOD * (transfer.edge_count - 1);
  endfunction

  function automatic void check_read(input transfer_t transfer, input string role);
    if (transfer.data !== table_word[transfer.address])
      fail($sformatf("%s read of 0x%04h sampled at %0.1f ns returned 0x%08h, the word is 0x%08h",
                     role, transfer.address, sampled_time(transfer), transfer.data,
                     table_word[transfer.address]));
  endfunction

  // RESET EDGES
  realtime fall_time = 0.0;
  realtime rise_time = 0.0;
  int fall_edges = 0;                          // hclk edges before the fall
  int rise_edges = 0;

  // Only accesses sampled inside the reset or after the release are held to a fixed response.
  int reset_refused = 0;
  int reset_edge_latest = 0;
  int release_errors [1:3] = '{0, 0, 0};
  int release_served [4:5] = '{0, 0};

  function automatic void check_response(input transfer_t transfer, input string role);
    int after_fall = transfer.edge_count - fall_edges;
    int after_rise = transfer.edge_count - rise_edges;
    string access = transfer.write ? "write" : "read";

    if (rise_time < fall_time) begin
      if (after_fall >= 3) begin
        if (transfer.error !== 1'b1)
          fail($sformatf("%s %s of 0x%04h sampled at hclk edge %0d after core_rst_n fell (%0.2f ns) ended %s",
                         role, access, transfer.address, after_fall, fall_time,
                         transfer.error === 1'b0 ? "OKAY" : "unknown"));
        reset_refused++;
        if (after_fall > reset_edge_latest) reset_edge_latest = after_fall;
      end
    end else if (after_rise <= 3) begin
      if (transfer.error !== 1'b1)
        fail($sformatf("%s %s of 0x%04h sampled at hclk edge %0d after core_rst_n rose (%0.2f ns) was served",
                       role, access, transfer.address, after_rise, rise_time));
      else
        release_errors[after_rise]++;
    end else begin
      if (transfer.error !== 1'b0)
        fail($sformatf("%s %s of 0x%04h sampled at hclk edge %0d after core_rst_n rose (%0.2f ns) ended in ERROR",
                       role, access, transfer.address, after_rise, rise_time));
      else if (after_rise <= 5)
        release_served[after_rise]++;
    end
  endfunction

  // SWEEP TRIAL
  int disturbed_reads_okay = 0;
  int disturbed_reads_error = 0;
  int disturbed_writes_okay = 0;
  int disturbed_writes_error = 0;
  int disturbed_writes_taken = 0;

  task automatic trial(input int cycle, input int phase, input bit write, input int number);
    transfer_t disturbed [$];
    transfer_t in_reset [$];
    transfer_t after_release [$];
    logic [15:0] address;
    logic [31:0] old_word;
    int first_edge;
    int readback;

    // access and core reset
    address = next_address();
    old_word = table_word[address];
    disturbed.push_back(write ? table_write(address) : table_read(address));

    @(posedge hclk);
    #1;
    first_edge = bus_edges + 3;
    fork
      begin
        #(3 * BUS_PERIOD - 1 + BUS_PERIOD * cycle + 0.05 + 0.5 * phase);
        core_rst_n = 1'b0;
        fall_time = $realtime;
        fall_edges = bus_edges;
      end
      run(disturbed, first_edge);
    join

    if (disturbed[0].error === 1'b0) begin
      if (write) begin
        table_word[address] = disturbed[0].data;
        disturbed_writes_okay++;
      end else begin
        check_read(disturbed[0], "disturbed");
        disturbed_reads_okay++;
      end
    end else if (disturbed[0].error === 1'b1) begin
      if (write) disturbed_writes_error++;
      else disturbed_reads_error++;
    end

    // refused in reset
    in_reset.push_back(write ? table_write(next_address()) : table_read(next_address()));
    run(in_reset, fall_edges + 3);
    check_response(in_reset[0], "in-reset");

    // release and first accesses
    // Odd trials sample at edges 1, 3 and 5, even ones at edges 2 and 4, since the master
    // cannot present a new address phase in the first cycle of an ERROR.
    @(posedge hclk);
    #(0.05 + 0.5 * ((number * 7) % PHASES));
    core_rst_n = 1'b1;
    rise_time = $realtime;
    rise_edges = bus_edges;

    repeat (number % 2 ? 2 : 1)
      after_release.push_back(write ? table_write(next_address()) : table_read(next_address()));
    after_release.push_back(table_read(write ? address : next_address()));
    readback = after_release.size() - 1;
    run(after_release, rise_edges + (number % 2 ? 1 : 2));
    foreach (after_release[index]) check_response(after_release[index], "released");

    // table contents
    if (write && disturbed[0].error === 1'b1 && after_release[readback].error === 1'b0) begin
      if (after_release[readback].data === disturbed[0].data) begin
        table_word[address] = disturbed[0].data;
        disturbed_writes_taken++;
      end else if (after_release[readback].data !== old_word) begin
        fail($sformatf("write of 0x%08h to 0x%04h ended in ERROR and left 0x%08h, the old word was 0x%08h",
                       disturbed[0].data, address, after_release[readback].data, old_word));
      end
    end
    if (after_release[readback].error === 1'b0) check_read(after_release[readback], "released");
  endtask

  // SEQUENCE
  initial begin
    transfer_t load [$];
    transfer_t check [$];

    for (int index = 0; index < POOL_SIZE / 2; index++) begin
      pool[2 * index] = 16'(((index * 37 + 3) % 512) * 4);
      pool[2 * index + 1] = 16'h0800 + 16'(((index * 53 + 11) % 512) * 4);
    end

    // resets
    repeat (4) @(posedge hclk);
    #3.05 hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    #1;
    crossing_armed = 1'b1;
    protocol_armed = 1'b1;
    @(posedge hclk);
    #5.05 core_rst_n = 1'b1;
    rise_time = $realtime;
    rise_edges = bus_edges;
    repeat (6) @(posedge hclk);
    #1;

    // table load
    foreach (pool[index]) load.push_back(table_write(pool[index]));
    run(load, bus_edges + 1);
    foreach (load[index]) begin
      if (load[index].error !== 1'b0)
        fail($sformatf("loading write to 0x%04h ended in ERROR", load[index].address));
      table_word[load[index].address] = load[index].data;
    end
    foreach (pool[index]) check.push_back(table_read(pool[(index + 5) % POOL_SIZE]));
    run(check, bus_edges + 1);
    foreach (check[index]) check_read(check[index], "loaded");

    // core reset sweep
    for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int kind = 0; kind < 2; kind++)
          trial(cycle, phase, kind[0], ((cycle - FIRST_CYCLE) * PHASES + phase) * 2 + kind);

    // summary
    $display("core_rst_n fell at %0d points, from %0d to %0d hclk cycles after the address phase, %0d per cycle",
             (LAST_CYCLE - FIRST_CYCLE + 1) * PHASES * 2, FIRST_CYCLE, LAST_CYCLE + 1, PHASES);
    $display("disturbed reads: %0d OKAY with their word, %0d ERROR", disturbed_reads_okay, disturbed_reads_error);
    $display("disturbed writes: %0d OKAY and read back, %0d ERROR, of which %0d took effect",
             disturbed_writes_okay, disturbed_writes_error, disturbed_writes_taken);
    $display("refused in reset: %0d, sampled up to hclk edge %0d after the fall", reset_refused, reset_edge_latest);
    $display("after release: ERROR at edges 1 to 3: %0d %0d %0d, served at edges 4 and 5: %0d %0d",
             release_errors[1], release_errors[2], release_errors[3], release_served[4], release_served[5]);
    $display("ERROR responses: %0d, all of two cycles", error_responses);
    $display("core_ready changed %0d times and acknowledge_sync %0d times, all at rising slave clock edges",
             core_ready_changes, acknowledge_changes);
    if (failures == 0) $display("AHB RESET PASS");
    else $fatal(1, "AHB RESET FAIL %0d failures", failures);
    $finish;
  end

endmodule
