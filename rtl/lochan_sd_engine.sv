// SOME/IP-SD engine: SD buffer, message walk and the requests to both tables.
module lochan_sd_engine (
  input  logic         clk,
  input  logic         gclk_sd,
  input  logic         rst_n,
  input  logic         clock_enable,
  input  logic         sd_beat_valid,
  input  logic         sd_beat_first,
  input  logic         sd_beat_last,
  input  logic [127:0] sd_beat_data,
  input  logic [4:0]   sd_beat_bytes,
  input  logic [11:0]  sd_vlan,
  input  logic         sd_tagged,
  input  logic [15:0]  ttl_clamp,
  input  logic [15:0]  now,
  output logic         offer_req_valid,
  output logic [1:0]   offer_req_op,
  output logic [44:0]  offer_req_okey,
  output logic [31:0]  offer_req_addr,
  output logic [15:0]  offer_req_port,
  output logic [7:0]   offer_req_major,
  output logic [15:0]  offer_req_expiry,
  input  logic         offer_req_ready,
  input  logic         offer_rsp_valid,
  input  logic         offer_rsp_hit,
  input  logic [31:0]  offer_rsp_addr,
  input  logic [15:0]  offer_rsp_port,
  input  logic [7:0]   offer_rsp_major,
  output logic         learn_valid,
  output logic [108:0] learn_key,
  output logic [15:0]  learn_expiry,
  input  logic         learn_ready,
  output logic         evt_sd_msg,
  output logic         evt_sd_drop,
  output logic         evt_sd_malformed,
  output logic         enable_next
);

  // BUFFER WRITER AND MESSAGE QUEUE
  logic         write_enable_q;
  logic [7:0]   write_row_q;
  logic [127:0] write_data_q;
  logic         message_valid;
  logic [7:0]   message_row;
  logic [11:0]  message_length;
  logic [11:0]  message_vlan;
  logic         message_tagged;
  logic         message_done;
  logic [7:0]   message_rows_q;
  logic         stored_q;
  logic         dropped_q;
  logic         writer_busy;

  lochan_sd_writer u_writer (
    .gclk_sd        (gclk_sd),
    .rst_n          (rst_n),
    .beat_valid     (sd_beat_valid),
    .beat_first     (sd_beat_first),
    .beat_last      (sd_beat_last),
    .beat_data      (sd_beat_data),
    .beat_bytes     (sd_beat_bytes),
    .beat_vlan      (sd_vlan),
    .beat_tagged    (sd_tagged),
    .message_done   (message_done),
    .message_rows   (message_rows_q),
    .write_enable_q (write_enable_q),
    .write_row_q    (write_row_q),
    .write_data_q   (write_data_q),
    .message_valid  (message_valid),
    .message_row    (message_row),
    .message_length (message_length),
    .message_vlan   (message_vlan),
    .message_tagged (message_tagged),
    .stored_q       (stored_q),
    .dropped_q      (dropped_q),
    .busy           (writer_busy)
  );

  // SD BUFFER PORT
  // Parser beats win the port. A read waits in its state until a cycle without a write.
  logic         read_request;
  logic [7:0]   read_row_q;
  logic         read_grant;
  logic [127:0] buffer_row_q;

  assign read_grant = read_request && !write_enable_q;

  lochan_sram_256x128 u_buffer (
    .clk      (clk),
    .data_clk (gclk_sd),
    .enable   (write_enable_q || read_request),
    .write    (write_enable_q),
    .addr     (write_enable_q ? write_row_q : read_row_q),
    .wdata    (write_data_q),
    .rdata_q  (buffer_row_q)
  );

  // ALIGNED READER
  logic        read_flush_q;
  logic        read_start_q;
  logic [11:0] read_offset_q;
  logic        read_done_q;
  logic [95:0] read_bytes_q;
  logic        reader_busy;

  lochan_sd_reader u_reader (
    .gclk_sd      (gclk_sd),
    .rst_n        (rst_n),
    .flush        (read_flush_q),
    .start        (read_start_q),
    .offset       (read_offset_q),
    .base_row     (message_row),
    .grant        (read_grant),
    .row_data     (buffer_row_q),
    .read_request (read_request),
    .read_row_q   (read_row_q),
    .done_q       (read_done_q),
    .bytes_q      (read_bytes_q),
    .busy         (reader_busy)
  );

  // MESSAGE WALKER
  logic offer_valid_q;
  logic learn_valid_q;
  logic malformed_q;
  logic walker_busy;

  lochan_sd_walker u_walker (
    .gclk_sd         (gclk_sd),
    .rst_n           (rst_n),
    .now             (now),
    .ttl_clamp       (ttl_clamp),
    .message_valid   (message_valid),
    .message_length  (message_length),
    .message_vlan    (message_vlan),
    .message_tagged  (message_tagged),
    .message_done    (message_done),
    .message_rows_q  (message_rows_q),
    .read_flush_q    (read_flush_q),
    .read_start_q    (read_start_q),
    .read_offset_q   (read_offset_q),
    .read_done       (read_done_q),
    .read_bytes      (read_bytes_q),
    .offer_valid_q   (offer_valid_q),
    .offer_op_q      (offer_req_op),
    .offer_okey      (offer_req_okey),
    .offer_addr      (offer_req_addr),
    .offer_port      (offer_req_port),
    .offer_major     (offer_req_major),
    .offer_expiry    (offer_req_expiry),
    .offer_ready     (offer_req_ready),
    .offer_rsp_valid (offer_rsp_valid),
    .offer_rsp_hit   (offer_rsp_hit),
    .offer_rsp_addr  (offer_rsp_addr),
    .offer_rsp_port  (offer_rsp_port),
    .offer_rsp_major (offer_rsp_major),
    .learn_valid_q   (learn_valid_q),
    .learn_key       (learn_key),
    .learn_expiry    (learn_expiry),
    .learn_ready     (learn_ready),
    .malformed_q     (malformed_q),
    .busy            (walker_busy)
  );

  // REGION OUTPUTS
  assign offer_req_valid = offer_valid_q && clock_enable;
  assign learn_valid = learn_valid_q && clock_enable;
  assign evt_sd_msg = stored_q && clock_enable;
  assign evt_sd_drop = dropped_q && clock_enable;
  assign evt_sd_malformed = malformed_q && clock_enable;

  // Every register of the region rests unless one of the units is busy or a beat arrives,
  // and beats are announced by the parser's own term.
  assign enable_next = writer_busy || reader_busy || walker_busy;

endmodule
