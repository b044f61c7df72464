// Queue of verdicts in frame order, ending in the verdict port register.
module lochan_verdict_queue #(
  parameter int PARSE_FRAMES = 6
) (
  input  logic       clk,
  input  logic       gclk,
  input  logic       rst_n,
  input  logic       frame_in,
  input  logic       descriptor_room,
  input  logic       push,
  input  logic       push_permit,
  input  logic [2:0] push_reason,
  input  logic       verdict_ready,
  output logic       verdict_valid,
  output logic       verdict_permit,
  output logic [2:0] verdict_reason,
  output logic       verdict_space,
  output logic       busy
);

  localparam int FIFO_DEPTH = 12;
  localparam int CAPACITY   = FIFO_DEPTH + 1;   // the port register holds one more

  logic [FIFO_DEPTH-1:0][3:0] fifo_q;
  logic [3:0]                 fifo_read_q;
  logic [3:0]                 fifo_write_q;
  logic [3:0]                 fifo_count_q;
  logic [3:0]                 frames_q;
  logic                       space_q;
  logic                       verdict_valid_q;
  logic                       verdict_permit_q;
  logic [2:0]                 verdict_reason_q;

  logic                       output_load;
  logic                       fifo_empty;
  logic                       fifo_pop;
  logic                       fifo_push;
  logic [3:0]                 fifo_head;
  logic                       taken;
  logic [3:0]                 frames_kept;
  logic [3:0]                 frames_left;
  logic [3:0]                 frames_next;
  logic                       space_next;

  // PORT REGISTER LOAD
  // verdict_ready drives only this load enable, so a verdict is neither repeated nor lost.
  assign output_load = verdict_ready || !verdict_valid_q;

  assign fifo_empty = fifo_count_q == 4'd0;
  assign fifo_head  = fifo_q[fifo_read_q];
  assign fifo_pop   = output_load && !fifo_empty;
  assign fifo_push  = push && !(output_load && fifo_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid_q  <= 1'b0;
      verdict_permit_q <= 1'b0;
      verdict_reason_q <= 3'd0;
    end else if (output_load) begin
      verdict_valid_q <= !fifo_empty || push;
      if (!fifo_empty) begin
        verdict_permit_q <= fifo_head[3];
        verdict_reason_q <= fifo_head[2:0];
      end else begin
        verdict_permit_q <= push_permit;
        verdict_reason_q <= push_reason;
      end
    end
  end

  // FIFO
  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (index == 4'(FIFO_DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read_q  <= 4'd0;
      fifo_write_q <= 4'd0;
      fifo_count_q <= 4'd0;
    end else begin
      if (fifo_pop)
        fifo_read_q <= next_index(fifo_read_q);
      if (fifo_push)
        fifo_write_q <= next_index(fifo_write_q);
      if (fifo_push && !fifo_pop)
        fifo_count_q <= fifo_count_q + 4'd1;
      else if (fifo_pop && !fifo_push)
        fifo_count_q <= fifo_count_q - 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (fifo_push)
      fifo_q[fifo_write_q] <= {push_permit, push_reason};
  end

  // TAP CREDIT
  // A frame counts from its descriptor until its verdict is taken. PARSE_FRAMES covers
  // the frames that the tap can still start before this flag reaches tap_tready.
  assign taken       = verdict_valid_q && output_load;
  assign frames_kept = frames_q + 4'(frame_in);
  assign frames_left = frames_kept - 4'd1;
  assign frames_next = taken ? frames_left : frames_kept;
  assign space_next  = taken ? (32'(frames_left) + PARSE_FRAMES <= CAPACITY)
                             : (32'(frames_kept) + PARSE_FRAMES <= CAPACITY);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frames_q <= 4'd0;
      space_q  <= 1'b0;
    end else begin
      frames_q <= frames_next;
      space_q  <= space_next && descriptor_room;
    end
  end

  // OUTPUTS
  assign verdict_valid  = verdict_valid_q;
  assign verdict_permit = verdict_permit_q;
  assign verdict_reason = verdict_reason_q;
  assign verdict_space  = space_q;
  assign busy           = frames_q != 4'd0;

  // ASSERTIONS
  a_fifo_overflow: assert property (@(posedge clk)
    !(fifo_push && !fifo_pop && fifo_count_q == 4'(FIFO_DEPTH)));

  a_frames_bound: assert property (@(posedge clk)
    32'(frames_q) <= CAPACITY);

endmodule
