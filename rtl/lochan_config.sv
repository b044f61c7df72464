// Configuration frame decode, configuration registers and the static pinhole requests.
module lochan_config (
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         clock_enable,
  output logic         enable_next,

  input  logic         cfg_valid,
  input  logic         cfg_short,
  input  logic [159:0] cfg_bytes,
  input  logic         desc_valid,
  input  logic         evt_pkt,

  output logic         default_permit,
  output logic [15:0]  ttl_clamp,
  output logic [31:0]  prescaler_divisor,

  output logic         static_valid,
  output logic         static_delete,
  output logic [108:0] static_key,
  input  logic         static_ready,
  output logic         config_space,

  output logic [3:0]   counter_read_index,
  output logic         counter_clear,
  input  logic [31:0]  counter_value,

  output logic         cfg_msg_valid,
  output logic [63:0]  cfg_msg_word,
  input  logic         cfg_msg_ready,
  output logic         evt_config
);

  localparam logic [7:0] STATUS_OK      = 8'd0;
  localparam logic [7:0] STATUS_OPCODE  = 8'd1;
  localparam logic [7:0] STATUS_OPERAND = 8'd2;
  localparam logic [7:0] STATUS_SHORT   = 8'd3;
  localparam logic [7:0] PROTOCOL_TCP   = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP   = 8'd17;
  localparam logic [31:0] DIVISOR_MIN   = 32'd2;

  function automatic logic [7:0] operand(input logic [159:0] bytes, input int index);
    return bytes[8*index +: 8];
  endfunction

  // DECODE
  logic [7:0]  opcode;
  logic [7:0]  sequence_number;
  logic [7:0]  status;
  logic        accept;
  logic [15:0] operand_word;   // bytes 2 and 3: clamp or VLAN
  logic [31:0] divisor_field;
  logic [7:0]  protocol_field;

  assign opcode          = operand(cfg_bytes, 0);
  assign sequence_number = operand(cfg_bytes, 1);
  assign operand_word    = {operand(cfg_bytes, 2), operand(cfg_bytes, 3)};
  assign divisor_field   = {operand(cfg_bytes, 2), operand(cfg_bytes, 3), operand(cfg_bytes, 4), operand(cfg_bytes, 5)};
  assign protocol_field  = operand(cfg_bytes, 4);

  always_comb begin
    if (cfg_short) begin
      status = STATUS_SHORT;
    end else begin
      case (opcode)
        lochan_pkg::OP_SET_POLICY,
        lochan_pkg::OP_SET_CLAMP,
        lochan_pkg::OP_SET_PRESCALER,
        lochan_pkg::OP_CLEAR_COUNTERS:
          status = STATUS_OK;
        lochan_pkg::OP_ADD_STATIC,
        lochan_pkg::OP_DELETE:
          status = (protocol_field == PROTOCOL_TCP || protocol_field == PROTOCOL_UDP) ? STATUS_OK : STATUS_OPERAND;
        lochan_pkg::OP_READ_COUNTER:
          status = (operand(cfg_bytes, 2) < 8'd16) ? STATUS_OK : STATUS_OPERAND;
        default:
          status = STATUS_OPCODE;
      endcase
    end
  end

  assign accept = cfg_valid && status == STATUS_OK;

  // CONFIGURATION REGISTERS
  logic        default_permit_q;
  logic [15:0] ttl_clamp_q;
  logic [31:0] prescaler_divisor_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      default_permit_q    <= 1'b0;
      ttl_clamp_q         <= lochan_pkg::CLAMP_MAX;
      prescaler_divisor_q <= lochan_pkg::DIVISOR_RESET;
    end else if (accept) begin
      if (opcode == lochan_pkg::OP_SET_POLICY)
        default_permit_q <= cfg_bytes[16];
      if (opcode == lochan_pkg::OP_SET_CLAMP)
        ttl_clamp_q <= (operand_word > lochan_pkg::CLAMP_MAX) ? lochan_pkg::CLAMP_MAX : operand_word;
      if (opcode == lochan_pkg::OP_SET_PRESCALER)
        prescaler_divisor_q <= (divisor_field < DIVISOR_MIN) ? DIVISOR_MIN : divisor_field;
    end
  end

  assign default_permit    = default_permit_q;
  assign ttl_clamp         = ttl_clamp_q;
  assign prescaler_divisor = prescaler_divisor_q;

  // STATIC PINHOLE KEY
  logic [47:0]  endpoint_a;
  logic [47:0]  endpoint_b;
  logic [108:0] request_key;
  logic         request;
  logic         request_delete;

  assign endpoint_a = cfg_bytes[95:48];
  assign endpoint_b = cfg_bytes[143:96];

  // Operand bytes are big-endian, so each endpoint is reassembled byte by byte.
  logic [47:0] address_port_a;
  logic [47:0] address_port_b;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      address_port_a[8*(5-i) +: 8] = endpoint_a[8*i +: 8];
      address_port_b[8*(5-i) +: 8] = endpoint_b[8*i +: 8];
    end
  end

  always_comb begin
    if (address_port_a <= address_port_b)
      request_key = {operand_word[11:0], protocol_field == PROTOCOL_TCP, address_port_a, address_port_b};
    else
      request_key = {operand_word[11:0], protocol_field == PROTOCOL_TCP, address_port_b, address_port_a};
  end

  assign request        = accept && (opcode == lochan_pkg::OP_ADD_STATIC || opcode == lochan_pkg::OP_DELETE);
  assign request_delete = opcode == lochan_pkg::OP_DELETE;

  // STATIC REQUEST QUEUE
  // Two places: the request offered to the pinhole controller and one behind it. config_space
  // holds the tap while either is taken, which leaves room for the one static frame that can
  // still arrive after the tap stops.
  logic         out_valid_q;
  logic         out_delete_q;
  logic [108:0] out_key_q;
  logic         wait_valid_q;
  logic         wait_delete_q;
  logic [108:0] wait_key_q;
  logic         out_free;

  assign out_free = !out_valid_q || static_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      wait_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q  <= wait_valid_q || request;
        wait_valid_q <= wait_valid_q && request;
      end else if (request) begin
        wait_valid_q <= 1'b1;
      end

      a_static_room: assert (!(request && !out_free && wait_valid_q))
        else $error("static request queue overflow");
    end
  end

  always_ff @(posedge gclk) begin
    if (out_free) begin
      if (wait_valid_q) begin
        out_delete_q <= wait_delete_q;
        out_key_q    <= wait_key_q;
      end else begin
        out_delete_q <= request_delete;
        out_key_q    <= request_key;
      end
    end
    if ((out_free && wait_valid_q) || (!out_free && request)) begin
      wait_delete_q <= request_delete;
      wait_key_q    <= request_key;
    end
  end

  assign static_valid  = out_valid_q && clock_enable;
  assign static_delete = out_delete_q;
  assign static_key    = out_key_q;

  // FRAME ORDER
  // Counter reads, the counter clear and the CONFIG count take effect when the frame's own
  // verdict enters the verdict queue, which is when the frames ahead of it have been counted.
  // Every descriptor gives one verdict in order, so a frame is known by the number of
  // descriptors issued up to and including its own.
  logic [5:0] issued_q;
  logic [5:0] pushed_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= 6'd0;
      pushed_q <= 6'd0;
    end else begin
      if (desc_valid)
        issued_q <= issued_q + 6'd1;
      if (evt_pkt)
        pushed_q <= pushed_q + 6'd1;

      a_frame_pulse: assert (!cfg_valid || desc_valid)
        else $error("configuration pulse without its descriptor");
    end
  end

  // REPORT ORDER QUEUE
  // One report per frame, in frame order. An entry is done when its frame's verdict has
  // entered the verdict queue, and the ACK of a static request also waits until the pinhole
  // controller has accepted that request. config_space holds the tap while more than three
  // entries wait, which leaves room for the five frames that can still arrive.
  localparam int ORDER_DEPTH = 8;

  logic [ORDER_DEPTH-1:0]       order_counter_q;   // COUNTER report, else ACK
  logic [ORDER_DEPTH-1:0]       order_static_q;    // waits for the pinhole controller
  logic [ORDER_DEPTH-1:0]       order_ok_q;
  logic [ORDER_DEPTH-1:0]       order_clear_q;
  logic [ORDER_DEPTH-1:0][15:0] order_header_q;    // sequence, and opcode or counter index
  logic [ORDER_DEPTH-1:0][31:0] order_value_q;     // status, or the counter value once done
  logic [ORDER_DEPTH-1:0][5:0]  order_tag_q;
  logic [2:0]                   order_write_q;
  logic [2:0]                   order_done_q;
  logic [2:0]                   order_read_q;
  logic [3:0]                   order_count_q;
  logic [1:0]                   accepted_q;        // static requests taken whose ACK has not left
  logic                         is_counter;
  logic                         pending;
  logic                         done_now;
  logic                         head_ready;
  logic                         order_leave;
  logic                         static_taken;

  assign is_counter   = opcode == lochan_pkg::OP_READ_COUNTER && status == STATUS_OK;
  assign pending      = order_done_q != order_write_q;
  assign done_now     = evt_pkt && pending && order_tag_q[order_done_q] == pushed_q + 6'd1;
  assign head_ready   = order_read_q != order_done_q && (!order_static_q[order_read_q] || accepted_q != 2'd0);
  assign order_leave  = head_ready && cfg_msg_ready;
  assign static_taken = out_valid_q && static_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      order_write_q <= 3'd0;
      order_done_q  <= 3'd0;
      order_read_q  <= 3'd0;
      order_count_q <= 4'd0;
      accepted_q    <= 2'd0;
    end else begin
      if (cfg_valid)
        order_write_q <= order_write_q + 3'd1;
      if (done_now)
        order_done_q <= order_done_q + 3'd1;
      if (order_leave)
        order_read_q <= order_read_q + 3'd1;
      order_count_q <= order_count_q + {3'd0, cfg_valid} - {3'd0, order_leave};
      accepted_q    <= accepted_q + {1'b0, static_taken} - {1'b0, order_leave && order_static_q[order_read_q]};

      a_order_room: assert (!(cfg_valid && order_count_q == 4'(ORDER_DEPTH)))
        else $error("configuration report queue overflow");
    end
  end

  always_ff @(posedge gclk) begin
    if (cfg_valid) begin
      order_counter_q[order_write_q] <= is_counter;
      order_static_q[order_write_q]  <= request;
      order_ok_q[order_write_q]      <= status == STATUS_OK;
      order_clear_q[order_write_q]   <= status == STATUS_OK && opcode == lochan_pkg::OP_CLEAR_COUNTERS;
      order_header_q[order_write_q]  <= {sequence_number, is_counter ? operand(cfg_bytes, 2) : opcode};
      order_value_q[order_write_q]   <= {24'd0, status};
      order_tag_q[order_write_q]     <= issued_q + 6'd1;
    end
    if (done_now && order_counter_q[order_done_q]) begin
      order_value_q[order_done_q] <= counter_value;
    end
  end

  assign counter_read_index = order_header_q[order_done_q][3:0];
  assign counter_clear      = done_now && order_clear_q[order_done_q];
  assign evt_config         = done_now && order_ok_q[order_done_q];

  assign cfg_msg_valid = head_ready;
  assign cfg_msg_word  = order_counter_q[order_read_q]
                       ? {lochan_pkg::MSG_COUNTER, order_header_q[order_read_q][15:8], 8'd0,
                          order_header_q[order_read_q][7:0], order_value_q[order_read_q]}
                       : {lochan_pkg::MSG_ACK, order_header_q[order_read_q], order_value_q[order_read_q][7:0], 32'd0};
  assign config_space  = !out_valid_q && !wait_valid_q && order_count_q <= 4'd3;

  // STATS CLOCK ENABLE
  assign enable_next = cfg_valid || order_count_q != 4'd0 || out_valid_q || wait_valid_q;

endmodule
