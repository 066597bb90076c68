// Synchroniser that shows an asynchronous reset on clk as a level, assertion and release alike.
module dsc_reset_status_sync (
  input  clk,
  input  rst_in_n,
  output status_n
);

  reg captured;
  reg stage1;
  reg stage2;

  // CAPTURE
  // Cleared by the reset itself, so a pulse shorter than a clk period is still seen.
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      captured <= 1'b0;
    end else begin
      captured <= 1'b1;
    end
  end

  // SYNCHRONISER
  always @(posedge clk) begin
    stage1 <= captured;
    stage2 <= stage1;
  end

  assign status_n = stage2;

endmodule
