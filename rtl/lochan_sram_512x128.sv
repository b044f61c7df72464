// One 512-row, 128-bit single-port memory built from two kit macros, with its read-data register.
module lochan_sram_512x128 (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         enable,
  input  logic         write,
  input  logic [8:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata_q
);

  logic [127:0] dout;

  // The bit mask is tied high because every write is a full row, and A_DLY high as the datasheet asks.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_low (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata[63:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (dout[63:0]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_high (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata[127:64]),
    .A_DLY       (1'b1),
    .A_DOUT      (dout[127:64]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTER
  always_ff @(posedge data_clk) begin
    rdata_q <= dout;
  end

endmodule
