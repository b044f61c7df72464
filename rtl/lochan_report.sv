// Report queue of four messages, its word serializer and the report stream output register.
module lochan_report (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         clock_enable,
  output logic         enable_next,

  input  logic         cfg_msg_valid,
  input  logic [63:0]  cfg_msg_word,
  output logic         cfg_msg_ready,

  input  logic         ph_fail_valid,
  input  logic         ph_fail_static,
  input  logic [15:0]  ph_fail_expiry,
  input  logic [108:0] ph_fail_key,
  output logic         ph_fail_ready,

  input  logic         offer_fail_valid,
  input  logic [44:0]  offer_fail_okey,
  input  logic [31:0]  offer_fail_addr,
  input  logic [15:0]  offer_fail_port,
  output logic         offer_fail_ready,

  input  logic         time_event_valid,
  input  logic         time_event_lost,
  input  logic [63:0]  time_event_word,
  output logic         time_event_ready,

  output logic         evt_time_step,
  output logic         evt_time_lost,
  output logic         evt_report_drop,

  output logic         report_tvalid,
  input  logic         report_tready,
  output logic [63:0]  report_tdata,
  output logic         report_tlast
);

  localparam int DEPTH = 4;

  // ARBITRATION
  // One message is taken per cycle, a configuration answer first. An answer is never dropped.
  // It waits in the configuration unit while the queue is full, and the unit then holds the
  // tap. Event messages that find the queue full are dropped and counted.
  logic grant_config;
  logic grant_time;
  logic grant_pinhole;
  logic grant_offer;
  logic message_in;
  logic take;
  logic full;

  // PINHOLE FAILURE INPUT REGISTER
  // The pinhole controller raises its failure request combinationally on the far side of the
  // die, so the request is held here for one cycle before it meets the arbiter and the queue.
  logic         pinhole_held_q;
  logic         pinhole_static_q;
  logic [15:0]  pinhole_expiry_q;
  logic [108:0] pinhole_key_q;
  logic         pinhole_capture;

  assign ph_fail_ready   = !pinhole_held_q && clock_enable;
  assign pinhole_capture = ph_fail_valid && ph_fail_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pinhole_held_q <= 1'b0;
    end else if (pinhole_capture) begin
      pinhole_held_q <= 1'b1;
    end else if (grant_pinhole && clock_enable) begin
      pinhole_held_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pinhole_capture) begin
      pinhole_static_q <= ph_fail_static;
      pinhole_expiry_q <= ph_fail_expiry;
      pinhole_key_q    <= ph_fail_key;
    end
  end

  // OFFER FAILURE INPUT REGISTER
  // The offer controller sits across the die as well, and its request is held here alike.
  logic         offer_held_q;
  logic [44:0]  offer_okey_q;
  logic [31:0]  offer_addr_q;
  logic [15:0]  offer_port_q;
  logic         offer_capture;

  assign offer_fail_ready = !offer_held_q && clock_enable;
  assign offer_capture    = offer_fail_valid && offer_fail_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      offer_held_q <= 1'b0;
    end else if (offer_capture) begin
      offer_held_q <= 1'b1;
    end else if (grant_offer && clock_enable) begin
      offer_held_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (offer_capture) begin
      offer_okey_q <= offer_fail_okey;
      offer_addr_q <= offer_fail_addr;
      offer_port_q <= offer_fail_port;
    end
  end

  assign grant_config  = cfg_msg_valid && !full;
  assign grant_time    = !grant_config && time_event_valid;
  assign grant_pinhole = !grant_config && !time_event_valid && pinhole_held_q;
  assign grant_offer   = !grant_config && !time_event_valid && !pinhole_held_q && offer_held_q;
  assign message_in    = grant_config || time_event_valid || pinhole_held_q || offer_held_q;
  assign take          = message_in && clock_enable;

  assign cfg_msg_ready    = !full;
  assign time_event_ready = grant_time && clock_enable;

  // QUEUE ENTRY
  // Bit 127 marks a pinhole failure and bit 126 an offer failure. Any other message is one
  // finished word in the low half.
  logic [127:0] incoming;

  always_comb begin
    if (grant_config)
      incoming = {64'd0, cfg_msg_word};
    else if (grant_time)
      incoming = {64'd0, time_event_word};
    else if (grant_pinhole)
      incoming = {2'b10, pinhole_static_q, pinhole_expiry_q, pinhole_key_q};
    else
      incoming = {2'b01, 33'd0, offer_okey_q, offer_addr_q, offer_port_q};
  end

  // MESSAGE QUEUE
  // The message being sent sits in a head register and up to three wait behind it, four in
  // all. The head register keeps the wide place select out of the serializer's path.
  localparam int WAITING = DEPTH - 1;

  logic [WAITING-1:0][127:0] entry_q;
  logic [3:0]                write_pointer_q;
  logic [WAITING-1:0]        read_select_q;   // one-hot read pointer
  logic [127:0]              oldest;
  logic [3:0]                waiting_q;
  logic                      head_valid_q;
  logic [127:0]              head_q;
  logic [1:0]                word_index_q;
  logic                      push;
  logic                      head_done;
  logic                      head_free;
  logic                      to_head;
  logic                      to_place;
  logic                      place_pop;

  function automatic logic [3:0] next_place(input logic [3:0] place);
    return (place == 4'(WAITING - 1)) ? 4'd0 : place + 4'd1;
  endfunction

  assign full      = waiting_q == 4'(WAITING);
  assign push      = take && !full;
  assign head_free = !head_valid_q || head_done;
  assign place_pop = head_free && waiting_q != 4'd0;
  assign to_head   = push && head_free && waiting_q == 4'd0;
  assign to_place  = push && !to_head;

  assign evt_time_step   = time_event_ready && !time_event_lost;
  assign evt_time_lost   = time_event_ready && time_event_lost;
  assign evt_report_drop = take && full;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_select_q   <= WAITING'(1);
      waiting_q       <= 4'd0;
      head_valid_q    <= 1'b0;
    end else begin
      if (to_place)
        write_pointer_q <= next_place(write_pointer_q);
      if (place_pop)
        read_select_q <= {read_select_q[WAITING-2:0], read_select_q[WAITING-1]};
      waiting_q <= waiting_q + {3'd0, to_place} - {3'd0, place_pop};
      if (head_free)
        head_valid_q <= place_pop || to_head;

      a_queue_bound: assert (!(to_place && !place_pop && full) && (waiting_q == 4'd0 || head_valid_q))
        else $error("report queue overflow");
      a_answer_kept: assert (!(clock_enable && cfg_msg_valid && cfg_msg_ready) || push)
        else $error("configuration answer dropped");
    end
  end

  // The read pointer is one-hot, so that each of its bits drives only one place of the wide
  // select into the head register.
  always_comb begin
    oldest = '0;
    for (int place = 0; place < WAITING; place++) begin
      oldest = oldest | (entry_q[place] & {128{read_select_q[place]}});
    end
  end

  // The free place at the write pointer, and a free head, take the incoming message in every
  // cycle, so that their load enables do not wait for the grant. Only the pointer and the
  // valid flag follow the grant.
  always_ff @(posedge gclk) begin
    if (!full) begin
      entry_q[write_pointer_q] <= incoming;
    end
    if (place_pop) begin
      head_q <= oldest;
    end else if (head_free) begin
      head_q <= incoming;
    end
  end

  // WORD SERIALIZER
  logic [1:0]  head_last_index;
  logic [63:0] head_word;

  always_comb begin
    if (head_q[127]) begin
      head_last_index = 2'd2;
      case (word_index_q)
        2'd0:    head_word = {lochan_pkg::MSG_PH_FAIL, 7'd0, head_q[125], 32'd0, head_q[124:109]};
        2'd1:    head_word = {19'd0, head_q[108:64]};
        default: head_word = head_q[63:0];
      endcase
    end else if (head_q[126]) begin
      head_last_index = 2'd1;
      if (word_index_q == 2'd0)
        head_word = {lochan_pkg::MSG_OFFER_FAIL, 11'd0, head_q[92:48]};
      else
        head_word = {16'd0, head_q[47:0]};
    end else begin
      head_last_index = 2'd0;
      head_word       = head_q[63:0];
    end
  end

  // SKID WORDS
  // The output register tells this stage one cycle late that it took a word, through
  // word_taken_q, and in that cycle it is shown the other skid word. Two words keep the
  // stream at one word per cycle.
  logic [1:0]       skid_valid_q;
  logic [1:0][63:0] skid_data_q;
  logic [1:0]       skid_last_q;
  logic             skid_read_q;
  logic             skid_write_q;
  logic             skid_load;
  logic             word_taken_q;
  logic             presented_index;
  logic             presented_valid;
  logic [63:0]      presented_data;
  logic             presented_last;

  assign skid_load = head_valid_q && (!(&skid_valid_q) || word_taken_q);
  assign head_done = skid_load && word_index_q == head_last_index;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= 2'd0;
      skid_valid_q <= 2'b00;
      skid_read_q  <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      if (word_taken_q) begin
        skid_valid_q[skid_read_q] <= 1'b0;
        skid_read_q               <= !skid_read_q;
      end
      if (skid_load) begin
        skid_valid_q[skid_write_q] <= 1'b1;
        skid_write_q               <= !skid_write_q;
        word_index_q               <= head_done ? 2'd0 : word_index_q + 2'd1;
      end

      a_skid_order: assert (!word_taken_q || skid_valid_q[skid_read_q])
        else $error("report word taken from an empty skid place");
    end
  end

  always_ff @(posedge gclk) begin
    if (skid_load) begin
      skid_data_q[skid_write_q] <= head_word;
      skid_last_q[skid_write_q] <= head_done;
    end
  end

  assign presented_index = skid_read_q ^ word_taken_q;
  assign presented_valid = skid_valid_q[presented_index];
  assign presented_data  = skid_data_q[presented_index];
  assign presented_last  = skid_last_q[presented_index];

  // OUTPUT REGISTER
  // report_tready drives only the load enable of this stage.
  logic        report_tvalid_q;
  logic [63:0] report_tdata_q;
  logic        report_tlast_q;
  logic        load;
  logic [1:0]  leave_index_q;   // word number at the port, for the order check
  logic [1:0]  leave_last_q;

  assign load = report_tready || !report_tvalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_tvalid_q <= 1'b0;
      report_tdata_q  <= 64'd0;
      report_tlast_q  <= 1'b0;
      word_taken_q    <= 1'b0;
    end else if (load) begin
      report_tvalid_q <= presented_valid;
      report_tdata_q  <= presented_data;
      report_tlast_q  <= presented_valid && presented_last;
      word_taken_q    <= presented_valid;
    end else begin
      word_taken_q <= 1'b0;
    end
  end

  assign report_tvalid = report_tvalid_q;
  assign report_tdata  = report_tdata_q;
  assign report_tlast  = report_tlast_q;

  // ORDER CHECK
  // Each message must leave whole: a known type on its first word and the last flag exactly
  // on the word that its type calls for.
  logic [1:0] type_last_index;

  always_comb begin
    case (report_tdata_q[63:56])
      lochan_pkg::MSG_PH_FAIL:    type_last_index = 2'd2;
      lochan_pkg::MSG_OFFER_FAIL: type_last_index = 2'd1;
      default:                    type_last_index = 2'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_index_q <= 2'd0;
      leave_last_q  <= 2'd0;
    end else begin
      if (report_tvalid_q && report_tready) begin
        if (report_tlast_q) begin
          leave_index_q <= 2'd0;
        end else begin
          leave_index_q <= leave_index_q + 2'd1;
        end
        if (leave_index_q == 2'd0) begin
          leave_last_q <= type_last_index;
        end
      end

      a_word_clocked: assert (!word_taken_q || clock_enable)
        else $error("report word taken while the stats clock is off");
      a_first_word: assert (!(report_tvalid_q && leave_index_q == 2'd0)
                            || (report_tdata_q[63:56] >= lochan_pkg::MSG_COUNTER
                                && report_tdata_q[63:56] <= lochan_pkg::MSG_TIME_LOST
                                && report_tlast_q == (type_last_index == 2'd0)))
        else $error("report message starts with a bad word");
      a_word_order: assert (!(report_tvalid_q && leave_index_q != 2'd0)
                            || report_tlast_q == (leave_index_q == leave_last_q))
        else $error("report words out of order");
    end
  end

  // STATS CLOCK ENABLE
  assign enable_next = cfg_msg_valid || message_in || ph_fail_valid || offer_fail_valid || head_valid_q || (|skid_valid_q);

endmodule
