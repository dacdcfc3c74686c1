// -----------------------------------------------------------------------------
// sve_sram_2p512x32.sv  Two-port 512 x 32 SRAM macro wrapper
// -----------------------------------------------------------------------------

module sve_sram_2p512x32 (
  input  logic        clk,

  input  logic        a_en,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_bmask,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_bmask,
  output logic [31:0] b_rdata
);

  // The kit requires both DLY pins tied high. BIST is not used.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en & a_write),
    .A_REN       (a_en & ~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_BM        (a_bmask),
    .A_DOUT      (a_rdata),
    .A_DLY       (1'b1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en & b_write),
    .B_REN       (b_en & ~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_BM        (b_bmask),
    .B_DOUT      (b_rdata),
    .B_DLY       (1'b1),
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
