// Lochan-FW top: SOME/IP-SD pinhole firewall with its regional clock gates.
module lochan_fw #(
  parameter int STASH_DEPTH = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         tap_tvalid,
  output logic         tap_tready,
  input  logic [127:0] tap_tdata,
  input  logic [15:0]  tap_tkeep,
  input  logic         tap_tlast,
  input  logic [15:0]  tap_tuser,

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic         verdict_permit,
  output logic [2:0]   verdict_reason,

  output logic         report_tvalid,
  input  logic         report_tready,
  output logic [63:0]  report_tdata,
  output logic         report_tlast,

  input  logic         clk_tb,
  input  logic         rst_tb_n,
  input  logic [15:0]  tb_seconds,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst_n;
  logic tb_rst_n;

  lochan_reset_sync u_reset_core (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_en     (scan_en),
    .reset_out_n (rst_n)
  );

  lochan_reset_sync u_reset_tb (
    .clk         (clk_tb),
    .reset_in_n  (rst_tb_n),
    .scan_en     (scan_en),
    .reset_out_n (tb_rst_n)
  );

  // SCAN
  // The chains are stitched after synthesis, so the RTL leaves scan_in unread.
  assign scan_out = 8'd0;

  // SLOT COUNTER
  logic [1:0] slot_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      slot_q <= 2'd0;
    else
      slot_q <= slot_q + 2'd1;
  end

  // REGION ENABLE TERMS
  logic parse_term;
  logic lookup_term;
  logic ph_ctrl_term;
  logic read_issued_0;
  logic read_issued_1;
  logic sd_term;
  logic offer_term;
  logic config_term;
  logic report_term;
  logic time_event_valid;
  logic parse_next;
  logic lookup_next;
  logic insert_next;
  logic sd_next;
  logic offer_next;
  logic stats_next;

  // A region that takes pulses from another without a handshake also runs on that region's
  // term, and the stats region counts events from every unit.
  assign parse_next  = parse_term;
  assign lookup_next = lookup_term || parse_term;
  assign insert_next = ph_ctrl_term || read_issued_0 || read_issued_1 || lookup_term;
  assign sd_next     = sd_term || parse_term;
  assign offer_next  = offer_term || sd_term;
  assign stats_next  = parse_term || lookup_term || ph_ctrl_term || sd_term || offer_term
                    || config_term || report_term || time_event_valid;

  // REGIONAL CLOCK GATES
  // Each enable flop sits beside its gate and opens it one cycle after the term is raised.
  logic en_parse_q;
  logic en_lookup_q;
  logic en_insert_q;
  logic en_sd_q;
  logic en_offer_q;
  logic en_stats_q;
  logic gclk_parse;
  logic gclk_lookup;
  logic gclk_insert;
  logic gclk_sd;
  logic gclk_offer;
  logic gclk_stats;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      en_parse_q  <= 1'b1;
      en_lookup_q <= 1'b1;
      en_insert_q <= 1'b1;
      en_sd_q     <= 1'b1;
      en_offer_q  <= 1'b1;
      en_stats_q  <= 1'b1;
    end else begin
      en_parse_q  <= parse_next;
      en_lookup_q <= lookup_next;
      en_insert_q <= insert_next;
      en_sd_q     <= sd_next;
      en_offer_q  <= offer_next;
      en_stats_q  <= stats_next;
    end
  end

  lochan_clock_gate u_gate_parse (
    .clk     (clk_core),
    .enable  (en_parse_q),
    .scan_en (scan_en),
    .gclk    (gclk_parse)
  );

  lochan_clock_gate u_gate_lookup (
    .clk     (clk_core),
    .enable  (en_lookup_q),
    .scan_en (scan_en),
    .gclk    (gclk_lookup)
  );

  lochan_clock_gate u_gate_insert (
    .clk     (clk_core),
    .enable  (en_insert_q),
    .scan_en (scan_en),
    .gclk    (gclk_insert)
  );

  lochan_clock_gate u_gate_sd (
    .clk     (clk_core),
    .enable  (en_sd_q),
    .scan_en (scan_en),
    .gclk    (gclk_sd)
  );

  lochan_clock_gate u_gate_offer (
    .clk     (clk_core),
    .enable  (en_offer_q),
    .scan_en (scan_en),
    .gclk    (gclk_offer)
  );

  lochan_clock_gate u_gate_stats (
    .clk     (clk_core),
    .enable  (en_stats_q),
    .scan_en (scan_en),
    .gclk    (gclk_stats)
  );

  // LEVELS BETWEEN UNITS
  logic [15:0] now;
  logic        default_permit;
  logic [15:0] ttl_clamp;
  logic [31:0] prescaler_divisor;
  logic        verdict_space;
  logic        ph_table_ready;
  logic        offer_table_ready;
  logic        config_space;

  // HEADER PARSER
  logic         desc_valid;
  logic         desc_lookup;
  logic [108:0] desc_key;
  logic [2:0]   desc_reason;
  logic         desc_permit;
  logic         desc_default_permit;
  logic         sd_beat_valid;
  logic         sd_beat_first;
  logic         sd_beat_last;
  logic [127:0] sd_beat_data;
  logic [4:0]   sd_beat_bytes;
  logic [11:0]  sd_vlan;
  logic         sd_tagged;
  logic         cfg_valid;
  logic         cfg_short;
  logic [159:0] cfg_bytes;

  lochan_parser u_parser (
    .clk                 (clk_core),
    .gclk                (gclk_parse),
    .rst_n               (rst_n),
    .clock_enable        (en_parse_q),
    .enable_next         (parse_term),
    .tap_tvalid          (tap_tvalid),
    .tap_tready          (tap_tready),
    .tap_tdata           (tap_tdata),
    .tap_tkeep           (tap_tkeep),
    .tap_tlast           (tap_tlast),
    .tap_tuser           (tap_tuser),
    .verdict_space       (verdict_space),
    .ph_table_ready      (ph_table_ready),
    .offer_table_ready   (offer_table_ready),
    .config_space        (config_space),
    .default_permit      (default_permit),
    .desc_valid          (desc_valid),
    .desc_lookup         (desc_lookup),
    .desc_key            (desc_key),
    .desc_reason         (desc_reason),
    .desc_permit         (desc_permit),
    .desc_default_permit (desc_default_permit),
    .sd_beat_valid       (sd_beat_valid),
    .sd_beat_first       (sd_beat_first),
    .sd_beat_last        (sd_beat_last),
    .sd_beat_data        (sd_beat_data),
    .sd_beat_bytes       (sd_beat_bytes),
    .sd_vlan             (sd_vlan),
    .sd_tagged           (sd_tagged),
    .cfg_valid           (cfg_valid),
    .cfg_short           (cfg_short),
    .cfg_bytes           (cfg_bytes)
  );

  // LOOKUP AND VERDICT
  logic                       lookup_read;
  logic [8:0]                 lookup_addr0;
  logic [8:0]                 lookup_addr1;
  logic [127:0]               row_q_0;
  logic [127:0]               row_q_1;
  logic [108:0]               lookup_key;
  logic [1:0]                 row_key_match;
  logic [STASH_DEPTH-1:0]     stash_key_match;
  logic [STASH_DEPTH-1:0]     stash_live;
  logic [127:0]               inflight_entry;
  logic                       inflight_live;
  logic                       evt_pkt;
  logic                       evt_permit;
  logic                       evt_deny;
  logic                       evt_hit;

  lochan_lookup #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_lookup (
    .clk                 (clk_core),
    .gclk                (gclk_lookup),
    .clock_enable        (en_lookup_q),
    .rst_n               (rst_n),
    .slot                (slot_q),
    .now                 (now),
    .desc_valid          (desc_valid),
    .desc_lookup         (desc_lookup),
    .desc_key            (desc_key),
    .desc_reason         (desc_reason),
    .desc_permit         (desc_permit),
    .desc_default_permit (desc_default_permit),
    .lookup_read         (lookup_read),
    .lookup_addr0        (lookup_addr0),
    .lookup_addr1        (lookup_addr1),
    .lookup_key          (lookup_key),
    .row_q_0             (row_q_0),
    .row_q_1             (row_q_1),
    .row_key_match       (row_key_match),
    .stash_key_match     (stash_key_match),
    .stash_live          (stash_live),
    .inflight_entry      (inflight_entry),
    .inflight_live       (inflight_live),
    .verdict_ready       (verdict_ready),
    .verdict_valid       (verdict_valid),
    .verdict_permit      (verdict_permit),
    .verdict_reason      (verdict_reason),
    .verdict_space       (verdict_space),
    .evt_pkt             (evt_pkt),
    .evt_permit          (evt_permit),
    .evt_deny            (evt_deny),
    .evt_hit             (evt_hit),
    .enable_next         (lookup_term)
  );

  // PINHOLE WAYS
  logic         clear_mode;
  logic         aging_read;
  logic [8:0]   aging_addr;
  logic         ctrl_read_0;
  logic         ctrl_read_1;
  logic         ctrl_write_0;
  logic         ctrl_write_1;
  logic [8:0]   ctrl_addr_0;
  logic [8:0]   ctrl_addr_1;
  logic [127:0] ctrl_wdata_0;
  logic [127:0] ctrl_wdata_1;
  logic         write_strobe_0;
  logic         write_strobe_1;
  logic [8:0]   write_addr_0;
  logic [8:0]   write_addr_1;

  lochan_ph_way u_ph_way0 (
    .clk          (clk_core),
    .gclk         (gclk_insert),
    .slot         (slot_q),
    .clear_mode   (clear_mode),
    .lookup_read  (lookup_read),
    .lookup_addr  (lookup_addr0),
    .ctrl_read    (ctrl_read_0),
    .ctrl_write   (ctrl_write_0),
    .ctrl_addr    (ctrl_addr_0),
    .ctrl_wdata   (ctrl_wdata_0),
    .aging_read   (aging_read),
    .aging_addr   (aging_addr),
    .row_q        (row_q_0),
    .read_issued  (read_issued_0),
    .write_strobe (write_strobe_0),
    .write_addr   (write_addr_0)
  );

  lochan_ph_way u_ph_way1 (
    .clk          (clk_core),
    .gclk         (gclk_insert),
    .slot         (slot_q),
    .clear_mode   (clear_mode),
    .lookup_read  (lookup_read),
    .lookup_addr  (lookup_addr1),
    .ctrl_read    (ctrl_read_1),
    .ctrl_write   (ctrl_write_1),
    .ctrl_addr    (ctrl_addr_1),
    .ctrl_wdata   (ctrl_wdata_1),
    .aging_read   (aging_read),
    .aging_addr   (aging_addr),
    .row_q        (row_q_1),
    .read_issued  (read_issued_1),
    .write_strobe (write_strobe_1),
    .write_addr   (write_addr_1)
  );

  // PINHOLE TABLE CONTROLLER
  logic         learn_valid;
  logic [108:0] learn_key;
  logic [15:0]  learn_expiry;
  logic         learn_ready;
  logic         static_valid;
  logic         static_delete;
  logic [108:0] static_key;
  logic         static_ready;
  logic         ph_fail_valid;
  logic         ph_fail_static;
  logic [15:0]  ph_fail_expiry;
  logic [108:0] ph_fail_key;
  logic         ph_fail_ready;
  logic         evt_ph_insert;
  logic         evt_ph_refresh;
  logic         evt_ph_fail;
  logic         evt_ph_aged;

  lochan_ph_ctrl #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_ph_ctrl (
    .clk            (clk_core),
    .gclk           (gclk_insert),
    .clock_enable   (en_insert_q),
    .rst_n          (rst_n),
    .slot           (slot_q),
    .now            (now),
    .learn_valid    (learn_valid),
    .learn_key      (learn_key),
    .learn_expiry   (learn_expiry),
    .learn_ready    (learn_ready),
    .static_valid   (static_valid),
    .static_delete  (static_delete),
    .static_key     (static_key),
    .static_ready   (static_ready),
    .row_q_0        (row_q_0),
    .row_q_1        (row_q_1),
    .write_strobe_0 (write_strobe_0),
    .write_strobe_1 (write_strobe_1),
    .write_addr_0   (write_addr_0),
    .write_addr_1   (write_addr_1),
    .ctrl_read_0    (ctrl_read_0),
    .ctrl_read_1    (ctrl_read_1),
    .ctrl_write_0   (ctrl_write_0),
    .ctrl_write_1   (ctrl_write_1),
    .ctrl_addr_0    (ctrl_addr_0),
    .ctrl_addr_1    (ctrl_addr_1),
    .ctrl_wdata_0   (ctrl_wdata_0),
    .ctrl_wdata_1   (ctrl_wdata_1),
    .clear_mode     (clear_mode),
    .aging_read     (aging_read),
    .aging_addr     (aging_addr),
    .lookup_key     (lookup_key),
    .row_key_match  (row_key_match),
    .stash_key_match (stash_key_match),
    .stash_live     (stash_live),
    .inflight_entry (inflight_entry),
    .inflight_live  (inflight_live),
    .ph_fail_valid  (ph_fail_valid),
    .ph_fail_static (ph_fail_static),
    .ph_fail_expiry (ph_fail_expiry),
    .ph_fail_key    (ph_fail_key),
    .ph_fail_ready  (ph_fail_ready),
    .evt_ph_insert  (evt_ph_insert),
    .evt_ph_refresh (evt_ph_refresh),
    .evt_ph_fail    (evt_ph_fail),
    .evt_ph_aged    (evt_ph_aged),
    .ph_table_ready (ph_table_ready),
    .enable_next    (ph_ctrl_term)
  );

  // SD ENGINE
  logic         offer_req_valid;
  logic [1:0]   offer_req_op;
  logic [44:0]  offer_req_okey;
  logic [31:0]  offer_req_addr;
  logic [15:0]  offer_req_port;
  logic [7:0]   offer_req_major;
  logic [15:0]  offer_req_expiry;
  logic         offer_req_ready;
  logic         offer_rsp_valid;
  logic         offer_rsp_hit;
  logic [31:0]  offer_rsp_addr;
  logic [15:0]  offer_rsp_port;
  logic [7:0]   offer_rsp_major;
  logic         evt_sd_msg;
  logic         evt_sd_drop;
  logic         evt_sd_malformed;

  lochan_sd_engine u_sd (
    .clk              (clk_core),
    .gclk_sd          (gclk_sd),
    .rst_n            (rst_n),
    .clock_enable     (en_sd_q),
    .sd_beat_valid    (sd_beat_valid),
    .sd_beat_first    (sd_beat_first),
    .sd_beat_last     (sd_beat_last),
    .sd_beat_data     (sd_beat_data),
    .sd_beat_bytes    (sd_beat_bytes),
    .sd_vlan          (sd_vlan),
    .sd_tagged        (sd_tagged),
    .ttl_clamp        (ttl_clamp),
    .now              (now),
    .offer_req_valid  (offer_req_valid),
    .offer_req_op     (offer_req_op),
    .offer_req_okey   (offer_req_okey),
    .offer_req_addr   (offer_req_addr),
    .offer_req_port   (offer_req_port),
    .offer_req_major  (offer_req_major),
    .offer_req_expiry (offer_req_expiry),
    .offer_req_ready  (offer_req_ready),
    .offer_rsp_valid  (offer_rsp_valid),
    .offer_rsp_hit    (offer_rsp_hit),
    .offer_rsp_addr   (offer_rsp_addr),
    .offer_rsp_port   (offer_rsp_port),
    .offer_rsp_major  (offer_rsp_major),
    .learn_valid      (learn_valid),
    .learn_key        (learn_key),
    .learn_expiry     (learn_expiry),
    .learn_ready      (learn_ready),
    .evt_sd_msg       (evt_sd_msg),
    .evt_sd_drop      (evt_sd_drop),
    .evt_sd_malformed (evt_sd_malformed),
    .enable_next      (sd_term)
  );

  // OFFER TABLE
  logic         offer_fail_valid;
  logic [44:0]  offer_fail_okey;
  logic [31:0]  offer_fail_addr;
  logic [15:0]  offer_fail_port;
  logic         offer_fail_ready;
  logic         evt_offer_fail;

  lochan_offer_ctrl u_offer (
    .clk               (clk_core),
    .gclk_offer        (gclk_offer),
    .rst_n             (rst_n),
    .clock_enable      (en_offer_q),
    .now               (now),
    .offer_req_valid   (offer_req_valid),
    .offer_req_op      (offer_req_op),
    .offer_req_okey    (offer_req_okey),
    .offer_req_addr    (offer_req_addr),
    .offer_req_port    (offer_req_port),
    .offer_req_major   (offer_req_major),
    .offer_req_expiry  (offer_req_expiry),
    .offer_req_ready   (offer_req_ready),
    .offer_rsp_valid   (offer_rsp_valid),
    .offer_rsp_hit     (offer_rsp_hit),
    .offer_rsp_addr    (offer_rsp_addr),
    .offer_rsp_port    (offer_rsp_port),
    .offer_rsp_major   (offer_rsp_major),
    .offer_fail_valid  (offer_fail_valid),
    .offer_fail_okey   (offer_fail_okey),
    .offer_fail_addr   (offer_fail_addr),
    .offer_fail_port   (offer_fail_port),
    .offer_fail_ready  (offer_fail_ready),
    .evt_offer_fail    (evt_offer_fail),
    .offer_table_ready (offer_table_ready),
    .enable_next       (offer_term)
  );

  // CONFIGURATION
  logic        counter_clear;
  logic [3:0]  counter_read_index;
  logic [31:0] counter_value;
  logic        cfg_msg_valid;
  logic [63:0] cfg_msg_word;
  logic        cfg_msg_ready;
  logic        evt_config;

  lochan_config u_config (
    .gclk               (gclk_stats),
    .rst_n              (rst_n),
    .clock_enable       (en_stats_q),
    .enable_next        (config_term),
    .cfg_valid          (cfg_valid),
    .cfg_short          (cfg_short),
    .cfg_bytes          (cfg_bytes),
    .desc_valid         (desc_valid),
    .evt_pkt            (evt_pkt),
    .default_permit     (default_permit),
    .ttl_clamp          (ttl_clamp),
    .prescaler_divisor  (prescaler_divisor),
    .static_valid       (static_valid),
    .static_delete      (static_delete),
    .static_key         (static_key),
    .static_ready       (static_ready),
    .config_space       (config_space),
    .counter_read_index (counter_read_index),
    .counter_clear      (counter_clear),
    .counter_value      (counter_value),
    .cfg_msg_valid      (cfg_msg_valid),
    .cfg_msg_word       (cfg_msg_word),
    .cfg_msg_ready      (cfg_msg_ready),
    .evt_config         (evt_config)
  );

  // COUNTERS
  logic evt_time_step;
  logic evt_time_lost;
  logic evt_report_drop;

  lochan_counters u_counters (
    .gclk               (gclk_stats),
    .rst_n              (rst_n),
    .evt_pkt            (evt_pkt),
    .evt_permit         (evt_permit),
    .evt_deny           (evt_deny),
    .evt_hit            (evt_hit),
    .evt_sd_msg         (evt_sd_msg),
    .evt_sd_drop        (evt_sd_drop),
    .evt_sd_malformed   (evt_sd_malformed),
    .evt_ph_insert      (evt_ph_insert),
    .evt_ph_refresh     (evt_ph_refresh),
    .evt_ph_fail        (evt_ph_fail),
    .evt_offer_fail     (evt_offer_fail),
    .evt_ph_aged        (evt_ph_aged),
    .evt_time_step      (evt_time_step),
    .evt_time_lost      (evt_time_lost),
    .evt_config         (evt_config),
    .evt_report_drop    (evt_report_drop),
    .counter_clear      (counter_clear),
    .counter_read_index (counter_read_index),
    .counter_value      (counter_value)
  );

  // REPORT STREAM
  logic        time_event_lost;
  logic [63:0] time_event_word;
  logic        time_event_ready;

  lochan_report u_report (
    .clk              (clk_core),
    .gclk             (gclk_stats),
    .rst_n            (rst_n),
    .clock_enable     (en_stats_q),
    .enable_next      (report_term),
    .cfg_msg_valid    (cfg_msg_valid),
    .cfg_msg_word     (cfg_msg_word),
    .cfg_msg_ready    (cfg_msg_ready),
    .ph_fail_valid    (ph_fail_valid),
    .ph_fail_static   (ph_fail_static),
    .ph_fail_expiry   (ph_fail_expiry),
    .ph_fail_key      (ph_fail_key),
    .ph_fail_ready    (ph_fail_ready),
    .offer_fail_valid (offer_fail_valid),
    .offer_fail_okey  (offer_fail_okey),
    .offer_fail_addr  (offer_fail_addr),
    .offer_fail_port  (offer_fail_port),
    .offer_fail_ready (offer_fail_ready),
    .time_event_valid (time_event_valid),
    .time_event_lost  (time_event_lost),
    .time_event_word  (time_event_word),
    .time_event_ready (time_event_ready),
    .evt_time_step    (evt_time_step),
    .evt_time_lost    (evt_time_lost),
    .evt_report_drop  (evt_report_drop),
    .report_tvalid    (report_tvalid),
    .report_tready    (report_tready),
    .report_tdata     (report_tdata),
    .report_tlast     (report_tlast)
  );

  // TIME BASE
  lochan_timebase u_timebase (
    .clk_tb            (clk_tb),
    .tb_rst_n          (tb_rst_n),
    .tb_seconds        (tb_seconds),
    .clk               (clk_core),
    .rst_n             (rst_n),
    .prescaler_divisor (prescaler_divisor),
    .now               (now),
    .time_event_valid  (time_event_valid),
    .time_event_lost   (time_event_lost),
    .time_event_word   (time_event_word),
    .time_event_ready  (time_event_ready)
  );

endmodule
