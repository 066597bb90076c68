`timescale 1ns / 1ps

module scan_shift_tb;

  parameter bit TOP_LEVEL = 0;                 // 1: dsc_top with four lanes, 0: one dsc_lane
  parameter int CHAINS = TOP_LEVEL ? 20 : 4;
  parameter int MAX_LENGTH = 2048;

  localparam real SCAN_PERIOD = 40.0;
  parameter real CORE_PERIOD = 8.68;          // the grade's clk_core period
  localparam real BUS_PERIOD = 20.0;

  // CLOCKS
  logic clk_scan = 1'b0;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(BUS_PERIOD / 2) hclk = ~hclk;

  // DUT
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  generate
    if (TOP_LEVEL) begin : g_top
      dsc_top dut (
        .west_data    ('0),
        .west_valid   ('0),
        .west_ready   (),
        .east_data    (),
        .east_valid   (),
        .east_ready   (1'b0),
        .east_last    (),
        .ahb_sel      (1'b0),
        .ahb_addr     ('0),
        .ahb_trans    ('0),
        .ahb_write    (1'b0),
        .ahb_size     ('0),
        .ahb_wdata    ('0),
        .ahb_ready    (1'b1),
        .ahb_readyout (),
        .ahb_rdata    (),
        .ahb_resp     (),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .clk_scan     (clk_scan),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
      );
    end else begin : g_lane
      // A lane has no clock mux, so its clock pin takes the scan clock directly.
      dsc_lane dut (
        .clk_core       (clk_scan),
        .core_rst_n     (core_rst_n),
        .west_data      ('0),
        .west_valid     (1'b0),
        .west_ready     (),
        .drain_start    (1'b0),
        .drain_data     (),
        .drain_valid    (),
        .drain_ready    (1'b0),
        .drain_last     (),
        .frame_toggle   (),
        .frame_number   (),
        .acc_sel        ('0),
        .acc_count      (),
        .cfg_enable     (1'b0),
        .cfg_window     ('0),
        .cfg_delay      ('0),
        .cfg_lane       ('0),
        .status_dropped (),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
      );
    end
  endgenerate

  // CHECKS
  int errors = 0;
  int length [CHAINS];
  int expected [CHAINS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $error("SCAN FAIL %s", message);
  endtask

  // scan_in changes and scan_out is sampled at the falling edge, half a period from either
  // rising edge.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk_scan);
    seen = scan_out;
    scan_in = bits;
  endtask

  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] found;
  logic [CHAINS-1:0] broken;
  logic [CHAINS-1:0] bits;
  logic [CHAINS-1:0] entered [$];
  int cycles;
  int longest;

  function automatic logic want_bit(input int chain, input int edge_count);
    int index = edge_count - length[chain];
    return index >= 1 ? entered[index - 1][chain] : 1'b0;
  endfunction

  initial begin
    foreach (expected[chain]) begin
      expected[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]));
    end

    // ENTER SHIFT MODE
    // Both resets stay asserted while test_mode changes, since the clock muxes can pass a
    // runt pulse at the change.
    repeat (4) @(posedge clk_scan);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(posedge clk_scan);
    @(negedge clk_scan);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    $display("shift mode from %0.1f ns", $realtime);

    // FLUSH
    repeat (MAX_LENGTH) shift('0, seen);
    shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++)
      if (seen[chain] !== 1'b0)
        fail($sformatf("chain %0d: scan_out is %b after %0d zeros", chain, seen[chain], MAX_LENGTH));

    // MARKER
    // A single one enters at edge 1, and a chain of L flops shows it after edge L.
    found = '0;
    broken = '0;
    foreach (length[chain]) length[chain] = 0;
    shift('1, seen);
    for (cycles = 1; cycles <= MAX_LENGTH && found !== '1; cycles++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (found[chain]) continue;
        if (seen[chain] === 1'b1) begin
          found[chain] = 1'b1;
          length[chain] = cycles;
        end else if (seen[chain] !== 1'b0) begin
          fail($sformatf("chain %0d: scan_out is %b after marker edge %0d", chain, seen[chain], cycles));
          found[chain] = 1'b1;
          broken[chain] = 1'b1;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 && !broken[chain])
        fail($sformatf("chain %0d: marker not seen within %0d edges", chain, MAX_LENGTH));
      else if (length[chain] != 0 && expected[chain] != 0 && length[chain] != expected[chain])
        fail($sformatf("chain %0d: %0d flops, the stitched netlist has %0d", chain, length[chain], expected[chain]));
      $display("chain %2d: %0d flops", chain, length[chain]);
    end

    // PSEUDO-RANDOM PATTERN
    // After the marker every chain holds zeros. Bit n entered at edge n leaves after
    // edge n + L - 1, so the pattern is compared from a queue of what went in.
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    for (int edge_count = 1; edge_count <= 2 * longest + 16; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = $urandom_range(1);
      if (edge_count > longest + 16) bits = '0;
      shift(bits, seen);
      entered.push_back(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) continue;
        if (seen[chain] !== want_bit(chain, edge_count))
          fail($sformatf("chain %0d: scan_out %b after pattern edge %0d, %b went in at edge %0d", chain,
                         seen[chain], edge_count - 1, want_bit(chain, edge_count), edge_count - length[chain]));
      end
    end

    if (errors == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $error("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
