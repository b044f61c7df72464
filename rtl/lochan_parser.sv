// Header parser with the tap input registers, frame classes, SD beat delay line and configuration fields.
module lochan_parser (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         clock_enable,
  output logic         enable_next,

  input  logic         tap_tvalid,
  output logic         tap_tready,
  input  logic [127:0] tap_tdata,
  input  logic [15:0]  tap_tkeep,
  input  logic         tap_tlast,
  input  logic [15:0]  tap_tuser,

  input  logic         verdict_space,
  input  logic         ph_table_ready,
  input  logic         offer_table_ready,
  input  logic         config_space,
  input  logic         default_permit,

  output logic         desc_valid,
  output logic         desc_lookup,
  output logic [108:0] desc_key,
  output logic [2:0]   desc_reason,
  output logic         desc_permit,
  output logic         desc_default_permit,

  output logic         sd_beat_valid,
  output logic         sd_beat_first,
  output logic         sd_beat_last,
  output logic [127:0] sd_beat_data,
  output logic [4:0]   sd_beat_bytes,
  output logic [11:0]  sd_vlan,
  output logic         sd_tagged,

  output logic         cfg_valid,
  output logic         cfg_short,
  output logic [159:0] cfg_bytes
);

  localparam logic [15:0] ETHERTYPE_VLAN   = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4   = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP    = 16'h0806;
  localparam logic [15:0] ETHERTYPE_CONFIG = 16'h88B5;
  localparam logic [3:0]  CPU_PORT         = 4'd10;
  localparam logic [7:0]  PROTOCOL_TCP     = 8'd6;
  localparam logic [7:0]  PROTOCOL_UDP     = 8'd17;
  localparam logic [7:0]  IPV4_PLAIN       = 8'h45;

  function automatic logic [7:0] byte_at(input logic [127:0] beat, input int index);
    return beat[8*index +: 8];
  endfunction

  function automatic logic [4:0] count_bytes(input logic [15:0] keep);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, keep[i]};
    end
    return total;
  endfunction

  // TAP INPUT REGISTER
  // The tap inputs arrive 3.2 ns into the cycle, so each one lands in a flop with nothing in front.
  logic         stage1_valid_q;
  logic         stage1_ready_q;   // tap_tready in the cycle the beat was offered
  logic [127:0] stage1_data_q;
  logic [15:0]  stage1_keep_q;
  logic         stage1_last_q;
  logic [15:0]  stage1_user_q;
  logic [1:0]   stage1_index_q;   // beat number in its frame, saturating at 3
  logic         tap_ready_q;
  logic         stage1_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_ready_q <= 1'b0;
      tap_ready_q    <= 1'b0;
    end else begin
      stage1_valid_q <= tap_tvalid;
      stage1_ready_q <= tap_ready_q;
      tap_ready_q    <= verdict_space && ph_table_ready && offer_table_ready && config_space;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data_q <= tap_tdata;
    stage1_keep_q <= tap_tkeep;
    stage1_last_q <= tap_tlast;
    stage1_user_q <= tap_tuser;
  end

  assign stage1_beat = stage1_valid_q && stage1_ready_q;
  assign tap_tready  = tap_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_index_q <= 2'd0;
    end else if (stage1_beat) begin
      if (stage1_last_q)
        stage1_index_q <= 2'd0;
      else if (stage1_index_q != 2'd3)
        stage1_index_q <= stage1_index_q + 2'd1;
    end
  end

  // SECOND INPUT REGISTER
  // A first beat is parsed from this stage, one cycle after stage 1, so that the parse clock
  // can be enabled from the stage 1 flops. Later beats are parsed straight from stage 1.
  logic         stage2_valid_q;
  logic         stage2_first_q;
  logic [127:0] stage2_data_q;
  logic [15:0]  stage2_keep_q;
  logic         stage2_last_q;
  logic [15:0]  stage2_user_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_first_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_beat;
      stage2_first_q <= stage1_index_q == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    stage2_data_q <= stage1_data_q;
    stage2_keep_q <= stage1_keep_q;
    stage2_last_q <= stage1_last_q;
    stage2_user_q <= stage1_user_q;
  end

  // PARSE CLOCK ENABLE
  logic [1:0] line_valid_q;

  assign enable_next = stage1_beat || (stage1_index_q != 2'd0) || stage2_valid_q || (|line_valid_q);

  // BEAT SELECTION
  logic        first_beat;
  logic        later_beat;
  logic        decide;
  logic [1:0]  decide_index;
  logic [15:0] decide_keep;

  assign first_beat   = stage2_valid_q && stage2_first_q;
  assign later_beat   = stage1_beat && (stage1_index_q != 2'd0);
  assign decide       = (first_beat && stage2_last_q)
                     || (later_beat && (stage1_index_q == 2'd2 || (stage1_index_q == 2'd1 && stage1_last_q)));
  assign decide_index = later_beat ? stage1_index_q : 2'd0;
  assign decide_keep  = later_beat ? stage1_keep_q : stage2_keep_q;

  // FIELD CAPTURE
  logic [15:0]  ethertype0_q;   // frame bytes 12 and 13
  logic [7:0]   byte14_q;
  logic [7:0]   byte15_q;
  logic [15:0]  user_q;
  logic         tagged_q;
  logic [127:0] beat1_q;
  logic [47:0]  beat2_q;        // beat 2 bytes 0 to 5
  logic [15:0]  stage2_ethertype;

  assign stage2_ethertype = {byte_at(stage2_data_q, 12), byte_at(stage2_data_q, 13)};

  always_ff @(posedge gclk) begin
    if (first_beat) begin
      ethertype0_q <= stage2_ethertype;
      byte14_q     <= byte_at(stage2_data_q, 14);
      byte15_q     <= byte_at(stage2_data_q, 15);
      user_q       <= stage2_user_q;
      tagged_q     <= stage2_ethertype == ETHERTYPE_VLAN;
    end
    if (later_beat && stage1_index_q == 2'd1) begin
      beat1_q <= stage1_data_q;
    end
    if (later_beat && stage1_index_q == 2'd2) begin
      beat2_q <= stage1_data_q[47:0];
    end
  end

  // Beat 0 and beat 1 can be parsed in the same cycle, so a frame that ends early is
  // classified from the live stage registers where the captured copy is not loaded yet.
  logic [15:0]  ethertype0_view;
  logic [15:0]  user_view;
  logic         tagged_view;
  logic [127:0] beat1_view;

  assign ethertype0_view = first_beat ? stage2_ethertype : ethertype0_q;
  assign user_view       = first_beat ? stage2_user_q : user_q;
  assign tagged_view     = ethertype0_view == ETHERTYPE_VLAN;
  assign beat1_view      = (decide_index == 2'd1) ? stage1_data_q : beat1_q;

  // LENGTH CHECKS
  logic        l3_present;
  logic        ports_present;
  logic        config_long;
  logic        opcode_present;
  logic        sequence_present;
  logic [15:0] ethertype;

  assign l3_present       = tagged_view ? (decide_index == 2'd2 || (decide_index == 2'd1 && decide_keep[1]))
                                        : (decide_index != 2'd0 || decide_keep[13]);
  assign ethertype        = tagged_view ? {byte_at(beat1_view, 0), byte_at(beat1_view, 1)} : ethertype0_view;
  assign ports_present    = (decide_index == 2'd2) && (tagged_q ? decide_keep[9] : decide_keep[5]);
  assign config_long      = (decide_index == 2'd2) && (tagged_view ? decide_keep[5] : decide_keep[1]);
  assign opcode_present   = tagged_view ? (decide_index == 2'd2 || (decide_index == 2'd1 && decide_keep[2]))
                                        : (decide_index != 2'd0 || decide_keep[14]);
  assign sequence_present = tagged_view ? (decide_index == 2'd2 || (decide_index == 2'd1 && decide_keep[3]))
                                        : (decide_index != 2'd0 || decide_keep[15]);

  // IPV4 HEADER FIELDS
  // These are read only when beat 2 decides, so they take beats 0 and 1 from the captured copies.
  logic [7:0]  version_ihl;
  logic [15:0] fragment_field;
  logic [7:0]  protocol;
  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic        is_tcp;
  logic        is_udp;
  logic        ipv4_plain;
  logic        is_sd;

  always_comb begin
    if (tagged_q) begin
      version_ihl         = byte_at(beat1_q, 2);
      fragment_field      = {byte_at(beat1_q, 8), byte_at(beat1_q, 9)};
      protocol            = byte_at(beat1_q, 11);
      source_address      = {byte_at(beat1_q, 14), byte_at(beat1_q, 15), byte_at(stage1_data_q, 0), byte_at(stage1_data_q, 1)};
      destination_address = {byte_at(stage1_data_q, 2), byte_at(stage1_data_q, 3), byte_at(stage1_data_q, 4), byte_at(stage1_data_q, 5)};
      source_port         = {byte_at(stage1_data_q, 6), byte_at(stage1_data_q, 7)};
      destination_port    = {byte_at(stage1_data_q, 8), byte_at(stage1_data_q, 9)};
    end else begin
      version_ihl         = byte14_q;
      fragment_field      = {byte_at(beat1_q, 4), byte_at(beat1_q, 5)};
      protocol            = byte_at(beat1_q, 7);
      source_address      = {byte_at(beat1_q, 10), byte_at(beat1_q, 11), byte_at(beat1_q, 12), byte_at(beat1_q, 13)};
      destination_address = {byte_at(beat1_q, 14), byte_at(beat1_q, 15), byte_at(stage1_data_q, 0), byte_at(stage1_data_q, 1)};
      source_port         = {byte_at(stage1_data_q, 2), byte_at(stage1_data_q, 3)};
      destination_port    = {byte_at(stage1_data_q, 4), byte_at(stage1_data_q, 5)};
    end
  end

  assign is_tcp     = protocol == PROTOCOL_TCP;
  assign is_udp     = protocol == PROTOCOL_UDP;
  assign ipv4_plain = version_ihl == IPV4_PLAIN && !fragment_field[13] && fragment_field[12:0] == 13'd0 && (is_tcp || is_udp);
  assign is_sd      = is_udp && destination_port == lochan_pkg::SD_PORT;

  // KEY
  // Both endpoints are registered as they stand, with the result of their compare, and the
  // lower one is put first behind the register. The compare and the wide swap would not fit
  // one cycle together.
  logic [47:0] source_endpoint;
  logic [47:0] destination_endpoint;
  logic        swap;

  assign source_endpoint      = {source_address, source_port};
  assign destination_endpoint = {destination_address, destination_port};
  assign swap                 = source_endpoint > destination_endpoint;

  // CLASS AND REASON
  logic       class_lookup;
  logic [2:0] class_reason;
  logic       class_permit;
  logic       class_sd;
  logic       config_frame;

  always_comb begin
    class_lookup = 1'b0;
    class_sd     = 1'b0;
    if (!l3_present) begin
      class_reason = lochan_pkg::REASON_TRUNCATED;
      class_permit = 1'b0;
    end else if (ethertype == ETHERTYPE_CONFIG) begin
      class_reason = lochan_pkg::REASON_CONFIG;
      class_permit = 1'b0;
    end else if (ethertype == ETHERTYPE_ARP) begin
      class_reason = lochan_pkg::REASON_ARP;
      class_permit = 1'b1;
    end else if (ethertype != ETHERTYPE_IPV4) begin
      class_reason = lochan_pkg::REASON_NO_LOOKUP;
      class_permit = default_permit;
    end else if (!ports_present) begin
      class_reason = lochan_pkg::REASON_TRUNCATED;
      class_permit = 1'b0;
    end else if (!ipv4_plain) begin
      class_reason = lochan_pkg::REASON_NO_LOOKUP;
      class_permit = default_permit;
    end else if (is_sd) begin
      class_reason = lochan_pkg::REASON_SD;
      class_permit = 1'b1;
      class_sd     = 1'b1;
    end else begin
      class_reason = lochan_pkg::REASON_MISS;
      class_permit = default_permit;
      class_lookup = 1'b1;
    end
  end

  assign config_frame = l3_present && ethertype == ETHERTYPE_CONFIG && user_view[15:12] == CPU_PORT;

  // DESCRIPTOR AND CONFIGURATION PULSES
  logic         desc_valid_q;
  logic         desc_lookup_q;
  logic [12:0]  desc_vlan_protocol_q;
  logic [47:0]  desc_source_q;
  logic [47:0]  desc_destination_q;
  logic         desc_swap_q;
  logic [2:0]   desc_reason_q;
  logic         desc_permit_q;
  logic         desc_default_permit_q;
  logic         cfg_valid_q;
  logic         cfg_short_q;
  logic         cfg_opcode_present_q;
  logic         cfg_sequence_present_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid_q           <= 1'b0;
      desc_lookup_q          <= 1'b0;
      desc_reason_q          <= lochan_pkg::REASON_TRUNCATED;
      desc_permit_q          <= 1'b0;
      desc_default_permit_q  <= 1'b0;
      cfg_valid_q            <= 1'b0;
      cfg_short_q            <= 1'b0;
      cfg_opcode_present_q   <= 1'b0;
      cfg_sequence_present_q <= 1'b0;
    end else begin
      desc_valid_q <= decide;
      cfg_valid_q  <= decide && config_frame;
      if (decide) begin
        desc_lookup_q          <= class_lookup;
        desc_reason_q          <= class_reason;
        desc_permit_q          <= class_permit;
        desc_default_permit_q  <= default_permit;
        cfg_short_q            <= !config_long;
        cfg_opcode_present_q   <= opcode_present;
        cfg_sequence_present_q <= sequence_present;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (decide) begin
      desc_vlan_protocol_q <= {user_q[11:0], is_tcp};
      desc_source_q        <= source_endpoint;
      desc_destination_q   <= destination_endpoint;
      desc_swap_q          <= swap;
    end
  end

  assign desc_valid          = desc_valid_q && clock_enable;
  assign desc_lookup         = desc_lookup_q;
  assign desc_key            = desc_swap_q ? {desc_vlan_protocol_q, desc_destination_q, desc_source_q}
                                           : {desc_vlan_protocol_q, desc_source_q, desc_destination_q};
  assign desc_reason         = desc_reason_q;
  assign desc_permit         = desc_permit_q;
  assign desc_default_permit = desc_default_permit_q;

  // The captured beats still hold the configuration frame in the cycle of its pulse, because
  // the next frame can overwrite them only at the edge that ends that cycle.
  logic [159:0] cfg_raw;

  assign cfg_raw   = tagged_q ? {beat2_q, beat1_q[127:16]} : {beat2_q[15:0], beat1_q, byte15_q, byte14_q};
  assign cfg_valid = cfg_valid_q && clock_enable;
  assign cfg_short = cfg_short_q;
  assign cfg_bytes = {cfg_raw[159:16],
                      cfg_raw[15:8] & {8{cfg_sequence_present_q}},
                      cfg_raw[7:0] & {8{cfg_opcode_present_q}}};

  // SD BEAT DELAY LINE
  // Every beat enters from stage 2 and leaves once its frame is classified, SD beats to the SD
  // engine and others dropped. Only the newest frame can be unclassified, and it is classified
  // by the time its beat 2 enters, so two entries never overflow.
  logic [1:0]        line_known_q;
  logic [1:0]        line_sd_q;
  logic [1:0]        line_first_q;
  logic [1:0]        line_last_q;
  logic [1:0]        line_tagged_q;
  logic [1:0][4:0]   line_bytes_q;
  logic [1:0][11:0]  line_vlan_q;
  logic [1:0][127:0] line_data_q;
  logic              frame_known_q;
  logic              frame_sd_q;
  logic [1:0]        marked_known;
  logic [1:0]        marked_sd;
  logic              incoming_known;
  logic              incoming_sd;
  logic              line_pop;
  logic              load_head;
  logic              load_tail;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      marked_known[i] = line_known_q[i] || (decide && line_valid_q[i]);
      marked_sd[i]    = line_known_q[i] ? line_sd_q[i] : class_sd;
    end
  end

  assign incoming_known = decide || (frame_known_q && !stage2_first_q);
  assign incoming_sd    = decide ? class_sd : frame_sd_q;
  assign line_pop       = line_valid_q[0] && line_known_q[0];
  assign load_head      = stage2_valid_q && (line_pop ? !line_valid_q[1] : !line_valid_q[0]);
  assign load_tail      = stage2_valid_q && (line_pop ? line_valid_q[1] : line_valid_q[0]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q  <= 2'b00;
      line_known_q  <= 2'b00;
      line_sd_q     <= 2'b00;
      frame_known_q <= 1'b0;
      frame_sd_q    <= 1'b0;
    end else begin
      if (load_head) begin
        line_valid_q[0] <= 1'b1;
        line_known_q[0] <= incoming_known;
        line_sd_q[0]    <= incoming_sd;
      end else if (line_pop) begin
        line_valid_q[0] <= line_valid_q[1];
        line_known_q[0] <= marked_known[1];
        line_sd_q[0]    <= marked_sd[1];
      end else begin
        line_known_q[0] <= marked_known[0];
        line_sd_q[0]    <= marked_sd[0];
      end

      if (load_tail) begin
        line_valid_q[1] <= 1'b1;
        line_known_q[1] <= incoming_known;
        line_sd_q[1]    <= incoming_sd;
      end else if (line_pop) begin
        line_valid_q[1] <= 1'b0;
      end else begin
        line_known_q[1] <= marked_known[1];
        line_sd_q[1]    <= marked_sd[1];
      end

      if (decide) begin
        frame_known_q <= 1'b1;
        frame_sd_q    <= class_sd;
      end else if (first_beat) begin
        frame_known_q <= 1'b0;
      end

      a_line_room: assert (!(stage2_valid_q && !line_pop && line_valid_q[1]))
        else $error("SD beat delay line overflow");
    end
  end

  always_ff @(posedge gclk) begin
    if (load_head) begin
      line_data_q[0]   <= stage2_data_q;
      line_bytes_q[0]  <= count_bytes(stage2_keep_q);
      line_first_q[0]  <= stage2_first_q;
      line_last_q[0]   <= stage2_last_q;
      line_vlan_q[0]   <= stage2_user_q[11:0];
      line_tagged_q[0] <= stage2_ethertype == ETHERTYPE_VLAN;
    end else if (line_pop) begin
      line_data_q[0]   <= line_data_q[1];
      line_bytes_q[0]  <= line_bytes_q[1];
      line_first_q[0]  <= line_first_q[1];
      line_last_q[0]   <= line_last_q[1];
      line_vlan_q[0]   <= line_vlan_q[1];
      line_tagged_q[0] <= line_tagged_q[1];
    end
    if (load_tail) begin
      line_data_q[1]   <= stage2_data_q;
      line_bytes_q[1]  <= count_bytes(stage2_keep_q);
      line_first_q[1]  <= stage2_first_q;
      line_last_q[1]   <= stage2_last_q;
      line_vlan_q[1]   <= stage2_user_q[11:0];
      line_tagged_q[1] <= stage2_ethertype == ETHERTYPE_VLAN;
    end
  end

  assign sd_beat_valid = line_valid_q[0] && line_known_q[0] && line_sd_q[0] && clock_enable;
  assign sd_beat_first = line_first_q[0];
  assign sd_beat_last  = line_last_q[0];
  assign sd_beat_data  = line_data_q[0];
  assign sd_beat_bytes = line_bytes_q[0];
  assign sd_vlan       = line_vlan_q[0];
  assign sd_tagged     = line_tagged_q[0];

  // GATING CHECK
  // Both terms are held low in reset, so the check needs no reset qualifier.
  always_ff @(posedge clk) begin
    a_parse_clocked: assert (!(first_beat || later_beat) || clock_enable)
      else $error("beat parsed while the parse clock is off");
  end

endmodule
