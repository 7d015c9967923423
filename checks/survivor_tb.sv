`timescale 1ns/1ps

module survivor_tb;

  localparam logic [7:0] NODE = 8'h31;
  localparam logic [7:0] REG_WRITE = 8'h01;
  localparam logic [7:0] REG_READ = 8'h02;
  localparam logic [7:0] SHADOW_WRITE = 8'h03;
  localparam logic [7:0] FETCH = 8'h04;
  localparam logic [7:0] COMMIT = 8'h05;
  localparam logic [7:0] UNKNOWN_COMMAND = 8'h09;

  localparam logic [7:0] ID_REG = 8'h00;
  localparam logic [7:0] STATUS_REG = 8'h01;
  localparam logic [7:0] ERROR_REG = 8'h02;
  localparam logic [7:0] RESULT_REG = 8'h03;

  localparam logic [31:0] LOADED = 32'h1;
  localparam logic [31:0] SWAP_PENDING = 32'h2;
  localparam logic [31:0] RING_BUSY = 32'h8;
  localparam logic [31:0] ERROR_INVALID = 32'h4;

  localparam int IMAGE_WORDS = 180;
  localparam int WIDTH_WORD = 180;
  localparam int HEIGHT_WORD = 181;
  localparam int IMAGES = 9;
  localparam int FRAMES = 11;
  localparam int FRAME_WORDS = 3 + IMAGES;

  // frames and images of tests/cases
  localparam int TALL_A = 3;
  localparam int TALL_B = 4;
  localparam int IMAGE_A = 0;
  localparam int IMAGE_B = 1;

  // The frame is abandoned in step (5, 3), whose layer 3 pass gives pixel
  // (2, 0) and ends on a tap inside the frame, so its last weight counts.
  localparam int ABANDON_ROW = 5;
  localparam int ABANDON_COLUMN = 3;
  localparam int LAST_LAYER3_WORD = 161;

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
  logic [15:0] scan_out;

  songlark_hdn dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hist_valid     (hist_valid),
    .hist_ready     (hist_ready),
    .hist_data      (hist_data),
    .hist_sof       (hist_sof),
    .depth_valid    (depth_valid),
    .depth_ready    (depth_ready),
    .depth_data     (depth_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // clocks at the nominal periods
  initial begin
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // case data
  logic [31:0] image_words [0:IMAGES*IMAGE_WORDS-1];
  logic [63:0] hist_beats [0:8191];
  logic [31:0] expect_words [0:24575];
  logic [31:0] frame_table [0:FRAME_WORDS*FRAMES-1];

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "build/lp/src/tests/cases";
    $readmemh({cases, "/images.hex"}, image_words);
    $readmemh({cases, "/hist.hex"}, hist_beats);
    $readmemh({cases, "/expect.hex"}, expect_words);
    $readmemh({cases, "/frames.hex"}, frame_table);
  end

  function automatic int frame_width(int frame);
    return int'(frame_table[FRAME_WORDS * frame]);
  endfunction

  function automatic int frame_height(int frame);
    return int'(frame_table[FRAME_WORDS * frame + 1]);
  endfunction

  function automatic logic [31:0] image_word(int image, int address);
    return image_words[IMAGE_WORDS * image + address];
  endfunction

  function automatic logic [31:0] expected_word(int frame, int image, int pixel);
    return expect_words[int'(frame_table[FRAME_WORDS * frame + 3 + image]) + pixel];
  endfunction

  // results
  int failures = 0;
  int part_failures = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    part_failures++;
    $display("SURVIVOR FAIL: %s (cycle %0d)", message, cycle);
  endtask

  task automatic part_verdict(input string name);
    if (part_failures == 0)
      $display("%s PASS", name);
    else
      $display("%s FAIL (%0d failures)", name, part_failures);
    part_failures = 0;
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  // ring driver and monitor
  logic [7:0] out_bytes [0:7];
  int out_index = 0;
  int out_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (out_index < 8)
        out_bytes[out_index] = ring_out_data;
      out_index++;
      out_count = out_index;
    end else begin
      out_index = 0;
    end
  end

  task automatic ring_idle(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  // A packet of any length, from its first byte, with the data repeated in
  // an eighth byte, then one idle cycle.
  task automatic ring_packet(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                             input int length);
    logic [7:0] bytes [0:7];
    bytes[0] = NODE;
    bytes[1] = command;
    bytes[2] = address;
    for (int k = 0; k < 4; k++)
      bytes[3 + k] = data[8 * k +: 8];
    bytes[7] = data[7:0];
    out_count = 0;
    for (int k = 0; k < length; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
    end
    ring_idle(1);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_packet(REG_READ, address, 32'hA5A5_A5A5, 7);
    ring_idle(3);
    if (out_count != 7)
      fail($sformatf("REG_READ %02h came back as %0d bytes", address, out_count));
    value = {out_bytes[6], out_bytes[5], out_bytes[4], out_bytes[3]};
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int tries = 0; tries < 20; tries++) begin
      ring_read(STATUS_REG, status);
      if (!status[3])
        return;
    end
    fail("STATUS.BUSY stuck high");
  endtask

  task automatic expect_error(input logic [31:0] want, input string what);
    logic [31:0] value;
    wait_not_busy();
    ring_read(ERROR_REG, value);
    if (value !== want)
      fail($sformatf("%s: ERROR %08h, expected %08h", what, value, want));
  endtask

  task automatic clear_error();
    logic [31:0] value;
    ring_packet(REG_WRITE, ERROR_REG, 32'h0000_000F, 7);
    ring_idle(1);
    ring_read(ERROR_REG, value);
    if (value !== 32'h0)
      fail($sformatf("ERROR %08h after clearing", value));
  endtask

  task automatic shadow_write(input int address, input logic [31:0] value);
    ring_packet(SHADOW_WRITE, 8'(address), value, 7);
  endtask

  task automatic fetch(input int address, output logic [31:0] value);
    ring_packet(FETCH, 8'(address), 32'h0, 7);
    wait_not_busy();
    ring_read(RESULT_REG, value);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int tries,
                             input string what);
    logic [31:0] status;
    for (int k = 0; k < tries; k++) begin
      ring_read(STATUS_REG, status);
      if ((status & mask) === want)
        return;
    end
    fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, want, mask));
  endtask

  task automatic load_image(input int image);
    for (int address = 0; address < IMAGE_WORDS; address++)
      shadow_write(address, image_word(image, address));
  endtask

  // histogram source
  bit hist_taken = 1'b0;

  always @(posedge core_clk) begin
    hist_taken = hist_valid === 1'b1 && hist_ready === 1'b1;
  end

  task automatic send_beats(input int frame, input int first, input int count, input bit sof);
    int base;
    base = int'(frame_table[FRAME_WORDS * frame + 2]);
    for (int k = 0; k < count; k++) begin
      @(negedge core_clk);
      hist_valid = 1'b1;
      hist_sof = sof && k == 0;
      hist_data = hist_beats[base + first + k];
      do begin
        @(negedge core_clk);
      end while (!hist_taken);
      hist_valid = 1'b0;
      hist_sof = 1'b0;
    end
  endtask

  // depth sink, always ready once the model is loaded
  logic [31:0] words [$];

  always @(posedge core_clk) begin
    if (depth_valid === 1'b1 && depth_ready === 1'b1)
      words.push_back(depth_data);
  end

  task automatic fragment(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                          input int length);
    ring_packet(command, address, data, length);
    ring_idle(2);
    if (out_count != length)
      fail($sformatf("a %0d-byte packet was forwarded as %0d bytes", length, out_count));
  endtask

  // packets of another length than 7 are forwarded and otherwise ignored
  task automatic test_ring_fragments();
    logic [31:0] value;
    $display("cycle %0d: ring packets of other lengths", cycle);
    expect_error(32'h0, "after reset");

    ring_packet(UNKNOWN_COMMAND, 8'h00, 32'h0, 7);
    expect_error(ERROR_INVALID, "unknown command");

    fragment(REG_WRITE, ERROR_REG, 32'h0F0F_0F0F, 8);
    expect_error(ERROR_INVALID, "8-byte REG_WRITE of ERROR");

    fragment(REG_WRITE, ERROR_REG, 32'h0F0F_0F0F, 5);
    expect_error(ERROR_INVALID, "5-byte REG_WRITE of ERROR");

    clear_error();

    fragment(REG_WRITE, ID_REG, 32'h0, 3);
    expect_error(32'h0, "3-byte REG_WRITE of ID");

    fragment(REG_WRITE, ID_REG, 32'h0, 8);
    expect_error(32'h0, "8-byte REG_WRITE of ID");

    // the same write as a whole packet is seen
    fragment(REG_WRITE, ID_REG, 32'h0, 7);
    expect_error(ERROR_INVALID, "7-byte REG_WRITE of ID");
    clear_error();
    part_verdict("RING FRAGMENTS");
  endtask

  // A commit while the frame is open, then an abandoning hist_sof in a step
  // with layer 3 work. The frame must end with the model that it started with.
  task automatic test_abandon_swap();
    logic [31:0] value;
    int cut;
    int pixels;
    int abandoned;
    int waited;

    $display("cycle %0d: model A at 4 x 8", cycle);
    if (frame_width(TALL_B) != 4 || frame_height(TALL_B) != 8 || frame_width(TALL_A) != 4 ||
        frame_height(TALL_A) != 8)
      fail("the case frames are not 4 x 8");
    load_image(IMAGE_A);
    shadow_write(WIDTH_WORD, 4);
    shadow_write(HEIGHT_WORD, 8);
    ring_packet(COMMIT, 8'h00, 32'h0, 7);
    expect_error(32'h0, "first commit");
    wait_status(LOADED | SWAP_PENDING, LOADED, 200, "first commit");
    depth_ready = 1'b1;

    // The read-back of the new model's last layer 3 word is the last access
    // to the shadow bank before the swap.
    $display("cycle %0d: model B into the shadow words", cycle);
    load_image(IMAGE_B);
    fetch(LAST_LAYER3_WORD, value);
    if (value !== image_word(IMAGE_B, LAST_LAYER3_WORD))
      fail($sformatf("FETCH %0d read %08h, expected %08h", LAST_LAYER3_WORD, value,
                     image_word(IMAGE_B, LAST_LAYER3_WORD)));
    expect_error(32'h0, "shadow load");

    $display("cycle %0d: frame open up to pixel (%0d, %0d), then the commit", cycle, ABANDON_ROW,
             ABANDON_COLUMN);
    cut = ABANDON_ROW * 4 + ABANDON_COLUMN;
    send_beats(TALL_B, 0, 2 * cut, 1'b1);
    ring_packet(COMMIT, 8'h00, 32'h0, 7);
    expect_error(32'h0, "commit in an open frame");
    wait_status(SWAP_PENDING, SWAP_PENDING, 4, "commit in an open frame");

    $display("cycle %0d: pixel (%0d, %0d) and the next frame's hist_sof", cycle, ABANDON_ROW, ABANDON_COLUMN);
    send_beats(TALL_B, 2 * cut, 2, 1'b0);
    send_beats(TALL_A, 0, 2 * 32, 1'b1);

    pixels = 32;
    waited = 0;
    while (words.size() < pixels + (ABANDON_ROW - 3) * 4 + ABANDON_COLUMN - 2 && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (2000) @(posedge core_clk);
    wait_status(LOADED | SWAP_PENDING, LOADED, 4, "after the frames");

    // the abandoned frame's words are a prefix of its full result under model A
    abandoned = words.size() - pixels;
    $display("%0d depth words, %0d of them from the abandoned frame", words.size(), abandoned);
    if (abandoned < (ABANDON_ROW - 3) * 4 + ABANDON_COLUMN - 2) begin
      fail($sformatf("%0d words of the abandoned frame, so pixel (%0d, 0) of the step in progress was not seen",
                     abandoned, ABANDON_ROW - 3));
    end else if (abandoned > pixels) begin
      fail($sformatf("%0d words of the abandoned frame", abandoned));
    end else begin
      for (int p = 0; p < abandoned; p++)
        if (words[p] !== expected_word(TALL_B, IMAGE_A, p))
          fail($sformatf("abandoned frame, model A, pixel %0d: depth word %08h, expected %08h", p, words[p],
                         expected_word(TALL_B, IMAGE_A, p)));
      for (int p = 0; p < pixels; p++)
        if (words[abandoned + p] !== expected_word(TALL_A, IMAGE_B, p))
          fail($sformatf("next frame, model B, pixel %0d: depth word %08h, expected %08h", p, words[abandoned + p],
                         expected_word(TALL_A, IMAGE_B, p)));
    end
    part_verdict("ABANDON SWAP");
  endtask

  // watchdog
  initial begin
    #400us;
    fail("watchdog after 400 us");
    $display("SURVIVOR BENCH FAIL");
    $finish;
  end

  initial begin
    // both resets, ring first
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_idle(6);

    test_ring_fragments();
    test_abandon_swap();

    if (failures == 0)
      $display("SURVIVOR BENCH PASS");
    else
      $display("SURVIVOR BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
