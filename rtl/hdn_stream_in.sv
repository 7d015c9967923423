module hdn_stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hist_valid,
  output logic         hist_ready,
  input  logic [63:0]  hist_data,
  input  logic         hist_sof,

  input  logic [7:0]   active_w,
  input  logic [7:0]   active_h,
  input  logic         loaded,
  input  logic         swap_pending,
  input  logic         frame_idle,

  input  logic         input_group_free,
  output logic         pixel_ready,
  input  logic         pixel_taken,
  output logic         frame_start,
  output logic         abandon,

  output logic         wr_valid,
  output logic [1:0]   wr_slot,
  output logic [7:0]   wr_col,
  output logic [127:0] wr_data,

  output logic [31:0]  stream_errors
);

  logic        frame_open;
  logic        open_pending;
  logic        beat_one;
  logic        pixel_full;
  logic        pixel_stored;
  logic [7:0]  pixel_row;
  logic [7:0]  pixel_column;
  logic [1:0]  pixel_slot;
  logic [15:0] abandoned_frames;
  logic [15:0] dropped_beats;

  logic        accept;
  logic        start_beat;
  logic        pixel_beat;
  logic        drop_beat;
  logic        last_pixel;
  logic        reopen;
  logic        computation_idle;

  // a registered copy of frame_idle keeps the requantize stage off the
  // hist_ready path. It can only be late in rising, and the swap waits for
  // swap_pending, which also holds hist_ready low.
  always_ff @(posedge clk) begin
    if (rst) begin
      computation_idle <= 1'b0;
    end else begin
      computation_idle <= frame_idle;
    end
  end

  // inside an open frame a pending swap must not stop the input, because
  // the swap waits for that frame to end. The reset reaches hist_ready through
  // the state registers one cycle later, which keeps the reset tree off the port.
  assign hist_ready = !pixel_full && !pixel_stored
                      && (frame_open || (!open_pending && computation_idle && loaded && !swap_pending));

  assign accept = hist_valid && hist_ready;
  assign start_beat = accept && hist_sof;
  assign pixel_beat = accept && !hist_sof && frame_open;
  assign drop_beat = accept && !hist_sof && !frame_open;
  assign last_pixel = (pixel_row == active_h - 8'd1) && (pixel_column == active_w - 8'd1);
  assign reopen = open_pending && computation_idle && loaded && !swap_pending;

  // frame and pixel state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      open_pending <= 1'b0;
      beat_one <= 1'b0;
      pixel_full <= 1'b0;
      pixel_stored <= 1'b0;
      frame_start <= 1'b0;
      abandon <= 1'b0;
    end else begin
      frame_start <= (start_beat && !frame_open) || reopen;
      abandon <= start_beat && frame_open;

      if (start_beat) begin
        frame_open <= !frame_open;
        open_pending <= frame_open;
        beat_one <= 1'b1;
      end else if (reopen) begin
        frame_open <= 1'b1;
        open_pending <= 1'b0;
      end else if (pixel_beat) begin
        beat_one <= !beat_one;
        if (beat_one) begin
          pixel_full <= 1'b1;
          if (last_pixel) begin
            frame_open <= 1'b0;
          end
        end
      end

      if (pixel_taken) begin
        pixel_full <= 1'b0;
        pixel_stored <= 1'b0;
      end else if (wr_valid) begin
        pixel_full <= 1'b0;
        pixel_stored <= 1'b1;
      end
    end
  end

  // frame position of the buffered pixel
  always_ff @(posedge clk) begin
    if ((start_beat && !frame_open) || reopen) begin
      pixel_row <= 8'd0;
      pixel_column <= 8'd0;
      pixel_slot <= 2'd0;
    end else if (pixel_taken) begin
      if (pixel_column == active_w - 8'd1) begin
        pixel_column <= 8'd0;
        pixel_row <= pixel_row + 8'd1;
        pixel_slot <= (pixel_slot == 2'd2) ? 2'd0 : pixel_slot + 2'd1;
      end else begin
        pixel_column <= pixel_column + 8'd1;
      end
    end
  end

  // pixel buffer, one clock gate per beat
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_bins;
  logic [63:0] high_bins;

  hdn_clock_gate low_gate (
    .clk       (clk),
    .enable    (start_beat || (pixel_beat && !beat_one) || rst),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  hdn_clock_gate high_gate (
    .clk       (clk),
    .enable    ((pixel_beat && beat_one) || rst),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_bins <= hist_data;
  end

  always_ff @(posedge high_clk) begin
    high_bins <= hist_data;
  end

  // input SRAM write, only while no layer 1 tap reads the group
  assign wr_valid = pixel_full && input_group_free;
  assign wr_slot = pixel_slot;
  assign wr_col = pixel_column;
  assign wr_data = {high_bins, low_bins};
  assign pixel_ready = pixel_stored || wr_valid;

  // error counters, counted a cycle late to keep the port delay off the adders
  logic beat_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_dropped <= 1'b0;
      abandoned_frames <= 16'd0;
      dropped_beats <= 16'd0;
    end else begin
      beat_dropped <= drop_beat;
      if (abandon && abandoned_frames != 16'hFFFF) begin
        abandoned_frames <= abandoned_frames + 16'd1;
      end
      if (beat_dropped && dropped_beats != 16'hFFFF) begin
        dropped_beats <= dropped_beats + 16'd1;
      end
    end
  end

  assign stream_errors = {dropped_beats, abandoned_frames};

endmodule
