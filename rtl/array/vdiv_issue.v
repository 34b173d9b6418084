// Issue unit

module vdiv_issue #(
    parameter NUM_TILES = 16
) (
    input  wire                    clk,
    input  wire                    core_port_rst_n,
    input  wire                    core_rst_n,
    input  wire                    scan_en,

    input  wire                    iss_valid,
    output wire                    iss_ready,
    input  wire                    iss_op,
    input  wire [1:0]              iss_fmt,
    input  wire [2:0]              iss_rm,
    input  wire [7:0]              iss_tag,
    input  wire                    iss_kill,
    input  wire [1023:0]           iss_a,
    input  wire [1023:0]           iss_b,
    input  wire [63:0]             iss_mask,

    input  wire                    dnan_mode,
    input  wire                    result_transfer,
    input  wire                    result_open,
    input  wire                    result_load,
    output wire [7:0]              result_tag,
    output wire                    accept,
    output wire                    issue_stall,
    output wire                    discard,

    output wire [NUM_TILES-1:0]    tile_valid,
    output wire                    tile_op,
    output wire [1:0]              tile_fmt,
    output wire [2:0]              tile_rm,
    output wire                    tile_dnan,
    output wire [4*NUM_TILES-1:0]  tile_mask,
    output wire [64*NUM_TILES-1:0] tile_a,
    output wire [64*NUM_TILES-1:0] tile_b,
    output reg                     tile_rst,
    output reg                     kill_held
);

    // Slots of the second pass, zero in the full build
    localparam SECOND_SLOTS = 16 - NUM_TILES;

    // Hold-off lengths, in edges after the reset or kill with out_valid ignored. A tile acts on its
    // registered reset two edges after the top, so it can still report once after the top leaves reset.
    localparam [3:0] RESET_HOLDOFF = 4'd2;
    localparam [3:0] KILL_HOLDOFF = 4'd9;

    // Cycles of one pass through the recurrence, less one (N+1)
    function [3:0] pass_cycles;
        input [1:0] fmt;
        begin
            case (fmt)
                2'd0: pass_cycles = 4'd5;
                2'd1: pass_cycles = 4'd8;
                default: pass_cycles = 4'd15;
            endcase
        end
    endfunction

    reg           ready_held;
    reg  [1:0]    outstanding;
    reg  [1:0]    outstanding_next;
    reg  [3:0]    timer;
    reg  [3:0]    timer_next;
    reg  [3:0]    holdoff;
    reg  [3:0]    holdoff_next;
    reg           pass_valid;
    reg           op_held;
    reg  [1:0]    fmt_held;
    reg  [2:0]    rm_held;
    reg           dnan_held;
    wire          gated_clk_control;
    wire          ready_next;
    wire          second_start;
    wire          second_pending_next;
    wire [63:0]   slot_mask;
    wire [1023:0] operand_a;
    wire [1023:0] operand_b;
    wire [63:0]   operand_mask;

    // Gate the port at once on a reset, but let the logic see only the registered ready. An operation
    // taken inside at the edge where a reset falls is flushed two edges later with everything else.
    assign iss_ready = ready_held & core_port_rst_n;
    assign accept = iss_valid & ready_held;
    assign issue_stall = iss_valid & ~ready_held;

    // Remap the mask to four bits per slot
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_remap
            reg [3:0] bits;

            always @* begin
                case (iss_fmt)
                    2'd0: bits = iss_mask[4*slot +: 4];
                    2'd1: bits = {2'b00, iss_mask[2*slot +: 2]};
                    default: bits = {3'b000, iss_mask[slot]};
                endcase
            end

            assign slot_mask[4*slot +: 4] = bits;
        end
    endgenerate

    // Load the operand register on the accepted transfer
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_operand
            wire       gated_clk_a;
            wire       gated_clk_b;
            reg [63:0] a_held;
            reg [3:0]  mask_held;
            reg [63:0] b_held;

            vdiv_clock_gate u_gate_a (
                .clk         (clk),
                .enable      (accept),
                .test_enable (scan_en),
                .gated_clk   (gated_clk_a)
            );

            vdiv_clock_gate u_gate_b (
                .clk         (clk),
                .enable      (accept),
                .test_enable (scan_en),
                .gated_clk   (gated_clk_b)
            );

            always @(posedge gated_clk_a) begin
                a_held <= iss_a[64*slot +: 64];
                mask_held <= slot_mask[4*slot +: 4];
            end

            always @(posedge gated_clk_b) begin
                b_held <= iss_b[64*slot +: 64];
            end

            assign operand_a[64*slot +: 64] = a_held;
            assign operand_b[64*slot +: 64] = b_held;
            assign operand_mask[4*slot +: 4] = mask_held;
        end
    endgenerate

    vdiv_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (gated_clk_control)
    );

    always @(posedge gated_clk_control) begin
        op_held <= iss_op;
        fmt_held <= iss_fmt;
        rm_held <= iss_rm;
        dnan_held <= dnan_mode;
    end

    assign tile_op = op_held;
    assign tile_fmt = fmt_held;
    assign tile_rm = rm_held;
    assign tile_dnan = dnan_held;

    // Pulse in_valid once per pass
    always @(posedge clk) begin
        if (!core_rst_n)
            pass_valid <= 1'b0;
        else
            pass_valid <= accept | second_start;
    end

    // Register the tile reset and the kill
    // The registered kill feeds the column feet, the result unit and the tag FIFO. The pin is too far
    // from the spine head to drop a held result in the kill's own cycle.
    always @(posedge clk) begin
        tile_rst <= ~core_rst_n;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            kill_held <= 1'b0;
        else
            kill_held <= iss_kill;
    end

    // Count operations from acceptance to transfer or kill
    // A result can still transfer at the edge after a kill, so the count stays at zero through the
    // hold-off and that return is ignored.
    always @* begin
        outstanding_next = outstanding;
        if (accept && !result_transfer)
            outstanding_next = outstanding + 2'd1;
        if (!accept && result_transfer)
            outstanding_next = outstanding - 2'd1;
        if (iss_kill || discard)
            outstanding_next = 2'd0;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            outstanding <= 2'd0;
        else
            outstanding <= outstanding_next;
    end

    // Time the recurrence from each pass issued
    always @* begin
        timer_next = timer;
        if (timer != 4'd0)
            timer_next = timer - 4'd1;
        if (second_start)
            timer_next = pass_cycles(fmt_held);
        if (accept)
            timer_next = pass_cycles(iss_fmt);
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            timer <= 4'd0;
        else
            timer <= timer_next;
    end

    // Hold issue off and ignore the tiles while a kill or a reset drains. A kill sampled at edge K
    // clears the credits at K, and the tag FIFO and the result unit's arrived bits at K+1, and tile j
    // of a column drops its operations at K+2+j. The result unit ignores out_valid at K+1 to K+9, and
    // iss_ready is low until edge K+9, so the first acceptance after the kill is at K+10. A new kill
    // restarts it. A core reset ends it, since the tiles drop a kill that is still in the columns on
    // their reset.
    always @* begin
        holdoff_next = holdoff;
        if (holdoff != 4'd0)
            holdoff_next = holdoff - 4'd1;
        if (iss_kill)
            holdoff_next = KILL_HOLDOFF;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            holdoff <= RESET_HOLDOFF;
        else
            holdoff <= holdoff_next;
    end

    assign discard = holdoff != 4'd0;

    // Register iss_ready from the state after this edge
    assign ready_next = (outstanding_next != 2'd2) && (timer_next == 4'd0) && (holdoff_next == 4'd0) && !second_pending_next;

    always @(posedge clk) begin
        if (!core_rst_n)
            ready_held <= 1'b0;
        else
            ready_held <= ready_next;
    end

    // Start the second pass once the tiles are free and the result register is empty.
    // The second-pass slots then replace the first-pass slots on the lowest tiles.
    genvar tile;
    generate
        if (SECOND_SLOTS > 0) begin : g_second
            reg pending;
            reg select;

            assign second_start = pending && (timer == 4'd0) && result_open && !iss_kill;
            assign second_pending_next = (pending || accept) && !second_start && !iss_kill;

            always @(posedge clk) begin
                if (!core_rst_n)
                    pending <= 1'b0;
                else
                    pending <= second_pending_next;
            end

            always @(posedge clk) begin
                if (!core_rst_n)
                    select <= 1'b0;
                else if (accept)
                    select <= 1'b0;
                else if (second_start)
                    select <= 1'b1;
            end

            // Keep the tiles without a second-pass slot idle in the second pass
            reg first_valid;

            always @(posedge clk) begin
                if (!core_rst_n)
                    first_valid <= 1'b0;
                else
                    first_valid <= accept;
            end

            for (tile = 0; tile < NUM_TILES; tile = tile + 1) begin : g_distribute
                if (tile < SECOND_SLOTS) begin : g_shared
                    assign tile_valid[tile] = pass_valid;
                    assign tile_a[64*tile +: 64] = select ? operand_a[64*(NUM_TILES+tile) +: 64] : operand_a[64*tile +: 64];
                    assign tile_b[64*tile +: 64] = select ? operand_b[64*(NUM_TILES+tile) +: 64] : operand_b[64*tile +: 64];
                    assign tile_mask[4*tile +: 4] = select ? operand_mask[4*(NUM_TILES+tile) +: 4] : operand_mask[4*tile +: 4];
                end else begin : g_direct
                    assign tile_valid[tile] = first_valid;
                    assign tile_a[64*tile +: 64] = operand_a[64*tile +: 64];
                    assign tile_b[64*tile +: 64] = operand_b[64*tile +: 64];
                    assign tile_mask[4*tile +: 4] = operand_mask[4*tile +: 4];
                end
            end
        end else begin : g_single
            assign second_start = 1'b0;
            assign second_pending_next = 1'b0;
            assign tile_valid = {NUM_TILES{pass_valid}};
            assign tile_a = operand_a;
            assign tile_b = operand_b;
            assign tile_mask = operand_mask;
        end
    endgenerate

    // Queue the tags in issue order
    vdiv_tag_fifo u_tag_fifo (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .clear      (kill_held),
        .push       (accept),
        .push_tag   (iss_tag),
        .pop        (result_load),
        .head_tag   (result_tag)
    );

endmodule
