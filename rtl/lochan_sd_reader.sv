// Byte-aligned reads of twelve message bytes from a window of two SD buffer rows.
module lochan_sd_reader (
  input  logic         gclk_sd,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         start,
  input  logic [11:0]  offset,
  input  logic [7:0]   base_row,
  input  logic         grant,
  input  logic [127:0] row_data,
  output logic         read_request,
  output logic [7:0]   read_row_q,
  output logic         done_q,
  output logic [95:0]  bytes_q,
  output logic         busy
);

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_LOW,
    WAIT_LOW,
    READ_HIGH,
    WAIT_HIGH,
    READ_SHIFT
  } read_state_t;

  read_state_t state_q;

  // WINDOW
  // The window is the low row register and the SD buffer read register, which holds
  // the row after it. It stays valid because nothing else reads the SD buffer.
  logic         window_valid_q;
  logic [7:0]   window_row_q;
  logic [127:0] low_row_q;
  logic [3:0]   byte_offset_q;

  logic [7:0]   target_row;
  logic         window_usable;
  logic         window_hit;
  logic         window_next;

  assign target_row = base_row + offset[11:4];
  assign window_usable = window_valid_q && !flush;
  assign window_hit = window_usable && target_row == window_row_q;
  assign window_next = window_usable && target_row == window_row_q + 8'd1;

  assign read_request = state_q == READ_LOW || state_q == READ_HIGH;

  // READ SEQUENCE
  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= READ_IDLE;
      window_valid_q <= 1'b0;
      window_row_q <= '0;
      read_row_q <= '0;
      byte_offset_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (flush) begin
        window_valid_q <= 1'b0;
      end
      case (state_q)
        READ_IDLE: begin
          if (start) begin
            byte_offset_q <= offset[3:0];
            window_row_q <= target_row;
            if (window_hit) begin
              state_q <= READ_SHIFT;
            end else if (window_next) begin
              window_valid_q <= 1'b0;
              read_row_q <= target_row + 8'd1;
              state_q <= READ_HIGH;
            end else begin
              window_valid_q <= 1'b0;
              read_row_q <= target_row;
              state_q <= READ_LOW;
            end
          end
        end
        READ_LOW: begin
          if (grant) begin
            state_q <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          read_row_q <= window_row_q + 8'd1;
          state_q <= READ_HIGH;
        end
        READ_HIGH: begin
          if (grant) begin
            state_q <= WAIT_HIGH;
          end
        end
        WAIT_HIGH: begin
          window_valid_q <= 1'b1;
          state_q <= READ_SHIFT;
        end
        READ_SHIFT: begin
          done_q <= 1'b1;
          state_q <= READ_IDLE;
        end
        default: begin
          state_q <= READ_IDLE;
        end
      endcase
    end
  end

  // The read register holds the low row until the high row read is granted, and for one
  // cycle after, so it is copied in every cycle of READ_HIGH.
  always_ff @(posedge gclk_sd) begin
    if (state_q == READ_HIGH) begin
      low_row_q <= row_data;
    end
  end

  // BYTE ALIGNER
  logic [255:0] window;
  logic [119:0] word_aligned;
  logic [95:0]  byte_aligned;

  assign window = {row_data, low_row_q};

  always_comb begin
    case (byte_offset_q[3:2])
      2'd0: word_aligned = window[0 +: 120];
      2'd1: word_aligned = window[32 +: 120];
      2'd2: word_aligned = window[64 +: 120];
      default: word_aligned = window[96 +: 120];
    endcase
  end

  always_comb begin
    case (byte_offset_q[1:0])
      2'd0: byte_aligned = word_aligned[0 +: 96];
      2'd1: byte_aligned = word_aligned[8 +: 96];
      2'd2: byte_aligned = word_aligned[16 +: 96];
      default: byte_aligned = word_aligned[24 +: 96];
    endcase
  end

  // The window and offset hold still outside a read, so this register needs no load enable.
  always_ff @(posedge gclk_sd) begin
    bytes_q <= byte_aligned;
  end

  assign busy = state_q != READ_IDLE || done_q;

  // ASSERTIONS
  always_ff @(posedge gclk_sd or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(start && state_q != READ_IDLE));
    end
  end

endmodule
