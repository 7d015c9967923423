module hdn_ring_node #(
  parameter logic [7:0] RING_NODE_ID = 8'h31
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        req,
  output logic [1:0]  req_kind,
  output logic [7:0]  req_addr,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_data,

  input  logic        core_loaded,
  input  logic        core_swap_pending,
  input  logic        core_in_reset
);

  localparam logic [7:0] REG_WRITE    = 8'h01;
  localparam logic [7:0] REG_READ     = 8'h02;
  localparam logic [7:0] SHADOW_WRITE = 8'h03;
  localparam logic [7:0] FETCH        = 8'h04;
  localparam logic [7:0] COMMIT       = 8'h05;

  localparam logic [7:0] ADDRESS_ID     = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_ERROR  = 8'h02;
  localparam logic [7:0] ADDRESS_RESULT = 8'h03;

  localparam logic [1:0] KIND_SHADOW_WRITE = 2'd1;
  localparam logic [1:0] KIND_FETCH        = 2'd2;
  localparam logic [1:0] KIND_COMMIT       = 2'd3;

  localparam logic [1:0] STATUS_ACCEPTED   = 2'd0;
  localparam logic [1:0] STATUS_REFUSED    = 2'd1;
  localparam logic [1:0] STATUS_INVALID    = 2'd2;
  localparam logic [1:0] STATUS_INCOMPLETE = 2'd3;

  localparam int ERROR_BUSY       = 0;
  localparam int ERROR_REFUSED    = 1;
  localparam int ERROR_INVALID    = 2;
  localparam int ERROR_INCOMPLETE = 3;

  localparam logic [31:0] ID_WORD = {16'h4844, 8'h01, RING_NODE_ID};

  // core levels
  logic ack_seen;
  logic loaded_seen;
  logic swap_pending_seen;
  logic core_reset_seen;

  hdn_sync #(
    .WIDTH (4)
  ) core_levels (
    .clk (clk),
    .d   ({ack, core_loaded, core_swap_pending, core_in_reset}),
    .q   ({ack_seen, loaded_seen, swap_pending_seen, core_reset_seen})
  );

  // packet framing
  logic       idle_seen;
  logic       parsing;
  logic [2:0] position;
  logic [2:0] byte_index;
  logic       first_byte;
  logic       packet_byte;
  logic       packet_done;

  assign first_byte  = ring_in_valid && idle_seen;
  assign packet_byte = ring_in_valid && parsing;
  assign byte_index  = first_byte ? 3'd0 : position;
  assign packet_done = !ring_in_valid && parsing && position == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_seen <= 1'b0;
      parsing   <= 1'b0;
      position  <= 3'd0;
    end else begin
      idle_seen <= !ring_in_valid;

      if (first_byte) begin
        parsing  <= 1'b1;
        position <= 3'd1;
      end else if (!ring_in_valid || position == 3'd7) begin
        parsing  <= 1'b0;
        position <= 3'd0;
      end else if (parsing) begin
        position <= position + 3'd1;
      end
    end
  end

  // packet fields
  logic        addressed;
  logic [7:0]  command;
  logic [7:0]  address;
  logic [31:0] packet_data;

  logic field_clk;

  hdn_clock_gate field_gate (
    .clk       (clk),
    .enable    (ring_in_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (first_byte) begin
      addressed <= ring_in_data == RING_NODE_ID;
    end

    if (packet_byte && byte_index == 3'd1) begin
      command <= ring_in_data;
    end

    if (packet_byte && byte_index == 3'd2) begin
      address <= ring_in_data;
    end

    if (packet_byte && byte_index >= 3'd3) begin
      packet_data <= {ring_in_data, packet_data[31:8]};
    end
  end

  // ring registers
  logic        busy;
  logic [3:0]  error;
  logic [31:0] result;
  logic [31:0] status_word;
  logic [31:0] register_word;

  assign busy        = req || ack_seen;
  assign status_word = {28'd0, busy, core_reset_seen, swap_pending_seen, loaded_seen};

  always_comb begin
    case (address)
      ADDRESS_ID:     register_word = ID_WORD;
      ADDRESS_STATUS: register_word = status_word;
      ADDRESS_ERROR:  register_word = {28'd0, error};
      ADDRESS_RESULT: register_word = result;
      default:        register_word = 32'd0;
    endcase
  end

  // forwarding
  logic        delay_valid;
  logic [7:0]  delay_data;
  logic        delay_replace;
  logic        delay_first_data;
  logic [23:0] read_rest;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid      <= 1'b0;
      delay_replace    <= 1'b0;
      delay_first_data <= 1'b0;
      ring_out_valid   <= 1'b0;
    end else begin
      delay_valid      <= ring_in_valid;
      delay_replace    <= packet_byte && byte_index >= 3'd3 && addressed && command == REG_READ;
      delay_first_data <= packet_byte && byte_index == 3'd3;
      ring_out_valid   <= delay_valid;
    end
  end

  // the register is sampled when the first data byte reaches the middle stage rather than
  // when the address arrives, so that a FETCH answer landing during the address byte of
  // the next packet is still returned by that packet
  always_ff @(posedge clk) begin
    delay_data    <= ring_in_data;
    ring_out_data <= delay_data;

    if (delay_replace && delay_first_data) begin
      ring_out_data <= register_word[7:0];
      read_rest     <= register_word[31:8];
    end else if (delay_replace) begin
      ring_out_data <= read_rest[7:0];
      read_rest     <= {8'd0, read_rest[23:8]};
    end
  end

  // packet actions
  logic       register_write;
  logic       core_request;
  logic       command_invalid;
  logic [3:0] error_set;
  logic [3:0] error_clear;

  assign register_write  = packet_done && addressed && command == REG_WRITE;
  assign core_request    = packet_done && addressed && (command == SHADOW_WRITE || command == FETCH || command == COMMIT);
  assign command_invalid = packet_done && addressed && !(command >= REG_WRITE && command <= COMMIT);

  always_comb begin
    error_set   = 4'd0;
    error_clear = 4'd0;

    if (register_write && address == ADDRESS_ERROR) begin
      error_clear = packet_data[3:0];
    end

    if (command_invalid || (register_write && address != ADDRESS_ERROR)) begin
      error_set[ERROR_INVALID] = 1'b1;
    end

    if (core_request && busy) begin
      error_set[ERROR_BUSY] = 1'b1;
    end

    if (req && ack_seen) begin
      case (ack_status)
        STATUS_REFUSED:    error_set[ERROR_REFUSED]    = 1'b1;
        STATUS_INVALID:    error_set[ERROR_INVALID]    = 1'b1;
        STATUS_INCOMPLETE: error_set[ERROR_INCOMPLETE] = 1'b1;
        default:           ;
      endcase
    end
  end

  // an error raised in the cycle of a clearing write stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 4'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // core handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      req    <= 1'b0;
      result <= 32'd0;
    end else if (core_request && !busy) begin
      req <= 1'b1;
    end else if (req && ack_seen) begin
      req <= 1'b0;

      if (req_kind == KIND_FETCH && ack_status == STATUS_ACCEPTED) begin
        result <= ack_data;
      end
    end
  end

  logic request_clk;

  hdn_clock_gate request_gate (
    .clk       (clk),
    .enable    (core_request || rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (core_request && !busy && !rst) begin
      req_kind <= command == SHADOW_WRITE ? KIND_SHADOW_WRITE : command == FETCH ? KIND_FETCH : KIND_COMMIT;
      req_addr <= address;
      req_data <= packet_data;
    end
  end

endmodule
