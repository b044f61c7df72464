// SD buffer writer and the queue of stored SD messages.
module lochan_sd_writer (
  input  logic         gclk_sd,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_bytes,
  input  logic [11:0]  beat_vlan,
  input  logic         beat_tagged,
  input  logic         message_done,
  input  logic [7:0]   message_rows,
  output logic         write_enable_q,
  output logic [7:0]   write_row_q,
  output logic [127:0] write_data_q,
  output logic         message_valid,
  output logic [7:0]   message_row,
  output logic [11:0]  message_length,
  output logic [11:0]  message_vlan,
  output logic         message_tagged,
  output logic         stored_q,
  output logic         dropped_q,
  output logic         busy
);

  localparam int QUEUE_DEPTH = 16;
  localparam logic [7:0] FRAME_ROWS_MAX = 8'd128;

  // FRAME STATE
  logic        frame_open_q;
  logic [7:0]  frame_rows_q;             // rows already written for the open frame
  logic [7:0]  free_row_q;               // first row after the stored messages
  logic [11:0] frame_vlan_q;
  logic        frame_tagged_q;

  // QUEUE STATE
  logic [8:0]  rows_used_q;              // rows held by stored messages, 0 to 256
  logic [4:0]  queue_count_q;
  logic [3:0]  queue_write_q;
  logic [3:0]  queue_read_q;
  logic [7:0]  head_row_q;
  logic [11:0] queue_length_q [QUEUE_DEPTH];
  logic [11:0] queue_vlan_q [QUEUE_DEPTH];
  logic        queue_tagged_q [QUEUE_DEPTH];

  // BEAT ADMISSION
  logic [7:0]  rows_before;
  logic [9:0]  rows_taken;
  logic        queue_full;
  logic        beat_in_frame;
  logic        beat_accept;
  logic        beat_drop;
  logic        push;
  logic        pop;
  logic [11:0] push_length;
  logic [7:0]  push_rows;

  assign rows_before = beat_first ? 8'd0 : frame_rows_q;
  assign rows_taken = {1'b0, rows_used_q} + {2'b00, rows_before};
  assign queue_full = queue_count_q == 5'(QUEUE_DEPTH);
  assign beat_in_frame = beat_first ? !queue_full : frame_open_q;

  assign beat_accept = beat_valid && beat_in_frame && rows_taken < 10'd256 && rows_before != FRAME_ROWS_MAX;
  assign beat_drop = beat_valid && (beat_first || frame_open_q) && !beat_accept;
  assign push = beat_accept && beat_last;
  assign pop = message_done;

  assign push_length = {rows_before[6:0], 4'b0000} + {7'd0, beat_bytes};
  assign push_rows = rows_before + 8'd1;

  // BEAT REGISTER
  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_row_q <= '0;
    end else begin
      write_enable_q <= beat_accept;
      if (beat_accept) begin
        write_row_q <= free_row_q + rows_before;
      end
    end
  end

  always_ff @(posedge gclk_sd) begin
    if (beat_accept) begin
      write_data_q <= beat_data;
    end
  end

  // OPEN FRAME
  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      frame_rows_q <= '0;
      frame_vlan_q <= '0;
      frame_tagged_q <= 1'b0;
    end else begin
      if (beat_accept) begin
        frame_open_q <= !beat_last;
        frame_rows_q <= push_rows;
      end else if (beat_drop) begin
        frame_open_q <= 1'b0;
      end
      if (beat_valid && beat_first) begin
        frame_vlan_q <= beat_vlan;
        frame_tagged_q <= beat_tagged;
      end
    end
  end

  // MESSAGE QUEUE
  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
      free_row_q <= '0;
      rows_used_q <= '0;
      queue_count_q <= '0;
      queue_write_q <= '0;
      queue_read_q <= '0;
      head_row_q <= '0;
    end else begin
      if (push) begin
        free_row_q <= free_row_q + push_rows;
        queue_write_q <= queue_write_q + 4'd1;
      end
      if (pop) begin
        queue_read_q <= queue_read_q + 4'd1;
        head_row_q <= head_row_q + message_rows;
      end
      rows_used_q <= rows_used_q + (push ? {1'b0, push_rows} : 9'd0) - (pop ? {1'b0, message_rows} : 9'd0);
      queue_count_q <= queue_count_q + {4'd0, push} - {4'd0, pop};
    end
  end

  // The VLAN and tag flag of a single-beat frame come with that beat, not from the frame registers.
  always_ff @(posedge gclk_sd) begin
    if (push) begin
      queue_length_q[queue_write_q] <= push_length;
      queue_vlan_q[queue_write_q] <= beat_first ? beat_vlan : frame_vlan_q;
      queue_tagged_q[queue_write_q] <= beat_first ? beat_tagged : frame_tagged_q;
    end
  end

  // QUEUE HEAD
  assign message_valid = queue_count_q != 5'd0;
  assign message_row = head_row_q;
  assign message_length = queue_length_q[queue_read_q];
  assign message_vlan = queue_vlan_q[queue_read_q];
  assign message_tagged = queue_tagged_q[queue_read_q];

  // EVENTS
  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
      stored_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      stored_q <= push;
      dropped_q <= beat_drop;
    end
  end

  assign busy = write_enable_q || stored_q || dropped_q;

  // ASSERTIONS
  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(push && queue_full));
      assert (!(pop && !message_valid));
      assert (!(beat_accept && rows_taken >= 10'd256));
      assert (rows_used_q <= 9'd256);
      assert (queue_count_q <= 5'(QUEUE_DEPTH));
    end
  end

endmodule
