// Scan shift flush of every chain in a Lochan-FW gate-level netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int    CHAINS      = 8;
  localparam int    PREFIX_BITS = 32;     // 0011 repeated, then pseudo-random bits
  localparam int    WINDOW_BITS = 256;    // bits checked at every scan_out
  localparam int    SHOWN       = 8;      // mismatches printed per chain
  localparam real   HALF_PERIOD = 20.0;   // clk_scan at 25 MHz

  // TESTER SIDE
  logic              clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               tap_tready;
  wire               verdict_valid;
  wire               verdict_permit;
  wire  [2:0]        verdict_reason;
  wire               report_tvalid;
  wire  [63:0]       report_tdata;
  wire               report_tlast;

  // DESIGN
  // Shift mode: scan_en high, the tester clock on both clock ports and both reset pins
  // released. Functional inputs stay at 0.
  lochan_fw dut (
    .clk_core       (clk_scan),
    .rst_core_n     (1'b1),
    .tap_tvalid     (1'b0),
    .tap_tready     (tap_tready),
    .tap_tdata      (128'd0),
    .tap_tkeep      (16'd0),
    .tap_tlast      (1'b0),
    .tap_tuser      (16'd0),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (1'b0),
    .verdict_permit (verdict_permit),
    .verdict_reason (verdict_reason),
    .report_tvalid  (report_tvalid),
    .report_tready  (1'b0),
    .report_tdata   (report_tdata),
    .report_tlast   (report_tlast),
    .clk_tb         (clk_scan),
    .rst_tb_n       (1'b1),
    .tb_seconds     (16'd0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Bit t of a chain's stream. The 0011 prefix passes every flop of the chain, the reset
  // synchronizers included. The pseudo-random rest makes a chain one flop too short or too long
  // show as a mismatch.
  function automatic logic stream_bit(input int chain, input int t);
    logic [31:0] mix;
    if (t < PREFIX_BITS)
      return t % 4 >= 2;
    mix = t * 32'h9E37_79B1 + chain * 32'h85EB_CA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'hC2B2_AE3D;
    mix = mix ^ (mix >> 13);
    return mix[7];
  endfunction

  // CHAIN LENGTHS
  int    chain_length [CHAINS];
  int    mismatches   [CHAINS];
  int    checked      [CHAINS];
  int    longest;
  int    length;
  string key;
  string verdict;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $sformat(key, "length%0d=%%d", chain);
      if (!$value$plusargs(key, length) || length < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      chain_length[chain] = length;
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // FLUSH
    // Cycle t samples scan_out just before rising edge t and then presents bit t. A chain of
    // length L shows bit t - L from edge L on. Anything else, X and Z included, is a mismatch.
    for (int t = 0; t < longest + WINDOW_BITS; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= chain_length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== stream_bit(chain, t - chain_length[chain])) begin
            if (mismatches[chain] < SHOWN)
              $display("chain %0d cycle %0d: scan_out %b, expected bit %0d = %b", chain, t,
                       scan_out[chain], t - chain_length[chain], stream_bit(chain, t - chain_length[chain]));
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, t);
      end
      #(HALF_PERIOD) clk_scan = 1'b1;
      #(HALF_PERIOD) clk_scan = 1'b0;
    end

    // RESULT
    verdict = "SCAN PASS";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d checked %0d bits, %0d mismatches", chain, chain_length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0)
        verdict = "SCAN FAIL";
    end
    $display("%s", verdict);
    $finish;
  end

endmodule
