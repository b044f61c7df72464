// Four-state check that no control output of Lochan-FW is unknown after reset.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int  RESET_CYCLES   = 10;    // two clk_tb periods
  localparam int  SETTLE_CYCLES  = 2;     // reset acts before the first check
  localparam int  RUN_CYCLES     = 700;   // past the 512-cycle table clear
  localparam int  SHOWN          = 10;
  localparam real CORE_HALF      = 4.0;   // clk_core at 125 MHz
  localparam real TB_HALF        = 20.0;  // clk_tb at 25 MHz

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_tb   = 1'b0;

  always #(CORE_HALF) clk_core = !clk_core;

  // The time-base clock starts at an odd phase so that its edges never meet the core clock's.
  initial begin
    #13.37;
    forever #(TB_HALF) clk_tb = !clk_tb;
  end

  // INPUTS
  // Every input holds a defined value from time 0, and both ready inputs are high.
  logic         rst_core_n    = 1'b0;
  logic         rst_tb_n      = 1'b0;
  logic         tap_tvalid    = 1'b0;
  logic [127:0] tap_tdata     = '0;
  logic [15:0]  tap_tkeep     = '0;
  logic         tap_tlast     = 1'b0;
  logic [15:0]  tap_tuser     = '0;
  logic         verdict_ready = 1'b1;
  logic         report_tready = 1'b1;
  logic [15:0]  tb_seconds    = '0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;

  wire          tap_tready;
  wire          verdict_valid;
  wire          verdict_permit;
  wire  [2:0]   verdict_reason;
  wire          report_tvalid;
  wire  [63:0]  report_tdata;
  wire          report_tlast;
  wire  [7:0]   scan_out;

  lochan_fw dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .tap_tvalid     (tap_tvalid),
    .tap_tready     (tap_tready),
    .tap_tdata      (tap_tdata),
    .tap_tkeep      (tap_tkeep),
    .tap_tlast      (tap_tlast),
    .tap_tuser      (tap_tuser),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_permit (verdict_permit),
    .verdict_reason (verdict_reason),
    .report_tvalid  (report_tvalid),
    .report_tready  (report_tready),
    .report_tdata   (report_tdata),
    .report_tlast   (report_tlast),
    .clk_tb         (clk_tb),
    .rst_tb_n       (rst_tb_n),
    .tb_seconds     (tb_seconds),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire [15:0] control = {tap_tready, verdict_valid, verdict_permit, verdict_reason,
                         report_tvalid, report_tlast, scan_out};

  function automatic logic [15:0] unknown_bits(input logic [15:0] value);
    logic [15:0] bits;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      bits[bit_index] = $isunknown(value[bit_index]);
    return bits;
  endfunction

  function automatic string output_names(input logic [15:0] bits);
    string names;
    names = "";
    if (bits[15])
      names = {names, " tap_tready"};
    if (bits[14])
      names = {names, " verdict_valid"};
    if (bits[13])
      names = {names, " verdict_permit"};
    if (|bits[12:10])
      names = {names, " verdict_reason"};
    if (bits[9])
      names = {names, " report_tvalid"};
    if (bits[8])
      names = {names, " report_tlast"};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (bits[bit_index])
        names = {names, $sformatf(" scan_out[%0d]", bit_index)};
    return names;
  endfunction

  // RUN
  // Outputs are sampled at every falling edge of clk_core, from the third cycle of reset on.
  logic [15:0] unknown_now;
  logic [15:0] unknown_ever;
  int          unknown_cycles;
  int          ready_cycle;

  initial begin
    unknown_ever = '0;
    unknown_cycles = 0;
    ready_cycle = -1;
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle == RESET_CYCLES) begin
        rst_core_n = 1'b1;
        rst_tb_n = 1'b1;
      end
      unknown_now = unknown_bits(control);
      if (cycle >= SETTLE_CYCLES && unknown_now != '0) begin
        if (unknown_cycles < SHOWN)
          $display("cycle %0d: unknown%s", cycle, output_names(unknown_now));
        unknown_ever = unknown_ever | unknown_now;
        unknown_cycles++;
      end
      if (ready_cycle < 0 && tap_tready === 1'b1)
        ready_cycle = cycle;
    end

    // RESULT
    if (ready_cycle < 0)
      $display("tap_tready never high");
    else
      $display("tap_tready high %0d cycles after the release", ready_cycle - RESET_CYCLES);
    if (unknown_ever == '0)
      $display("unknown outputs: none");
    else
      $display("unknown outputs:%s", output_names(unknown_ever));
    if (unknown_cycles > 0)
      $display("XCHECK FAIL: a control output was unknown in %0d cycles", unknown_cycles);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
