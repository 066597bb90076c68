// Latch-based clock gate built on the kit's integrated gating cell.
module dsc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
