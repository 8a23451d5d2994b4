// ==============================================================================
// unmix_index_checks.sv : range checks on the sequencer's variable indices
// ==============================================================================
`timescale 1ns / 1ps

module unmix_index_checks #(
    parameter LANES = 4
) (
    input              clk,
    input              rst_n,
    input  [3:0]       phase,

    input  [5:0]       read_index_a,
    input  [5:0]       read_index_b,
    input              result_a,
    input              drop_a,
    input              gram_a,
    input              factor_a,
    input              write_a,
    input              factor_b,
    input              write_b,

    input              mask_clear,
    input  [5:0]       drop_index,
    input              entering_write,
    input  [5:0]       entering,
    input              update,
    input  [LANES-1:0] update_lanes,
    input  [5:0]       update_column,

    input              r_load,
    input  [5:0]       r_index,
    input              work_read,
    input  [5:0]       work_index
);

    localparam [6:0] ENTRIES = 7'd40;

    wire a_inside     = {1'b0, read_index_a} < ENTRIES;
    wire b_inside     = {1'b0, read_index_b} < ENTRIES;
    wire r_inside     = {1'b0, r_index} < ENTRIES;
    wire work_inside  = {1'b0, work_index} < ENTRIES;

    integer lane;

    // ------------------------------------------------------------------------------
    // Uses of an index
    // ------------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_n) begin
            assert (a_inside || !result_a) else $error("result dye read from list position %0d", read_index_a);
            assert (a_inside || !drop_a)   else $error("dropped dye read from list position %0d", read_index_a);
            assert (a_inside || !gram_a)   else $error("Gram row read from list position %0d", read_index_a);
            assert (a_inside || !factor_a) else $error("factor row read from list position %0d", read_index_a);
            assert (a_inside || !write_a)  else $error("factor write dye read from list position %0d", read_index_a);
            assert (b_inside || !factor_b) else $error("factor row read from list position %0d (port b)", read_index_b);
            assert (b_inside || !write_b)  else $error("pivot write dye read from list position %0d (port b)", read_index_b);

            assert (drop_index < 6'd40 || !mask_clear)   else $error("mask bit %0d cleared", drop_index);
            assert (entering < 6'd40 || !entering_write) else $error("mask or exclusion bit %0d set", entering);
            if (update)
                for (lane = 0; lane < LANES; lane = lane + 1)
                    assert ({1'b0, update_column} + lane[6:0] < ENTRIES || !update_lanes[lane])
                        else $error("drop flag %0d set from lane %0d", {1'b0, update_column} + lane[6:0], lane);

            assert (r_inside || !r_load)       else $error("reciprocal read at entry %0d", r_index);
            assert (work_inside || !work_read) else $error("work scalar read at entry %0d", work_index);
        end
    end

    // ------------------------------------------------------------------------------
    // Unused out-of-range indices
    // ------------------------------------------------------------------------------
    // Each value above the list that an index takes is reported once for each
    // phase, to show which states the runs reach.
    reg [23:0] noted_a    [0:15];
    reg [23:0] noted_b    [0:15];
    reg [23:0] noted_r    [0:15];
    reg [23:0] noted_work [0:15];
    integer    entry;

    initial begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
            noted_a[entry]    = 24'd0;
            noted_b[entry]    = 24'd0;
            noted_r[entry]    = 24'd0;
            noted_work[entry] = 24'd0;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (!a_inside && !noted_a[phase][read_index_a - 6'd40]) begin
                noted_a[phase][read_index_a - 6'd40] <= 1'b1;
                $display("index check: read_index_a at %0d in phase %0d (%0.3f ns)", read_index_a, phase, $realtime);
            end
            if (!b_inside && !noted_b[phase][read_index_b - 6'd40]) begin
                noted_b[phase][read_index_b - 6'd40] <= 1'b1;
                $display("index check: read_index_b at %0d in phase %0d (%0.3f ns)", read_index_b, phase, $realtime);
            end
            if (!r_inside && !noted_r[phase][r_index - 6'd40]) begin
                noted_r[phase][r_index - 6'd40] <= 1'b1;
                $display("index check: r_index at %0d in phase %0d (%0.3f ns)", r_index, phase, $realtime);
            end
            if (!work_inside && !noted_work[phase][work_index - 6'd40]) begin
                noted_work[phase][work_index - 6'd40] <= 1'b1;
                $display("index check: work_index at %0d in phase %0d (%0.3f ns)", work_index, phase, $realtime);
            end
        end
    end

endmodule

// ------------------------------------------------------------------------------
// Binding
// ------------------------------------------------------------------------------
// The connections are expressions in the sequencer's own scope, so its phase
// and op codes are not repeated here. A netlist has no unmix_sequencer, and
// the checks then bind to nothing.
bind unmix_sequencer unmix_index_checks #(
    .LANES (FL)
) u_index_checks (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .read_index_a   (read_index_a),
    .read_index_b   (read_index_b),
    .result_a       (do_write),
    .drop_a         (do_drop),
    .gram_a         (issue_gram && (phase == PHASE_FORWARD || (phase == PHASE_GRADIENT && k != 6'd0))),
    .factor_a       (issue_factor && !(phase == PHASE_DROP && drop_part == DROP_HEAD)),
    .write_a        (issue_kind == KIND_ROW),
    .factor_b       (issue_factor && phase == PHASE_DROP && drop_part == DROP_HEAD),
    .write_b        (issue_kind == KIND_PIVOT),
    .mask_clear     (mask_clear),
    .drop_index     (drop_index),
    .entering_write (do_add || do_exclude),
    .entering       (entering),
    .update         (kind5 == KIND_UPDATE),
    .update_lanes   (lanes5),
    .update_column  (column5),
    .r_load         (r_load),
    .r_index        (r_index),
    .work_read      (stream || operand_mode == 3'd2),
    .work_index     (work_index)
);
