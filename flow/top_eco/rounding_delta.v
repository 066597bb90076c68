// Logic that the rounding change of release 1.2 adds to release 1.0's pixel path.
module dsc_rounding_delta (
  // COUNT PRODUCT LOW SLICES
  input  [21:11] product_a_low_old,      // release 1.0's next state
  input  [21:11] product_b_low_old,
  output [21:11] product_a_low_new,
  output [21:11] product_b_low_new,

  // QUARTERS OF THE SCALED COUNTS
  input  [13:6]  product_a_low,
  input  [7:0]   product_a_middle,
  input  [1:0]   product_a_high,
  input  [13:6]  product_b_low,
  input  [7:0]   product_b_middle,
  input  [1:0]   product_b_high,
  output [1:0]   quarters_a_next,
  output [1:0]   quarters_b_next,

  // WEIGHT PRODUCT LOW SLICES
  input  [23:5]  weighted_a_low_old,     // release 1.0's next state
  input  [23:5]  weighted_b_low_old,
  input  [4:0]   scaled_a,
  input  [4:0]   scaled_b,
  input  [1:0]   quarters_a,
  input  [1:0]   quarters_b,
  input  [15:0]  weight_a,
  input  [15:0]  weight_b,
  output [23:5]  weighted_a_low_new,
  output [23:5]  weighted_b_low_new
);

  // COUNT HALF 2^11
  assign product_a_low_new = product_a_low_old + 11'd1;
  assign product_b_low_new = product_b_low_old + 11'd1;

  // BITS 13:12 OF THE SCALED SUMS
  // Bits 5:0 of a sum come from the low slice alone, so the window from bit 6
  // holds every carry into the quarters.
  wire [7:0] window_a;
  wire [7:0] window_b;

  assign window_a = product_a_low + product_a_middle + {product_a_high, 6'd0};
  assign window_b = product_b_low + product_b_middle + {product_b_high, 6'd0};
  assign quarters_a_next = window_a[7:6];
  assign quarters_b_next = window_b[7:6];

  // QUARTERS' SHARE AND WEIGHT HALF 2^13
  // Release 1.0 keeps no bit of the low slice below bit 5, so the carry out of
  // bits 4:0 comes from q * W[4:0] rebuilt from the low bits of both operands.
  wire [17:0] share_a;
  wire [17:0] share_b;
  wire [9:0]  low_product_a;
  wire [9:0]  low_product_b;
  wire [16:0] addend_a;
  wire [16:0] addend_b;
  wire [5:0]  low_sum_a;
  wire [5:0]  low_sum_b;

  assign share_a = quarters_a * weight_a;
  assign share_b = quarters_b * weight_b;
  assign addend_a = {1'b0, share_a[17:2]} + 17'd8192;
  assign addend_b = {1'b0, share_b[17:2]} + 17'd8192;
  assign low_product_a = scaled_a * weight_a[4:0];
  assign low_product_b = scaled_b * weight_b[4:0];
  assign low_sum_a = {1'b0, low_product_a[4:0]} + {1'b0, addend_a[4:0]};
  assign low_sum_b = {1'b0, low_product_b[4:0]} + {1'b0, addend_b[4:0]};
  assign weighted_a_low_new = weighted_a_low_old + addend_a[16:5] + low_sum_a[5];
  assign weighted_b_low_new = weighted_b_low_old + addend_b[16:5] + low_sum_b[5];

endmodule
