// Time base: seconds count on clk_tb, its synchronizers and filter, and the core's "now".
module lochan_timebase (
  input  logic        clk_tb,
  input  logic        tb_rst_n,
  input  logic [15:0] tb_seconds,

  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] prescaler_divisor,
  output logic [15:0] now,

  output logic        time_event_valid,
  output logic        time_event_lost,
  output logic [63:0] time_event_word,
  input  logic        time_event_ready
);

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // CLK_TB REGISTER
  logic [15:0] tb_gray_q;
  logic        tb_running_q;

  always_ff @(posedge clk_tb or negedge tb_rst_n) begin
    if (!tb_rst_n) begin
      tb_gray_q    <= 16'd0;
      tb_running_q <= 1'b0;
    end else begin
      tb_gray_q    <= tb_seconds;
      tb_running_q <= 1'b1;
    end
  end

  // SYNCHRONIZERS
  // Each bit crosses alone. The Gray code changes one bit per second and the filter below
  // waits for three equal cycles, so bits that land a cycle apart are never taken.
  logic [15:0] gray_sync;
  logic        running_sync;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_sync_gray
    lochan_sync2 u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (tb_gray_q[bit_index]),
      .data_out (gray_sync[bit_index])
    );
  end

  lochan_sync2 u_sync_running (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (tb_running_q),
    .data_out (running_sync)
  );

  // STABILITY FILTER
  // The count of equal cycles restarts while the flag is low, so the value left over from
  // before a time-base reset is never taken. The compares with the reference are registered
  // with the count, and they are not used in the cycle after the reference changes, because
  // they were made against the old one.
  logic [15:0] last_gray_q;
  logic [1:0]  stable_count_q;
  logic        stable;
  logic [15:0] binary_count;
  logic        accepted_valid_q;
  logic [15:0] accepted_count_q;
  logic        accepted_same_q;
  logic        accepted_plus_one_q;
  logic [15:0] reference_q;

  assign stable       = running_sync && gray_sync == last_gray_q && stable_count_q >= 2'd2;
  assign binary_count = gray_to_binary(gray_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_gray_q         <= 16'd0;
      stable_count_q      <= 2'd0;
      accepted_valid_q    <= 1'b0;
      accepted_count_q    <= 16'd0;
      accepted_same_q     <= 1'b0;
      accepted_plus_one_q <= 1'b0;
    end else begin
      last_gray_q <= gray_sync;
      if (!running_sync)
        stable_count_q <= 2'd0;
      else if (gray_sync != last_gray_q)
        stable_count_q <= 2'd1;
      else if (stable_count_q != 2'd3)
        stable_count_q <= stable_count_q + 2'd1;
      accepted_valid_q    <= stable;
      accepted_count_q    <= binary_count;
      accepted_same_q     <= binary_count == reference_q;
      accepted_plus_one_q <= binary_count == reference_q + 16'd1;
    end
  end

  // COUNT AGAINST REFERENCE
  logic [15:0] now_q;
  logic        reference_valid_q;
  logic        reference_changed_q;
  logic        lost_q;
  logic [1:0]  idle_q;
  logic [31:0] prescale_q;
  logic        event_valid_q;
  logic        count_ready;
  logic        take_reference;
  logic        moved;
  logic        advance_count;
  logic        step;
  logic        restart;
  logic        tick;
  logic        declare_lost;
  logic        advance;
  logic [15:0] now_next;

  assign count_ready    = accepted_valid_q && running_sync && !reference_changed_q;
  assign take_reference = count_ready && !reference_valid_q;
  assign moved          = count_ready && reference_valid_q && !accepted_same_q;
  assign advance_count  = moved && accepted_plus_one_q;

  // A step waits while an earlier event is still offered to the report, and the filter keeps
  // offering the count, so no event is lost.
  assign step           = moved && !accepted_plus_one_q && !event_valid_q;
  assign restart        = take_reference || advance_count || step;

  // LOST TIME
  // The prescaler counts down from the divisor and ticks on 1. It also runs while the flag
  // is low, so a stopped time base still lets rows expire.
  assign tick         = prescale_q == 32'd1;
  assign declare_lost = !lost_q && idle_q == 2'd2 && !event_valid_q && !restart;
  assign advance      = advance_count || declare_lost || (tick && lost_q && !restart);
  assign now_next     = advance ? now_q + 16'd1 : now_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q               <= 16'd0;
      reference_q         <= 16'd0;
      reference_valid_q   <= 1'b0;
      reference_changed_q <= 1'b0;
      lost_q              <= 1'b0;
      idle_q              <= 2'd0;
      prescale_q          <= lochan_pkg::DIVISOR_RESET;
    end else begin
      now_q <= now_next;

      if (!running_sync)
        reference_valid_q <= 1'b0;
      else if (take_reference)
        reference_valid_q <= 1'b1;
      if (restart)
        reference_q <= accepted_count_q;
      reference_changed_q <= restart;

      if (restart) begin
        prescale_q <= prescaler_divisor;
        idle_q     <= 2'd0;
      end else if (tick) begin
        prescale_q <= prescaler_divisor;
        if (idle_q != 2'd2)
          idle_q <= idle_q + 2'd1;
      end else begin
        prescale_q <= prescale_q - 32'd1;
      end

      if (restart)
        lost_q <= 1'b0;
      else if (declare_lost)
        lost_q <= 1'b1;

      a_now_step: assert (now_next == now_q || now_next == now_q + 16'd1)
        else $error("now moved by more than one");
    end
  end

  assign now = now_q;

  // TIME EVENTS
  logic        event_lost_q;
  logic [15:0] event_high_q;     // old reference of a step
  logic [15:0] event_middle_q;   // new count of a step, reference of a lost event
  logic [15:0] event_low_q;      // now

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_q  <= 1'b0;
      event_lost_q   <= 1'b0;
      event_high_q   <= 16'd0;
      event_middle_q <= 16'd0;
      event_low_q    <= 16'd0;
    end else begin
      if (step) begin
        event_valid_q  <= 1'b1;
        event_lost_q   <= 1'b0;
        event_high_q   <= reference_q;
        event_middle_q <= accepted_count_q;
        event_low_q    <= now_q;
      end else if (declare_lost) begin
        event_valid_q  <= 1'b1;
        event_lost_q   <= 1'b1;
        event_middle_q <= reference_q;
        event_low_q    <= now_q;
      end else if (time_event_ready) begin
        event_valid_q <= 1'b0;
      end
    end
  end

  assign time_event_valid = event_valid_q;
  assign time_event_lost  = event_lost_q;
  assign time_event_word  = event_lost_q
                          ? {lochan_pkg::MSG_TIME_LOST, 24'd0, event_middle_q, event_low_q}
                          : {lochan_pkg::MSG_TIME_STEP, 8'd0, event_high_q, event_middle_q, event_low_q};

endmodule
