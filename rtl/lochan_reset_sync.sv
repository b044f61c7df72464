// Reset synchronizer with the scan shift bypass.
module lochan_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_en,
  output logic reset_out_n
);

  logic stage1_q;
  logic stage2_q;

  // ASSERT ASYNCHRONOUSLY, RELEASE ON CLK
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In shift mode the internal reset follows the pin, so that a pattern shifted through
  // these two flops never resets the chains.
  assign reset_out_n = scan_en ? reset_in_n : stage2_q;

endmodule
