// Self-checking top-level testbench of Lochan-FW, driven by the run programs in tests/cases.
`timescale 1ns / 1ps

module lochan_fw_tb;

  // PROGRAM OPCODES
  localparam logic [7:0] OP_HEADER     = 8'h00;
  localparam logic [7:0] OP_FRAME      = 8'h01;
  localparam logic [7:0] OP_BEAT       = 8'h02;
  localparam logic [7:0] OP_PACKET     = 8'h03;
  localparam logic [7:0] OP_CONFIG     = 8'h04;
  localparam logic [7:0] OP_WAIT       = 8'h10;
  localparam logic [7:0] OP_MARK       = 8'h11;
  localparam logic [7:0] OP_UNTIL      = 8'h12;
  localparam logic [7:0] OP_ALIGN      = 8'h13;
  localparam logic [7:0] OP_TAP_LOW    = 8'h14;
  localparam logic [7:0] OP_TB_SET     = 8'h20;
  localparam logic [7:0] OP_TB_RUN     = 8'h21;
  localparam logic [7:0] OP_TB_CLOCK   = 8'h22;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_RESUME     = 8'h31;
  localparam logic [7:0] OP_SCAN_RESET = 8'h32;
  localparam logic [7:0] OP_TB_RESET   = 8'h38;
  localparam logic [7:0] OP_READY      = 8'h40;
  localparam logic [7:0] OP_PROBE      = 8'h48;
  localparam logic [7:0] OP_SELECT     = 8'h49;
  localparam logic [7:0] OP_SECTION    = 8'h4A;
  localparam logic [7:0] OP_SECTIONS   = 8'h4B;
  localparam logic [7:0] OP_EXPECT     = 8'h50;
  localparam logic [7:0] OP_DRAIN      = 8'h60;
  localparam logic [7:0] OP_FIGURES    = 8'h70;
  localparam logic [7:0] OP_END        = 8'hFF;

  localparam int PROGRAM_WORDS = 16384;
  localparam int CLEAR_CYCLES  = 512;
  localparam int DRAIN_LIMIT   = 400000;
  localparam int VERDICT_LIMIT = 64;

  typedef struct packed {
    logic [1:0]       last_word;
    logic             optional;
    logic [2:0]       ranged;
    logic [2:0][63:0] value;
    logic [2:0][31:0] high;
  } message_t;

  // CLOCKS
  real  period_ns;
  logic clk_core     = 1'b0;
  logic clk_tb       = 1'b0;
  logic tb_clock_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = !clk_core;
    end
  end

  // The time-base clock starts at an odd phase so that its edges never meet the core clock's.
  initial begin
    #13.37;
    forever begin
      #20.0;
      if (tb_clock_run) begin
        clk_tb = !clk_tb;
      end
    end
  end

  // DUT
  logic         rst_core_n = 1'b0;
  logic         rst_tb_n   = 1'b0;
  logic         tap_tvalid = 1'b0;
  logic         tap_tready;
  logic [127:0] tap_tdata  = '0;
  logic [15:0]  tap_tkeep  = '0;
  logic         tap_tlast  = 1'b0;
  logic [15:0]  tap_tuser  = '0;
  logic         verdict_valid;
  logic         verdict_ready = 1'b0;
  logic         verdict_permit;
  logic [2:0]   verdict_reason;
  logic         report_tvalid;
  logic         report_tready = 1'b0;
  logic [63:0]  report_tdata;
  logic         report_tlast;
  logic [15:0]  tb_seconds = '0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  lochan_fw dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .tap_tvalid     (tap_tvalid),
    .tap_tready     (tap_tready),
    .tap_tdata      (tap_tdata),
    .tap_tkeep      (tap_tkeep),
    .tap_tlast      (tap_tlast),
    .tap_tuser      (tap_tuser),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_permit (verdict_permit),
    .verdict_reason (verdict_reason),
    .report_tvalid  (report_tvalid),
    .report_tready  (report_tready),
    .report_tdata   (report_tdata),
    .report_tlast   (report_tlast),
    .clk_tb         (clk_tb),
    .rst_tb_n       (rst_tb_n),
    .tb_seconds     (tb_seconds),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string          test_name;
  logic [175:0]   program_words [PROGRAM_WORDS];
  int             pc;
  longint         cycle;
  longint         watchdog;
  longint         mark_cycle;
  int             frames_sent;
  int             verdicts_checked;
  int             messages_checked;
  int             resets_seen;
  logic [31:0]    random_state;
  int             verdict_percent;
  int             report_percent;
  longint         ready_restore_cycle;
  int             probe_hits;
  logic           probe_missed;
  int             probe_offset;

  // EXPECTED AND SEEN
  logic [4:0]     expected_verdicts [$];
  longint         frame_starts [$];
  longint         frame_complete [$];
  logic           frame_windows [$];
  int             frame_numbers [$];
  message_t       expected_messages [$];
  message_t       received_messages [$];
  message_t       building;
  int             building_words;
  logic [63:0]    received_words [3];
  int             received_count;
  logic           trace;
  logic           keep_going;
  int             mismatches;

  // HANDSHAKE SAMPLES
  logic           tap_ready_seen;
  logic           verdict_valid_seen;
  logic           verdict_permit_seen;
  logic [2:0]     verdict_reason_seen;
  logic           report_valid_seen;
  logic [63:0]    report_data_seen;
  logic           report_last_seen;
  logic           tap_fire;
  longint         verdict_first_cycle;
  logic           verdict_waiting;

  // RESET SEQUENCING
  longint         core_reset_countdown;
  longint         core_reset_hold;
  logic           core_reset_held;
  logic           core_reset_hit;
  longint         core_release_cycle;
  longint         tb_reset_countdown;
  longint         tb_reset_hold;
  logic           tb_reset_held;
  logic           tb_apply_requested;
  logic           tb_apply_after_release;
  logic [15:0]    tb_value_after_release;

  // TIME BASE DRIVE
  logic [15:0]    tb_count;
  logic           tb_set_pending;
  logic [15:0]    tb_set_value;
  int             tb_run_left;
  int             tb_run_period;
  int             tb_run_phase;

  // FIGURES
  longint         latency_worst;
  longint         backpressure_cycle;
  longint         window_pairs;
  longint         window_cycles;
  logic           previous_window;
  longint         previous_verdict_cycle;

  // ERRORS
  task automatic fail(input string message);
    $display("BENCH FAIL run %s cycle %0d frame %0d verdict %0d report %0d: %s", test_name, cycle, frames_sent,
             verdicts_checked, messages_checked, message);
    $finish;
    forever begin
      #1000;
    end
  endtask

  // With +keep_going a mismatch is counted and the run goes on, to show every mismatch of a run.
  task automatic mismatch(input string message);
    if (!keep_going) begin
      fail(message);
    end
    mismatches++;
    $display("BENCH FAIL run %s cycle %0d frame %0d verdict %0d report %0d: %s", test_name, cycle, frames_sent,
             verdicts_checked, messages_checked, message);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // TIME-BASE DRIVER
  always @(posedge clk_tb) begin
    #1;
    if (tb_run_left > 0) begin
      if (tb_run_phase >= tb_run_period - 1) begin
        tb_count     = tb_count + 16'd1;
        tb_run_left  = tb_run_left - 1;
        tb_run_phase = 0;
      end else begin
        tb_run_phase = tb_run_phase + 1;
      end
    end else if (tb_set_pending) begin
      tb_count       = tb_set_value;
      tb_set_pending = 1'b0;
    end
    if (tb_apply_after_release && rst_tb_n) begin
      tb_count               = tb_value_after_release;
      tb_apply_after_release = 1'b0;
    end
    tb_seconds = to_gray(tb_count);
  end

  // REPORT MATCHING
  function automatic logic word_matches(input message_t expected, input int index, input logic [63:0] seen);
    logic [31:0] low;
    logic [31:0] high;
    low  = expected.value[index][31:0];
    high = expected.high[index];
    if (seen[63:32] !== expected.value[index][63:32]) begin
      return 1'b0;
    end
    if (!expected.ranged[index]) begin
      return seen[31:0] === low;
    end
    return seen[31:0] >= low && seen[31:0] <= high;
  endfunction

  function automatic logic message_matches(input message_t expected, input message_t seen);
    if (expected.last_word != seen.last_word) begin
      return 1'b0;
    end
    for (int index = 0; index <= int'(seen.last_word); index++) begin
      if (!word_matches(expected, index, seen.value[index])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string message_text(input message_t message);
    string text;
    text = "";
    for (int index = 0; index <= int'(message.last_word); index++) begin
      text = {text, $sformatf(" %016h", message.value[index])};
    end
    return text;
  endfunction

  // Received messages wait for their expectation, because a report caused by time can leave the DUT before the
  // program reaches the point that expects it.
  task automatic match_messages();
    while (received_messages.size() != 0 && expected_messages.size() != 0) begin
      message_t seen;
      logic     matched;
      seen    = received_messages[0];
      matched = 1'b0;
      if (message_matches(expected_messages[0], seen)) begin
        void'(expected_messages.pop_front());
        matched = 1'b1;
      end
      if (!matched && expected_messages[0].optional) begin
        void'(expected_messages.pop_front());
        continue;
      end
      if (!matched) begin
        mismatch($sformatf("report message expected%s (low word up to %08h), seen%s", message_text(expected_messages[0]),
                           expected_messages[0].high[0], message_text(seen)));
        void'(expected_messages.pop_front());
      end
      void'(received_messages.pop_front());
      messages_checked++;
    end
    if (received_messages.size() > 32) begin
      fail($sformatf("report messages not expected, first%s", message_text(received_messages[0])));
    end
  endtask

  task automatic receive_message();
    message_t seen;
    seen = '0;
    for (int index = 0; index < received_count; index++) begin
      seen.value[index] = received_words[index];
    end
    seen.last_word = 2'(received_count - 1);
    received_count = 0;
    if (trace) begin
      $display("trace cycle %0d report%s", cycle, message_text(seen));
    end
    received_messages.push_back(seen);
    match_messages();
  endtask

  function automatic int required_messages();
    int count;
    count = 0;
    foreach (expected_messages[index]) begin
      if (!expected_messages[index].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  // FLUSH AT A CORE RESET
  task automatic flush_switch_side();
    match_messages();
    if (received_messages.size() != 0) begin
      fail($sformatf("report message not expected before the core reset:%s", message_text(received_messages[0])));
    end
    expected_verdicts.delete();
    frame_starts.delete();
    frame_complete.delete();
    frame_windows.delete();
    frame_numbers.delete();
    expected_messages.delete();
    received_count     = 0;
    verdict_waiting    = 1'b0;
    previous_window    = 1'b0;
    tap_tvalid         = 1'b0;
    tap_tlast          = 1'b0;
  endtask

  // ONE CLOCK CYCLE
  // Inputs change and outputs are sampled 1 ns after each rising edge, so every handshake is judged from the
  // values that the DUT saw at the edge.
  task automatic step();
    logic in_reset;
    logic verdict_fire;
    logic report_fire;

    @(posedge clk_core);
    #1;
    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog expired with %0d verdicts and %0d report messages outstanding", expected_verdicts.size(),
                     required_messages()));
    end

    in_reset     = !rst_core_n;
    tap_fire     = tap_tvalid && tap_ready_seen && !in_reset;
    verdict_fire = verdict_valid_seen && verdict_ready && !in_reset;
    report_fire  = report_valid_seen && report_tready && !in_reset;

    // VERDICTS
    if (verdict_fire) begin
      logic [4:0] expected;
      longint     latency;
      if (expected_verdicts.size() == 0) begin
        fail($sformatf("verdict not expected: permit %0d reason %0d", verdict_permit_seen, verdict_reason_seen));
      end
      expected = expected_verdicts.pop_front();
      if (trace) begin
        $display("trace cycle %0d frame %0d verdict permit %0d reason %0d", cycle, frame_numbers[0], verdict_permit_seen,
                 verdict_reason_seen);
      end
      // A probe frame is HIT or MISS, and the HITs of one probe come first.
      if (expected[4] && {verdict_permit_seen, verdict_reason_seen} === 4'b1000) begin
        if (probe_missed) begin
          mismatch($sformatf("frame %0d: probe HIT after a probe MISS", frame_numbers[0]));
        end
        probe_hits++;
      end else if (expected[4] && {verdict_permit_seen, verdict_reason_seen} === expected[3:0]) begin
        probe_missed = 1'b1;
      end else if ({verdict_permit_seen, verdict_reason_seen} !== expected[3:0]) begin
        mismatch($sformatf("frame %0d: verdict expected permit %0d reason %0d, seen permit %0d reason %0d",
                       frame_numbers[0], expected[3], expected[2:0], verdict_permit_seen, verdict_reason_seen));
      end
      latency = verdict_first_cycle - frame_starts[0];
      if (frame_starts[0] > backpressure_cycle && latency > latency_worst) begin
        latency_worst = latency;
      end
      if (frame_windows[0] && previous_window) begin
        window_pairs++;
        window_cycles += cycle - previous_verdict_cycle;
      end
      previous_window        = frame_windows[0];
      previous_verdict_cycle = cycle;
      void'(frame_starts.pop_front());
      void'(frame_complete.pop_front());
      void'(frame_windows.pop_front());
      void'(frame_numbers.pop_front());
      verdicts_checked++;
      verdict_waiting = 1'b0;
    end else if (verdict_valid_seen && !in_reset && rst_core_n) begin
      if (!verdict_valid) begin
        fail("verdict_valid fell without a transfer");
      end
      if ({verdict_permit, verdict_reason} !== {verdict_permit_seen, verdict_reason_seen}) begin
        fail("verdict changed while waiting for verdict_ready");
      end
    end

    // REPORT WORDS
    if (report_fire) begin
      if (received_count >= 3) begin
        fail("report message longer than three words");
      end
      received_words[received_count] = report_data_seen;
      received_count++;
      if (report_last_seen) begin
        receive_message();
      end
    end else if (report_valid_seen && !in_reset && rst_core_n) begin
      if (!report_tvalid) begin
        fail("report_tvalid fell without a transfer");
      end
      if ({report_tdata, report_tlast} !== {report_data_seen, report_last_seen}) begin
        fail("report word changed while waiting for report_tready");
      end
    end

    // SAMPLES FOR THE NEXT EDGE
    tap_ready_seen      = tap_tready;
    verdict_valid_seen  = verdict_valid;
    verdict_permit_seen = verdict_permit;
    verdict_reason_seen = verdict_reason;
    report_valid_seen   = report_tvalid;
    report_data_seen    = report_tdata;
    report_last_seen    = report_tlast;
    if (verdict_valid && !verdict_waiting) begin
      verdict_first_cycle = cycle;
      verdict_waiting     = 1'b1;
    end

    // VALID MUST NOT WAIT FOR READY
    // The timer starts when the beat that holds the ports (beat 2), or a shorter frame's last beat, has been taken.
    if (rst_core_n && !verdict_valid && frame_complete.size() != 0 && frame_complete[0] >= 0 &&
        cycle - frame_complete[0] > VERDICT_LIMIT) begin
      fail($sformatf("no verdict for frame %0d %0d cycles after its beat 2", frame_numbers[0], cycle - frame_complete[0]));
    end

    // RESET RULES AT THE PORTS
    if (!rst_core_n && (tap_tready || verdict_valid || report_tvalid)) begin
      fail("an output is active while rst_core_n is low");
    end
    if (tap_tready && cycle - core_release_cycle < CLEAR_CYCLES) begin
      fail($sformatf("tap_tready high %0d cycles after the core reset, before the table clear", cycle - core_release_cycle));
    end

    // READY INPUTS
    if (ready_restore_cycle > 0 && cycle >= ready_restore_cycle) begin
      verdict_percent     = 100;
      report_percent      = 100;
      ready_restore_cycle = 0;
    end
    verdict_ready = (next_random() % 100) < verdict_percent;
    report_tready = (next_random() % 100) < report_percent;
    if (!verdict_ready) begin
      backpressure_cycle = cycle;
    end

    // CORE RESET SEQUENCE
    if (core_reset_countdown == 0) begin
      rst_core_n           = 1'b0;
      core_reset_countdown = -1;
      core_reset_held      = 1'b1;
      core_reset_hit       = 1'b1;
      resets_seen++;
      flush_switch_side();
    end else if (core_reset_countdown > 0) begin
      core_reset_countdown--;
    end else if (core_reset_held && core_reset_hold > 0) begin
      core_reset_hold--;
    end else if (core_reset_held) begin
      rst_core_n         = 1'b1;
      core_reset_held    = 1'b0;
      core_release_cycle = cycle;
    end

    // TIME-BASE RESET SEQUENCE
    if (tb_reset_countdown == 0) begin
      rst_tb_n           = 1'b0;
      tb_reset_countdown = -1;
      tb_reset_held      = 1'b1;
    end else if (tb_reset_countdown > 0) begin
      tb_reset_countdown--;
    end else if (tb_reset_held && tb_reset_hold > 0) begin
      tb_reset_hold--;
    end else if (tb_reset_held) begin
      rst_tb_n               = 1'b1;
      tb_reset_held          = 1'b0;
      tb_apply_after_release = tb_apply_requested;
    end
  endtask

  task automatic idle_step();
    tap_tvalid = 1'b0;
    tap_tlast  = 1'b0;
    step();
  endtask

  // FRAME BYTES OF A COMPACT PACKET
  function automatic logic [7:0] packet_byte(input logic [175:0] command, input int index);
    logic        has_tag;
    logic        tcp;
    int          l3;
    int          offset;
    logic [15:0] length;
    has_tag = command[137];
    tcp    = command[138];
    length = command[31:16];
    if (index >= int'(length)) begin
      return 8'h00;
    end
    if (index < 12) begin
      return (index == 0 || index == 6) ? 8'h02 : (index == 5) ? 8'h01 : (index == 11) ? 8'h02 : 8'h00;
    end
    if (has_tag && index < 16) begin
      case (index)
        12:      return 8'h81;
        13:      return 8'h00;
        14:      return command[15:8];
        default: return command[7:0];
      endcase
    end
    l3 = has_tag ? 18 : 14;
    if (index == l3 - 2) begin
      return 8'h08;
    end
    if (index == l3 - 1) begin
      return 8'h00;
    end
    offset = index - l3;
    case (offset)
      0:       return 8'h45;
      3:       return tcp ? 8'd40 : 8'd28;
      4:       return 8'h12;
      5:       return 8'h34;
      6:       return 8'h40;
      8:       return 8'h40;
      9:       return tcp ? 8'd6 : 8'd17;
      12:      return command[127:120];
      13:      return command[119:112];
      14:      return command[111:104];
      15:      return command[103:96];
      16:      return command[79:72];
      17:      return command[71:64];
      18:      return command[63:56];
      19:      return command[55:48];
      20:      return command[95:88];
      21:      return command[87:80];
      22:      return command[47:40];
      23:      return command[39:32];
      25:      return tcp ? 8'h00 : 8'h08;
      32:      return tcp ? 8'h50 : 8'h00;
      33:      return tcp ? 8'h02 : 8'h00;
      default: return 8'h00;
    endcase
  endfunction

  // FRAME BYTES OF A COMPACT CONFIGURATION FRAME
  function automatic logic [7:0] config_byte(input logic [175:0] command, input int index);
    if (index >= int'(command[151:144])) begin
      return 8'h00;
    end
    if (index < 12) begin
      return (index == 0 || index == 6) ? 8'h02 : (index == 5) ? 8'h01 : (index == 11) ? 8'h02 : 8'h00;
    end
    if (index == 12) begin
      return 8'h88;
    end
    if (index == 13) begin
      return 8'hB5;
    end
    if (index < 32) begin
      return command[8 * (index - 14) +: 8];
    end
    return 8'h00;
  endfunction

  // SEND ONE FRAME
  task automatic send_frame(input logic [175:0] command);
    logic        compact;
    logic        config_frame;
    int          beats;
    int          length;
    logic [15:0] tuser;
    logic [4:0]  expected;
    compact      = command[175:168] == OP_PACKET;
    config_frame = command[175:168] == OP_CONFIG;
    tuser        = command[167:152];
    expected     = {command[139], command[132], command[130:128]};
    if (compact) begin
      length = int'(command[31:16]);
      beats  = (length + 15) / 16;
    end else if (config_frame) begin
      length   = int'(command[151:144]);
      beats    = (length + 15) / 16;
      expected = {2'b00, 3'd4};
    end else begin
      beats  = int'(command[151:140]);
      length = 0;
    end

    for (int beat = 0; beat < beats; beat++) begin
      tap_tvalid = 1'b1;
      tap_tlast  = beat == beats - 1;
      tap_tuser  = beat == 0 ? tuser : ~tuser;
      if (compact || config_frame) begin
        for (int lane = 0; lane < 16; lane++) begin
          tap_tdata[8 * lane +: 8] = compact ? packet_byte(command, 16 * beat + lane) : config_byte(command, 16 * beat + lane);
          tap_tkeep[lane]          = 16 * beat + lane < length;
        end
      end else begin
        tap_tdata = program_words[pc + 1 + beat][127:0];
        tap_tkeep = program_words[pc + 1 + beat][143:128];
      end
      do begin
        step();
        if (core_reset_hit) begin
          return;
        end
      end while (!tap_fire);
      if (beat == 0) begin
        expected_verdicts.push_back(expected);
        frame_starts.push_back(cycle - 1);
        frame_complete.push_back(-1);
        frame_windows.push_back(command[136] && !config_frame);
        frame_numbers.push_back(frames_sent);
        frames_sent++;
      end
      if ((beat == 2 || (beat < 2 && beat == beats - 1)) && frame_numbers.size() != 0 &&
          frame_numbers[frame_numbers.size() - 1] == frames_sent - 1) begin
        frame_complete[frame_complete.size() - 1] = cycle - 1;
      end
    end
    if (!compact && !config_frame) begin
      pc += beats;
    end
  endtask

  // BOTH RESETS WITH SCAN_EN RAISED
  // scan_en goes high only while both resets are held, since leaving shift mode must be followed by a core reset.
  task automatic scan_reset(input longint hold);
    rst_core_n = 1'b0;
    rst_tb_n   = 1'b0;
    resets_seen++;
    flush_switch_side();
    for (int count = 0; count < 4; count++) begin
      idle_step();
    end
    scan_en = 1'b1;
    for (longint count = 0; count < hold; count++) begin
      idle_step();
    end
    scan_en = 1'b0;
    for (int count = 0; count < 4; count++) begin
      idle_step();
    end
    rst_tb_n = 1'b1;
    for (int count = 0; count < 24; count++) begin
      idle_step();
    end
    rst_core_n         = 1'b1;
    core_release_cycle = cycle;
  endtask

  // WAITS
  task automatic wait_cycles(input longint cycles);
    for (longint count = 0; count < cycles && !core_reset_hit; count++) begin
      idle_step();
    end
  endtask

  task automatic drain(input longint extra);
    longint start;
    start = cycle;
    while ((expected_verdicts.size() != 0 || required_messages() != 0 || received_count != 0 ||
            received_messages.size() != 0) && !core_reset_hit) begin
      if (received_messages.size() != 0 && expected_messages.size() == 0) begin
        fail($sformatf("report message not expected:%s", message_text(received_messages[0])));
      end
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("still waiting for %0d verdicts and %0d report messages", expected_verdicts.size(),
                       required_messages()));
      end
      idle_step();
    end
    wait_cycles(extra);
    if (!core_reset_hit) begin
      expected_messages.delete();
    end
  endtask

  // EXPECTED REPORT WORDS
  task automatic expect_word(input logic [175:0] command);
    logic [7:0] flags;
    flags = command[167:160];
    building.value[building_words]  = command[127:64];
    building.high[building_words]   = command[31:0];
    building.ranged[building_words] = flags[2];
    building.optional               = flags[1];
    if (flags[0]) begin
      building.last_word = 2'(building_words);
      expected_messages.push_back(building);
      building       = '0;
      building_words = 0;
      match_messages();
    end else begin
      building_words++;
    end
  endtask

  // FIGURES
  task automatic print_figures();
    real rate;
    rate = window_cycles == 0 ? 0.0 : 1000.0 * real'(window_pairs) / (real'(window_cycles) * period_ns);
    $display("FIGURE lookups_per_us %0.2f", rate);
    $display("FIGURE verdict_latency_cycles %0d", latency_worst);
    if (latency_worst > 14) begin
      fail($sformatf("worst verdict latency %0d cycles is over the limit of 14", latency_worst));
    end
  endtask

  // STASH DEPTH
  // The probe gives the stash depth of the DUT, and the program goes on with the section written for that depth.
  task automatic select_section();
    int depth;
    while (expected_verdicts.size() != 0 && !core_reset_hit) begin
      idle_step();
    end
    depth = probe_hits + probe_offset;
    $display("run %s: stash depth %0d", test_name, depth);
    if (depth < 4 || depth > 12) begin
      fail($sformatf("stash depth %0d is outside 4 to 12", depth));
    end
    while (!(program_words[pc][175:168] == OP_SECTION && int'(program_words[pc][7:0]) == depth)) begin
      if (program_words[pc][175:168] == OP_SECTIONS || pc >= PROGRAM_WORDS - 1) begin
        fail($sformatf("no program section for stash depth %0d", depth));
      end
      pc++;
    end
  endtask

  // PROGRAM INTERPRETER
  task automatic run_program();
    logic [175:0] command;
    logic [7:0]   op;
    forever begin
      if (pc >= PROGRAM_WORDS) begin
        fail("program ran past its end");
      end
      command = program_words[pc];
      op      = command[175:168];
      case (op)
        OP_FRAME, OP_PACKET, OP_CONFIG: begin
          send_frame(command);
        end
        OP_BEAT: begin
          fail($sformatf("beat word without a frame at word %0d", pc));
        end
        OP_WAIT: begin
          wait_cycles(longint'(command[31:0]));
        end
        OP_MARK: begin
          mark_cycle = cycle;
        end
        OP_UNTIL: begin
          if (cycle > mark_cycle + longint'(command[31:0])) begin
            fail($sformatf("schedule overrun: %0d cycles after the mark, due at %0d", cycle - mark_cycle, command[31:0]));
          end
          while (cycle < mark_cycle + longint'(command[31:0]) && !core_reset_hit) begin
            idle_step();
          end
        end
        OP_ALIGN: begin
          while (cycle % longint'(command[31:16]) != longint'(command[15:0]) && !core_reset_hit) begin
            idle_step();
          end
        end
        OP_TAP_LOW: begin
          for (longint count = 0; count < longint'(command[31:0]) && !core_reset_hit; count++) begin
            idle_step();
            if (tap_tready) begin
              mismatch($sformatf("tap_tready high %0d cycles after the mark, %0d cycles into a hold of %0d",
                                 cycle - mark_cycle, count, command[31:0]));
              break;
            end
          end
        end
        OP_TB_SET: begin
          tb_set_value   = command[15:0];
          tb_set_pending = 1'b1;
          while (command[16] && tb_set_pending && !core_reset_hit) begin
            idle_step();
          end
        end
        OP_TB_RUN: begin
          tb_run_period = int'(command[47:32]);
          tb_run_phase  = 0;
          tb_run_left   = int'(command[31:0]);
          while (tb_run_left > 0 && !core_reset_hit) begin
            idle_step();
          end
        end
        OP_PROBE: begin
          probe_hits   = 0;
          probe_missed = 1'b0;
          probe_offset = int'(command[15:8]);
        end
        OP_SELECT: begin
          select_section();
        end
        OP_SECTION: begin
          while (program_words[pc][175:168] != OP_SECTIONS) begin
            pc++;
          end
        end
        OP_SECTIONS: begin
        end
        OP_TB_CLOCK: begin
          tb_clock_run = command[0];
        end
        OP_CORE_RESET: begin
          core_reset_countdown = longint'(command[31:0]);
          core_reset_hold      = longint'(command[63:32]);
        end
        OP_RESUME: begin
          if (core_reset_countdown < 0) begin
            fail("resume point without a pending core reset");
          end
          while (core_reset_countdown >= 0) begin
            idle_step();
          end
          pc--;
        end
        OP_SCAN_RESET: begin
          scan_reset(longint'(command[31:0]));
        end
        OP_TB_RESET: begin
          tb_reset_countdown     = longint'(command[31:0]);
          tb_reset_hold          = longint'(command[63:32]);
          tb_apply_requested     = command[80];
          tb_value_after_release = command[79:64];
        end
        OP_READY: begin
          verdict_percent     = int'(command[7:0]);
          report_percent      = int'(command[15:8]);
          ready_restore_cycle = command[47:16] == 0 ? 0 : cycle + longint'(command[47:16]);
        end
        OP_EXPECT: begin
          expect_word(command);
        end
        OP_DRAIN: begin
          drain(longint'(command[31:0]));
        end
        OP_FIGURES: begin
          print_figures();
        end
        OP_END: begin
          return;
        end
        default: begin
          fail($sformatf("unknown program word %044h at %0d", command, pc));
        end
      endcase

      pc++;
      if (core_reset_hit) begin
        while (pc < PROGRAM_WORDS && program_words[pc][175:168] != OP_RESUME) begin
          pc++;
        end
        while (!rst_core_n) begin
          idle_step();
        end
        core_reset_hit = 1'b0;
        building       = '0;
        building_words = 0;
        pc++;
      end
    end
  endtask

  // DIRECTED RUN OWN_KEY_DROP
  // The program is built here rather than read from a file. Two static walls fill both homes of the stash fillers,
  // and the fillers fill the stash at any depth from 4 to 12. The resident learned entry and the request share a
  // way 0 home and a static way 1 home, so the request's own key takes the resident's row at the first move and the
  // two swap in that row. After the sixteenth move the request's key is in hand and is dropped at the full stash.
  // Generated by python3 tests/cases/own_key_drop_keys.py; do not edit.
  // Home rows: walls 126 and 228, resident and request 63 and 228.
  // The model drops the request after 16 moves with PH_FAIL word 0 0300000000000259.
  localparam logic [47:0] DROP_STATIC_CLIENTS [14] = '{
    48'hc0a8e58d_ab62,
    48'hc0a879eb_0d3b,
    48'hc0a85bc4_0e35,
    48'hc0a8ca22_1b54,
    48'hc0a8ae44_074f,
    48'hc0a8238f_c7cc,
    48'hc0a8df55_cbe3,
    48'hc0a8b4b8_69c4,
    48'hc0a8d06a_9b85,
    48'hc0a8f403_0257,
    48'hc0a8ccbc_35e4,
    48'hc0a84b5c_c675,
    48'hc0a8be7c_3f5f,
    48'hc0a8130c_dc67
  };
  localparam logic [47:0] DROP_RESIDENT_CLIENT = 48'h0a010672_d6d6;
  localparam logic [47:0] DROP_REQUEST_CLIENT  = 48'h0a016008_263c;

  localparam logic [11:0] DROP_VLAN          = 12'h0D7;
  localparam logic [15:0] DROP_SERVICE       = 16'h4D00;
  localparam logic [15:0] DROP_INSTANCE      = 16'h0001;
  localparam logic [47:0] DROP_SERVER        = {32'h0A00D701, 16'd30500};
  localparam logic [47:0] DROP_STATIC_SERVER = {32'h0A00D702, 16'd443};
  localparam logic [23:0] DROP_TTL           = 24'd600;
  localparam int          DROP_WALLS         = 2;        // first two static clients
  localparam int          DROP_SURE_STASHED  = 4;        // smallest accepted stash depth

  localparam logic [7:0]  COUNTER_PH_INSERT  = 8'd7;
  localparam logic [7:0]  COUNTER_PH_REFRESH = 8'd8;
  localparam logic [7:0]  COUNTER_PH_FAIL    = 8'd9;
  localparam logic [7:0]  COUNTER_PH_AGED    = 8'd11;

  int program_end;

  task automatic add_word(input logic [7:0] op, input logic [167:0] value);
    program_words[program_end] = {op, value};
    program_end++;
  endtask

  task automatic add_expect(input logic [63:0] value, input logic last, input logic optional);
    add_word(OP_EXPECT, {6'd0, optional, last, 32'd0, value, 64'd0});
  endtask

  task automatic add_ph_fail(input logic [108:0] key, input logic static_entry, input logic [15:0] expiry,
                             input logic optional);
    add_expect({8'h03, 7'd0, static_entry, 32'd0, expiry}, 1'b0, optional);
    add_expect({19'd0, key[108:64]}, 1'b0, optional);
    add_expect(key[63:0], 1'b1, optional);
  endtask

  // The lower endpoint of every key here is the server's.
  function automatic logic [108:0] drop_key(input logic [47:0] server, input logic [47:0] client);
    return {DROP_VLAN, 1'b0, server, client};
  endfunction

  task automatic add_config(input logic [7:0] opcode, input logic [7:0] sequence_number, input logic [127:0] operands);
    add_word(OP_CONFIG, {16'hA000, 8'd34, operands, sequence_number, opcode});
    add_word(OP_WAIT, 168'd300);
  endtask

  task automatic add_static(input logic [47:0] client, input logic [7:0] sequence_number);
    logic [127:0] fields;
    logic [127:0] operands;
    fields = {4'd0, DROP_VLAN, 8'd17, 8'd0, DROP_STATIC_SERVER, client};
    for (int index = 0; index < 16; index++) begin
      operands[8 * index +: 8] = fields[127 - 8 * index -: 8];
    end
    add_config(8'h04, sequence_number, operands);
    add_expect({8'h02, sequence_number, 8'h04, 8'h00, 32'd0}, 1'b1, 1'b0);
  endtask

  task automatic add_read_counter(input logic [7:0] index, input logic [31:0] value);
    add_config(8'h06, 8'h40 | index, {120'd0, index});
    add_expect({8'h01, 8'h40 | index, 8'd0, index, value}, 1'b1, 1'b0);
  endtask

  task automatic add_lookup(input logic [47:0] source, input logic [47:0] destination, input logic hit);
    add_word(OP_PACKET, {4'd0, DROP_VLAN, 12'd0, 4'd0, 3'd0, hit, 1'b0, hit ? 3'd0 : 3'd1, source[47:16], source[15:0],
                         destination[47:16], destination[15:0], 16'd64, 16'd0});
  endtask

  // SD frame with one entry and one UDP endpoint option, 98 bytes in 7 beats
  task automatic add_sd(input logic [7:0] kind, input logic [23:0] ttl, input logic [47:0] endpoint);
    logic [8*98-1:0] frame;
    logic [7:0]      bytes [98];
    logic [127:0]    entry;
    entry = kind == 8'h06 ? {kind, 16'd0, 8'h10, DROP_SERVICE, DROP_INSTANCE, 8'd1, ttl, 16'd0, 16'd1}
                          : {kind, 16'd0, 8'h10, DROP_SERVICE, DROP_INSTANCE, 8'd1, ttl, 32'd0};
    frame = {48'h020000000001, 48'h020000000002, 16'h0800,
             8'h45, 8'h00, 16'd84, 16'h1234, 16'h4000, 8'd64, 8'd17, 16'd0, 32'h0A0000FE, 32'hEFFFFFFA,
             16'd30490, 16'd30490, 16'd64, 16'd0,
             32'hFFFF8100, 32'd48, 32'h00010001, 32'h01010200,
             32'hC0000000, 32'd16, entry, 32'd12,
             16'd9, 8'h04, 8'h00, endpoint[47:16], 8'h00, 8'd17, endpoint[15:0]};
    for (int index = 0; index < 98; index++) begin
      bytes[index] = frame[8 * (97 - index) +: 8];
    end
    add_word(OP_FRAME, {4'd0, DROP_VLAN, 12'd7, 4'd0, 3'd0, 1'b1, 1'b0, 3'd2, 128'd0});
    for (int beat = 0; beat < 7; beat++) begin
      logic [127:0] data;
      logic [15:0]  keep;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 16 && 16 * beat + lane < 98; lane++) begin
        data[8 * lane +: 8] = bytes[16 * beat + lane];
        keep[lane]          = 1'b1;
      end
      add_word(OP_BEAT, {24'd0, keep, data});
    end
    add_word(OP_WAIT, 168'd600);
  endtask

  // Fillers beyond the stash depth are dropped with a PH_FAIL report of their own.
  task automatic add_offer_walls_stash();
    add_sd(8'h01, 24'hFFFFFF, DROP_SERVER);
    for (int index = 0; index < $size(DROP_STATIC_CLIENTS); index++) begin
      add_static(DROP_STATIC_CLIENTS[index], 8'(index));
      if (index >= DROP_WALLS + DROP_SURE_STASHED) begin
        add_ph_fail(drop_key(DROP_STATIC_SERVER, DROP_STATIC_CLIENTS[index]), 1'b1, 16'd0, 1'b1);
      end
    end
  endtask

  task automatic build_own_key_drop();
    logic [108:0] request_key;
    request_key = drop_key(DROP_SERVER, DROP_REQUEST_CLIENT);
    program_end = 0;
    add_word(OP_HEADER, {120'd0, 16'd1000, 32'd200000});

    // OFFER, WALLS AND FULL STASH
    add_offer_walls_stash();

    // RESIDENT ENTRY
    add_sd(8'h06, DROP_TTL, DROP_RESIDENT_CLIENT);
    add_lookup(DROP_RESIDENT_CLIENT, DROP_SERVER, 1'b1);
    add_lookup(DROP_REQUEST_CLIENT, DROP_SERVER, 1'b0);
    add_config(8'h07, 8'h20, 128'd0);
    add_expect({8'h02, 8'h20, 8'h07, 8'h00, 32'd0}, 1'b1, 1'b0);
    add_read_counter(COUNTER_PH_INSERT, 32'd0);
    add_read_counter(COUNTER_PH_FAIL, 32'd0);

    // REQUEST DROPPED AT THE CHAIN BOUND
    // The request counts PH_FAIL only, and its report gives its own key with expiry now + TTL + 1 at now 0.
    add_sd(8'h06, DROP_TTL, DROP_REQUEST_CLIENT);
    add_ph_fail(request_key, 1'b0, 16'(DROP_TTL + 1), 1'b0);
    add_read_counter(COUNTER_PH_INSERT, 32'd0);
    add_read_counter(COUNTER_PH_REFRESH, 32'd0);
    add_read_counter(COUNTER_PH_FAIL, 32'd1);
    add_read_counter(COUNTER_PH_AGED, 32'd0);

    // TABLE AFTER THE DROP
    add_lookup(DROP_REQUEST_CLIENT, DROP_SERVER, 1'b0);
    add_lookup(DROP_RESIDENT_CLIENT, DROP_SERVER, 1'b1);
    for (int index = 0; index < DROP_WALLS + DROP_SURE_STASHED; index++) begin
      add_lookup(DROP_STATIC_CLIENTS[index], DROP_STATIC_SERVER, 1'b1);
    end
    add_word(OP_END, 168'd0);
  endtask

  // DIRECTED RUN OTHER_KEY_DROP
  // Walls, fillers and offer are those of own_key_drop. Five learned entries form a path of homes from the request's
  // way 0 home to the way 1 wall, and a twin shares both home rows with the request. The chain runs out along the
  // path and back, puts the request into its way 1 home over the twin at move 11, and runs the path again from the
  // twin's way 0 home. Moves 3, 5, 6, 8, 13 and 15 write the request's way at other rows, and after move 16 the last
  // path entry is in hand and is dropped at the full stash.
  // Generated by python3 tests/cases/other_key_drop_keys.py; do not edit.
  // Home rows: walls 126 and 228, request and twin 232 and 441, path 232-474-444-401-288-228.
  // The model drops the last path entry after 16 moves with PH_FAIL word 0 0300000000000259.
  localparam logic [47:0] OTHER_RESIDENT_CLIENTS [6] = '{
    48'h0a01f735_35bf,
    48'h0a01030d_b3b8,
    48'h0a019819_6f9c,
    48'h0a01cdaa_8ec2,
    48'h0a01165e_2724,
    48'h0a014b01_2f60
  };
  localparam int          OTHER_DROPPED         = 2;
  localparam logic [47:0] OTHER_REQUEST_CLIENT  = 48'h0a017b70_0224;

  task automatic build_other_key_drop();
    logic [108:0] dropped_key;
    dropped_key = drop_key(DROP_SERVER, OTHER_RESIDENT_CLIENTS[OTHER_DROPPED]);
    program_end = 0;
    add_word(OP_HEADER, {120'd0, 16'd1000, 32'd200000});

    // OFFER, WALLS AND FULL STASH
    add_offer_walls_stash();

    // PATH AND TWIN
    for (int index = 0; index < $size(OTHER_RESIDENT_CLIENTS); index++) begin
      add_sd(8'h06, DROP_TTL, OTHER_RESIDENT_CLIENTS[index]);
    end
    for (int index = 0; index < $size(OTHER_RESIDENT_CLIENTS); index++) begin
      add_lookup(OTHER_RESIDENT_CLIENTS[index], DROP_SERVER, 1'b1);
    end
    add_lookup(OTHER_REQUEST_CLIENT, DROP_SERVER, 1'b0);
    add_config(8'h07, 8'h20, 128'd0);
    add_expect({8'h02, 8'h20, 8'h07, 8'h00, 32'd0}, 1'b1, 1'b0);

    // PATH ENTRY DROPPED AT THE CHAIN BOUND
    // The request is written, so it counts PH_INSERT, and the report gives the path entry's key and expiry.
    add_sd(8'h06, DROP_TTL, OTHER_REQUEST_CLIENT);
    add_ph_fail(dropped_key, 1'b0, 16'(DROP_TTL + 1), 1'b0);
    add_read_counter(COUNTER_PH_INSERT, 32'd1);
    add_read_counter(COUNTER_PH_REFRESH, 32'd0);
    add_read_counter(COUNTER_PH_FAIL, 32'd1);
    add_read_counter(COUNTER_PH_AGED, 32'd0);

    // TABLE AFTER THE DROP
    add_lookup(OTHER_REQUEST_CLIENT, DROP_SERVER, 1'b1);
    for (int index = 0; index < $size(OTHER_RESIDENT_CLIENTS); index++) begin
      add_lookup(OTHER_RESIDENT_CLIENTS[index], DROP_SERVER, index != OTHER_DROPPED);
    end
    for (int index = 0; index < DROP_WALLS + DROP_SURE_STASHED; index++) begin
      add_lookup(DROP_STATIC_CLIENTS[index], DROP_STATIC_SERVER, 1'b1);
    end
    add_word(OP_END, 168'd0);
  endtask

  // DIRECTED RUN REPORT_STALL
  // SET_POLICY frames arrive back to back while report_tready is low. The queue and the output stage take seven
  // answers, and the rest wait in the configuration unit. Eleven frames are sent because the tap is held only when
  // more than three answers wait. Every answer must leave in order after the release.
  localparam int          STALL_FRAMES        = 11;
  localparam int          STALL_RELEASE       = 1500;
  localparam int          STALL_SETTLE        = 100;
  localparam logic [7:0]  COUNTER_REPORT_DROP = 8'd15;

  task automatic build_report_stall();
    program_end = 0;
    add_word(OP_HEADER, {120'd0, 16'd1000, 32'd6000});
    add_word(OP_WAIT, 168'(CLEAR_CYCLES + 16));

    // ANSWERS HELD
    add_word(OP_MARK, 168'd0);
    add_word(OP_READY, {136'd0, 16'd0, 8'd0, 8'd100});
    for (int sequence_number = 1; sequence_number <= STALL_FRAMES; sequence_number++) begin
      add_word(OP_CONFIG, {16'hA000, 8'd34, 127'd0, 1'(sequence_number - 1), 8'(sequence_number), 8'h01});
      add_expect({8'h02, 8'(sequence_number), 8'h01, 8'h00, 32'd0}, 1'b1, 1'b0);
    end

    // TAP HELD UNTIL THE RELEASE
    add_word(OP_WAIT, 168'(STALL_SETTLE));
    add_word(OP_TAP_LOW, 168'(STALL_RELEASE - 2 * STALL_SETTLE));

    // RELEASE
    add_word(OP_UNTIL, 168'(STALL_RELEASE));
    add_word(OP_READY, {136'd0, 16'd0, 8'd100, 8'd100});
    add_read_counter(COUNTER_REPORT_DROP, 32'd0);
    add_word(OP_END, 168'd0);
  endtask

  // MAIN
  // A run may name a second program with +then=NAME. It follows the first after both resets,
  // as a run of its own, and the bench passes only if both do.
  initial begin
    string path;
    string then_name;
    string programs[$];
    logic [175:0] header;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    programs.push_back(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      programs.push_back(then_name);
    end

    foreach (programs[program_index]) begin
      test_name = programs[program_index];
      random_state = 32'h1F2E3D4C;
      for (int index = 0; index < test_name.len(); index++) begin
        random_state = (random_state * 33) ^ 32'(test_name[index]);
      end
      if (random_state == 0) begin
        random_state = 32'h1;
      end
      foreach (program_words[index]) begin
        program_words[index] = {OP_END, 168'd0};
      end
      path = {"tests/cases/", test_name, ".hex"};
      if (test_name == "own_key_drop") begin
        build_own_key_drop();
      end else if (test_name == "other_key_drop") begin
        build_other_key_drop();
      end else if (test_name == "report_stall") begin
        build_report_stall();
      end else begin
        $readmemh(path, program_words);
      end
      header = program_words[0];
      if (header[175:168] != OP_HEADER || header[31:0] == 0) begin
        $display("BENCH FAIL no program for run %s in %s", test_name, path);
        $finish;
      end

      // START-UP STATE
      cycle                  = 0;
      watchdog               = longint'(header[31:0]);
      pc                     = 1;
      frames_sent            = 0;
      verdicts_checked       = 0;
      messages_checked       = 0;
      resets_seen            = 0;
      verdict_percent        = 100;
      report_percent         = 100;
      ready_restore_cycle    = 0;
      probe_hits             = 0;
      probe_missed           = 1'b0;
      probe_offset           = 0;
      trace                  = $test$plusargs("trace");
      keep_going             = $test$plusargs("keep_going");
      mismatches             = 0;
      building               = '0;
      building_words         = 0;
      received_count         = 0;
      tap_ready_seen         = 1'b0;
      verdict_valid_seen     = 1'b0;
      verdict_permit_seen    = 1'b0;
      verdict_reason_seen    = '0;
      report_valid_seen      = 1'b0;
      report_data_seen       = '0;
      report_last_seen       = 1'b0;
      verdict_waiting        = 1'b0;
      verdict_first_cycle    = 0;
      core_reset_countdown   = -1;
      core_reset_hold        = 0;
      core_reset_held        = 1'b0;
      core_reset_hit         = 1'b0;
      core_release_cycle     = 0;
      tb_reset_countdown     = -1;
      tb_reset_hold          = 0;
      tb_reset_held          = 1'b0;
      tb_apply_requested     = 1'b0;
      tb_apply_after_release = 1'b0;
      tb_value_after_release = '0;
      tb_count               = header[47:32];
      tb_set_pending         = 1'b0;
      tb_set_value           = '0;
      tb_run_left            = 0;
      tb_run_period          = 1;
      tb_run_phase           = 0;
      tb_seconds             = to_gray(header[47:32]);
      latency_worst          = 0;
      backpressure_cycle     = -1;
      window_pairs           = 0;
      window_cycles          = 0;
      previous_window        = 1'b0;
      previous_verdict_cycle = 0;
      mark_cycle             = 0;

      // BOTH RESETS, TIME BASE FIRST
      rst_core_n = 1'b0;
      rst_tb_n   = 1'b0;
      for (int count = 0; count < 8; count++) begin
        idle_step();
      end
      rst_tb_n = 1'b1;
      for (int count = 0; count < 24; count++) begin
        idle_step();
      end
      rst_core_n         = 1'b1;
      core_release_cycle = cycle;

      run_program();
      drain(64);
      if (expected_verdicts.size() != 0 || received_count != 0 || received_messages.size() != 0) begin
        fail("run ended with verdicts or a report message outstanding");
      end
      $display("run %s: %0d frames, %0d verdicts, %0d report messages, %0d core resets, %0d cycles", test_name,
               frames_sent, verdicts_checked, messages_checked, resets_seen, cycle);
      $display("FIGURE cycles %0d", cycle);
      if (mismatches != 0) begin
        fail($sformatf("%0d mismatches", mismatches));
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
