// Two-flop synchroniser for a single level signal.
module dsc_sync #(
  parameter RESET_VALUE = 0
) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= (RESET_VALUE != 0);
      stage2 <= (RESET_VALUE != 0);
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
