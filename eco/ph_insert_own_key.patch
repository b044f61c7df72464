diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=workload",
       "+test=sd_learning",
       "+test=sd_burst",
-      "+test=kickout",
+      "+test=kickout +then=other_key_drop",
       "+test=aging",
       "+test=config",
       "+test=backpressure",
@@ -73,7 +73,7 @@
       "+test=reset_core",
       "+test=reset_tb",
       "+test=time_lost",
-      "+test=stash_expiry"
+      "+test=stash_expiry +then=own_key_drop"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/rtl/lochan_ph_ctrl.sv b/rtl/lochan_ph_ctrl.sv
--- a/rtl/lochan_ph_ctrl.sv
+++ b/rtl/lochan_ph_ctrl.sv
@@ -538,10 +538,38 @@
     end
   end
 
+  // REQUEST KEY IN A KICK-OUT CHAIN
+  // A chain leaves the stash refresh idle after its first step, so the register of the stash
+  // entry's remaining time then holds where the request key is. Each move takes into the hand
+  // the entry at the row that it writes, and the port registers hold that row at the apply
+  // edge. A drop at the chain bound can then tell whether it drops the request's own key.
+  logic       own_hand;
+  logic       own_way;
+  logic [8:0] own_row;
+  logic       chain_move;
+  logic       first_move;
+  logic       move_way;
+  logic [8:0] move_row;
+  logic       move_takes_own;
+
+  assign own_hand       = stash_hit_remaining_q[10];
+  assign own_way        = stash_hit_remaining_q[9];
+  assign own_row        = stash_hit_remaining_q[8:0];
+  assign chain_move     = state_q == STATE_APPLY && edge_write && (plan_hand_q == HAND_VICTIM || plan_hand_q == HAND_ENTRY);
+  assign first_move     = moves_q == 5'd1;
+  assign move_way       = port_write_q[1];
+  assign move_row       = port_addr_q[move_way];
+  assign move_takes_own = !first_move && !own_hand && own_way == move_way && own_row == move_row;
+
   always_ff @(posedge gclk) begin
     if (state_q == STATE_EVAL && edge_plan) begin
-      stash_hit_remaining_q <= stash_hit_remaining;
+      if (first_q)
+        stash_hit_remaining_q <= stash_hit_remaining;
       candidate_remaining_q <= candidate_remaining;
+    end else if (chain_move) begin
+      stash_hit_remaining_q[10] <= move_takes_own;
+      if (first_move || own_hand)
+        stash_hit_remaining_q[9:0] <= {move_way, move_row};
     end
   end
 
@@ -907,6 +935,16 @@
   // which keeps the count at 3 or less.
   logic [1:0] aged_new;
 
+  // A first step that displaces a live entry reads on and starts a kick-out chain. The chain
+  // counts PH_INSERT when it ends, and not when the drop at its bound is the request's own key.
+  logic insert_written;
+  logic chain_placed;
+  logic chain_dropped_other;
+
+  assign insert_written      = apply_edge && plan_insert_q && !plan_next_read_q;
+  assign chain_placed        = apply_edge && plan_hand_q == HAND_CLEAR;
+  assign chain_dropped_other = stash_from_hand_q && (fail_taken || stash_discard) && !own_hand;
+
   assign aged_new = 2'(clear_done[0]) + 2'(clear_done[1])
                   + 2'(drop_select != '0 || stash_reclaim || stash_discard);
 
@@ -917,7 +955,7 @@
       evt_fail_q    <= 1'b0;
       aged_count_q   <= 2'd0;
     end else begin
-      evt_insert_q  <= (apply_edge && plan_insert_q) || (stash_insert && !stash_from_hand_q);
+      evt_insert_q  <= insert_written || chain_placed || stash_insert || chain_dropped_other;
       evt_refresh_q <= apply_edge && plan_refresh_q;
       evt_fail_q    <= fail_taken;
       aged_count_q   <= aged_count_q + aged_new - 2'(aged_count_q != 2'd0);
