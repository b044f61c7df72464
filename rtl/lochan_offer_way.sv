// One offer way: slot port multiplexer in front of a 256-row memory.
module lochan_offer_way (
  input  logic         clk,
  input  logic         gclk_offer,
  input  logic [1:0]   slot,
  input  logic         clear_mode,
  input  logic         ctrl_read,
  input  logic         ctrl_write,
  input  logic [7:0]   ctrl_addr,
  input  logic [127:0] ctrl_wdata,
  input  logic         aging_read,
  input  logic [7:0]   aging_addr,
  output logic [127:0] row_q,
  output logic         read_issued,
  output logic         write_strobe,
  output logic [7:0]   write_addr
);

  // SLOT OWNER
  // Slot 2 belongs to the aging scan, every other slot to the controller. The table clear
  // after reset takes every slot.
  logic aging_slot;

  assign aging_slot = slot == 2'd2 && !clear_mode;

  assign read_issued = aging_slot ? aging_read : ctrl_read;
  assign write_strobe = !aging_slot && ctrl_write;
  assign write_addr = ctrl_addr;

  lochan_sram_256x128 u_memory (
    .clk      (clk),
    .data_clk (gclk_offer),
    .enable   (read_issued || write_strobe),
    .write    (write_strobe),
    .addr     (aging_slot ? aging_addr : ctrl_addr),
    .wdata    (ctrl_wdata),
    .rdata_q  (row_q)
  );

endmodule
