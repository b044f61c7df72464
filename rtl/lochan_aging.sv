// Aging scan that offers the expired learned rows of a two-way table for clearing.
module lochan_aging #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot,
  input  logic [15:0]           now,
  input  logic                  table_ready,
  output logic                  aging_read,
  output logic [ADDR_WIDTH-1:0] aging_addr,
  input  logic [127:0]          row_q_0,
  input  logic [127:0]          row_q_1,
  input  logic                  write_strobe_0,
  input  logic                  write_strobe_1,
  input  logic [ADDR_WIDTH-1:0] write_addr_0,
  input  logic [ADDR_WIDTH-1:0] write_addr_1,
  output logic                  clear_valid_0,
  output logic                  clear_valid_1,
  output logic [ADDR_WIDTH-1:0] clear_row_0,
  output logic [ADDR_WIDTH-1:0] clear_row_1,
  input  logic                  clear_ready_0,
  input  logic                  clear_ready_1,
  output logic                  clear_next
);

  import lochan_pkg::VALID_BIT;
  import lochan_pkg::STATIC_BIT;
  import lochan_pkg::row_live;

  logic [ADDR_WIDTH-1:0] scan_row_q;
  logic [ADDR_WIDTH-1:0] offer_row_q;
  logic                  read_q;
  logic                  evaluate_q;
  logic                  advance_q;
  logic [1:0]            discard_q;
  logic [1:0]            offer_q;

  logic [1:0]            write_strobe;
  logic [1:0]            scan_hit;
  logic [1:0]            offer_hit;
  logic [1:0]            row_expired;
  logic [1:0]            clear_ready;
  logic [1:0]            offer_kept;
  logic                  read_slot;
  logic                  evaluate_slot;
  logic                  take_result;
  logic                  start_read;

  logic [1:0][ADDR_WIDTH-1:0] write_addr;

  assign write_strobe  = {write_strobe_1, write_strobe_0};
  assign write_addr[0] = write_addr_0;
  assign write_addr[1] = write_addr_1;
  assign clear_ready   = {clear_ready_1, clear_ready_0};

  // WRITES TO THE SCANNED AND OFFERED ROWS
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      scan_hit[way]  = write_strobe[way] && write_addr[way] == scan_row_q;
      offer_hit[way] = write_strobe[way] && write_addr[way] == offer_row_q;
    end
  end

  // EXPIRED LEARNED ROWS
  // Both tables keep expiry, valid and static at the same bit positions.
  assign row_expired[0] = row_q_0[VALID_BIT] && !row_q_0[STATIC_BIT] && !row_live(row_q_0, now);
  assign row_expired[1] = row_q_1[VALID_BIT] && !row_q_1[STATIC_BIT] && !row_live(row_q_1, now);

  // SCAN STEPS
  // The row read in slot 2 is in row_q during slot 0. Its result is taken only when
  // the previous offers are gone, otherwise the same row is read again next frame.
  assign read_slot     = read_q && slot == 2'd2;
  assign evaluate_slot = evaluate_q && slot == 2'd0;
  assign offer_kept    = offer_q & ~clear_ready & ~offer_hit;
  assign take_result   = evaluate_slot && offer_kept == 2'b00;
  assign start_read    = table_ready && slot == 2'd1 && !read_q && !evaluate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_row_q  <= '1;
      offer_row_q <= '0;
      read_q      <= 1'b0;
      evaluate_q  <= 1'b0;
      advance_q   <= 1'b1;
      discard_q      <= 2'b00;
      offer_q     <= 2'b00;
    end else begin
      if (start_read) begin
        read_q <= 1'b1;
        if (advance_q)
          scan_row_q <= scan_row_q + 1'b1;
      end else if (read_slot) begin
        read_q <= 1'b0;
      end

      if (read_slot)
        evaluate_q <= 1'b1;
      else if (evaluate_slot)
        evaluate_q <= 1'b0;

      if (evaluate_slot)
        advance_q <= take_result;

      // A write to the row at any edge after its read withdraws the result, so the
      // controller never receives a row that may hold a newer entry.
      if (read_slot)
        discard_q <= 2'b00;
      else
        discard_q <= discard_q | scan_hit;

      if (take_result) begin
        offer_q     <= row_expired & ~discard_q & ~scan_hit;
        offer_row_q <= scan_row_q;
      end else begin
        offer_q <= offer_kept;
      end
    end
  end

  // OUTPUTS
  assign aging_read    = read_q;
  assign aging_addr    = scan_row_q;
  assign clear_valid_0 = offer_q[0];
  assign clear_valid_1 = offer_q[1];
  assign clear_row_0   = offer_row_q;
  assign clear_row_1   = offer_row_q;

  // Raised in every cycle that evaluates a row, so it comes before any new offer without
  // the expiry arithmetic on a clock enable path.
  assign clear_next    = evaluate_slot;

  // ASSERTIONS
  // An offered row was not written since its read, which lies two or more cycles back
  // when an offer first appears in slot 1.
  for (genvar way = 0; way < 2; way++) begin : g_offer_check
    a_offer_after_write: assert property (@(posedge clk) disable iff (!table_ready)
      !offer_q[way]
      || (!($past(write_strobe[way], 1) && $past(write_addr[way], 1) == offer_row_q)
          && !(slot == 2'd1 && $past(write_strobe[way], 2) && $past(write_addr[way], 2) == offer_row_q)));
  end

endmodule
