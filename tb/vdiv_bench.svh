// vdiv_array bench body

  // Vector files
  localparam int LINE_BITS = 4192;
  localparam int MAX_LINES = 2048;

  // Counter indices
  localparam int OPS = 0;
  localparam int KILLS = 1;
  localparam int RETIRED = 2;
  localparam int ISSUE_STALLS = 3;
  localparam int RESULT_STALLS = 4;

  // Edges after a core reset release: the logic leaves reset at the fifth, iss_ready rises at the sixth
  localparam int RELEASE_LOGIC = 5;
  localparam int RELEASE_READY = 6;

  // Register addresses
  localparam logic [7:0] ADDR_MODE = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_COUNTER = 8'h10;

  typedef struct {
    int line;
    logic [15:0] zeroed;
    logic [7:0] tag;
    logic [1:0] fmt;
    bit fast;
    bit slow;
    int accepted;
    int appeared;
    bit [1:0] dnan_ok;
    int window;
  } entry_t;

  typedef struct {
    int report;
    int count;
  } retire_t;

  // Run controls
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.111;
  real reg_period_ns = 4.444;
  int errors = 0;
  bit started = 0;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic iss_valid = 1'b0;
  wire iss_ready;
  wire iss_op;
  wire [1:0] iss_fmt;
  wire [2:0] iss_rm;
  logic [7:0] iss_tag = '0;
  logic iss_kill = 1'b0;
  wire [1023:0] iss_a;
  wire [1023:0] iss_b;
  wire [63:0] iss_mask;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [1023:0] res_data;
  wire [7:0] res_tag;
  wire [4:0] res_flags;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Vectors, then built operations, then filler for idle issue pins
  logic [LINE_BITS-1:0] lines [0:MAX_LINES-1];
  int line_count = 0;
  int candidate_line [18][MAX_LINES];
  int candidate_count [18];
  int file_first [string];
  int file_count [string];

  // Issue pins follow the line being driven; zeroed slots get a zero a operand. The pins are driven by
  // line index because Verilator inlines every task, and a wide copy at each call site bloats its C++.
  int drive_line = MAX_LINES - 1;
  logic [15:0] drive_zeroed = '0;
  wire [1023:0] zeroed_bits;
  for (genvar slot = 0; slot < 16; slot++) begin : g_zeroed
    assign zeroed_bits[64 * slot +: 64] = {64{drive_zeroed[slot]}};
  end
  assign iss_op = lines[drive_line][4184];
  assign iss_fmt = lines[drive_line][4181:4180];
  assign iss_rm = lines[drive_line][4178:4176];
  assign iss_mask = lines[drive_line][4175:4112];
  assign iss_a = lines[drive_line][4111:3088] & ~zeroed_bits;
  assign iss_b = lines[drive_line][3087:2064];

  // Scoreboard
  entry_t pending[$];
  retire_t retires[$];
  int edge_count = 0;
  int accepted_total = 0;
  int delivered_total = 0;
  int discarded_total = 0;
  int last_accept_edge = -1000;
  logic [1:0] last_accept_fmt = 2'd0;
  int last_kill_edge = -1000;
  int last_transfer_edge = -1000;
  int matched_mode [2] = '{0, 0};
  int latency_max [4] = '{-1, -1, -1, -1};
  int fast_checked = 0;
  int mixed_tiles_seen = 0;
  bit latency_record = 0;

  // Issue driver state
  bit drive_taken = 0;
  int drive_taken_edge = 0;
  logic [7:0] tag_next = 8'd0;

  // Reset tracking
  bit core_reset_since_edge = 0;
  int core_reset_count = 0;
  int core_release_edge = -1000;
  bit core_release_watch = 0;
  bit reg_reset_since_edge = 0;
  int kills_since_release = 0;

  // Counter and mode values that a read performed in the two edges after a core reset assertion may return
  longint reset_high [5];
  logic [3:0] reset_mode_set = 4'b0001;

  // Register model
  longint count_low [5];
  longint count_high [5];
  logic [3:0] mode_set = 4'b0001;
  bit mode_window = 0;
  logic [1:0] mode_window_new = 2'd0;
  int window_id = 0;
  int window_state [int];
  int window_old_value [int];
  int window_new_value [int];
  int reg_acks_this_request = 0;

  // Previous-edge samples
  bit prev_res_valid = 0;
  bit prev_res_ready = 0;
  bit prev_transfer = 0;
  bit prev_kill = 0;
  bit prev2_kill = 0;
  bit kill_pending = 0;
  logic [1023:0] prev_res_data = '0;
  logic [7:0] prev_res_tag = '0;
  logic [4:0] prev_res_flags = '0;
  bit prev_reg_ack = 0;
  bit prev_reg_req = 0;
  logic [31:0] prev_reg_rdata = '0;

  // Report an error
  function automatic void fail(input string what);
    errors++;
    $display("ERROR %0t edge %0d: %s", $realtime, edge_count, what);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic longint saturate(input longint value);
    return value > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : value;
  endfunction

  function automatic int width_of(input logic [1:0] fmt);
    return fmt == 2'd0 ? 16 : fmt == 2'd1 ? 32 : 64;
  endfunction

  function automatic int iterations(input logic [1:0] fmt);
    return fmt == 2'd0 ? 4 : fmt == 2'd1 ? 7 : 14;
  endfunction

  function automatic string format_name(input logic [1:0] fmt);
    return fmt == 2'd0 ? "b16" : fmt == 2'd1 ? "b32" : fmt == 2'd2 ? "b64" : "reserved";
  endfunction

  // Load a vector file behind the lines already loaded
  task automatic load_cases(input string name);
    string path;
    int first;
    int count;
    path = {"tests/cases/", name, ".hex"};
    first = line_count;
    $readmemh(path, lines, first);
    count = 0;
    while (first + count < MAX_LINES && lines[first + count][4191:4188] == 4'h1) count++;
    if (count == 0) fail($sformatf("%s holds no operation", path));
    if (first + count >= MAX_LINES - 64) fail($sformatf("%s does not fit the bench's vector memory", path));
    line_count = first + count;
    file_first[name] = first;
    file_count[name] = count;
    $display("loaded %0d operations from %s", count, path);
  endtask

  task automatic add_candidate(input int list, input int line);
    candidate_line[list][candidate_count[list]] = line;
    candidate_count[list]++;
  endtask

  // Sort the loaded lines by format and by slots that skip the recurrence
  task automatic classify_lines();
    logic [63:0] special;
    logic [15:0] fast;
    int kind;
    for (int i = 0; i < line_count; i++) begin
      profile(lines[i][4184], lines[i][4181:4180], lines[i][4178:4176], lines[i][4175:4112], lines[i][4111:3088],
              lines[i][3087:2064], special, fast);
      kind = fast == 16'hFFFF ? 1 : fast != 16'h0000 ? 2 : 0;
      add_candidate(kind, i);
      add_candidate(3 + 3 * lines[i][4181:4180] + kind, i);
    end

  endtask

  // Classify one operand of an element. The pure helpers from here on are kept out of line, for the
  // same reason as the pins.
  function automatic bit operand_special(input logic [63:0] x, input int w, input bit sqrt_op);
    /* verilator no_inline_task */
    int fraction_bits;
    int exponent_bits;
    logic [63:0] exponent;
    logic [63:0] fraction;
    fraction_bits = w == 16 ? 10 : w == 32 ? 23 : 52;
    exponent_bits = w - 1 - fraction_bits;
    exponent = (x >> fraction_bits) & ((64'd1 << exponent_bits) - 64'd1);
    fraction = x & ((64'd1 << fraction_bits) - 64'd1);
    if (exponent == 64'd0 && fraction == 64'd0) return 1;
    if (exponent == (64'd1 << exponent_bits) - 64'd1) return 1;
    if (sqrt_op && x[w-1]) return 1;
    return 0;
  endfunction

  function automatic bit element_special(input logic op, input logic [1:0] fmt, input logic [2:0] rm,
                                         input logic [1023:0] a, input logic [1023:0] b, input int index);
    /* verilator no_inline_task */
    int w;
    logic [63:0] m;
    logic [63:0] x;
    logic [63:0] y;
    if (fmt == 2'd3 || rm > 3'd4) return 1;
    w = width_of(fmt);
    m = (w == 64) ? {64{1'b1}} : ((64'd1 << w) - 64'd1);
    x = (a >> (w * index)) & m;
    y = (b >> (w * index)) & m;
    if (op) return operand_special(x, w, 1);
    return operand_special(x, w, 0) || operand_special(y, w, 0);
  endfunction

  // Count each slot's special active elements, and mark the slots that skip the recurrence
  function automatic void profile(input logic op, input logic [1:0] fmt, input logic [2:0] rm,
                                  input logic [63:0] mask, input logic [1023:0] a, input logic [1023:0] b,
                                  output logic [63:0] special, output logic [15:0] fast);
    /* verilator no_inline_task */
    int per;
    int index;
    int active;
    int count;
    per = 64 / width_of(fmt);
    special = '0;
    fast = '0;
    for (int slot = 0; slot < 16; slot++) begin
      active = 0;
      count = 0;
      for (int j = 0; j < per; j++) begin
        index = slot * per + j;
        if (mask[index]) begin
          active++;
          if (element_special(op, fmt, rm, a, b, index)) count++;
        end
      end
      special[4 * slot +: 4] = count;
      fast[slot] = count == active;
    end
  endfunction

  function automatic int expected_latency(input logic [1:0] fmt, input bit fast);
    if (TILES == 16) return fast ? 4 : iterations(fmt) + 5;
    return 2 * iterations(fmt) + 7;
  endfunction

  // Name the first element that differs
  function automatic string difference(input logic [1:0] fmt, input logic [63:0] mask, input logic [1023:0] a,
                                       input logic [1023:0] b, input logic [1023:0] got,
                                       input logic [1023:0] want);
    /* verilator no_inline_task */
    int w;
    logic [63:0] g;
    logic [63:0] e;
    logic [63:0] x;
    logic [63:0] y;
    logic [63:0] m;
    w = width_of(fmt);
    m = (w == 64) ? {64{1'b1}} : ((64'd1 << w) - 64'd1);
    for (int i = 0; i < 1024 / w; i++) begin
      g = (got >> (w * i)) & m;
      e = (want >> (w * i)) & m;
      x = (a >> (w * i)) & m;
      y = (b >> (w * i)) & m;
      if (g != e)
        return $sformatf("element %0d (slot %0d) expected %h got %h, a %h b %h mask %0d", i, i * w / 64, e, g, x, y,
                         mask[i]);
    end
    return "data equal";
  endfunction

  // Schedule the early-retired count of an accepted operation
  task automatic schedule_retires(input logic [1:0] fmt, input logic [63:0] special, input logic [15:0] fast);
    retire_t r;
    for (int slot = 0; slot < 16; slot++) begin
      if (special[4 * slot +: 4] == 0) continue;
      r.report = edge_count + (fast[slot] ? 4 : iterations(fmt) + 5);
      r.count = special[4 * slot +: 4];
      retires.push_back(r);
    end
  endtask

  // Move the early-retired count two edges after each report
  task automatic step_retires();
    retire_t kept[$];
    foreach (retires[i]) begin
      if (edge_count >= retires[i].report + 2) begin
        count_low[RETIRED] += retires[i].count;
        count_high[RETIRED] += retires[i].count;
      end else begin
        kept.push_back(retires[i]);
      end
    end
    retires = kept;
  endtask

  // Drop the reports that a kill at this edge or its hold-off swallows
  task automatic kill_retires();
    retire_t kept[$];
    foreach (retires[i]) begin
      if (retires[i].report < edge_count) kept.push_back(retires[i]);
    end
    retires = kept;
  endtask

  // Default-NaN selects that a set of MODE values allows
  function automatic bit [1:0] dnan_of(input logic [3:0] values);
    bit [1:0] allowed;
    allowed = 2'b00;
    for (int v = 0; v < 4; v++) if (values[v]) allowed[v & 1] = 1;
    return allowed;
  endfunction

  function automatic bit [1:0] dnan_allowed();
    logic [3:0] values;
    values = mode_set;
    if (mode_window) values[mode_window_new] = 1;
    return dnan_of(values);
  endfunction

  // Judge one transferred result
  task automatic check_result();
    entry_t e;
    bit match0;
    bit match1;
    bit ok;
    int latency;
    logic [1023:0] want0;
    logic [1023:0] want1;
    logic [4:0] flags0;
    logic [4:0] flags1;
    if (pending.size() == 0) begin
      fail($sformatf("result with tag %0d transferred while nothing is outstanding", res_tag));
      return;
    end
    e = pending.pop_front();
    delivered_total++;
    last_transfer_edge = edge_count;
    if (e.zeroed != 16'd0) begin
      fail($sformatf("operation with tag %0d (line %0d, accepted at edge %0d, last kill at edge %0d) was meant to be discarded but returned a result", e.tag, e.line, e.accepted, last_kill_edge));
      return;
    end
    if (res_tag !== e.tag) begin
      fail($sformatf("result tag %0d, expected tag %0d (line %0d)", res_tag, e.tag, e.line));
      return;
    end
    want0 = lines[e.line][2063:1040];
    flags0 = lines[e.line][1036:1032];
    want1 = lines[e.line][1031:8];
    flags1 = lines[e.line][4:0];
    match0 = res_data === want0 && res_flags === flags0;
    match1 = res_data === want1 && res_flags === flags1;
    ok = (e.dnan_ok[0] && match0) || (e.dnan_ok[1] && match1);
    if (!ok) begin
      string what;
      if (e.dnan_ok[0] && res_data !== want0)
        what = $sformatf("default-NaN 0: %s", difference(e.fmt, lines[e.line][4175:4112], lines[e.line][4111:3088],
                                                        lines[e.line][3087:2064], res_data, want0));
      else if (e.dnan_ok[1] && res_data !== want1)
        what = $sformatf("default-NaN 1: %s", difference(e.fmt, lines[e.line][4175:4112], lines[e.line][4111:3088],
                                                        lines[e.line][3087:2064], res_data, want1));
      else
        what = $sformatf("flags %b, expected %b (default-NaN 0) or %b (1), allowed selects %b", res_flags, flags0,
                         flags1, e.dnan_ok);
      fail($sformatf("tag %0d line %0d op %0d %s rm %0d accepted at edge %0d: %s", e.tag, e.line,
                     lines[e.line][4184], format_name(e.fmt), lines[e.line][4178:4176], e.accepted, what));
      return;
    end

    // Count which select the result shows
    if (match0 && !match1) matched_mode[0]++;
    if (match1 && !match0) matched_mode[1]++;

    // Hold each mode-write window to one switch
    if (e.window >= 0 && match0 != match1) begin
      int shown;
      shown = match1 ? 1 : 0;
      if (window_old_value[e.window] >= 0 && window_old_value[e.window] != window_new_value[e.window]) begin
        if (shown == window_new_value[e.window])
          window_state[e.window] = 1;
        else if (window_state.exists(e.window))
          fail($sformatf("tag %0d uses the old default-NaN select after an older operation used the new one",
                         e.tag));
      end
    end

    // Record latency
    latency = e.appeared - e.accepted;
    if (latency_record && !e.fast && latency > latency_max[e.fmt]) latency_max[e.fmt] = latency;
  endtask

  // Record an accepted operation
  task automatic record_accept(input int outstanding_before);
    entry_t e;
    int gap;
    logic [63:0] special;
    logic [15:0] fast;
    gap = edge_count - last_accept_edge;
    if (gap < iterations(last_accept_fmt) + 2)
      fail($sformatf("accepted %0d cycles after the previous %s operation", gap, format_name(last_accept_fmt)));
    if (edge_count - last_kill_edge <= 9)
      fail($sformatf("accepted %0d cycles after a kill", edge_count - last_kill_edge));
    if (outstanding_before >= 2) fail("accepted with two operations outstanding");
    profile(iss_op, iss_fmt, iss_rm, iss_mask, iss_a, iss_b, special, fast);
    e.line = drive_line;
    e.zeroed = drive_zeroed;
    e.tag = iss_tag;
    e.fmt = iss_fmt;
    e.fast = fast == 16'hFFFF;
    e.slow = fast == 16'h0000;
    e.accepted = edge_count;
    e.appeared = -1;
    e.dnan_ok = dnan_allowed();
    e.window = mode_window ? window_id : -1;
    pending.push_back(e);
    schedule_retires(iss_fmt, special, fast);
    if (fast != 16'h0000 && fast != 16'hFFFF) mixed_tiles_seen++;
    accepted_total++;
    last_accept_edge = edge_count;
    last_accept_fmt = iss_fmt;
    drive_taken = 1;
    drive_taken_edge = edge_count;
  endtask

  // Core-domain monitor
  always @(posedge clk) begin : core_monitor
    bit in_reset;
    bit settling;
    bit accept;
    bit transfer;
    bit kill;
    bit flushed;
    int outstanding_before;
    edge_count++;
    in_reset = !rst_n || core_reset_since_edge;
    settling = edge_count <= core_release_edge + RELEASE_LOGIC + 1;
    accept = iss_valid && iss_ready;
    transfer = res_valid && res_ready;
    kill = iss_kill;
    outstanding_before = pending.size();

    // A kill before the logic leaves a core reset is flushed by that reset and starts no hold-off
    flushed = !test_mode && edge_count < core_release_edge + RELEASE_LOGIC;

    // Check the control outputs in and after reset
    if (started && in_reset && (iss_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("iss_ready %b res_valid %b in core reset", iss_ready, res_valid));
    if (started && !in_reset && $isunknown({iss_ready, res_valid}))
      fail("unknown iss_ready or res_valid");
    if (started && !in_reset && res_valid === 1'b1 && $isunknown({res_data, res_tag, res_flags}))
      fail("unknown bits in an offered result");

    // Check that iss_ready rises at the sixth edge after a core release, for an acceptance at the seventh
    if (core_release_watch && rst_n && !test_mode && kills_since_release == 0) begin
      if (edge_count <= core_release_edge + RELEASE_READY && iss_ready !== 1'b0)
        fail($sformatf("iss_ready high at edge %0d after the core reset release", edge_count - core_release_edge));
      if (edge_count == core_release_edge + RELEASE_READY + 1) begin
        if (iss_ready !== 1'b1)
          fail($sformatf("iss_ready low at edge %0d after the core reset release", RELEASE_READY + 1));
        core_release_watch = 0;
      end
    end

    // Hold a stalled result; a kill drops it at the edge after its own
    if (!in_reset && prev_res_valid && !prev_res_ready && !prev2_kill) begin
      if (res_valid !== 1'b1) fail("res_valid fell without a transfer, kill or reset");
      else if (res_data !== prev_res_data || res_tag !== prev_res_tag || res_flags !== prev_res_flags)
        fail("held result changed while res_ready was low");
    end

    // Nothing is offered after the edge that follows a kill
    if (!in_reset && prev2_kill && res_valid !== 1'b0)
      fail("res_valid high after the edge that follows a kill");

    // Nothing is offered that was not expected
    if (res_valid === 1'b1 && pending.size() == 0 && !in_reset)
      fail($sformatf("res_valid high with tag %0d while nothing is outstanding", res_tag));

    // Note the edge at which a result appears
    if (res_valid === 1'b1 && (!prev_res_valid || prev_transfer) && pending.size() > 0 && pending[0].appeared < 0) begin
      int want;
      int took;
      pending[0].appeared = edge_count - 1;
      want = expected_latency(pending[0].fmt, pending[0].fast);
      took = pending[0].appeared - pending[0].accepted;
      if (last_transfer_edge < pending[0].accepted + want) begin
        if (TILES == 16 && took != want)
          fail($sformatf("tag %0d (%s, %s) appeared %0d cycles after acceptance, expected %0d", pending[0].tag,
                         format_name(pending[0].fmt), pending[0].fast ? "all special" : "recurrence", took, want));
        if (TILES == 16 && pending[0].fast) fast_checked++;
      end
      if ((TILES == 16 || pending[0].slow) && took < want)
        fail($sformatf("tag %0d appeared after %0d cycles, ahead of its pipeline (%0d)", pending[0].tag, took, want));
    end

    // Transfer, then the previous edge's kill, then acceptance, then kill. The result on offer after a kill's
    // edge may still transfer at the next edge; every other operation accepted up to the kill is discarded then.
    if (!in_reset) begin
      step_retires();
      if (transfer) check_result();
      if (kill_pending) begin
        discarded_total += pending.size();
        pending.delete();
      end
      kill_pending = kill && !flushed;
      if (accept) begin
        record_accept(outstanding_before);
        count_low[OPS]++;
        count_high[OPS]++;
      end
      if (kill && !flushed) begin
        kill_retires();
        last_kill_edge = edge_count;
        kills_since_release++;
      end
      if (kill) begin
        count_high[KILLS]++;
        if (!settling) count_low[KILLS]++;
      end
      if (iss_valid && !iss_ready) begin
        count_high[ISSUE_STALLS]++;
        if (!settling) count_low[ISSUE_STALLS]++;
      end
      if (res_valid && !res_ready) begin
        count_high[RESULT_STALLS]++;
        count_low[RESULT_STALLS]++;
      end
    end else if (accept || transfer) begin
      fail("transfer completed in core reset");
    end

    prev_res_valid = (res_valid === 1'b1) && !in_reset;
    prev_res_ready = res_ready;
    prev_transfer = transfer && !in_reset;
    prev2_kill = prev_kill;
    prev_kill = kill;
    prev_res_data = res_data;
    prev_res_tag = res_tag;
    prev_res_flags = res_flags;
    core_reset_since_edge = 0;
  end

  // Core reset assertion. A register access at the first or second edge after it still sees the old values.
  always @(negedge rst_n) begin : core_reset_watch
    core_reset_since_edge = 1;
    core_reset_count++;
    discarded_total += pending.size();
    pending.delete();
    retires.delete();
    kill_pending = 0;
    for (int c = 0; c < 5; c++) begin
      reset_high[c] = count_high[c] + 2;
      count_low[c] = 0;
      count_high[c] = 0;
    end
    reset_mode_set = mode_set | 4'b0001;
    mode_set = 4'b0001;
    last_accept_edge = -1000;
    last_kill_edge = -1000;
    core_release_watch = 0;
    #0.001;
    if (started && (iss_ready !== 1'b0 || res_valid !== 1'b0))
      fail("iss_ready or res_valid did not fall at once when rst_n was asserted");
  end

  // Core reset release
  always @(posedge rst_n) begin : core_release
    core_release_edge = edge_count;
    core_release_watch = 1;
    kills_since_release = 0;
  end

  // Register reset assertion
  always @(negedge reg_rst_n) begin : reg_reset_watch
    reg_reset_since_edge = 1;
    #0.001;
    if (started && reg_ack !== 1'b0) fail("reg_ack did not fall at once when reg_rst_n was asserted");
  end

  // Register-side monitor
  always @(posedge reg_clk) begin : reg_monitor
    bit in_reset;
    in_reset = !reg_rst_n || reg_reset_since_edge;
    if (in_reset) begin
      if (started && reg_ack !== 1'b0) fail($sformatf("reg_ack %b in register reset", reg_ack));
      reg_acks_this_request = 0;
    end else begin
      if (started && $isunknown(reg_ack)) fail("unknown reg_ack");
      if (reg_ack && !prev_reg_ack) begin
        if (!prev_reg_req) fail("reg_ack rose without a request");
        reg_acks_this_request++;
        if (reg_acks_this_request > 1) fail("second acknowledge for one request");
      end
      if (!reg_ack && prev_reg_ack && prev_reg_req) fail("reg_ack fell while reg_req was high");
      if (reg_ack && prev_reg_ack && reg_rdata !== prev_reg_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", prev_reg_rdata, reg_rdata));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("unknown reg_rdata with reg_ack high");
    end
    if (!reg_req) reg_acks_this_request = reg_ack ? reg_acks_this_request : 0;
    prev_reg_ack = (reg_ack === 1'b1) && !in_reset;
    prev_reg_req = reg_req;
    prev_reg_rdata = reg_rdata;
    reg_reset_since_edge = 0;
  end

  // Check that iss_ready does not follow iss_valid
  task automatic set_valid(input bit value);
    logic ready_before;
    ready_before = iss_ready;
    iss_valid = value;
    #0.001;
    if (rst_n && iss_ready !== ready_before) fail("iss_ready changed with iss_valid in the same cycle");
  endtask

  // Put a line on the issue pins, with some slots zeroed (call at a falling edge)
  task automatic present(input int line, input logic [15:0] zeroed = 16'd0);
    drive_line = line;
    drive_zeroed = zeroed;
    iss_tag = tag_next;
    tag_next = tag_next + 8'd1;
    drive_taken = 0;
    set_valid(1);
  endtask

  // Take the operation off the issue pins (call at a falling edge)
  task automatic withdraw();
    set_valid(0);
    drive_line = MAX_LINES - 1 - $urandom % 4;
    drive_zeroed = $urandom;
    iss_tag = $urandom;
  endtask

  // Wait at falling edges until the presented operation is accepted
  task automatic wait_taken(input int limit = 400);
    int n;
    n = 0;
    while (!drive_taken) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("operation with tag %0d not accepted within %0d cycles", iss_tag, limit));
        return;
      end
    end
  endtask

  // Offer a line until it is accepted, from the current falling edge
  task automatic offer(input int line, input logic [15:0] zeroed = 16'd0);
    present(line, zeroed);
    wait_taken();
  endtask

  // Pulse iss_kill for one edge (call at a falling edge)
  task automatic pulse_kill();
    iss_kill = 1;
    @(negedge clk);
    iss_kill = 0;
  endtask

  // Result-ready policy: 0 high, 1 random, 2 low, 3 left to the test
  int ready_policy = 0;
  int ready_percent = 60;

  always @(negedge clk) begin : ready_driver
    case (ready_policy)
      0: res_ready = 1;
      1: res_ready = ($urandom % 100) < ready_percent;
      2: res_ready = 0;
      default: ;
    endcase
  end

  // Wait until nothing is outstanding
  task automatic drain(input int limit = 2000);
    int n;
    n = 0;
    while (pending.size() > 0 || res_valid === 1'b1 || retires.size() > 0) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%0d operations still outstanding after %0d cycles", pending.size(), limit));
        return;
      end
    end
  endtask

  // Issue lines back to back (call at a falling edge)
  task automatic issue_lines(input int first, input int count);
    for (int i = first; i < first + count; i++) offer(i);
    withdraw();
  endtask

  // Serve one register request on the reg_clk side; done is 0 when a register reset cut it short
  task automatic reg_serve();
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;
    longint low_start [5];
    longint high_start [5];
    int resets_start;
    bit arrived_in_reset;
    int n;
    write = command_write;
    addr = command_addr;
    wdata = command_wdata;
    done = 0;
    rdata = '0;
    command_done = 0;
    command_rdata = '0;
    @(negedge reg_clk);
    if (!reg_rst_n) return;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    low_start = count_low;
    high_start = count_high;
    resets_start = core_reset_count;
    arrived_in_reset = !rst_n;
    if (write && addr == ADDR_MODE) begin
      bit [1:0] old;
      old = dnan_of(mode_set);
      window_id++;
      window_old_value[window_id] = old == 2'b01 ? 0 : old == 2'b10 ? 1 : -1;
      window_new_value[window_id] = wdata[0];
      mode_window_new = wdata[1:0];
      mode_window = 1;
    end

    // Wait for the acknowledge
    n = 0;
    while (1) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 0;
        if (write && addr == ADDR_MODE) mode_set[wdata[1:0]] = 1;
        if (write && addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 5) begin
          count_low[addr - ADDR_COUNTER] = 0;
          count_high[addr - ADDR_COUNTER] = 64'hFFFF_FFFF;
        end
        mode_window = 0;
        return;
      end
      if (reg_ack) break;
      n++;
      if (n > 60) begin
        fail($sformatf("no acknowledge for %s of address %h", write ? "write" : "read", addr));
        reg_req = 0;
        mode_window = 0;
        return;
      end
    end
    if (arrived_in_reset && !rst_n) fail("request that arrived in core reset acknowledged during the reset");
    rdata = reg_rdata;

    // Judge the old value, which reads and writes both return
    if (addr == ADDR_MODE) begin
      logic [3:0] allowed;
      allowed = core_reset_count != resets_start ? mode_set | reset_mode_set : mode_set;
      if ($isunknown(rdata) || rdata[31:2] != 30'd0 || !allowed[rdata[1:0]])
        fail($sformatf("MODE %s returned %h, expected one of the values in set %b", write ? "write" : "read", rdata,
                       allowed));
      else if (core_reset_count == resets_start) begin
        mode_set = 4'b0000;
        mode_set[rdata[1:0]] = 1;
      end
    end else if (addr == ADDR_CONFIG) begin
      if (rdata !== TILES) fail($sformatf("CONFIG returned %h, expected %0d", rdata, TILES));
    end else if (addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 5) begin
      int c;
      longint low;
      longint high;
      c = addr - ADDR_COUNTER;
      low = saturate(core_reset_count != resets_start ? 0 : low_start[c]);
      high = count_high[c];
      if (core_reset_count != resets_start && reset_high[c] > high) high = reset_high[c];
      high = saturate(high);
      if ($isunknown(rdata) || rdata < low || rdata > high)
        fail($sformatf("counter %h %s returned %0d, expected %0d to %0d", addr, write ? "write" : "read", rdata, low,
                       high));
      else if (!write && core_reset_count == resets_start && low_start[c] == count_low[c] &&
               high_start[c] == count_high[c]) begin
        count_low[c] = rdata;
        count_high[c] = rdata;
      end
    end else if (rdata !== 32'd0) begin
      fail($sformatf("undefined address %h returned %h", addr, rdata));
    end

    // Apply a write
    if (write) begin
      if (addr == ADDR_MODE) begin
        if (core_reset_count != resets_start) mode_set = 4'b0001;
        else mode_set = 4'b0000;
        mode_set[wdata[1:0]] = 1;
        mode_window = 0;
      end else if (addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 5) begin
        int c;
        longint slack;
        c = addr - ADDR_COUNTER;
        slack = count_high[c] - low_start[c];
        if (slack < 0) slack = count_high[c];
        if (core_reset_count != resets_start) begin
          count_low[c] = 0;
          count_high[c] = count_high[c] > wdata + slack ? count_high[c] : wdata + slack;
        end else begin
          count_low[c] = wdata;
          count_high[c] = wdata + slack;
        end
      end
    end

    // Release the request
    reg_req = 0;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    reg_write = $urandom;
    n = 0;
    while (1) begin
      @(negedge reg_clk);
      if (!reg_rst_n || !reg_ack) break;
      n++;
      if (n > 60) begin
        fail("reg_ack stayed high after the request fell");
        return;
      end
    end
    reg_write = 0;
    command_rdata = rdata;
    command_done = 1;
  endtask

  // Register requests go through one driver process
  int command_count = 0;
  int served_count = 0;
  bit command_write = 0;
  logic [7:0] command_addr = '0;
  logic [31:0] command_wdata = '0;
  logic [31:0] command_rdata = '0;
  bit command_done = 0;

  initial begin : reg_driver
    forever begin
      wait (command_count != served_count);
      reg_serve();
      served_count = command_count;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    wait (command_count == served_count);
    command_write = write;
    command_addr = addr;
    command_wdata = wdata;
    command_count++;
    wait (served_count == command_count);
    rdata = command_rdata;
    done = command_done;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    bit done;
    reg_access(0, addr, 32'd0, rdata, done);
    if (!done) fail($sformatf("read of %h cut short", addr));
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    bit done;
    logic [31:0] unused;
    reg_access(1, addr, wdata, unused, done);
    if (!done) fail($sformatf("write of %h cut short", addr));
  endtask

  // Read and judge every counter
  task automatic check_counters();
    logic [31:0] value;
    for (int c = 0; c < 5; c++) reg_read(ADDR_COUNTER + c, value);
  endtask

  // Parse plusargs and start the clocks
  task automatic setup();
    real phase;
    longint mixed;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    for (int i = 0; i < MAX_LINES; i++) lines[i] = '0;
    for (int i = MAX_LINES - 4; i < MAX_LINES; i++)
      for (int w = 0; w < LINE_BITS / 32; w++) lines[i][32 * w +: 32] = $urandom;
    for (int c = 0; c < 5; c++) begin
      count_low[c] = 0;
      count_high[c] = 0;
      reset_high[c] = 0;
    end
    for (int c = 0; c < 18; c++) candidate_count[c] = 0;
    mixed = seed;
    mixed = mixed * 64'd2654435761 % 64'd997;
    phase = 0.1 + (mixed / 997.0) * reg_period_ns * 0.9;
    $display("test %s seed %0d clk %0.3f ns reg_clk %0.3f ns, reg_clk phase %0.3f ns", test_name, seed, period_ns,
             reg_period_ns, phase);
    fork
      core_clock();
      register_clock(phase);
      scan_noise();
    join_none
  endtask

  task automatic core_clock();
    int high_ps;
    int low_ps;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 0.001);
      clk = 1;
      #(low_ps * 0.001);
      clk = 0;
    end
  endtask

  task automatic register_clock(input real phase);
    #(phase);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = 1;
      #(reg_period_ns / 2.0);
      reg_clk = 0;
    end
  endtask

  // Scan inputs move while scan is off
  task automatic scan_noise();
    forever begin
      #(period_ns * 7.3);
      scan_in = $urandom;
    end
  endtask

  // Start-up reset of both domains, released between edges; reg_rst_n stays low for three reg_clk cycles
  task automatic power_on_reset();
    #0.05;
    rst_n = 0;
    reg_rst_n = 0;
    #0.002;
    started = 1;
    repeat (4) @(posedge reg_clk);
    @(posedge clk);
    #(period_ns * 0.37);
    reg_rst_n = 1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1;
    repeat (12) @(negedge clk);
  endtask

  // Close the run
  task automatic finish_run();
    drain();
    if (pending.size() != 0) fail($sformatf("%0d operations never returned", pending.size()));
    $display("accepted %0d, delivered %0d, discarded %0d, errors %0d", accepted_total, delivered_total,
             discarded_total, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    #(200000.0);
    $display("ERROR watchdog expired at %0t", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end
