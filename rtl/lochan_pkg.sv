// Shared constants and hash functions of Lochan-FW.
package lochan_pkg;

  // VERDICT REASON CODES
  localparam logic [2:0] REASON_HIT       = 3'd0;
  localparam logic [2:0] REASON_MISS      = 3'd1;
  localparam logic [2:0] REASON_SD        = 3'd2;
  localparam logic [2:0] REASON_ARP       = 3'd3;
  localparam logic [2:0] REASON_CONFIG    = 3'd4;
  localparam logic [2:0] REASON_NO_LOOKUP = 3'd5;
  localparam logic [2:0] REASON_TRUNCATED = 3'd6;

  // CONFIGURATION OPCODES
  localparam logic [7:0] OP_SET_POLICY     = 8'h01;
  localparam logic [7:0] OP_SET_CLAMP      = 8'h02;
  localparam logic [7:0] OP_SET_PRESCALER  = 8'h03;
  localparam logic [7:0] OP_ADD_STATIC     = 8'h04;
  localparam logic [7:0] OP_DELETE         = 8'h05;
  localparam logic [7:0] OP_READ_COUNTER   = 8'h06;
  localparam logic [7:0] OP_CLEAR_COUNTERS = 8'h07;

  // REPORT MESSAGE TYPES
  localparam logic [7:0] MSG_COUNTER    = 8'h01;
  localparam logic [7:0] MSG_ACK        = 8'h02;
  localparam logic [7:0] MSG_PH_FAIL    = 8'h03;
  localparam logic [7:0] MSG_OFFER_FAIL = 8'h04;
  localparam logic [7:0] MSG_TIME_STEP  = 8'h05;
  localparam logic [7:0] MSG_TIME_LOST  = 8'h06;

  // COUNTER INDICES
  localparam int CNT_PKT          = 0;
  localparam int CNT_PERMIT       = 1;
  localparam int CNT_DENY         = 2;
  localparam int CNT_HIT          = 3;
  localparam int CNT_SD_MSG       = 4;
  localparam int CNT_SD_DROP      = 5;
  localparam int CNT_SD_MALFORMED = 6;
  localparam int CNT_PH_INSERT    = 7;
  localparam int CNT_PH_REFRESH   = 8;
  localparam int CNT_PH_FAIL      = 9;
  localparam int CNT_OFFER_FAIL   = 10;
  localparam int CNT_PH_AGED      = 11;
  localparam int CNT_TIME_STEP    = 12;
  localparam int CNT_TIME_LOST    = 13;
  localparam int CNT_CONFIG       = 14;
  localparam int CNT_REPORT_DROP  = 15;

  // ROW LAYOUT
  localparam int KEY_WIDTH    = 109;
  localparam int OKEY_WIDTH   = 45;
  localparam int EXPIRY_LSB   = 109;
  localparam int VALID_BIT    = 125;
  localparam int STATIC_BIT   = 126;

  localparam logic [15:0] CLAMP_MAX     = 16'd32766;
  localparam logic [31:0] DIVISOR_RESET = 32'd125000000;
  localparam logic [15:0] SD_PORT       = 16'd30490;
  localparam int          MAX_KICKS     = 16;

  // HASH FUNCTIONS
  function automatic logic [8:0] rotate9(input logic [8:0] chunk, input int amount);
    logic [17:0] doubled;
    doubled = {chunk, chunk} << amount;
    return doubled[17:9];
  endfunction

  function automatic logic [7:0] rotate8(input logic [7:0] chunk, input int amount);
    logic [15:0] doubled;
    doubled = {chunk, chunk} << amount;
    return doubled[15:8];
  endfunction

  function automatic logic [8:0] pinhole_hash(input logic [KEY_WIDTH-1:0] key, input logic way);
    logic [116:0] padded;
    logic [8:0]   result;
    padded = {8'd0, key};
    result = '0;
    for (int i = 0; i < 13; i++) begin
      if (way)
        result = result ^ rotate9(padded[9*i +: 9], i % 9);
      else
        result = result ^ padded[9*i +: 9];
    end
    return result;
  endfunction

  function automatic logic [7:0] offer_hash(input logic [OKEY_WIDTH-1:0] okey, input logic way);
    logic [47:0] padded;
    logic [7:0]  result;
    padded = {3'd0, okey};
    result = '0;
    for (int i = 0; i < 6; i++) begin
      if (way)
        result = result ^ rotate8(padded[8*i +: 8], i % 8);
      else
        result = result ^ padded[8*i +: 8];
    end
    return result;
  endfunction

  // LIVENESS
  function automatic logic row_live(input logic [127:0] row, input logic [15:0] now);
    logic [15:0] remaining;
    remaining = row[EXPIRY_LSB +: 16] - now;
    return row[VALID_BIT] && (row[STATIC_BIT] || (remaining != 16'd0 && !remaining[15]));
  endfunction

endpackage
