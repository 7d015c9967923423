module hdn_requant (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         snap_valid,
  input  logic [767:0] snap_sum,
  input  logic [1:0]   snap_layer,
  input  logic         snap_pair,
  input  logic [1:0]   snap_slot,
  input  logic [7:0]   snap_col,
  input  logic         snap_first,
  input  logic         snap_row_end,
  input  logic [575:0] param_words,
  output logic         wr_valid,
  output logic [1:0]   wr_layer,
  output logic [1:0]   wr_slot,
  output logic         wr_pair,
  output logic [7:0]   wr_col,
  output logic [255:0] wr_data,
  output logic         logit_valid,
  output logic [127:0] logit_data,
  output logic         logit_first,
  output logic         logit_row_end,
  output logic         busy
);

  logic snapshot_clk;
  logic pipeline_clk;
  logic word_clk;

  logic [767:0] snapshot;
  logic [1:0]   job_layer;
  logic         job_last_layer;
  logic         job_pair;
  logic [1:0]   job_slot;
  logic [7:0]   job_col;
  logic         job_first;
  logic         job_row_end;

  logic [2:0]  channel [2];
  logic [23:0] channel_bias [2];
  logic [15:0] channel_scale [2];
  logic [4:0]  channel_shift [2];
  logic [23:0] lane_bias [2];
  logic [15:0] lane_scale [2];
  logic [4:0]  lane_shift [2];
  logic [5:0]  lane_limit [2];

  logic       issue_valid;
  logic [3:0] issue_count;
  logic       issue_last;
  logic       stage0_valid;
  logic       stage0_last;
  logic       stage1_valid;
  logic       stage1_last;
  logic       stage2_valid;
  logic       stage2_last;

  logic [4:0]         index_a [2];
  logic [4:0]         index_b [2];
  logic signed [24:0] sum_a [2];
  logic signed [24:0] sum_b [2];
  logic signed [24:0] value [2];
  logic signed [32:0] product_low [2];
  logic signed [32:0] product_high [2];
  logic signed [41:0] product [2];
  logic [41:0]        limit_mask [2];
  logic [7:0]         quotient [2];
  logic               above [2];
  logic               below [2];
  logic [7:0]         result [2];
  logic [255:0]       word;

  // clock gates, each open during reset
  hdn_clock_gate snapshot_gate (
    .clk       (clk),
    .enable    (snap_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  hdn_clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (issue_valid | stage0_valid | stage1_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  hdn_clock_gate word_gate (
    .clk       (clk),
    .enable    (stage2_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // parameters of each lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      channel[lane] = {snap_layer == 2'd2, snap_pair, lane[0]};
      if (snap_layer == 2'd3) begin
        channel_bias[lane] = param_words[535:512];
        channel_scale[lane] = param_words[559:544];
        channel_shift[lane] = param_words[564:560];
      end else begin
        channel_bias[lane] = param_words[64 * channel[lane] +: 24];
        channel_scale[lane] = param_words[64 * channel[lane] + 32 +: 16];
        channel_shift[lane] = param_words[64 * channel[lane] + 48 +: 5];
      end
    end
  end

  // snapshot of sums, job and lane parameters
  // The parameters are read only here, so a swap after the snapshot cannot reach this job.
  always_ff @(posedge snapshot_clk) begin
    snapshot <= snap_sum;
    job_pair <= snap_pair;
    job_slot <= snap_slot;
    job_col <= snap_col;
    job_first <= snap_first;
    job_row_end <= snap_row_end;
    for (int lane = 0; lane < 2; lane++) begin
      lane_bias[lane] <= channel_bias[lane];
      lane_scale[lane] <= channel_scale[lane];
      lane_shift[lane] <= channel_shift[lane];
      lane_limit[lane] <= {1'b0, channel_shift[lane]} + (snap_layer == 2'd3 ? 6'd7 : 6'd8);
    end
  end

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      job_layer <= 2'd0;
    end else begin
      job_layer <= snap_layer;
    end
  end

  assign job_last_layer = job_layer == 2'd3;

  // issue and stage valids
  assign issue_last = job_last_layer ? issue_count == 4'd7 : issue_count == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_count <= 4'd0;
      stage0_valid <= 1'b0;
      stage0_last <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
      wr_valid <= 1'b0;
      logit_valid <= 1'b0;
    end else begin
      if (snap_valid) begin
        issue_valid <= 1'b1;
        issue_count <= 4'd0;
      end else if (issue_valid) begin
        issue_valid <= !issue_last;
        issue_count <= issue_count + 4'd1;
      end
      stage0_valid <= issue_valid;
      stage0_last <= issue_valid && issue_last;
      stage1_valid <= stage0_valid;
      stage1_last <= stage0_last;
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
      wr_valid <= stage2_last && !job_last_layer;
      logit_valid <= stage2_last && job_last_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(snap_valid && (issue_valid || stage0_valid || stage1_valid || stage2_valid)))
        else $error("requantize snapshot while the previous one is in progress");
      assert (!(snap_valid && snap_layer == 2'd0))
        else $error("requantize snapshot of layer 0");
    end
  end

  assign busy = snap_valid | issue_valid | stage0_valid | stage1_valid | stage2_valid | wr_valid | logit_valid;

  // operand select
  // Layers 1 and 2 give lane l its own sums, bin by bin. Layer 3 gives lane l the
  // bins 2c + l and adds the two accumulator lanes of each bin.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (job_last_layer) begin
        index_a[lane] = {1'b0, issue_count[2:0], lane[0]};
      end else begin
        index_a[lane] = {lane[0], issue_count};
      end
      index_b[lane] = {1'b1, issue_count[2:0], lane[0]};
      sum_a[lane] = 25'(signed'(snapshot[24 * index_a[lane] +: 24]));
      if (job_last_layer) begin
        sum_b[lane] = 25'(signed'(snapshot[24 * index_b[lane] +: 24]));
      end else begin
        sum_b[lane] = 25'sd0;
      end
    end
  end

  // bias, partial products, rounded product
  // The 25 x 16 multiply is split at the scale's byte boundary so that each stage
  // stays within one 8-bit multiply of logic. The rounding half, 2^(shift - 1), is
  // added with the partial products.
  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      value[lane] <= sum_a[lane] + sum_b[lane] + 25'(signed'(lane_bias[lane]));
      product_low[lane] <= value[lane] * signed'({1'b0, lane_scale[lane][7:0]});
      product_high[lane] <= value[lane] * signed'({1'b0, lane_scale[lane][15:8]});
      product[lane] <= (42'(product_high[lane]) <<< 8) + 42'(product_low[lane])
                       + signed'((42'd1 << lane_shift[lane]) >> 1);
    end
  end

  // shift and clamp
  // Saturation is found on the unshifted product, with a mask of the bits from
  // shift + 8 up (shift + 7 for layer 3), so only the result byte needs a shifter.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      limit_mask[lane] = {42{1'b1}} << lane_limit[lane];
      quotient[lane] = 8'(product[lane] >>> lane_shift[lane]);
      above[lane] = |(product[lane] & limit_mask[lane]);
      below[lane] = |(~product[lane] & limit_mask[lane]);
      if (job_last_layer) begin
        if (product[lane][41]) begin
          result[lane] = below[lane] ? 8'h80 : quotient[lane];
        end else begin
          result[lane] = above[lane] ? 8'h7f : quotient[lane];
        end
      end else begin
        if (product[lane][41]) begin
          result[lane] = 8'h00;
        end else begin
          result[lane] = above[lane] ? 8'hff : quotient[lane];
        end
      end
    end
  end

  // word assembly
  // Bytes enter at the top and move down, so bin 0 ends at the bottom of each channel.
  always_ff @(posedge word_clk) begin
    if (job_last_layer) begin
      word[127:0] <= {result[1], result[0], word[127:16]};
    end else begin
      word[127:0] <= {result[0], word[127:8]};
    end
    word[255:128] <= {result[1], word[255:136]};
  end

  assign wr_layer = job_layer;
  assign wr_slot = job_slot;
  assign wr_pair = job_pair;
  assign wr_col = job_col;
  assign wr_data = word;
  assign logit_data = word[127:0];
  assign logit_first = job_first;
  assign logit_row_end = job_row_end;

endmodule
