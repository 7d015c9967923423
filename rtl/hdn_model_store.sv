module hdn_model_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         weight_rd,
  input  logic [7:0]   weight_addr,
  output logic [31:0]  weight_word,

  output logic [575:0] param_words,
  output logic [7:0]   active_w,
  output logic [7:0]   active_h,
  output logic         loaded,
  output logic         swap_pending,

  input  logic         frame_idle,
  input  logic [31:0]  stream_errors,

  input  logic         req,
  input  logic [1:0]   req_kind,
  input  logic [7:0]   req_addr,
  input  logic [31:0]  req_data,
  output logic         ack,
  output logic [1:0]   ack_status,
  output logic [31:0]  ack_data
);

  localparam int MODEL_WORDS  = 180;
  localparam int SHADOW_WORDS = 182;
  localparam int PARAM_FIRST  = 162;
  localparam int PARAM_WORDS  = 18;

  localparam logic [7:0] LAST_MODEL_WORD = 8'(MODEL_WORDS - 1);
  localparam logic [7:0] ADDRESS_W       = 8'd180;
  localparam logic [7:0] ADDRESS_H       = 8'd181;
  localparam logic [7:0] ADDRESS_ERRORS  = 8'd182;

  localparam logic [1:0] KIND_SHADOW_WRITE = 2'd1;
  localparam logic [1:0] KIND_FETCH        = 2'd2;
  localparam logic [1:0] KIND_COMMIT       = 2'd3;

  localparam logic [1:0] STATUS_ACCEPTED   = 2'd0;
  localparam logic [1:0] STATUS_REFUSED    = 2'd1;
  localparam logic [1:0] STATUS_INVALID    = 2'd2;
  localparam logic [1:0] STATUS_INCOMPLETE = 2'd3;

  // request capture
  logic        req_seen;
  logic        request_start;
  logic        request_decide;
  logic        request_answer;
  logic [1:0]  request_kind;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  hdn_sync request_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  assign request_start = req_seen && !ack && !request_decide && !request_answer;

  // the handshake has no reset, so that requests are answered while the core is in reset,
  // and it settles from any start state within three cycles once req is known
  always_ff @(posedge clk) begin
    request_decide <= request_start;
    request_answer <= request_decide;
    ack            <= request_answer || (ack && req_seen);

    if (request_start) begin
      request_kind    <= req_kind;
      request_address <= req_addr;
      request_data    <= req_data;
    end
  end

  // outcome
  logic                    is_shadow_write;
  logic                    is_fetch;
  logic                    is_commit;
  logic                    model_address;
  logic                    address_valid;
  logic                    size_valid;
  logic                    all_written;
  logic [SHADOW_WORDS-1:0] shadow_written;
  logic [1:0]              outcome;
  logic                    accepted;
  logic                    memory_write;
  logic                    memory_read;

  assign is_shadow_write = request_kind == KIND_SHADOW_WRITE;
  assign is_fetch        = request_kind == KIND_FETCH;
  assign is_commit       = request_kind == KIND_COMMIT;
  assign model_address   = request_address <= LAST_MODEL_WORD;
  assign all_written     = &shadow_written;

  always_comb begin
    address_valid = is_commit;
    if (is_shadow_write) begin
      address_valid = request_address <= ADDRESS_H;
    end
    if (is_fetch) begin
      address_valid = request_address <= ADDRESS_ERRORS;
    end

    size_valid = 1'b1;
    if (is_shadow_write && request_address == ADDRESS_W) begin
      size_valid = request_data[31:8] == 24'd0 && request_data[7:0] >= 8'd4 && request_data[7:0] <= 8'd240;
    end
    if (is_shadow_write && request_address == ADDRESS_H) begin
      size_valid = request_data[31:8] == 24'd0 && request_data[7:0] >= 8'd4 && request_data[7:0] <= 8'd160;
    end

    if (rst || swap_pending) begin
      outcome = STATUS_REFUSED;
    end else if (!address_valid || !size_valid) begin
      outcome = STATUS_INVALID;
    end else if (is_commit && !all_written) begin
      outcome = STATUS_INCOMPLETE;
    end else begin
      outcome = STATUS_ACCEPTED;
    end
  end

  assign accepted     = request_decide && outcome == STATUS_ACCEPTED;
  assign memory_write = accepted && is_shadow_write && model_address;
  assign memory_read  = accepted && is_fetch && model_address;

  // answer
  logic        active_is_b;
  logic [31:0] rdata_a;
  logic [31:0] rdata_b;
  logic [31:0] active_rdata;
  logic [31:0] shadow_rdata;
  logic [7:0]  shadow_w;
  logic [7:0]  shadow_h;
  logic        fetch_from_memory;

  assign active_rdata = active_is_b ? rdata_b : rdata_a;
  assign shadow_rdata = active_is_b ? rdata_a : rdata_b;

  always_ff @(posedge clk) begin
    if (request_decide) begin
      ack_status        <= outcome;
      fetch_from_memory <= memory_read;

      case (request_address)
        ADDRESS_W:      ack_data <= {24'd0, shadow_w};
        ADDRESS_H:      ack_data <= {24'd0, shadow_h};
        ADDRESS_ERRORS: ack_data <= stream_errors;
        default:        ack_data <= 32'd0;
      endcase
    end

    if (request_answer && fetch_from_memory) begin
      ack_data <= shadow_rdata;
    end
  end

  // shadow store
  always_ff @(posedge clk) begin
    if (accepted && is_shadow_write && request_address == ADDRESS_W) begin
      shadow_w <= request_data[7:0];
    end

    if (accepted && is_shadow_write && request_address == ADDRESS_H) begin
      shadow_h <= request_data[7:0];
    end
  end

  // swap and copy
  logic       swap;
  logic       copying;
  logic       copy_read;
  logic       copy_fetched;
  logic       copy_writing;
  logic [7:0] copy_read_address;
  logic [7:0] copy_write_address;
  logic       copy_last_write;

  assign swap            = swap_pending && !copying && frame_idle;
  assign copy_last_write = copy_writing && copy_write_address == LAST_MODEL_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      loaded       <= 1'b0;
      active_is_b  <= 1'b0;
    end else begin
      if (accepted && is_commit) begin
        swap_pending <= 1'b1;
      end

      if (swap) begin
        active_is_b <= !active_is_b;
        loaded      <= 1'b1;
      end

      if (copy_last_write) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // the full array size stands until the first swap so that the sequencer never compares
  // against an unknown size
  always_ff @(posedge clk) begin
    if (rst) begin
      active_w <= 8'd240;
      active_h <= 8'd160;
    end else if (swap) begin
      active_w <= shadow_w;
      active_h <= shadow_h;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_written <= '0;
    end else if (accepted && is_shadow_write) begin
      for (int word = 0; word < SHADOW_WORDS; word++) begin
        if (request_address == 8'(word)) begin
          shadow_written[word] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copying            <= 1'b0;
      copy_read          <= 1'b0;
      copy_fetched       <= 1'b0;
      copy_writing       <= 1'b0;
      copy_read_address  <= 8'd0;
      copy_write_address <= 8'd0;
    end else begin
      copy_fetched <= copy_read;
      copy_writing <= copy_fetched;

      if (swap) begin
        copying            <= 1'b1;
        copy_read          <= 1'b1;
        copy_read_address  <= 8'd0;
        copy_write_address <= 8'd0;
      end

      if (copy_read) begin
        copy_read_address <= copy_read_address + 8'd1;
      end

      if (copy_read && copy_read_address == LAST_MODEL_WORD) begin
        copy_read <= 1'b0;
      end

      if (copy_writing) begin
        copy_write_address <= copy_write_address + 8'd1;
      end

      if (copy_last_write) begin
        copying <= 1'b0;
      end
    end
  end

  logic [31:0] copy_word;

  always_ff @(posedge clk) begin
    if (copy_fetched) begin
      copy_word <= active_rdata;
    end
  end

  // parameter words
  logic param_clk;

  hdn_clock_gate param_gate (
    .clk       (clk),
    .enable    (copy_writing || rst),
    .scan_en   (scan_en),
    .gated_clk (param_clk)
  );

  always_ff @(posedge param_clk) begin
    for (int word = 0; word < PARAM_WORDS; word++) begin
      if (copy_writing && copy_write_address == 8'(PARAM_FIRST + word)) begin
        param_words[32*word +: 32] <= copy_word;
      end
    end
  end

  // weight read
  logic weight_read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_read_done <= 1'b0;
    end else begin
      weight_read_done <= weight_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_read_done) begin
      weight_word <= active_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(weight_rd && (copying || swap))) else $error("weight read during the model copy");
    end
  end

  // banks
  logic        active_ce;
  logic [7:0]  active_address;
  logic        shadow_ce;
  logic        shadow_we;
  logic [7:0]  shadow_address;
  logic [31:0] shadow_wdata;

  assign active_ce      = weight_rd || copy_read;
  assign active_address = copy_read ? copy_read_address : weight_addr;
  assign shadow_ce      = copy_writing || memory_write || memory_read;
  assign shadow_we      = copy_writing || memory_write;
  assign shadow_address = copy_writing ? copy_write_address : request_address;
  assign shadow_wdata   = copy_writing ? copy_word : request_data;

  hdn_sram_256x32 bank_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (active_is_b ? shadow_ce : active_ce),
    .we      (active_is_b && shadow_we),
    .addr    (active_is_b ? shadow_address : active_address),
    .wdata   (shadow_wdata),
    .rdata   (rdata_a)
  );

  hdn_sram_256x32 bank_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (active_is_b ? active_ce : shadow_ce),
    .we      (!active_is_b && shadow_we),
    .addr    (active_is_b ? active_address : shadow_address),
    .wdata   (shadow_wdata),
    .rdata   (rdata_b)
  );

endmodule
