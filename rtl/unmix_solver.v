// ==============================================================================
// unmix_solver.v : active-set nonnegative least-squares solver
// ==============================================================================

module unmix_solver #(
    parameter SOLVER_LANES = 4
) (
    input          clk,
    input          clk_lanes,
    input          clk_vectors,
    input          rst_n,
    output         lanes_enable,
    output         vectors_enable,
    input  [5:0]   panel_dyes,
    input  [22:0]  tolerance,
    input  [7:0]   iteration_cap,
    input          rhs_valid,
    input  [15:0]  rhs_tag,
    output         rhs_take,
    output [5:0]   rhs_index,
    // The fifth entry feeds a fifth lane only
    // verilator lint_off UNUSEDSIGNAL
    input  [119:0] rhs_data,
    // verilator lint_on UNUSEDSIGNAL
    input          gram_access,
    input          gram_write,
    input  [9:0]   gram_word,
    input  [31:0]  gram_wdata,
    output [31:0]  gram_rdata,
    input          result_free,
    output         result_clear,
    output         result_write,
    output [5:0]   result_dye,
    output [23:0]  result_value,
    output         result_done,
    output [15:0]  result_tag,
    output [5:0]   result_active,
    output [7:0]   result_iterations,
    output         result_cap,
    output         result_dependent,
    output         busy
);

    localparam LANES        = SOLVER_LANES;
    localparam FACTOR_LANES = (SOLVER_LANES < 4) ? SOLVER_LANES : 4;
    localparam READ_ROWS    = (40 + FACTOR_LANES - 1) / FACTOR_LANES;
    localparam GRAM_ROTATE  = (SOLVER_LANES != 4);
    localparam GRAM_WIDTH   = GRAM_ROTATE ? 64 : 16;

    // ------------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------------
    wire                       gram_read;
    wire [5:0]                 gram_row;
    wire [3:0]                 gram_quad;
    // verilator lint_off UNUSEDSIGNAL
    wire [127:0]               gram_entries;
    // verilator lint_on UNUSEDSIGNAL

    wire                       factor_read;
    wire [5:0]                 factor_read_dye;
    wire [5:0]                 factor_read_column;
    wire [2:0]                 factor_read_count;
    wire [95:0]                factor_data;
    wire [1:0]                 factor_write;
    wire [5:0]                 factor_write_dye;
    wire [5:0]                 factor_write_column;

    wire [3*LANES-1:0]         lane_a_select;
    wire [3*LANES-1:0]         lane_b_select;
    wire [2*LANES-1:0]         lane_c_select;
    wire [2*LANES-1:0]         lane_gram_rotate;
    wire [FACTOR_LANES-1:0]    lane_partner_select;
    wire [1:0]                 lane_feedback_next;
    wire [2:0]                 lane_update_mode;
    wire [LANES-1:0]           lane_force_zero;
    wire                       lane_gradient_finish;
    wire [23:0]                alpha_best;
    wire [24*LANES-1:0]        lane_results;
    // A fifth lane takes part in gradients only, so its product is unread
    // verilator lint_off UNUSEDSIGNAL
    wire [48*LANES-1:0]        lane_products;
    // verilator lint_on UNUSEDSIGNAL
    wire [191:0]               reduce_products;

    wire [5:0]                 lane_column;
    wire [READ_ROWS*FACTOR_LANES-1:0] lane_read_rows;
    wire [5:0]                 x_index;
    wire [5:0]                 work_index;
    wire [5:0]                 r_index;
    wire [5:0]                 lane_write_column;
    wire [FACTOR_LANES-1:0]    lane_write_enable;
    wire                       lane_write_x;
    wire                       work_write;
    wire [5:0]                 work_write_index;
    wire [1:0]                 z_write;
    wire [5:0]                 z_write_index;
    wire                       x_clear;
    wire                       x_move;
    wire [5:0]                 x_write_index;
    wire                       x_copy;
    wire                       search;
    wire [5:0]                 active_count;
    wire [24*FACTOR_LANES-1:0] work_lanes;
    wire [24*FACTOR_LANES-1:0] z_lanes;
    wire [24*FACTOR_LANES-1:0] x_lanes;
    wire [24*FACTOR_LANES-1:0] work_banks;
    wire [23:0]                x_scalar;
    wire [22:0]                r_scalar;
    wire [FACTOR_LANES-1:0]    nonpositive;

    wire                       frame_switch;
    wire                       stream;
    wire [5:0]                 stream_tag;
    wire                       constant_load;
    wire [1:0]                 constant_select;
    wire [1:0]                 frame_load;
    wire [1:0]                 frame_rotate_a;
    wire [1:0]                 frame_rotate_b;
    wire [1:0]                 pair_rotate;
    wire [1:0]                 accumulate_mode;
    wire [2:0]                 operand_mode;
    wire                       r_load;
    wire                       root_sum;
    wire                       root_diagonal;
    wire [5:0]                 root_tag;
    wire [1:0]                 scale_mode;
    wire [1:0]                 scale_source_next;
    wire                       diagonal_check;
    wire                       a_next_load;
    wire [23:0]                result0;
    wire [23:0]                result1;
    wire                       alpha_valid;
    wire                       floor_flag;
    wire [23:0]                frame_a;
    wire [23:0]                frame_b;

    wire                       rsqrt_valid;
    wire [1:0]                 rsqrt_mode;
    wire [47:0]                rsqrt_value;
    wire [5:0]                 rsqrt_tag;
    wire                       root_valid;
    wire                       root_valid_next;
    // The step shift is at most 24
    // verilator lint_off UNUSEDSIGNAL
    wire [23:0]                root_value;
    wire [5:0]                 root_shift;
    wire [5:0]                 root_tag_out;
    // verilator lint_on UNUSEDSIGNAL
    wire [95:0]                z_ports;
    wire [95:0]                x_ports;
    wire [95:0]                work_ports;

    // Revision B taps the held drop index and the mask clear strobe
    // verilator lint_off UNUSEDSIGNAL
    wire [5:0]                 drop_index;
    wire                       mask_clear;
    // verilator lint_on UNUSEDSIGNAL

    // ------------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------------
    unmix_sequencer #(
        .SOLVER_LANES (LANES),
        .FACTOR_LANES (FACTOR_LANES),
        .READ_ROWS    (READ_ROWS)
    ) u_sequencer (
        .clk                  (clk),
        .rst_n                (rst_n),
        .panel_dyes           (panel_dyes),
        .tolerance            (tolerance),
        .iteration_cap        (iteration_cap),
        .rhs_valid            (rhs_valid),
        .rhs_tag              (rhs_tag),
        .rhs_take             (rhs_take),
        .rhs_index            (rhs_index),
        .result_free          (result_free),
        .result_clear         (result_clear),
        .result_write         (result_write),
        .result_dye           (result_dye),
        .result_value         (result_value),
        .result_done          (result_done),
        .result_tag           (result_tag),
        .result_active        (result_active),
        .result_iterations    (result_iterations),
        .result_cap           (result_cap),
        .result_dependent     (result_dependent),
        .busy                 (busy),
        .lanes_enable         (lanes_enable),
        .vectors_enable       (vectors_enable),
        .gram_read            (gram_read),
        .gram_row             (gram_row),
        .gram_quad            (gram_quad),
        .factor_read          (factor_read),
        .factor_read_dye      (factor_read_dye),
        .factor_read_column   (factor_read_column),
        .factor_read_count    (factor_read_count),
        .factor_write         (factor_write),
        .factor_write_dye     (factor_write_dye),
        .factor_write_column  (factor_write_column),
        .lane_a_select        (lane_a_select),
        .lane_b_select        (lane_b_select),
        .lane_c_select        (lane_c_select),
        .lane_gram_rotate     (lane_gram_rotate),
        .lane_partner_select  (lane_partner_select),
        .lane_feedback_next   (lane_feedback_next),
        .lane_update_mode     (lane_update_mode),
        .lane_force_zero      (lane_force_zero),
        .lane_gradient_finish (lane_gradient_finish),
        .alpha_best           (alpha_best),
        .lane_results         (lane_results),
        .lane_column          (lane_column),
        .lane_read_rows       (lane_read_rows),
        .x_index              (x_index),
        .work_index           (work_index),
        .r_index              (r_index),
        .lane_write_column    (lane_write_column),
        .lane_write_enable    (lane_write_enable),
        .lane_write_x         (lane_write_x),
        .work_write           (work_write),
        .work_write_index     (work_write_index),
        .z_write              (z_write),
        .z_write_index        (z_write_index),
        .x_clear              (x_clear),
        .x_move               (x_move),
        .x_write_index        (x_write_index),
        .x_copy               (x_copy),
        .search               (search),
        .active_count         (active_count),
        .x_scalar             (x_scalar),
        .nonpositive          (nonpositive),
        .frame_switch         (frame_switch),
        .stream               (stream),
        .stream_tag           (stream_tag),
        .constant_load        (constant_load),
        .constant_select      (constant_select),
        .frame_load           (frame_load),
        .frame_rotate_a       (frame_rotate_a),
        .frame_rotate_b       (frame_rotate_b),
        .pair_rotate          (pair_rotate),
        .accumulate_mode      (accumulate_mode),
        .operand_mode         (operand_mode),
        .r_load               (r_load),
        .root_sum             (root_sum),
        .root_diagonal        (root_diagonal),
        .root_tag             (root_tag),
        .scale_mode           (scale_mode),
        .scale_source_next    (scale_source_next),
        .diagonal_check       (diagonal_check),
        .a_next_load          (a_next_load),
        .alpha                (result0),
        .alpha_valid          (alpha_valid),
        .floor_flag           (floor_flag),
        .drop_index           (drop_index),
        .mask_clear           (mask_clear)
    );

    // ------------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------------
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            localparam PORT     = (lane < FACTOR_LANES) ? lane : 0;
            localparam FEEDBACK = (lane < 2) ? 1 : 0;

            wire        partner_select;
            wire [23:0] factor_own;
            wire [23:0] factor_partner;
            wire [23:0] z_own;
            wire [23:0] z_partner;
            wire        feedback_next;

            // Own and partner operands
            if (lane < FACTOR_LANES) begin : factor_lane
                assign partner_select = lane_partner_select[lane];
                assign factor_own     = factor_data[24*lane +: 24];
                assign factor_partner = factor_data[24*(lane ^ 2) +: 24];
                assign z_own          = z_ports[24*lane +: 24];
                assign z_partner      = z_ports[24*(lane ^ 2) +: 24];
            end else begin : gram_lane
                assign partner_select = 1'b0;
                assign factor_own     = 24'd0;
                assign factor_partner = 24'd0;
                assign z_own          = 24'd0;
                assign z_partner      = 24'd0;
            end

            // Pivot feedback
            if (FEEDBACK) begin : feedback_lane
                assign feedback_next = lane_feedback_next[lane];
            end else begin : plain_lane
                assign feedback_next = 1'b0;
            end

            unmix_lane #(
                .FEEDBACK    (FEEDBACK),
                .GRAM_ROTATE (GRAM_ROTATE)
            ) u_lane (
                .clk             (clk_lanes),
                .rst_n           (rst_n),
                .a_select        (lane_a_select[3*lane +: 3]),
                .b_select        (lane_b_select[3*lane +: 3]),
                .c_select        (lane_c_select[2*lane +: 2]),
                .partner_select  (partner_select),
                .gram_rotate     (lane_gram_rotate[2*lane +: 2]),
                .gram_entries    (gram_entries[16*lane +: GRAM_WIDTH]),
                .factor_own      (factor_own),
                .factor_partner  (factor_partner),
                .z_own           (z_own),
                .z_partner       (z_partner),
                .work_value      (work_lanes[24*PORT +: 24]),
                .x_value         (x_lanes[24*PORT +: 24]),
                .x_broadcast     (x_scalar),
                .alpha           (alpha_best),
                .frame_a         (frame_a),
                .frame_b         (frame_b),
                .solution        (result0),
                .feedback_next   (feedback_next),
                .feedback        (result1),
                .update_mode     (lane_update_mode),
                .force_zero      (lane_force_zero[lane]),
                .rhs_value       (rhs_data[24*lane +: 24]),
                .gradient_finish (lane_gradient_finish),
                .product         (lane_products[48*lane +: 48]),
                .result          (lane_results[24*lane +: 24])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Reduction and scale
    // ------------------------------------------------------------------------------
    generate
        if (LANES < 4) begin : narrow
            assign reduce_products = {{(192 - 48 * LANES){1'b0}}, lane_products};
            assign z_ports         = {{(96 - 24 * LANES){1'b0}}, z_lanes};
            assign x_ports         = {{(96 - 24 * LANES){1'b0}}, x_lanes};
            assign work_ports      = {{(96 - 24 * LANES){1'b0}}, work_banks};
        end else begin : wide
            assign reduce_products = lane_products[191:0];
            assign z_ports         = z_lanes;
            assign x_ports         = x_lanes;
            assign work_ports      = work_banks;
        end
    endgenerate

    unmix_reduce #(
        .FACTOR_LANES (FACTOR_LANES)
    ) u_reduce (
        .clk             (clk_lanes),
        .rst_n           (rst_n),
        .products        (reduce_products),
        .gram_entries    (gram_entries[63:0]),
        .factor_data     (factor_data),
        .rhs_value       (rhs_data[23:0]),
        .r_scalar        (r_scalar),
        .x_lanes         (x_ports),
        .z_lanes         (z_ports),
        .work_banks      (work_ports),
        .x_index         (x_index),
        .work_index      (work_index),
        .z_column        (lane_column),
        .x_scalar        (x_scalar),
        .frame_switch    (frame_switch),
        .stream          (stream),
        .stream_tag      (stream_tag),
        .search          (search),
        .constant_load   (constant_load),
        .constant_select (constant_select),
        .frame_load      (frame_load),
        .frame_rotate_a  (frame_rotate_a),
        .frame_rotate_b  (frame_rotate_b),
        .pair_rotate     (pair_rotate),
        .accumulate_mode (accumulate_mode),
        .operand_mode    (operand_mode),
        .r_load          (r_load),
        .root_sum        (root_sum),
        .root_diagonal   (root_diagonal),
        .root_tag        (root_tag),
        .scale_mode      (scale_mode),
        .scale_source_next (scale_source_next),
        .diagonal_check  (diagonal_check),
        .a_next_load     (a_next_load),
        .rsqrt_valid     (rsqrt_valid),
        .rsqrt_mode      (rsqrt_mode),
        .rsqrt_value     (rsqrt_value),
        .rsqrt_tag       (rsqrt_tag),
        .root_valid      (root_valid),
        .root_valid_next (root_valid_next),
        .root_value      (root_value),
        .root_shift      (root_shift[4:0]),
        .root_tag_out    (root_tag_out),
        .result0         (result0),
        .result1         (result1),
        .alpha_valid     (alpha_valid),
        .floor_flag      (floor_flag),
        .frame_a         (frame_a),
        .frame_b         (frame_b)
    );

    unmix_rsqrt u_rsqrt (
        .clk            (clk_lanes),
        .rst_n          (rst_n),
        .in_valid       (rsqrt_valid),
        .in_mode        (rsqrt_mode),
        .in_value       (rsqrt_value),
        .in_tag         (rsqrt_tag),
        .out_valid      (root_valid),
        .out_valid_next (root_valid_next),
        .out_value      (root_value),
        .out_shift      (root_shift),
        .out_tag        (root_tag_out)
    );

    // ------------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------------
    unmix_vectors #(
        .FACTOR_LANES (FACTOR_LANES),
        .READ_ROWS    (READ_ROWS)
    ) u_vectors (
        .clk               (clk_vectors),
        .lane_read_rows    (lane_read_rows),
        .work_lanes        (work_lanes),
        .z_lanes           (z_lanes),
        .x_lanes           (x_lanes),
        .work_index        (work_index),
        .work_banks        (work_banks),
        .r_index           (r_index),
        .r_scalar          (r_scalar),
        .active_count      (active_count),
        .nonpositive       (nonpositive),
        .lane_write_column (lane_write_column),
        .lane_write_enable (lane_write_enable),
        .lane_write_x      (lane_write_x),
        .lane_results      (lane_results[24*FACTOR_LANES-1:0]),
        .work_write        (work_write),
        .work_write_index  (work_write_index),
        .z_write           (z_write),
        .z_write_index     (z_write_index),
        .result0           (result0),
        .result1           (result1),
        .search            (search),
        .root_valid        (root_valid),
        .root_tag          (root_tag_out),
        .root_value        (root_value[22:0]),
        .x_copy            (x_copy),
        .x_clear           (x_clear),
        .x_move            (x_move),
        .x_write_index     (x_write_index),
        .x_scalar          (x_scalar)
    );

    // ------------------------------------------------------------------------------
    // Stores
    // ------------------------------------------------------------------------------
    unmix_gram_store #(
        .SOLVER_LANES (LANES)
    ) u_gram_store (
        .clk         (clk),
        .rst_n       (rst_n),
        .gram_access (gram_access),
        .gram_write  (gram_write),
        .gram_word   (gram_word),
        .gram_wdata  (gram_wdata),
        .gram_rdata  (gram_rdata),
        .read_enable (gram_read),
        .read_row    (gram_row),
        .read_quad   (gram_quad),
        .entries     (gram_entries)
    );

    unmix_factor_store u_factor_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_enable  (factor_read),
        .read_dye     (factor_read_dye),
        .read_column  (factor_read_column),
        .read_count   (factor_read_count),
        .read_data    (factor_data),
        .write_enable (factor_write),
        .write_dye    (factor_write_dye),
        .write_column (factor_write_column),
        .write_data0  (result0),
        .write_data1  (result1)
    );

endmodule
