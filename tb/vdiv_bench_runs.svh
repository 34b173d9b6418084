// vdiv_array bench runs

  int window_ops = 0;

  // Files that each run reads
  function automatic void run_files(input string test, output string names[$]);
    names = {};
    case (test)
      "workload": names = {"workload"};
      "specials": names = {"specials", "positions"};
      "positions": names = {"positions"};
      "rand64": names = {"rand_b64"};
      "rand32": names = {"rand_b32"};
      "rand16": names = {"rand_b16", "sqrt16_all"};
      "mixed": names = {"mixed"};
      "kills": names = {"rand_b64", "rand_b32", "rand_b16", "specials"};
      "resets": names = {"rand_b64", "rand_b32", "rand_b16"};
      "regs": names = {"specials", "rand_b16"};
      "mode": names = {"nan_stream"};
      default: ;
    endcase
  endfunction

  // Pick a line of a format (-1 any): kind 0 no fast slot, 1 every slot fast, 2 both, 3 to 5 built reserved codes
  function automatic int pick(input int fmt, input int kind);
    int list;
    list = kind >= 3 ? 12 + kind : fmt < 0 ? kind : 3 + 3 * fmt + kind;
    if (candidate_count[list] == 0) begin
      fail($sformatf("no %s line of kind %0d", fmt < 0 ? "any" : format_name(fmt), kind));
      return MAX_LINES - 1;
    end
    return candidate_line[list][$urandom % candidate_count[list]];
  endfunction

  // Build lines with a reserved format, a reserved rounding mode, or an empty mask
  task automatic build_reserved();
    logic [LINE_BITS-1:0] l;
    logic op;
    logic [1:0] fmt;
    logic [2:0] rm;
    logic [63:0] mask;
    logic [1023:0] result;
    logic [4:0] flags;
    logic [63:0] nan;
    int w;
    for (int n = 0; n < 48; n++) begin
      op = $urandom;
      mask = {$urandom, $urandom} | 64'd1;
      if (n < 16) begin
        fmt = 2'd3;
        rm = $urandom;
      end else if (n < 32) begin
        fmt = $urandom % 3;
        rm = 3'd5 + $urandom % 3;
      end else begin
        fmt = $urandom % 3;
        rm = $urandom % 5;
        mask = '0;
      end
      w = width_of(fmt);
      nan = fmt == 2'd0 ? 64'h7E00 : fmt == 2'd1 ? 64'h7FC0_0000 : 64'h7FF8_0000_0000_0000;
      result = '0;
      flags = 5'd0;
      for (int i = 0; i < 1024 / w; i++) begin
        if (mask[i]) begin
          result = result | ({960'd0, nan} << (w * i));
          flags = 5'b10000;
        end
      end
      for (int k = 0; k < LINE_BITS / 32; k++) l[32 * k +: 32] = $urandom;
      l[4191:4176] = {4'h1, 3'd0, op, 2'd0, fmt, 1'b0, rm};
      l[4175:4112] = mask;
      l[2063:1032] = {result, 3'd0, flags};
      l[1031:0] = {result, 3'd0, flags};
      lines[line_count] = l;
      add_candidate(15 + n / 16, line_count);
      line_count++;
    end
  endtask

  // Build operations of exact elements (x / 1, square roots of even powers of two) with one element in a
  // chosen slot that raises flags alone, since res_flags ORs every slot and hides a slot's own flag logic.
  // The square roots' b operands are zeros, infinities and signaling NaNs, which they must ignore.
  // The rounded constants are 1/3, the smallest normal over 3 and the square root of 2, truncated, with
  // whether round to nearest goes up; in RUP they round up.
  int flag_first = 0;
  int flag_count = 0;

  task automatic build_flag_lines();
    logic [LINE_BITS-1:0] l;
    logic [1023:0] a;
    logic [1023:0] b;
    logic [1023:0] result0;
    logic [1023:0] result1;
    logic [4:0] flags;
    logic [63:0] x;
    logic [63:0] y;
    logic [63:0] r0;
    logic [63:0] r1;
    logic [4:0] f;
    logic [63:0] one;
    logic [63:0] three;
    logic [63:0] two;
    logic [63:0] smallest;
    logic [63:0] largest;
    logic [63:0] infinity;
    logic [63:0] nan;
    logic [63:0] quiet;
    logic [63:0] sign;
    logic [63:0] third [3];
    logic [63:0] tiny_third [3];
    logic [63:0] root_two [3];
    bit third_up [3];
    bit root_up [3];
    int w;
    int fraction_bits;
    int bias;
    int per;
    int target;
    int power;
    logic op;
    logic [2:0] rm;
    third = '{64'h3555, 64'h3EAA_AAAA, 64'h3FD5_5555_5555_5555};
    tiny_third = '{64'h155, 64'h2A_AAAA, 64'h5_5555_5555_5555};
    root_two = '{64'h3DA8, 64'h3FB5_04F3, 64'h3FF6_A09E_667F_3BCC};
    third_up = '{0, 1, 0};
    root_up = '{0, 0, 1};
    flag_first = line_count;
    for (int fmt = 0; fmt < 3; fmt++) begin
      w = width_of(fmt);
      fraction_bits = w == 16 ? 10 : w == 32 ? 23 : 52;
      bias = w == 16 ? 15 : w == 32 ? 127 : 1023;
      per = 64 / w;
      one = 64'(bias) << fraction_bits;
      two = 64'(bias + 1) << fraction_bits;
      three = two | (64'd1 << (fraction_bits - 1));
      smallest = 64'd1 << fraction_bits;
      infinity = ((64'd1 << (w - 1 - fraction_bits)) - 64'd1) << fraction_bits;
      largest = infinity - 64'd1;
      nan = infinity | (64'd1 << (fraction_bits - 1));
      quiet = 64'd1 << (fraction_bits - 1);
      sign = 64'd1 << (w - 1);
      for (int slot = 0; slot < 16; slot++) begin
        for (int kind = 0; kind < 8; kind++) begin
          op = kind >= 6;
          rm = $urandom % 5;
          target = slot * per + $urandom % per;
          a = '0;
          b = '0;
          result0 = '0;
          result1 = '0;
          flags = 5'd0;
          for (int i = 0; i < 1024 / w; i++) begin
            // Exact background element
            if (op) begin
              power = $urandom % (bias - 1) - (bias - 1) / 2;
              x = 64'(bias + 2 * power) << fraction_bits;
              case ($urandom % 4)
                0: y = ($urandom % 2) ? sign : 64'd0;
                1: y = infinity | 64'd3;
                2: y = infinity;
                default: y = {$urandom, $urandom};
              endcase
              r0 = 64'(bias + power) << fraction_bits;
            end else begin
              x = {$urandom, $urandom} & (infinity | (infinity - 64'd1) | sign);
              if ((x & ~sign) == 64'd0 || (x & infinity) == infinity) x = one | (x & sign);
              y = one;
              r0 = x;
            end
            r1 = r0;
            f = 5'd0;

            // The one element that raises flags
            if (i == target) begin
              case (kind)
                0: begin
                  x = one | ({$urandom} & (quiet - 64'd1)) | (($urandom % 2) ? sign : 64'd0);
                  y = ($urandom % 2) ? sign : 64'd0;
                  r0 = infinity | ((x ^ y) & sign);
                  f = 5'b01000;
                end
                1: begin
                  x = ($urandom % 2) ? sign : 64'd0;
                  y = ($urandom % 2) ? sign : 64'd0;
                  r0 = nan;
                  f = 5'b10000;
                end
                2: begin
                  x = infinity | 64'd5 | (($urandom % 2) ? sign : 64'd0);
                  y = one;
                  r0 = x | quiet;
                  f = 5'b10000;
                end
                3: begin
                  x = largest;
                  y = smallest;
                  r0 = (rm == 3'd1 || rm == 3'd2) ? largest : infinity;
                  f = 5'b00101;
                end
                4: begin
                  x = one;
                  y = three;
                  r0 = third[fmt] + ((rm == 3'd3 || ((rm == 3'd0 || rm == 3'd4) && third_up[fmt])) ? 64'd1 : 64'd0);
                  f = 5'b00001;
                end
                5: begin
                  x = smallest;
                  y = three;
                  r0 = tiny_third[fmt] + ((rm == 3'd3 || ((rm == 3'd0 || rm == 3'd4) && third_up[fmt])) ? 64'd1 : 64'd0);
                  f = 5'b00011;
                end
                6: begin
                  x = one | sign | ({$urandom} & (quiet - 64'd1));
                  r0 = nan;
                  f = 5'b10000;
                end
                default: begin
                  x = two;
                  r0 = root_two[fmt] + ((rm == 3'd3 || ((rm == 3'd0 || rm == 3'd4) && root_up[fmt])) ? 64'd1 : 64'd0);
                  f = 5'b00001;
                end
              endcase
              r1 = kind == 2 ? nan : r0;
            end
            a = a | ({960'd0, x & (infinity | (infinity - 64'd1) | sign)} << (w * i));
            b = b | ({960'd0, y & (infinity | (infinity - 64'd1) | sign)} << (w * i));
            result0 = result0 | ({960'd0, r0} << (w * i));
            result1 = result1 | ({960'd0, r1} << (w * i));
            flags = flags | f;
          end
          l[4191:4176] = {4'h1, 3'd0, op, 2'd0, 2'(fmt), 1'b0, rm};
          l[4175:4112] = {64{1'b1}};
          l[4111:2064] = {a, b};
          l[2063:1032] = {result0, 3'd0, flags};
          l[1031:0] = {result1, 3'd0, flags};
          lines[line_count] = l;
          line_count++;
        end
      end
    end
    flag_count = line_count - flag_first;
  endtask

  // Wait at falling edges for iss_ready
  task automatic wait_ready(input int limit = 400);
    int n;
    n = 0;
    while (iss_ready !== 1'b1) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail("iss_ready stayed low");
        return;
      end
    end
  endtask

  task automatic wait_result(input int limit = 400);
    int n;
    n = 0;
    while (res_valid !== 1'b1) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail("no result offered");
        return;
      end
    end
  endtask

  // Kill an operation k edges after its acceptance (k = 0 kills at the acceptance edge)
  task automatic offer_and_kill(input int line, input logic [15:0] zeroed, input int k);
    if (k == 0) begin
      wait_ready();
      iss_kill = 1;
      present(line, zeroed);
      @(negedge clk);
      iss_kill = 0;
      if (!drive_taken) fail("operation offered with a kill at a ready edge was not accepted");
      withdraw();
    end else begin
      offer(line, zeroed);
      withdraw();
      repeat (k - 1) @(negedge clk);
      pulse_kill();
    end
  endtask

  // Kill, then offer the next operation at once so that it goes in at the end of the hold-off
  task automatic kill_then_next(input int victim, input logic [15:0] zeroed, input int k, input int next);
    offer_and_kill(victim, zeroed, k);
    offer(next);
    withdraw();
    drain();
  endtask

  // Kill while a result is on offer, held from before the kill or loaded at its edge; res_ready at the next
  // edge decides whether the result is delivered or dropped
  task automatic kill_on_offer(input int fmt, input int kind, input bit held, input bit ready_next);
    int accepted;
    int delivered_before;
    ready_policy = 3;
    res_ready = !held;
    @(negedge clk);
    offer(pick(fmt, kind));
    accepted = drive_taken_edge;
    withdraw();
    if (held) begin
      wait_result();
      repeat (2) @(negedge clk);
    end else begin
      while (edge_count < accepted + expected_latency(fmt, kind == 1) - 1) @(negedge clk);
    end
    iss_kill = 1;
    res_ready = 0;
    @(negedge clk);
    iss_kill = 0;
    if (res_valid !== 1'b1) fail($sformatf("no result on offer after the kill's edge (%s)", held ? "held" : "loading"));
    res_ready = ready_next;
    delivered_before = delivered_total;
    @(negedge clk);
    res_ready = 1;
    if (delivered_total - delivered_before != int'(ready_next))
      fail($sformatf("%0d results delivered at the edge after a kill with res_ready %0d",
                     delivered_total - delivered_before, ready_next));
    offer(pick(fmt, 0));
    withdraw();
    drain();
    ready_policy = 0;
  endtask

  // Slots of a line that skip the recurrence
  function automatic logic [15:0] fast_slots(input int line);
    logic [63:0] special;
    logic [15:0] fast;
    profile(lines[line][4184], lines[line][4181:4180], lines[line][4178:4176], lines[line][4175:4112],
            lines[line][4111:3088], lines[line][3087:2064], special, fast);
    return fast;
  endfunction

  // Kill a victim whose early slots are exactly the next operation's recurrence slots, after they report
  task automatic kill_complement(input int fmt, input int k);
    int next;
    logic [15:0] fast;
    next = pick(fmt, 2);
    fast = fast_slots(next);
    kill_then_next(pick(fmt, 0), ~fast, k, next);
  endtask

  // Issue lines with random idle cycles between them
  task automatic issue_lines_gaps(input int first, input int count, input int gap_percent);
    for (int i = first; i < first + count; i++) begin
      offer(i);
      if (($urandom % 100) < gap_percent) begin
        withdraw();
        repeat ($urandom % 12) @(negedge clk);
      end
    end
    withdraw();
  endtask

  // Sustained workload: each format's block back to back with res_ready high
  task automatic run_workload();
    int first;
    int count;
    int interval_max [4];
    int divides [4];
    int roots [4];
    int previous_edge;
    logic [1:0] previous_fmt;
    bit in_block;
    logic [1:0] fmt;
    int limits_interval [3];
    int limits_latency [3];
    limits_interval = '{6, 9, 16};
    limits_latency = '{9, 12, 19};
    for (int f = 0; f < 4; f++) begin
      interval_max[f] = -1;
      divides[f] = 0;
      roots[f] = 0;
    end
    first = file_first["workload"];
    count = file_count["workload"];
    ready_policy = 0;
    latency_record = 1;
    in_block = 0;
    previous_edge = 0;
    previous_fmt = 2'd0;
    @(negedge clk);
    for (int i = first; i < first + count; i++) begin
      fmt = lines[i][4181:4180];
      if (in_block && fmt != previous_fmt) begin
        withdraw();
        drain();
        @(negedge clk);
        in_block = 0;
      end
      offer(i);
      if (in_block && drive_taken_edge - previous_edge > interval_max[fmt])
        interval_max[fmt] = drive_taken_edge - previous_edge;
      previous_edge = drive_taken_edge;
      previous_fmt = fmt;
      in_block = 1;
      if (!pending[pending.size() - 1].fast) begin
        if (lines[i][4184]) roots[fmt]++;
        else divides[fmt]++;
      end
    end
    withdraw();
    drain();
    latency_record = 0;

    // Report the figures, binary64 first
    for (int f = 2; f >= 0; f--)
      $display("FIGURE issue_interval_%s %0d", format_name(f), interval_max[f]);
    for (int f = 2; f >= 0; f--)
      $display("FIGURE latency_%s %0d", format_name(f), latency_max[f]);
    for (int f = 2; f >= 0; f--) begin
      if (divides[f] == 0 || roots[f] == 0)
        fail($sformatf("workload has %0d divides and %0d square roots in %s", divides[f], roots[f], format_name(f)));
      if (interval_max[f] < 0 || latency_max[f] < 0)
        fail($sformatf("no %s interval or latency measured", format_name(f)));
      if (interval_max[f] > limits_interval[f])
        fail($sformatf("%s issue interval %0d above %0d", format_name(f), interval_max[f], limits_interval[f]));
      if (latency_max[f] > limits_latency[f])
        fail($sformatf("%s latency %0d above %0d", format_name(f), latency_max[f], limits_latency[f]));
    end
  endtask

  // Specials and subnormals, reserved codes, and early completion behind older results
  task automatic run_specials();
    int first;
    int count;
    first = file_first["specials"];
    count = file_count["specials"];
    ready_policy = 0;
    @(negedge clk);

    // Back to back with res_ready high
    $display("specials: back to back, res_ready high");
    issue_lines(first, count);
    drain();

    // Again with res_ready random
    $display("specials: res_ready random");
    ready_policy = 1;
    ready_percent = 70;
    issue_lines_gaps(first, count, 20);
    drain();

    // One flag-raising element in each slot, every format, with every other element exact
    $display("specials: one flag-raising element in each slot");
    issue_lines(flag_first, flag_count);
    drain();

    // Reserved codes and all-masked operations
    $display("specials: reserved codes and empty masks");
    ready_policy = 0;
    for (int i = 0; i < 24; i++) begin
      offer(pick(-1, 3 + i % 3));
      if (i % 4 == 3) begin
        withdraw();
        drain();
      end
    end
    withdraw();
    drain();

    // An early result waits behind an older held one
    $display("specials: all-special operations behind held results");
    ready_policy = 3;
    for (int fmt = 0; fmt < 3; fmt++) begin
      res_ready = 0;
      offer(pick(fmt, 0));
      offer(pick(-1, fmt == 0 ? 4 : 3));
      withdraw();
      repeat (40) @(negedge clk);
      res_ready = 1;
      drain();
    end
    ready_policy = 0;
    @(negedge clk);

    if (fast_checked == 0) fail("no all-special operation had its 4-cycle completion checked");
    if (mixed_tiles_seen == 0) fail("no operation had all-special slots beside recurrence slots");
    $display("specials: %0d all-special completions timed, %0d operations with mixed slots", fast_checked,
             mixed_tiles_seen);
  endtask

  // Random operands of one format; binary16 adds every square root of a positive finite value
  task automatic run_random(input string name, input bit roots);
    int first;
    int count;
    int half;
    first = file_first[name];
    count = file_count[name];
    half = count / 2;
    @(negedge clk);
    $display("%s: res_ready high", name);
    ready_policy = 0;
    issue_lines(first, half);
    drain();
    $display("%s: res_ready random", name);
    ready_policy = 1;
    ready_percent = 65;
    issue_lines_gaps(first + half, count - half, 10);
    drain();
    if (roots) begin
      first = file_first["sqrt16_all"];
      count = file_count["sqrt16_all"];
      $display("sqrt16_all: res_ready high");
      ready_policy = 0;
      issue_lines(first, count);
      drain();
    end
  endtask

  // One element that alone raises DZ or carries into the next binade, in every element position
  task automatic run_positions();
    int first;
    int count;
    int dz_only;
    first = file_first["positions"];
    count = file_count["positions"];

    // Count the operations whose only flag is DZ, one for each element position of each format
    dz_only = 0;
    for (int i = first; i < first + count; i++) begin
      if (lines[i][1036:1032] == 5'b01000) dz_only++;
    end
    if (dz_only < 16 + 32 + 64) fail($sformatf("positions holds %0d operations whose only flag is DZ", dz_only));
    @(negedge clk);

    // Back to back with res_ready high
    $display("positions: back to back, res_ready high");
    ready_policy = 0;
    issue_lines(first, count);
    drain();

    // Again with res_ready random and idle gaps
    $display("positions: res_ready random");
    ready_policy = 1;
    ready_percent = 60;
    issue_lines_gaps(first, count, 15);
    drain();
    ready_policy = 0;
  endtask

  // Mixed formats and masks with random res_ready; each tag returns exactly once
  task automatic run_mixed();
    int first;
    int count;
    bit streaming;
    first = file_first["mixed"];
    count = file_count["mixed"];
    ready_policy = 1;
    ready_percent = 50;
    @(negedge clk);

    // Clock-gate override moves under traffic; results must not change
    $display("mixed: default-NaN 0, res_ready random, clock-gate override toggling");
    streaming = 1;
    fork
      begin
        issue_lines_gaps(first, count, 25);
        drain();
        streaming = 0;
      end
      begin
        logic [31:0] value;
        while (streaming) begin
          reg_write_word(ADDR_MODE, 32'd2);
          repeat ($urandom % 40) @(negedge reg_clk);
          reg_read(ADDR_MODE, value);
          reg_write_word(ADDR_MODE, 32'd0);
          repeat ($urandom % 40) @(negedge reg_clk);
        end
      end
    join

    // Default-NaN 1, back to back
    $display("mixed: default-NaN 1, res_ready mostly high");
    reg_write_word(ADDR_MODE, 32'd1);
    ready_percent = 85;
    @(negedge clk);
    issue_lines(first, count);
    drain();

    // Clock-gate override held on, so that every tile register is clocked while formats change back to back
    $display("mixed: clock-gate override on, back to back, res_ready high");
    reg_write_word(ADDR_MODE, 32'd2);
    ready_policy = 0;
    @(negedge clk);
    issue_lines(first, count);
    drain();
    reg_write_word(ADDR_MODE, 32'd0);
  endtask

  // Kill in every position
  task automatic run_kills();
    int ks [7];
    int slots [4];
    bit streaming;
    ks = '{0, 1, 2, 3, 4, 5, 7};
    slots = '{0, 7, 8, 15};
    ready_policy = 0;
    @(negedge clk);

    // Kill with nothing outstanding still holds off
    $display("kills: kill with nothing outstanding");
    pulse_kill();
    offer(pick(2, 0));
    withdraw();
    drain();

    // Kill at the acceptance edge
    $display("kills: kill at the acceptance edge");
    for (int fmt = 0; fmt < 3; fmt++) kill_then_next(pick(fmt, 0), 16'd0, 0, pick(fmt, 0));

    // Upper tiles retire early and report while the kill climbs the columns
    $display("kills: upper tiles all special, then the first operation after the hold-off");
    for (int fmt = 2; fmt >= 0; fmt--) begin
      foreach (ks[i]) begin
        kill_then_next(pick(fmt, 0), 16'hF0F0, ks[i], pick(fmt, 0));
        kill_then_next(pick(fmt, 0), 16'hF0F0, ks[i], pick((fmt + 1) % 3, 0));
      end
    end

    // One all-special tile beside recurrence tiles
    $display("kills: one all-special tile beside recurrence tiles");
    foreach (slots[s]) begin
      kill_then_next(pick(2, 0), 16'd1 << slots[s], 1, pick(2, 0));
      kill_then_next(pick(2, 0), 16'd1 << slots[s], 4, pick(2, 0));
      kill_then_next(pick(0, 0), 16'd1 << slots[s], 6, pick(2, 0));
      kill_then_next(pick(2, 0), 16'd1 << slots[s], 12, pick(0, 0));
    end

    // Early slots report, then the kill, then an operation whose early slots are the others
    $display("kills: reports before the kill beside the next operation's early slots");
    for (int fmt = 0; fmt < 3; fmt++) begin
      for (int k = 5; k <= 8; k++) kill_complement(fmt, k);
    end

    // Kill late in the recurrence and as the result is loaded
    $display("kills: kill late in the recurrence");
    for (int k = 14; k <= 19; k++) kill_then_next(pick(2, 0), 16'd0, k, pick(2, 0));
    for (int k = 6; k <= 9; k++) kill_then_next(pick(0, 0), 16'd0, k, pick(0, 0));

    // Kill with a held result
    $display("kills: kill with a held result");
    ready_policy = 3;
    res_ready = 0;
    offer(pick(2, 0));
    withdraw();
    wait_result();
    repeat (3) @(negedge clk);
    pulse_kill();
    res_ready = 1;
    offer(pick(2, 0));
    withdraw();
    drain();

    // Kill with a held result and a second operation in flight
    $display("kills: kill with a held result and one behind it");
    res_ready = 0;
    offer(pick(0, 0));
    offer(pick(1, 0));
    withdraw();
    wait_result();
    @(negedge clk);
    pulse_kill();
    res_ready = 1;
    offer(pick(1, 0));
    withdraw();
    drain();

    // A result on offer after the kill's edge, held or loaded at that edge, with res_ready high or low next
    $display("kills: result on offer after the kill, res_ready high or low at the next edge");
    for (int fmt = 0; fmt < 3; fmt++) begin
      for (int v = 0; v < 6; v++) kill_on_offer(fmt, v >= 4 ? 1 : 0, v < 2, v % 2);
    end
    ready_policy = 3;

    // Kill at a result transfer edge, with an operation behind it
    $display("kills: kill at a transfer edge");
    res_ready = 0;
    offer(pick(2, 0));
    offer(pick(2, 0));
    withdraw();
    wait_result();
    repeat (2) @(negedge clk);
    res_ready = 1;
    pulse_kill();
    offer(pick(0, 0));
    withdraw();
    drain();

    // Kill at the edge at which a result first appears, res_ready high
    $display("kills: kill as a result first appears");
    res_ready = 1;
    offer(pick(1, 0));
    offer(pick(1, 0));
    withdraw();
    wait_result();
    pulse_kill();
    offer(pick(1, 0));
    withdraw();
    drain();

    // Kill with an acceptance and a transfer at the same edge
    $display("kills: kill with an acceptance and a transfer at one edge");
    res_ready = 0;
    offer(pick(0, 0));
    withdraw();
    wait_result();
    wait_ready();
    res_ready = 1;
    iss_kill = 1;
    present(pick(0, 0));
    @(negedge clk);
    iss_kill = 0;
    if (!drive_taken) fail("operation offered with a kill and a transfer was not accepted");
    withdraw();
    offer(pick(0, 0));
    withdraw();
    drain();

    // Back-to-back kills and a kill during the hold-off
    $display("kills: back-to-back kills");
    offer(pick(2, 0));
    withdraw();
    pulse_kill();
    pulse_kill();
    offer(pick(2, 0));
    withdraw();
    drain();
    offer(pick(0, 0));
    withdraw();
    pulse_kill();
    repeat (4) @(negedge clk);
    pulse_kill();
    offer(pick(0, 0));
    withdraw();
    drain();
    iss_kill = 1;
    repeat (3) @(negedge clk);
    iss_kill = 0;
    offer(pick(1, 0));
    withdraw();
    drain();

    // Random kills under a stream with random res_ready
    $display("kills: random kills under traffic");
    ready_policy = 1;
    ready_percent = 60;
    streaming = 1;
    fork
      begin
        for (int i = 0; i < 60; i++) offer($urandom % line_count);
        withdraw();
        streaming = 0;
      end
      begin
        while (streaming) begin
          @(negedge clk);
          if (($urandom % 100) < 4) iss_kill = 1;
          @(negedge clk);
          iss_kill = 0;
        end
      end
    join
    drain();
    ready_policy = 0;
    repeat (4) @(negedge clk);
    check_counters();
  endtask

  // Core reset in a given phase of a register access, then accesses that must return their own data
  task automatic reset_in_access(input bit write, input real delay);
    logic [31:0] value;
    bit done;
    logic [7:0] addr;
    logic [31:0] data;
    addr = write ? ADDR_MODE : (($urandom % 2) ? ADDR_CONFIG : 8'h05);
    data = write ? 32'd1 + ($urandom % 3) : 32'd0;
    fork
      reg_access(write, addr, data, value, done);
      begin
        @(posedge reg_req);
        #(delay);
        rst_n = 0;
        repeat (2 + $urandom % 4) @(posedge clk);
        #(period_ns * 0.43);
        rst_n = 1;
      end
    join
    if (!done) fail("access cut short by a core reset");
    wait (rst_n === 1'b1);
    reg_read(ADDR_CONFIG, value);
    reg_write_word(ADDR_MODE, 32'd2);
    reg_read(ADDR_MODE, value);
    reg_read(8'h05, value);
    reg_write_word(ADDR_COUNTER + RESULT_STALLS, 32'h55);
    reg_read(ADDR_COUNTER + RESULT_STALLS, value);
    reg_write_word(ADDR_MODE, 32'd0);
    reg_read(ADDR_MODE, value);
  endtask

  // Register reset while a request is pending, then a request at the first edge after the release
  task automatic reg_reset_in_access(input bit write, input logic [7:0] addr, input int phase);
    logic [31:0] value;
    bit done;
    fork
      reg_access(write, addr, write ? 32'd3 : 32'd0, value, done);
      begin
        if (phase == 0) begin
          @(posedge reg_req);
          #(reg_period_ns * 1.3);
        end else begin
          @(posedge reg_ack);
          #(reg_period_ns * 0.12);
        end
        reg_rst_n = 0;
        reg_req = 0;
      end
    join
    if (done) fail("access completed across a register reset");
    repeat (4) @(posedge reg_clk);
    #(reg_period_ns * 0.07);
    reg_rst_n = 1;
    reg_read(ADDR_CONFIG, value);
    reg_read(ADDR_MODE, value);
    if (write && addr >= ADDR_COUNTER) reg_write_word(addr, 32'd0);
  endtask

  // Register reset at a swept time after a request, then an issue and a request at the first edge after the release
  task automatic reg_reset_sweep(input real delay);
    logic [31:0] value;
    bit done;
    fork
      reg_access(0, ADDR_CONFIG, 32'd0, value, done);
      begin
        @(posedge reg_req);
        #(delay);
        reg_rst_n = 0;
        reg_req = 0;
      end
    join
    repeat (4 + $urandom % 2) @(posedge reg_clk);
    #(reg_period_ns * 0.09);
    reg_rst_n = 1;
    fork
      reg_read(ADDR_CONFIG, value);
      begin
        present(pick(1, 0));
        wait_taken();
        withdraw();
      end
    join
    drain();
  endtask

  // Pick a divide of a format with no fast slot
  function automatic int pick_divide(input int fmt);
    int line;
    line = pick(fmt, 0);
    for (int n = 0; n < 200 && lines[line][4184]; n++) line = pick(fmt, 0);
    if (lines[line][4184]) fail($sformatf("no %s divide found", format_name(fmt)));
    return line;
  endfunction

  // Wait for each outstanding result in turn; one that does not come within the limit fails
  task automatic collect_results(input int limit, input string what);
    int delivered;
    int waited;
    while (pending.size() > 0) begin
      delivered = delivered_total;
      waited = 0;
      while (delivered_total == delivered && pending.size() > 0) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: no result for tag %0d within %0d cycles", what, pending[0].tag, limit));
          return;
        end
      end
    end
  endtask

  // Pulse iss_kill at one edge around a core reset that holds rst_n low for one to three edges, then issue from
  // the first acceptance after the release. Edge 0 is the first edge after rst_n falls, and edge low_edges the
  // first after it rises. The reset flushes a kill before the fifth edge after the release, so iss_ready rises at
  // the sixth and the first operation is accepted at the seventh. The fifth edge is the logic's first normal edge,
  // so a kill there holds iss_ready low until the ninth edge after it and the acceptance moves to the tenth.
  // Every operation returns its own result.
  task automatic kill_around_reset(input int kill_edge, input int low_edges, output bit passed);
    string what;
    string ready_when;
    string accept_when;
    int first_errors;
    int zero_edge;
    int logic_edge;
    int accept_edge;
    int limit;
    int line;
    real fall;
    real rise;
    what = $sformatf("kill at edge %0d, rst_n low for %0d edges", kill_edge, low_edges);
    if (low_edges == 1) what = $sformatf("kill at edge %0d, rst_n low for one edge", kill_edge);
    $display("resets: %s", what);
    first_errors = errors;
    ready_policy = 0;
    limit = 2 * expected_latency(2, 0) + 20;
    logic_edge = low_edges + RELEASE_LOGIC - 1;
    if (kill_edge >= logic_edge) begin
      accept_edge = kill_edge + 10;
      ready_when = "the ninth edge after the kill";
      accept_when = "the tenth edge after the kill";
    end else begin
      accept_edge = low_edges + RELEASE_READY;
      ready_when = "the sixth edge after the release";
      accept_when = "the seventh edge after the release";
    end
    fall = period_ns * (0.05 + 0.1 * ($urandom % 4));
    rise = period_ns * (0.05 + 0.1 * ($urandom % 4));
    line = pick_divide(2);
    repeat (12) @(negedge clk);
    zero_edge = edge_count + 2;

    // Drive the kill, the reset and the first operation, one falling edge before each edge from -1
    for (int e = -1; e < accept_edge; e++) begin
      iss_kill = e == kill_edge;
      if (e >= 1 && iss_ready !== 1'b0)
        fail($sformatf("%s: iss_ready high at edge %0d, before %s (edge %0d)", what, e, accept_when, accept_edge));
      if (e == low_edges + 1) present(line);
      if (e == 0) begin
        #(fall);
        rst_n = 0;
      end
      if (e == low_edges) begin
        #(rise);
        rst_n = 1;
      end
      @(negedge clk);
    end
    iss_kill = 0;

    // Expect iss_ready from the edge before the acceptance
    if (iss_ready !== 1'b1) fail($sformatf("%s: iss_ready low after %s", what, ready_when));
    @(negedge clk);
    if (!drive_taken) begin
      fail($sformatf("%s: first operation not accepted at %s", what, accept_when));
      wait_taken();
    end else if (drive_taken_edge != zero_edge + accept_edge) begin
      fail($sformatf("%s: first operation accepted at edge %0d, expected %0d", what, drive_taken_edge - zero_edge,
                     accept_edge));
    end

    // Issue three more binary64 divides, then a binary16 and a binary32 operation
    for (int i = 0; i < 5 && errors == first_errors; i++) offer(i < 3 ? pick_divide(2) : pick(i - 3, 0));
    withdraw();
    if (errors == first_errors) collect_results(limit, what);
    passed = errors == first_errors;
    if (passed) return;

    // Flush what is left with a core reset, so that the next case starts idle
    $display("resets: %s failed, flushed with a core reset", what);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    repeat (10) @(negedge clk);
  endtask

  // Kill at each edge from the one before the core reset's assertion to the fifth after its release, under
  // resets of one, two and three edges, 24 cases
  task automatic run_reset_kills();
    int cases;
    int failed;
    bit passed;
    cases = 0;
    failed = 0;
    ready_policy = 0;
    @(negedge clk);
    drain();
    for (int low_edges = 1; low_edges <= 3; low_edges++) begin
      for (int kill_edge = -1; kill_edge <= low_edges + RELEASE_LOGIC - 1; kill_edge++) begin
        kill_around_reset(kill_edge, low_edges, passed);
        cases++;
        if (!passed) failed++;
      end
    end
    $display("resets: kill around a short core reset, %0d of %0d cases passed", cases - failed, cases);
  endtask

  // Each reset alone, in mid-traffic
  task automatic run_resets();
    int first;
    int count;
    int release_edge;
    logic [31:0] value;
    bit streaming;
    first = file_first["rand_b32"];
    count = file_count["rand_b32"];
    ready_policy = 3;
    res_ready = 1;
    @(negedge clk);

    // Core reset between edges with an acceptance and a result transfer pending
    $display("resets: core reset with an issue and a transfer pending");
    reg_write_word(ADDR_MODE, 32'd1);
    @(negedge clk);
    res_ready = 0;
    offer(pick(2, 0));
    withdraw();
    wait_result();
    wait_ready();
    present(pick(0, 0));
    res_ready = 1;
    #(period_ns * 0.2);
    rst_n = 0;
    fork
      reg_read(ADDR_MODE, value);
      begin
        repeat (5) @(posedge clk);
        #(period_ns * 0.45);
        rst_n = 1;
      end
    join
    wait_taken();
    withdraw();
    drain();
    reg_read(ADDR_MODE, value);
    check_counters();

    // Core reset with a result held at the port and one behind it; accesses in the first cycle after
    $display("resets: core reset with a held result");
    @(negedge clk);
    res_ready = 0;
    offer(pick(1, 0));
    offer(pick(1, 0));
    withdraw();
    wait_result();
    repeat (3) @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.55);
    rst_n = 1;
    present(pick(0, 0));
    res_ready = 1;
    fork
      reg_read(ADDR_COUNTER + OPS, value);
      wait_taken();
    join
    withdraw();
    drain();
    check_counters();

    // Register reset alone under traffic
    $display("resets: register reset alone under traffic");
    ready_policy = 1;
    ready_percent = 70;
    streaming = 1;
    fork
      begin
        @(negedge clk);
        for (int i = 0; i < 40; i++) offer(first + i % count);
        withdraw();
        drain();
        streaming = 0;
      end
      begin
        reg_reset_in_access(0, ADDR_CONFIG, 0);
        reg_reset_in_access(0, ADDR_MODE, 1);
        reg_reset_in_access(1, ADDR_MODE, 0);
        reg_reset_in_access(1, ADDR_MODE, 1);
        reg_reset_in_access(1, ADDR_COUNTER + KILLS, 0);
        reg_reset_in_access(0, ADDR_COUNTER + OPS, 1);
        check_counters();
        reg_write_word(ADDR_MODE, 32'd1);
      end
    join
    check_counters();
    reg_write_word(ADDR_MODE, 32'd0);

    // Register reset swept across a request, so that one lands just before the acknowledge
    $display("resets: register reset swept across a request");
    for (int i = 0; i < 14; i++) reg_reset_sweep(0.3 + i * 1.29);

    // Core reset in every phase of a read and of a write
    $display("resets: core reset in each phase of a register read and write");
    ready_policy = 0;
    for (int i = 0; i < 22; i++) begin
      reset_in_access(0, 0.2 + i * 1.37);
      reset_in_access(1, 0.5 + i * 1.37);
    end

    // Both resets together under traffic, released in either order
    $display("resets: both resets under traffic");
    for (int order = 0; order < 2; order++) begin
      @(negedge clk);
      offer(pick(0, 0));
      offer(pick(0, 0));
      #(period_ns * 0.25);
      rst_n = 0;
      reg_rst_n = 0;
      withdraw();
      repeat (14) @(posedge clk);
      #(period_ns * 0.3);
      if (order == 0) rst_n = 1;
      else reg_rst_n = 1;
      repeat (5) @(posedge clk);
      #(period_ns * 0.6);
      if (order == 0) reg_rst_n = 1;
      else rst_n = 1;
      present(pick(2, 0));
      fork
        reg_read(ADDR_MODE, value);
        wait_taken();
      join
      withdraw();
      drain();
      check_counters();
    end

    // Test mode passes the reset pins straight through, past the synchronizers and their two extra flops
    $display("resets: core reset in test mode");
    @(negedge clk);
    test_mode = 1;
    #(period_ns * 0.2);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    release_edge = edge_count;
    @(negedge clk);
    while (iss_ready !== 1'b1 && edge_count < release_edge + RELEASE_READY) @(negedge clk);
    $display("resets: in test mode iss_ready rose at edge %0d after the release", edge_count - release_edge);
    if (edge_count - release_edge > RELEASE_READY - 4)
      fail($sformatf("in test mode iss_ready rose at edge %0d after the release, later than edge %0d",
                     edge_count - release_edge, RELEASE_READY - 4));

    // Both resets are released through the test-mode path, so the register port serves requests
    reg_read(ADDR_CONFIG, value);
    reg_write_word(ADDR_MODE, 32'd1);
    reg_read(ADDR_MODE, value);
    repeat (8) @(negedge clk);
    test_mode = 0;
    @(negedge clk);
    offer(pick(1, 0));
    withdraw();
    drain();
    check_counters();

    // Kills around a short core reset
    run_reset_kills();
    check_counters();
  endtask

  // Registers and counters
  task automatic run_registers();
    logic [31:0] value;
    logic [7:0] undefined [8];
    bit streaming;
    undefined = '{8'h02, 8'h0F, 8'h15, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    ready_policy = 0;
    @(negedge clk);

    // Reset values and undefined addresses
    $display("regs: reset values");
    reg_read(ADDR_MODE, value);
    reg_read(ADDR_CONFIG, value);
    check_counters();
    foreach (undefined[i]) reg_read(undefined[i], value);

    // MODE bits, the read-only CONFIG and writes that must be ignored
    $display("regs: MODE, CONFIG and undefined writes");
    reg_write_word(ADDR_MODE, 32'hFFFF_FFFF);
    reg_read(ADDR_MODE, value);
    reg_write_word(ADDR_MODE, 32'h2);
    reg_read(ADDR_MODE, value);
    reg_write_word(ADDR_MODE, 32'h1);
    reg_read(ADDR_MODE, value);
    reg_write_word(ADDR_CONFIG, 32'h0);
    reg_read(ADDR_CONFIG, value);
    foreach (undefined[i]) begin
      reg_write_word(undefined[i], 32'hFFFF_FFFF);
      reg_read(undefined[i], value);
    end
    reg_read(ADDR_MODE, value);
    check_counters();
    reg_write_word(ADDR_MODE, 32'h0);

    // Counters under traffic with kills, specials and stalls, read while they move
    $display("regs: counters under traffic");
    ready_policy = 1;
    ready_percent = 50;
    streaming = 1;
    fork
      begin
        for (int i = 0; i < 80; i++) begin
          offer($urandom % line_count);
          if (i % 17 == 16) begin
            withdraw();
            pulse_kill();
          end
        end
        withdraw();
        drain();
        streaming = 0;
      end
      begin
        while (streaming) begin
          check_counters();
          reg_read(ADDR_MODE, value);
        end
      end
    join
    ready_policy = 0;
    repeat (4) @(negedge clk);
    check_counters();

    // Writes load each counter
    $display("regs: counter writes");
    for (int c = 0; c < 5; c++) reg_write_word(ADDR_COUNTER + c, 32'h1234_5670 + c);
    check_counters();

    // Counters stop at their limit
    $display("regs: counters saturate");
    for (int c = 0; c < 5; c++) reg_write_word(ADDR_COUNTER + c, 32'hFFFF_FFFE);
    check_counters();
    @(negedge clk);
    ready_policy = 3;
    res_ready = 0;
    offer(pick(-1, 3));
    offer(pick(-1, 4));
    present(pick(0, 0));
    repeat (6) @(negedge clk);
    res_ready = 1;
    wait_taken();
    withdraw();
    drain();
    pulse_kill();
    pulse_kill();
    pulse_kill();
    offer(pick(0, 0));
    withdraw();
    drain();
    check_counters();
    for (int c = 0; c < 5; c++) begin
      if (saturate(count_low[c]) != 64'hFFFF_FFFF) fail($sformatf("counter %0d was not pushed to its limit", c));
    end

    // Reads at the edge of an increment, and a write that meets an event
    $display("regs: reads and writes while counters move");
    for (int c = 0; c < 5; c++) reg_write_word(ADDR_COUNTER + c, 32'd0);
    res_ready = 0;
    fork
      begin
        @(negedge clk);
        offer(pick(2, 0));
        offer(pick(2, 0));
        present(pick(2, 0));
        wait_taken(3000);
        withdraw();
      end
      begin
        repeat (8) @(negedge reg_clk);
        for (int i = 0; i < 4; i++) begin
          reg_read(ADDR_COUNTER + RESULT_STALLS, value);
          reg_read(ADDR_COUNTER + ISSUE_STALLS, value);
        end
        reg_write_word(ADDR_COUNTER + RESULT_STALLS, 32'd5);
        reg_write_word(ADDR_COUNTER + ISSUE_STALLS, 32'd7);
        reg_read(ADDR_COUNTER + RESULT_STALLS, value);
        reg_read(ADDR_COUNTER + ISSUE_STALLS, value);
        res_ready = 1;
      end
    join
    drain();
    ready_policy = 0;
    repeat (4) @(negedge clk);
    check_counters();
  endtask

  // Default-NaN select written during a binary16 stream of NaN operands
  task automatic run_mode();
    int first;
    int count;
    int differ;
    bit streaming;
    first = file_first["nan_stream"];
    count = file_count["nan_stream"];
    differ = 0;
    for (int i = first; i < first + count; i++) begin
      if (lines[i][2063:1032] !== lines[i][1031:0]) differ++;
    end
    if (differ == 0) fail("nan_stream has no operation whose result depends on the default-NaN select");
    @(negedge clk);
    for (int pass = 0; pass < 6; pass++) begin
      $display("mode: pass %0d, res_ready %s", pass, pass % 2 == 0 ? "high" : "random");
      ready_policy = pass % 2 == 0 ? 0 : 1;
      ready_percent = 60;
      streaming = 1;
      fork
        begin
          issue_lines(first, count);
          drain();
          streaming = 0;
        end
        begin
          logic [31:0] value;
          logic [31:0] mode;
          mode = 32'd0;
          while (streaming) begin
            mode = {30'd0, $urandom % 2 == 0, ~mode[0]};
            reg_write_word(ADDR_MODE, mode);
            repeat ($urandom % 3) @(negedge reg_clk);
            if ($urandom % 4 == 0) reg_read(ADDR_MODE, value);
          end
        end
      join
    end
    $display("mode: %0d results under default-NaN 0, %0d under 1, %0d accepted during a write", matched_mode[0],
             matched_mode[1], window_ops);
    if (matched_mode[0] == 0 || matched_mode[1] == 0) fail("both default-NaN selects were not seen");
    if (window_ops == 0) fail("no operation was accepted while a MODE write was in flight");
    reg_write_word(ADDR_MODE, 32'd0);
  endtask

  always @(posedge clk) begin : window_count
    if (iss_valid && iss_ready && mode_window) window_ops++;
  end
