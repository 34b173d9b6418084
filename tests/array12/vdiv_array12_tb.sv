// vdiv_array twelve-tile testbench
`timescale 1ns/1ps

module vdiv_array12_tb;

  localparam int TILES = 12;

  `include "vdiv_bench.svh"

  vdiv_array #(
    .NUM_TILES(TILES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_op(iss_op),
    .iss_fmt(iss_fmt),
    .iss_rm(iss_rm),
    .iss_tag(iss_tag),
    .iss_kill(iss_kill),
    .iss_a(iss_a),
    .iss_b(iss_b),
    .iss_mask(iss_mask),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_tag(res_tag),
    .res_flags(res_flags),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "vdiv_bench_runs.svh"

  // Steady streams of each format with res_ready high: every interval and latency
  task automatic run_stream12();
    int first;
    int count;
    int previous_edge;
    int interval_low [3];
    int interval_high [3];
    logic [31:0] value;
    string names [3];
    names = '{"rand_b16", "rand_b32", "rand_b64"};
    reg_read(ADDR_CONFIG, value);
    ready_policy = 0;
    latency_record = 1;
    for (int f = 2; f >= 0; f--) begin
      first = file_first[names[f]];
      count = 40;
      interval_low[f] = 1 << 30;
      interval_high[f] = -1;
      @(negedge clk);
      for (int i = first; i < first + count; i++) begin
        offer(i);
        if (i > first) begin
          if (drive_taken_edge - previous_edge < interval_low[f]) interval_low[f] = drive_taken_edge - previous_edge;
          if (drive_taken_edge - previous_edge > interval_high[f]) interval_high[f] = drive_taken_edge - previous_edge;
        end
        previous_edge = drive_taken_edge;
      end
      withdraw();
      drain();
    end
    latency_record = 0;
    for (int f = 2; f >= 0; f--) begin
      $display("FIGURE issue_interval_%s %0d", format_name(f), interval_high[f]);
      $display("FIGURE latency_%s %0d", format_name(f), latency_max[f]);
      if (interval_low[f] != 2 * (iterations(f) + 2) || interval_high[f] != 2 * (iterations(f) + 2))
        fail($sformatf("%s intervals %0d to %0d, expected %0d", format_name(f), interval_low[f], interval_high[f],
                       2 * (iterations(f) + 2)));
      if (latency_max[f] != 2 * iterations(f) + 7)
        fail($sformatf("%s latency %0d, expected %0d", format_name(f), latency_max[f], 2 * iterations(f) + 7));
    end
  endtask

  // A held result across a second pass: res_ready low for 100 cycles
  task automatic run_hold12();
    for (int round = 0; round < 6; round++) begin
      int fmt;
      fmt = round % 3;
      $display("hold: %s, res_ready low for 100 cycles with a second pass waiting", format_name(fmt));
      ready_policy = 3;
      res_ready = 0;
      @(negedge clk);
      offer(pick(fmt, round < 3 ? 0 : 2));
      offer(pick(round < 3 ? fmt : (fmt + 1) % 3, 0));
      withdraw();
      wait_result();
      repeat (100) @(negedge clk);
      res_ready = 1;
      drain();
    end

    // Several in a row with res_ready random, and kills while a second pass is in flight
    $display("hold: random res_ready");
    ready_policy = 1;
    ready_percent = 30;
    @(negedge clk);
    for (int i = 0; i < 60; i++) offer(pick(i % 3, i % 5 == 4 ? 2 : 0));
    withdraw();
    drain(6000);
    ready_policy = 0;
    $display("hold: kills during the second pass");
    for (int k = 14; k < 40; k += 5) kill_then_next(pick(2, 0), 16'd0, k, pick(2, 0));
    for (int k = 8; k < 20; k += 3) kill_then_next(pick(0, 0), 16'd0, k, pick(1, 0));
  endtask

  // Bit for bit over every file with res_ready random
  task automatic run_vectors12();
    string names [5];
    names = '{"specials", "mixed", "rand_b64", "rand_b32", "rand_b16"};
    ready_policy = 1;
    ready_percent = 70;
    @(negedge clk);
    foreach (names[n]) begin
      $display("vectors: %s", names[n]);
      issue_lines_gaps(file_first[names[n]], file_count[names[n]], 10);
      drain(6000);
    end
  endtask

  // Build operations whose slots 0 to 11 are masked off or special, so that the first pass completes at edge 4,
  // and whose slots 12 to 15 hold exact normal elements (x / 1, square roots of even powers of two)
  int pass_first = 0;
  int pass_count = 0;

  task automatic build_pass_lines();
    logic [LINE_BITS-1:0] l;
    logic [1023:0] a;
    logic [1023:0] b;
    logic [1023:0] result;
    logic [63:0] mask;
    logic [4:0] flags;
    logic [63:0] x;
    logic [63:0] y;
    logic [63:0] r;
    logic [4:0] f;
    logic [63:0] one;
    logic [63:0] infinity;
    logic [63:0] nan;
    logic [63:0] sign;
    logic [63:0] field;
    logic op;
    int w;
    int fraction_bits;
    int bias;
    int per;
    int slot;
    int power;
    int kind;
    pass_first = line_count;
    for (int fmt = 0; fmt < 3; fmt++) begin
      w = width_of(fmt);
      fraction_bits = w == 16 ? 10 : w == 32 ? 23 : 52;
      bias = w == 16 ? 15 : w == 32 ? 127 : 1023;
      per = 64 / w;
      one = 64'(bias) << fraction_bits;
      infinity = ((64'd1 << (w - 1 - fraction_bits)) - 64'd1) << fraction_bits;
      nan = infinity | (64'd1 << (fraction_bits - 1));
      sign = 64'd1 << (w - 1);
      field = infinity | (infinity - 64'd1) | sign;
      for (int variant = 0; variant < 8; variant++) begin
        op = variant % 2;
        a = '0;
        b = '0;
        result = '0;
        mask = '0;
        flags = 5'd0;
        for (int i = 0; i < 1024 / w; i++) begin
          slot = i / per;
          x = {$urandom, $urandom} & field;
          y = {$urandom, $urandom} & field;
          r = '0;
          f = 5'd0;

          // Variants 0 and 1 mask slots 0 to 11 off, 2 and 3 make them special, 4 to 7 mix both
          if (slot < 12 && (variant < 2 || (variant >= 4 && ($urandom % 3) == 0))) begin
            mask[i] = 1'b0;
          end else if (slot < 12 || (variant >= 6 && slot == 12)) begin
            mask[i] = 1'b1;
            kind = $urandom % 4;
            if (op) begin
              case (kind)
                0: begin x = x & sign; r = x; end
                1: begin x = infinity; r = x; end
                2: begin x = (one | (x & (infinity - 64'd1) & ~infinity)) | sign; r = nan; f = 5'b10000; end
                default: begin x = infinity | sign; r = nan; f = 5'b10000; end
              endcase
            end else begin
              case (kind)
                0: begin x = x & sign; y = one | (y & sign); r = (x ^ y) & sign; end
                1: begin x = infinity | (x & sign); y = one | (y & sign); r = infinity | ((x ^ y) & sign); end
                2: begin x = one | (x & sign); y = y & sign; r = infinity | ((x ^ y) & sign); f = 5'b01000; end
                default: begin x = x & sign; y = y & sign; r = nan; f = 5'b10000; end
              endcase
            end
          end else begin
            mask[i] = 1'b1;
            if (op) begin
              power = $urandom % (bias - 1) - (bias - 1) / 2;
              x = 64'(bias + 2 * power) << fraction_bits;
              r = 64'(bias + power) << fraction_bits;
            end else begin
              if ((x & ~sign) == 64'd0 || (x & infinity) == infinity) x = one | (x & sign);
              y = one;
              r = x;
            end
          end
          a = a | ({960'd0, x} << (w * i));
          b = b | ({960'd0, y} << (w * i));
          result = result | ({960'd0, r} << (w * i));
          flags = flags | f;
        end
        l[4191:4176] = {4'h1, 3'd0, op, 2'd0, 2'(fmt), 1'b0, 3'($urandom % 5)};
        l[4175:4112] = mask;
        l[4111:2064] = {a, b};
        l[2063:1032] = {result, 3'd0, flags};
        l[1031:0] = {result, 3'd0, flags};
        lines[line_count] = l;
        line_count++;
      end
    end
    pass_count = line_count - pass_first;
  endtask

  // Wait at falling edges for the next offered result; a time-out means that the array hangs
  task automatic wait_offer(input int limit, input string what, output int waited);
    waited = 0;
    while (res_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("hang: %s, no result within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // A held result transfers while the next operation's first pass waits in the tiles
  task automatic held_then_release(input int fmt, input int second, input int delay, input bit pulse);
    int accepted;
    int waited;
    int release_edge;
    string what;
    ready_policy = 3;
    res_ready = 0;
    @(negedge clk);
    offer(pick(fmt, 0));
    offer(second);
    accepted = drive_taken_edge;
    withdraw();
    wait_offer(200, "first result", waited);

    // Release at the given edge after the first pass's out_valid (edge N+4 of the second operation)
    while (edge_count < accepted + iterations(fmt) + 4 + delay - 1) @(negedge clk);
    if (res_valid !== 1'b1) fail("first result not held when res_ready rises");
    res_ready = 1;
    @(negedge clk);
    release_edge = edge_count;
    if (pulse) res_ready = 0;
    what = $sformatf("%s, res_ready %s at edge N+4%s%0d of the held operation's successor", format_name(fmt),
                     pulse ? "pulsed" : "raised", delay < 0 ? "" : "+", delay);
    wait_offer(4 * iterations(fmt) + 40, what, waited);
    $display("pass: %s: result offered %0d cycles after the transfer", what, edge_count - release_edge);
    repeat (pulse ? 7 : 0) @(negedge clk);
    res_ready = 1;
    drain(400);
  endtask

  // Second pass behind a held result, and behind a first pass that completes at edge 4
  task automatic run_pass12();
    int delays [8];
    delays = '{-3, -1, 0, 1, 2, 5, 11, 30};
    @(negedge clk);

    // Held result, second pass waiting, res_ready raised or pulsed around the first pass's arrival
    $display("pass: held result with the next first pass waiting in the tiles");
    for (int fmt = 2; fmt >= 0; fmt--) begin
      foreach (delays[d]) begin
        held_then_release(fmt, pick(fmt, 0), delays[d], 0);
        held_then_release(fmt, pick(fmt, 0), delays[d], 1);
      end
      held_then_release(fmt, pass_first + 8 * fmt + $urandom % 8, 3, 0);
      held_then_release(fmt, pass_first + 8 * fmt + $urandom % 8, 3, 1);
    end

    // First twelve slots special or masked off, with no stall: the first pass loads at edge 4
    $display("pass: first pass all special or masked off, res_ready high");
    ready_policy = 0;
    @(negedge clk);
    for (int i = 0; i < pass_count; i++) begin
      int waited;
      offer(pass_first + i);
      withdraw();
      wait_offer(4 * iterations(lines[pass_first + i][4181:4180]) + 40,
                 $sformatf("line %0d of the early first passes", i), waited);
      drain(400);
    end
    $display("pass: the same back to back, then behind recurrence operations");
    issue_lines(pass_first, pass_count);
    drain(2000);
    for (int i = 0; i < pass_count; i++) begin
      offer(pick(i % 3, 0));
      offer(pass_first + i);
    end
    withdraw();
    drain(4000);

    // The same with res_ready random
    $display("pass: early first passes with res_ready random");
    ready_policy = 1;
    ready_percent = 40;
    for (int i = 0; i < 2 * pass_count; i++) offer((i % 2) ? pass_first + $urandom % pass_count : pick(i % 3, 2));
    withdraw();
    drain(6000);
    ready_policy = 0;
  endtask

  initial begin : main
    string names[$];
    setup();
    case (test_name)
      "stream": names = {"rand_b64", "rand_b32", "rand_b16"};
      "hold": names = {"rand_b64", "rand_b32", "rand_b16", "mixed"};
      "vectors": names = {"specials", "mixed", "rand_b64", "rand_b32", "rand_b16"};
      "pass": names = {"rand_b64", "rand_b32", "rand_b16"};
      "resets": names = {"rand_b64", "rand_b32", "rand_b16"};
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    foreach (names[i]) load_cases(names[i]);
    build_reserved();
    if (test_name == "pass") build_pass_lines();
    classify_lines();
    power_on_reset();
    case (test_name)
      "stream": run_stream12();
      "hold": run_hold12();
      "vectors": run_vectors12();
      "pass": run_pass12();
      "resets": run_reset_kills();
      default: ;
    endcase
    finish_run();
  end

endmodule
