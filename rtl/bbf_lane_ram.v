module bbf_lane_ram (
  input         clk,

  input         a_enable,
  input         a_write,
  input  [7:0]  a_address,
  input  [17:0] a_wdata,
  output [17:0] a_rdata,

  input         b_enable,
  input  [7:0]  b_address,
  input  [17:0] b_wdata
);

  // values use bits 17:0, bits 31:18 are written as zero with their mask low
  wire [31:0] mask = {14'd0, 18'h3ffff};

  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] a_dout;
  wire [31:0] b_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (!a_write),
    .A_ADDR      (a_address),
    .A_DIN       ({14'd0, a_wdata}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_address),
    .B_DIN       ({14'd0, b_wdata}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  assign a_rdata = a_dout[17:0];

endmodule
