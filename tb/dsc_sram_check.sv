// Port rule of the two-port SRAM macro: no read meets a write of the same word at one edge.
`timescale 1ns/1ps

module dsc_sram_check (
  input       A_CLK,
  input       A_MEN,
  input       A_WEN,
  input       A_REN,
  input [8:0] A_ADDR,
  input       A_BIST_EN,
  input       B_CLK,
  input       B_MEN,
  input       B_WEN,
  input       B_REN,
  input [8:0] B_ADDR,
  input       B_BIST_EN
);

  // PORT OPERATIONS
  // As the kit's model decodes them: a port with WEN high writes, whatever REN is.
  wire a_write = A_MEN & A_WEN & ~A_BIST_EN;
  wire a_read = A_MEN & A_REN & ~A_WEN & ~A_BIST_EN;
  wire b_write = B_MEN & B_WEN & ~B_BIST_EN;
  wire b_read = B_MEN & B_REN & ~B_WEN & ~B_BIST_EN;

  // ARMING
  // Enables are unknown or arbitrary until the design's reset has cleared them, so the check starts
  // after two edges in a row with both ports disabled.
  logic [1:0] idle_edges = 2'd0;
  wire armed = idle_edges == 2'd2;

  always @(posedge A_CLK)
    if (!armed)
      idle_edges <= (A_MEN === 1'b0 && B_MEN === 1'b0) ? idle_edges + 2'd1 : 2'd0;

  // Only a definite collision counts.
  wire a_reads_b_write = (armed & a_read & b_write & (A_ADDR == B_ADDR)) === 1'b1;
  wire b_reads_a_write = (armed & b_read & a_write & (A_ADDR == B_ADDR)) === 1'b1;

  // READ MEETS WRITE
  a_read_meets_write: assert property (@(posedge A_CLK) !a_reads_b_write)
    else $error("port A reads word %0d at the edge where port B writes it", A_ADDR);

  b_read_meets_write: assert property (@(posedge B_CLK) !b_reads_a_write)
    else $error("port B reads word %0d at the edge where port A writes it", B_ADDR);

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist dsc_sram_check u_read_write_check (
  .A_CLK     (A_CLK),
  .A_MEN     (A_MEN),
  .A_WEN     (A_WEN),
  .A_REN     (A_REN),
  .A_ADDR    (A_ADDR),
  .A_BIST_EN (A_BIST_EN),
  .B_CLK     (B_CLK),
  .B_MEN     (B_MEN),
  .B_WEN     (B_WEN),
  .B_REN     (B_REN),
  .B_ADDR    (B_ADDR),
  .B_BIST_EN (B_BIST_EN)
);

// PORT B RECORD
// Every macro enrols its instance path and records its port B accesses while the bench watches, so
// that the bench can check the table accesses' holds at the macro's pins as well as at the bus.
package dsc_table_port;
  typedef struct {
    int macro;
    realtime at;
    bit write;
    logic [8:0] address;
  } port_access_t;

  string paths [$];                                // by macro number
  bit watching = 1'b0;
  int watched [int];                               // macro number to table, 0 dead-time, 1 weight
  port_access_t accesses [$];

  function automatic int enrol(string path);
    paths.push_back(path);
    return paths.size() - 1;
  endfunction
endpackage

module dsc_table_port_monitor (
  input       B_CLK,
  input       B_MEN,
  input       B_WEN,
  input       B_REN,
  input [8:0] B_ADDR,
  input       B_BIST_EN
);

  int macro;

  initial macro = dsc_table_port::enrol($sformatf("%m"));

  always @(posedge B_CLK)
    if (dsc_table_port::watching && dsc_table_port::watched.exists(macro) && B_MEN === 1'b1 &&
        B_BIST_EN === 1'b0 && (B_WEN === 1'b1 || B_REN === 1'b1))
      dsc_table_port::accesses.push_back('{macro, $realtime, B_WEN === 1'b1, B_ADDR});

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist dsc_table_port_monitor u_table_port_monitor (
  .B_CLK     (B_CLK),
  .B_MEN     (B_MEN),
  .B_WEN     (B_WEN),
  .B_REN     (B_REN),
  .B_ADDR    (B_ADDR),
  .B_BIST_EN (B_BIST_EN)
);
