// vdiv_array testbench
`timescale 1ns/1ps

module vdiv_array_tb;

  localparam int TILES = 16;

  `include "vdiv_bench.svh"

  vdiv_array dut (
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

  initial begin : main
    string names[$];
    setup();
    run_files(test_name, names);
    foreach (names[i]) load_cases(names[i]);
    build_reserved();
    build_flag_lines();
    classify_lines();
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "specials": begin
        run_specials();
        run_positions();
      end
      "positions": run_positions();
      "rand64": run_random("rand_b64", 0);
      "rand32": run_random("rand_b32", 0);
      "rand16": run_random("rand_b16", 1);
      "mixed": run_mixed();
      "kills": run_kills();
      "resets": run_resets();
      "regs": run_registers();
      "mode": run_mode();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
