package macro_gating_pkg;

  typedef struct {
    longint unsigned cycles;
    longint unsigned power_up_cycles;
    longint unsigned scan_cycles;
    longint unsigned edges;
    longint unsigned clocked_cycles;
    longint unsigned reads;
    longint unsigned writes;
    longint unsigned unknown_enables;
    longint unsigned missed_reads;
    longint unsigned missed_writes;
    bit              started;
    bit              pending;
    bit              pending_started;
    realtime         pending_time;
    logic            pending_enable;
    logic            pending_write;
    logic            pending_scan;
    realtime         edge_time;
    realtime         earlier_edge_time;
    realtime         read_time;
    realtime         earlier_read_time;
  } macro_record;

  typedef struct {
    longint unsigned captures;
    longint unsigned reset_loads;
    longint unsigned early_loads;
    longint unsigned faults;
    longint unsigned mismatches;
  } capture_record;

  macro_record   macros [string];
  capture_record registers [string];

  localparam int FAULTS_SHOWN = 10;

  function automatic string parent_scope(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return "";
  endfunction

  function automatic macro_record new_macro();
    macro_record record = '{default: 0};
    record.pending_time      = -1.0;
    record.edge_time         = -1.0;
    record.earlier_edge_time = -1.0;
    record.read_time         = -1.0;
    record.earlier_read_time = -1.0;
    return record;
  endfunction

  // A cycle is settled at the next core edge, or at the end of the run, once
  // every macro edge of its time step has been seen. The last two edge times
  // are kept, because an ungated macro clock is the core clock's own net and
  // its next edge can be taken before the core edge that settles this cycle.
  function automatic void settle(string name);
    macro_record record = macros[name];
    bit          clocked;

    if (!record.pending) begin
      return;
    end
    record.pending = 1'b0;

    if (!record.pending_started) begin
      record.power_up_cycles++;
      macros[name] = record;
      return;
    end

    if (record.pending_scan !== 1'b0) begin
      record.scan_cycles++;
      macros[name] = record;
      return;
    end

    record.cycles++;
    clocked = record.edge_time == record.pending_time || record.earlier_edge_time == record.pending_time;
    if (clocked) begin
      record.clocked_cycles++;
    end

    if (record.pending_enable === 1'b1 && record.pending_write === 1'b0) begin
      if (clocked) begin
        record.reads++;
      end else begin
        record.missed_reads++;
      end
    end else if (record.pending_enable === 1'b1 && record.pending_write === 1'b1) begin
      if (clocked) begin
        record.writes++;
      end else begin
        record.missed_writes++;
      end
    end else if (record.pending_enable !== 1'b0) begin
      record.unknown_enables++;
    end

    macros[name] = record;
  endfunction

  function automatic realtime last_read_before(string name, realtime moment);
    if (macros[name].read_time < moment) begin
      return macros[name].read_time;
    end
    return macros[name].earlier_read_time;
  endfunction

  // The macros are judged from the first cycle with a known enable, because
  // before the core reset reaches the bank decode the enables are unknown and
  // so are the gated clocks.
  function automatic void start(string name, logic enable);
    if (enable === 1'b0 || enable === 1'b1) begin
      macros[name].started = 1'b1;
    end
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

endpackage

// clock edges and accesses of one macro
module macro_clock_check (
  input logic core_clock,
  input logic macro_clock,
  input logic scan_en,
  input logic ce_in,
  input logic we_in
);

  import macro_gating_pkg::*;

  string name;

  initial begin
    name = parent_scope($sformatf("%m"));
    macros[name] = new_macro();
  end

  always @(posedge macro_clock) begin
    start(name, $sampled(ce_in));
    if (macros[name].started && $sampled(scan_en) === 1'b0) begin
      macros[name].edges++;
      if (macros[name].edge_time != $realtime) begin
        macros[name].earlier_edge_time = macros[name].edge_time;
        macros[name].edge_time         = $realtime;
      end

      if ($sampled(ce_in) === 1'b1 && $sampled(we_in) === 1'b0 && macros[name].read_time != $realtime) begin
        macros[name].earlier_read_time = macros[name].read_time;
        macros[name].read_time         = $realtime;
      end
    end
  end

  always @(posedge core_clock) begin
    settle(name);
    start(name, $sampled(ce_in));
    macros[name].pending         = 1'b1;
    macros[name].pending_started = macros[name].started;
    macros[name].pending_time    = $realtime;
    macros[name].pending_enable  = $sampled(ce_in);
    macros[name].pending_write   = $sampled(we_in);
    macros[name].pending_scan    = $sampled(scan_en);
  end

endmodule

// loads of one read register
// SOURCE_FORMAT turns the source value into the macro's wrapper below the
// register's scope, by bank number (banks[%0d]...) or by letter (bank_%c).
module read_capture_check #(
  parameter string REGISTER      = "rd_data",
  parameter string SOURCE_FORMAT = "banks[%0d].wide.sram"
) (
  input logic         core_clock,
  input logic         capture_clock,
  input logic         reset,
  input logic         load,
  input logic         other_load,
  input logic [7:0]   source,
  input logic [255:0] data,
  input logic [255:0] register
);

  import macro_gating_pkg::*;

  string        scope;
  string        name;
  realtime      core_time         = -1.0;
  realtime      earlier_core_time = -1.0;
  bit           reset_seen        = 1'b0;
  realtime      load_time         = -1.0;
  realtime      earlier_load_time = -1.0;
  logic [255:0] load_data;
  logic [255:0] earlier_load_data;
  bit           judged            = 1'b0;
  realtime      judged_time;
  logic [255:0] judged_register;
  bit           judged_other;

  initial begin
    scope = parent_scope($sformatf("%m"));
    name  = {scope, ".", REGISTER};
    registers[name] = '{default: 0};
  end

  // The register must take the data at each bound load and hold otherwise,
  // or the binding no longer describes the register and the check fails
  // rather than judge the wrong condition.
  always @(posedge core_clock) begin
    logic [255:0] expected;

    if (judged && !judged_other) begin
      if (load_time == judged_time) begin
        expected = load_data;
      end else if (earlier_load_time == judged_time) begin
        expected = earlier_load_data;
      end else begin
        expected = judged_register;
      end

      if ($sampled(register) !== expected) begin
        registers[name].mismatches++;
        if (registers[name].mismatches <= FAULTS_SHOWN) begin
          $display("READ CAPTURE MISMATCH %s at %.3f ns: the register %s its bound load", name, judged_time,
                   expected === judged_register ? "changed without" : "missed");
        end
      end
    end

    if ($sampled(reset) === 1'b1) begin
      reset_seen = 1'b1;
    end
    if (core_time != $realtime) begin
      earlier_core_time = core_time;
      core_time         = $realtime;
    end

    judged          = reset_seen && ($sampled(load) === 1'b0 || $sampled(load) === 1'b1);
    judged_time     = $realtime;
    judged_register = $sampled(register);
    judged_other    = $sampled(other_load) !== 1'b0;
  end

  always @(posedge capture_clock) begin
    realtime previous_edge;
    realtime read_time;
    string   macro;

    previous_edge = core_time < $realtime ? core_time : earlier_core_time;

    if ($sampled(load) === 1'b1 && load_time != $realtime) begin
      earlier_load_time = load_time;
      earlier_load_data = load_data;
      load_time         = $realtime;
      load_data         = $sampled(data);
    end

    if ($sampled(reset) === 1'b1) begin
      reset_seen = 1'b1;
      if ($sampled(load) !== 1'b0) begin
        registers[name].reset_loads++;
      end
    end else if (!reset_seen) begin
      if ($sampled(load) !== 1'b0) begin
        registers[name].early_loads++;
      end
    end else if ($sampled(load) !== 1'b0) begin
      registers[name].captures++;
      macro = {scope, ".", $sformatf(SOURCE_FORMAT, $sampled(source))};

      if ($sampled(load) !== 1'b1) begin
        fault($sformatf("load condition unknown (%b)", $sampled(load)));
      end else if (!macros.exists(macro)) begin
        fault($sformatf("source %s is no macro", macro));
      end else begin
        read_time = last_read_before(macro, $realtime);
        if (read_time != previous_edge) begin
          fault($sformatf("took %s, last read %s, previous core edge at %.3f ns", macro,
                          read_time < 0 ? "never" : $sformatf("at %.3f ns", read_time), previous_edge));
        end
      end
    end
  end

  function automatic void fault(string text);
    registers[name].faults++;
    if (registers[name].faults <= FAULTS_SHOWN) begin
      $display("READ CAPTURE FAULT %s at %.3f ns: %s", name, $realtime, text);
    end
  endfunction

endmodule

// tables and verdicts of both checks
module macro_gating_report;

  import macro_gating_pkg::*;

  localparam int MACROS    = 17;
  localparam int REGISTERS = 6;

  string top;

  initial begin
    top = parent_scope($sformatf("%m"));
  end

  function automatic string local_name(string path);
    if (path.len() > top.len() && path.substr(0, top.len() - 1) == top) begin
      return path.substr(top.len() + 1, path.len() - 1);
    end
    return path;
  endfunction

  function automatic string share(longint unsigned part, longint unsigned whole);
    if (whole == 0) begin
      return "-";
    end
    return $sformatf("%.2f%%", 100.0 * part / whole);
  endfunction

  function automatic int clock_table();
    macro_record     record;
    macro_record     total;
    longint unsigned idle;
    longint unsigned missed;
    longint unsigned idle_total;
    longint unsigned missed_total;
    longint unsigned cycles;
    int              failures;

    total        = new_macro();
    idle_total   = 0;
    missed_total = 0;
    cycles       = 0;
    failures     = 0;

    foreach (macros[name]) begin
      settle(name);
    end

    $display("");
    $display("macro clock edges against accesses, scan_en low");
    $display("%s %9s %9s %9s %9s %9s %9s", padded("macro", 36), "edges", "reads", "writes", "idle", "missed", "clock ran");
    foreach (macros[name]) begin
      record = macros[name];
      idle   = record.edges - record.reads - record.writes;
      missed = record.missed_reads + record.missed_writes;
      $display("%s %9d %9d %9d %9d %9d %9s", padded({local_name(name), ".ram"}, 36), record.edges, record.reads,
               record.writes, idle, missed, share(record.clocked_cycles, record.cycles));

      total.edges           += record.edges;
      total.reads           += record.reads;
      total.writes          += record.writes;
      total.clocked_cycles  += record.clocked_cycles;
      total.cycles          += record.cycles;
      total.unknown_enables += record.unknown_enables;
      total.scan_cycles     += record.scan_cycles;
      total.power_up_cycles += record.power_up_cycles;
      idle_total            += idle;
      missed_total          += missed;
      if (record.cycles > cycles) begin
        cycles = record.cycles;
      end
    end
    $display("%s %9d %9d %9d %9d %9d %9s", padded("all macros", 36), total.edges, total.reads, total.writes,
             idle_total, missed_total, share(total.clocked_cycles, total.cycles));
    $display("%0d core_clk cycles judged with scan_en low, %0d macro cycles with scan_en high, %0d power-up macro cycles before a known enable",
             cycles, total.scan_cycles, total.power_up_cycles);

    if (macros.num() != MACROS) begin
      $display("MACRO CLOCK FAIL: %0d macros found, %0d expected", macros.num(), MACROS);
      failures++;
    end
    if (cycles == 0) begin
      $display("MACRO CLOCK FAIL: no core_clk cycle with scan_en low");
      failures++;
    end
    if (idle_total != 0) begin
      $display("MACRO CLOCK FAIL: %0d clock edges without an access", idle_total);
      failures++;
    end
    if (missed_total != 0) begin
      $display("MACRO CLOCK FAIL: %0d accesses without a clock edge", missed_total);
      failures++;
    end
    if (total.unknown_enables != 0) begin
      $display("MACRO CLOCK FAIL: %0d cycles with an unknown macro enable", total.unknown_enables);
      failures++;
    end
    if (failures == 0) begin
      $display("MACRO CLOCK PASS: every edge of the %0d macro clocks has an access and every access an edge",
               macros.num());
    end
    return failures;
  endfunction

  function automatic int capture_table();
    capture_record   loads;
    longint unsigned captured;
    longint unsigned faults;
    longint unsigned mismatches;
    int              failures;

    captured   = 0;
    faults     = 0;
    mismatches = 0;
    failures   = 0;

    $display("");
    $display("read register loads from the macros");
    $display("%s %9s %11s %13s %9s %10s", padded("register", 36), "captures", "reset loads", "before reset",
             "faults", "mismatches");
    foreach (registers[name]) begin
      loads = registers[name];
      $display("%s %9d %11d %13d %9d %10d", padded(local_name(name), 36), loads.captures, loads.reset_loads,
               loads.early_loads, loads.faults, loads.mismatches);
      captured   += loads.captures;
      faults     += loads.faults;
      mismatches += loads.mismatches;
    end

    if (registers.num() != REGISTERS) begin
      $display("READ CAPTURE FAIL: %0d read registers found, %0d expected", registers.num(), REGISTERS);
      failures++;
    end
    if (captured == 0) begin
      $display("READ CAPTURE FAIL: no capture seen");
      failures++;
    end
    if (faults != 0) begin
      $display("READ CAPTURE FAIL: %0d captures from a macro that was not read in the cycle before", faults);
      failures++;
    end
    if (mismatches != 0) begin
      $display("READ CAPTURE FAIL: %0d cycles in which a register did not follow its bound load", mismatches);
      failures++;
    end
    if (failures == 0) begin
      $display("READ CAPTURE PASS: %0d captures, each in the cycle after its macro's read", captured);
    end
    return failures;
  endfunction

  final begin
    int failures;

    failures = clock_table();
    failures += capture_table();
    if (failures != 0) begin
      $error("macro gating checks failed");
    end
  end

endmodule

bind hdn_sram_256x256 macro_clock_check clock_check (
  .core_clock  (clk),
  .macro_clock (ram.clk),
  .scan_en     (scan_en),
  .ce_in       (ram.ce_in),
  .we_in       (ram.we_in)
);

bind hdn_sram_256x128 macro_clock_check clock_check (
  .core_clock  (clk),
  .macro_clock (ram.clk),
  .scan_en     (scan_en),
  .ce_in       (ram.ce_in),
  .we_in       (ram.we_in)
);

bind hdn_sram_256x32 macro_clock_check clock_check (
  .core_clock  (clk),
  .macro_clock (ram.clk),
  .scan_en     (scan_en),
  .ce_in       (ram.ce_in),
  .we_in       (ram.we_in)
);

// the group read register loads on every edge of its gated clock
bind hdn_row_store read_capture_check #(
  .REGISTER      ("rd_data"),
  .SOURCE_FORMAT (WIDTH == 128 ? "banks[%0d].narrow.sram" : "banks[%0d].wide.sram")
) read_capture (
  .core_clock    (clk),
  .capture_clock (read_clk),
  .reset         (rst),
  .load          (1'b1),
  .other_load    (1'b0),
  .source        (8'(read_pending_index)),
  .data          (256'(read_word)),
  .register      (256'(rd_data))
);

bind hdn_model_store read_capture_check #(
  .REGISTER      ("weight_word"),
  .SOURCE_FORMAT ("bank_%c")
) weight_capture (
  .core_clock    (clk),
  .capture_clock (clk),
  .reset         (rst),
  .load          (weight_read_done),
  .other_load    (1'b0),
  .source        (active_is_b ? "b" : "a"),
  .data          (256'(active_rdata)),
  .register      (256'(weight_word))
);

bind hdn_model_store read_capture_check #(
  .REGISTER      ("copy_word"),
  .SOURCE_FORMAT ("bank_%c")
) copy_capture (
  .core_clock    (clk),
  .capture_clock (clk),
  .reset         (rst),
  .load          (copy_fetched),
  .other_load    (1'b0),
  .source        (active_is_b ? "b" : "a"),
  .data          (256'(active_rdata)),
  .register      (256'(copy_word))
);

// a fetch answer takes the shadow bank, every other answer no macro
bind hdn_model_store read_capture_check #(
  .REGISTER      ("ack_data"),
  .SOURCE_FORMAT ("bank_%c")
) fetch_capture (
  .core_clock    (clk),
  .capture_clock (clk),
  .reset         (rst),
  .load          (request_answer && fetch_from_memory),
  .other_load    (request_decide),
  .source        (active_is_b ? "a" : "b"),
  .data          (256'(shadow_rdata)),
  .register      (256'(ack_data))
);

bind songlark_hdn macro_gating_report gating_report ();
