// Sixteen 32-bit event counters with read and clear.
module lochan_counters (
  input  logic        gclk,
  input  logic        rst_n,

  input  logic        evt_pkt,
  input  logic        evt_permit,
  input  logic        evt_deny,
  input  logic        evt_hit,
  input  logic        evt_sd_msg,
  input  logic        evt_sd_drop,
  input  logic        evt_sd_malformed,
  input  logic        evt_ph_insert,
  input  logic        evt_ph_refresh,
  input  logic        evt_ph_fail,
  input  logic        evt_offer_fail,
  input  logic        evt_ph_aged,
  input  logic        evt_time_step,
  input  logic        evt_time_lost,
  input  logic        evt_config,
  input  logic        evt_report_drop,

  input  logic        counter_clear,
  input  logic [3:0]  counter_read_index,
  output logic [31:0] counter_value
);

  // EVENT VECTOR
  logic [15:0] events;

  assign events[lochan_pkg::CNT_PKT]          = evt_pkt;
  assign events[lochan_pkg::CNT_PERMIT]       = evt_permit;
  assign events[lochan_pkg::CNT_DENY]         = evt_deny;
  assign events[lochan_pkg::CNT_HIT]          = evt_hit;
  assign events[lochan_pkg::CNT_SD_MSG]       = evt_sd_msg;
  assign events[lochan_pkg::CNT_SD_DROP]      = evt_sd_drop;
  assign events[lochan_pkg::CNT_SD_MALFORMED] = evt_sd_malformed;
  assign events[lochan_pkg::CNT_PH_INSERT]    = evt_ph_insert;
  assign events[lochan_pkg::CNT_PH_REFRESH]   = evt_ph_refresh;
  assign events[lochan_pkg::CNT_PH_FAIL]      = evt_ph_fail;
  assign events[lochan_pkg::CNT_OFFER_FAIL]   = evt_offer_fail;
  assign events[lochan_pkg::CNT_PH_AGED]      = evt_ph_aged;
  assign events[lochan_pkg::CNT_TIME_STEP]    = evt_time_step;
  assign events[lochan_pkg::CNT_TIME_LOST]    = evt_time_lost;
  assign events[lochan_pkg::CNT_CONFIG]       = evt_config;
  assign events[lochan_pkg::CNT_REPORT_DROP]  = evt_report_drop;

  // COUNTERS
  // An event at the edge of a clear is counted after the clear, so it is never lost.
  logic [15:0][31:0] count_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (counter_clear)
          count_q[i] <= {31'd0, events[i]};
        else if (events[i])
          count_q[i] <= count_q[i] + 32'd1;
      end
    end
  end

  assign counter_value = count_q[counter_read_index];

endmodule
