// SD message walker: header checks, option index, entries and the table requests they make.
module lochan_sd_walker (
  input  logic         gclk_sd,
  input  logic         rst_n,
  input  logic [15:0]  now,
  input  logic [15:0]  ttl_clamp,
  input  logic         message_valid,
  input  logic [11:0]  message_length,
  input  logic [11:0]  message_vlan,
  input  logic         message_tagged,
  output logic         message_done,
  output logic [7:0]   message_rows_q,
  output logic         read_flush_q,
  output logic         read_start_q,
  output logic [11:0]  read_offset_q,
  input  logic         read_done,
  input  logic [95:0]  read_bytes,
  output logic         offer_valid_q,
  output logic [1:0]   offer_op_q,
  output logic [44:0]  offer_okey,
  output logic [31:0]  offer_addr,
  output logic [15:0]  offer_port,
  output logic [7:0]   offer_major,
  output logic [15:0]  offer_expiry,
  input  logic         offer_ready,
  input  logic         offer_rsp_valid,
  input  logic         offer_rsp_hit,
  input  logic [31:0]  offer_rsp_addr,
  input  logic [15:0]  offer_rsp_port,
  input  logic [7:0]   offer_rsp_major,
  output logic         learn_valid_q,
  output logic [108:0] learn_key,
  output logic [15:0]  learn_expiry,
  input  logic         learn_ready,
  output logic         malformed_q,
  output logic         busy
);

  localparam logic [1:0] OFFER_ADD    = 2'd0;
  localparam logic [1:0] OFFER_DELETE = 2'd1;
  localparam logic [1:0] OFFER_LOOKUP = 2'd2;

  localparam logic [31:0] SD_MESSAGE_ID      = 32'hFFFF8100;
  localparam logic [7:0]  ENTRY_OFFER        = 8'h01;
  localparam logic [7:0]  ENTRY_SUBSCRIBE    = 8'h06;
  localparam logic [7:0]  OPTION_IPV4        = 8'h04;
  localparam logic [15:0] OPTION_IPV4_LENGTH = 16'd9;
  localparam logic [7:0]  PROTOCOL_TCP       = 8'h06;
  localparam logic [7:0]  PROTOCOL_UDP       = 8'h11;
  localparam logic [7:0]  MAJOR_ANY          = 8'hFF;
  localparam int          OPTION_SLOTS       = 16;

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_MESSAGE_ID,
    WALK_SD_HEADER,
    WALK_OPTIONS_LENGTH,
    WALK_OPTION_NEXT,
    WALK_OPTION,
    WALK_ENTRY_NEXT,
    WALK_ENTRY,
    WALK_REFERENCE,
    WALK_ENDPOINT,
    WALK_OFFER,
    WALK_RESPONSE,
    WALK_LEARN,
    WALK_DONE
  } walk_state_t;

  walk_state_t state_q;

  // MESSAGE REGISTERS
  logic [11:0] length_q;
  logic [11:0] vlan_q;
  logic        tagged_q;
  logic [11:0] header_offset;             // SOME/IP header, 42 untagged or 46 tagged
  logic [12:0] length_rounded;
  logic [11:0] entries_end_q;
  logic [11:0] options_start_q;
  logic [11:0] option_ptr_q;
  logic [11:0] option_end_q;
  logic [11:0] entry_ptr_q;
  logic [4:0]  option_count_q;            // saturates at 16

  // OPTION INDEX
  logic [10:0] option_offset_q [OPTION_SLOTS];  // an indexed option lies inside the frame
  logic [OPTION_SLOTS-1:0] option_endpoint_q;
  logic [OPTION_SLOTS-1:0] option_tcp_q;

  // ENTRY REGISTERS
  logic        entry_subscribe_q;
  logic [15:0] entry_service_q;
  logic [15:0] entry_instance_q;
  logic [7:0]  entry_major_q;
  logic [15:0] entry_expiry_q;
  logic [3:0]  reference_index_q;
  logic [3:0]  reference_left_q;
  logic [3:0]  second_index_q;
  logic [3:0]  second_left_q;

  // REQUEST REGISTERS
  logic        request_tcp_q;
  logic [31:0] endpoint_addr_q;
  logic [15:0] endpoint_port_q;
  logic [95:0] learn_endpoints_q;

  assign header_offset = tagged_q ? 12'd46 : 12'd42;
  assign length_rounded = {1'b0, message_length} + 13'd15;

  // FIELDS OF THE LAST READ
  logic [7:0] read_byte [12];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      read_byte[i] = read_bytes[8*i +: 8];
    end
  end

  // SOME/IP AND SD HEADER
  logic [31:0] message_id;
  logic [31:0] entries_length;
  logic [11:0] entries_end;
  logic        sd_header_ok;
  logic [31:0] options_length;
  logic [12:0] options_end;
  logic        options_length_ok;

  assign message_id = {read_byte[0], read_byte[1], read_byte[2], read_byte[3]};
  assign entries_length = {read_byte[8], read_byte[9], read_byte[10], read_byte[11]};
  assign entries_end = header_offset + 12'd24 + {1'b0, entries_length[10:0]};
  assign sd_header_ok = read_byte[0] == 8'd1
                        && read_byte[1] == 8'd1
                        && read_byte[2] == 8'h02
                        && entries_length[31:11] == '0
                        && entries_length[3:0] == 4'd0;

  assign options_length = {read_byte[0], read_byte[1], read_byte[2], read_byte[3]};
  assign options_end = {1'b0, options_start_q} + {2'b00, options_length[10:0]};
  assign options_length_ok = options_length[31:11] == '0 && options_end <= {1'b0, length_q};

  // OPTION HEADER
  logic [11:0] option_left;
  logic [15:0] option_length;
  logic [16:0] option_next;
  logic        option_fits;
  logic        option_endpoint;
  logic        option_tcp;

  assign option_left = option_end_q - option_ptr_q;
  assign option_length = {read_byte[0], read_byte[1]};
  assign option_next = {5'd0, option_ptr_q} + 17'd3 + {1'b0, option_length};
  assign option_fits = option_next <= {5'd0, option_end_q};
  assign option_tcp = read_byte[9] == PROTOCOL_TCP;
  assign option_endpoint = read_byte[2] == OPTION_IPV4
                           && option_length == OPTION_IPV4_LENGTH
                           && (option_tcp || read_byte[9] == PROTOCOL_UDP);

  // ENTRY
  logic [3:0]  first_count;
  logic [3:0]  second_count;
  logic [8:0]  first_end;
  logic [8:0]  second_end;
  logic        references_ok;
  logic [23:0] entry_ttl;
  logic        ttl_zero;
  logic [15:0] ttl_clamped;
  logic        entry_offer;
  logic        entry_subscribe;

  assign first_count = read_byte[3][7:4];
  assign second_count = read_byte[3][3:0];
  assign first_end = {1'b0, read_byte[1]} + {5'd0, first_count};
  assign second_end = {1'b0, read_byte[2]} + {5'd0, second_count};
  assign references_ok = (first_count == 4'd0 || first_end <= {4'd0, option_count_q})
                         && (second_count == 4'd0 || second_end <= {4'd0, option_count_q});

  assign entry_ttl = {read_byte[9], read_byte[10], read_byte[11]};
  assign ttl_zero = entry_ttl == 24'd0;
  assign ttl_clamped = (entry_ttl[23:16] != 8'd0 || entry_ttl[15:0] > ttl_clamp) ? ttl_clamp : entry_ttl[15:0];
  assign entry_offer = read_byte[0] == ENTRY_OFFER;
  assign entry_subscribe = read_byte[0] == ENTRY_SUBSCRIBE;

  // SUBSCRIBE RESPONSE
  logic [47:0] client_endpoint;
  logic [47:0] server_endpoint;
  logic        version_match;

  assign client_endpoint = {endpoint_addr_q, endpoint_port_q};
  assign server_endpoint = {offer_rsp_addr, offer_rsp_port};
  assign version_match = entry_major_q == MAJOR_ANY || entry_major_q == offer_rsp_major;

  // WALK
  logic offer_accept;
  logic learn_accept;

  assign offer_accept = offer_valid_q && offer_ready;
  assign learn_accept = learn_valid_q && learn_ready;

  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= WALK_IDLE;
      length_q <= '0;
      message_rows_q <= '0;
      vlan_q <= '0;
      tagged_q <= 1'b0;
      entries_end_q <= '0;
      options_start_q <= '0;
      option_ptr_q <= '0;
      option_end_q <= '0;
      entry_ptr_q <= '0;
      option_count_q <= '0;
      entry_subscribe_q <= 1'b0;
      reference_index_q <= '0;
      reference_left_q <= '0;
      second_index_q <= '0;
      second_left_q <= '0;
      request_tcp_q <= 1'b0;
      read_flush_q <= 1'b0;
      read_start_q <= 1'b0;
      read_offset_q <= '0;
      offer_valid_q <= 1'b0;
      offer_op_q <= OFFER_ADD;
      learn_valid_q <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      read_flush_q <= 1'b0;
      read_start_q <= 1'b0;
      malformed_q <= 1'b0;
      case (state_q)

        // MESSAGE START
        WALK_IDLE: begin
          if (message_valid) begin
            length_q <= message_length;
            message_rows_q <= length_rounded[11:4];
            vlan_q <= message_vlan;
            tagged_q <= message_tagged;
            read_flush_q <= 1'b1;
            read_start_q <= 1'b1;
            read_offset_q <= message_tagged ? 12'd46 : 12'd42;
            state_q <= WALK_MESSAGE_ID;
          end
        end

        WALK_MESSAGE_ID: begin
          if (read_done) begin
            if (message_id == SD_MESSAGE_ID) begin
              read_start_q <= 1'b1;
              read_offset_q <= header_offset + 12'd12;
              state_q <= WALK_SD_HEADER;
            end else begin
              malformed_q <= 1'b1;
              state_q <= WALK_DONE;
            end
          end
        end

        WALK_SD_HEADER: begin
          if (read_done) begin
            if (sd_header_ok) begin
              entries_end_q <= entries_end;
              options_start_q <= entries_end + 12'd4;
              read_start_q <= 1'b1;
              read_offset_q <= entries_end;
              state_q <= WALK_OPTIONS_LENGTH;
            end else begin
              malformed_q <= 1'b1;
              state_q <= WALK_DONE;
            end
          end
        end

        WALK_OPTIONS_LENGTH: begin
          if (read_done) begin
            if (options_length_ok) begin
              option_ptr_q <= options_start_q;
              option_end_q <= options_end[11:0];
              option_count_q <= '0;
              state_q <= WALK_OPTION_NEXT;
            end else begin
              malformed_q <= 1'b1;
              state_q <= WALK_DONE;
            end
          end
        end

        // OPTIONS ARRAY
        WALK_OPTION_NEXT: begin
          if (option_left == 12'd0) begin
            entry_ptr_q <= header_offset + 12'd24;
            state_q <= WALK_ENTRY_NEXT;
          end else if (option_left < 12'd3) begin
            malformed_q <= 1'b1;
            state_q <= WALK_DONE;
          end else begin
            read_start_q <= 1'b1;
            read_offset_q <= option_ptr_q;
            state_q <= WALK_OPTION;
          end
        end

        WALK_OPTION: begin
          if (read_done) begin
            if (option_fits) begin
              option_ptr_q <= option_next[11:0];
              if (!option_count_q[4]) begin
                option_count_q <= option_count_q + 5'd1;
              end
              state_q <= WALK_OPTION_NEXT;
            end else begin
              malformed_q <= 1'b1;
              state_q <= WALK_DONE;
            end
          end
        end

        // ENTRIES ARRAY
        WALK_ENTRY_NEXT: begin
          if (entry_ptr_q == entries_end_q) begin
            state_q <= WALK_DONE;
          end else begin
            read_start_q <= 1'b1;
            read_offset_q <= entry_ptr_q;
            state_q <= WALK_ENTRY;
          end
        end

        WALK_ENTRY: begin
          if (read_done) begin
            entry_ptr_q <= entry_ptr_q + 12'd16;
            entry_subscribe_q <= entry_subscribe;
            reference_index_q <= read_byte[1][3:0];
            reference_left_q <= first_count;
            second_index_q <= read_byte[2][3:0];
            second_left_q <= second_count;
            request_tcp_q <= 1'b0;
            if (!references_ok) begin
              malformed_q <= 1'b1;
              state_q <= WALK_ENTRY_NEXT;
            end else if (entry_offer && ttl_zero) begin
              offer_valid_q <= 1'b1;
              offer_op_q <= OFFER_DELETE;
              state_q <= WALK_OFFER;
            end else if ((entry_offer || entry_subscribe) && !ttl_zero) begin
              state_q <= WALK_REFERENCE;
            end else begin
              state_q <= WALK_ENTRY_NEXT;
            end
          end
        end

        // OPTION RUNS
        WALK_REFERENCE: begin
          if (reference_left_q == 4'd0) begin
            if (second_left_q != 4'd0) begin
              reference_index_q <= second_index_q;
              reference_left_q <= second_left_q;
              second_left_q <= 4'd0;
            end else begin
              state_q <= WALK_ENTRY_NEXT;
            end
          end else begin
            reference_index_q <= reference_index_q + 4'd1;
            reference_left_q <= reference_left_q - 4'd1;
            if (option_endpoint_q[reference_index_q]) begin
              request_tcp_q <= option_tcp_q[reference_index_q];
              read_start_q <= 1'b1;
              read_offset_q <= {1'b0, option_offset_q[reference_index_q]};
              state_q <= WALK_ENDPOINT;
            end
          end
        end

        WALK_ENDPOINT: begin
          if (read_done) begin
            offer_valid_q <= 1'b1;
            offer_op_q <= entry_subscribe_q ? OFFER_LOOKUP : OFFER_ADD;
            state_q <= WALK_OFFER;
          end
        end

        // TABLE REQUESTS
        WALK_OFFER: begin
          if (offer_accept) begin
            if (offer_op_q == OFFER_DELETE && !request_tcp_q) begin
              request_tcp_q <= 1'b1;
            end else begin
              offer_valid_q <= 1'b0;
              if (offer_op_q == OFFER_DELETE) begin
                state_q <= WALK_ENTRY_NEXT;
              end else if (offer_op_q == OFFER_LOOKUP) begin
                state_q <= WALK_RESPONSE;
              end else begin
                state_q <= WALK_REFERENCE;
              end
            end
          end
        end

        WALK_RESPONSE: begin
          if (offer_rsp_valid) begin
            if (offer_rsp_hit && version_match) begin
              learn_valid_q <= 1'b1;
              state_q <= WALK_LEARN;
            end else begin
              state_q <= WALK_REFERENCE;
            end
          end
        end

        WALK_LEARN: begin
          if (learn_accept) begin
            learn_valid_q <= 1'b0;
            state_q <= WALK_REFERENCE;
          end
        end

        WALK_DONE: begin
          state_q <= WALK_IDLE;
        end

        default: begin
          state_q <= WALK_IDLE;
        end
      endcase
    end
  end

  // OPTION INDEX WRITE
  always_ff @(posedge gclk_sd) begin
    if (state_q == WALK_OPTION && read_done && option_fits && !option_count_q[4]) begin
      option_offset_q[option_count_q[3:0]] <= option_ptr_q[10:0];
    end
  end

  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
      option_endpoint_q <= '0;
      option_tcp_q <= '0;
    end else if (state_q == WALK_OPTION && read_done && option_fits && !option_count_q[4]) begin
      option_endpoint_q[option_count_q[3:0]] <= option_endpoint;
      option_tcp_q[option_count_q[3:0]] <= option_tcp;
    end
  end

  // ENTRY FIELDS
  always_ff @(posedge gclk_sd) begin
    if (state_q == WALK_ENTRY && read_done) begin
      entry_service_q <= {read_byte[4], read_byte[5]};
      entry_instance_q <= {read_byte[6], read_byte[7]};
      entry_major_q <= read_byte[8];
      entry_expiry_q <= now + ttl_clamped + 16'd1;
    end
  end

  // ENDPOINT AND LEARN KEY
  always_ff @(posedge gclk_sd) begin
    if (state_q == WALK_ENDPOINT && read_done) begin
      endpoint_addr_q <= {read_byte[4], read_byte[5], read_byte[6], read_byte[7]};
      endpoint_port_q <= {read_byte[10], read_byte[11]};
    end
  end

  always_ff @(posedge gclk_sd) begin
    if (state_q == WALK_RESPONSE && offer_rsp_valid) begin
      if (client_endpoint < server_endpoint) begin
        learn_endpoints_q <= {client_endpoint, server_endpoint};
      end else begin
        learn_endpoints_q <= {server_endpoint, client_endpoint};
      end
    end
  end

  // OUTPUTS
  assign message_done = state_q == WALK_DONE;

  assign offer_okey = {entry_service_q, entry_instance_q, vlan_q, request_tcp_q};
  assign offer_addr = endpoint_addr_q;
  assign offer_port = endpoint_port_q;
  assign offer_major = entry_major_q;
  assign offer_expiry = entry_expiry_q;

  assign learn_key = {vlan_q, request_tcp_q, learn_endpoints_q};
  assign learn_expiry = entry_expiry_q;

  assign busy = state_q != WALK_IDLE
                || message_valid
                || read_flush_q
                || read_start_q
                || offer_valid_q
                || learn_valid_q
                || malformed_q;

  // ASSERTIONS
  logic read_pending;

  assign read_pending = state_q == WALK_MESSAGE_ID
                        || state_q == WALK_SD_HEADER
                        || state_q == WALK_OPTIONS_LENGTH
                        || state_q == WALK_OPTION
                        || state_q == WALK_ENTRY
                        || state_q == WALK_ENDPOINT;

  // Responses come back in request order because one lookup at most is outstanding.
  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(offer_rsp_valid && state_q != WALK_RESPONSE));
      assert (!(read_done && !read_pending));
    end
  end

endmodule
