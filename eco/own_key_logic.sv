// Netlist change that brings the frozen pinhole controller to the PH_INSERT rule.
module lochan_fw_eco_logic (
  input  logic [2:0]  state_q,          // IDLE 0, START 1, WAIT_ROW 2, EVAL 3, APPLY 4, STASH 5
  input  logic [1:0]  slot_q,
  input  logic        first_q,
  input  logic        hand_clear_q,     // one-hot bits of plan_hand_q
  input  logic        hand_victim_q,
  input  logic        hand_entry_q,
  input  logic        plan_insert_q,
  input  logic        plan_next_read_q,
  input  logic [4:0]  moves_q,
  input  logic [1:0]  port_write_q,
  input  logic [17:0] port_addr_q,
  input  logic        stash_from_hand_q,
  input  logic        stash_in_live_q,
  input  logic [3:0]  stash_valid_q,
  input  logic [3:0]  stash_expired_q,
  input  logic [3:0]  stash_written_q,
  input  logic        fail_taken,       // next state of evt_fail_q
  input  logic [15:0] remaining_q,      // stash_hit_remaining_q
  input  logic [15:0] remaining_next,   // its next state in the frozen netlist
  output logic [15:0] remaining_eco,
  output logic        insert_eco
);

  // SLOT EDGES AND STATES
  logic eval_plan;
  logic apply_edge;
  logic in_stash;

  assign eval_plan  = state_q == 3'd3 && slot_q == 2'd0;
  assign apply_edge = state_q == 3'd4 && slot_q == 2'd1;
  assign in_stash   = state_q == 3'd5;

  // REQUEST KEY IN A KICK-OUT CHAIN
  logic       own_hand;
  logic       own_way;
  logic [8:0] own_row;
  logic       chain_move;
  logic       first_move;
  logic       move_way;
  logic [8:0] move_row;
  logic       move_takes_own;

  assign own_hand       = remaining_q[10];
  assign own_way        = remaining_q[9];
  assign own_row        = remaining_q[8:0];
  assign chain_move     = apply_edge && (hand_victim_q || hand_entry_q);
  assign first_move     = moves_q == 5'd1;
  assign move_way       = port_write_q[1];
  assign move_row       = move_way ? port_addr_q[17:9] : port_addr_q[8:0];
  assign move_takes_own = !first_move && !own_hand && own_way == move_way && own_row == move_row;

  // The frozen next state loads the stash value at every plan edge and holds otherwise. Only
  // the first step loads it now, and the moves of a chain write the request key's place.
  always_comb begin
    remaining_eco = remaining_next;
    if (eval_plan && !first_q) begin
      remaining_eco = remaining_q;
    end else if (chain_move) begin
      remaining_eco[10] = move_takes_own;
      if (first_move || own_hand)
        remaining_eco[9:0] = {move_way, move_row};
    end
  end

  // INSERT EVENT
  logic stash_full;
  logic stash_insert;
  logic stash_discard;

  assign stash_full    = (~stash_valid_q | (stash_expired_q & ~stash_written_q & stash_valid_q)) == 4'd0;
  assign stash_insert  = in_stash && !stash_full;
  assign stash_discard = in_stash && stash_full && !stash_in_live_q;

  assign insert_eco = (apply_edge && plan_insert_q && !plan_next_read_q)
                   || (apply_edge && hand_clear_q)
                   || stash_insert
                   || (stash_from_hand_q && (fail_taken || stash_discard) && !own_hand);

endmodule
