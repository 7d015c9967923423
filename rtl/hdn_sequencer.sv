module hdn_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] active_w,
  input  logic [7:0] active_h,

  input  logic       frame_start,
  input  logic       abandon,
  input  logic       pixel_ready,
  output logic       pixel_taken,
  output logic       input_group_free,

  input  logic [1:0] held,
  input  logic       logit_valid,
  input  logic       requant_busy,
  output logic       frame_idle,

  output logic       tap_valid,
  output logic [1:0] tap_layer,
  output logic       tap_zero,
  output logic       tap_half,
  output logic [1:0] tap_shift,
  output logic       tap_pair,
  output logic       tap_first,
  output logic       tap_last,
  output logic [1:0] pass_slot,
  output logic [7:0] pass_col,
  output logic       pass_first,
  output logic       pass_row_end,

  output logic       input_rd,
  output logic       layer1_rd,
  output logic       layer2_rd,
  output logic [1:0] rd_slot,
  output logic       rd_pair,
  output logic [7:0] rd_addr,
  output logic       weight_rd,
  output logic [7:0] weight_addr,

  input  logic       input_wr_valid,
  input  logic [1:0] input_wr_slot,
  input  logic [7:0] input_wr_col,
  input  logic       wr_valid,
  input  logic [1:0] wr_layer,
  input  logic [1:0] wr_slot,
  input  logic       wr_pair,
  input  logic [7:0] wr_col
);

  localparam logic [7:0] LAYER1_BASE = 8'd0;
  localparam logic [7:0] LAYER2_BASE = 8'd27;
  localparam logic [7:0] LAYER3_BASE = 8'd135;

  // the last tap of a frame reaches the snapshot five cycles after issue, and
  // from then on the requantize stage reports busy. Eight cycles leave margin.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  function automatic logic [1:0] modulo3(input logic [2:0] value);
    case (value)
      3'd0, 3'd3, 3'd6: modulo3 = 2'd0;
      3'd1, 3'd4: modulo3 = 2'd1;
      default: modulo3 = 2'd2;
    endcase
  endfunction

  function automatic logic [7:0] layer_base(input logic [1:0] layer);
    case (layer)
      2'd1: layer_base = LAYER1_BASE;
      2'd2: layer_base = LAYER2_BASE;
      default: layer_base = LAYER3_BASE;
    endcase
  endfunction

  logic       frame_active;
  logic       abandon_pending;
  logic [7:0] step_row;
  logic [7:0] step_column;
  logic [1:0] row_slot;
  logic       step_running;
  logic [1:0] phase;
  logic       pair;
  logic [1:0] input_channel;
  logic [1:0] tap_row;
  logic [1:0] tap_column;
  logic [1:0] tap_bin;
  logic [7:0] model_word;
  logic [1:0] results_in_flight;
  logic [3:0] drain_count;

  // step geometry
  // The flags of a step are registered when the step position advances, so
  // that the frame size comparisons stay off the start decision.
  logic [8:0] width_wide;
  logic [8:0] height_wide;
  logic       has_layer1;
  logic       has_layer2;
  logic       has_layer3;
  logic       need_input;
  logic       last_step;
  logic       row_end_step;
  logic [7:0] next_row;
  logic [7:0] next_column;
  logic       step_advance;

  assign width_wide = {1'b0, active_w};
  assign height_wide = {1'b0, active_h};
  assign next_column = row_end_step ? 8'd0 : step_column + 8'd1;
  assign next_row = row_end_step ? step_row + 8'd1 : step_row;

  function automatic logic [5:0] step_flags(input logic [7:0] row, input logic [7:0] column,
                                            input logic [8:0] width, input logic [8:0] height);
    logic [8:0] row_wide;
    logic [8:0] column_wide;
    row_wide = {1'b0, row};
    column_wide = {1'b0, column};
    step_flags[5] = (row_wide >= 9'd1) && (row_wide <= height)
                    && (column_wide >= 9'd1) && (column_wide <= width);
    step_flags[4] = (row_wide >= 9'd2) && (row_wide <= height + 9'd1)
                    && (column_wide >= 9'd2) && (column_wide <= width + 9'd1);
    step_flags[3] = (row_wide >= 9'd3) && (row_wide <= height + 9'd2)
                    && (column_wide >= 9'd3) && (column_wide <= width + 9'd2);
    step_flags[2] = (row_wide < height) && (column_wide < width);
    step_flags[1] = column_wide == width + 9'd2;
    step_flags[0] = (column_wide == width + 9'd2) && (row_wide == height + 9'd2);
  endfunction

  // start conditions between steps
  logic [2:0] results_held;
  logic       result_room;
  logic       step_waiting;
  logic       step_may_start;
  logic       step_has_work;
  logic [1:0] first_phase;

  assign results_held = {1'b0, held} + {1'b0, results_in_flight};
  assign result_room = results_held < 3'd3;
  assign step_waiting = frame_active && !step_running;
  assign step_may_start = step_waiting && !abandon && !abandon_pending
                          && (!need_input || pixel_ready)
                          && (!has_layer3 || result_room);
  assign step_has_work = has_layer1 || has_layer2 || has_layer3;
  assign first_phase = has_layer1 ? 2'd1 : (has_layer2 ? 2'd2 : 2'd3);
  assign pixel_taken = step_may_start && need_input;
  assign input_group_free = !(step_running && phase == 2'd1);

  // tap loop
  logic       tap_end;
  logic       pass_end;
  logic       phase_end;
  logic       next_phase_exists;
  logic       step_end;

  assign tap_end = (tap_row == 2'd2) && (tap_column == 2'd2) && (tap_bin == 2'd2);
  assign pass_end = tap_end && (phase != 2'd2 || input_channel == 2'd3);
  assign phase_end = pass_end && pair;
  assign next_phase_exists = (phase == 2'd1) ? has_layer2 : (phase == 2'd2 && has_layer3);
  assign step_end = step_running && phase_end && !next_phase_exists;
  assign step_advance = (step_may_start && !step_has_work) || step_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      abandon_pending <= 1'b0;
      step_running <= 1'b0;
      drain_count <= 4'd0;
    end else begin
      if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end

      if (frame_start) begin
        frame_active <= 1'b1;
        abandon_pending <= 1'b0;
        step_running <= 1'b0;
      end else if (frame_active) begin
        if (abandon) begin
          abandon_pending <= 1'b1;
        end

        if (step_waiting && (abandon || abandon_pending)) begin
          frame_active <= 1'b0;
          drain_count <= DRAIN_CYCLES;
        end else if (step_may_start && step_has_work) begin
          step_running <= 1'b1;
        end else if (step_advance) begin
          step_running <= 1'b0;
          if (last_step || abandon || abandon_pending) begin
            frame_active <= 1'b0;
            drain_count <= DRAIN_CYCLES;
          end
        end
      end
    end
  end

  // step position
  always_ff @(posedge clk) begin
    if (frame_start) begin
      step_row <= 8'd0;
      step_column <= 8'd0;
      row_slot <= 2'd0;
      {has_layer1, has_layer2, has_layer3, need_input, row_end_step, last_step}
          <= step_flags(8'd0, 8'd0, width_wide, height_wide);
    end else if (step_advance) begin
      step_row <= next_row;
      step_column <= next_column;
      if (row_end_step) begin
        row_slot <= (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;
      end
      {has_layer1, has_layer2, has_layer3, need_input, row_end_step, last_step}
          <= step_flags(next_row, next_column, width_wide, height_wide);
    end
  end

  // tap counters
  always_ff @(posedge clk) begin
    if (step_may_start && step_has_work) begin
      phase <= first_phase;
      pair <= 1'b0;
      input_channel <= 2'd0;
      tap_row <= 2'd0;
      tap_column <= 2'd0;
      tap_bin <= 2'd0;
      model_word <= layer_base(first_phase);
    end else if (step_running) begin
      tap_bin <= (tap_bin == 2'd2) ? 2'd0 : tap_bin + 2'd1;
      if (tap_bin == 2'd2) begin
        tap_column <= (tap_column == 2'd2) ? 2'd0 : tap_column + 2'd1;
        if (tap_column == 2'd2) begin
          tap_row <= (tap_row == 2'd2) ? 2'd0 : tap_row + 2'd1;
        end
      end

      if (!tap_end) begin
        model_word <= model_word + 8'd1;
      end else if (phase_end) begin
        phase <= phase + 2'd1;
        pair <= 1'b0;
        input_channel <= 2'd0;
        model_word <= layer_base(phase + 2'd1);
      end else if (phase == 2'd2) begin
        input_channel <= input_channel + 2'd1;
        if (input_channel == 2'd3) begin
          pair <= 1'b1;
          model_word <= LAYER2_BASE;
        end else begin
          model_word <= model_word + 8'd1;
        end
      end else begin
        pair <= 1'b1;
        model_word <= layer_base(phase);
      end
    end
  end

  // results in flight to the head
  always_ff @(posedge clk) begin
    if (rst) begin
      results_in_flight <= 2'd0;
    end else begin
      case ({step_may_start && has_layer3, logit_valid})
        2'b10: results_in_flight <= results_in_flight + 2'd1;
        2'b01: results_in_flight <= results_in_flight - 2'd1;
        default: results_in_flight <= results_in_flight;
      endcase
    end
  end

  assign frame_idle = !frame_active && !frame_start && drain_count == 4'd0 && !requant_busy;

  // tap decode
  logic signed [9:0] source_row;
  logic signed [9:0] source_column;
  logic              source_inside;
  logic [1:0]        source_slot;
  logic [1:0]        slot_offset;
  logic [7:0]        step_offset;

  assign step_offset = {6'd0, phase} + 8'd1;
  assign source_row = $signed({2'b00, step_row}) - $signed({2'b00, step_offset})
                      + $signed({8'd0, tap_row});
  assign source_column = $signed({2'b00, step_column}) - $signed({2'b00, step_offset})
                         + $signed({8'd0, tap_column});
  assign source_inside = !source_row[9] && (source_row[8:0] < height_wide)
                         && !source_column[9] && (source_column[8:0] < width_wide);

  // layer 1 reads rows R-2 to R, layer 2 rows R-3 to R-1, layer 3 rows R-4 to R-2
  always_comb begin
    case (phase)
      2'd1: slot_offset = 2'd1;
      2'd2: slot_offset = 2'd0;
      default: slot_offset = 2'd2;
    endcase
  end
  assign source_slot = modulo3({1'b0, row_slot} + {1'b0, slot_offset} + {1'b0, tap_row});

  // issue registers
  logic       same_step_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      input_rd <= 1'b0;
      layer1_rd <= 1'b0;
      layer2_rd <= 1'b0;
      weight_rd <= 1'b0;
    end else begin
      tap_valid <= step_running;
      input_rd <= step_running && phase == 2'd1 && source_inside;
      layer1_rd <= step_running && phase == 2'd2 && source_inside;
      layer2_rd <= step_running && phase == 2'd3 && source_inside;
      weight_rd <= step_running;
    end
  end

  always_ff @(posedge clk) begin
    tap_layer <= phase;
    tap_zero <= !source_inside;
    tap_half <= input_channel[0];
    tap_shift <= tap_bin;
    tap_pair <= pair;
    tap_first <= (tap_row == 2'd0) && (tap_column == 2'd0) && (tap_bin == 2'd0)
                 && (phase == 2'd1 || (phase == 2'd2 && input_channel == 2'd0)
                     || (phase == 2'd3 && !pair));
    tap_last <= pass_end && (phase != 2'd3 || pair);
    rd_slot <= source_slot;
    rd_pair <= (phase == 2'd2) ? input_channel[1] : pair;
    rd_addr <= source_column[7:0];
    weight_addr <= model_word;
    same_step_read <= (tap_row == 2'd2) && (tap_column == 2'd2);
    pass_slot <= (phase == 2'd1) ? modulo3({1'b0, row_slot} + 3'd2)
                                 : modulo3({1'b0, row_slot} + 3'd1);
    pass_col <= (phase == 2'd1) ? step_column - 8'd1 : step_column - 8'd2;
    pass_first <= (step_row == 8'd3) && (step_column == 8'd3);
    pass_row_end <= row_end_step;
  end

  // write monitors for the assertions, one cycle late so that they line up
  // with the write registers that drive the SRAMs.
  logic       input_write_seen;
  logic [1:0] input_write_slot;
  logic [7:0] input_write_col;
  logic       layer_write_seen;
  logic [1:0] layer_write_layer;
  logic [1:0] layer_write_slot;
  logic       layer_write_pair;
  logic [7:0] layer_write_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_write_seen <= 1'b0;
      layer_write_seen <= 1'b0;
    end else begin
      input_write_seen <= input_wr_valid;
      layer_write_seen <= wr_valid;
    end
    input_write_slot <= input_wr_slot;
    input_write_col <= input_wr_col;
    layer_write_layer <= wr_layer;
    layer_write_slot <= wr_slot;
    layer_write_pair <= wr_pair;
    layer_write_col <= wr_col;
  end

  // last word written per group and pair
  logic       input_record_valid;
  logic [1:0] input_record_slot;
  logic [7:0] input_record_col;
  logic [1:0] layer1_record_valid;
  logic [1:0] layer1_record_slot [2];
  logic [7:0] layer1_record_col [2];
  logic [1:0] layer2_record_valid;
  logic [1:0] layer2_record_slot [2];
  logic [7:0] layer2_record_col [2];

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      input_record_valid <= 1'b0;
      layer1_record_valid <= 2'b00;
      layer2_record_valid <= 2'b00;
    end else begin
      if (input_write_seen) begin
        input_record_valid <= 1'b1;
      end
      if (layer_write_seen && layer_write_layer == 2'd1) begin
        layer1_record_valid[layer_write_pair] <= 1'b1;
      end
      if (layer_write_seen && layer_write_layer == 2'd2) begin
        layer2_record_valid[layer_write_pair] <= 1'b1;
      end
    end
    if (input_write_seen) begin
      input_record_slot <= input_write_slot;
      input_record_col <= input_write_col;
    end
    if (layer_write_seen && layer_write_layer == 2'd1) begin
      layer1_record_slot[layer_write_pair] <= layer_write_slot;
      layer1_record_col[layer_write_pair] <= layer_write_col;
    end
    if (layer_write_seen && layer_write_layer == 2'd2) begin
      layer2_record_slot[layer_write_pair] <= layer_write_slot;
      layer2_record_col[layer_write_pair] <= layer_write_col;
    end
  end

  // schedule assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(input_rd && input_write_seen && input_write_slot == rd_slot))
        else $error("input write meets a tap read on one SRAM");
      assert (!(layer1_rd && layer_write_seen && layer_write_layer == 2'd1
                && layer_write_slot == rd_slot && layer_write_pair == rd_pair))
        else $error("layer 1 write meets a tap read on one SRAM");
      assert (!(layer2_rd && layer_write_seen && layer_write_layer == 2'd2
                && layer_write_slot == rd_slot && layer_write_pair == rd_pair))
        else $error("layer 2 write meets a tap read on one SRAM");

      if (same_step_read && input_rd) begin
        assert (input_record_valid && input_record_slot == rd_slot
                && input_record_col == rd_addr)
          else $error("input pixel read before it was written");
      end
      if (same_step_read && layer1_rd) begin
        assert (layer1_record_valid[rd_pair] && layer1_record_slot[rd_pair] == rd_slot
                && layer1_record_col[rd_pair] == rd_addr)
          else $error("layer 1 word read before it was written");
      end
      if (same_step_read && layer2_rd) begin
        assert (layer2_record_valid[rd_pair] && layer2_record_slot[rd_pair] == rd_slot
                && layer2_record_col[rd_pair] == rd_addr)
          else $error("layer 2 word read before it was written");
      end
    end
  end

endmodule
