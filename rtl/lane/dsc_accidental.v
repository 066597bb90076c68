// Accidental coincidence counters per segment with a snapshot taken at each frame.
module dsc_accidental (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             hit,
  input      [2:0]  hit_segment,
  input             frame_closed,
  input      [2:0]  acc_sel,
  output reg [23:0] acc_count
);

  // LIVE COUNTERS
  // One event adds at most one, so a single incrementer serves all eight counters.
  reg  [191:0] live;
  wire [23:0]  live_selected;
  wire [23:0]  live_incremented;
  integer      segment;

  assign live_selected = live[24 * hit_segment +: 24];
  assign live_incremented = (live_selected == 24'hFFFFFF) ? live_selected : live_selected + 24'd1;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      live <= 192'd0;
    end else if (frame_closed) begin
      live <= 192'd0;
    end else if (hit) begin
      for (segment = 0; segment < 8; segment = segment + 1) begin
        if (hit_segment == segment[2:0]) begin
          live[24 * segment +: 24] <= live_incremented;
        end
      end
    end
  end

  // SNAPSHOTS
  wire         snapshot_clk;
  reg  [191:0] snapshot;

  dsc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (frame_closed),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot <= 192'd0;
    end else begin
      snapshot <= live;
    end
  end

  // READ PORT
  reg [2:0] select;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select <= 3'd0;
      acc_count <= 24'd0;
    end else begin
      select <= acc_sel;
      acc_count <= snapshot[24 * select +: 24];
    end
  end

endmodule
