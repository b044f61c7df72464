// Controller that makes every write to the pinhole table.
module lochan_ph_ctrl #(
  parameter int STASH_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       clock_enable,
  input  logic                       rst_n,
  input  logic [1:0]                 slot,
  input  logic [15:0]                now,

  input  logic                       learn_valid,
  input  logic [108:0]               learn_key,
  input  logic [15:0]                learn_expiry,
  output logic                       learn_ready,
  input  logic                       static_valid,
  input  logic                       static_delete,
  input  logic [108:0]               static_key,
  output logic                       static_ready,

  input  logic [127:0]               row_q_0,
  input  logic [127:0]               row_q_1,
  input  logic                       write_strobe_0,
  input  logic                       write_strobe_1,
  input  logic [8:0]                 write_addr_0,
  input  logic [8:0]                 write_addr_1,
  output logic                       ctrl_read_0,
  output logic                       ctrl_read_1,
  output logic                       ctrl_write_0,
  output logic                       ctrl_write_1,
  output logic [8:0]                 ctrl_addr_0,
  output logic [8:0]                 ctrl_addr_1,
  output logic [127:0]               ctrl_wdata_0,
  output logic [127:0]               ctrl_wdata_1,
  output logic                       clear_mode,
  output logic                       aging_read,
  output logic [8:0]                 aging_addr,

  input  logic [108:0]               lookup_key,
  output logic [1:0]                 row_key_match,
  output logic [STASH_DEPTH-1:0]     stash_key_match,
  output logic [STASH_DEPTH-1:0]     stash_live,
  output logic [127:0]               inflight_entry,
  output logic                       inflight_live,

  output logic                       ph_fail_valid,
  output logic                       ph_fail_static,
  output logic [15:0]                ph_fail_expiry,
  output logic [108:0]               ph_fail_key,
  input  logic                       ph_fail_ready,

  output logic                       evt_ph_insert,
  output logic                       evt_ph_refresh,
  output logic                       evt_ph_fail,
  output logic                       evt_ph_aged,
  output logic                       ph_table_ready,
  output logic                       enable_next
);

  import lochan_pkg::KEY_WIDTH;
  import lochan_pkg::EXPIRY_LSB;
  import lochan_pkg::VALID_BIT;
  import lochan_pkg::STATIC_BIT;
  import lochan_pkg::MAX_KICKS;
  import lochan_pkg::pinhole_hash;
  import lochan_pkg::row_live;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT_ROW,
    STATE_EVAL,
    STATE_APPLY,
    STATE_STASH
  } state_t;

  typedef enum logic [1:0] {
    KIND_LEARN,
    KIND_STATIC,
    KIND_DELETE,
    KIND_DRAIN
  } kind_t;

  typedef enum logic [1:0] {
    HAND_KEEP,
    HAND_CLEAR,
    HAND_VICTIM,
    HAND_ENTRY
  } hand_action_t;

  typedef enum logic [1:0] {
    DATA_ZERO,
    DATA_ENTRY,
    DATA_HAND
  } data_select_t;

  function automatic logic [127:0] make_row(input logic is_static, input logic [15:0] expiry, input logic [108:0] key);
    return {1'b0, is_static, 1'b1, expiry, key};
  endfunction

  function automatic logic [STASH_DEPTH-1:0] lowest_set(input logic [STASH_DEPTH-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // ENGINE STATE
  state_t                       state_q;
  kind_t                        kind_q;
  logic                         first_q;         // step reads both homes of the entry
  logic [108:0]                 entry_key_q;     // request entry, later the last entry written
  logic [15:0]                  entry_expiry_q;
  logic                         entry_static_q;
  logic [127:0]                 hand_q;          // entry in flight
  logic                         target_way_q;    // way the entry in hand moves to
  logic [8:0]                   target_row_q;
  logic [8:0]                   came_row_q;      // row of the last entry written, in the other way
  logic [4:0]                   moves_q;
  logic [STASH_DEPTH-1:0]       drain_select_q;
  logic [STASH_DEPTH-1:0]       drain_mask_q;
  logic                         stash_from_hand_q;

  // ROWS READ BY THE STEP
  logic [127:0]                 victim_q;
  logic [1:0]                   live_q;
  logic [1:0]                   static_q;
  logic [1:0]                   match_q;
  logic [1:0]                   later_q;
  logic [STASH_DEPTH-1:0]       stash_match_q;
  logic [STASH_DEPTH-1:0]       stash_hit_q;

  // PLAN FOR THE WRITE EDGE
  hand_action_t                 plan_hand_q;
  logic                         plan_entry_from_hand_q;
  logic                         plan_stash_refresh_q;
  logic                         plan_stash_delete_q;
  logic                         plan_drain_remove_q;
  logic                         plan_to_stash_q;
  logic                         plan_next_read_q;
  logic                         plan_insert_q;
  logic                         plan_refresh_q;

  // MEMORY PORT REGISTERS
  logic [1:0]                   port_read_q;
  logic [1:0]                   port_write_q;
  logic [1:0][8:0]              port_addr_q;
  logic [127:0]                 port_wdata_q;

  // PENDING AGING CLEARS
  logic [1:0]                   pending_q;
  logic [1:0][8:0]              pending_row_q;

  // STASH
  logic [STASH_DEPTH-1:0]       stash_valid_q;
  logic [STASH_DEPTH-1:0][127:0] stash_row_q;
  logic [STASH_DEPTH-1:0][127:0] stash_row_next;

  // EVENTS
  logic                         evt_insert_q;
  logic                         evt_refresh_q;
  logic                         evt_fail_q;
  logic [1:0]                   aged_count_q;

  // TABLE CLEAR
  logic                         clear_mode_q;
  logic [9:0]                   clear_count_q;

  // LOCAL SECONDS COUNT
  // "now" arrives from the far end of the block, so it is registered here on the
  // ungated clock before the expiry arithmetic. Every use in this unit sees the same copy.
  logic [15:0]                  now_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      now_q <= 16'd0;
    else
      now_q <= now;
  end

  // AGING SCAN
  logic                         aging_clear_valid_0;
  logic                         aging_clear_valid_1;
  logic [8:0]                   aging_clear_row_0;
  logic [8:0]                   aging_clear_row_1;
  logic [1:0]                   clear_valid;
  logic [1:0][8:0]              clear_row;
  logic [1:0]                   clear_ready;
  logic                         aging_clear_next;

  lochan_aging #(
    .ADDR_WIDTH (9)
  ) u_aging (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot           (slot),
    .now            (now_q),
    .table_ready    (!clear_mode_q),
    .aging_read     (aging_read),
    .aging_addr     (aging_addr),
    .row_q_0        (row_q_0),
    .row_q_1        (row_q_1),
    .write_strobe_0 (write_strobe_0),
    .write_strobe_1 (write_strobe_1),
    .write_addr_0   (write_addr_0),
    .write_addr_1   (write_addr_1),
    .clear_valid_0  (aging_clear_valid_0),
    .clear_valid_1  (aging_clear_valid_1),
    .clear_row_0    (aging_clear_row_0),
    .clear_row_1    (aging_clear_row_1),
    .clear_ready_0  (clear_ready[0]),
    .clear_ready_1  (clear_ready[1]),
    .clear_next     (aging_clear_next)
  );

  assign clear_valid  = {aging_clear_valid_1, aging_clear_valid_0};
  assign clear_row[0] = aging_clear_row_0;
  assign clear_row[1] = aging_clear_row_1;

  // WAY SIGNALS AS PAIRS
  logic [1:0][127:0] row_q;
  logic [1:0]        write_strobe;
  logic [1:0][8:0]   write_addr;

  assign row_q[0]        = row_q_0;
  assign row_q[1]        = row_q_1;

  assign write_strobe    = {write_strobe_1, write_strobe_0};
  assign write_addr[0]   = write_addr_0;
  assign write_addr[1]   = write_addr_1;

  // SLOT EDGES
  logic edge_plan;     // end of slot 0, the port registers load the slot 1 access
  logic edge_write;    // end of slot 1, the slot 1 access takes place
  logic edge_clear;    // end of slot 2, the port registers load the slot 3 access
  logic edge_row;      // end of slot 3, the row of a slot 1 read is in row_q

  assign edge_plan  = slot == 2'd0;
  assign edge_write = slot == 2'd1;
  assign edge_clear = slot == 2'd2;
  assign edge_row   = slot == 2'd3;

  // ENTRY AND HOMES
  logic [127:0]      entry_row;
  logic [1:0][8:0]   home_row;
  logic [15:0]       candidate_remaining;

  assign entry_row           = make_row(entry_static_q, entry_expiry_q, entry_key_q);
  assign home_row[0]         = pinhole_hash(entry_key_q, 1'b0);
  assign home_row[1]         = pinhole_hash(entry_key_q, 1'b1);
  assign candidate_remaining = entry_expiry_q - now_q;

  // STASH LIVENESS
  logic [STASH_DEPTH-1:0]        stash_static;
  logic [STASH_DEPTH-1:0]        stash_alive;
  logic [STASH_DEPTH-1:0][15:0]  stash_remaining;

  always_comb begin
    logic [127:0] entry;
    logic [15:0]  remaining;
    for (int index = 0; index < STASH_DEPTH; index++) begin
      entry                  = stash_row_q[index];
      remaining              = entry[EXPIRY_LSB +: 16] - now_q;
      stash_static[index]    = entry[STATIC_BIT];
      stash_remaining[index] = remaining;
      stash_alive[index]     = stash_valid_q[index] && (entry[STATIC_BIT] || (remaining != 16'd0 && !remaining[15]));
    end
  end

  // KEY COMPARE BANK
  // One bank serves the lookup in slots 0 and 2 and the controller in slot 3, so each
  // row and stash entry has a single 109-bit compare. The key switches only while the
  // controller waits for its rows, which keeps the bank from toggling while the table is idle.
  logic [108:0] compare_key;
  logic         compare_own_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      compare_own_q <= 1'b0;
    else
      compare_own_q <= state_q == STATE_WAIT_ROW && edge_clear;
  end

  assign compare_key = compare_own_q ? entry_key_q : lookup_key;

  always_comb begin
    logic [127:0] entry;
    for (int way = 0; way < 2; way++) begin
      entry              = row_q[way];
      row_key_match[way] = entry[KEY_WIDTH-1:0] == compare_key;
    end
    for (int index = 0; index < STASH_DEPTH; index++) begin
      entry                  = stash_row_q[index];
      stash_key_match[index] = entry[KEY_WIDTH-1:0] == compare_key;
    end
  end

  // STASH SLOT CHOICE
  logic                   stash_full;
  logic [STASH_DEPTH-1:0] stash_place;
  logic [STASH_DEPTH-1:0] stash_stale;     // expired learned entries not yet dropped
  logic                   failing;
  logic [STASH_DEPTH-1:0] stash_expired;
  logic [STASH_DEPTH-1:0] stash_expired_q;
  logic [STASH_DEPTH-1:0] stash_written;
  logic [STASH_DEPTH-1:0] stash_written_q;
  logic [STASH_DEPTH-1:0] drop_select;
  logic                   drop_allowed;
  logic [STASH_DEPTH-1:0] drain_upper;
  logic [STASH_DEPTH-1:0] drain_pick;
  logic [127:0]           drain_row;

  // An entry being drained stays put until its own write, so the scan of expired
  // entries skips it.
  always_comb begin
    for (int index = 0; index < STASH_DEPTH; index++) begin
      stash_expired[index] = stash_valid_q[index] && !stash_static[index] && !stash_alive[index];
      if (kind_q == KIND_DRAIN && state_q != STATE_IDLE && drain_select_q[index])
        stash_expired[index] = 1'b0;
    end
  end

  assign drop_allowed = aged_count_q == 2'd0 && !clear_mode_q
                     && (state_q == STATE_IDLE || state_q == STATE_START || state_q == STATE_WAIT_ROW);
  // Drops, drains and stash placement are decided from a registered view of the expiry,
  // which keeps "now" off those paths. A slot written at the last edge is skipped until
  // its view is fresh.
  assign stash_stale  = stash_expired_q & ~stash_written_q & stash_valid_q;
  assign drop_select  = drop_allowed ? lowest_set(stash_stale) : '0;

  // A full stash has no place that is free or stale. A free place is taken first.
  assign stash_full  = (~stash_valid_q | stash_stale) == '0;
  assign stash_place = (&stash_valid_q) ? lowest_set(stash_stale) : lowest_set(~stash_valid_q);

  // The view holds while a PH_FAIL report waits, so that an expiry in the meantime
  // cannot withdraw the report.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stash_expired_q <= '0;
      stash_written_q <= '0;
    end else begin
      if (!failing)
        stash_expired_q <= stash_expired;
      stash_written_q <= stash_written;
    end
  end

  assign drain_upper = stash_valid_q & drain_mask_q;
  assign drain_pick  = (drain_upper != '0) ? lowest_set(drain_upper) : lowest_set(stash_valid_q);

  always_comb begin
    drain_row = '0;
    for (int index = 0; index < STASH_DEPTH; index++) begin
      if (drain_pick[index])
        drain_row = drain_row | stash_row_q[index];
    end
  end

  // REQUEST ACCEPTANCE
  logic engine_idle;
  logic accept_static;
  logic accept_learn;
  logic start_drain;

  assign engine_idle   = state_q == STATE_IDLE && !clear_mode_q;
  assign static_ready  = engine_idle && clock_enable;
  assign learn_ready   = engine_idle && !static_valid && clock_enable;
  assign accept_static = static_valid && static_ready;
  assign accept_learn  = learn_valid && learn_ready;
  assign start_drain   = engine_idle && !static_valid && !learn_valid
                      && (stash_expired_q & ~stash_written_q) == '0 && stash_valid_q != '0;

  // STEP DECISION
  logic                  victim_way;
  logic [8:0]            victim_other_row;
  logic [1:0]            row_hit;
  logic [1:0]            refresh_write;
  logic                  target_way;
  logic [1:0]            step_write;
  logic [1:0]            step_read;
  logic [1:0][8:0]       step_row;
  data_select_t          step_data;
  hand_action_t          step_hand;
  logic                  step_entry_from_hand;
  logic                  step_stash_refresh;
  logic                  step_stash_delete;
  logic                  step_drain_remove;
  logic                  step_to_stash;
  logic                  step_stash_from_hand;
  logic                  step_insert;
  logic                  step_refresh;
  logic                  step_target_way;
  logic [8:0]            step_target_row;
  logic [8:0]            step_came_row;
  logic [4:0]            step_moves;
  logic                  step_hand_left;

  assign target_way       = target_way_q;
  assign victim_way       = first_q ? static_q[0] : target_way;
  assign victim_other_row = pinhole_hash(victim_q[KEY_WIDTH-1:0], !victim_way);

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      row_hit[way] = match_q[way] && live_q[way];
      if (kind_q == KIND_STATIC)
        refresh_write[way] = !static_q[way];
      else
        refresh_write[way] = !static_q[way] && later_q[way];
    end
  end

  // The first step looks for the key, then for a home that is not live, then for a
  // victim. Later steps move the entry in hand to its other home, or back into the
  // home it came from when the other one is static.
  always_comb begin
    step_write           = 2'b00;
    step_read            = 2'b00;
    step_row             = home_row;
    step_data            = DATA_ENTRY;
    step_hand            = HAND_KEEP;
    step_entry_from_hand = 1'b0;
    step_stash_refresh   = 1'b0;
    step_stash_delete    = 1'b0;
    step_drain_remove    = 1'b0;
    step_to_stash        = 1'b0;
    step_stash_from_hand = 1'b0;
    step_insert          = 1'b0;
    step_refresh         = 1'b0;
    step_target_way      = target_way_q;
    step_target_row      = target_row_q;
    step_came_row        = came_row_q;
    step_moves           = moves_q;
    step_hand_left       = 1'b0;

    if (first_q) begin
      case (kind_q)
        KIND_DELETE: begin
          step_data         = DATA_ZERO;
          step_write        = match_q;
          step_stash_delete = 1'b1;
        end

        KIND_DRAIN: begin
          if (!live_q[0]) begin
            step_write        = 2'b01;
            step_drain_remove = 1'b1;
          end else if (!live_q[1]) begin
            step_write        = 2'b10;
            step_drain_remove = 1'b1;
          end
        end

        default: begin
          if (row_hit[0]) begin
            step_refresh  = 1'b1;
            step_write[0] = refresh_write[0];
          end else if (row_hit[1]) begin
            step_refresh  = 1'b1;
            step_write[1] = refresh_write[1];
          end else if (stash_hit_q != '0) begin
            step_refresh       = 1'b1;
            step_stash_refresh = 1'b1;
          end else if (!live_q[0]) begin
            step_insert = 1'b1;
            step_write  = 2'b01;
          end else if (!live_q[1]) begin
            step_insert = 1'b1;
            step_write  = 2'b10;
          end else if (!static_q[0] || !static_q[1]) begin
            step_insert                = 1'b1;
            step_write[victim_way]     = 1'b1;
            step_read[!victim_way]     = 1'b1;
            step_row[!victim_way]      = victim_other_row;
            step_hand                  = HAND_VICTIM;
            step_target_way            = !victim_way;
            step_target_row            = victim_other_row;
            step_came_row              = home_row[victim_way];
            step_moves                 = 5'd1;
          end else begin
            step_to_stash = 1'b1;
          end
        end
      endcase
    end else begin
      step_data = DATA_HAND;
      if (!live_q[target_way]) begin
        step_write[target_way] = 1'b1;
        step_row[target_way]   = target_row_q;
        step_hand              = HAND_CLEAR;
      end else if (!static_q[target_way]) begin
        step_write[target_way] = 1'b1;
        step_row[target_way]   = target_row_q;
        step_hand              = HAND_VICTIM;
        step_entry_from_hand   = 1'b1;
        step_came_row          = target_row_q;
        step_target_way        = !target_way;
        step_target_row        = victim_other_row;
        step_moves             = moves_q + 5'd1;
        step_hand_left         = 1'b1;
        step_row[!target_way]  = victim_other_row;
      end else if (!entry_static_q) begin
        step_write[!target_way] = 1'b1;
        step_row[!target_way]   = came_row_q;
        step_hand               = HAND_ENTRY;
        step_entry_from_hand    = 1'b1;
        step_target_row         = home_row[target_way];
        step_moves              = moves_q + 5'd1;
        step_hand_left          = 1'b1;
        step_row[target_way]    = home_row[target_way];
      end else begin
        step_to_stash        = 1'b1;
        step_stash_from_hand = 1'b1;
      end

      // A move that leaves an entry in hand reads its next home, unless the chain is at
      // its bound, in which case that entry goes to the stash.
      if (step_hand_left) begin
        if (step_moves == 5'(MAX_KICKS)) begin
          step_to_stash        = 1'b1;
          step_stash_from_hand = 1'b1;
        end else begin
          step_read[step_target_way] = 1'b1;
        end
      end
    end
  end

  // STASH REFRESH
  // Both remaining times are registered at one edge, with one value of "now", and
  // compared in the next cycle.
  logic [15:0] stash_hit_remaining;
  logic [15:0] stash_hit_remaining_q;
  logic [15:0] candidate_remaining_q;
  logic        stash_later;

  always_comb begin
    stash_hit_remaining = '0;
    for (int index = 0; index < STASH_DEPTH; index++) begin
      if (stash_hit_q[index])
        stash_hit_remaining = stash_hit_remaining | stash_remaining[index];
    end
  end

  // REQUEST KEY IN A KICK-OUT CHAIN
  // A chain leaves the stash refresh idle after its first step, so the register of the stash
  // entry's remaining time then holds where the request key is. Each move takes into the hand
  // the entry at the row that it writes, and the port registers hold that row at the apply
  // edge. A drop at the chain bound can then tell whether it drops the request's own key.
  logic       own_hand;
  logic       own_way;
  logic [8:0] own_row;
  logic       chain_move;
  logic       first_move;
  logic       move_way;
  logic [8:0] move_row;
  logic       move_takes_own;

  assign own_hand       = stash_hit_remaining_q[10];
  assign own_way        = stash_hit_remaining_q[9];
  assign own_row        = stash_hit_remaining_q[8:0];
  assign chain_move     = state_q == STATE_APPLY && edge_write && (plan_hand_q == HAND_VICTIM || plan_hand_q == HAND_ENTRY);
  assign first_move     = moves_q == 5'd1;
  assign move_way       = port_write_q[1];
  assign move_row       = port_addr_q[move_way];
  assign move_takes_own = !first_move && !own_hand && own_way == move_way && own_row == move_row;

  always_ff @(posedge gclk) begin
    if (state_q == STATE_EVAL && edge_plan) begin
      if (first_q)
        stash_hit_remaining_q <= stash_hit_remaining;
      candidate_remaining_q <= candidate_remaining;
    end else if (chain_move) begin
      stash_hit_remaining_q[10] <= move_takes_own;
      if (first_move || own_hand)
        stash_hit_remaining_q[9:0] <= {move_way, move_row};
    end
  end

  assign stash_later = candidate_remaining_q > stash_hit_remaining_q;

  // STASH PLACEMENT
  // With the stash full the entry is dropped. A live entry is hidden from lookups at once
  // and held for the failure report until the report is taken. An entry that has expired
  // leaves in the same cycle without a report and counts as aged.
  logic         stash_insert;
  logic         stash_reclaim;
  logic         stash_discard;
  logic         stash_leave;
  logic         fail_taken;
  logic [127:0] stash_in;
  logic         stash_in_live_q;
  logic         apply_edge;

  assign stash_in      = stash_from_hand_q ? hand_q : entry_row;
  assign stash_insert  = state_q == STATE_STASH && !stash_full;
  assign stash_reclaim = stash_insert && &stash_valid_q;
  assign failing       = state_q == STATE_STASH && stash_full && stash_in_live_q;
  assign stash_discard = state_q == STATE_STASH && stash_full && !stash_in_live_q;
  assign fail_taken    = ph_fail_valid && ph_fail_ready;
  assign stash_leave   = stash_insert || stash_discard || fail_taken;
  assign apply_edge    = state_q == STATE_APPLY && edge_write;

  // ENGINE SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= STATE_IDLE;
      kind_q            <= KIND_LEARN;
      first_q           <= 1'b0;
      drain_select_q    <= '0;
      drain_mask_q      <= '0;
      stash_from_hand_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (accept_static) begin
            if (static_delete)
              kind_q <= KIND_DELETE;
            else
              kind_q <= KIND_STATIC;
            first_q <= 1'b1;
            state_q <= STATE_START;
          end else if (accept_learn) begin
            kind_q  <= KIND_LEARN;
            first_q <= 1'b1;
            state_q <= STATE_START;
          end else if (start_drain) begin
            kind_q         <= KIND_DRAIN;
            first_q        <= 1'b1;
            drain_select_q <= drain_pick;
            drain_mask_q   <= ~((drain_pick << 1) - 1'b1);
            state_q        <= STATE_START;
          end
        end

        STATE_START: begin
          if (edge_plan)
            state_q <= STATE_WAIT_ROW;
        end

        STATE_WAIT_ROW: begin
          if (edge_row)
            state_q <= STATE_EVAL;
        end

        STATE_EVAL: begin
          if (edge_plan) begin
            first_q           <= 1'b0;
            stash_from_hand_q <= step_stash_from_hand;
            state_q           <= STATE_APPLY;
          end
        end

        STATE_APPLY: begin
          if (edge_write) begin
            if (plan_next_read_q)
              state_q <= STATE_WAIT_ROW;
            else if (plan_to_stash_q)
              state_q <= STATE_STASH;
            else
              state_q <= STATE_IDLE;
          end
        end

        STATE_STASH: begin
          if (stash_leave)
            state_q <= STATE_IDLE;
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // ENTRY REGISTER
  always_ff @(posedge gclk) begin
    if (accept_static) begin
      entry_key_q    <= static_key;
      entry_expiry_q <= 16'd0;
      entry_static_q <= !static_delete;
    end else if (accept_learn) begin
      entry_key_q    <= learn_key;
      entry_expiry_q <= learn_expiry;
      entry_static_q <= 1'b0;
    end else if (start_drain) begin
      entry_key_q    <= drain_row[KEY_WIDTH-1:0];
      entry_expiry_q <= drain_row[EXPIRY_LSB +: 16];
      entry_static_q <= drain_row[STATIC_BIT];
    end else if (apply_edge && plan_entry_from_hand_q) begin
      entry_key_q    <= hand_q[KEY_WIDTH-1:0];
      entry_expiry_q <= hand_q[EXPIRY_LSB +: 16];
      entry_static_q <= hand_q[STATIC_BIT];
    end
  end

  // CHAIN POSITION
  always_ff @(posedge gclk) begin
    if (state_q == STATE_EVAL && edge_plan) begin
      target_way_q <= step_target_way;
      target_row_q <= step_target_row;
      came_row_q   <= step_came_row;
      moves_q      <= step_moves;
    end
  end

  // ROWS READ BY THE STEP
  logic victim_select;

  assign victim_select = first_q ? row_q[0][VALID_BIT] && row_q[0][STATIC_BIT] : target_way_q;

  // The compares are registered here and acted on in the next cycle, so that a 109-bit
  // compare and the wide write multiplexer never share a cycle.
  logic [1:0] row_alive;
  logic [1:0] row_static;
  logic [1:0] row_match;
  logic [1:0] row_later;

  always_comb begin
    logic [127:0] entry;
    for (int way = 0; way < 2; way++) begin
      entry           = row_q[way];
      row_alive[way]  = row_live(entry, now_q);
      row_static[way] = entry[VALID_BIT] && entry[STATIC_BIT];
      row_match[way]  = entry[VALID_BIT] && row_key_match[way];
      row_later[way]  = candidate_remaining > (entry[EXPIRY_LSB +: 16] - now_q);
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == STATE_WAIT_ROW && edge_row) begin
      victim_q <= victim_select ? row_q_1 : row_q_0;
      live_q   <= row_alive;
      static_q <= row_static;
      match_q  <= row_match;
      later_q  <= row_later;
      for (int index = 0; index < STASH_DEPTH; index++) begin
        stash_match_q[index] <= stash_valid_q[index] && stash_key_match[index];
        stash_hit_q[index]   <= stash_alive[index] && stash_key_match[index];
      end
    end
  end

  // PLAN REGISTERS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      plan_hand_q            <= HAND_KEEP;
      plan_entry_from_hand_q <= 1'b0;
      plan_stash_refresh_q   <= 1'b0;
      plan_stash_delete_q    <= 1'b0;
      plan_drain_remove_q    <= 1'b0;
      plan_to_stash_q        <= 1'b0;
      plan_next_read_q       <= 1'b0;
      plan_insert_q          <= 1'b0;
      plan_refresh_q         <= 1'b0;
    end else if (state_q == STATE_EVAL && edge_plan) begin
      plan_hand_q            <= step_hand;
      plan_entry_from_hand_q <= step_entry_from_hand;
      plan_stash_refresh_q   <= step_stash_refresh;
      plan_stash_delete_q    <= step_stash_delete;
      plan_drain_remove_q    <= step_drain_remove;
      plan_to_stash_q        <= step_to_stash;
      plan_next_read_q       <= step_read != 2'b00;
      plan_insert_q          <= step_insert;
      plan_refresh_q         <= step_refresh;
    end
  end

  // ENTRY IN HAND
  logic [127:0] hand_applied;    // entry in hand after the apply edge

  always_comb begin
    hand_applied = hand_q;
    if (apply_edge) begin
      case (plan_hand_q)
        HAND_CLEAR:  hand_applied = '0;
        HAND_VICTIM: hand_applied = victim_q;
        HAND_ENTRY:  hand_applied = entry_row;
        default:     hand_applied = hand_q;
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      hand_q <= '0;
    else if (apply_edge)
      hand_q <= hand_applied;
    else if (stash_from_hand_q && stash_leave)
      hand_q <= '0;
  end

  // STASH INPUT LIVENESS
  // Registered from the entry in hand after the apply edge, so that the first cycle in
  // STATE_STASH already has it for an entry taken into the hand at that edge. It holds
  // while a PH_FAIL report waits.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      stash_in_live_q <= 1'b0;
    else if (!failing)
      stash_in_live_q <= row_live(stash_from_hand_q ? hand_applied : entry_row, now_q);
  end

  // PENDING AGING CLEARS
  // A clear is taken only when no controller write to its row is presented in the same
  // cycle, and any later write to that row cancels it. One taken at the end of slot 2
  // goes straight into the slot 3 access.
  logic [1:0] pending_cancel;
  logic [1:0] clear_accept;
  logic [1:0] clear_done;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      clear_ready[way]    = !pending_q[way] && !clear_mode_q && clock_enable;
      clear_accept[way]   = clear_valid[way] && clear_ready[way];
      pending_cancel[way] = write_strobe[way] && write_addr[way] == pending_row_q[way];
      clear_done[way]     = pending_q[way] && port_write_q[way] && edge_row && !clear_mode_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 2'b00;
    end else begin
      for (int way = 0; way < 2; way++) begin
        if (clear_accept[way])
          pending_q[way] <= !(write_strobe[way] && write_addr[way] == clear_row[way]);
        else if (pending_cancel[way])
          pending_q[way] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int way = 0; way < 2; way++) begin
      if (clear_accept[way])
        pending_row_q[way] <= clear_row[way];
    end
  end

  // MEMORY PORT REGISTERS
  // The slot 1 access is loaded at the end of slot 0 and the slot 3 access, which only
  // executes pending aging clears, at the end of slot 2. During the table clear every
  // slot writes one row of zeros in both ways.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      port_read_q  <= 2'b00;
      port_write_q <= 2'b00;
    end else if (clear_mode_q) begin
      port_read_q  <= 2'b00;
      port_write_q <= {2{!clear_count_q[9]}};
    end else if (edge_plan) begin
      if (state_q == STATE_START) begin
        port_read_q  <= 2'b11;
        port_write_q <= 2'b00;
      end else if (state_q == STATE_EVAL) begin
        port_read_q  <= step_read;
        port_write_q <= step_write;
      end else begin
        port_read_q  <= 2'b00;
        port_write_q <= 2'b00;
      end
    end else if (edge_clear) begin
      port_read_q  <= 2'b00;
      port_write_q <= pending_q | clear_accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear_mode_q) begin
      port_addr_q[0] <= clear_count_q[8:0];
      port_addr_q[1] <= clear_count_q[8:0];
      port_wdata_q   <= '0;
    end else if (edge_plan) begin
      if (state_q == STATE_EVAL)
        port_addr_q <= step_row;
      else
        port_addr_q <= home_row;
      case (step_data)
        DATA_ENTRY: port_wdata_q <= entry_row;
        DATA_HAND:  port_wdata_q <= hand_q;
        default:    port_wdata_q <= '0;
      endcase
    end else if (edge_clear) begin
      for (int way = 0; way < 2; way++)
        port_addr_q[way] <= pending_q[way] ? pending_row_q[way] : clear_row[way];
      port_wdata_q <= '0;
    end
  end

  // STASH ENTRIES
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stash_valid_q <= '0;
    end else begin
      for (int index = 0; index < STASH_DEPTH; index++) begin
        if (stash_insert && stash_place[index])
          stash_valid_q[index] <= 1'b1;
        else if (drop_select[index])
          stash_valid_q[index] <= 1'b0;
        else if (apply_edge && plan_stash_delete_q && stash_match_q[index])
          stash_valid_q[index] <= 1'b0;
        else if (apply_edge && plan_drain_remove_q && drain_select_q[index])
          stash_valid_q[index] <= 1'b0;
      end
    end
  end

  always_comb begin
    logic [127:0] entry;
    for (int index = 0; index < STASH_DEPTH; index++) begin
      stash_written[index] = (stash_insert && stash_place[index])
                          || (apply_edge && (plan_stash_refresh_q || plan_stash_delete_q || plan_drain_remove_q));
      entry = stash_row_q[index];
      if (stash_insert && stash_place[index]) begin
        entry = stash_in;
      end else if (apply_edge && plan_stash_refresh_q && stash_hit_q[index]) begin
        if (kind_q == KIND_STATIC) begin
          entry[STATIC_BIT]        = 1'b1;
          entry[EXPIRY_LSB +: 16] = 16'd0;
        end else if (!stash_static[index] && stash_later) begin
          entry[EXPIRY_LSB +: 16] = entry_expiry_q;
        end
      end
      stash_row_next[index] = entry;
    end
  end

  always_ff @(posedge gclk) begin
    stash_row_q <= stash_row_next;
  end

  // EVENTS
  // Up to two aging clears and one stash drop can fall on one edge, so PH_AGED events are
  // counted here and sent one per cycle. A stash drop is a background drop, a stale place
  // taken by a placement, or a discarded entry that has expired. Placements are decided
  // in slot 2 and clears come in slot 3, and background drops wait for an empty count,
  // which keeps the count at 3 or less.
  logic [1:0] aged_new;

  // A first step that displaces a live entry reads on and starts a kick-out chain. The chain
  // counts PH_INSERT when it ends, and not when the drop at its bound is the request's own key.
  logic insert_written;
  logic chain_placed;
  logic chain_dropped_other;

  assign insert_written      = apply_edge && plan_insert_q && !plan_next_read_q;
  assign chain_placed        = apply_edge && plan_hand_q == HAND_CLEAR;
  assign chain_dropped_other = stash_from_hand_q && (fail_taken || stash_discard) && !own_hand;

  assign aged_new = 2'(clear_done[0]) + 2'(clear_done[1])
                  + 2'(drop_select != '0 || stash_reclaim || stash_discard);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      evt_insert_q  <= 1'b0;
      evt_refresh_q <= 1'b0;
      evt_fail_q    <= 1'b0;
      aged_count_q   <= 2'd0;
    end else begin
      evt_insert_q  <= insert_written || chain_placed || stash_insert || chain_dropped_other;
      evt_refresh_q <= apply_edge && plan_refresh_q;
      evt_fail_q    <= fail_taken;
      aged_count_q   <= aged_count_q + aged_new - 2'(aged_count_q != 2'd0);
    end
  end

  // TABLE CLEAR
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_mode_q  <= 1'b1;
      clear_count_q <= '0;
    end else if (clear_mode_q) begin
      clear_count_q <= clear_count_q + 1'b1;
      if (clear_count_q[9])
        clear_mode_q <= 1'b0;
    end
  end

  // OUTPUTS
  logic [127:0] hand_view;

  always_comb begin
    hand_view            = hand_q;
    hand_view[VALID_BIT] = hand_q[VALID_BIT] && !failing;
  end

  assign stash_live     = stash_alive;
  assign inflight_entry = hand_view;
  assign inflight_live  = row_live(hand_view, now_q);

  assign ctrl_read_0    = port_read_q[0];
  assign ctrl_read_1    = port_read_q[1];
  assign ctrl_write_0   = port_write_q[0];
  assign ctrl_write_1   = port_write_q[1];
  assign ctrl_addr_0    = port_addr_q[0];
  assign ctrl_addr_1    = port_addr_q[1];
  assign ctrl_wdata_0   = port_wdata_q;
  assign ctrl_wdata_1   = port_wdata_q;
  assign clear_mode     = clear_mode_q;
  assign ph_table_ready = !clear_mode_q;

  assign ph_fail_valid  = failing && clock_enable;
  assign ph_fail_static = stash_in[STATIC_BIT];
  assign ph_fail_expiry = stash_in[EXPIRY_LSB +: 16];
  assign ph_fail_key    = stash_in[KEY_WIDTH-1:0];

  assign evt_ph_insert  = evt_insert_q && clock_enable;
  assign evt_ph_refresh = evt_refresh_q && clock_enable;
  assign evt_ph_fail    = evt_fail_q && clock_enable;
  assign evt_ph_aged    = aged_count_q != 2'd0 && clock_enable;

  // CLOCK ENABLE TERM
  assign enable_next = clear_mode_q
                    || state_q != STATE_IDLE
                    || stash_valid_q != '0
                    || pending_q != 2'b00
                    || port_read_q != 2'b00
                    || port_write_q != 2'b00
                    || evt_insert_q
                    || evt_refresh_q
                    || evt_fail_q
                    || aged_count_q != 2'd0
                    || learn_valid
                    || static_valid
                    || clear_valid != 2'b00;

  // ASSERTIONS
  function automatic logic stash_holds(input logic [108:0] key);
    logic         found;
    logic [127:0] entry;
    found = 1'b0;
    for (int index = 0; index < STASH_DEPTH; index++) begin
      entry = stash_row_q[index];
      if (stash_valid_q[index] && entry[KEY_WIDTH-1:0] == key)
        found = 1'b1;
    end
    return found;
  endfunction

  function automatic logic row_written(input logic [108:0] key);
    return slot == 2'd1 && port_write_q != 2'b00 && port_wdata_q[KEY_WIDTH-1:0] == key;
  endfunction

  // A live stash entry leaves only at the edge that writes it to a row, or by a delete.
  for (genvar index = 0; index < STASH_DEPTH; index++) begin : g_stash_check
    a_stash_exit: assert property (@(posedge clk) disable iff (clear_mode_q)
      !($past(stash_alive[index])
        && (!stash_valid_q[index] || stash_row_q[index][KEY_WIDTH-1:0] != $past(stash_row_q[index][KEY_WIDTH-1:0])))
      || $past(row_written(stash_row_q[index][KEY_WIDTH-1:0]))
      || $past(state_q == STATE_APPLY && plan_stash_delete_q));
  end

  // Exit from the hand
  a_hand_exit: assert property (@(posedge clk) disable iff (clear_mode_q)
    !($past(inflight_live) && (!hand_view[VALID_BIT] || hand_q[KEY_WIDTH-1:0] != $past(hand_q[KEY_WIDTH-1:0])))
    || $past(row_written(hand_q[KEY_WIDTH-1:0]))
    || stash_holds($past(hand_q[KEY_WIDTH-1:0]))
    || (failing && stash_from_hand_q && hand_q[KEY_WIDTH-1:0] == $past(hand_q[KEY_WIDTH-1:0])));

  // Entry into the hand
  a_hand_enter: assert property (@(posedge clk) disable iff (clear_mode_q)
    !(hand_q[VALID_BIT] && (!$past(hand_q[VALID_BIT]) || hand_q[KEY_WIDTH-1:0] != $past(hand_q[KEY_WIDTH-1:0])))
    || $past(slot == 2'd1 && port_write_q != 2'b00));

  // No write at the lookup edge
  a_lookup_edge: assert property (@(posedge clk) disable iff (clear_mode_q)
    !(slot == 2'd0 && write_strobe != 2'b00));

  // Stash and event count bounds
  a_stash_overflow: assert property (@(posedge clk) disable iff (clear_mode_q)
    !(stash_insert && stash_full));

  // Only an entry that has expired leaves without a place or a report
  a_stash_discard: assert property (@(posedge clk) disable iff (clear_mode_q)
    !(stash_discard && row_live(stash_in, now_q)));

  a_aged_overflow: assert property (@(posedge clk) disable iff (clear_mode_q)
    32'(aged_count_q) + 32'(aged_new) <= 32'd3 + 32'(aged_count_q != 2'd0));

  // An aging clear executes five cycles after the scan read of its row, and no controller
  // write reached that row in between.
  for (genvar way = 0; way < 2; way++) begin : g_clear_check
    a_clear_after_read: assert property (@(posedge clk) disable iff (clear_mode_q)
      !clear_done[way]
      || ($past(aging_read && slot == 2'd2, 5) && $past(aging_addr, 5) == port_addr_q[way]
          && !($past(write_strobe[way], 1) && $past(write_addr[way], 1) == port_addr_q[way])
          && !($past(write_strobe[way], 2) && $past(write_addr[way], 2) == port_addr_q[way])
          && !($past(write_strobe[way], 3) && $past(write_addr[way], 3) == port_addr_q[way])
          && !($past(write_strobe[way], 4) && $past(write_addr[way], 4) == port_addr_q[way])));
  end

endmodule
