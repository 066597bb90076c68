// Dead-time correction, weighting and segment sum of the drained counter words.
module dsc_pixel_path (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              path_active,

  // DRAIN WORDS
  input              word_valid,
  input      [8:0]   word_index,            // strip, segment, bin pair
  input              last_lane,
  input      [3:0]   lane_select,
  input      [127:0] drain_data,

  // DEAD-TIME TABLE PORT A
  output             deadtime_men,
  output             deadtime_ren,
  output     [8:0]   deadtime_address,
  input      [31:0]  deadtime_data,

  // WEIGHT TABLE PORT A
  output             weight_men,
  output             weight_ren,
  output     [8:0]   weight_address,
  input      [31:0]  weight_data,

  // PORT A READS OF THE NEXT EDGE
  output             deadtime_read_next,
  output     [8:0]   deadtime_address_next,
  output             weight_read_next,
  output     [8:0]   weight_address_next,

  // PIXEL WORDS
  output             pixel_valid,
  output     [63:0]  pixel_data,
  output             pixel_last
);

  // VALID FLAGS
  reg input_valid;
  reg total_valid;
  reg lookup_valid;
  reg table_valid;
  reg slope_valid;
  reg factor_valid;
  reg second_pending;
  reg product_valid;
  reg scaled_valid;
  reg weighted_valid;
  reg value_valid;
  reg strip_done;
  reg frame_done;
  reg pixel_valid_q;
  reg pixel_last_q;

  // CLOCK GATE
  wire pipeline_busy;
  wire path_enable;
  wire path_clock;

  assign pipeline_busy = input_valid | total_valid | lookup_valid | table_valid | slope_valid | factor_valid | second_pending | product_valid | scaled_valid | weighted_valid | value_valid | strip_done;
  assign path_enable = path_active | pipeline_busy;

  dsc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (path_enable),
    .test_enable (scan_en),
    .gated_clk   (path_clock)
  );

  // INPUT REGISTER
  wire [31:0] selected_word;
  reg  [31:0] input_word;
  reg  [8:0]  input_index;
  reg         input_last_lane;

  assign selected_word = ({32{lane_select[0]}} & drain_data[31:0]) | ({32{lane_select[1]}} & drain_data[63:32]) | ({32{lane_select[2]}} & drain_data[95:64]) | ({32{lane_select[3]}} & drain_data[127:96]);

  always @(posedge path_clock) begin
    input_word <= selected_word;
    input_index <= word_index;
    input_last_lane <= last_lane;
  end

  // FIRST WORD OF A SEGMENT
  // Bin pair 0 waits here for bin pair 1, since the dead-time index needs the
  // segment total.
  reg [31:0] pair_counts;
  reg [16:0] pair_sum;

  always @(posedge path_clock) begin
    if (input_valid & ~input_index[0]) begin
      pair_counts <= input_word;
      pair_sum <= {1'b0, input_word[15:0]} + {1'b0, input_word[31:16]};
    end
  end

  // SEGMENT TOTAL AND DEAD-TIME ADDRESS
  wire        segment_ready;
  wire [17:0] segment_total;
  reg  [63:0] total_counts;
  reg  [11:0] total_fraction;
  reg  [2:0]  total_segment;
  reg  [4:0]  total_strip;
  reg         total_last_lane;
  reg  [8:0]  deadtime_address_q;         // no reset

  assign segment_ready = input_valid & input_index[0];
  assign segment_total = {1'b0, pair_sum} + {2'b0, input_word[15:0]} + {2'b0, input_word[31:16]};

  always @(posedge path_clock) begin
    total_counts <= {input_word, pair_counts};
    total_fraction <= segment_total[11:0];
    total_segment <= input_index[3:1];
    total_strip <= input_index[8:4];
    total_last_lane <= input_last_lane;
    deadtime_address_q <= {input_index[3:1], segment_total[17:12]};
  end

  // TABLE READ
  reg [63:0] lookup_counts;
  reg [11:0] lookup_fraction;
  reg [2:0]  lookup_segment;
  reg [4:0]  lookup_strip;
  reg        lookup_last_lane;

  always @(posedge path_clock) begin
    lookup_counts <= total_counts;
    lookup_fraction <= total_fraction;
    lookup_segment <= total_segment;
    lookup_strip <= total_strip;
    lookup_last_lane <= total_last_lane;
  end

  // TABLE WORD REGISTER
  reg [63:0] table_counts;
  reg [11:0] table_fraction;
  reg [2:0]  table_segment;
  reg [4:0]  table_strip;
  reg        table_last_lane;
  reg [15:0] table_factor;
  reg [15:0] table_slope;

  always @(posedge path_clock) begin
    table_counts <= lookup_counts;
    table_fraction <= lookup_fraction;
    table_segment <= lookup_segment;
    table_strip <= lookup_strip;
    table_last_lane <= lookup_last_lane;
    table_factor <= deadtime_data[15:0];
    table_slope <= deadtime_data[31:16];
  end

  // SLOPE PRODUCT
  // The slope times the 12-bit fraction is split by fraction halves over two
  // stages.
  reg [63:0] slope_counts;
  reg [2:0]  slope_segment;
  reg [4:0]  slope_strip;
  reg        slope_last_lane;
  reg [15:0] slope_factor;
  reg [21:0] slope_high;
  reg [21:0] slope_low;

  always @(posedge path_clock) begin
    slope_counts <= table_counts;
    slope_segment <= table_segment;
    slope_strip <= table_strip;
    slope_last_lane <= table_last_lane;
    slope_factor <= table_factor;
    slope_high <= table_slope * table_fraction[11:6];
    slope_low <= table_slope * table_fraction[5:0];
  end

  // INTERPOLATED FACTOR
  // f = F + (S * frac >> 12), exact: F sits above the 12 dropped bits.
  wire [28:0] factor_sum;
  wire [16:0] factor_next;
  wire [11:0] unused_factor_fraction;
  reg  [31:0] factor_counts;              // bin pair 1
  reg  [2:0]  factor_segment;
  reg  [4:0]  factor_strip;
  reg         factor_last_lane;
  reg  [16:0] factor;

  assign factor_sum = {1'b0, slope_factor, 12'd0} + {1'b0, slope_high, 6'd0} + {7'd0, slope_low};
  assign {factor_next, unused_factor_fraction} = factor_sum;

  // Held for both words of the segment, which use it in turn.
  always @(posedge path_clock) begin
    if (slope_valid) begin
      factor_counts <= slope_counts[63:32];
      factor_segment <= slope_segment;
      factor_strip <= slope_strip;
      factor_last_lane <= slope_last_lane;
      factor <= factor_next;
    end
  end

  // COUNT OPERANDS AND WEIGHT ADDRESS
  // Bin pair 0 is loaded with the factor and bin pair 1 one edge later, so
  // each count multiplier serves one bin of every word and starts from a
  // register. The weight reads follow the same order.
  wire [8:0] weight_address_select;
  reg  [15:0] count_a;
  reg  [15:0] count_b;
  reg  [8:0]  weight_address_q;           // no reset

  assign weight_address_select = slope_valid ? {slope_strip, slope_segment, 1'b0} : {factor_strip, factor_segment, 1'b1};

  always @(posedge path_clock) begin
    count_a <= slope_valid ? slope_counts[15:0] : factor_counts[15:0];
    count_b <= slope_valid ? slope_counts[31:16] : factor_counts[31:16];
    weight_address_q <= weight_address_select;
  end

  // COUNT PRODUCT
  // n * f in three slices of the factor (bits 16:12, 11:6, 5:0), summed in
  // the next stage.
  reg  [20:0] product_a_high;
  reg  [21:0] product_a_middle;
  reg  [21:0] product_a_low;
  reg  [20:0] product_b_high;
  reg  [21:0] product_b_middle;
  reg  [21:0] product_b_low;
  reg         product_first;
  reg         product_strip_end;
  reg         product_frame_end;

  always @(posedge path_clock) begin
    product_a_high <= count_a * factor[16:12];
    product_a_middle <= count_a * factor[11:6];
    product_a_low <= count_a * factor[5:0];
    product_b_high <= count_b * factor[16:12];
    product_b_middle <= count_b * factor[11:6];
    product_b_low <= count_b * factor[5:0];
    product_first <= (factor_segment == 3'd0);
    product_strip_end <= second_pending & (factor_segment == 3'd7);
    product_frame_end <= second_pending & (factor_segment == 3'd7) & (factor_strip == 5'd31) & factor_last_lane;
  end

  // SCALED COUNT
  // c = n * f >> 14
  wire [32:0] scaled_a_sum;
  wire [32:0] scaled_b_sum;
  wire [18:0] scaled_a_next;
  wire [18:0] scaled_b_next;
  wire [13:0] unused_scaled_a_fraction;
  wire [13:0] unused_scaled_b_fraction;
  reg  [18:0] scaled_a;
  reg  [18:0] scaled_b;
  reg         scaled_first;
  reg         scaled_strip_end;
  reg         scaled_frame_end;
  reg  [31:0] weight_word;

  assign scaled_a_sum = {product_a_high, 12'd0} + {5'd0, product_a_middle, 6'd0} + {11'd0, product_a_low};
  assign scaled_b_sum = {product_b_high, 12'd0} + {5'd0, product_b_middle, 6'd0} + {11'd0, product_b_low};
  assign {scaled_a_next, unused_scaled_a_fraction} = scaled_a_sum;
  assign {scaled_b_next, unused_scaled_b_fraction} = scaled_b_sum;

  always @(posedge path_clock) begin
    scaled_a <= scaled_a_next;
    scaled_b <= scaled_b_next;
    scaled_first <= product_first;
    scaled_strip_end <= product_strip_end;
    scaled_frame_end <= product_frame_end;
    weight_word <= weight_data;
  end

  // WEIGHT PRODUCT
  // c * W in three slices of the weight (bits 15:11, 10:5, 4:0).
  wire [15:0] weight_a;
  wire [15:0] weight_b;
  reg  [23:0] weighted_a_high;
  reg  [24:0] weighted_a_middle;
  reg  [23:0] weighted_a_low;
  reg  [23:0] weighted_b_high;
  reg  [24:0] weighted_b_middle;
  reg  [23:0] weighted_b_low;
  reg         weighted_first;
  reg         weighted_strip_end;
  reg         weighted_frame_end;

  assign weight_a = weight_word[15:0];
  assign weight_b = weight_word[31:16];

  always @(posedge path_clock) begin
    weighted_a_high <= scaled_a * weight_a[15:11];
    weighted_a_middle <= scaled_a * weight_a[10:5];
    weighted_a_low <= scaled_a * weight_a[4:0];
    weighted_b_high <= scaled_b * weight_b[15:11];
    weighted_b_middle <= scaled_b * weight_b[10:5];
    weighted_b_low <= scaled_b * weight_b[4:0];
    weighted_first <= scaled_first;
    weighted_strip_end <= scaled_strip_end;
    weighted_frame_end <= scaled_frame_end;
  end

  // WEIGHTED VALUE
  // v = c * W >> 14
  wire [34:0] value_a_sum;
  wire [34:0] value_b_sum;
  wire [20:0] value_a_next;
  wire [20:0] value_b_next;
  wire [13:0] unused_value_a_fraction;
  wire [13:0] unused_value_b_fraction;
  reg  [20:0] value_a;
  reg  [20:0] value_b;
  reg         value_first;
  reg         value_strip_end;
  reg         value_frame_end;

  assign value_a_sum = {weighted_a_high, 11'd0} + {5'd0, weighted_a_middle, 5'd0} + {11'd0, weighted_a_low};
  assign value_b_sum = {weighted_b_high, 11'd0} + {5'd0, weighted_b_middle, 5'd0} + {11'd0, weighted_b_low};
  assign {value_a_next, unused_value_a_fraction} = value_a_sum;
  assign {value_b_next, unused_value_b_fraction} = value_b_sum;

  always @(posedge path_clock) begin
    value_a <= value_a_next;
    value_b <= value_b_next;
    value_first <= weighted_first;
    value_strip_end <= weighted_strip_end;
    value_frame_end <= weighted_frame_end;
  end

  // SEGMENT SUM
  // Words alternate between bin pairs, so the sums for the word in hand are
  // always in the older register and the two registers swap on every word.
  // Eight values of at most 21 bits fit 24 bits, so a sum never wraps.
  wire [23:0] base_a;
  wire [23:0] base_b;
  reg  [47:0] sum_newer;                  // bin b, bin a of the last word
  reg  [47:0] sum_older;

  assign base_a = value_first ? 24'd0 : sum_older[23:0];
  assign base_b = value_first ? 24'd0 : sum_older[47:24];

  always @(posedge path_clock) begin
    if (value_valid) begin
      sum_newer <= {base_b + {3'd0, value_b}, base_a + {3'd0, value_a}};
      sum_older <= sum_newer;
    end
  end

  // PIXEL WORD
  // At a strip end the older sums hold bins 0 and 1, the newer bins 2 and 3.
  wire [15:0] pixel0;
  wire [15:0] pixel1;
  wire [15:0] pixel2;
  wire [15:0] pixel3;
  reg  [63:0] pixel_data_q;

  assign pixel0 = (|sum_older[23:16]) ? 16'hFFFF : sum_older[15:0];
  assign pixel1 = (|sum_older[47:40]) ? 16'hFFFF : sum_older[39:24];
  assign pixel2 = (|sum_newer[23:16]) ? 16'hFFFF : sum_newer[15:0];
  assign pixel3 = (|sum_newer[47:40]) ? 16'hFFFF : sum_newer[39:24];

  always @(posedge path_clock) begin
    if (strip_done) begin
      pixel_data_q <= {pixel3, pixel2, pixel1, pixel0};
    end
  end

  // VALID PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      total_valid <= 1'b0;
      lookup_valid <= 1'b0;
      table_valid <= 1'b0;
      slope_valid <= 1'b0;
      factor_valid <= 1'b0;
      second_pending <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      weighted_valid <= 1'b0;
      value_valid <= 1'b0;
      strip_done <= 1'b0;
      frame_done <= 1'b0;
      pixel_valid_q <= 1'b0;
      pixel_last_q <= 1'b0;
    end else begin
      input_valid <= word_valid;
      total_valid <= segment_ready;
      lookup_valid <= total_valid;
      table_valid <= lookup_valid;
      slope_valid <= table_valid;
      factor_valid <= slope_valid;
      second_pending <= factor_valid;
      product_valid <= factor_valid | second_pending;
      scaled_valid <= product_valid;
      weighted_valid <= scaled_valid;
      value_valid <= weighted_valid;
      strip_done <= value_valid & value_strip_end;
      frame_done <= value_valid & value_frame_end;
      pixel_valid_q <= strip_done;
      pixel_last_q <= frame_done;
    end
  end

  // TABLE READ ENABLES
  // Read enables reset synchronously from a registered reset, so a reset
  // never moves them inside the macro's setup and hold window.
  reg reset_q;
  reg deadtime_ren_q;
  reg weight_ren_q;

  always @(posedge clk) begin
    reset_q <= rst_n;
  end

  always @(posedge clk) begin
    if (~reset_q) begin
      deadtime_ren_q <= 1'b0;
      weight_ren_q <= 1'b0;
    end else begin
      deadtime_ren_q <= segment_ready;
      weight_ren_q <= slope_valid | factor_valid;
    end
  end

  // OUTPUTS
  assign deadtime_men = deadtime_ren_q;
  assign deadtime_ren = deadtime_ren_q;
  assign deadtime_address = deadtime_address_q;
  assign weight_men = weight_ren_q;
  assign weight_ren = weight_ren_q;
  assign weight_address = weight_address_q;
  assign deadtime_read_next = segment_ready;
  assign deadtime_address_next = {input_index[3:1], segment_total[17:12]};
  assign weight_read_next = slope_valid | factor_valid;
  assign weight_address_next = weight_address_select;
  assign pixel_valid = pixel_valid_q;
  assign pixel_data = pixel_data_q;
  assign pixel_last = pixel_last_q;

endmodule
