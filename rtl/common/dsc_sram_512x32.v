// Two-port 512x32 SRAM macro with its test and BIST pins tied off.
module dsc_sram_512x32 (
  input         clk,
  input         test_mode,
  input         a_men,
  input         a_wen,
  input         a_ren,
  input  [8:0]  a_addr,
  input  [31:0] a_din,
  output [31:0] a_dout,
  input         b_men,
  input         b_wen,
  input         b_ren,
  input  [8:0]  b_addr,
  input  [31:0] b_din,
  output [31:0] b_dout
);

  // ENABLES HELD LOW IN TEST MODE
  wire a_men_gated;
  wire a_wen_gated;
  wire a_ren_gated;
  wire b_men_gated;
  wire b_wen_gated;
  wire b_ren_gated;

  assign a_men_gated = a_men & ~test_mode;
  assign a_wen_gated = a_wen & ~test_mode;
  assign a_ren_gated = a_ren & ~test_mode;
  assign b_men_gated = b_men & ~test_mode;
  assign b_wen_gated = b_wen & ~test_mode;
  assign b_ren_gated = b_ren & ~test_mode;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_gated),
    .A_WEN       (a_wen_gated),
    .A_REN       (a_ren_gated),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men_gated),
    .B_WEN       (b_wen_gated),
    .B_REN       (b_ren_gated),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
