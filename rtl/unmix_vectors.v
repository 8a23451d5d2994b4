// ==============================================================================
// unmix_vectors.v : banks of x, work and z, and the reciprocals r
// ==============================================================================

module unmix_vectors #(
    parameter FACTOR_LANES = 4,
    parameter READ_ROWS    = (40 + FACTOR_LANES - 1) / FACTOR_LANES
) (
    input                               clk,

    input  [READ_ROWS*FACTOR_LANES-1:0] lane_read_rows,
    output [24*FACTOR_LANES-1:0]        work_lanes,
    output [24*FACTOR_LANES-1:0]        z_lanes,
    output [24*FACTOR_LANES-1:0]        x_lanes,

    input  [5:0]                        work_index,
    output [24*FACTOR_LANES-1:0]        work_banks,
    input  [5:0]                        r_index,
    output [22:0]                       r_scalar,
    input  [5:0]                        active_count,
    output [FACTOR_LANES-1:0]           nonpositive,

    input  [5:0]                        lane_write_column,
    input  [FACTOR_LANES-1:0]           lane_write_enable,
    input                               lane_write_x,
    input  [24*FACTOR_LANES-1:0]        lane_results,

    input                               work_write,
    input  [5:0]                        work_write_index,
    input  [1:0]                        z_write,
    input  [5:0]                        z_write_index,
    input  [23:0]                       result0,
    input  [23:0]                       result1,
    input                               search,
    input                               root_valid,
    input  [5:0]                        root_tag,
    input  [22:0]                       root_value,
    input                               x_copy,
    input                               x_clear,
    input                               x_move,
    input  [5:0]                        x_write_index,
    input  [23:0]                       x_scalar
);

    localparam       ENTRIES = 40;
    localparam [5:0] SIZE    = FACTOR_LANES[5:0];

    // ------------------------------------------------------------------------------
    // Banks of x, work and z
    // ------------------------------------------------------------------------------
    // Every position is below 40, so the row fits in four bits
    // verilator lint_off UNUSEDSIGNAL
    wire [5:0] work_row = work_index / SIZE;
    // verilator lint_on UNUSEDSIGNAL

    genvar lane;
    genvar entry;

    generate
        for (lane = 0; lane < FACTOR_LANES; lane = lane + 1) begin : banks
            unmix_vector_bank #(
                .BANKS (FACTOR_LANES),
                .LANE  (lane),
                .ROWS  (READ_ROWS)
            ) u_bank (
                .clk               (clk),
                .read_rows         (lane_read_rows[READ_ROWS*lane +: READ_ROWS]),
                .x_lane            (x_lanes[24*lane +: 24]),
                .work_lane         (work_lanes[24*lane +: 24]),
                .z_lane            (z_lanes[24*lane +: 24]),
                .work_row          (work_row[3:0]),
                .work_bank         (work_banks[24*lane +: 24]),
                .active_count      (active_count),
                .nonpositive       (nonpositive[lane]),
                .lane_write_enable (lane_write_enable[lane]),
                .lane_write_column (lane_write_column),
                .lane_write_x      (lane_write_x),
                .lane_result       (lane_results[24*lane +: 24]),
                .work_write        (work_write),
                .work_write_index  (work_write_index),
                .z_write           (z_write),
                .z_write_index     (z_write_index),
                .result0           (result0),
                .result1           (result1),
                .x_copy            (x_copy),
                .x_clear           (x_clear),
                .x_move            (x_move),
                .x_write_index     (x_write_index),
                .x_scalar          (x_scalar)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Reciprocal diagonal
    // ------------------------------------------------------------------------------
    reg  [23*ENTRIES-1:0] r;

    assign r_scalar = r[23 * r_index +: 23];

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : store
            always @(posedge clk) begin
                if (root_valid && !search && root_tag == entry)
                    r[23*entry +: 23] <= root_value;
            end
        end
    endgenerate

endmodule
