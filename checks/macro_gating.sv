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
    longint unsigned taken_reads;
    longint unsigned untaken_reads;
    longint unsigned cut_reads;
    longint unsigned asked_writes;
    longint unsigned unasked_writes;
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
    bit              read_to_judge;
    realtime         judged_read_time;
    realtime         taken_time;
  } macro_record;

  typedef struct {
    longint unsigned captures;
    longint unsigned reset_loads;
    longint unsigned early_loads;
    longint unsigned faults;
    longint unsigned mismatches;
  } capture_record;

  // a write request of a row group, for the SRAM that it selects
  typedef struct {
    realtime      moment;
    logic [7:0]   address;
    logic [255:0] data;
    bit           used;
  } write_request;

  typedef enum {ROW_GROUP, MODEL_STORE} write_rule;

  macro_record   macros [string];
  capture_record registers [string];
  write_rule     write_rules [string];
  write_request  latest_requests [string];
  write_request  earlier_requests [string];
  int            use_faults;
  realtime       reset_time         = -1.0;
  realtime       earlier_reset_time = -1.0;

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
    record.judged_read_time  = -1.0;
    record.taken_time        = -1.0;
    return record;
  endfunction

  function automatic void use_fault(string name, realtime moment, string text);
    use_faults++;
    if (use_faults <= FAULTS_SHOWN) begin
      $display("MACRO USE FAULT %s at %.3f ns: %s", name, moment, text);
    end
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

    // The read two core edges back has had its capture edge. A read whose
    // capture cycle is in reset was issued before the reset came.
    if (record.read_to_judge) begin
      record.read_to_judge = 1'b0;
      if (record.taken_time == record.judged_read_time) begin
        record.taken_reads++;
      end else if (reset_time == record.pending_time || earlier_reset_time == record.pending_time) begin
        record.cut_reads++;
      end else begin
        record.untaken_reads++;
        use_fault(name, record.judged_read_time, "read that no read register took in the next cycle");
      end
    end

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
        record.read_to_judge    = 1'b1;
        record.judged_read_time = record.pending_time;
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

  function automatic void ask_write(string name, realtime moment, logic [7:0] address, logic [255:0] data);
    write_request request = '{moment: moment, address: address, data: data, used: 1'b0};

    if (latest_requests.exists(name) && latest_requests[name].moment != moment) begin
      earlier_requests[name] = latest_requests[name];
    end
    latest_requests[name] = request;
  endfunction

  // A row SRAM writes in the cycle after its group's request, the word and
  // address that were asked for, and once for each request.
  function automatic void judge_row_write(string name, realtime previous_edge, logic [7:0] address,
                                          logic [255:0] data);
    write_request request;
    bit           found;
    string        text;

    found = 1'b0;
    if (latest_requests.exists(name) && latest_requests[name].moment == previous_edge) begin
      request                     = latest_requests[name];
      latest_requests[name].used  = 1'b1;
      found                       = 1'b1;
    end else if (earlier_requests.exists(name) && earlier_requests[name].moment == previous_edge) begin
      request                     = earlier_requests[name];
      earlier_requests[name].used = 1'b1;
      found                       = 1'b1;
    end

    text = "";
    if (!found) begin
      text = "write without a request of its group in the cycle before";
    end else if (request.used) begin
      text = "second write for one request";
    end else if (request.address !== address) begin
      text = $sformatf("write at address %0d, request for %0d", address, request.address);
    end else if (request.data !== data) begin
      text = "write of another word than the request's";
    end

    if (text == "") begin
      macros[name].asked_writes++;
    end else begin
      macros[name].unasked_writes++;
      use_fault(name, $realtime, text);
    end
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
  input logic         core_clock,
  input logic         macro_clock,
  input logic         scan_en,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [255:0] wd_in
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

    // row SRAM writes, the model store judges its own banks
    if (macros[name].started && $sampled(scan_en) === 1'b0 && $sampled(ce_in) === 1'b1 && $sampled(we_in) === 1'b1
        && write_rules.exists(name) && write_rules[name] == ROW_GROUP) begin
      judge_row_write(name, macros[name].pending_time, $sampled(addr_in), $sampled(wd_in));
    end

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

    // a read that a core reset follows is still taken by the load in reset
    if ($sampled(reset) === 1'b1) begin
      reset_seen = 1'b1;
      if ($sampled(load) !== 1'b0) begin
        registers[name].reset_loads++;
        macro = {scope, ".", $sformatf(SOURCE_FORMAT, $sampled(source))};
        if ($sampled(load) === 1'b1 && macros.exists(macro) && last_read_before(macro, $realtime) == previous_edge) begin
          macros[macro].taken_time = previous_edge;
        end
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
        end else begin
          macros[macro].taken_time = read_time;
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

// write requests of one row group
module row_write_request #(
  parameter int    PAIRS         = 2,
  parameter string SOURCE_FORMAT = "banks[%0d].wide.sram"
) (
  input logic         core_clock,
  input logic         reset,
  input logic         scan_en,
  input logic         request,
  input logic [1:0]   slot,
  input logic         pair,
  input logic [7:0]   address,
  input logic [255:0] data
);

  import macro_gating_pkg::*;

  string scope;

  initial begin
    scope = parent_scope($sformatf("%m"));
    for (int bank = 0; bank < 3 * PAIRS; bank++) begin
      write_rules[{scope, ".", $sformatf(SOURCE_FORMAT, bank)}] = ROW_GROUP;
    end
  end

  // row slot r selects SRAM r, or SRAM 2r + k for pair k
  always @(posedge core_clock) begin
    int bank;

    if ($sampled(request) === 1'b1 && $sampled(reset) === 1'b0 && $sampled(scan_en) === 1'b0) begin
      bank = PAIRS == 1 ? int'($sampled(slot)) : int'({$sampled(slot), $sampled(pair)});
      ask_write({scope, ".", $sformatf(SOURCE_FORMAT, bank)}, $realtime, $sampled(address), $sampled(data));
    end
  end

endmodule

// writes of the two model banks
// Only the shadow bank is written: by an accepted SHADOW_WRITE of a model
// word, or by the copy after a swap, once for each word, with the word that
// the active bank holds.
module model_write_check (
  input logic        core_clock,
  input logic        scan_en,
  input logic        active_is_b,
  input logic        swap_pending,
  input logic        req,
  input logic [1:0]  req_kind,
  input logic [7:0]  req_addr,
  input logic [31:0] req_data,
  input logic [1:0]  ack_status,
  input logic        ce_a,
  input logic        we_a,
  input logic [7:0]  address_a,
  input logic [31:0] data_a,
  input logic        ce_b,
  input logic        we_b,
  input logic [7:0]  address_b,
  input logic [31:0] data_b
);

  import macro_gating_pkg::*;

  localparam int         MODEL_WORDS       = 180;
  localparam logic [1:0] KIND_SHADOW_WRITE = 2'd1;
  localparam logic [1:0] STATUS_ACCEPTED   = 2'd0;

  string       scope;
  string       names [2];
  logic [31:0] image [2][256];
  bit          copied [256];
  logic        active_before;
  logic        req_before;
  bit          request_written;
  bit          status_due;
  string       status_name;
  realtime     status_time;

  initial begin
    scope    = parent_scope($sformatf("%m"));
    names[0] = {scope, ".bank_a"};
    names[1] = {scope, ".bank_b"};
    foreach (names[bank]) begin
      write_rules[names[bank]] = MODEL_STORE;
    end
  end

  always @(posedge core_clock) begin
    logic        enables [2];
    logic        writes [2];
    logic [7:0]  addresses [2];
    logic [31:0] words [2];
    int          active;
    string       text;

    enables   = '{$sampled(ce_a), $sampled(ce_b)};
    writes    = '{$sampled(we_a), $sampled(we_b)};
    addresses = '{$sampled(address_a), $sampled(address_b)};
    words     = '{$sampled(data_a), $sampled(data_b)};
    active    = $sampled(active_is_b) === 1'b1 ? 1 : 0;

    // a request's status is registered with its write
    if (status_due) begin
      status_due = 1'b0;
      if ($sampled(ack_status) !== STATUS_ACCEPTED) begin
        macros[status_name].asked_writes--;
        macros[status_name].unasked_writes++;
        use_fault(status_name, status_time, "write for a request that was not accepted");
      end
    end

    if ($sampled(active_is_b) !== active_before) begin
      copied        = '{default: 1'b0};
      active_before = $sampled(active_is_b);
    end

    if ($sampled(req) === 1'b1 && req_before !== 1'b1) begin
      request_written = 1'b0;
    end
    req_before = $sampled(req);

    foreach (names[bank]) begin
      if (macros.exists(names[bank]) && macros[names[bank]].started && $sampled(scan_en) === 1'b0
          && enables[bank] === 1'b1 && writes[bank] === 1'b1) begin
        text = "";
        if (bank == active) begin
          text = "write into the active bank";
        end else if ($sampled(swap_pending) === 1'b1) begin
          if ((^addresses[bank]) === 1'bx || addresses[bank] >= MODEL_WORDS) begin
            text = $sformatf("copy write at address %0d, past the model", addresses[bank]);
          end else if (copied[addresses[bank]]) begin
            text = $sformatf("second copy write of word %0d", addresses[bank]);
          end else if (words[bank] !== image[active][addresses[bank]]) begin
            text = $sformatf("copy write of word %0d with another word than the active bank's", addresses[bank]);
          end
          if ((^addresses[bank]) !== 1'bx) begin
            copied[addresses[bank]] = 1'b1;
          end
        end else begin
          if ($sampled(req) !== 1'b1 || $sampled(req_kind) !== KIND_SHADOW_WRITE) begin
            text = "write without a SHADOW_WRITE request";
          end else if (request_written) begin
            text = "second write for one SHADOW_WRITE";
          end else if ((^addresses[bank]) === 1'bx || addresses[bank] >= MODEL_WORDS) begin
            text = $sformatf("write at address %0d, which holds no model word", addresses[bank]);
          end else if ($sampled(req_addr) !== addresses[bank]) begin
            text = $sformatf("write at address %0d, request for %0d", addresses[bank], $sampled(req_addr));
          end else if ($sampled(req_data) !== words[bank]) begin
            text = "write of another word than the request's";
          end
          request_written = 1'b1;
          if (text == "") begin
            status_due  = 1'b1;
            status_name = names[bank];
            status_time = $realtime;
          end
        end

        if ((^addresses[bank]) !== 1'bx) begin
          image[bank][addresses[bank]] = words[bank];
        end
        if (text == "") begin
          macros[names[bank]].asked_writes++;
        end else begin
          macros[names[bank]].unasked_writes++;
          use_fault(names[bank], $realtime, text);
        end
      end
    end
  end

endmodule

// tables and verdicts of the three checks
module macro_gating_report (
  input logic core_clock,
  input logic reset
);

  import macro_gating_pkg::*;

  localparam int MACROS    = 17;
  localparam int REGISTERS = 6;

  string top;

  initial begin
    top = parent_scope($sformatf("%m"));
  end

  always @(posedge core_clock) begin
    if ($sampled(reset) === 1'b1 && reset_time != $realtime) begin
      earlier_reset_time = reset_time;
      reset_time         = $realtime;
    end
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
    $display("%s %9s %9s %9s %9s %9s %9s %9s %9s", padded("macro", 36), "edges", "reads", "writes", "idle", "missed",
             "clock ran", "untaken", "unasked");
    foreach (macros[name]) begin
      record = macros[name];
      idle   = record.edges - record.reads - record.writes;
      missed = record.missed_reads + record.missed_writes;
      $display("%s %9d %9d %9d %9d %9d %9s %9d %9d", padded({local_name(name), ".ram"}, 36), record.edges, record.reads,
               record.writes, idle, missed, share(record.clocked_cycles, record.cycles), record.untaken_reads,
               record.unasked_writes);

      total.edges           += record.edges;
      total.reads           += record.reads;
      total.writes          += record.writes;
      total.clocked_cycles  += record.clocked_cycles;
      total.cycles          += record.cycles;
      total.unknown_enables += record.unknown_enables;
      total.scan_cycles     += record.scan_cycles;
      total.power_up_cycles += record.power_up_cycles;
      total.untaken_reads   += record.untaken_reads;
      total.unasked_writes  += record.unasked_writes;
      idle_total            += idle;
      missed_total          += missed;
      if (record.cycles > cycles) begin
        cycles = record.cycles;
      end
    end
    $display("%s %9d %9d %9d %9d %9d %9s %9d %9d", padded("all macros", 36), total.edges, total.reads, total.writes,
             idle_total, missed_total, share(total.clocked_cycles, total.cycles), total.untaken_reads,
             total.unasked_writes);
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

  function automatic int use_table();
    macro_record     record;
    longint unsigned taken;
    longint unsigned untaken;
    longint unsigned cut;
    longint unsigned last_reads;
    longint unsigned asked;
    longint unsigned unasked;
    int              failures;

    taken      = 0;
    untaken    = 0;
    cut        = 0;
    last_reads = 0;
    asked      = 0;
    unasked    = 0;
    failures   = 0;

    foreach (macros[name]) begin
      record = macros[name];
      taken      += record.taken_reads;
      untaken    += record.untaken_reads;
      cut        += record.cut_reads;
      last_reads += record.read_to_judge;
      asked      += record.asked_writes;
      unasked    += record.unasked_writes;

      if (!write_rules.exists(name)) begin
        $display("MACRO USE FAIL: no write rule for %s", local_name(name));
        failures++;
      end else if (record.asked_writes + record.unasked_writes != record.writes + record.missed_writes) begin
        $display("MACRO USE FAIL: %0d writes of %s judged, %0d seen", record.asked_writes + record.unasked_writes,
                 local_name(name), record.writes + record.missed_writes);
        failures++;
      end
    end
    foreach (write_rules[name]) begin
      if (!macros.exists(name)) begin
        $display("MACRO USE FAIL: write rule for %s, which is no macro", local_name(name));
        failures++;
      end
    end

    $display("");
    $display("macro accesses against their use: %0d reads taken by a read register in the next cycle, %0d not taken, %0d cut by a core reset, %0d in the last cycle unjudged; %0d writes asked for, %0d not asked for",
             taken, untaken, cut, last_reads, asked, unasked);

    if (taken == 0) begin
      $display("MACRO USE FAIL: no read taken");
      failures++;
    end
    if (asked == 0) begin
      $display("MACRO USE FAIL: no write asked for");
      failures++;
    end
    if (untaken != 0) begin
      $display("MACRO USE FAIL: %0d reads that no read register took in the next cycle", untaken);
      failures++;
    end
    if (unasked != 0) begin
      $display("MACRO USE FAIL: %0d writes that the function did not ask for", unasked);
      failures++;
    end
    if (failures == 0) begin
      $display("MACRO USE PASS: every read of the %0d macros was taken in the next cycle and every write was asked for",
               macros.num());
    end
    return failures;
  endfunction

  final begin
    int failures;

    failures = clock_table();
    failures += capture_table();
    failures += use_table();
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
  .we_in       (ram.we_in),
  .addr_in     (ram.addr_in),
  .wd_in       (256'(ram.wd_in))
);

bind hdn_sram_256x128 macro_clock_check clock_check (
  .core_clock  (clk),
  .macro_clock (ram.clk),
  .scan_en     (scan_en),
  .ce_in       (ram.ce_in),
  .we_in       (ram.we_in),
  .addr_in     (ram.addr_in),
  .wd_in       (256'(ram.wd_in))
);

bind hdn_sram_256x32 macro_clock_check clock_check (
  .core_clock  (clk),
  .macro_clock (ram.clk),
  .scan_en     (scan_en),
  .ce_in       (ram.ce_in),
  .we_in       (ram.we_in),
  .addr_in     (ram.addr_in),
  .wd_in       (256'(ram.wd_in))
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

// the requests at a group's write port, one cycle ahead of the SRAM write
bind hdn_row_store row_write_request #(
  .PAIRS         (PAIRS),
  .SOURCE_FORMAT (WIDTH == 128 ? "banks[%0d].narrow.sram" : "banks[%0d].wide.sram")
) write_request (
  .core_clock (clk),
  .reset      (rst),
  .scan_en    (scan_en),
  .request    (wr_en),
  .slot       (wr_slot),
  .pair       (wr_pair),
  .address    (wr_addr),
  .data       (256'(wr_data))
);

bind hdn_model_store model_write_check write_check (
  .core_clock   (clk),
  .scan_en      (scan_en),
  .active_is_b  (active_is_b),
  .swap_pending (swap_pending),
  .req          (req),
  .req_kind     (req_kind),
  .req_addr     (req_addr),
  .req_data     (req_data),
  .ack_status   (ack_status),
  .ce_a         (bank_a.ram.ce_in),
  .we_a         (bank_a.ram.we_in),
  .address_a    (bank_a.ram.addr_in),
  .data_a       (bank_a.ram.wd_in),
  .ce_b         (bank_b.ram.ce_in),
  .we_b         (bank_b.ram.we_in),
  .address_b    (bank_b.ram.addr_in),
  .data_b       (bank_b.ram.wd_in)
);

bind songlark_hdn macro_gating_report gating_report (
  .core_clock (core_clk),
  .reset      (core_rst)
);
