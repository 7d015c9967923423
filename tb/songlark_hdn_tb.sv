`timescale 1ns/1ps

module songlark_hdn_tb;

  localparam logic [7:0] NODE = 8'h31;
  localparam logic [7:0] OTHER_NODE = 8'h22;

  localparam logic [7:0] REG_WRITE = 8'h01;
  localparam logic [7:0] REG_READ = 8'h02;
  localparam logic [7:0] SHADOW_WRITE = 8'h03;
  localparam logic [7:0] FETCH = 8'h04;
  localparam logic [7:0] COMMIT = 8'h05;

  localparam logic [7:0] ID_REG = 8'h00;
  localparam logic [7:0] STATUS_REG = 8'h01;
  localparam logic [7:0] ERROR_REG = 8'h02;
  localparam logic [7:0] RESULT_REG = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h4844_0131;

  localparam logic [31:0] LOADED = 32'h1;
  localparam logic [31:0] SWAP_PENDING = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] RING_BUSY = 32'h8;

  localparam logic [31:0] ERROR_BUSY = 32'h1;
  localparam logic [31:0] ERROR_REFUSED = 32'h2;
  localparam logic [31:0] ERROR_INVALID = 32'h4;
  localparam logic [31:0] ERROR_INCOMPLETE = 32'h8;

  localparam int WIDTH_WORD = 180;
  localparam int HEIGHT_WORD = 181;
  localparam int COUNTER_WORD = 182;
  localparam int IMAGE_WORDS = 180;

  // frames and images in tests/cases
  localparam int WORKLOAD = 0;
  localparam int SMALL_A = 1;
  localparam int SMALL_B = 2;
  localparam int TALL_A = 3;
  localparam int TALL_B = 4;
  localparam int MEDIUM = 5;
  localparam int PAUSE = 6;
  localparam int WRONG_SIZE = 7;
  localparam int NARROW = 8;
  localparam int EDGES = 9;
  localparam int FINE = 10;
  localparam int FRAMES = 11;

  localparam int IMAGE_A = 0;
  localparam int IMAGE_B = 1;
  localparam int IMAGE_PATCH = 2;
  localparam int IMAGE_COPY = 3;
  localparam int IMAGE_EDGE = 4;
  localparam int IMAGE_FINE = 5;
  localparam int IMAGES = 6;
  localparam int FRAME_WORDS = 3 + IMAGES;

  localparam int PIXEL_CYCLE_LIMIT = 340;
  localparam int LATENCY_EXCESS_LIMIT = 2000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int STATUS_LAG_RING_CYCLES = 3;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hist_valid = 1'b0;
  logic hist_ready;
  logic [63:0] hist_data = '0;
  logic hist_sof = 1'b0;
  logic depth_valid;
  logic depth_ready = 1'b0;
  logic [31:0] depth_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  songlark_hdn dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hist_valid(hist_valid),
    .hist_ready(hist_ready),
    .hist_data(hist_data),
    .hist_sof(hist_sof),
    .depth_valid(depth_valid),
    .depth_ready(depth_ready),
    .depth_data(depth_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [31:0] image_words [0:IMAGES*IMAGE_WORDS-1];
  logic [63:0] hist_beats [0:8191];
  logic [31:0] expect_words [0:16383];
  logic [31:0] frame_table [0:FRAME_WORDS*FRAMES-1];
  logic [31:0] special_words [0:3];

  initial begin
    $readmemh("tests/cases/images.hex", image_words);
    $readmemh("tests/cases/hist.hex", hist_beats);
    $readmemh("tests/cases/expect.hex", expect_words);
    $readmemh("tests/cases/frames.hex", frame_table);
    $readmemh("tests/cases/words.hex", special_words);
  end

  function automatic int frame_width(int frame);
    return int'(frame_table[FRAME_WORDS * frame]);
  endfunction

  function automatic int frame_height(int frame);
    return int'(frame_table[FRAME_WORDS * frame + 1]);
  endfunction

  function automatic int frame_pixels(int frame);
    return frame_width(frame) * frame_height(frame);
  endfunction

  function automatic int expect_base(int frame, int image);
    return int'(frame_table[FRAME_WORDS * frame + 3 + image]);
  endfunction

  function automatic logic [31:0] image_word(int image, int address);
    return image_words[IMAGE_WORDS * image + address];
  endfunction

  // clocks
  real period_ns = 1.25;
  real ring_phase_ns = 3.7;

  // A run that sets core_period_ns keeps its own clock, whatever period_ns is appended.
  initial begin
    if (!$value$plusargs("core_period_ns=%f", period_ns) && !$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns))
      ring_phase_ns = 3.7;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // results
  int failures = 0;
  int max_failures = 1;
  longint cycle = 0;

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $time);
    if (failures >= max_failures)
      finish_run();
  endtask

  // scoreboard
  int segment_frame [0:255];
  int segment_image [0:255];
  bit segment_prefix [0:255];
  bit segment_measured [0:255];
  int segment_head = 0;
  int segment_tail = 0;
  int segment_index = 0;
  int words_taken = 0;
  longint output_cycle [0:2047];
  longint accept_cycle [0:2047];

  function automatic bit scoreboard_idle();
    return segment_head == segment_tail ||
           (segment_head + 1 == segment_tail && segment_prefix[segment_head]);
  endfunction

  task automatic expect_frame(input int frame, input int image, input bit measured);
    segment_frame[segment_tail] = frame;
    segment_image[segment_tail] = image;
    segment_prefix[segment_tail] = 1'b0;
    segment_measured[segment_tail] = measured;
    segment_tail++;
  endtask

  // The delivered words of an abandoned frame are a prefix of its full result.
  task automatic abandon_last_frame();
    if (segment_tail > segment_head)
      segment_prefix[segment_tail - 1] = 1'b1;
  endtask

  task automatic score_word(input logic [31:0] word);
    int base;
    int pixels;
    forever begin
      if (segment_head == segment_tail) begin
        fail($sformatf("depth word %08h with no frame expected", word));
        return;
      end
      base = expect_base(segment_frame[segment_head], segment_image[segment_head]);
      pixels = frame_pixels(segment_frame[segment_head]);
      if (segment_prefix[segment_head]) begin
        if (segment_index < pixels && word === expect_words[base + segment_index]) begin
          segment_index++;
          return;
        end
        $display("frame %0d image %0d abandoned after %0d depth words", segment_frame[segment_head],
                 segment_image[segment_head], segment_index);
        segment_head++;
        segment_index = 0;
      end else begin
        if (word !== expect_words[base + segment_index])
          fail($sformatf("frame %0d image %0d pixel %0d: depth word %08h, expected %08h",
                         segment_frame[segment_head], segment_image[segment_head], segment_index,
                         word, expect_words[base + segment_index]));
        if (segment_measured[segment_head])
          output_cycle[segment_index] = cycle;
        segment_index++;
        if (segment_index == pixels) begin
          segment_head++;
          segment_index = 0;
        end
        return;
      end
    end
  endtask

  // source and sink state
  int gap_percent = 0;
  int gap_long_percent = 0;
  int beat_gap_percent = 0;
  int row_pause = 0;
  bit source_abort = 1'b0;
  int source_beat = 0;
  bit measuring = 1'b0;
  bit hist_taken = 1'b0;
  int ready_percent = 100;
  int ready_long_stall_permille = 0;
  bit ready_hold_low = 1'b0;
  int ready_stall_left = 0;
  int ready_low_run = 0;
  int ready_low_longest = 0;
  bit allow_hist_ready = 1'b0;
  int core_reset_age = 0;
  bit core_started = 1'b0;
  int core_release_age = 99;
  longint ready_rise_cycle = 0;
  longint ready_fall_cycle = 0;
  logic last_depth_valid = 1'b0;
  logic last_depth_ready = 1'b0;
  logic [31:0] last_depth_data = '0;
  realtime ready_rise_time = 0;
  bit scan_active = 1'b0;
  bit probe_ready = 1'b0;

  // core monitor
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    hist_taken = hist_valid === 1'b1 && hist_ready === 1'b1;
    // outputs are arbitrary in scan shift, until both resets
    if (!scan_active) begin
      if (hist_taken && measuring && source_beat % 2 == 0)
        accept_cycle[source_beat / 2] = cycle;

      if (hist_ready === 1'b1 && !allow_hist_ready && core_rst_n)
        fail("hist_ready high with no model committed since reset");
      if (hist_valid === 1'b1 && hist_ready !== 1'b1)
        ready_low_run++;
      else
        ready_low_run = 0;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;

      // reset outcome
      if (!core_rst_n) begin
        core_reset_age++;
        core_release_age = 0;
      end else if (core_release_age < 99) begin
        core_release_age++;
      end
      if ((!core_rst_n && core_reset_age >= 4) || (core_rst_n && core_release_age <= 3)) begin
        if (hist_ready !== 1'b0)
          fail("hist_ready not low during core reset");
        if (depth_valid !== 1'b0)
          fail("depth_valid not low during core reset");
      end
      if (core_rst_n && core_release_age > 3 && ($isunknown(hist_ready) || $isunknown(depth_valid)))
        fail("hist_ready or depth_valid unknown after core reset");

      // output handshake
      if (core_rst_n && core_release_age > 3) begin
        if (last_depth_valid === 1'b1 && last_depth_ready !== 1'b1 && core_reset_age == 0) begin
          if (depth_valid !== 1'b1)
            fail("depth_valid fell before the word was taken");
          else if (depth_data !== last_depth_data)
            fail($sformatf("depth_data changed from %08h to %08h while stalled", last_depth_data, depth_data));
        end
        if (depth_valid === 1'b1 && depth_ready === 1'b1) begin
          words_taken++;
          score_word(depth_data);
        end
      end else if (core_started && depth_valid === 1'b1 && depth_ready === 1'b1) begin
        // words taken in the cycles before a later reset acts are still checked
        words_taken++;
        score_word(depth_data);
      end
      last_depth_valid = depth_valid;
      last_depth_ready = depth_ready;
      last_depth_data = depth_data;
      if (core_rst_n) begin
        if (core_reset_age >= 4)
          core_started = 1'b1;
        core_reset_age = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (hist_ready === 1'b1 && ready_rise_cycle < ready_fall_cycle) begin
      ready_rise_cycle = cycle;
      ready_rise_time = $realtime;
    end
    if (hist_ready !== 1'b1 && ready_fall_cycle <= ready_rise_cycle)
      ready_fall_cycle = cycle;
  end

  // hist_ready against hist_valid
  // Flip hist_valid for an eighth of a period in the low phase, where no edge can take the beat, and
  // expect hist_ready to hold still.
  always @(negedge core_clk) begin
    logic saved;
    logic ready_seen;
    if (probe_ready && !scan_active) begin
      #(period_ns / 4.0);
      saved = hist_valid;
      ready_seen = hist_ready;
      hist_valid = ~saved;
      #(period_ns / 8.0);
      if (hist_ready !== ready_seen)
        fail($sformatf("hist_ready went from %b to %b with hist_valid in the same cycle", ready_seen, hist_ready));
      hist_valid = saved;
    end
  end

  // depth_ready
  always @(negedge core_clk) begin
    if (ready_stall_left > 0) begin
      ready_stall_left--;
      depth_ready = 1'b0;
    end else if (ready_hold_low) begin
      depth_ready = 1'b0;
    end else if (ready_long_stall_permille > 0 && $urandom_range(999) < ready_long_stall_permille) begin
      ready_stall_left = $urandom_range(3000, 300);
      depth_ready = 1'b0;
    end else begin
      depth_ready = $urandom_range(99) < ready_percent;
    end
  end

  // histogram source
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
      hist_valid = 1'b0;
      hist_sof = 1'b0;
      hist_data = {$urandom, $urandom};
    end
  endtask

  task automatic send_beats(input int frame, input int first, input int count, input bit sof);
    int beat;
    int base;
    int width;
    base = int'(frame_table[FRAME_WORDS * frame + 2]);
    width = frame_width(frame);
    for (int k = 0; k < count; k++) begin
      beat = first + k;
      if (source_abort)
        return;
      if (row_pause > 0 && beat > 0 && beat % (2 * width) == 0)
        idle_cycles(row_pause);
      else if (beat % 2 == 0 && gap_percent > 0 && $urandom_range(99) < gap_percent)
        idle_cycles(gap_long_percent > 0 && $urandom_range(99) < gap_long_percent ?
                    $urandom_range(600, 100) : $urandom_range(6, 1));
      else if (beat % 2 == 1 && beat_gap_percent > 0 && $urandom_range(99) < beat_gap_percent)
        idle_cycles($urandom_range(8, 1));
      @(negedge core_clk);
      hist_valid = 1'b1;
      hist_sof = sof && k == 0;
      hist_data = hist_beats[base + beat];
      source_beat = beat;
      do begin
        @(negedge core_clk);
        if (source_abort) begin
          hist_valid = 1'b0;
          hist_sof = 1'b0;
          return;
        end
      end while (!hist_taken);
      hist_valid = 1'b0;
      hist_sof = 1'b0;
    end
  endtask

  task automatic send_frame(input int frame, input int image);
    expect_frame(frame, image, measuring);
    send_beats(frame, 0, 2 * frame_pixels(frame), 1'b1);
  endtask

  task automatic wait_drain(input int limit);
    int waited;
    waited = 0;
    while (!scoreboard_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!scoreboard_idle())
      fail($sformatf("frame %0d image %0d: %0d of %0d depth words after %0d cycles",
                     segment_frame[segment_head], segment_image[segment_head], segment_index,
                     frame_pixels(segment_frame[segment_head]), limit));
    // extra words show up as unexpected
    repeat (200) @(posedge core_clk);
  endtask

  task automatic wait_hist_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (hist_ready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (hist_ready !== 1'b1)
      fail($sformatf("hist_ready still low %0d cycles after %s", limit, what));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    allow_hist_ready = 1'b0;
    source_abort = 1'b1;
    // results not taken by now are lost, the delivered ones are a prefix
    if (segment_tail > segment_head) begin
      segment_tail = segment_head + 1;
      segment_prefix[segment_head] = 1'b1;
    end
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // ring driver and monitor
  logic ring_replace = 1'b0;
  logic [2:0] history_valid = '0;
  logic [7:0] history_data [0:2];
  logic [2:0] history_replace = '0;
  bit ring_check = 1'b0;
  int ring_reset_age = 0;
  logic [31:0] read_data = '0;
  int read_count = 0;
  int packets_sent = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_age++;
    else
      ring_reset_age = 0;
    if (ring_reset_age >= 4 && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low during ring reset");

    // every byte comes out two ring cycles after it went in
    if (ring_check) begin
      if (history_replace[1] && history_valid[1]) begin
        if (ring_out_valid !== 1'b1)
          fail("REG_READ data byte not forwarded");
        read_data = {ring_out_data, read_data[31:8]};
        read_count++;
      end else if (ring_out_valid !== history_valid[1] ||
                   (history_valid[1] && ring_out_data !== history_data[1])) begin
        fail($sformatf("forwarded byte %0b/%02h, expected %0b/%02h", ring_out_valid, ring_out_data,
                       history_valid[1], history_data[1]));
      end
    end
    history_valid = {history_valid[1:0], ring_in_valid};
    history_replace = {history_replace[1:0], ring_replace};
    history_data[2] = history_data[1];
    history_data[1] = history_data[0];
    history_data[0] = ring_in_data;
  end

  task automatic ring_idle(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_replace = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  task automatic ring_packet(input logic [7:0] node, input logic [7:0] command, input logic [7:0] address,
                             input logic [31:0] data);
    logic [7:0] bytes [0:6];
    bytes[0] = node;
    bytes[1] = command;
    bytes[2] = address;
    for (int k = 0; k < 4; k++)
      bytes[3 + k] = data[8 * k +: 8];
    for (int k = 0; k < 7; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      ring_replace = node == NODE && command == REG_READ && k >= 3;
    end
    ring_idle(1);
    packets_sent++;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    read_count = 0;
    ring_packet(NODE, REG_READ, address, 32'hA5A5_A5A5);
    ring_idle(2);
    if (read_count != 4)
      fail($sformatf("REG_READ %02h returned %0d bytes", address, read_count));
    value = read_data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    ring_packet(NODE, REG_WRITE, address, value);
  endtask

  task automatic shadow_write(input int address, input logic [31:0] value);
    ring_packet(NODE, SHADOW_WRITE, 8'(address), value);
  endtask

  task automatic commit();
    allow_hist_ready = 1'b1;
    ring_packet(NODE, COMMIT, 8'h00, 32'h0);
  endtask

  task automatic wait_request_done();
    logic [31:0] status;
    for (int tries = 0; tries < 20; tries++) begin
      ring_read(STATUS_REG, status);
      if (!status[3])
        return;
    end
    fail("STATUS.BUSY stuck high");
  endtask

  task automatic fetch(input int address, output logic [31:0] value);
    ring_packet(NODE, FETCH, 8'(address), 32'h0);
    wait_request_done();
    ring_read(RESULT_REG, value);
  endtask

  task automatic expect_fetch(input int address, input logic [31:0] want, input string what);
    logic [31:0] value;
    fetch(address, value);
    if (value !== want)
      fail($sformatf("FETCH %0d (%s) read %08h, expected %08h", address, what, value, want));
  endtask

  // Bits in optional may be set or not, which covers requests that race a reset.
  task automatic expect_error(input logic [31:0] want, input logic [31:0] optional, input string what);
    logic [31:0] value;
    wait_request_done();
    ring_read(ERROR_REG, value);
    if ((value & ~optional) !== want)
      fail($sformatf("%s: ERROR %08h, expected %08h", what, value, want));
    if (value != 0) begin
      ring_write(ERROR_REG, value);
      ring_read(ERROR_REG, value);
      if (value !== 32'h0)
        fail($sformatf("ERROR %08h after clearing", value));
    end
  endtask

  task automatic read_error(output logic [31:0] value);
    wait_request_done();
    ring_read(ERROR_REG, value);
    if (value != 0)
      ring_write(ERROR_REG, value);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] value;
    ring_read(STATUS_REG, value);
    if ((value & mask) !== want)
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, value, want, mask));
  endtask

  // The first data byte of a REG_READ reaches the node three and a half ring cycles after the next
  // falling edge, so the read is started late enough for the byte to arrive at least one ring cycle
  // after the level has settled.
  task automatic status_after(input realtime settled, input logic [31:0] mask, input logic [31:0] want,
                              input string what);
    while ($realtime + 2.0 * RING_PERIOD_NS < settled)
      @(negedge ring_clk);
    expect_status(mask, want, what);
  endtask

  function automatic realtime status_settled(input realtime event_time, input int core_cycles);
    return event_time + core_cycles * period_ns + STATUS_LAG_RING_CYCLES * RING_PERIOD_NS;
  endfunction

  task automatic load_image(input int image, input int width, input int height);
    for (int address = 0; address < IMAGE_WORDS; address++)
      shadow_write(address, image_word(image, address));
    shadow_write(WIDTH_WORD, width);
    shadow_write(HEIGHT_WORD, height);
  endtask

  task automatic load_size(input int width, input int height);
    shadow_write(WIDTH_WORD, width);
    shadow_write(HEIGHT_WORD, height);
  endtask

  task automatic commit_and_wait(input string what);
    commit();
    expect_error(0, 0, what);
    wait_hist_ready(4000, what);
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_check = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(6);
    ring_check = 1'b1;
  endtask

  // run start
  task automatic start_run();
    logic [31:0] value;
    realtime release_time;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // a slow core clock needs longer than the ring for its six cycles
    while (cycle < 6)
      @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_time = $realtime;
    ring_idle(6);
    ring_check = 1'b1;
    ring_read(ID_REG, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID %08h, expected %08h", value, ID_VALUE));
    status_after(status_settled(release_time, 3), LOADED | SWAP_PENDING | CORE_RESET | RING_BUSY, 0,
                 "after reset");
    expect_error(0, 0, "after reset");
  endtask

  task automatic setup_model(input int image, input int width, input int height);
    load_image(image, width, height);
    commit_and_wait("first commit");
    expect_status(LOADED | SWAP_PENDING, LOADED, "after first commit");
  endtask

  task automatic section(input string name);
    $display("cycle %0d: %s", cycle, name);
  endtask

  // latency of the measured frame
  task automatic latency_figures(input int frame, input string name, output int excess);
    int width;
    int height;
    longint row_time;
    longint worst;
    longint value;
    int worst_pixel;
    width = frame_width(frame);
    height = frame_height(frame);
    // The first rows go in faster than the block's own row time, because their steps have few layers to run,
    // so every pixel is charged the steady row time, which is the longest one measured.
    row_time = 0;
    for (int r = 0; r + 1 < height; r++)
      if (accept_cycle[(r + 1) * width] - accept_cycle[r * width] > row_time)
        row_time = accept_cycle[(r + 1) * width] - accept_cycle[r * width];
    worst = -1000000;
    worst_pixel = 0;
    for (int p = 0; p < width * height; p++) begin
      value = output_cycle[p] - accept_cycle[p] - 3 * row_time;
      if (value > worst) begin
        worst = value;
        worst_pixel = p;
      end
    end
    $display("worst latency at pixel (%0d,%0d): %0d cycles, row time %0d cycles", worst_pixel / width,
             worst_pixel % width, output_cycle[worst_pixel] - accept_cycle[worst_pixel], row_time);
    $display("FIGURE %s %0d", name, worst);
    excess = int'(worst);
  endtask

  // tests
  task automatic test_workload();
    int pixel_cycles;
    int excess;
    int width;
    width = frame_width(WORKLOAD);
    setup_model(IMAGE_A, width, frame_height(WORKLOAD));
    measuring = 1'b1;
    send_frame(WORKLOAD, IMAGE_A);
    measuring = 1'b0;
    wait_drain(400000);

    // output rows 1 and 2 come from full steps with input
    pixel_cycles = int'((output_cycle[3 * width] - output_cycle[width] + 2 * width - 1) / (2 * width));
    $display("FIGURE pixel_cycles %0d", pixel_cycles);
    latency_figures(WORKLOAD, "latency_excess_cycles", excess);
    if (pixel_cycles > PIXEL_CYCLE_LIMIT)
      fail($sformatf("pixel_cycles %0d over %0d", pixel_cycles, PIXEL_CYCLE_LIMIT));
    if (excess > LATENCY_EXCESS_LIMIT)
      fail($sformatf("latency_excess_cycles %0d over %0d", excess, LATENCY_EXCESS_LIMIT));
  endtask

  task automatic test_stalls();
    int frames [0:5];
    int words_before;
    setup_model(IMAGE_A, 4, 4);

    section("random gaps and backpressure");
    gap_percent = 30;
    gap_long_percent = 5;
    beat_gap_percent = 30;
    ready_percent = 60;
    ready_long_stall_permille = 2;
    frames = '{SMALL_A, SMALL_B, SMALL_B, SMALL_A, SMALL_B, SMALL_A};
    foreach (frames[k])
      send_frame(frames[k], IMAGE_A);
    wait_drain(100000);

    section("long output stall with the input always valid");
    gap_percent = 0;
    beat_gap_percent = 0;
    ready_long_stall_permille = 0;
    ready_percent = 100;
    ready_low_longest = 0;
    ready_hold_low = 1'b1;
    fork
      begin
        send_frame(SMALL_B, IMAGE_A);
        send_frame(SMALL_A, IMAGE_A);
      end
      begin
        core_cycles(12000);
        if (ready_low_run < 4000)
          fail($sformatf("hist_ready low for only %0d cycles at the end of a 12000-cycle output stall",
                         ready_low_run));
        ready_hold_low = 1'b0;
      end
    join
    wait_drain(50000);
    $display("longest hist_ready low with input waiting: %0d cycles", ready_low_longest);

    section("refused sizes leave the size alone");
    shadow_write(WIDTH_WORD, 3);
    expect_error(ERROR_INVALID, 0, "W = 3");
    shadow_write(WIDTH_WORD, 241);
    expect_error(ERROR_INVALID, 0, "W = 241");
    shadow_write(WIDTH_WORD, 32'h0000_0104);
    expect_error(ERROR_INVALID, 0, "W with bit 8 set");
    shadow_write(HEIGHT_WORD, 3);
    expect_error(ERROR_INVALID, 0, "H = 3");
    shadow_write(HEIGHT_WORD, 161);
    expect_error(ERROR_INVALID, 0, "H = 161");
    shadow_write(HEIGHT_WORD, 32'h8000_0004);
    expect_error(ERROR_INVALID, 0, "H with bit 31 set");
    expect_fetch(WIDTH_WORD, 4, "W after refused sizes");
    expect_fetch(HEIGHT_WORD, 4, "H after refused sizes");
    commit_and_wait("commit after refused sizes");
    send_frame(SMALL_B, IMAGE_A);
    wait_drain(20000);
    words_before = words_taken;

    section("tall narrow frame, at the largest H, with a long stall in mid-frame");
    load_size(frame_width(NARROW), frame_height(NARROW));
    commit_and_wait("commit of H = 160");
    ready_percent = 90;
    fork
      send_frame(NARROW, IMAGE_A);
      begin
        while (words_taken < words_before + 100)
          @(posedge core_clk);
        ready_hold_low = 1'b1;
        core_cycles(12000);
        if (ready_low_run < 8000)
          fail($sformatf("hist_ready low for only %0d cycles at the end of a 12000-cycle output stall",
                         ready_low_run));
        ready_hold_low = 1'b0;
        gap_percent = 10;
      end
    join
    wait_drain(100000);
  endtask

  task automatic test_model();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] error;
    longint commit_cycle;
    longint copy_cycles;
    longint request_cycles;
    logic [31:0] copy_value;
    int trial_idle [0:6];
    int patch_word;
    int copy_word;
    trial_idle = '{0, 3, 6, 6, 11, 16, 30};
    patch_word = int'(special_words[0]);
    copy_word = int'(special_words[2]);

    section("full load, commit and the copy time");
    load_image(IMAGE_A, 4, 4);
    wait_request_done();
    commit();
    commit_cycle = cycle;
    expect_error(0, 0, "first commit");
    wait_hist_ready(4000, "first commit");
    copy_cycles = ready_rise_cycle - commit_cycle;
    $display("commit to hist_ready: %0d core cycles", copy_cycles);
    expect_status(LOADED | SWAP_PENDING, LOADED, "after first commit");

    section("ring registers");
    ring_read(ID_REG, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID %08h", value));
    ring_read(8'h40, value);
    if (value !== 0)
      fail($sformatf("REG_READ outside the map read %08h", value));
    ring_write(ID_REG, 32'h0);
    expect_error(ERROR_INVALID, 0, "REG_WRITE to ID");
    ring_write(8'h40, 32'h1);
    expect_error(ERROR_INVALID, 0, "REG_WRITE outside the map");
    ring_packet(NODE, 8'h09, 8'h00, 32'h0);
    expect_error(ERROR_INVALID, 0, "unknown command");
    ring_packet(OTHER_NODE, REG_READ, STATUS_REG, 32'h1234_5678);
    ring_packet(OTHER_NODE, SHADOW_WRITE, 8'd5, 32'hDEAD_BEEF);
    ring_packet(OTHER_NODE, COMMIT, 8'd0, 32'h0);
    expect_error(0, 0, "packets for another node");
    ring_packet(NODE, FETCH, 8'd183, 32'h0);
    expect_error(ERROR_INVALID, 0, "FETCH 183");
    shadow_write(COUNTER_WORD, 32'h0);
    expect_error(ERROR_INVALID, 0, "SHADOW_WRITE 182");

    section("read-back after the copy");
    for (int address = 0; address < IMAGE_WORDS; address++)
      expect_fetch(address, image_word(IMAGE_A, address), "model word after the copy");
    expect_fetch(WIDTH_WORD, 4, "W");
    expect_fetch(HEIGHT_WORD, 4, "H");
    expect_fetch(COUNTER_WORD, 0, "stream counters");
    send_frame(SMALL_A, IMAGE_A);
    wait_drain(20000);

    section("one-word update after a full load");
    shadow_write(patch_word, special_words[1]);
    commit_and_wait("partial commit");
    send_frame(SMALL_A, IMAGE_PATCH);
    send_frame(SMALL_B, IMAGE_PATCH);
    wait_drain(40000);

    section("model and size change between back-to-back frames");
    load_size(frame_width(MEDIUM), frame_height(MEDIUM));
    commit_and_wait("commit of 8 x 6");
    ready_hold_low = 1'b1;
    fork
      begin
        send_frame(MEDIUM, IMAGE_PATCH);
        send_frame(SMALL_B, IMAGE_B);
      end
      begin
        core_cycles(200);
        load_image(IMAGE_B, 4, 4);
        commit();
        expect_error(0, 0, "commit in an open frame");
        expect_status(SWAP_PENDING, SWAP_PENDING, "commit in an open frame");
        if (segment_head == segment_tail || segment_frame[segment_head] != MEDIUM)
          fail("the frame closed before the commit, so the model change was not tested");
        ready_hold_low = 1'b0;
      end
    join
    wait_drain(60000);
    expect_status(LOADED | SWAP_PENDING, LOADED, "after the model change");

    section("requests during the copy are refused and lose nothing");
    copy_value = image_word(IMAGE_B, copy_word);
    foreach (trial_idle[trial]) begin
      fetch(5, value);
      commit();
      commit_cycle = cycle;
      ring_idle(trial_idle[trial]);
      case (trial)
        1: ring_packet(NODE, FETCH, 8'd7, 32'h0);
        2: ring_packet(NODE, COMMIT, 8'd0, 32'h0);
        default: shadow_write(copy_word, special_words[3]);
      endcase
      request_cycles = cycle - commit_cycle;
      read_error(error);
      $display("copy trial %0d: request %0d cycles after the commit, copy ends after %0d, ERROR %08h", trial,
               request_cycles, copy_cycles, error);

      // the request reaches the core a few cycles after the packet, like the commit before it
      if (request_cycles + 24 < copy_cycles && error !== ERROR_REFUSED)
        fail($sformatf("request %0d during the copy: ERROR %08h, expected REFUSED", trial, error));
      if (request_cycles > copy_cycles + 24 && error !== 0)
        fail($sformatf("request %0d after the copy: ERROR %08h", trial, error));
      if (error !== ERROR_REFUSED && error !== 0)
        fail($sformatf("request %0d near the copy: ERROR %08h", trial, error));
      if (trial != 1 && trial != 2 && error === 0)
        copy_value = special_words[3];

      wait_hist_ready(4000, "commit before the copy trial");
      ring_read(RESULT_REG, status);
      if (trial == 1 && status !== value)
        fail($sformatf("RESULT %08h after a refused FETCH, expected %08h", status, value));
      expect_fetch(copy_word, copy_value, "word written near the copy");
    end
    shadow_write(copy_word, special_words[3]);
    expect_error(0, 0, "write after the copy");
    commit_and_wait("commit of the copy trial word");
    for (int address = 0; address < IMAGE_WORDS; address++)
      expect_fetch(address, image_word(IMAGE_COPY, address), "model word after the copy trials");
    send_frame(SMALL_A, IMAGE_COPY);
    wait_drain(20000);

    section("extremes of depth and confidence");
    load_image(IMAGE_EDGE, frame_width(EDGES), frame_height(EDGES));
    commit_and_wait("commit of the edge image");
    send_frame(EDGES, IMAGE_EDGE);
    wait_drain(20000);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int packets_before;
    longint commit_cycle;
    longint copy_cycles;

    section("mid-traffic with the output stalled");
    setup_model(IMAGE_A, 4, 8);
    ready_percent = 70;
    fork
      send_frame(TALL_A, IMAGE_A);
      begin
        while (words_taken < 6)
          @(posedge core_clk);
        ready_hold_low = 1'b1;
        core_cycles(3000);
        core_reset(200);
        source_abort = 1'b0;
      end
      begin
        while (words_taken < 6)
          @(posedge core_clk);
        while (core_rst_n)
          @(posedge ring_clk);
        ring_idle(4);
        expect_status(LOADED | CORE_RESET, CORE_RESET, "during a core reset");
      end
    join
    ready_hold_low = 1'b0;

    section("a beat and a ring write in the first cycle after a core reset");
    core_rst_n = 1'b0;
    ring_idle(4);
    fork
      begin
        shadow_write(WIDTH_WORD, 4);
      end
      begin
        // release as the last byte is driven, so that the request reaches the core just after the reset
        repeat (7) @(negedge ring_clk);
        core_rst_n = 1'b1;
        hist_valid = 1'b1;
        hist_sof = 1'b1;
        hist_data = hist_beats[frame_table[FRAME_WORDS * TALL_B + 2]];
        core_cycles(200);
        if (hist_taken || ready_low_run < 199)
          fail("beat accepted after a core reset with no model");
        hist_valid = 1'b0;
        hist_sof = 1'b0;
      end
    join
    expect_error(0, 0, "SHADOW_WRITE in the first ring cycle after a core reset");
    expect_fetch(WIDTH_WORD, 4, "W written just after the core reset");
    expect_status(LOADED | SWAP_PENDING | CORE_RESET, 0, "after a core reset");
    load_image(IMAGE_B, 4, 8);
    commit_and_wait("reload after a core reset");
    ready_percent = 100;
    send_frame(TALL_B, IMAGE_B);
    wait_drain(30000);
    expect_fetch(COUNTER_WORD, 0, "stream counters after the core reset");

    section("between commit and swap, then a full reload");
    ready_hold_low = 1'b1;
    fork
      send_frame(TALL_A, IMAGE_B);
      begin
        core_cycles(500);
        load_size(4, 4);
        commit();
        expect_error(0, 0, "commit in an open frame");
        expect_status(SWAP_PENDING, SWAP_PENDING, "commit in an open frame");
        core_reset(20);
        source_abort = 1'b0;
      end
    join
    ready_hold_low = 1'b0;
    ring_idle(4);
    expect_status(LOADED | SWAP_PENDING | CORE_RESET, 0, "core reset between commit and swap");
    commit();
    expect_error(ERROR_INCOMPLETE, 0, "commit with nothing written since the core reset");
    allow_hist_ready = 1'b0;
    load_image(IMAGE_A, 4, 4);
    commit_and_wait("reload after a core reset in a pending swap");
    send_frame(SMALL_A, IMAGE_A);
    wait_drain(20000);

    section("four-cycle core reset in the middle of a load");
    packets_before = packets_sent;
    fork
      load_image(IMAGE_B, 4, 4);
      begin
        while (packets_sent < packets_before + 90)
          @(posedge ring_clk);
        core_cycles($urandom_range(7));
        core_reset(4);
        source_abort = 1'b0;
      end
    join
    expect_status(LOADED, 0, "after a 4-cycle core reset");
    commit();
    expect_error(ERROR_INCOMPLETE, ERROR_REFUSED, "commit after a partial reload");
    allow_hist_ready = 1'b0;
    expect_status(LOADED | SWAP_PENDING, 0, "after an incomplete commit");
    load_image(IMAGE_B, 4, 4);
    commit();
    commit_cycle = cycle;
    expect_error(0, 0, "reload after a 4-cycle core reset");
    wait_hist_ready(4000, "reload after a 4-cycle core reset");
    copy_cycles = ready_rise_cycle - commit_cycle;
    send_frame(SMALL_B, IMAGE_B);
    wait_drain(20000);

    section("core reset during the copy");
    commit();
    commit_cycle = cycle;
    while (cycle < commit_cycle + copy_cycles / 2)
      @(negedge core_clk);
    if (hist_ready !== 1'b0)
      fail("hist_ready high in the middle of the copy");
    core_reset(8);
    source_abort = 1'b0;
    expect_error(0, 0, "commit cut by a core reset");
    expect_status(LOADED | SWAP_PENDING | CORE_RESET, 0, "core reset during the copy");
    load_image(IMAGE_A, 4, 4);
    commit_and_wait("reload after a core reset in the copy");
    expect_fetch(0, image_word(IMAGE_A, 0), "model word 0 after the reload");
    expect_fetch(179, image_word(IMAGE_A, 179), "model word 179 after the reload");
    send_frame(SMALL_A, IMAGE_A);
    wait_drain(20000);
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [7:0] bytes [0:6];
    int patch_word;
    patch_word = int'(special_words[0]);
    setup_model(IMAGE_A, frame_width(MEDIUM), frame_height(MEDIUM));

    section("mid-traffic, with sticky state to clear");
    fetch(WIDTH_WORD, value);
    ring_write(ID_REG, 32'h0);
    ready_percent = 70;
    fork
      send_frame(MEDIUM, IMAGE_A);
      begin
        core_cycles(2000);
        ring_packet(OTHER_NODE, REG_WRITE, 8'h01, 32'h0102_0304);
        fork
          ring_packet(OTHER_NODE, REG_WRITE, 8'h02, 32'h0506_0708);
          begin
            repeat (3) @(negedge ring_clk);
            ring_reset(6);
          end
        join
        ring_read(ERROR_REG, value);
        if (value !== 0)
          fail($sformatf("ERROR %08h after a ring reset", value));
        ring_read(RESULT_REG, value);
        if (value !== 0)
          fail($sformatf("RESULT %08h after a ring reset", value));
        expect_status(LOADED | SWAP_PENDING | CORE_RESET, LOADED, "after a ring reset");
        if (scoreboard_idle())
          fail("the frame ended before the ring reset");
      end
    join
    wait_drain(40000);
    ready_percent = 100;

    section("between commit and swap, in a short frame");
    ready_hold_low = 1'b1;
    fork
      begin
        send_frame(MEDIUM, IMAGE_A);
        send_frame(SMALL_A, IMAGE_PATCH);
      end
      begin
        core_cycles(300);
        shadow_write(patch_word, special_words[1]);
        load_size(4, 4);
        commit();
        expect_error(0, 0, "commit in an open frame");
        expect_status(SWAP_PENDING, SWAP_PENDING, "commit in an open frame");
        ring_reset(5);
        ring_idle(3);
        expect_status(SWAP_PENDING, SWAP_PENDING, "ring reset in a pending swap");
        ready_hold_low = 1'b0;
      end
    join
    wait_drain(40000);
    expect_fetch(WIDTH_WORD, 4, "W after a ring reset in a pending swap");

    section("released in the middle of a packet, whose data looks like a header");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_check = 1'b0;
    ring_idle(5);
    bytes = '{NODE, SHADOW_WRITE, 8'd5, NODE, SHADOW_WRITE, 8'd6, 8'h00};
    for (int k = 0; k < 7; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      if (k == 1)
        ring_rst_n = 1'b1;
    end
    ring_idle(1);
    shadow_write(6, 32'h0BAD_F00D);
    ring_idle(4);
    ring_check = 1'b1;
    expect_error(0, 0, "packets around a ring reset release");
    expect_fetch(5, image_word(IMAGE_PATCH, 5), "word 5 of a packet cut by a ring reset");
    expect_fetch(6, 32'h0BAD_F00D, "word 6 in the packet after a ring reset");

    section("a packet in the first ring cycles out of reset is ignored, a later one acts");
    for (int offset = 0; offset < 3; offset++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_check = 1'b0;
      ring_in_valid = 1'b0;
      repeat (5) @(negedge ring_clk);

      // The node leaves its own reset at least two cycles after the port, so a packet that starts up to
      // two cycles after the release never follows an idle cycle seen out of reset.
      fork
        begin
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        begin
          ring_idle(offset);
          ring_packet(NODE, SHADOW_WRITE, 8'd7, 32'h1111_2222 + offset);
        end
      join
      ring_idle(3);
      shadow_write(8, 32'h3333_4444 + offset);
      ring_idle(4);
      ring_check = 1'b1;
      expect_error(0, 0, "packets after a ring reset release");
      expect_fetch(7, image_word(IMAGE_PATCH, 7), $sformatf("word 7 of a packet %0d cycles after a ring reset", offset));
      expect_fetch(8, 32'h3333_4444 + offset, "word 8 a few cycles after a ring reset");
    end

    section("a request cut short by a ring reset");
    shadow_write(9, 32'h5555_6666);
    ring_reset(4);
    ring_idle(2);
    expect_error(0, 0, "request cut by a ring reset");
    fetch(9, value);
    if (value !== image_word(IMAGE_PATCH, 9) && value !== 32'h5555_6666)
      fail($sformatf("FETCH 9 read %08h after a write cut by a ring reset", value));
    shadow_write(9, 32'h7777_8888);
    expect_error(0, 0, "request after a cut one");
    expect_fetch(9, 32'h7777_8888, "word 9 written after a cut request");

    section("put the words back and check the core once more");
    shadow_write(9, image_word(IMAGE_PATCH, 9));
    shadow_write(6, image_word(IMAGE_PATCH, 6));
    shadow_write(8, image_word(IMAGE_PATCH, 8));
    commit_and_wait("commit after the ring resets");
    send_frame(SMALL_B, IMAGE_PATCH);
    wait_drain(20000);
  endtask

  task automatic test_sof();
    int cut;
    setup_model(IMAGE_A, 4, 8);

    section("beats before the first hist_sof");
    send_beats(TALL_A, 0, 5, 1'b0);
    send_frame(TALL_A, IMAGE_A);
    wait_drain(30000);

    section("hist_sof in mid-frame");
    cut = 26;
    expect_frame(TALL_B, IMAGE_A, 1'b0);
    send_beats(TALL_B, 0, 2 * cut, 1'b1);
    abandon_last_frame();
    send_frame(TALL_A, IMAGE_A);
    wait_drain(30000);

    section("hist_sof on what would be beat 1");
    cut = 21;
    expect_frame(TALL_B, IMAGE_A, 1'b0);
    send_beats(TALL_B, 0, 2 * cut + 1, 1'b1);
    abandon_last_frame();
    send_frame(TALL_A, IMAGE_A);
    wait_drain(30000);

    section("beats after a complete frame");
    send_beats(TALL_B, 0, 3, 1'b0);
    core_cycles(100);
    expect_fetch(COUNTER_WORD, {16'd8, 16'd2}, "stream counters");

    section("a wrong size corrected while the source sends shorter frames");
    load_size(6, 5);
    commit_and_wait("commit of the wrong size");
    fork
      begin
        expect_frame(WRONG_SIZE, IMAGE_A, 1'b0);
        send_beats(SMALL_A, 0, 2 * frame_pixels(SMALL_A), 1'b1);
        abandon_last_frame();
        send_frame(SMALL_B, IMAGE_A);
        send_frame(SMALL_A, IMAGE_A);
      end
      begin
        while (source_beat < 8)
          @(posedge core_clk);
        load_size(4, 4);
        commit();
        expect_error(0, 0, "size correction in an open frame");
        expect_status(SWAP_PENDING, SWAP_PENDING, "size correction in an open frame");
      end
    join
    wait_drain(30000);
    expect_fetch(COUNTER_WORD, {16'd8, 16'd3}, "stream counters after the size correction");
  endtask

  task automatic test_row_pause();
    int excess;
    int width;
    int height;
    longint worst;
    longint value;
    int source_pixel;
    width = frame_width(PAUSE);
    height = frame_height(PAUSE);
    setup_model(IMAGE_A, width, height);
    row_pause = 6000;
    measuring = 1'b1;
    send_frame(PAUSE, IMAGE_A);
    measuring = 1'b0;
    wait_drain(40000);
    latency_figures(PAUSE, "pause_latency_excess_cycles", excess);
    if (excess > LATENCY_EXCESS_LIMIT)
      fail($sformatf("pause_latency_excess_cycles %0d over %0d", excess, LATENCY_EXCESS_LIMIT));

    // no depth waits for the next row of input
    worst = -1000000;
    for (int p = 0; p < width * (height - 3); p++) begin
      source_pixel = p + 3 * width - p % width + (p % width + 4 < width ? p % width + 4 : width - 1);
      value = output_cycle[p] - accept_cycle[source_pixel];
      if (value > worst)
        worst = value;
    end
    $display("FIGURE pause_wait_cycles %0d", worst);
    if (worst > longint'(LATENCY_EXCESS_LIMIT))
      fail($sformatf("a depth came %0d cycles after the last input it needs", worst));
  endtask

  task automatic drop_beats(input int count);
    int sent;
    sent = 0;
    @(negedge core_clk);
    hist_valid = 1'b1;
    hist_sof = 1'b0;
    hist_data = {$urandom, $urandom};
    while (sent < count) begin
      @(negedge core_clk);
      if (hist_taken)
        sent++;
      hist_data = {$urandom, $urandom};
      if (sent == count)
        hist_valid = 1'b0;
    end
  endtask

  task automatic paced_load(input int image, input int width, input int height);
    for (int address = 0; address < IMAGE_WORDS; address++) begin
      shadow_write(address, image_word(image, address));
      wait_request_done();
    end
    shadow_write(WIDTH_WORD, width);
    wait_request_done();
    shadow_write(HEIGHT_WORD, height);
    wait_request_done();
  endtask

  task automatic test_stream();
    realtime event_time;
    logic [31:0] value;
    int width;
    int height;
    width = frame_width(FINE);
    height = frame_height(FINE);
    probe_ready = 1'b1;

    section("STATUS lag at the first swap");
    load_image(IMAGE_FINE, width, height);
    commit();
    event_time = $realtime;
    status_after(event_time + 8 * RING_PERIOD_NS + STATUS_LAG_RING_CYCLES * RING_PERIOD_NS, SWAP_PENDING,
                 SWAP_PENDING, "during the first copy");
    wait_hist_ready(4000, "first commit");
    status_after(status_settled(ready_rise_time, 0), LOADED | SWAP_PENDING, LOADED, "after the first copy");
    expect_error(0, 0, "first commit");

    section("small shifts, scale 0 and shift 31");
    ready_percent = 70;
    send_frame(FINE, IMAGE_FINE);
    wait_drain(30000);
    ready_percent = 100;

    section("beats outside a frame up to saturation");
    drop_beats(2100);
    expect_fetch(COUNTER_WORD, {16'd2100, 16'd0}, "after 2100 dropped beats");
    drop_beats(65534 - 2100);
    expect_fetch(COUNTER_WORD, {16'hFFFE, 16'd0}, "after 65534 dropped beats");
    drop_beats(1);
    expect_fetch(COUNTER_WORD, {16'hFFFF, 16'd0}, "after 65535 dropped beats");
    drop_beats(300);
    expect_fetch(COUNTER_WORD, {16'hFFFF, 16'd0}, "after 65835 dropped beats");

    section("hist_sof on every beat, then the frame completes");
    // every hist_sof after the first falls on what would be beat 1, so each one abandons a frame
    for (int k = 0; k < 2100; k++)
      send_beats(FINE, 0, 1, 1'b1);
    expect_frame(FINE, IMAGE_FINE, 1'b0);
    send_beats(FINE, 1, 2 * frame_pixels(FINE) - 1, 1'b0);
    wait_drain(30000);
    expect_fetch(COUNTER_WORD, {16'hFFFF, 16'd2099}, "after 2099 abandoned frames");

    section("STATUS lag at a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    allow_hist_ready = 1'b0;
    event_time = $realtime;
    status_after(status_settled(event_time, 3), LOADED | CORE_RESET, CORE_RESET, "in a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    event_time = $realtime;
    status_after(status_settled(event_time, 3), LOADED | SWAP_PENDING | CORE_RESET, 0, "after a core reset");
    expect_fetch(COUNTER_WORD, 0, "stream counters after a core reset");
    load_image(IMAGE_FINE, width, height);
    commit_and_wait("reload after a core reset");
    status_after(status_settled(ready_rise_time, 0), LOADED | SWAP_PENDING, LOADED, "after the reload");
    send_frame(FINE, IMAGE_FINE);
    wait_drain(30000);

    section("scan shift with traffic, then both resets and a full load");
    scan_active = 1'b1;
    ring_check = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
    repeat (3000) begin
      @(negedge core_clk);
      scan_in = 16'($urandom);
      hist_valid = 1'($urandom);
      hist_sof = 1'($urandom);
      hist_data = {$urandom, $urandom};
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end
    scan_en = 1'b0;
    scan_in = '0;
    hist_valid = 1'b0;
    hist_sof = 1'b0;
    ring_in_valid = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    allow_hist_ready = 1'b0;
    segment_head = segment_tail;
    segment_index = 0;
    core_cycles(4);
    scan_active = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_idle(6);
    ring_check = 1'b1;
    ring_read(ID_REG, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID %08h after scan shift, expected %08h", value, ID_VALUE));
    expect_status(LOADED | SWAP_PENDING | CORE_RESET | RING_BUSY, 0, "after scan shift");
    expect_error(0, 0, "after scan shift");
    commit();
    expect_error(ERROR_INCOMPLETE, 0, "commit with nothing written after scan shift");
    allow_hist_ready = 1'b0;
    load_image(IMAGE_A, frame_width(MEDIUM), frame_height(MEDIUM));
    commit_and_wait("full load after scan shift");
    send_frame(MEDIUM, IMAGE_A);
    wait_drain(30000);
    expect_fetch(COUNTER_WORD, 0, "stream counters after scan shift");
    probe_ready = 1'b0;
  endtask

  task automatic test_slow_core();
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] second_value;
    int width;
    int height;
    width = frame_width(FINE);
    height = frame_height(FINE);
    first_value = 32'h1357_9BDF;
    second_value = 32'h2468_ACE0;

    section("paced load and a frame at the slow core clock");
    paced_load(IMAGE_FINE, width, height);
    commit_and_wait("commit at the slow core clock");
    send_frame(FINE, IMAGE_FINE);
    wait_drain(30000);

    section("a second SHADOW_WRITE in the handshake of the first");
    shadow_write(20, first_value);
    shadow_write(21, second_value);
    expect_error(ERROR_BUSY, 0, "back-to-back writes at the slow core clock");
    expect_fetch(21, image_word(IMAGE_FINE, 21), "word 21, whose write was dropped");
    expect_fetch(20, first_value, "word 20, written by the first request");

    section("a FETCH in the handshake of a SHADOW_WRITE");
    shadow_write(22, second_value);
    ring_packet(NODE, FETCH, 8'd21, 32'h0);
    expect_error(ERROR_BUSY, 0, "FETCH behind a write at the slow core clock");
    ring_read(RESULT_REG, value);
    if (value !== first_value)
      fail($sformatf("RESULT %08h after a dropped FETCH, expected %08h", value, first_value));
    expect_fetch(22, second_value, "word 22, written ahead of a dropped FETCH");

    section("the model is put back and runs once more");
    shadow_write(20, image_word(IMAGE_FINE, 20));
    wait_request_done();
    shadow_write(22, image_word(IMAGE_FINE, 22));
    wait_request_done();
    commit_and_wait("commit of the restored words");
    send_frame(FINE, IMAGE_FINE);
    wait_drain(30000);
  endtask

  // watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 3000;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0d us: source beat %0d, hist_valid %b, hist_ready %b, %0d words taken, frame %0d word %0d",
                   limit_us, source_beat, hist_valid, hist_ready, words_taken, segment_frame[segment_head],
                   segment_index));
    finish_run();
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("max_failures=%d", max_failures) && max_failures < 1)
      max_failures = 1;
    $display("test %s, core period %0.3f ns", test, period_ns);
    start_run();
    case (test)
      "workload": test_workload();
      "stalls": test_stalls();
      "model": test_model();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "sof": test_sof();
      "row_pause": test_row_pause();
      "stream": test_stream();
      "slow_core": test_slow_core();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d depth words, %0d ring packets, %0d core cycles", words_taken, packets_sent, cycle);
    finish_run();
  end

endmodule
