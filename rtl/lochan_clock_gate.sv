// Regional clock gate around the kit's integrated gating cell.
module lochan_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // SCE forces the gate open in scan shift.
  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
