// ==============================================================================
// unmix_reduce.v : lane sum, row accumulator and diagonal scale
// ==============================================================================

module unmix_reduce #(
    parameter FACTOR_LANES = 4
) (
    input                         clk,
    input                         rst_n,

    input  [191:0]                products,
    input  [63:0]                 gram_entries,
    input  [95:0]                 factor_data,
    input  [23:0]                 rhs_value,
    input  [22:0]                 r_scalar,
    input  [95:0]                 x_lanes,
    input  [95:0]                 z_lanes,
    input  [95:0]                 work_banks,
    input  [5:0]                  x_index,
    input  [5:0]                  work_index,
    input  [5:0]                  z_column,
    output [23:0]                 x_scalar,

    input                         frame_switch,
    input                         stream,
    input  [5:0]                  stream_tag,
    input                         search,

    input                         constant_load,
    input  [1:0]                  constant_select,
    input  [1:0]                  frame_load,
    input  [1:0]                  frame_rotate_a,
    input  [1:0]                  frame_rotate_b,
    input  [1:0]                  pair_rotate,

    input  [1:0]                  accumulate_mode,
    input  [2:0]                  operand_mode,
    input                         r_load,
    input                         root_sum,
    input                         root_diagonal,
    input  [5:0]                  root_tag,

    input  [1:0]                  scale_mode,
    input  [1:0]                  scale_source_next,
    input                         diagonal_check,

    input                         a_next_load,

    output reg                    rsqrt_valid,
    output reg [1:0]              rsqrt_mode,
    output reg [47:0]             rsqrt_value,
    output reg [5:0]              rsqrt_tag,
    input                         root_valid,
    input                         root_valid_next,
    input  [23:0]                 root_value,
    input  [4:0]                  root_shift,
    input  [5:0]                  root_tag_out,

    output reg [23:0]             result0,
    output reg [23:0]             result1,
    output reg                    alpha_valid,
    output reg                    floor_flag,
    output reg [23:0]             frame_a,
    output reg [23:0]             frame_b
);

    localparam ACCUMULATE_CONSTANT = 2'd1;
    localparam ACCUMULATE_RHS      = 2'd2;
    localparam ACCUMULATE_NEXT     = 2'd3;

    localparam OPERAND_SUM         = 3'd1;
    localparam OPERAND_WORK        = 3'd2;
    localparam OPERAND_ROTATION    = 3'd3;
    localparam OPERAND_PIVOT       = 3'd4;
    localparam OPERAND_Z           = 3'd5;

    localparam FRAME_START         = 2'd1;
    localparam FRAME_PIVOT         = 2'd2;

    localparam SCALE_SINGLE        = 2'd1;
    localparam SCALE_DUAL          = 2'd2;

    localparam SOURCE_OPERAND      = 2'd0;
    localparam SOURCE_ROOT         = 2'd1;
    localparam SOURCE_ROTATION     = 2'd2;

    localparam DIAGONAL_FLOOR      = 24'd1024;
    localparam [5:0] SIZE          = FACTOR_LANES[5:0];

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

    function [23:0] saturate_wide;
        input [47:0] value;
        begin
            if (value[47] && !(&value[46:23]))
                saturate_wide = 24'h800000;
            else if (!value[47] && (|value[46:23]))
                saturate_wide = 24'h7fffff;
            else
                saturate_wide = value[23:0];
        end
    endfunction

    integer lane;

    // ------------------------------------------------------------------------------
    // Lane products
    // ------------------------------------------------------------------------------
    reg  [49:0] lane_sum;

    always @(*) begin
        lane_sum = 50'd0;
        for (lane = 0; lane < FACTOR_LANES; lane = lane + 1)
            lane_sum = lane_sum + {{2{products[48 * lane + 47]}}, products[48 * lane +: 48]};
    end

    // A Givens row leaves its products on the lanes from the row's column
    // mod 4 onwards, so the pair adders take them in that order.
    wire [1:0]  pair_lane_1 = pair_rotate + 2'd1;
    wire [1:0]  pair_lane_2 = pair_rotate + 2'd2;
    wire [1:0]  pair_lane_3 = pair_rotate + 2'd3;
    wire [47:0] product_0   = products[48 * pair_rotate +: 48];
    wire [47:0] product_1   = products[48 * pair_lane_1 +: 48];
    wire [47:0] product_2   = products[48 * pair_lane_2 +: 48];
    wire [47:0] product_3   = products[48 * pair_lane_3 +: 48];

    // The rounding keeps bits 21 and up of these sums
    // verilator lint_off UNUSEDSIGNAL
    wire [48:0] pair_sum        = {product_0[47], product_0} + {product_1[47], product_1};
    wire [48:0] pair_difference = {product_3[47], product_3} - {product_2[47], product_2};
    // verilator lint_on UNUSEDSIGNAL

    // ------------------------------------------------------------------------------
    // Row accumulator
    // ------------------------------------------------------------------------------
    // The accumulator starts from the constant times 2^22 plus the rounding
    // half, and every lane product is subtracted from it.
    reg  [23:0] constant;
    reg  [53:0] accumulator;
    reg  [53:0] accumulator_next;

    always @(posedge clk) begin
        if (constant_load)
            constant <= {gram_entries[16 * constant_select +: 16], 8'd0};
    end

    always @(*) begin
        case (accumulate_mode)
            ACCUMULATE_CONSTANT: accumulator_next = {{8{constant[23]}}, constant, 22'h200000};
            ACCUMULATE_RHS:      accumulator_next = {{8{rhs_value[23]}}, rhs_value, 22'h200000};
            ACCUMULATE_NEXT:     accumulator_next = accumulator;
            default:             accumulator_next = accumulator;
        endcase
        accumulator_next = accumulator_next - {{4{lane_sum[49]}}, lane_sum};
    end

    wire [23:0] accumulator_saturated = saturate(accumulator_next[53:22]);

    always @(posedge clk) begin
        if (accumulate_mode != 2'd0)
            accumulator <= accumulator_next;
    end

    // ------------------------------------------------------------------------------
    // Vector scalars
    // ------------------------------------------------------------------------------
    // x is read on the lane port of its bank, which the sequencer points at
    // the row of x_index.
    wire [5:0]  x_scalar_lane    = x_index % SIZE;
    wire [5:0]  work_scalar_lane = work_index % SIZE;
    wire [23:0] work_scalar      = work_banks[24 * work_scalar_lane +: 24];

    assign x_scalar = x_lanes[24 * x_scalar_lane +: 24];

    // ------------------------------------------------------------------------------
    // Scale operands
    // ------------------------------------------------------------------------------
    wire [23:0] pair_rounded       = saturate({{6{pair_sum[48]}}, pair_sum[47:22]} + {31'd0, pair_sum[21]});
    wire [23:0] difference_rounded = saturate({{6{pair_difference[48]}}, pair_difference[47:22]} + {31'd0, pair_difference[21]});
    wire [23:0] root_rounded       = saturate({6'd0, rsqrt_value[47:22]} + {31'd0, rsqrt_value[21]});
    wire [5:0]  x_lane             = root_tag_out % SIZE;
    wire [5:0]  z_lane             = z_column % SIZE;
    wire [23:0] x_tag              = x_lanes[24 * x_lane +: 24];
    wire [24:0] denominator        = {x_scalar[23], x_scalar} - {work_scalar[23], work_scalar};
    wire        denominator_zero   = denominator[24] | ~|denominator;

    reg  [23:0] operand0;
    reg  [23:0] operand1;
    reg  [23:0] operand_r;
    reg  [4:0]  alpha_shift;
    reg         alpha_capture;
    reg         alpha_product;

    always @(posedge clk) begin
        case (operand_mode)
            OPERAND_SUM: begin
                operand0 <= accumulator_saturated;
            end
            OPERAND_WORK: begin
                operand0 <= work_scalar;
            end
            OPERAND_ROTATION: begin
                operand0 <= pair_rounded;
                operand1 <= difference_rounded;
            end
            OPERAND_PIVOT: begin
                operand0 <= root_rounded;
            end
            OPERAND_Z: begin
                operand0 <= z_lanes[24 * z_lane +: 24];
            end
            default: begin
                if (search && root_valid) begin
                    operand0 <= x_tag;
                    operand_r <= root_value;
                    alpha_shift <= root_shift;
                end
            end
        endcase

        if (r_load)
            operand_r <= {1'b0, r_scalar};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_capture <= 1'b0;
            alpha_product <= 1'b0;
            alpha_valid   <= 1'b0;
        end else begin
            alpha_capture <= search && root_valid;
            alpha_product <= alpha_capture;
            alpha_valid   <= alpha_product;
        end
    end

    // ------------------------------------------------------------------------------
    // Reciprocal square root operand
    // ------------------------------------------------------------------------------
    // A denominator at or below zero is replaced by 1. Its x is 0, so the
    // step computed from it is 0 as the zero-denominator rule requires.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsqrt_valid <= 1'b0;
            rsqrt_mode  <= 2'd0;
            rsqrt_tag   <= 6'd0;
            floor_flag  <= 1'b0;
        end else begin
            rsqrt_valid <= 1'b0;
            if (stream) begin
                rsqrt_valid <= work_scalar[23] | ~|work_scalar;
                rsqrt_mode  <= 2'd2;
                rsqrt_tag   <= stream_tag;
            end else if (root_sum) begin
                rsqrt_valid <= 1'b1;
                rsqrt_mode  <= 2'd1;
                rsqrt_tag   <= root_tag;
            end else if (diagonal_check) begin
                rsqrt_valid <= ~rsqrt_value[47] && (rsqrt_value[46:0] > {23'd0, DIAGONAL_FLOOR});
                rsqrt_mode  <= 2'd0;
                rsqrt_tag   <= root_tag;
                floor_flag  <= rsqrt_value[47] || (rsqrt_value[46:0] <= {23'd0, DIAGONAL_FLOOR});
            end
        end
    end

    // A start or a pivot puts its two squares on any two lanes and zero on
    // the others, so the root takes the whole lane sum.
    always @(posedge clk) begin
        if (stream)
            rsqrt_value <= denominator_zero ? 48'd1 : {{23{1'b0}}, denominator};
        else if (root_sum)
            rsqrt_value <= lane_sum[47:0];
        else if (root_diagonal)
            rsqrt_value <= {{24{accumulator_saturated[23]}}, accumulator_saturated};
    end


    // ------------------------------------------------------------------------------
    // Givens scale factor
    // ------------------------------------------------------------------------------
    // A rotation's factor is used from the cycle it leaves the reciprocal
    // square root. A longer frame gets its next factor early, so that one is
    // held apart until the frame ends.
    reg  [23:0] root_pending;
    reg  [23:0] root_current;
    reg  [1:0]  scale_source;
    wire [23:0] root_fresh = root_valid ? root_value : root_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scale_source <= SOURCE_OPERAND;
        else
            scale_source <= scale_source_next;
    end

    always @(posedge clk) begin
        if (root_valid)
            root_pending <= root_value;
        if (scale_mode != 2'd0 && scale_source == SOURCE_ROOT)
            root_current <= root_fresh;
    end

    // ------------------------------------------------------------------------------
    // Scale multipliers
    // ------------------------------------------------------------------------------
    // The scale factor is always positive, so both partial products take its
    // two halves as unsigned 12-bit values. Its source is decoded a cycle
    // early into one-hot selects, because the multiplexer sits in front of
    // the multipliers.
    wire        capture_next = search && root_valid;
    wire        source_root  = scale_source_next == SOURCE_ROOT;
    wire        source_frame = scale_source_next == SOURCE_ROTATION;

    reg         select_operand;
    reg         select_fresh;
    reg         select_pending;
    reg         select_current;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_operand <= 1'b1;
            select_fresh   <= 1'b0;
            select_pending <= 1'b0;
            select_current <= 1'b0;
        end else begin
            select_operand <= capture_next || !(source_root || source_frame);
            select_fresh   <= !capture_next && source_root && root_valid_next;
            select_pending <= !capture_next && source_root && !root_valid_next;
            select_current <= !capture_next && source_frame;
        end
    end

    wire [23:0] scale_factor   = ({24{select_operand}} & operand_r)
                               | ({24{select_fresh}}   & root_value)
                               | ({24{select_pending}} & root_pending)
                               | ({24{select_current}} & root_current);

    wire signed [35:0] scale0_low_next  = $signed(operand0) * $signed({1'b0, scale_factor[11:0]});
    wire signed [35:0] scale0_high_next = $signed(operand0) * $signed({1'b0, scale_factor[23:12]});
    wire signed [35:0] scale1_low_next  = $signed(operand1) * $signed({1'b0, scale_factor[11:0]});
    wire signed [35:0] scale1_high_next = $signed(operand1) * $signed({1'b0, scale_factor[23:12]});

    reg  [35:0] scale0_low;
    reg  [35:0] scale0_high;
    reg  [35:0] scale1_low;
    reg  [35:0] scale1_high;
    reg         scale0_pending;
    reg         scale1_pending;

    always @(posedge clk) begin
        scale0_low  <= scale0_low_next;
        scale0_high <= scale0_high_next;
        scale1_low  <= scale1_low_next;
        scale1_high <= scale1_high_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale0_pending <= 1'b0;
            scale1_pending <= 1'b0;
        end else begin
            scale0_pending <= scale_mode == SCALE_SINGLE || scale_mode == SCALE_DUAL || alpha_capture;
            scale1_pending <= scale_mode == SCALE_DUAL;
        end
    end

    // ------------------------------------------------------------------------------
    // Scale results
    // ------------------------------------------------------------------------------
    // A step length is rounded by the variable shift that the reciprocal gives
    // with it. Every other scale rounds by 17.
    // The shift and its rounding half are registered beside the products.
    wire [4:0]  shift_next     = alpha_capture ? alpha_shift : 5'd17;
    wire [30:0] half_next      = (shift_next == 5'd0) ? 31'd0 : (31'd1 << (shift_next - 5'd1));

    reg  [4:0]  scale_shift;
    reg  [30:0] scale_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_shift <= 5'd17;
            scale_half  <= 31'h10000;
        end else begin
            scale_shift <= shift_next;
            scale_half  <= half_next;
        end
    end

    wire [47:0] scale0_sum     = {{12{scale0_low[35]}}, scale0_low} + {scale0_high, 12'd0} + {17'd0, scale_half};
    // verilator lint_off UNUSEDSIGNAL
    wire [47:0] scale1_sum     = {{12{scale1_low[35]}}, scale1_low} + {scale1_high, 12'd0} + 48'h10000;
    // verilator lint_on UNUSEDSIGNAL
    wire [47:0] scale0_shifted = $signed(scale0_sum) >>> scale_shift;

    always @(posedge clk) begin
        if (scale0_pending)
            result0 <= saturate_wide(scale0_shifted);
        if (scale1_pending)
            result1 <= saturate_wide({{17{scale1_sum[47]}}, scale1_sum[47:17]});
    end

    // ------------------------------------------------------------------------------
    // Givens frame registers
    // ------------------------------------------------------------------------------
    // The pivot entries of the next rotation arrive while the current one is
    // still in use, so they wait in the next pair until the frame switches.
    reg  [23:0] frame_a_next;
    reg  [23:0] frame_b_next;

    always @(posedge clk) begin
        if (frame_load == FRAME_START) begin
            frame_a <= factor_data[24 * frame_rotate_a +: 24];
            frame_b <= factor_data[24 * frame_rotate_b +: 24];
        end else if (frame_switch) begin
            frame_a <= frame_a_next;
            frame_b <= frame_b_next;
        end
        if (frame_load == FRAME_PIVOT)
            frame_b_next <= factor_data[24 * frame_rotate_b +: 24];
        if (a_next_load)
            frame_a_next <= result1;
    end

endmodule
