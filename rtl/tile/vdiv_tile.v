// Divide and square-root tile

module vdiv_tile (
    input  wire        clk,
    input  wire        in_rst,
    input  wire        in_valid,
    input  wire        in_op,
    input  wire [1:0]  in_fmt,
    input  wire [2:0]  in_rm,
    input  wire        in_dnan,
    input  wire [3:0]  in_mask,
    input  wire [63:0] in_a,
    input  wire [63:0] in_b,
    output wire        out_valid,
    output wire [63:0] out_data,
    output wire [4:0]  out_flags,
    output wire [3:0]  out_retired,
    input  wire        mode_in,
    output wire        mode_out,
    input  wire        kill_in,
    output wire        kill_out,
    input  wire        scan_en_in,
    output wire        scan_en_out,
    input  wire        test_mode_in,
    output wire        test_mode_out,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // Pass the test controls through; the flow stitches the scan chains
    assign scan_en_out = scan_en_in;
    assign test_mode_out = test_mode_in;
    assign scan_out = 4'd0;

    wire [3:0] unused_scan;

    assign unused_scan = scan_in;

    // Register the chain and reset pins, clocking them only when a pin changes. The reset clears the
    // kill, so that a kill taken before a reset does not reach the tiles above after it.
    reg  rst_q;
    reg  kill_q;
    reg  mode_q;
    wire kill_next;
    wire pin_change;
    wire pin_clk;

    assign kill_next = kill_in & ~in_rst;
    assign pin_change = (in_rst ^ rst_q) | (kill_next ^ kill_q) | (mode_in ^ mode_q);

    vdiv_clock_gate u_gate_pin (
        .clk         (clk),
        .enable      (pin_change),
        .test_enable (scan_en_in),
        .gated_clk   (pin_clk)
    );

    always @(posedge pin_clk) begin
        rst_q <= in_rst;
        kill_q <= kill_next;
        mode_q <= mode_in;
    end

    assign kill_out = kill_q;
    assign mode_out = mode_q;

    // Input register
    reg        op_q;
    reg [1:0]  fmt_q;
    reg [2:0]  rm_q;
    reg        dnan_q;
    reg [3:0]  mask_q;
    reg [63:0] a_q;
    reg [63:0] b_q;
    wire       input_clk;

    vdiv_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (in_valid | rst_q | mode_q),
        .test_enable (scan_en_in),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        if (in_valid) begin
            op_q <= in_op;
            fmt_q <= in_fmt;
            rm_q <= in_rm;
            dnan_q <= in_dnan;
            mask_q <= in_mask;
            a_q <= in_a;
            b_q <= in_b;
        end
    end

    // Sequencer
    wire        unpack_load;
    wire        start;
    wire        iterate;
    wire [13:0] cycle;
    wire        out_load;
    wire        all_special;
    wire        sqrt_op;
    wire        lay16;
    wire        lay32;
    wire        lay64;

    vdiv_sequencer u_sequencer (
        .clk         (clk),
        .test_enable (scan_en_in),
        .rst         (rst_q),
        .mode_force  (mode_q),
        .kill        (kill_q),
        .in_valid    (in_valid),
        .in_reset    (in_rst),
        .lay16       (lay16),
        .lay32       (lay32),
        .all_special (all_special),
        .unpack_load (unpack_load),
        .start       (start),
        .iterate     (iterate),
        .cycle       (cycle),
        .out_load    (out_load),
        .out_valid   (out_valid)
    );

    // Unpack
    wire [2:0]  round_mode;
    wire [3:0]  active;
    wire [3:0]  special;
    wire [7:0]  special_flags;
    wire [63:0] special_data;
    wire [3:0]  result_sign;
    wire [63:0] a_significand;
    wire [63:0] b_significand;
    wire [51:0] a_exponent;
    wire [51:0] b_exponent;

    vdiv_unpack u_unpack (
        .clk           (clk),
        .test_enable   (scan_en_in),
        .rst           (rst_q),
        .mode_force    (mode_q),
        .load          (unpack_load),
        .op            (op_q),
        .fmt           (fmt_q),
        .rm            (rm_q),
        .dnan          (dnan_q),
        .mask          (mask_q),
        .a             (a_q),
        .b             (b_q),
        .sqrt_op       (sqrt_op),
        .lay16         (lay16),
        .lay32         (lay32),
        .lay64         (lay64),
        .round_mode    (round_mode),
        .active        (active),
        .special       (special),
        .special_flags (special_flags),
        .special_data  (special_data),
        .result_sign   (result_sign),
        .a_significand (a_significand),
        .b_significand (b_significand),
        .a_exponent    (a_exponent),
        .b_exponent    (b_exponent)
    );

    // Setup
    wire [71:0] init_sum;
    wire [71:0] init_divisor;
    wire [19:0] init_index_a;
    wire [19:0] init_index_b;
    wire [27:0] init_round_bit;
    wire [23:0] init_round_shift;
    wire [43:0] init_base;
    wire [3:0]  init_tiny;
    wire [3:0]  init_overflow;

    vdiv_setup u_setup (
        .sqrt_op        (sqrt_op),
        .lay16          (lay16),
        .lay32          (lay32),
        .lay64          (lay64),
        .active         (active),
        .special        (special),
        .a_significand  (a_significand),
        .b_significand  (b_significand),
        .a_exponent     (a_exponent),
        .b_exponent     (b_exponent),
        .all_special    (all_special),
        .init_sum       (init_sum),
        .init_divisor   (init_divisor),
        .init_index_a   (init_index_a),
        .init_index_b   (init_index_b),
        .round_bit      (init_round_bit),
        .round_shift    (init_round_shift),
        .round_base     (init_base),
        .round_tiny     (init_tiny),
        .round_overflow (init_overflow)
    );

    // Recurrence
    wire [71:0] sum;
    wire [71:0] carry;
    wire [71:0] root;

    vdiv_recurrence u_recurrence (
        .clk          (clk),
        .test_enable  (scan_en_in),
        .rst          (rst_q),
        .mode_force   (mode_q),
        .load         (start),
        .iterate      (iterate),
        .fmt16        (lay16),
        .fmt32        (lay32),
        .fmt64        (lay64),
        .sqrt_op      (sqrt_op),
        .cycle        (cycle),
        .init_sum     (init_sum),
        .init_divisor (init_divisor),
        .init_index_a (init_index_a),
        .init_index_b (init_index_b),
        .sum          (sum),
        .carry        (carry),
        .root         (root)
    );

    // Rounding and output register
    vdiv_round u_round (
        .clk              (clk),
        .test_enable      (scan_en_in),
        .rst              (rst_q),
        .mode_force       (mode_q),
        .info_load        (start),
        .out_load         (out_load),
        .lay16            (lay16),
        .lay32            (lay32),
        .lay64            (lay64),
        .round_mode       (round_mode),
        .active           (active),
        .special          (special),
        .special_flags    (special_flags),
        .special_data     (special_data),
        .result_sign      (result_sign),
        .init_round_bit   (init_round_bit),
        .init_round_shift (init_round_shift),
        .init_base        (init_base),
        .init_tiny        (init_tiny),
        .init_overflow    (init_overflow),
        .sum              (sum),
        .carry            (carry),
        .root             (root),
        .out_data         (out_data),
        .out_flags        (out_flags),
        .out_retired      (out_retired)
    );

endmodule
