// One pinhole way with the slot multiplexer in front of its memory.
module lochan_ph_way (
  input  logic         clk,
  input  logic         gclk,
  input  logic [1:0]   slot,
  input  logic         clear_mode,
  input  logic         lookup_read,
  input  logic [8:0]   lookup_addr,
  input  logic         ctrl_read,
  input  logic         ctrl_write,
  input  logic [8:0]   ctrl_addr,
  input  logic [127:0] ctrl_wdata,
  input  logic         aging_read,
  input  logic [8:0]   aging_addr,
  output logic [127:0] row_q,
  output logic         read_issued,
  output logic         write_strobe,
  output logic [8:0]   write_addr
);

  logic       port_read;
  logic       port_write;
  logic [8:0] port_addr;

  // SLOT OWNER
  // Slots 1 and 3 belong to the controller, slot 2 to the aging scan and slot 0 to the lookup.
  always_comb begin
    if (clear_mode || slot[0]) begin
      port_read  = ctrl_read;
      port_write = ctrl_write;
      port_addr  = ctrl_addr;
    end else if (slot[1]) begin
      port_read  = aging_read;
      port_write = 1'b0;
      port_addr  = aging_addr;
    end else begin
      port_read  = lookup_read;
      port_write = 1'b0;
      port_addr  = lookup_addr;
    end
  end

  assign read_issued  = port_read && !port_write;
  assign write_strobe = port_write;
  assign write_addr   = port_addr;

  // MEMORY AND ROW REGISTER
  lochan_sram_512x128 u_sram (
    .clk      (clk),
    .data_clk (gclk),
    .enable   (port_read || port_write),
    .write    (port_write),
    .addr     (port_addr),
    .wdata    (ctrl_wdata),
    .rdata_q  (row_q)
  );

endmodule
