// Offer table controller: two cuckoo ways of 256 rows, their aging scan and the table clear.
module lochan_offer_ctrl (
  input  logic         clk,
  input  logic         gclk_offer,
  input  logic         rst_n,
  input  logic         clock_enable,
  input  logic [15:0]  now,
  input  logic         offer_req_valid,
  input  logic [1:0]   offer_req_op,
  input  logic [44:0]  offer_req_okey,
  input  logic [31:0]  offer_req_addr,
  input  logic [15:0]  offer_req_port,
  input  logic [7:0]   offer_req_major,
  input  logic [15:0]  offer_req_expiry,
  output logic         offer_req_ready,
  output logic         offer_rsp_valid,
  output logic         offer_rsp_hit,
  output logic [31:0]  offer_rsp_addr,
  output logic [15:0]  offer_rsp_port,
  output logic [7:0]   offer_rsp_major,
  output logic         offer_fail_valid,
  output logic [44:0]  offer_fail_okey,
  output logic [31:0]  offer_fail_addr,
  output logic [15:0]  offer_fail_port,
  input  logic         offer_fail_ready,
  output logic         evt_offer_fail,
  output logic         offer_table_ready,
  output logic         enable_next
);

  import lochan_pkg::*;

  // LOCAL SLOT COUNTER
  // A copy of the top's slot counter, reset and clocked alike, so that the offer ways' port
  // multiplexers do not hang on a net from the pinhole channel around the offer macros.
  logic [1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  localparam logic [1:0] OFFER_ADD    = 2'd0;
  localparam logic [1:0] OFFER_DELETE = 2'd1;
  localparam logic [1:0] OFFER_LOOKUP = 2'd2;

  // A chain gives up after eight moves of displaced offers. The table is far from full in
  // normal use, so a longer chain would buy nothing.
  localparam logic [2:0] LAST_MOVE = 3'd7;

  // OFFER ROW FIELDS
  localparam int OKEY_LSB  = 0;
  localparam int ADDR_LSB  = 45;
  localparam int PORT_LSB  = 77;
  localparam int MAJOR_LSB = 93;
  localparam logic [127:0] ROW_FIELDS = {2'b00, 1'b1, 16'hFFFF, 8'h00, {101{1'b1}}};

  typedef enum logic [2:0] {
    OFFER_CLEAR,
    OFFER_IDLE,
    OFFER_HOMES,
    OFFER_CHAIN,
    OFFER_FAIL
  } offer_state_t;

  offer_state_t state_q;

  // ACCESS REGISTERS
  // An access waits in these registers until a controller slot and leaves in it.
  logic [1:0]   access_read_q;
  logic [1:0]   access_write_q;
  logic [7:0]   access_addr_q [2];
  logic [127:0] write_data_q;
  logic         clear_mode;
  logic         controller_slot;
  logic         access_pending;

  assign clear_mode = state_q == OFFER_CLEAR;
  assign controller_slot = slot != 2'd2 || clear_mode;
  assign access_pending = access_read_q != 2'b00 || access_write_q != 2'b00;

  // WAYS
  logic [127:0] row_q [2];
  logic [1:0]   read_issued;
  logic [1:0]   write_strobe;
  logic [7:0]   write_addr [2];
  logic         aging_read;
  logic [7:0]   aging_addr;

  for (genvar way = 0; way < 2; way++) begin : g_way
    lochan_offer_way u_way (
      .clk          (clk),
      .gclk_offer   (gclk_offer),
      .slot         (slot),
      .clear_mode   (clear_mode),
      .ctrl_read    (access_read_q[way]),
      .ctrl_write   (access_write_q[way]),
      .ctrl_addr    (access_addr_q[way]),
      .ctrl_wdata   (write_data_q),
      .aging_read   (aging_read),
      .aging_addr   (aging_addr),
      .row_q        (row_q[way]),
      .read_issued  (read_issued[way]),
      .write_strobe (write_strobe[way]),
      .write_addr   (write_addr[way])
    );
  end

  // AGING SCAN
  logic       table_ready_q;
  logic [1:0] clear_valid;
  logic [7:0] clear_row [2];
  logic [1:0] clear_ready;
  logic       clear_next;

  lochan_aging #(
    .ADDR_WIDTH (8)
  ) u_aging (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot           (slot),
    .now            (now),
    .table_ready    (table_ready_q),
    .aging_read     (aging_read),
    .aging_addr     (aging_addr),
    .row_q_0        (row_q[0]),
    .row_q_1        (row_q[1]),
    .write_strobe_0 (write_strobe[0]),
    .write_strobe_1 (write_strobe[1]),
    .write_addr_0   (write_addr[0]),
    .write_addr_1   (write_addr[1]),
    .clear_valid_0  (clear_valid[0]),
    .clear_valid_1  (clear_valid[1]),
    .clear_row_0    (clear_row[0]),
    .clear_row_1    (clear_row[1]),
    .clear_ready_0  (clear_ready[0]),
    .clear_ready_1  (clear_ready[1]),
    .clear_next     (clear_next)
  );

  // PENDING CLEARS
  logic [1:0] pending_valid_q;
  logic [7:0] pending_row_q [2];
  logic [1:0] clear_accept;

  for (genvar way = 0; way < 2; way++) begin : g_pending
    logic written_pending;
    logic written_new;

    assign clear_ready[way] = !pending_valid_q[way] && table_ready_q && clock_enable;
    assign clear_accept[way] = clear_valid[way] && clear_ready[way];
    assign written_pending = write_strobe[way] && write_addr[way] == pending_row_q[way];
    assign written_new = write_strobe[way] && write_addr[way] == clear_row[way];

    // A controller write to the row cancels its clear, because the row may hold a new or
    // moved offer by then. Executing the clear is such a write as well.
    always_ff @(posedge gclk_offer or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid_q[way] <= 1'b0;
        pending_row_q[way] <= '0;
      end else if (clear_accept[way]) begin
        pending_valid_q[way] <= !written_new;
        pending_row_q[way] <= clear_row[way];
      end else if (written_pending) begin
        pending_valid_q[way] <= 1'b0;
      end
    end
  end

  // ENTRY IN HAND
  logic [127:0] hand_q;
  logic [1:0]   op_q;
  logic         target_q;
  logic [2:0]   moves_q;
  logic [127:0] request_row;
  logic [127:0] target_row;
  logic         target_live;
  logic [7:0]   victim_home;
  logic         write_way0;
  logic         write_way1;

  // ROW DECODE
  logic [1:0] row_live_way;
  logic [1:0] row_match;
  logic [1:0] row_found;
  logic [1:0] row_stored;

  for (genvar way = 0; way < 2; way++) begin : g_decode
    assign row_live_way[way] = row_live(row_q[way], now);
    assign row_match[way] = row_q[way][OKEY_LSB +: OKEY_WIDTH] == hand_q[OKEY_LSB +: OKEY_WIDTH];
    assign row_found[way] = row_live_way[way] && row_match[way];
    assign row_stored[way] = row_q[way][VALID_BIT] && row_match[way];
  end

  // ENTRY FROM THE REQUEST
  always_comb begin
    request_row = '0;
    request_row[OKEY_LSB +: OKEY_WIDTH] = offer_req_okey;
    request_row[ADDR_LSB +: 32] = offer_req_addr;
    request_row[PORT_LSB +: 16] = offer_req_port;
    request_row[MAJOR_LSB +: 8] = offer_req_major;
    request_row[EXPIRY_LSB +: 16] = offer_req_expiry;
    request_row[VALID_BIT] = 1'b1;
  end

  assign target_row = target_q ? row_q[1] : row_q[0];
  assign target_live = target_q ? row_live_way[1] : row_live_way[0];
  assign victim_home = offer_hash(target_row[OKEY_LSB +: OKEY_WIDTH], !target_q);

  // Way 0 takes the offer when it holds it or is free and way 1 does not hold it.
  assign write_way0 = row_found[0] || (!row_found[1] && !row_live_way[0]);
  assign write_way1 = !write_way0 && (row_found[1] || !row_live_way[1]);

  // READ PIPELINE
  logic read_stage1_q;
  logic read_stage2_q;
  logic rows_ready;

  assign rows_ready = read_stage2_q;

  always_ff @(posedge gclk_offer or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
    end else begin
      read_stage1_q <= access_read_q != 2'b00 && controller_slot;
      read_stage2_q <= read_stage1_q;
    end
  end

  // CONTROLLER
  logic request_accept;
  logic fail_valid_q;
  logic fail_event_q;
  logic rsp_valid_q;
  logic rsp_hit_q;

  assign offer_req_ready = state_q == OFFER_IDLE && !access_pending && pending_valid_q == 2'b00 && clock_enable;
  assign request_accept = offer_req_valid && offer_req_ready;

  always_ff @(posedge gclk_offer or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= OFFER_CLEAR;
      table_ready_q <= 1'b0;
      access_read_q <= 2'b00;
      access_write_q <= 2'b11;
      access_addr_q[0] <= '0;
      access_addr_q[1] <= '0;
      write_data_q <= '0;
      op_q <= OFFER_ADD;
      target_q <= 1'b0;
      moves_q <= '0;
      rsp_valid_q <= 1'b0;
      rsp_hit_q <= 1'b0;
      fail_valid_q <= 1'b0;
      fail_event_q <= 1'b0;
    end else begin
      rsp_valid_q <= 1'b0;
      fail_event_q <= 1'b0;
      if (controller_slot) begin
        access_read_q <= 2'b00;
        access_write_q <= 2'b00;
      end
      case (state_q)

        // TABLE CLEAR
        OFFER_CLEAR: begin
          access_write_q <= 2'b11;
          access_addr_q[0] <= access_addr_q[0] + 8'd1;
          access_addr_q[1] <= access_addr_q[1] + 8'd1;
          if (access_addr_q[0] == 8'd255) begin
            access_write_q <= 2'b00;
            table_ready_q <= 1'b1;
            state_q <= OFFER_IDLE;
          end
        end

        // CLEARS AND REQUESTS
        OFFER_IDLE: begin
          if (!access_pending && pending_valid_q != 2'b00) begin
            access_write_q <= pending_valid_q;
            access_addr_q[0] <= pending_row_q[0];
            access_addr_q[1] <= pending_row_q[1];
            write_data_q <= '0;
          end else if (request_accept) begin
            op_q <= offer_req_op;
            target_q <= 1'b0;
            moves_q <= '0;
            access_read_q <= 2'b11;
            access_addr_q[0] <= offer_hash(offer_req_okey, 1'b0);
            access_addr_q[1] <= offer_hash(offer_req_okey, 1'b1);
            state_q <= OFFER_HOMES;
          end
        end

        // BOTH HOMES READ
        OFFER_HOMES: begin
          if (rows_ready) begin
            case (op_q)
              OFFER_LOOKUP: begin
                rsp_valid_q <= 1'b1;
                rsp_hit_q <= row_found != 2'b00;
                state_q <= OFFER_IDLE;
              end
              OFFER_DELETE: begin
                access_write_q <= row_stored;
                write_data_q <= '0;
                state_q <= OFFER_IDLE;
              end
              default: begin
                write_data_q <= hand_q;
                if (write_way0) begin
                  access_write_q <= 2'b01;
                  state_q <= OFFER_IDLE;
                end else if (write_way1) begin
                  access_write_q <= 2'b10;
                  state_q <= OFFER_IDLE;
                end else begin
                  access_write_q <= 2'b01;
                  access_read_q <= 2'b10;
                  access_addr_q[1] <= victim_home;
                  target_q <= 1'b1;
                  state_q <= OFFER_CHAIN;
                end
              end
            endcase
          end
        end

        // KICK-OUT CHAIN
        OFFER_CHAIN: begin
          if (rows_ready) begin
            write_data_q <= hand_q;
            access_write_q[target_q] <= 1'b1;
            if (!target_live) begin
              state_q <= OFFER_IDLE;
            end else if (moves_q == LAST_MOVE) begin
              fail_valid_q <= 1'b1;
              fail_event_q <= 1'b1;
              state_q <= OFFER_FAIL;
            end else begin
              access_read_q[!target_q] <= 1'b1;
              access_addr_q[!target_q] <= victim_home;
              target_q <= !target_q;
              moves_q <= moves_q + 3'd1;
            end
          end
        end

        // INSERTION FAILURE REPORT
        OFFER_FAIL: begin
          if (offer_fail_valid && offer_fail_ready) begin
            fail_valid_q <= 1'b0;
            state_q <= OFFER_IDLE;
          end
        end

        default: begin
          state_q <= OFFER_IDLE;
        end
      endcase
    end
  end

  // The hand register holds the request, then each displaced offer, and the found row of
  // a lookup, which the response reads.
  always_ff @(posedge gclk_offer) begin
    if (request_accept) begin
      hand_q <= request_row;
    end else if (state_q == OFFER_HOMES && rows_ready && op_q == OFFER_LOOKUP) begin
      hand_q <= (row_found[0] ? row_q[0] : row_q[1]) & ROW_FIELDS;
    end else if (state_q == OFFER_HOMES && rows_ready && op_q == OFFER_ADD && !write_way0 && !write_way1) begin
      hand_q <= row_q[0] & ROW_FIELDS;
    end else if (state_q == OFFER_CHAIN && rows_ready) begin
      hand_q <= target_row & ROW_FIELDS;
    end
  end

  // OUTPUTS
  assign offer_rsp_valid = rsp_valid_q && clock_enable;
  assign offer_rsp_hit = rsp_hit_q;
  assign offer_rsp_addr = hand_q[ADDR_LSB +: 32];
  assign offer_rsp_port = hand_q[PORT_LSB +: 16];
  assign offer_rsp_major = hand_q[MAJOR_LSB +: 8];

  assign offer_fail_valid = fail_valid_q && clock_enable;
  assign offer_fail_okey = hand_q[OKEY_LSB +: OKEY_WIDTH];
  assign offer_fail_addr = hand_q[ADDR_LSB +: 32];
  assign offer_fail_port = hand_q[PORT_LSB +: 16];
  assign evt_offer_fail = fail_event_q && clock_enable;

  assign offer_table_ready = table_ready_q;

  // Reads also load the row registers one cycle later, aging reads included, and the aging
  // scan announces a clear one cycle before it offers it.
  assign enable_next = state_q != OFFER_IDLE
                       || access_pending
                       || read_stage1_q
                       || read_stage2_q
                       || rsp_valid_q
                       || fail_event_q
                       || pending_valid_q != 2'b00
                       || clear_valid != 2'b00
                       || clear_next
                       || read_issued != 2'b00;

  // ASSERTIONS
  // Each way keeps the row of the last aging read, the different row read before it and
  // whether the controller wrote each since its read, and carries the mark of the offered
  // row with an accepted clear until the clear is written.
  logic [1:0] scan_dirty_q;
  logic [7:0] scan_row_q [2];
  logic [1:0] prior_dirty_q;
  logic [7:0] prior_row_q [2];
  logic [1:0] clear_dirty_q;
  logic [1:0] clear_write_q;

  for (genvar way = 0; way < 2; way++) begin : g_check
    logic scan_read;
    logic offer_dirty;

    assign scan_read = aging_read && slot == 2'd2 && !clear_mode;

    // The scan reads the next row while an offered clear waits, so the offered row is
    // the last row read or the one before it.
    assign offer_dirty = clear_row[way] == scan_row_q[way]
                         ? scan_dirty_q[way]
                         : prior_dirty_q[way] || prior_row_q[way] != clear_row[way];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scan_dirty_q[way] <= 1'b0;
        scan_row_q[way] <= '0;
      end else if (scan_read) begin
        scan_dirty_q[way] <= 1'b0;
        scan_row_q[way] <= aging_addr;
      end else if (write_strobe[way] && write_addr[way] == scan_row_q[way]) begin
        scan_dirty_q[way] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prior_dirty_q[way] <= 1'b0;
        prior_row_q[way] <= '0;
      end else if (scan_read && aging_addr != scan_row_q[way]) begin
        prior_dirty_q[way] <= scan_dirty_q[way];
        prior_row_q[way] <= scan_row_q[way];
      end else if (write_strobe[way] && write_addr[way] == prior_row_q[way]) begin
        prior_dirty_q[way] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_dirty_q[way] <= 1'b0;
        clear_write_q[way] <= 1'b0;
      end else begin
        if (clear_accept[way]) begin
          clear_dirty_q[way] <= offer_dirty;
        end else if (write_strobe[way] && write_addr[way] == pending_row_q[way] && !clear_write_q[way]) begin
          clear_dirty_q[way] <= 1'b1;
        end
        if (state_q == OFFER_IDLE && !access_pending && pending_valid_q[way] && clock_enable) begin
          clear_write_q[way] <= 1'b1;
        end else if (write_strobe[way]) begin
          clear_write_q[way] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else begin
        assert (!(write_strobe[way] && clear_write_q[way] && clear_dirty_q[way]));
      end
    end
  end

  // One request at a time, so lookup responses leave in request order.
  always_ff @(posedge gclk_offer or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(request_accept && (rsp_valid_q || state_q != OFFER_IDLE)));
      assert (!(rsp_valid_q && op_q != OFFER_LOOKUP));
      assert ((access_read_q & access_write_q) == 2'b00);
      assert (!(rows_ready && state_q == OFFER_HOMES && row_found == 2'b11));
    end
  end

endmodule
