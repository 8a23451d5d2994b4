// ==============================================================================
// unmix_vector_bank.v : x, work and z entries beside one factor lane
// ==============================================================================

module unmix_vector_bank #(
    parameter BANKS = 4,
    parameter LANE  = 0,
    parameter ROWS  = (40 + BANKS - 1) / BANKS
) (
    input               clk,

    input  [ROWS-1:0]   read_rows,
    output [23:0]       x_lane,
    output [23:0]       work_lane,
    output [23:0]       z_lane,
    input  [3:0]        work_row,
    output [23:0]       work_bank,

    input  [5:0]        active_count,
    output              nonpositive,

    input               lane_write_enable,
    input  [5:0]        lane_write_column,
    input               lane_write_x,
    input  [23:0]       lane_result,

    input               work_write,
    input  [5:0]        work_write_index,
    input  [1:0]        z_write,
    input  [5:0]        z_write_index,
    input  [23:0]       result0,
    input  [23:0]       result1,

    input               x_copy,
    input               x_clear,
    input               x_move,
    input  [5:0]        x_write_index,
    input  [23:0]       x_scalar
);

    localparam       HELD       = (40 - LANE + BANKS - 1) / BANKS;
    localparam [5:0] BANK_SIZE  = BANKS[5:0];
    localparam [5:0] BANK_INDEX = LANE[5:0];

    reg  [24*HELD-1:0] x;
    reg  [24*HELD-1:0] work;
    reg  [24*HELD-1:0] z;

    genvar row;

    // ------------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------------
    // A lane write of column c lands one row higher in the banks below c mod 4.
    wire [5:0] lane_base      = lane_write_column / BANK_SIZE;
    wire [5:0] lane_skew      = lane_write_column % BANK_SIZE;
    wire [5:0] lane_row       = lane_base + ((BANK_INDEX < lane_skew) ? 6'd1 : 6'd0);
    wire [5:0] z_upper_index  = z_write_index + 6'd1;

    // ------------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------------
    wire [HELD-1:0] nonpositive_rows;

    generate
        for (row = 0; row < HELD; row = row + 1) begin : entries
            localparam integer POSITION = row * BANKS + LANE;
            localparam [5:0]   ROW      = row;
            localparam [5:0]   ENTRY    = POSITION[5:0];

            wire lane_hit = lane_write_enable && lane_row == ROW;
            wire x_hit    = x_write_index == ENTRY;

            assign nonpositive_rows[row] = (ENTRY < active_count) && (work[24*row + 23] || ~|work[24*row +: 24]);

            always @(posedge clk) begin
                if (lane_hit && !lane_write_x)
                    work[24*row +: 24] <= lane_result;
                else if (work_write && work_write_index == ENTRY)
                    work[24*row +: 24] <= result0;

                if (x_copy)
                    x[24*row +: 24] <= work[24*row +: 24];
                else if (x_move && x_hit)
                    x[24*row +: 24] <= x_scalar;
                else if (lane_hit && lane_write_x)
                    x[24*row +: 24] <= lane_result;
                else if (x_clear && x_hit)
                    x[24*row +: 24] <= 24'd0;

                if (z_write[0] && z_write_index == ENTRY)
                    z[24*row +: 24] <= result0;
                else if (z_write[1] && z_upper_index == ENTRY)
                    z[24*row +: 24] <= result1;
            end
        end
    endgenerate

    assign nonpositive = |nonpositive_rows;

    // ------------------------------------------------------------------------------
    // Lane ports
    // ------------------------------------------------------------------------------
    reg  [23:0] x_read;
    reg  [23:0] work_read;
    reg  [23:0] z_read;
    integer     term;

    always @(*) begin
        x_read    = 24'd0;
        work_read = 24'd0;
        z_read    = 24'd0;
        for (term = 0; term < HELD; term = term + 1) begin
            x_read    = x_read | ({24{read_rows[term]}} & x[24*term +: 24]);
            work_read = work_read | ({24{read_rows[term]}} & work[24*term +: 24]);
            z_read    = z_read | ({24{read_rows[term]}} & z[24*term +: 24]);
        end
    end

    assign x_lane    = x_read;
    assign work_lane = work_read;
    assign z_lane    = z_read;

    // ------------------------------------------------------------------------------
    // Work scalar
    // ------------------------------------------------------------------------------
    assign work_bank = work[24 * work_row +: 24];

endmodule
