module hdn_argmax_head (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         logit_valid,
  input  logic [127:0] logit_data,
  input  logic         logit_first,
  input  logic         logit_row_end,
  output logic [1:0]   held,
  output logic         depth_valid,
  input  logic         depth_ready,
  output logic [31:0]  depth_data
);

  // engine cycles, counted from the one after logit_valid
  localparam logic [5:0] EXP_LAST = 6'd18;
  localparam logic [5:0] SUM_FIRST = 6'd5;
  localparam logic [5:0] SUM_LAST = 6'd20;
  localparam logic [5:0] DIVIDE_LOAD = 6'd21;
  localparam logic [5:0] RESULT = 6'd34;

  logic capture_clk;
  logic engine_clk;
  logic buffer_clk;

  logic [7:0]  logits [16];
  logic        pixel_first;
  logic        pixel_row_end;

  logic        engine_busy;
  logic [5:0]  engine_step;
  logic        push;
  logic        pop;

  logic signed [7:0] group_peak [4];
  logic signed [7:0] peak;
  logic [3:0]  exp_bin;
  logic [7:0]  distance;
  logic [15:0] term;
  logic [19:0] total;
  logic [22:0] moment;

  logic [19:0] depth_remainder;
  logic [11:0] depth_quotient;
  logic [19:0] confidence_remainder;
  logic [11:0] confidence_quotient;
  logic [20:0] depth_trial;
  logic [20:0] confidence_trial;
  logic [7:0]  confidence;
  logic [25:0] result;

  logic [1:0]  count;
  logic [25:0] entry [3];
  logic [25:0] entry_kept [3];
  logic [25:0] entry_moved [3];

  function automatic logic signed [7:0] larger(logic signed [7:0] a, logic signed [7:0] b);
    return a > b ? a : b;
  endfunction

  // 2^15 x 2^(-k/8), shifted down one place for every eight steps of distance
  function automatic logic [15:0] exp_term(logic [7:0] steps);
    logic [15:0] mantissa;
    case (steps[2:0])
      3'd0: mantissa = 16'd32768;
      3'd1: mantissa = 16'd30048;
      3'd2: mantissa = 16'd27554;
      3'd3: mantissa = 16'd25268;
      3'd4: mantissa = 16'd23170;
      3'd5: mantissa = 16'd21247;
      3'd6: mantissa = 16'd19484;
      default: mantissa = 16'd17867;
    endcase
    return mantissa >> steps[7:3];
  endfunction

  // clock gates, each open during reset
  hdn_clock_gate capture_gate (
    .clk       (clk),
    .enable    (logit_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  hdn_clock_gate engine_gate (
    .clk       (clk),
    .enable    (engine_busy | rst),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  hdn_clock_gate buffer_gate (
    .clk       (clk),
    .enable    (push | pop | rst),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  // logit capture
  always_ff @(posedge capture_clk) begin
    for (int bin = 0; bin < 16; bin++) begin
      logits[bin] <= logit_data[8 * bin +: 8];
    end
    pixel_first <= logit_first;
    pixel_row_end <= logit_row_end;
  end

  // engine sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      engine_step <= 6'd0;
    end else if (logit_valid) begin
      engine_busy <= 1'b1;
      engine_step <= 6'd1;
    end else if (engine_busy) begin
      engine_busy <= engine_step != RESULT;
      engine_step <= engine_step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(logit_valid && engine_busy))
        else $error("logits while the head engine is busy");
      assert (!(logit_valid && held == 2'd3))
        else $error("logits while the head holds three results");
      assert (!(push && count == 2'd3 && !pop))
        else $error("head result with a full output buffer");
    end
  end

  // peak logit
  // The logits stay put while the engine runs, so these registers simply reload.
  always_ff @(posedge engine_clk) begin
    for (int group = 0; group < 4; group++) begin
      group_peak[group] <= larger(larger(logits[4 * group], logits[4 * group + 1]),
                                  larger(logits[4 * group + 2], logits[4 * group + 3]));
    end
    peak <= larger(larger(group_peak[0], group_peak[1]), larger(group_peak[2], group_peak[3]));
  end

  // exponent terms, bin 15 first
  assign exp_bin = 4'(EXP_LAST - engine_step);

  always_ff @(posedge engine_clk) begin
    distance <= peak - logits[exp_bin];
    term <= exp_term(distance);
  end

  // sums
  // With bins taken from 15 down, the running total after bin k is the sum of e_b
  // over b >= k, and adding it for every k >= 1 gives the moment without a multiply.
  always_ff @(posedge engine_clk) begin
    if (engine_step == SUM_FIRST) begin
      total <= 20'(term);
    end else if (engine_step <= SUM_LAST) begin
      total <= total + 20'(term);
    end

    if (engine_step == SUM_FIRST + 6'd1) begin
      moment <= 23'(total);
    end else if (engine_step <= SUM_LAST) begin
      moment <= moment + 23'(total);
    end
  end

  // divides, one quotient bit per cycle
  // depth = floor(256 N / S) and floor(2^23 / S) both fit 12 quotient bits, so each
  // remainder starts from the dividend shifted down 12 places, which is below S.
  assign depth_trial = {depth_remainder, depth_quotient[11]} - {1'b0, total};
  assign confidence_trial = {confidence_remainder, confidence_quotient[11]} - {1'b0, total};

  always_ff @(posedge engine_clk) begin
    if (engine_step == DIVIDE_LOAD) begin
      depth_remainder <= {1'b0, moment[22:4]};
      depth_quotient <= {moment[3:0], 8'd0};
      confidence_remainder <= 20'd2048;
      confidence_quotient <= 12'd0;
    end else begin
      if (!depth_trial[20]) begin
        depth_remainder <= depth_trial[19:0];
      end else begin
        depth_remainder <= {depth_remainder[18:0], depth_quotient[11]};
      end
      depth_quotient <= {depth_quotient[10:0], !depth_trial[20]};
      if (!confidence_trial[20]) begin
        confidence_remainder <= confidence_trial[19:0];
      end else begin
        confidence_remainder <= {confidence_remainder[18:0], confidence_quotient[11]};
      end
      confidence_quotient <= {confidence_quotient[10:0], !confidence_trial[20]};
    end
  end

  // S is at least 2^15, and exactly 2^15 only for one dominant bin, where 2^23 / S is 256.
  assign confidence = total <= 20'd32768 ? 8'd255 : confidence_quotient[7:0];
  assign result = {pixel_row_end, pixel_first, confidence, 4'd0, depth_quotient};

  // output buffer
  // Entry 0 drives the port, and the entries behind it move up when it is taken.
  // Both outcomes are prepared from registers, so that depth_ready only selects
  // between them, because it arrives late in the cycle.
  assign push = engine_busy && engine_step == RESULT;
  assign pop = depth_valid && depth_ready;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      entry_kept[slot] = push && count == 2'(slot) ? result : entry[slot];
      entry_moved[slot] = push && count == 2'(slot + 1) ? result : entry[slot < 2 ? slot + 1 : slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else if (pop) begin
      count <= count + {1'b0, push} - 2'd1;
    end else begin
      count <= count + {1'b0, push};
    end
  end

  always_ff @(posedge buffer_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      entry[slot] <= pop ? entry_moved[slot] : entry_kept[slot];
    end
  end

  assign depth_valid = count != 2'd0;
  assign depth_data = {6'd0, entry[0]};
  assign held = count + {1'b0, engine_busy};

endmodule
