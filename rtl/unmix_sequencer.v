// ==============================================================================
// unmix_sequencer.v : active set, iteration control and micro-op issue
// ==============================================================================

module unmix_sequencer #(
    parameter SOLVER_LANES = 4,
    parameter FACTOR_LANES = 4,
    parameter READ_ROWS    = (40 + FACTOR_LANES - 1) / FACTOR_LANES
) (
    input                             clk,
    input                             rst_n,

    input  [5:0]                      panel_dyes,
    input  [22:0]                     tolerance,
    input  [7:0]                      iteration_cap,

    input                             rhs_valid,
    input  [15:0]                     rhs_tag,
    output reg                        rhs_take,
    output reg [5:0]                  rhs_index,

    input                             result_free,
    output reg                        result_clear,
    output reg                        result_write,
    output reg [5:0]                  result_dye,
    output reg [23:0]                 result_value,
    output reg                        result_done,
    output reg [15:0]                 result_tag,
    output reg [5:0]                  result_active,
    output reg [7:0]                  result_iterations,
    output reg                        result_cap,
    output reg                        result_dependent,
    output reg                        busy,
    output reg                        lanes_enable,
    output reg                        vectors_enable,

    output reg                        gram_read,
    output reg [5:0]                  gram_row,
    output reg [3:0]                  gram_quad,

    output reg                        factor_read,
    output reg [5:0]                  factor_read_dye,
    output reg [5:0]                  factor_read_column,
    output reg [2:0]                  factor_read_count,
    output reg [1:0]                  factor_write,
    output reg [5:0]                  factor_write_dye,
    output reg [5:0]                  factor_write_column,

    output reg [3*SOLVER_LANES-1:0]   lane_a_select,
    output reg [3*SOLVER_LANES-1:0]   lane_b_select,
    output reg [2*SOLVER_LANES-1:0]   lane_c_select,
    output [2*SOLVER_LANES-1:0]       lane_gram_rotate,
    output reg [FACTOR_LANES-1:0]     lane_partner_select,
    output reg [1:0]                  lane_feedback_next,
    output reg [2:0]                  lane_update_mode,
    output reg [SOLVER_LANES-1:0]     lane_force_zero,
    output reg                        lane_gradient_finish,
    output reg [23:0]                 alpha_best,
    input  [24*SOLVER_LANES-1:0]      lane_results,

    output reg [5:0]                  lane_column,
    output reg [READ_ROWS*FACTOR_LANES-1:0] lane_read_rows,
    output reg [5:0]                  x_index,
    output reg [5:0]                  work_index,
    output reg [5:0]                  r_index,
    output reg [5:0]                  lane_write_column,
    output reg [FACTOR_LANES-1:0]     lane_write_enable,
    output reg                        lane_write_x,
    output reg                        work_write,
    output reg [5:0]                  work_write_index,
    output reg [1:0]                  z_write,
    output reg [5:0]                  z_write_index,
    output reg                        x_clear,
    output reg                        x_move,
    output reg [5:0]                  x_write_index,
    output reg                        x_copy,
    output reg                        search,
    output [5:0]                      active_count,
    input  [23:0]                     x_scalar,
    input  [FACTOR_LANES-1:0]         nonpositive,

    output reg                        frame_switch,
    output reg                        stream,
    output reg [5:0]                  stream_tag,
    output reg                        constant_load,
    output reg [1:0]                  constant_select,
    output reg [1:0]                  frame_load,
    output reg [1:0]                  frame_rotate_a,
    output reg [1:0]                  frame_rotate_b,
    output reg [1:0]                  pair_rotate,
    output reg [1:0]                  accumulate_mode,
    output reg [2:0]                  operand_mode,
    output reg                        r_load,
    output reg                        root_sum,
    output reg                        root_diagonal,
    output reg [5:0]                  root_tag,
    output reg [1:0]                  scale_mode,
    output reg [1:0]                  scale_source_next,
    output reg                        diagonal_check,
    output reg                        a_next_load,
    input  [23:0]                     alpha,
    input                             alpha_valid,
    input                             floor_flag,

    output reg [5:0]                  drop_index,
    output reg                        mask_clear
);

    localparam LANES = SOLVER_LANES;
    localparam FL    = FACTOR_LANES;

    localparam [5:0] LANES_SIZE  = SOLVER_LANES[5:0];
    localparam [5:0] FACTOR_SIZE = FACTOR_LANES[5:0];

    // ------------------------------------------------------------------------------
    // Phases and micro-op kinds
    // ------------------------------------------------------------------------------
    localparam PHASE_IDLE     = 4'd0;
    localparam PHASE_START    = 4'd1;
    localparam PHASE_GRADIENT = 4'd2;
    localparam PHASE_FORWARD  = 4'd3;
    localparam PHASE_DIAGONAL = 4'd4;
    localparam PHASE_Z        = 4'd5;
    localparam PHASE_BACK     = 4'd6;
    localparam PHASE_FEASIBLE = 4'd7;
    localparam PHASE_SEARCH   = 4'd8;
    localparam PHASE_DROP     = 4'd9;
    localparam PHASE_RESULT   = 4'd10;

    localparam KIND_NONE      = 4'd0;
    localparam KIND_GRADIENT  = 4'd1;
    localparam KIND_DOT       = 4'd2;
    localparam KIND_SQUARE    = 4'd3;
    localparam KIND_ZDOT      = 4'd4;
    localparam KIND_BACK      = 4'd5;
    localparam KIND_UPDATE    = 4'd6;
    localparam KIND_ROW       = 4'd7;
    localparam KIND_ZROW      = 4'd8;
    localparam KIND_PIVOT     = 4'd9;
    localparam KIND_START     = 4'd10;

    localparam BACK_EMPTY     = 2'd0;
    localparam BACK_PROLOGUE  = 2'd1;
    localparam BACK_WINDOW    = 2'd2;
    localparam BACK_EPILOGUE  = 2'd3;

    localparam DROP_HEAD      = 1'b0;
    localparam DROP_FRAMES    = 1'b1;

    localparam A_GRAM         = 3'd0;
    localparam A_FACTOR       = 3'd1;
    localparam A_WORK         = 3'd2;
    localparam A_ALPHA        = 3'd3;
    localparam A_FRAME_A      = 3'd4;
    localparam A_FRAME_B      = 3'd5;
    localparam A_ZERO         = 3'd7;
    localparam B_ZERO         = 3'd0;
    localparam B_X            = 3'd1;
    localparam B_WORK         = 3'd2;
    localparam B_Z            = 3'd3;
    localparam B_SOLUTION     = 3'd4;
    localparam B_STEP         = 3'd5;
    localparam B_FACTOR       = 3'd6;

    localparam UPDATE_NONE    = 3'd0;
    localparam UPDATE_FIRST   = 3'd1;
    localparam UPDATE_NEXT    = 3'd2;
    localparam UPDATE_BACK    = 3'd3;
    localparam UPDATE_X       = 3'd4;

    // ------------------------------------------------------------------------------
    // Event state
    // ------------------------------------------------------------------------------
    reg  [3:0]   phase;
    reg  [6:0]   step;
    reg  [3:0]   group;
    reg  [5:0]   position;
    reg  [5:0]   row;
    reg  [1:0]   back_part;
    reg          drop_part;
    reg          issuing;
    reg          rotating;
    reg  [5:0]   drop_position;

    reg  [5:0]   k;
    reg  [5:0]   entering;
    reg  [7:0]   iterations;
    reg          cap_flag;
    reg          dependent_flag;
    reg  [15:0]  event_tag;
    reg  [239:0] active;
    reg  [39:0]  mask;
    reg  [39:0]  excluded;
    reg  [39:0]  drop_mask;
    reg          any_nonpositive;

    reg          best_valid;
    reg  [23:0]  best_w;
    reg  [5:0]   best_dye;
    reg          group_pending;
    reg          group_valid;
    reg  [23:0]  group_w;
    reg  [5:0]   group_dye;
    reg          alpha_best_valid;
    reg  [5:0]   winner;

    // ------------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------------
    wire [5:0] k_limit      = (k == 6'd0) ? 6'd1 : k;
    wire [5:0] groups       = (panel_dyes + LANES_SIZE - 6'd1) / LANES_SIZE;
    wire [5:0] row_chunks   = (row + FACTOR_SIZE - 6'd1) / FACTOR_SIZE;
    wire [5:0] k_chunks     = (k + FACTOR_SIZE - 6'd1) / FACTOR_SIZE;
    wire [5:0] row_span     = (row_chunks == 6'd0) ? 6'd1 : row_chunks;
    wire [5:0] k_span       = (k_chunks == 6'd0) ? 6'd1 : k_chunks;
    wire [5:0] row_period   = (row_chunks > 6'd8) ? row_chunks : 6'd8;
    wire [5:0] back_top     = (row - 6'd1) / FACTOR_SIZE;
    wire [5:0] frame_items  = k - row;
    wire [6:0] frame_length = (frame_items >= 6'd13) ? {1'b0, frame_items} + 7'd1 : 7'd13;
    wire       frame_next   = (row + 6'd1) < k;
    wire [6:0] pivot_slot   = frame_next ? 7'd5 : 7'd1;
    wire [6:0] item_index   = (step < pivot_slot) ? step : step - 7'd1;

    reg  [5:0] highest_drop;
    integer    bit_index;

    always @(*) begin
        highest_drop = 6'd0;
        for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1)
            if (drop_mask[bit_index])
                highest_drop = bit_index[5:0];
    end

    wire [5:0] search_position = step[5:0] - 6'd13;

    // ------------------------------------------------------------------------------
    // Issue logic
    // ------------------------------------------------------------------------------
    // The state describes the op cycle after the current one, so every op and
    // every strobe below leaves through a register.
    reg  [3:0]   phase_next;
    reg  [6:0]   step_next;
    reg  [3:0]   group_next;
    reg  [5:0]   position_next;
    reg  [5:0]   row_next;
    reg  [1:0]   back_part_next;
    reg          drop_part_next;
    reg          issuing_next;

    reg  [3:0]   issue_kind;
    reg          issue_first;
    reg          issue_last;
    reg  [FL-1:0] issue_lanes;
    reg  [5:0]   issue_column;
    reg  [5:0]   issue_position;
    reg          issue_zero;
    reg          issue_fresh;
    reg          issue_scale_fresh;
    reg  [5:0]   issue_write_dye;
    reg          issue_next;
    reg          issue_slot0;
    reg          issue_a_load;
    reg          issue_scale;
    reg  [5:0]   issue_scale_row;
    reg          issue_diagonal_scale;
    reg  [5:0]   issue_root_tag;

    reg          issue_gram;
    reg  [5:0]   issue_gram_row;
    reg  [3:0]   issue_gram_quad;
    reg          issue_factor;
    reg  [5:0]   issue_factor_dye;
    reg  [5:0]   issue_factor_column;
    reg  [2:0]   issue_factor_count;
    reg          issue_stream;
    reg          issue_switch;

    reg          do_take;
    reg          do_gradient;
    reg          do_enter;
    reg          do_exclude;
    reg          do_add;
    reg          do_drop;
    reg          do_search;
    reg          do_count;
    reg          do_cap;
    reg          do_copy;
    reg          do_x_clear;
    reg          do_clear;
    reg          do_write;
    reg          do_done;
    reg  [5:0]   read_index_a;
    reg  [5:0]   read_index_b;

    wire [5:0]   read_dye_a = active[6*read_index_a +: 6];
    wire [5:0]   read_dye_b = active[6*read_index_b +: 6];
    wire         cap_reached = iterations >= iteration_cap;

    integer issue_lane;
    integer select_lane;
    integer force_lane;
    integer scan_lane;
    integer flag_lane;

    always @(*) begin
        phase_next           = phase;
        step_next            = step + 7'd1;
        group_next           = group;
        position_next        = position;
        row_next             = row;
        back_part_next       = back_part;
        drop_part_next       = drop_part;
        issuing_next         = issuing;

        issue_kind           = KIND_NONE;
        issue_first          = 1'b0;
        issue_last           = 1'b0;
        issue_lanes          = {FL{1'b0}};
        issue_column         = 6'd0;
        issue_position       = 6'd0;
        issue_zero           = 1'b0;
        issue_fresh          = 1'b0;
        issue_scale_fresh    = 1'b0;
        issue_write_dye      = entering;
        issue_next           = 1'b0;
        issue_slot0          = 1'b0;
        issue_a_load         = 1'b0;
        issue_scale          = 1'b0;
        issue_scale_row      = 6'd0;
        issue_diagonal_scale = 1'b0;
        issue_root_tag       = 6'd0;
        issue_gram           = 1'b0;
        issue_gram_row       = 6'd0;
        issue_gram_quad      = 4'd0;
        issue_factor         = 1'b0;
        issue_factor_dye     = 6'd0;
        issue_factor_column  = 6'd0;
        issue_factor_count   = 3'd0;
        issue_stream         = 1'b0;
        issue_switch         = 1'b0;

        do_take              = 1'b0;
        do_gradient          = 1'b0;
        do_enter             = 1'b0;
        do_exclude           = 1'b0;
        do_add               = 1'b0;
        do_drop              = 1'b0;
        do_search            = 1'b0;
        do_count             = 1'b0;
        do_cap               = 1'b0;
        do_copy              = 1'b0;
        do_x_clear           = 1'b0;
        do_clear             = 1'b0;
        do_write             = 1'b0;
        do_done              = 1'b0;
        read_index_a         = position;
        read_index_b         = 6'd0;
        issue_lane           = 0;

        case (phase)
            PHASE_IDLE: begin
                step_next = 7'd1;
                if (rhs_valid) begin
                    do_take    = 1'b1;
                    phase_next = PHASE_START;
                end
            end

            PHASE_START: begin
                do_gradient = 1'b1;
            end

            // ----------------------------------------------------------------------
            // Gradient: each group of dyes against every active position
            // ----------------------------------------------------------------------
            PHASE_GRADIENT: begin
                if (issuing) begin
                    issue_kind      = KIND_GRADIENT;
                    issue_first     = position == 6'd0;
                    issue_last      = position == k_limit - 6'd1;
                    issue_column    = {2'd0, group} * LANES_SIZE;
                    issue_position  = position;
                    issue_zero      = k == 6'd0;
                    issue_gram      = 1'b1;
                    issue_gram_row  = (k == 6'd0) ? 6'd0 : read_dye_a;
                    issue_gram_quad = issue_column[5:2];
                    step_next       = 7'd0;
                    if (issue_last) begin
                        position_next = 6'd0;
                        if ({2'd0, group} == groups - 6'd1)
                            issuing_next = 1'b0;
                        else
                            group_next = group + 4'd1;
                    end else begin
                        position_next = position + 6'd1;
                    end
                end else if (step == 7'd8) begin
                    step_next = 7'd0;
                    if (best_valid) begin
                        do_enter   = 1'b1;
                        row_next   = 6'd0;
                        phase_next = (k == 6'd0) ? PHASE_DIAGONAL : PHASE_FORWARD;
                    end else begin
                        phase_next = PHASE_RESULT;
                    end
                end
            end

            // ----------------------------------------------------------------------
            // Forward solve of the entering dye's row
            // ----------------------------------------------------------------------
            PHASE_FORWARD: begin
                read_index_a = row;
                if (step[5:0] < row_span) begin
                    issue_kind          = KIND_DOT;
                    issue_first         = step == 7'd0;
                    issue_last          = step[5:0] == row_span - 6'd1;
                    issue_column        = step[5:0] * FACTOR_SIZE;
                    issue_position      = row;
                    for (issue_lane = 0; issue_lane < FL; issue_lane = issue_lane + 1)
                        issue_lanes[issue_lane] = ({1'b0, issue_column} + issue_lane[6:0]) < {1'b0, row};
                    issue_factor        = row_chunks != 6'd0;
                    issue_factor_dye    = read_dye_a;
                    issue_factor_column = issue_column;
                    issue_factor_count  = FACTOR_SIZE[2:0];
                    issue_gram          = step == 7'd0;
                    issue_gram_row      = read_dye_a;
                    issue_gram_quad     = entering[5:2];
                end
                if (step[5:0] == row_chunks + 6'd6) begin
                    step_next = 7'd0;
                    if (row == k - 6'd1)
                        phase_next = PHASE_DIAGONAL;
                    else
                        row_next = row + 6'd1;
                end
            end

            // ----------------------------------------------------------------------
            // New diagonal and its reciprocal square root
            // ----------------------------------------------------------------------
            PHASE_DIAGONAL: begin
                if (step[5:0] < k_span) begin
                    issue_kind      = KIND_SQUARE;
                    issue_first     = step == 7'd0;
                    issue_last      = step[5:0] == k_span - 6'd1;
                    issue_column    = step[5:0] * FACTOR_SIZE;
                    issue_position  = k;
                    for (issue_lane = 0; issue_lane < FL; issue_lane = issue_lane + 1)
                        issue_lanes[issue_lane] = ({1'b0, issue_column} + issue_lane[6:0]) < {1'b0, k};
                    issue_gram      = step == 7'd0;
                    issue_gram_row  = entering;
                    issue_gram_quad = entering[5:2];
                end
                if (step[5:0] == k_span + 6'd8) begin
                    issue_diagonal_scale = 1'b1;
                    issue_position       = k;
                end
                if (step[5:0] == k_chunks + 6'd15) begin
                    step_next = 7'd0;
                    if (floor_flag) begin
                        do_exclude  = 1'b1;
                        do_gradient = 1'b1;
                    end else begin
                        phase_next = PHASE_Z;
                    end
                end
            end

            // ----------------------------------------------------------------------
            // New entry of z
            // ----------------------------------------------------------------------
            PHASE_Z: begin
                do_x_clear = step == 7'd0;
                if (step[5:0] < k_span) begin
                    issue_kind     = KIND_ZDOT;
                    issue_first    = step == 7'd0;
                    issue_last     = step[5:0] == k_span - 6'd1;
                    issue_column   = step[5:0] * FACTOR_SIZE;
                    issue_position = k;
                    for (issue_lane = 0; issue_lane < FL; issue_lane = issue_lane + 1)
                        issue_lanes[issue_lane] = ({1'b0, issue_column} + issue_lane[6:0]) < {1'b0, k};
                end
                if (step[5:0] == k_chunks + 6'd6) begin
                    step_next      = 7'd0;
                    do_add         = 1'b1;
                    phase_next     = PHASE_BACK;
                    back_part_next = BACK_PROLOGUE;
                    row_next       = k;
                end
            end

            // ----------------------------------------------------------------------
            // Back substitution, right-looking, one row window at a time
            // ----------------------------------------------------------------------
            PHASE_BACK: begin
                read_index_a = row;
                case (back_part)
                    BACK_EMPTY: begin
                        if (step == 7'd3) begin
                            step_next  = 7'd0;
                            phase_next = PHASE_FEASIBLE;
                        end
                    end
                    BACK_PROLOGUE: begin
                        // The first row reads z itself, which saves a copy of z
                        // into the work vector.
                        if (step == 7'd1) begin
                            issue_scale       = 1'b1;
                            issue_scale_row   = row;
                            issue_scale_fresh = 1'b1;
                        end
                        if (step == 7'd4)
                            issue_column = row;
                        if (step == 7'd6) begin
                            step_next      = 7'd0;
                            back_part_next = (row == 6'd0) ? BACK_EPILOGUE : BACK_WINDOW;
                        end
                    end
                    BACK_WINDOW: begin
                        if (step[5:0] < row_chunks) begin
                            issue_kind          = KIND_BACK;
                            issue_column        = (back_top - step[5:0]) * FACTOR_SIZE;
                            for (issue_lane = 0; issue_lane < FL; issue_lane = issue_lane + 1)
                                issue_lanes[issue_lane] = ({1'b0, issue_column} + issue_lane[6:0]) < {1'b0, row};
                            issue_fresh         = row == k - 6'd1;
                            issue_factor        = 1'b1;
                            issue_factor_dye    = read_dye_a;
                            issue_factor_column = issue_column;
                            issue_factor_count  = FACTOR_SIZE[2:0];
                        end
                        if (step[5:0] == row_period - 6'd6) begin
                            issue_scale     = 1'b1;
                            issue_scale_row = row - 6'd1;
                        end
                        if (step[5:0] == row_period - 6'd1) begin
                            step_next = 7'd0;
                            if (row == 6'd1)
                                back_part_next = BACK_EPILOGUE;
                            else
                                row_next = row - 6'd1;
                        end
                    end
                    default: begin
                        if (step == 7'd4) begin
                            step_next  = 7'd0;
                            phase_next = PHASE_FEASIBLE;
                        end
                    end
                endcase
            end

            // ----------------------------------------------------------------------
            // Feasibility of s
            // ----------------------------------------------------------------------
            PHASE_FEASIBLE: begin
                if (step == 7'd1) begin
                    step_next = 7'd0;
                    if (!any_nonpositive) begin
                        do_copy     = 1'b1;
                        do_gradient = 1'b1;
                    end else if (cap_reached) begin
                        do_cap     = 1'b1;
                        phase_next = PHASE_RESULT;
                    end else begin
                        do_count   = 1'b1;
                        do_search  = 1'b1;
                        phase_next = PHASE_SEARCH;
                    end
                end
            end

            // ----------------------------------------------------------------------
            // Line search and x update
            // ----------------------------------------------------------------------
            // Every position streams through the reciprocal. The lane columns then
            // follow the stream nine cycles later to fetch x for each step length.
            PHASE_SEARCH: begin
                if (step[5:0] < k && step[6] == 1'b0) begin
                    issue_stream   = 1'b1;
                    issue_position = step[5:0];
                end
                if (step >= 7'd8 && step < {1'b0, k} + 7'd8)
                    issue_column = step[5:0] - 6'd8;
                if (step >= {1'b0, k} + 7'd12 && step < {1'b0, k} + 7'd12 + {1'b0, k_chunks}) begin
                    issue_kind   = KIND_UPDATE;
                    issue_column = (step[5:0] - k - 6'd12) * FACTOR_SIZE;
                    for (issue_lane = 0; issue_lane < FL; issue_lane = issue_lane + 1)
                        issue_lanes[issue_lane] = ({1'b0, issue_column} + issue_lane[6:0]) < {1'b0, k};
                end
                if (step == {1'b0, k} + {1'b0, k_chunks} + 7'd16) begin
                    step_next      = 7'd0;
                    phase_next     = PHASE_DROP;
                    drop_part_next = DROP_HEAD;
                end
            end

            // ----------------------------------------------------------------------
            // Drop: Givens downdate in frames of at least 13 cycles
            // ----------------------------------------------------------------------
            PHASE_DROP: begin
                if (drop_part == DROP_HEAD) begin
                    read_index_a = highest_drop;
                    read_index_b = highest_drop + 6'd1;
                    if (step == 7'd1) begin
                        do_drop = 1'b1;
                        if (highest_drop != k - 6'd1) begin
                            issue_kind          = KIND_START;
                            issue_column        = highest_drop;
                            issue_root_tag      = highest_drop;
                            issue_factor        = 1'b1;
                            issue_factor_dye    = read_dye_b;
                            issue_factor_column = highest_drop;
                            issue_factor_count  = 3'd2;
                        end
                    end
                    if ((step == 7'd3 && !rotating) || step == 7'd8) begin
                        step_next = 7'd0;
                        if (rotating) begin
                            drop_part_next = DROP_FRAMES;
                            row_next       = drop_position;
                        end else if (drop_mask == 40'd0) begin
                            phase_next     = PHASE_BACK;
                            back_part_next = (k == 6'd0) ? BACK_EMPTY : BACK_PROLOGUE;
                            row_next       = k - 6'd1;
                        end
                    end
                end else begin
                    issue_switch = step == 7'd0 && row != drop_position;
                    if (step == pivot_slot) begin
                        read_index_a    = row + 6'd1;
                        read_index_b    = row;
                        issue_kind      = KIND_PIVOT;
                        issue_next      = frame_next;
                        issue_column    = row;
                        issue_write_dye = read_dye_b;
                        issue_root_tag  = row + 6'd1;
                        if (frame_next) begin
                            issue_factor        = 1'b1;
                            issue_factor_dye    = read_dye_a;
                            issue_factor_column = row + 6'd2;
                            issue_factor_count  = 3'd1;
                        end
                    end else if (item_index[5:0] + 6'd1 < frame_items) begin
                        read_index_a        = row + 6'd1 + item_index[5:0];
                        issue_kind          = KIND_ROW;
                        issue_column        = row;
                        issue_write_dye     = read_dye_a;
                        issue_slot0         = step == 7'd0;
                        issue_a_load        = item_index == 7'd0;
                        issue_factor        = 1'b1;
                        issue_factor_dye    = read_dye_a;
                        issue_factor_column = row;
                        issue_factor_count  = 3'd2;
                    end else if (item_index[5:0] + 6'd1 == frame_items) begin
                        issue_kind   = KIND_ZROW;
                        issue_column = row;
                        issue_slot0  = step == 7'd0;
                    end
                    if (!frame_next && step == frame_length - 7'd3) begin
                        step_next = 7'd0;
                        if (drop_mask == 40'd0) begin
                            phase_next     = PHASE_BACK;
                            back_part_next = BACK_PROLOGUE;
                            row_next       = k - 6'd1;
                        end else begin
                            drop_part_next = DROP_HEAD;
                        end
                    end else if (step == frame_length - 7'd1) begin
                        step_next = 7'd0;
                        row_next  = row + 6'd1;
                    end
                end
            end

            // ----------------------------------------------------------------------
            // Result
            // ----------------------------------------------------------------------
            PHASE_RESULT: begin
                read_index_a = step[5:0] - 6'd2;
                if (step == 7'd1 && !result_free) begin
                    step_next = 7'd1;
                end else if (step == 7'd1) begin
                    do_clear = 1'b1;
                end else if (step >= 7'd2 && step < {1'b0, k} + 7'd2) begin
                    do_write = 1'b1;
                end else if (step == {1'b0, k} + 7'd2) begin
                    do_done   = 1'b1;
                    step_next = 7'd1;
                    if (rhs_valid) begin
                        do_take    = 1'b1;
                        phase_next = PHASE_START;
                    end else begin
                        phase_next = PHASE_IDLE;
                    end
                end
            end

            default: begin
                phase_next = PHASE_IDLE;
            end
        endcase

        // Top of the outer loop: the iteration cap, then a gradient
        if (do_gradient) begin
            step_next = 7'd0;
            if (cap_reached) begin
                do_cap     = 1'b1;
                phase_next = PHASE_RESULT;
            end else begin
                phase_next    = PHASE_GRADIENT;
                group_next    = 4'd0;
                position_next = 6'd0;
                issuing_next  = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // State registers
    // ------------------------------------------------------------------------------
    // ------------------------------------------------------------------------------
    // Active list
    // ------------------------------------------------------------------------------
    // Each position is written on its own: an add fills position k, a drop
    // moves every position above the dropped one down by one.
    genvar slot;
    generate
        for (slot = 0; slot < 40; slot = slot + 1) begin : active_slot
            wire [5:0] above;

            if (slot < 39) begin : inner
                assign above = active[6*(slot+1) +: 6];
            end else begin : last
                assign above = 6'd0;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    active[6*slot +: 6] <= 6'd0;
                else if (do_add && k == slot)
                    active[6*slot +: 6] <= entering;
                else if (do_drop && slot >= highest_drop)
                    active[6*slot +: 6] <= above;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          <= PHASE_IDLE;
            step           <= 7'd0;
            group          <= 4'd0;
            position       <= 6'd0;
            row            <= 6'd0;
            back_part      <= BACK_EMPTY;
            drop_part      <= DROP_HEAD;
            issuing        <= 1'b0;
            rotating       <= 1'b0;
            drop_position  <= 6'd0;
            k              <= 6'd0;
            entering       <= 6'd0;
            iterations     <= 8'd0;
            cap_flag       <= 1'b0;
            dependent_flag <= 1'b0;
            event_tag      <= 16'd0;
            mask           <= 40'd0;
            excluded       <= 40'd0;
            drop_index     <= 6'd0;
            mask_clear     <= 1'b0;
        end else begin
            phase     <= phase_next;
            step      <= step_next;
            group     <= group_next;
            position  <= position_next;
            row       <= row_next;
            back_part <= back_part_next;
            drop_part <= drop_part_next;
            issuing   <= issuing_next;

            mask_clear <= do_drop;
            if (mask_clear)
                mask[drop_index] <= 1'b0;

            if (do_take) begin
                k              <= 6'd0;
                iterations     <= 8'd0;
                cap_flag       <= 1'b0;
                dependent_flag <= 1'b0;
                event_tag      <= rhs_tag;
                mask           <= 40'd0;
                excluded       <= 40'd0;
            end

            if (do_enter) begin
                entering   <= best_dye;
                iterations <= iterations + 8'd1;
            end

            if (do_count)
                iterations <= iterations + 8'd1;

            if (do_cap)
                cap_flag <= 1'b1;

            if (do_exclude) begin
                excluded[entering] <= 1'b1;
                dependent_flag     <= 1'b1;
            end

            if (do_add) begin
                mask[entering] <= 1'b1;
                k              <= k + 6'd1;
            end

            if (do_drop) begin
                drop_index    <= read_dye_a;
                drop_position <= highest_drop;
                rotating      <= highest_drop != k - 6'd1;
                k             <= k - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Micro-op pipeline
    // ------------------------------------------------------------------------------
    // Each field moves one stage a cycle. Stage s of a field is at slice s of
    // its pipe, and a control for stage s is decoded from stage s - 1.
    reg  [4*7-1:0]      pipe_kind;
    reg  [4-1:0]        pipe_first;
    reg  [7-1:0]        pipe_last;
    reg  [FL*6-1:0]     pipe_lanes;
    reg  [6*7-1:0]      pipe_column;
    reg  [6*7-1:0]      pipe_position;
    reg                 pipe_zero;
    reg                 pipe_fresh;
    reg  [4-1:0]        pipe_scale_fresh;
    reg  [6*7-1:0]      pipe_write_dye;
    reg  [4-1:0]        pipe_next;
    reg  [4-1:0]        pipe_slot0;
    reg  [7-1:0]        pipe_a_load;
    reg  [7-1:0]        pipe_scale;
    reg  [6*7-1:0]      pipe_scale_row;
    reg  [7-1:0]        pipe_diagonal;
    reg  [6*4-1:0]      pipe_root_tag;


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_kind      <= {4*7{1'b0}};
            pipe_first     <= 4'd0;
            pipe_last      <= 7'd0;
            pipe_lanes     <= {FL*6{1'b0}};
            pipe_column    <= {6*7{1'b0}};
            pipe_position  <= {6*7{1'b0}};
            pipe_zero      <= 1'b0;
            pipe_fresh     <= 1'b0;
            pipe_scale_fresh <= 4'd0;
            pipe_write_dye <= {6*7{1'b0}};
            pipe_next      <= 4'd0;
            pipe_slot0     <= 4'd0;
            pipe_a_load    <= 7'd0;
            pipe_scale     <= 7'd0;
            pipe_scale_row <= {6*7{1'b0}};
            pipe_diagonal  <= 7'd0;
            pipe_root_tag  <= {6*4{1'b0}};
        end else begin
            pipe_kind      <= {pipe_kind[0 +: 4*6], issue_kind};
            pipe_first     <= {pipe_first[0 +: 3], issue_first};
            pipe_last      <= {pipe_last[0 +: 6], issue_last};
            pipe_lanes     <= {pipe_lanes[0 +: FL*5], issue_lanes};
            pipe_column    <= {pipe_column[0 +: 6*6], issue_column};
            pipe_position  <= {pipe_position[0 +: 6*6], issue_position};
            pipe_zero      <= issue_zero;
            pipe_fresh     <= issue_fresh;
            pipe_scale_fresh <= {pipe_scale_fresh[0 +: 3], issue_scale_fresh};
            pipe_write_dye <= {pipe_write_dye[0 +: 6*6], issue_write_dye};
            pipe_next      <= {pipe_next[0 +: 3], issue_next};
            pipe_slot0     <= {pipe_slot0[0 +: 3], issue_slot0};
            pipe_a_load    <= {pipe_a_load[0 +: 6], issue_a_load};
            pipe_scale     <= {pipe_scale[0 +: 6], issue_scale};
            pipe_scale_row <= {pipe_scale_row[0 +: 6*6], issue_scale_row};
            pipe_diagonal  <= {pipe_diagonal[0 +: 6], issue_diagonal_scale};
            pipe_root_tag  <= {pipe_root_tag[0 +: 6*3], issue_root_tag};
        end
    end

    wire [3:0]       kind0      = pipe_kind[0 +: 4];
    wire [3:0]       kind2      = pipe_kind[8 +: 4];
    wire [3:0]       kind3      = pipe_kind[12 +: 4];
    wire [3:0]       kind4      = pipe_kind[16 +: 4];
    wire [3:0]       kind5      = pipe_kind[20 +: 4];
    wire [3:0]       kind6      = pipe_kind[24 +: 4];
    wire             first0     = pipe_first[0];
    wire             first2     = pipe_first[2];
    wire             first3     = pipe_first[3];
    wire             last3      = pipe_last[3];
    wire             last4      = pipe_last[4];
    wire             last6      = pipe_last[6];
    wire [FL-1:0]    lanes0     = pipe_lanes[0 +: FL];
    wire [FL-1:0]    lanes4     = pipe_lanes[FL*4 +: FL];
    wire [FL-1:0]    lanes5     = pipe_lanes[FL*5 +: FL];
    wire [5:0]       column0    = pipe_column[0 +: 6];
    wire [5:0]       column2    = pipe_column[12 +: 6];
    wire [5:0]       column3    = pipe_column[18 +: 6];
    wire [5:0]       column4    = pipe_column[24 +: 6];
    wire [5:0]       column5    = pipe_column[30 +: 6];
    wire [5:0]       column6    = pipe_column[36 +: 6];
    wire [5:0]       position0  = pipe_position[0 +: 6];
    wire [5:0]       position3  = pipe_position[18 +: 6];
    wire [5:0]       position4  = pipe_position[24 +: 6];
    wire [5:0]       position6  = pipe_position[36 +: 6];
    wire [5:0]       write_dye6 = pipe_write_dye[36 +: 6];
    wire             next0      = pipe_next[0];
    wire             next3      = pipe_next[3];
    wire             slot0_3    = pipe_slot0[3];
    wire             a_load6    = pipe_a_load[6];
    wire             scale3     = pipe_scale[3];
    wire             fresh3     = pipe_scale_fresh[3];
    wire             scale4     = pipe_scale[4];
    wire             scale6     = pipe_scale[6];
    wire [5:0]       scale_row3 = pipe_scale_row[18 +: 6];
    wire [5:0]       scale_row6 = pipe_scale_row[36 +: 6];
    wire             diagonal3  = pipe_diagonal[3];
    wire             diagonal4  = pipe_diagonal[4];
    wire             diagonal6  = pipe_diagonal[6];
    wire [5:0]       root_tag3  = pipe_root_tag[18 +: 6];

    // ------------------------------------------------------------------------------
    // Stage 0 outputs
    // ------------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gram_read          <= 1'b0;
            gram_row           <= 6'd0;
            gram_quad          <= 4'd0;
            factor_read        <= 1'b0;
            factor_read_dye    <= 6'd0;
            factor_read_column <= 6'd0;
            factor_read_count  <= 3'd0;
            stream             <= 1'b0;
            stream_tag         <= 6'd0;
            frame_switch       <= 1'b0;
        end else begin
            gram_read          <= issue_gram;
            gram_row           <= issue_gram_row;
            gram_quad          <= issue_gram_quad;
            factor_read        <= issue_factor;
            factor_read_dye    <= issue_factor_dye;
            factor_read_column <= issue_factor_column;
            factor_read_count  <= issue_factor_count;
            stream             <= issue_stream;
            stream_tag         <= issue_position;
            frame_switch       <= issue_switch;
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 1: operand selection
    // ------------------------------------------------------------------------------
    reg  [3*LANES-1:0] a_select_next;
    reg  [3*LANES-1:0] b_select_next;
    reg  [2*LANES-1:0] c_select_next;
    reg  [FL-1:0]      partner_next;
    reg  [2:0]         a_choice;
    reg  [2:0]         b_choice;
    reg                partner_choice;
    reg  [1:0]         lane_offset;

    // Lane l reads FA l and bank l, or those of its partner l ^ 2. A Givens
    // row on columns c and c + 1 has the lanes at offsets 0 and 2 from c read
    // column c and those at offsets 1 and 3 read column c + 1, which puts the
    // lanes at offsets 2 and 3 on their partner.
    always @(*) begin
        for (select_lane = 0; select_lane < LANES; select_lane = select_lane + 1) begin
            a_choice       = A_ZERO;
            b_choice       = B_ZERO;
            partner_choice = 1'b0;
            lane_offset    = select_lane[1:0] - column0[1:0];
            if (kind0 == KIND_GRADIENT) begin
                a_choice = A_GRAM;
                b_choice = pipe_zero ? B_ZERO : B_X;
            end else if (select_lane < FL) begin
                case (kind0)
                    KIND_DOT: begin
                        a_choice = A_FACTOR;
                        b_choice = lanes0[select_lane] ? B_WORK : B_ZERO;
                    end
                    KIND_SQUARE: begin
                        a_choice = A_WORK;
                        b_choice = lanes0[select_lane] ? B_WORK : B_ZERO;
                    end
                    KIND_ZDOT: begin
                        a_choice = A_WORK;
                        b_choice = lanes0[select_lane] ? B_Z : B_ZERO;
                    end
                    KIND_BACK: begin
                        a_choice = A_FACTOR;
                        b_choice = B_SOLUTION;
                    end
                    KIND_UPDATE: begin
                        a_choice = A_ALPHA;
                        b_choice = B_STEP;
                    end
                    KIND_ROW: begin
                        a_choice       = (lane_offset == 2'd1 || lane_offset == 2'd2) ? A_FRAME_B : A_FRAME_A;
                        b_choice       = B_FACTOR;
                        partner_choice = lane_offset[1];
                    end
                    KIND_ZROW: begin
                        a_choice       = (lane_offset == 2'd1 || lane_offset == 2'd2) ? A_FRAME_B : A_FRAME_A;
                        b_choice       = B_Z;
                        partner_choice = lane_offset[1];
                    end
                    KIND_PIVOT: begin
                        if (lane_offset == 2'd2) begin
                            a_choice = A_FACTOR;
                            b_choice = B_FACTOR;
                        end
                    end
                    KIND_START: begin
                        if (!lane_offset[1]) begin
                            a_choice = A_FACTOR;
                            b_choice = B_FACTOR;
                        end
                    end
                    default: begin
                        a_choice = A_ZERO;
                    end
                endcase
            end
            a_select_next[3*select_lane +: 3] = a_choice;
            b_select_next[3*select_lane +: 3] = b_choice;
            if (kind0 == KIND_UPDATE)
                c_select_next[2*select_lane +: 2] = 2'd1;
            else if (kind0 == KIND_BACK && pipe_fresh)
                c_select_next[2*select_lane +: 2] = 2'd2;
            else
                c_select_next[2*select_lane +: 2] = 2'd0;
            if (select_lane < FL)
                partner_next[select_lane] = partner_choice;
        end
    end

    // An x scalar read loads x_index at the same edge as the row selects.
    // The move of a downdate frame reads x[j + 1] on the row that its z
    // rotation already selects, so it needs no row of its own.
    reg          x_row_override;
    reg  [5:0]   x_read_index;

    always @(*) begin
        x_row_override = 1'b1;
        x_read_index   = x_index;
        if (kind0 == KIND_GRADIENT) begin
            x_read_index = position0;
        end else if (issue_stream) begin
            x_read_index = issue_position;
        end else if (phase == PHASE_RESULT) begin
            x_read_index = step[5:0] - 6'd1;
        end else begin
            x_row_override = 1'b0;
            if (kind0 == KIND_ZROW)
                x_read_index = column0 + 6'd1;
        end
    end

    // Each vector lane port gets its row as a one-hot select, decoded here
    // so that the wide read multiplexers see registers only. The lane of an
    // x scalar read takes the row of its position, and every other lane the
    // row of the column. In the line search the column trails the stream by
    // nine positions, which gives the tagged read of x its row.
    wire [5:0]               read_base     = column0 / FACTOR_SIZE;
    wire [5:0]               read_skew     = column0 % FACTOR_SIZE;
    wire [5:0]               x_read_lane   = x_read_index % FACTOR_SIZE;
    wire [5:0]               x_read_row    = x_read_index / FACTOR_SIZE;
    reg  [READ_ROWS*FL-1:0]  read_rows_next;
    integer                  read_lane;
    integer                  read_row;

    always @(*) begin
        for (read_lane = 0; read_lane < FL; read_lane = read_lane + 1)
            for (read_row = 0; read_row < READ_ROWS; read_row = read_row + 1)
                if (x_row_override && x_read_lane == read_lane[5:0])
                    read_rows_next[READ_ROWS*read_lane + read_row] = x_read_row == read_row[5:0];
                else
                    read_rows_next[READ_ROWS*read_lane + read_row] =
                        (read_base + ((read_lane[5:0] < read_skew) ? 6'd1 : 6'd0)) == read_row[5:0];
    end

    // A pivot's feedback goes to lane 0, or to lane 1 while lane 0 holds the
    // pivot entry (column mod 4 = 2).
    wire feedback_issue = kind0 == KIND_PIVOT && next0;
    wire pivot_on_lane0 = column0[1:0] == 2'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_a_select         <= {3*LANES{1'b0}};
            lane_b_select         <= {3*LANES{1'b0}};
            lane_c_select         <= {2*LANES{1'b0}};
            lane_partner_select   <= {FL{1'b0}};
            lane_column           <= 6'd0;
            lane_read_rows        <= {READ_ROWS*FL{1'b0}};
            constant_load         <= 1'b0;
            constant_select       <= 2'd0;
            frame_load            <= 2'd0;
            frame_rotate_a        <= 2'd0;
            frame_rotate_b        <= 2'd0;
            lane_feedback_next    <= 2'd0;
        end else begin
            lane_a_select         <= a_select_next;
            lane_b_select         <= b_select_next;
            lane_c_select         <= c_select_next;
            lane_partner_select   <= partner_next;
            lane_column           <= column0;
            lane_read_rows        <= read_rows_next;
            constant_load         <= (kind0 == KIND_DOT || kind0 == KIND_SQUARE) && first0;
            constant_select       <= entering[1:0];
            frame_load            <= (kind0 == KIND_START) ? 2'd1 : (kind0 == KIND_PIVOT && next0) ? 2'd2 : 2'd0;
            frame_rotate_a        <= column0[1:0];
            frame_rotate_b        <= column0[1:0] + ((kind0 == KIND_START) ? 2'd1 : 2'd2);
            lane_feedback_next[0] <= feedback_issue && !pivot_on_lane0;
            lane_feedback_next[1] <= feedback_issue && pivot_on_lane0;
        end
    end

    // Three or five lanes cross the Gram store's quads, and only then does a
    // lane select its Gram entry.
    generate
        if (SOLVER_LANES != 4) begin : gram_window
            reg [2*LANES-1:0] gram_rotate;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    gram_rotate <= {2*LANES{1'b0}};
                else
                    gram_rotate <= {LANES{column0[1:0]}};
            end

            assign lane_gram_rotate = gram_rotate;
        end else begin : gram_aligned
            assign lane_gram_rotate = {2*LANES{1'b0}};
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Stage 3: right-hand side
    // ------------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rhs_index <= 6'd0;
        end else begin
            if (kind2 == KIND_GRADIENT && first2)
                rhs_index <= column2;
            else if (kind2 == KIND_ZDOT && first2)
                rhs_index <= entering;
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 4: accumulate and scale operands
    // ------------------------------------------------------------------------------
    wire dot3 = kind3 == KIND_DOT || kind3 == KIND_SQUARE || kind3 == KIND_ZDOT;
    wire row3 = kind3 == KIND_ROW || kind3 == KIND_ZROW;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_update_mode  <= UPDATE_NONE;
            lane_force_zero   <= {LANES{1'b0}};
            accumulate_mode   <= 2'd0;
            operand_mode      <= 3'd0;
            r_load            <= 1'b0;
            r_index           <= 6'd0;
            root_sum          <= 1'b0;
            root_diagonal     <= 1'b0;
            root_tag          <= 6'd0;
            scale_source_next <= 2'd0;
            pair_rotate       <= 2'd0;
        end else begin
            pair_rotate <= column3[1:0];

            case (kind3)
                KIND_GRADIENT: lane_update_mode <= first3 ? UPDATE_FIRST : UPDATE_NEXT;
                KIND_BACK:     lane_update_mode <= UPDATE_BACK;
                KIND_UPDATE:   lane_update_mode <= UPDATE_X;
                default:       lane_update_mode <= UPDATE_NONE;
            endcase
            for (force_lane = 0; force_lane < LANES; force_lane = force_lane + 1)
                lane_force_zero[force_lane] <= (column3 + force_lane[5:0]) == winner;

            if (!dot3)
                accumulate_mode <= 2'd0;
            else if (!first3)
                accumulate_mode <= 2'd3;
            else
                accumulate_mode <= (kind3 == KIND_ZDOT) ? 2'd2 : 2'd1;

            if (dot3 && last3)
                operand_mode <= 3'd1;
            else if (kind3 == KIND_ROW || kind3 == KIND_ZROW)
                operand_mode <= 3'd3;
            else if (kind3 == KIND_PIVOT)
                operand_mode <= 3'd4;
            else if (scale3)
                operand_mode <= fresh3 ? 3'd5 : 3'd2;
            else
                operand_mode <= 3'd0;

            r_load        <= ((kind3 == KIND_DOT || kind3 == KIND_ZDOT) && last3) || scale3;
            r_index       <= scale3 ? scale_row3 : position3;
            root_sum      <= kind3 == KIND_START || (kind3 == KIND_PIVOT && next3);
            root_diagonal <= kind3 == KIND_SQUARE && last3;

            // The reduction registers its own copy of the source a cycle
            // later, beside the scale multipliers.
            if (row3)
                scale_source_next <= slot0_3 ? 2'd1 : 2'd2;
            else if (kind3 == KIND_PIVOT)
                scale_source_next <= 2'd2;
            else if (diagonal3)
                scale_source_next <= 2'd1;
            else
                scale_source_next <= 2'd0;
            if (kind3 == KIND_START || (kind3 == KIND_PIVOT && next3))
                root_tag <= root_tag3;
            else if (kind4 == KIND_SQUARE && last4)
                root_tag <= position4;
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 5: lane write-back and scale multipliers
    // ------------------------------------------------------------------------------
    wire row4 = kind4 == KIND_ROW || kind4 == KIND_ZROW;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_gradient_finish <= 1'b0;
            lane_write_column    <= 6'd0;
            lane_write_enable    <= {FL{1'b0}};
            lane_write_x         <= 1'b0;
            scale_mode           <= 2'd0;
            diagonal_check       <= 1'b0;
        end else begin
            lane_gradient_finish <= kind4 == KIND_GRADIENT && last4;
            lane_write_column    <= column4;
            lane_write_enable    <= (kind4 == KIND_BACK || kind4 == KIND_UPDATE) ? lanes4 : {FL{1'b0}};
            lane_write_x         <= kind4 == KIND_UPDATE;

            if (row4)
                scale_mode <= 2'd2;
            else if (((kind4 == KIND_DOT || kind4 == KIND_ZDOT) && last4) || scale4 || diagonal4 || kind4 == KIND_PIVOT)
                scale_mode <= 2'd1;
            else
                scale_mode <= 2'd0;

            diagonal_check <= kind4 == KIND_SQUARE && last4;
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 7: result writes
    // ------------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_write        <= 2'd0;
            factor_write_dye    <= 6'd0;
            factor_write_column <= 6'd0;
            work_write          <= 1'b0;
            work_write_index    <= 6'd0;
            z_write             <= 2'd0;
            z_write_index       <= 6'd0;
            a_next_load         <= 1'b0;
        end else begin
            if ((kind6 == KIND_DOT && last6) || kind6 == KIND_PIVOT || (diagonal6 && !floor_flag))
                factor_write <= 2'b01;
            else if (kind6 == KIND_ROW)
                factor_write <= 2'b11;
            else
                factor_write <= 2'b00;
            factor_write_dye    <= write_dye6;
            factor_write_column <= (kind6 == KIND_DOT || diagonal6) ? position6 : column6;

            work_write       <= (kind6 == KIND_DOT && last6) || scale6;
            work_write_index <= scale6 ? scale_row6 : position6;

            if (kind6 == KIND_ZDOT && last6)
                z_write <= 2'b01;
            else if (kind6 == KIND_ZROW)
                z_write <= 2'b11;
            else
                z_write <= 2'b00;
            z_write_index <= (kind6 == KIND_ZDOT) ? position6 : column6;

            a_next_load <= kind6 == KIND_ROW && a_load6;
        end
    end

    // ------------------------------------------------------------------------------
    // Entering dye
    // ------------------------------------------------------------------------------
    // A group's gradients leave the lanes in stage 6. The best of the group is
    // found there, lowest lane first on a tie, and merged in stage 7 with the
    // best so far, which keeps an earlier group on a tie.
    wire [63:0] mask_wide     = {24'd0, mask};
    wire [63:0] excluded_wide = {24'd0, excluded};

    // Panel size, mask and exclusion are checked a stage early. None of them
    // changes while gradients are in the lanes.
    reg  [LANES-1:0] scan_eligible;
    reg  [LANES-1:0] eligible_next;
    reg  [5:0]       eligible_dye;
    integer          eligible_lane;

    always @(*) begin
        for (eligible_lane = 0; eligible_lane < LANES; eligible_lane = eligible_lane + 1) begin
            eligible_dye                 = column5 + eligible_lane[5:0];
            eligible_next[eligible_lane] = (eligible_dye < panel_dyes) && !mask_wide[eligible_dye] && !excluded_wide[eligible_dye];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scan_eligible <= {LANES{1'b0}};
        else
            scan_eligible <= eligible_next;
    end

    // Every pair of lanes is compared at once. A lane wins over a lower lane
    // only when strictly greater, which keeps the lowest lane on a tie.
    reg  [LANES-1:0]       scan_candidate;
    reg  [LANES*LANES-1:0] scan_greater;
    reg  [LANES-1:0]       scan_win;
    reg                    scan_valid;
    reg  [23:0]            scan_w;
    reg  [5:0]             scan_offset;
    wire [5:0]             scan_dye = scan_valid ? column6 + scan_offset : 6'd0;
    integer                other_lane;

    always @(*) begin
        for (scan_lane = 0; scan_lane < LANES; scan_lane = scan_lane + 1)
            scan_candidate[scan_lane] = scan_eligible[scan_lane]
                                        && ($signed(lane_results[24*scan_lane +: 24]) > $signed({1'b0, tolerance}));

        scan_greater = {LANES*LANES{1'b0}};
        for (scan_lane = 0; scan_lane < LANES; scan_lane = scan_lane + 1)
            for (other_lane = 0; other_lane < scan_lane; other_lane = other_lane + 1)
                scan_greater[LANES*scan_lane + other_lane] = $signed(lane_results[24*scan_lane +: 24])
                                                             > $signed(lane_results[24*other_lane +: 24]);

        for (scan_lane = 0; scan_lane < LANES; scan_lane = scan_lane + 1) begin
            scan_win[scan_lane] = scan_candidate[scan_lane];
            for (other_lane = 0; other_lane < LANES; other_lane = other_lane + 1) begin
                if (other_lane < scan_lane && scan_candidate[other_lane] && !scan_greater[LANES*scan_lane + other_lane])
                    scan_win[scan_lane] = 1'b0;
                if (other_lane > scan_lane && scan_candidate[other_lane] && scan_greater[LANES*other_lane + scan_lane])
                    scan_win[scan_lane] = 1'b0;
            end
        end

        scan_valid  = |scan_candidate;
        scan_w      = 24'd0;
        scan_offset = 6'd0;
        for (scan_lane = 0; scan_lane < LANES; scan_lane = scan_lane + 1) begin
            scan_w      = scan_w | ({24{scan_win[scan_lane]}} & lane_results[24*scan_lane +: 24]);
            scan_offset = scan_offset | ({6{scan_win[scan_lane]}} & scan_lane[5:0]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_pending <= 1'b0;
            group_valid   <= 1'b0;
            group_w       <= 24'd0;
            group_dye     <= 6'd0;
            best_valid    <= 1'b0;
            best_w        <= 24'd0;
            best_dye      <= 6'd0;
        end else begin
            group_pending <= kind6 == KIND_GRADIENT && last6;
            group_valid   <= scan_valid;
            group_w       <= scan_w;
            group_dye     <= scan_dye;
            if (do_gradient)
                best_valid <= 1'b0;
            else if (group_pending && group_valid && (!best_valid || $signed(group_w) > $signed(best_w))) begin
                best_valid <= 1'b1;
                best_w     <= group_w;
                best_dye   <= group_dye;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Line search
    // ------------------------------------------------------------------------------
    // Step lengths arrive in position order, so a strict compare keeps the
    // lowest position on a tie.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_best_valid <= 1'b0;
            alpha_best       <= 24'd0;
            winner           <= 6'd0;
            drop_mask        <= 40'd0;
        end else begin
            if (do_search) begin
                alpha_best_valid <= 1'b0;
                drop_mask        <= 40'd0;
            end else begin
                if (phase == PHASE_SEARCH && alpha_valid && (!alpha_best_valid || alpha < alpha_best)) begin
                    alpha_best_valid <= 1'b1;
                    alpha_best       <= alpha;
                    winner           <= search_position;
                end
                if (do_drop)
                    drop_mask[highest_drop] <= 1'b0;
                if (kind5 == KIND_UPDATE)
                    for (flag_lane = 0; flag_lane < FL; flag_lane = flag_lane + 1)
                        if (lanes5[flag_lane] && (lane_results[24*flag_lane + 23] || lane_results[24*flag_lane +: 24] == 24'd0))
                            drop_mask[column5 + flag_lane[5:0]] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Vector strobes and scalar indices
    // ------------------------------------------------------------------------------
    assign active_count = k;

    // A drop compacts x without a shift. Frame j of the downdate moves
    // x[j + 1] into x[j] beside its z rotation, and the positions still to be
    // dropped lie below every move.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_index         <= 6'd0;
            work_index      <= 6'd0;
            x_clear         <= 1'b0;
            x_move          <= 1'b0;
            x_write_index   <= 6'd0;
            x_copy          <= 1'b0;
            search          <= 1'b0;
            any_nonpositive <= 1'b0;
        end else begin
            x_index <= x_read_index;

            if (issue_stream)
                work_index <= issue_position;
            else if (scale3)
                work_index <= scale_row3;

            x_clear         <= do_x_clear;
            x_move          <= kind0 == KIND_ZROW;
            x_write_index   <= (kind0 == KIND_ZROW) ? column0 : k;
            x_copy          <= do_copy;
            search          <= phase_next == PHASE_SEARCH;
            any_nonpositive <= |nonpositive;
        end
    end

    // ------------------------------------------------------------------------------
    // Event handshakes
    // ------------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rhs_take          <= 1'b0;
            result_clear      <= 1'b0;
            result_write      <= 1'b0;
            result_dye        <= 6'd0;
            result_value      <= 24'd0;
            result_done       <= 1'b0;
            result_tag        <= 16'd0;
            result_active     <= 6'd0;
            result_iterations <= 8'd0;
            result_cap        <= 1'b0;
            result_dependent  <= 1'b0;
            busy              <= 1'b0;
            lanes_enable      <= 1'b0;
            vectors_enable    <= 1'b0;
        end else begin
            rhs_take     <= do_take;
            result_clear <= do_clear;
            result_write <= do_write;
            result_done  <= do_done;
            if (do_write) begin
                result_dye   <= read_dye_a;
                result_value <= x_scalar;
            end
            if (do_done) begin
                result_tag        <= event_tag;
                result_active     <= k;
                result_iterations <= iterations;
                result_cap        <= cap_flag;
                result_dependent  <= dependent_flag;
            end
            busy           <= phase_next != PHASE_IDLE || do_done;
            lanes_enable   <= phase_next != PHASE_IDLE || do_done;
            vectors_enable <= phase_next != PHASE_IDLE || do_done;
        end
    end

endmodule
