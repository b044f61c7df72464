// Pinhole lookup from the frame descriptor to the verdict.
module lochan_lookup #(
  parameter int STASH_DEPTH  = 8,
  parameter int PARSE_FRAMES = 6
) (
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       clock_enable,
  input  logic                       rst_n,
  input  logic [1:0]                 slot,
  input  logic [15:0]                now,

  input  logic                       desc_valid,
  input  logic                       desc_lookup,
  input  logic [108:0]               desc_key,
  input  logic [2:0]                 desc_reason,
  input  logic                       desc_permit,
  input  logic                       desc_default_permit,

  output logic                       lookup_read,
  output logic [8:0]                 lookup_addr0,
  output logic [8:0]                 lookup_addr1,
  output logic [108:0]               lookup_key,
  input  logic [127:0]               row_q_0,
  input  logic [127:0]               row_q_1,
  input  logic [1:0]                 row_key_match,
  input  logic [STASH_DEPTH-1:0]     stash_key_match,
  input  logic [STASH_DEPTH-1:0]     stash_live,
  input  logic [127:0]               inflight_entry,
  input  logic                       inflight_live,

  input  logic                       verdict_ready,
  output logic                       verdict_valid,
  output logic                       verdict_permit,
  output logic [2:0]                 verdict_reason,
  output logic                       verdict_space,

  output logic                       evt_pkt,
  output logic                       evt_permit,
  output logic                       evt_deny,
  output logic                       evt_hit,
  output logic                       enable_next
);

  import lochan_pkg::KEY_WIDTH;
  import lochan_pkg::REASON_HIT;
  import lochan_pkg::REASON_MISS;
  import lochan_pkg::pinhole_hash;
  import lochan_pkg::row_live;

  localparam int DESC_DEPTH   = 8;                // head register and buffer together
  localparam int BUFFER_DEPTH = DESC_DEPTH - 1;

  typedef struct packed {
    logic                 lookup;
    logic                 default_permit;
    logic                 permit;
    logic [2:0]           reason;
    logic [KEY_WIDTH-1:0] key;
  } descriptor_t;

  // DESCRIPTOR QUEUE
  // The oldest waiting descriptor sits in a head register, so the stage loads from a
  // flop or from the parser and the buffer's read multiplexer stays off the hash path.
  descriptor_t                    head_q;
  logic                           head_valid_q;
  descriptor_t [BUFFER_DEPTH-1:0] buffer_q;
  logic [2:0]                     buffer_read_q;
  logic [2:0]                     buffer_write_q;
  logic [2:0]                     buffer_count_q;

  descriptor_t                    incoming;
  descriptor_t                    head;
  logic                           head_valid;
  logic                           head_take;
  logic                           buffer_empty;
  logic                           buffer_pop;
  logic                           buffer_push;
  logic                           head_valid_next;
  logic [2:0]                     buffer_count_next;
  logic                           descriptor_room;

  // LOOKUP STAGE
  // One descriptor holds the stage from its hashing until its rows are compared at the
  // end of slot 2, so the next one can load at that edge and still meet the next slot 0.
  logic                         stage_valid_q;
  logic                         stage_done_q;
  logic                         stage_read_q;
  descriptor_t                  stage_q;
  logic [8:0]                   stage_addr0_q;
  logic [8:0]                   stage_addr1_q;
  logic                         stash_hit_q;
  logic                         inflight_hit_q;

  logic                         stage_free;
  logic                         stage_load;
  logic                         read_edge;
  logic                         compare_edge;

  // LOCAL SECONDS COUNT
  // Registered on the ungated clock for the same reason as in the controller, so both
  // units judge liveness against the same value.
  logic [15:0]                  now_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      now_q <= 16'd0;
    else
      now_q <= now;
  end

  // VERDICT STAGE
  logic                         push_q;
  logic                         push_permit_q;
  logic [2:0]                   push_reason_q;
  logic                         push_hit_q;

  logic                         queue_busy;

  always_comb begin
    incoming.lookup         = desc_lookup;
    incoming.default_permit = desc_default_permit;
    incoming.permit         = desc_permit;
    incoming.reason         = desc_reason;
    incoming.key            = desc_key;
  end

  assign head         = head_valid_q ? head_q : incoming;
  assign head_valid   = head_valid_q || desc_valid;

  assign read_edge    = stage_valid_q && !stage_done_q && slot == 2'd0;
  assign compare_edge = stage_valid_q && stage_done_q && slot == 2'd2;
  assign stage_free   = !stage_valid_q || compare_edge;
  assign stage_load   = stage_free && head_valid;

  // The buffer holds descriptors only behind a valid head.
  assign head_take    = stage_load && head_valid_q;
  assign buffer_empty = buffer_count_q == 3'd0;
  assign buffer_pop   = head_take && !buffer_empty;
  assign buffer_push  = desc_valid && head_valid_q && !(head_take && buffer_empty);

  always_comb begin
    if (head_take)
      head_valid_next = !buffer_empty || desc_valid;
    else
      head_valid_next = head_valid_q || (desc_valid && !stage_load);
    buffer_count_next = buffer_count_q;
    if (buffer_push && !buffer_pop)
      buffer_count_next = buffer_count_q + 3'd1;
    else if (buffer_pop && !buffer_push)
      buffer_count_next = buffer_count_q - 3'd1;
  end

  // Room for started frames
  assign descriptor_room = 32'(head_valid_next) + 32'(buffer_count_next) + PARSE_FRAMES <= DESC_DEPTH;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q   <= 1'b0;
      buffer_read_q  <= 3'd0;
      buffer_write_q <= 3'd0;
      buffer_count_q <= 3'd0;
    end else begin
      head_valid_q <= head_valid_next;
      if (buffer_pop)
        buffer_read_q <= next_index(buffer_read_q);
      if (buffer_push)
        buffer_write_q <= next_index(buffer_write_q);
      buffer_count_q <= buffer_count_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (buffer_pop)
      head_q <= buffer_q[buffer_read_q];
    else if (desc_valid && !buffer_push && !(stage_load && !head_valid_q))
      head_q <= incoming;
    if (buffer_push)
      buffer_q[buffer_write_q] <= incoming;
  end

  // HASH AND SLOT ALIGNMENT
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_done_q  <= 1'b0;
      stage_read_q  <= 1'b0;
    end else if (stage_load) begin
      stage_valid_q <= 1'b1;
      stage_done_q  <= 1'b0;
      stage_read_q  <= head.lookup;
    end else if (compare_edge) begin
      stage_valid_q <= 1'b0;
      stage_done_q  <= 1'b0;
    end else if (read_edge) begin
      stage_done_q <= 1'b1;
      stage_read_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_load) begin
      stage_q       <= head;
      stage_addr0_q <= pinhole_hash(head.key, 1'b0);
      stage_addr1_q <= pinhole_hash(head.key, 1'b1);
    end
  end

  // STASH AND IN-FLIGHT COMPARE
  // Registered at the edge where the memories sample the lookup address, so that every
  // copy of an entry is seen at the same instant. The stash and row compares of this
  // key are made by the bank in the controller.
  logic inflight_match;

  assign inflight_match = inflight_live && inflight_entry[KEY_WIDTH-1:0] == stage_q.key;

  always_ff @(posedge gclk) begin
    if (read_edge) begin
      stash_hit_q    <= (stash_key_match & stash_live) != '0;
      inflight_hit_q <= inflight_match;
    end
  end

  // ROW COMPARE AND VERDICT
  logic row_hit_0;
  logic row_hit_1;
  logic hit;
  logic permit;
  logic [2:0] reason;

  assign row_hit_0 = row_live(row_q_0, now_q) && row_key_match[0];
  assign row_hit_1 = row_live(row_q_1, now_q) && row_key_match[1];
  assign hit       = stage_q.lookup && (row_hit_0 || row_hit_1 || stash_hit_q || inflight_hit_q);

  always_comb begin
    if (stage_q.lookup) begin
      permit = hit || stage_q.default_permit;
      reason = hit ? REASON_HIT : REASON_MISS;
    end else begin
      permit = stage_q.permit;
      reason = stage_q.reason;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      push_q        <= 1'b0;
      push_permit_q <= 1'b0;
      push_reason_q <= 3'd0;
      push_hit_q    <= 1'b0;
    end else begin
      push_q <= compare_edge;
      if (compare_edge) begin
        push_permit_q <= permit;
        push_reason_q <= reason;
        push_hit_q    <= hit;
      end
    end
  end

  // VERDICT QUEUE
  lochan_verdict_queue #(
    .PARSE_FRAMES (PARSE_FRAMES)
  ) u_verdict_queue (
    .clk             (clk),
    .gclk            (gclk),
    .rst_n           (rst_n),
    .frame_in        (desc_valid),
    .descriptor_room (descriptor_room),
    .push            (push_q),
    .push_permit     (push_permit_q),
    .push_reason     (push_reason_q),
    .verdict_ready   (verdict_ready),
    .verdict_valid   (verdict_valid),
    .verdict_permit  (verdict_permit),
    .verdict_reason  (verdict_reason),
    .verdict_space   (verdict_space),
    .busy            (queue_busy)
  );

  // OUTPUTS
  assign lookup_read  = stage_read_q;
  assign lookup_addr0 = stage_addr0_q;
  assign lookup_addr1 = stage_addr1_q;
  assign lookup_key   = stage_q.key;

  assign evt_pkt      = push_q && clock_enable;
  assign evt_permit   = push_q && push_permit_q && clock_enable;
  assign evt_deny     = push_q && !push_permit_q && clock_enable;
  assign evt_hit      = push_q && push_hit_q && clock_enable;

  // Every frame counts from its descriptor until its verdict is taken, so the region
  // runs whenever a frame is in flight.
  assign enable_next  = desc_valid || queue_busy;

  // ASSERTIONS
  a_queue_overflow: assert property (@(posedge clk)
    !(buffer_push && !buffer_pop && buffer_count_q == 3'(BUFFER_DEPTH)));

  a_read_in_slot: assert property (@(posedge clk)
    !(read_edge && stage_q.lookup && !stage_read_q));

endmodule
