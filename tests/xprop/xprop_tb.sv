`timescale 1ns / 1ps

module xprop_tb;

  parameter int CORE_CYCLES = 1200;

  parameter real CORE_PERIOD = 8.68;          // the grade's clk_core period
  localparam real BUS_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic clk_scan = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(BUS_PERIOD / 2) hclk = ~hclk;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // DUT WITH IDLE INPUTS
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire [3:0]  west_ready;
  wire        east_valid;
  wire        east_last;
  wire        ahb_readyout;
  wire        ahb_resp;
  wire [63:0] east_data;
  wire [31:0] ahb_rdata;
  wire [19:0] scan_out;

  dsc_top dut (
    .west_data    (160'd0),
    .west_valid   (4'd0),
    .west_ready   (west_ready),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .east_ready   (1'b1),
    .east_last    (east_last),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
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

  // CHECKS
  // Each group is sampled at both edges of its own clock, from the first rising edge after
  // its reset is first released until the end of the run, later resets included.
  int errors = 0;
  int core_checks = 0;
  int bus_checks = 0;
  bit core_armed = 0;
  bit bus_armed = 0;

  task automatic report(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $error("XPROP FAIL %s is %b at %0.2f ns", name, value, $realtime);
    end
  endtask

  always @(clk_core) begin
    if (core_armed) begin
      for (int lane = 0; lane < 4; lane++) report($sformatf("west_ready[%0d]", lane), west_ready[lane]);
      report("east_valid", east_valid);
      report("east_last", east_last);
      core_checks++;
    end
  end

  always @(hclk) begin
    if (bus_armed) begin
      report("ahb_readyout", ahb_readyout);
      report("ahb_resp", ahb_resp);
      bus_checks++;
    end
  end

  task automatic arm_core;
    real released = $realtime;
    @(posedge clk_core);
    $display("core_rst_n released at %0.2f ns, west_ready, east_valid and east_last checked from %0.2f ns",
             released, $realtime);
    core_armed = 1;
  endtask

  task automatic arm_bus;
    real released = $realtime;
    @(posedge hclk);
    $display("hresetn released at %0.2f ns, ahb_readyout and ahb_resp checked from %0.2f ns", released, $realtime);
    bus_armed = 1;
  endtask

  // SELF-TEST
  // +force_x=NAME drives that output unknown for three clk_core cycles, so the check must fail.
  string force_name;

  initial begin
    if ($value$plusargs("force_x=%s", force_name)) begin
      wait (core_armed && bus_armed);
      repeat (100) @(posedge clk_core);
      $display("forcing %s to x at %0.2f ns", force_name, $realtime);
      case (force_name)
        "west_ready":   force west_ready[0] = 1'bx;
        "east_valid":   force east_valid = 1'bx;
        "east_last":    force east_last = 1'bx;
        "ahb_readyout": force ahb_readyout = 1'bx;
        "ahb_resp":     force ahb_resp = 1'bx;
        default:        $fatal(1, "no output %s", force_name);
      endcase
      repeat (3) @(posedge clk_core);
      release west_ready[0];
      release east_valid;
      release east_last;
      release ahb_readyout;
      release ahb_resp;
    end
  end

  // RESET SEQUENCE
  int core_edges = 0;
  int ready_edge = -1;

  always @(posedge clk_core) begin
    if (core_armed) core_edges++;
    if (core_armed && ready_edge < 0 && west_ready === 4'hf) ready_edge = core_edges;
  end

  initial begin
    // both resets at power-up, core released off the clock edges and the bus just after an edge
    repeat (8) @(posedge hclk);
    #3.1 core_rst_n = 1'b1;
    arm_core();
    repeat (5) @(posedge hclk);
    #1 hresetn = 1'b1;
    arm_bus();
    repeat (CORE_CYCLES) @(posedge clk_core);

    // each reset alone
    #2.7 core_rst_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #2.7 core_rst_n = 1'b1;
    arm_core();
    repeat (CORE_CYCLES / 4) @(posedge clk_core);
    @(posedge hclk);
    #1 hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1 hresetn = 1'b1;
    arm_bus();
    repeat (CORE_CYCLES / 4) @(posedge clk_core);

    $display("west_ready all high at clk_core edge %0d after the first release", ready_edge);
    $display("%0d core and %0d bus samples", core_checks, bus_checks);
    if (errors == 0) $display("XPROP PASS");
    else $error("XPROP FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
