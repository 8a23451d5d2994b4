// ==============================================================================
// unmix_lane.v : one 24x24 multiply-accumulate lane of the solver
// ==============================================================================

module unmix_lane #(
    parameter FEEDBACK    = 0,
    parameter GRAM_ROTATE = 0
) (
    input             clk,
    // Unread without the feedback
    // verilator lint_off UNUSEDSIGNAL
    input             rst_n,
    // verilator lint_on UNUSEDSIGNAL

    input      [2:0]  a_select,
    input      [2:0]  b_select,
    input      [1:0]  c_select,
    input             partner_select,
    // Unread in an aligned lane
    // verilator lint_off UNUSEDSIGNAL
    input      [1:0]  gram_rotate,
    // verilator lint_on UNUSEDSIGNAL
    input      [(GRAM_ROTATE ? 64 : 16)-1:0] gram_entries,
    input      [23:0] factor_own,
    input      [23:0] factor_partner,
    input      [23:0] z_own,
    input      [23:0] z_partner,
    input      [23:0] work_value,
    input      [23:0] x_value,
    input      [23:0] x_broadcast,
    input      [23:0] alpha,
    input      [23:0] frame_a,
    input      [23:0] frame_b,
    input      [23:0] solution,

    // Unread without the feedback
    // verilator lint_off UNUSEDSIGNAL
    input             feedback_next,
    input      [23:0] feedback,
    // verilator lint_on UNUSEDSIGNAL

    input      [2:0]  update_mode,
    input             force_zero,
    input      [23:0] rhs_value,
    input             gradient_finish,

    output reg [47:0] product,
    output reg [23:0] result
);

    localparam A_GRAM     = 3'd0;
    localparam A_FACTOR   = 3'd1;
    localparam A_WORK     = 3'd2;
    localparam A_ALPHA    = 3'd3;
    localparam A_FRAME_A  = 3'd4;
    localparam A_FRAME_B  = 3'd5;

    localparam B_X        = 3'd1;
    localparam B_WORK     = 3'd2;
    localparam B_Z        = 3'd3;
    localparam B_SOLUTION = 3'd4;
    localparam B_STEP     = 3'd5;
    localparam B_FACTOR   = 3'd6;

    localparam C_X          = 2'd1;
    localparam C_Z          = 2'd2;

    localparam UPDATE_FIRST = 3'd1;
    localparam UPDATE_NEXT  = 3'd2;
    localparam UPDATE_BACK  = 3'd3;
    localparam UPDATE_X     = 3'd4;

    function [23:0] saturate;
        input [31:0] value;
        begin
            if (value[31] && !(&value[30:23]))
                saturate = 24'h800000;
            else if (!value[31] && (|value[30:23]))
                saturate = 24'h7fffff;
            else
                saturate = value[23:0];
        end
    endfunction

    // ------------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------------
    // Read data of the macros arrives late in the cycle, so the partner muxes
    // sit right at these registers and everything else is premuxed.
    wire [15:0] gram_entry;
    wire [23:0] factor_b   = partner_select ? factor_partner : factor_own;
    wire [23:0] z_value    = partner_select ? z_partner : z_own;
    wire [24:0] difference = {work_value[23], work_value} - {x_value[23], x_value};
    wire [23:0] step_value = saturate({{7{difference[24]}}, difference});

    // Three or five lanes cross the Gram store's quads, so each lane then
    // picks its entry from a window of four.
    generate
        if (GRAM_ROTATE) begin : gram_window
            assign gram_entry = gram_entries[16 * gram_rotate +: 16];
        end else begin : gram_aligned
            assign gram_entry = gram_entries;
        end
    endgenerate

    reg  [23:0] operand_a;
    reg  [23:0] operand_b;
    reg  [23:0] operand_c1;
    reg  [23:0] operand_c2;
    reg  [23:0] operand_c3;

    always @(posedge clk) begin
        case (a_select)
            A_GRAM:    operand_a <= {gram_entry, 8'd0};
            A_FACTOR:  operand_a <= factor_own;
            A_WORK:    operand_a <= work_value;
            A_ALPHA:   operand_a <= alpha;
            A_FRAME_A: operand_a <= frame_a;
            A_FRAME_B: operand_a <= frame_b;
            default:   operand_a <= 24'd0;
        endcase

        case (b_select)
            B_X:        operand_b <= x_broadcast;
            B_WORK:     operand_b <= work_value;
            B_Z:        operand_b <= z_value;
            B_SOLUTION: operand_b <= solution;
            B_STEP:     operand_b <= step_value;
            B_FACTOR:   operand_b <= factor_b;
            default:    operand_b <= 24'd0;
        endcase

        case (c_select)
            C_X:     operand_c1 <= x_value;
            C_Z:     operand_c1 <= z_value;
            default: operand_c1 <= work_value;
        endcase
        operand_c2 <= operand_c1;
        operand_c3 <= operand_c2;
    end

    // ------------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------------
    // The feedback select is registered here, beside the multiplier it steers,
    // from a decode that the sequencer makes a stage early.
    wire [23:0] multiplicand;
    wire [23:0] multiplier;

    generate
        if (FEEDBACK) begin : feedback_path
            reg feedback_enable;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    feedback_enable <= 1'b0;
                else
                    feedback_enable <= feedback_next;
            end

            assign multiplicand = feedback_enable ? feedback : operand_a;
            assign multiplier   = feedback_enable ? feedback : operand_b;
        end else begin : operand_path
            assign multiplicand = operand_a;
            assign multiplier   = operand_b;
        end
    endgenerate

    wire signed [35:0] partial_low_next  = $signed(multiplicand) * $signed({1'b0, multiplier[11:0]});
    wire signed [35:0] partial_high_next = $signed(multiplicand) * $signed(multiplier[23:12]);

    reg  [35:0] partial_low;
    reg  [35:0] partial_high;

    always @(posedge clk) begin
        partial_low  <= partial_low_next;
        partial_high <= partial_high_next;
        product      <= {{12{partial_low[35]}}, partial_low} + {partial_high, 12'd0};
    end

    // ------------------------------------------------------------------------------
    // Accumulator and result
    // ------------------------------------------------------------------------------
    // The gradient accumulator starts from b * 2^22 plus the rounding half, so
    // the final rounding is a plain shift.
    wire [53:0] gradient_start = {{8{rhs_value[23]}}, rhs_value, 22'h200000};
    wire [25:0] back_rounded   = product[47:22] + {25'd0, product[21]};
    wire [26:0] back_value     = {{3{operand_c3[23]}}, operand_c3} - {back_rounded[25], back_rounded};
    wire [24:0] step_rounded   = product[47:23] + {24'd0, product[22]};
    wire [25:0] x_value_next   = {{2{operand_c3[23]}}, operand_c3} + {step_rounded[24], step_rounded};

    reg  [53:0] accumulator;

    always @(posedge clk) begin
        case (update_mode)
            UPDATE_FIRST: accumulator <= gradient_start - {{6{product[47]}}, product};
            UPDATE_NEXT:  accumulator <= accumulator - {{6{product[47]}}, product};
            default:      accumulator <= accumulator;
        endcase

        if (update_mode == UPDATE_BACK)
            result <= saturate({{5{back_value[26]}}, back_value});
        else if (update_mode == UPDATE_X)
            result <= force_zero ? 24'd0 : saturate({{6{x_value_next[25]}}, x_value_next});
        else if (gradient_finish)
            result <= saturate(accumulator[53:22]);
    end

endmodule