diff -ruN a/tb/lochan_fw_tb.sv b/tb/lochan_fw_tb.sv
--- a/tb/lochan_fw_tb.sv
+++ b/tb/lochan_fw_tb.sv
@@ -1018,14 +1018,8 @@
     add_word(OP_WAIT, 168'd600);
   endtask
 
-  task automatic build_own_key_drop();
-    logic [108:0] request_key;
-    request_key = drop_key(DROP_SERVER, DROP_REQUEST_CLIENT);
-    program_end = 0;
-    add_word(OP_HEADER, {120'd0, 16'd1000, 32'd200000});
-
-    // OFFER, WALLS AND FULL STASH
-    // Fillers beyond the stash depth are dropped with a PH_FAIL report of their own.
+  // Fillers beyond the stash depth are dropped with a PH_FAIL report of their own.
+  task automatic add_offer_walls_stash();
     add_sd(8'h01, 24'hFFFFFF, DROP_SERVER);
     for (int index = 0; index < $size(DROP_STATIC_CLIENTS); index++) begin
       add_static(DROP_STATIC_CLIENTS[index], 8'(index));
@@ -1033,6 +1027,16 @@
         add_ph_fail(drop_key(DROP_STATIC_SERVER, DROP_STATIC_CLIENTS[index]), 1'b1, 16'd0, 1'b1);
       end
     end
+  endtask
+
+  task automatic build_own_key_drop();
+    logic [108:0] request_key;
+    request_key = drop_key(DROP_SERVER, DROP_REQUEST_CLIENT);
+    program_end = 0;
+    add_word(OP_HEADER, {120'd0, 16'd1000, 32'd200000});
+
+    // OFFER, WALLS AND FULL STASH
+    add_offer_walls_stash();
 
     // RESIDENT ENTRY
     add_sd(8'h06, DROP_TTL, DROP_RESIDENT_CLIENT);
@@ -1061,114 +1065,188 @@
     add_word(OP_END, 168'd0);
   endtask
 
+  // DIRECTED RUN OTHER_KEY_DROP
+  // Walls, fillers and offer are those of own_key_drop. Five learned entries form a path of homes from the request's
+  // way 0 home to the way 1 wall, and a twin shares both home rows with the request. The chain runs out along the
+  // path and back, puts the request into its way 1 home over the twin at move 11, and runs the path again from the
+  // twin's way 0 home. Moves 3, 5, 6, 8, 13 and 15 write the request's way at other rows, and after move 16 the last
+  // path entry is in hand and is dropped at the full stash.
+  // Generated by python3 tests/cases/other_key_drop_keys.py; do not edit.
+  // Home rows: walls 126 and 228, request and twin 232 and 441, path 232-474-444-401-288-228.
+  // The model drops the last path entry after 16 moves with PH_FAIL word 0 0300000000000259.
+  localparam logic [47:0] OTHER_RESIDENT_CLIENTS [6] = '{
+    48'h0a01f735_35bf,
+    48'h0a01030d_b3b8,
+    48'h0a019819_6f9c,
+    48'h0a01cdaa_8ec2,
+    48'h0a01165e_2724,
+    48'h0a014b01_2f60
+  };
+  localparam int          OTHER_DROPPED         = 2;
+  localparam logic [47:0] OTHER_REQUEST_CLIENT  = 48'h0a017b70_0224;
+
+  task automatic build_other_key_drop();
+    logic [108:0] dropped_key;
+    dropped_key = drop_key(DROP_SERVER, OTHER_RESIDENT_CLIENTS[OTHER_DROPPED]);
+    program_end = 0;
+    add_word(OP_HEADER, {120'd0, 16'd1000, 32'd200000});
+
+    // OFFER, WALLS AND FULL STASH
+    add_offer_walls_stash();
+
+    // PATH AND TWIN
+    for (int index = 0; index < $size(OTHER_RESIDENT_CLIENTS); index++) begin
+      add_sd(8'h06, DROP_TTL, OTHER_RESIDENT_CLIENTS[index]);
+    end
+    for (int index = 0; index < $size(OTHER_RESIDENT_CLIENTS); index++) begin
+      add_lookup(OTHER_RESIDENT_CLIENTS[index], DROP_SERVER, 1'b1);
+    end
+    add_lookup(OTHER_REQUEST_CLIENT, DROP_SERVER, 1'b0);
+    add_config(8'h07, 8'h20, 128'd0);
+    add_expect({8'h02, 8'h20, 8'h07, 8'h00, 32'd0}, 1'b1, 1'b0);
+
+    // PATH ENTRY DROPPED AT THE CHAIN BOUND
+    // The request is written, so it counts PH_INSERT, and the report gives the path entry's key and expiry.
+    add_sd(8'h06, DROP_TTL, OTHER_REQUEST_CLIENT);
+    add_ph_fail(dropped_key, 1'b0, 16'(DROP_TTL + 1), 1'b0);
+    add_read_counter(COUNTER_PH_INSERT, 32'd1);
+    add_read_counter(COUNTER_PH_REFRESH, 32'd0);
+    add_read_counter(COUNTER_PH_FAIL, 32'd1);
+    add_read_counter(COUNTER_PH_AGED, 32'd0);
+
+    // TABLE AFTER THE DROP
+    add_lookup(OTHER_REQUEST_CLIENT, DROP_SERVER, 1'b1);
+    for (int index = 0; index < $size(OTHER_RESIDENT_CLIENTS); index++) begin
+      add_lookup(OTHER_RESIDENT_CLIENTS[index], DROP_SERVER, index != OTHER_DROPPED);
+    end
+    for (int index = 0; index < DROP_WALLS + DROP_SURE_STASHED; index++) begin
+      add_lookup(DROP_STATIC_CLIENTS[index], DROP_STATIC_SERVER, 1'b1);
+    end
+    add_word(OP_END, 168'd0);
+  endtask
+
   // MAIN
+  // A run may name a second program with +then=NAME. It follows the first after both resets,
+  // as a run of its own, and the bench passes only if both do.
   initial begin
     string path;
+    string then_name;
+    string programs[$];
     logic [175:0] header;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    random_state = 32'h1F2E3D4C;
-    for (int index = 0; index < test_name.len(); index++) begin
-      random_state = (random_state * 33) ^ 32'(test_name[index]);
-    end
-    if (random_state == 0) begin
-      random_state = 32'h1;
-    end
-    foreach (program_words[index]) begin
-      program_words[index] = {OP_END, 168'd0};
-    end
-    path = {"tests/cases/", test_name, ".hex"};
-    if (test_name == "own_key_drop") begin
-      build_own_key_drop();
-    end else begin
-      $readmemh(path, program_words);
-    end
-    header = program_words[0];
-    if (header[175:168] != OP_HEADER || header[31:0] == 0) begin
-      $display("BENCH FAIL no program for run %s in %s", test_name, path);
-      $finish;
-    end
-
-    // START-UP STATE
-    cycle                  = 0;
-    watchdog               = longint'(header[31:0]);
-    pc                     = 1;
-    frames_sent            = 0;
-    verdicts_checked       = 0;
-    messages_checked       = 0;
-    resets_seen            = 0;
-    verdict_percent        = 100;
-    report_percent         = 100;
-    ready_restore_cycle    = 0;
-    probe_hits             = 0;
-    probe_missed           = 1'b0;
-    probe_offset           = 0;
-    trace                  = $test$plusargs("trace");
-    keep_going             = $test$plusargs("keep_going");
-    mismatches             = 0;
-    building               = '0;
-    building_words         = 0;
-    received_count         = 0;
-    tap_ready_seen         = 1'b0;
-    verdict_valid_seen     = 1'b0;
-    verdict_permit_seen    = 1'b0;
-    verdict_reason_seen    = '0;
-    report_valid_seen      = 1'b0;
-    report_data_seen       = '0;
-    report_last_seen       = 1'b0;
-    verdict_waiting        = 1'b0;
-    verdict_first_cycle    = 0;
-    core_reset_countdown   = -1;
-    core_reset_hold        = 0;
-    core_reset_held        = 1'b0;
-    core_reset_hit         = 1'b0;
-    core_release_cycle     = 0;
-    tb_reset_countdown     = -1;
-    tb_reset_hold          = 0;
-    tb_reset_held          = 1'b0;
-    tb_apply_requested     = 1'b0;
-    tb_apply_after_release = 1'b0;
-    tb_value_after_release = '0;
-    tb_count               = header[47:32];
-    tb_set_pending         = 1'b0;
-    tb_set_value           = '0;
-    tb_run_left            = 0;
-    tb_run_period          = 1;
-    tb_run_phase           = 0;
-    tb_seconds             = to_gray(header[47:32]);
-    latency_worst          = 0;
-    backpressure_cycle     = -1;
-    window_pairs           = 0;
-    window_cycles          = 0;
-    previous_window        = 1'b0;
-    previous_verdict_cycle = 0;
-    mark_cycle             = 0;
-
-    // BOTH RESETS, TIME BASE FIRST
-    rst_core_n = 1'b0;
-    rst_tb_n   = 1'b0;
-    for (int count = 0; count < 8; count++) begin
-      idle_step();
-    end
-    rst_tb_n = 1'b1;
-    for (int count = 0; count < 24; count++) begin
-      idle_step();
-    end
-    rst_core_n         = 1'b1;
-    core_release_cycle = cycle;
-
-    run_program();
-    drain(64);
-    if (expected_verdicts.size() != 0 || received_count != 0 || received_messages.size() != 0) begin
-      fail("run ended with verdicts or a report message outstanding");
-    end
-    $display("run %s: %0d frames, %0d verdicts, %0d report messages, %0d core resets, %0d cycles", test_name,
-             frames_sent, verdicts_checked, messages_checked, resets_seen, cycle);
-    $display("FIGURE cycles %0d", cycle);
-    if (mismatches != 0) begin
-      fail($sformatf("%0d mismatches", mismatches));
+    programs.push_back(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      programs.push_back(then_name);
+    end
+
+    foreach (programs[program_index]) begin
+      test_name = programs[program_index];
+      random_state = 32'h1F2E3D4C;
+      for (int index = 0; index < test_name.len(); index++) begin
+        random_state = (random_state * 33) ^ 32'(test_name[index]);
+      end
+      if (random_state == 0) begin
+        random_state = 32'h1;
+      end
+      foreach (program_words[index]) begin
+        program_words[index] = {OP_END, 168'd0};
+      end
+      path = {"tests/cases/", test_name, ".hex"};
+      if (test_name == "own_key_drop") begin
+        build_own_key_drop();
+      end else if (test_name == "other_key_drop") begin
+        build_other_key_drop();
+      end else begin
+        $readmemh(path, program_words);
+      end
+      header = program_words[0];
+      if (header[175:168] != OP_HEADER || header[31:0] == 0) begin
+        $display("BENCH FAIL no program for run %s in %s", test_name, path);
+        $finish;
+      end
+
+      // START-UP STATE
+      cycle                  = 0;
+      watchdog               = longint'(header[31:0]);
+      pc                     = 1;
+      frames_sent            = 0;
+      verdicts_checked       = 0;
+      messages_checked       = 0;
+      resets_seen            = 0;
+      verdict_percent        = 100;
+      report_percent         = 100;
+      ready_restore_cycle    = 0;
+      probe_hits             = 0;
+      probe_missed           = 1'b0;
+      probe_offset           = 0;
+      trace                  = $test$plusargs("trace");
+      keep_going             = $test$plusargs("keep_going");
+      mismatches             = 0;
+      building               = '0;
+      building_words         = 0;
+      received_count         = 0;
+      tap_ready_seen         = 1'b0;
+      verdict_valid_seen     = 1'b0;
+      verdict_permit_seen    = 1'b0;
+      verdict_reason_seen    = '0;
+      report_valid_seen      = 1'b0;
+      report_data_seen       = '0;
+      report_last_seen       = 1'b0;
+      verdict_waiting        = 1'b0;
+      verdict_first_cycle    = 0;
+      core_reset_countdown   = -1;
+      core_reset_hold        = 0;
+      core_reset_held        = 1'b0;
+      core_reset_hit         = 1'b0;
+      core_release_cycle     = 0;
+      tb_reset_countdown     = -1;
+      tb_reset_hold          = 0;
+      tb_reset_held          = 1'b0;
+      tb_apply_requested     = 1'b0;
+      tb_apply_after_release = 1'b0;
+      tb_value_after_release = '0;
+      tb_count               = header[47:32];
+      tb_set_pending         = 1'b0;
+      tb_set_value           = '0;
+      tb_run_left            = 0;
+      tb_run_period          = 1;
+      tb_run_phase           = 0;
+      tb_seconds             = to_gray(header[47:32]);
+      latency_worst          = 0;
+      backpressure_cycle     = -1;
+      window_pairs           = 0;
+      window_cycles          = 0;
+      previous_window        = 1'b0;
+      previous_verdict_cycle = 0;
+      mark_cycle             = 0;
+
+      // BOTH RESETS, TIME BASE FIRST
+      rst_core_n = 1'b0;
+      rst_tb_n   = 1'b0;
+      for (int count = 0; count < 8; count++) begin
+        idle_step();
+      end
+      rst_tb_n = 1'b1;
+      for (int count = 0; count < 24; count++) begin
+        idle_step();
+      end
+      rst_core_n         = 1'b1;
+      core_release_cycle = cycle;
+
+      run_program();
+      drain(64);
+      if (expected_verdicts.size() != 0 || received_count != 0 || received_messages.size() != 0) begin
+        fail("run ended with verdicts or a report message outstanding");
+      end
+      $display("run %s: %0d frames, %0d verdicts, %0d report messages, %0d core resets, %0d cycles", test_name,
+               frames_sent, verdicts_checked, messages_checked, resets_seen, cycle);
+      $display("FIGURE cycles %0d", cycle);
+      if (mismatches != 0) begin
+        fail($sformatf("%0d mismatches", mismatches));
+      end
     end
     $display("BENCH PASS");
     $finish;
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -2,7 +2,7 @@
 set -e
 cd "$(dirname "$0")/.."
 
-RUNS="workload sd_learning sd_burst kickout aging config backpressure frames reset_core reset_tb time_lost stash_expiry"
+RUNS="workload sd_learning sd_burst kickout aging config backpressure frames reset_core reset_tb time_lost stash_expiry own_key_drop other_key_drop"
 BUILD=build/bench
 CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
diff -ruN a/tests/cases/other_key_drop_keys.py b/tests/cases/other_key_drop_keys.py
--- a/tests/cases/other_key_drop_keys.py
+++ b/tests/cases/other_key_drop_keys.py
@@ -0,0 +1,106 @@
+import copy
+import random
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+
+import lochan_model as m
+from gen_vectors import CLIENT_NET, SERVER_NET, RowSolver, same_parity
+from own_key_drop_keys import INSTANCE, SERVER, SERVER_PORT, SERVICE, TTL, VLAN, choose_keys, client_subscribe, \
+    higher, solved, static_add
+
+COMMAND = "python3 tests/cases/other_key_drop_keys.py"
+
+
+# KEYS WITH CHOSEN HOME ROWS
+# The walls and fillers are those of own_key_drop. The other rows take the parity of the walls' rows, because the two
+# homes of a key always have equal parity.
+def choose_other_keys(seed=11):
+    rng = random.Random(seed)
+    solver = RowSolver(range(0, 32))
+    (wall_0, wall_1, _), walls, fillers, _, _ = choose_keys()
+    way_0 = rng.sample([row for row in range(512) if row != wall_0 and same_parity(row, wall_1)], 3)
+    way_1 = rng.sample([row for row in range(512) if row != wall_1 and same_parity(row, wall_1)], 3)
+
+    # Path from the request's way 0 home to the way 1 wall
+    path_homes = [(way_0[0], way_1[1]), (way_0[1], way_1[1]), (way_0[1], way_1[2]), (way_0[2], way_1[2]),
+                  (way_0[2], wall_1)]
+    base = m.make_key(VLAN, False, SERVER, SERVER_PORT, CLIENT_NET | 0x8000, 1000)
+    path = [solved(solver, rng, base, row_0, row_1) for row_0, row_1 in path_homes]
+    twin, request = (solved(solver, rng, base, way_0[0], way_1[0]) for _ in range(2))
+    keys = walls + fillers + path + [twin, request]
+    if len(set(keys)) != len(keys):
+        raise RuntimeError("other_key_drop: two solved keys are equal")
+    return (wall_0, wall_1), way_0, way_1, walls, fillers, path, twin, request
+
+
+# Way 0 entries are learned first, so that each way 1 entry finds its way 0 home taken.
+def learning_order(path, twin):
+    return path[0::2] + [twin] + path[1::2]
+
+
+# SCENARIO ON THE REFERENCE MODEL
+def check_on_model(way_0, way_1, walls, fillers, path, twin, request):
+    model = m.Firewall()
+    model.tb_change(1000)
+    offer = m.sd_entry(0x01, SERVICE, INSTANCE, 1, 0xFFFFFF, 0, 1)
+    offer_option = m.endpoint_option(SERVER, False, SERVER_PORT)
+    model.frame(m.sd_frame(SERVER_NET | 0xFE, 0xEFFFFFFA, m.sd_payload([offer], [offer_option])), 0, VLAN)
+    for key in walls + fillers:
+        model.frame(static_add(key), m.CPU_PORT, 0)
+    for key in learning_order(path, twin):
+        model.frame(client_subscribe(key), 0, VLAN)
+    table = model.pinholes
+    planned = [(0, way_0[0], path[0]), (1, way_1[1], path[1]), (0, way_0[1], path[2]), (1, way_1[2], path[3]),
+               (0, way_0[2], path[4]), (1, way_1[0], twin)]
+    for way, row, key in planned:
+        if table.ways[way][row] is None or table.ways[way][row].key != key:
+            raise RuntimeError(f"other_key_drop: way {way} row {row} does not hold its planned entry")
+    if len(table.stash) != m.STASH_DEPTH:
+        raise RuntimeError("other_key_drop: the stash is not full")
+
+    trial = copy.deepcopy(table)
+    result = trial.insert(request, False, model.expiry_for(TTL), model.now)
+    if result.moves != m.MAX_MOVES or result.failed is None or result.failed.key != path[-1]:
+        raise RuntimeError(f"other_key_drop: the chain made {result.moves} moves and dropped {result.failed}")
+
+    model.frame(m.config_frame(m.OP_CLEAR_COUNTERS, 0), m.CPU_PORT, 0)
+    reports = len(model.reports)
+    model.frame(client_subscribe(request), 0, VLAN)
+    counters = {name: model.counters.low[m.CNT[name]] for name in ("PH_INSERT", "PH_REFRESH", "PH_FAIL", "PH_AGED")}
+    if counters != {"PH_INSERT": 1, "PH_REFRESH": 0, "PH_FAIL": 1, "PH_AGED": 0}:
+        raise RuntimeError(f"other_key_drop: model counters {counters}")
+    failure = model.reports[reports:]
+    first_word = (m.MSG_PH_FAIL << 56) | (TTL + 1)
+    if len(failure) != 1 or failure[0].words[0].value != first_word \
+            or failure[0].words[2].value != path[-1] & ((1 << 64) - 1):
+        raise RuntimeError("other_key_drop: the model did not report the last path entry")
+
+    # Table after the drop
+    for key in path[:-1] + [twin, request]:
+        if not table.lookup(key, model.now):
+            raise RuntimeError("other_key_drop: an entry that was not dropped is missing")
+    if table.lookup(path[-1], model.now) or table.ways[1][way_1[0]].key != request:
+        raise RuntimeError("other_key_drop: the table after the drop is not as planned")
+    return result.moves, first_word
+
+
+# OUTPUT
+def main():
+    wall_rows, way_0, way_1, walls, fillers, path, twin, request = choose_other_keys()
+    moves, first_word = check_on_model(way_0, way_1, walls, fillers, path, twin, request)
+    order = learning_order(path, twin)
+    print(f"// Generated by {COMMAND}; do not edit.")
+    print(f"// Home rows: walls {wall_rows[0]} and {wall_rows[1]}, request and twin {way_0[0]} and {way_1[0]}, path "
+          f"{way_0[0]}-{way_1[1]}-{way_0[1]}-{way_1[2]}-{way_0[2]}-{wall_rows[1]}.")
+    print(f"// The model drops the last path entry after {moves} moves with PH_FAIL word 0 {first_word:016x}.")
+    print("localparam logic [47:0] OTHER_RESIDENT_CLIENTS [%d] = '{" % len(order))
+    print(",\n".join("  48'h%08x_%04x" % higher(key) for key in order))
+    print("};")
+    print("localparam int          OTHER_DROPPED         = %d;" % order.index(path[-1]))
+    print("localparam logic [47:0] OTHER_REQUEST_CLIENT  = 48'h%08x_%04x;" % higher(request))
+
+
+if __name__ == "__main__":
+    main()
