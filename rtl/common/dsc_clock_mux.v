// Clock selector between the functional and the scan clock.
module dsc_clock_mux (
  input  clk_functional,
  input  clk_test,
  input  select,
  output clk_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
