// ==============================================================================
// unmix_projection.v : spectra correlation into the right-hand side
// ==============================================================================

module unmix_projection (
    input              clk,
    input              clk_mac,
    input              rst_n,
    output             mac_enable,
    input      [5:0]   panel_dyes,
    input              event_valid,
    input      [15:0]  event_tag,
    input              event_slot,
    output             event_release,
    output             area_enable,
    output     [7:0]   area_address,
    // verilator lint_off UNUSEDSIGNAL
    input      [31:0]  area_rdata,
    // verilator lint_on UNUSEDSIGNAL
    input              spectra_access,
    input              table_write,
    input      [9:0]   table_word,
    input      [31:0]  table_wdata,
    output     [31:0]  spectra_rdata,
    input              solver_busy,
    output reg         rhs_valid,
    output reg [15:0]  rhs_tag,
    input              rhs_take,
    input      [5:0]   rhs_index,
    output reg [119:0] rhs_data,
    output             busy
);

    localparam [5:0] CHANNEL_LAST = 6'd47;
    localparam [8:0] ADDRESS_LAST = 9'd479;
    localparam [9:0] LOWER_WORDS  = 10'd480;
    localparam       DYES         = 40;
    localparam       PAIRS        = 20;

    // ------------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------------
    // Dye pair is the outer loop and channel the inner one. Pairs 0 to 9 are in
    // SP0 and pairs 10 to 19 in SP1, each starting at macro address 0.
    reg        issuing;
    reg [5:0]  channel;
    reg [4:0]  pair;
    reg [8:0]  spectra_address;
    reg        spectra_upper;
    reg        read_slot;
    reg [4:0]  write_pair;
    reg [4:1]  stage_valid;
    reg [4:1]  stage_first;
    reg [4:1]  stage_last;
    reg [12:5] resolve;
    reg [2:1]  stage_upper;

    wire [4:0] pair_last   = panel_dyes[5:1] - {4'd0, !panel_dyes[0]};
    wire       channel_end = (channel == CHANNEL_LAST);
    wire       pair_end    = (pair == pair_last);
    wire       pipeline    = (|stage_valid) | (|resolve);
    wire       start       = event_valid & !issuing & !pipeline & !rhs_valid;
    wire       fill_write  = resolve[12];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing         <= 1'b0;
            channel         <= 6'd0;
            pair            <= 5'd0;
            spectra_address <= 9'd0;
            spectra_upper   <= 1'b0;
            read_slot       <= 1'b0;
            rhs_valid       <= 1'b0;
            write_pair      <= 5'd0;
        end else begin
            if (start) begin
                issuing         <= 1'b1;
                channel         <= 6'd0;
                pair            <= 5'd0;
                spectra_address <= 9'd0;
                spectra_upper   <= 1'b0;
                read_slot       <= event_slot;
            end else if (issuing) begin
                if (channel_end) begin
                    channel <= 6'd0;
                    pair    <= pair + 5'd1;
                    if (pair_end)
                        issuing <= 1'b0;
                end else begin
                    channel <= channel + 6'd1;
                end

                if (spectra_address == ADDRESS_LAST) begin
                    spectra_address <= 9'd0;
                    spectra_upper   <= 1'b1;
                end else begin
                    spectra_address <= spectra_address + 9'd1;
                end
            end

            if (fill_write) begin
                if (write_pair == pair_last) begin
                    write_pair <= 5'd0;
                    rhs_valid  <= 1'b1;
                end else begin
                    write_pair <= write_pair + 5'd1;
                end
            end else if (rhs_take) begin
                rhs_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start)
            rhs_tag <= event_tag;
    end

    assign event_release = issuing & channel_end & pair_end;
    assign area_enable   = issuing;
    assign area_address  = {1'b0, read_slot, channel};

    // ------------------------------------------------------------------------------
    // Pipeline flags
    // ------------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
            stage_first <= 4'd0;
            stage_last  <= 4'd0;
            resolve     <= 8'd0;
            stage_upper <= 2'd0;
        end else begin
            stage_valid <= {stage_valid[3:1], issuing};
            stage_first <= {stage_first[3:1], issuing & (channel == 6'd0)};
            stage_last  <= {stage_last[3:1], issuing & channel_end};
            resolve     <= {resolve[11:5], stage_valid[4] & stage_last[4]};
            stage_upper <= {stage_upper[1], spectra_upper};
        end
    end

    assign busy       = issuing | pipeline | rhs_valid;
    assign mac_enable = pipeline | rhs_take | solver_busy;

    // ------------------------------------------------------------------------------
    // Spectra store
    // ------------------------------------------------------------------------------
    // Port 0 of each macro serves the table port while the engine is idle and
    // projection reads otherwise. The registers refuse table access while busy.
    wire        table_upper   = (table_word >= LOWER_WORDS);
    wire [8:0]  table_offset  = table_word[8:0] - LOWER_WORDS[8:0];
    wire [8:0]  table_address = table_upper ? table_offset : table_word[8:0];
    wire        table_lower   = spectra_access & !table_upper;
    wire        table_higher  = spectra_access & table_upper;
    wire        lower_enable  = table_lower | (issuing & !spectra_upper);
    wire        upper_enable  = table_higher | (issuing & spectra_upper);
    wire [8:0]  port_address  = spectra_access ? table_address : spectra_address;
    wire [31:0] lower_rdata;
    wire [31:0] upper_rdata;

    // verilator lint_off PINCONNECTEMPTY
    unmix_sram_512x32 u_spectra0 (
        .clk           (clk),
        .port0_enable  (lower_enable),
        .port0_write   (table_lower & table_write),
        .port0_mask    (4'b1111),
        .port0_address (port_address),
        .port0_wdata   (table_wdata),
        .port0_rdata   (lower_rdata),
        .port1_enable  (1'b0),
        .port1_address (9'd0),
        .port1_rdata   ()
    );

    unmix_sram_512x32 u_spectra1 (
        .clk           (clk),
        .port0_enable  (upper_enable),
        .port0_write   (table_higher & table_write),
        .port0_mask    (4'b1111),
        .port0_address (port_address),
        .port0_wdata   (table_wdata),
        .port0_rdata   (upper_rdata),
        .port1_enable  (1'b0),
        .port1_address (9'd0),
        .port1_rdata   ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // SP0's data is captured next to the macro and again at the lanes, a stage
    // that SP0 needed at the west end of an earlier floorplan. SP1 and the
    // ingress buffer take the same two stages to keep the operands aligned.
    reg        lower_read;
    reg        upper_read;
    reg        table_select;
    reg [31:0] lower_data;
    reg [31:0] upper_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_read   <= 1'b0;
            upper_read   <= 1'b0;
            table_select <= 1'b0;
        end else begin
            lower_read <= lower_enable & !(table_lower & table_write);
            upper_read <= upper_enable & !(table_higher & table_write);
            if (spectra_access)
                table_select <= table_upper;
        end
    end

    always @(posedge clk) begin
        if (lower_read)
            lower_data <= lower_rdata;
        if (upper_read)
            upper_data <= upper_rdata;
    end

    assign spectra_rdata = table_select ? upper_data : lower_data;

    // ------------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------------
    reg [23:0] area_capture;
    reg [23:0] area_operand;
    reg [31:0] spectra_operand;

    always @(posedge clk_mac) begin
        if (stage_valid[1])
            area_capture <= area_rdata[23:0];
        if (stage_valid[2]) begin
            area_operand    <= area_capture;
            spectra_operand <= stage_upper[2] ? upper_data : lower_data;
        end
    end

    // ------------------------------------------------------------------------------
    // Multiply-accumulate lanes
    // ------------------------------------------------------------------------------
    // Each lane compresses the eight radix-4 Booth rows of its product to a sum
    // and carry pair, and keeps the accumulator in carry-save form, so no carry
    // ripples through the 48-cycle recurrence. Lane 0 takes dye 2p and lane 1
    // dye 2p+1. Vectors are 46-bit two's complement, modulo 2^46.
    function [45:0] compress_sum;
        input [45:0] a;
        input [45:0] b;
        input [45:0] c;
        compress_sum = a ^ b ^ c;
    endfunction

    function [45:0] compress_carry;
        input [45:0] a;
        input [45:0] b;
        input [45:0] c;
        compress_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // The first product of a dye takes the rounding constant 2^17 in place of
    // the accumulator, so that bits 45:18 of the final sum are b rounded half up.
    localparam [45:0] ROUNDING = 46'd131072;

    wire [45:0] area_extended = {{22{area_operand[23]}}, area_operand};
    wire [23:0] rounded [0:1];

    genvar lane;
    genvar row;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire [15:0] coefficient = spectra_operand[16 * lane +: 16];
            wire [45:0] booth [0:7];
            wire [7:0]  negative;
            wire [45:0] correction;

            // Booth rows
            for (row = 0; row < 8; row = row + 1) begin : g_row
                wire        bit_high  = coefficient[2 * row + 1];
                wire        bit_mid   = coefficient[2 * row];
                wire        bit_low;
                wire        single    = bit_mid ^ bit_low;
                wire        double    = (bit_high & !bit_mid & !bit_low) | (!bit_high & bit_mid & bit_low);
                wire [45:0] magnitude = single ? area_extended : (double ? {area_extended[44:0], 1'b0} : 46'd0);

                if (row == 0) begin : g_first
                    assign bit_low = 1'b0;
                end else begin : g_next
                    assign bit_low = coefficient[2 * row - 1];
                end

                assign negative[row] = bit_high & !(bit_mid & bit_low);
                assign booth[row]    = (negative[row] ? ~magnitude : magnitude) << (2 * row);
            end

            assign correction = {31'd0, negative[7], 1'b0, negative[6], 1'b0, negative[5], 1'b0, negative[4], 1'b0,
                                 negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

            // Row compression, nine vectors to two
            wire [45:0] level1_sum0   = compress_sum(booth[0], booth[1], booth[2]);
            wire [45:0] level1_carry0 = compress_carry(booth[0], booth[1], booth[2]);
            wire [45:0] level1_sum1   = compress_sum(booth[3], booth[4], booth[5]);
            wire [45:0] level1_carry1 = compress_carry(booth[3], booth[4], booth[5]);
            wire [45:0] level1_sum2   = compress_sum(booth[6], booth[7], correction);
            wire [45:0] level1_carry2 = compress_carry(booth[6], booth[7], correction);
            wire [45:0] level2_sum0   = compress_sum(level1_sum0, level1_carry0, level1_sum1);
            wire [45:0] level2_carry0 = compress_carry(level1_sum0, level1_carry0, level1_sum1);
            wire [45:0] level2_sum1   = compress_sum(level1_carry1, level1_sum2, level1_carry2);
            wire [45:0] level2_carry1 = compress_carry(level1_carry1, level1_sum2, level1_carry2);
            wire [45:0] level3_sum    = compress_sum(level2_sum0, level2_carry0, level2_sum1);
            wire [45:0] level3_carry  = compress_carry(level2_sum0, level2_carry0, level2_sum1);

            reg  [45:0] product_sum;
            reg  [45:0] product_carry;

            always @(posedge clk_mac) begin
                product_sum   <= compress_sum(level3_sum, level3_carry, level2_carry1);
                product_carry <= compress_carry(level3_sum, level3_carry, level2_carry1);
            end

            // Carry-save accumulation
            reg  [45:0] accumulator_sum;
            reg  [45:0] accumulator_carry;
            wire [45:0] previous_sum   = stage_first[4] ? ROUNDING : accumulator_sum;
            wire [45:0] previous_carry = stage_first[4] ? 46'd0 : accumulator_carry;
            wire [45:0] partial_sum    = compress_sum(previous_sum, previous_carry, product_sum);
            wire [45:0] partial_carry  = compress_carry(previous_sum, previous_carry, product_sum);

            always @(posedge clk_mac) begin
                if (stage_valid[4]) begin
                    accumulator_sum   <= compress_sum(partial_sum, partial_carry, product_carry);
                    accumulator_carry <= compress_carry(partial_sum, partial_carry, product_carry);
                end
            end

            // The final sum is resolved seven bits a cycle, because the adders
            // map to ripple carry chains of about 1 ns a bit at the slow corner.
            // The carry out of bits 3:0 is taken at the load, and six chunks
            // cover bits 45:4, of which the last four are bits 45:18.
            reg  [41:0] total_sum;
            reg  [41:0] total_carry;
            reg         chunk_carry;
            reg  [27:0] total;

            wire [7:0]  chunk    = {1'b0, total_sum[6:0]} + {1'b0, total_carry[6:0]} + {7'd0, chunk_carry};
            wire        in_range = (total[27:23] == 5'b00000) | (total[27:23] == 5'b11111);

            always @(posedge clk_mac) begin
                if (resolve[5]) begin
                    total_sum   <= accumulator_sum[45:4];
                    total_carry <= accumulator_carry[45:4];
                    chunk_carry <= (accumulator_carry[3:0] > ~accumulator_sum[3:0]);
                end else begin
                    total_sum   <= {7'd0, total_sum[41:7]};
                    total_carry <= {7'd0, total_carry[41:7]};
                    chunk_carry <= chunk[7];
                end
                total <= {chunk[6:0], total[27:7]};
            end

            assign rounded[lane] = in_range ? total[23:0] : {total[27], {23{!total[27]}}};
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Right-hand side buffers
    // ------------------------------------------------------------------------------
    // The fill buffer takes b as it is computed. On rhs_take it is copied into
    // the solve buffer, which the solver reads, and is free for the next event.
    reg [24*DYES-1:0] fill_buffer;
    reg [24*DYES-1:0] solve_buffer;
    integer           entry;

    always @(posedge clk_mac) begin
        for (entry = 0; entry < PAIRS; entry = entry + 1) begin
            if (fill_write && write_pair == entry[4:0]) begin
                fill_buffer[48 * entry +: 24]      <= rounded[0];
                fill_buffer[48 * entry + 24 +: 24] <= rounded[1];
            end
        end

        if (rhs_take)
            solve_buffer <= fill_buffer;
    end

    // ------------------------------------------------------------------------------
    // Right-hand side read port
    // ------------------------------------------------------------------------------
    // The five-entry window is cut out by a shifter on rhs_index, most
    // significant bit first, that keeps only the entries the remaining shift can
    // reach. An entry reachable only from position 40 or above is passed
    // unselected, because the panel mask clears every such position. The mask
    // also clears the odd dye that lane 1 computes for an odd panel.
    wire [24*36-1:0] shift32;
    wire [24*20-1:0] shift16;
    wire [24*12-1:0] shift8;
    wire [24*8-1:0]  shift4;
    wire [24*6-1:0]  shift2;
    wire [24*5-1:0]  shift1;

    genvar element;
    generate
        for (element = 0; element < 36; element = element + 1) begin : g_shift32
            if (element < 8) begin : g_select
                assign shift32[24 * element +: 24] = rhs_index[5] ? solve_buffer[24 * (element + 32) +: 24] : solve_buffer[24 * element +: 24];
            end else begin : g_pass
                assign shift32[24 * element +: 24] = solve_buffer[24 * element +: 24];
            end
        end

        for (element = 0; element < 20; element = element + 1) begin : g_shift16
            assign shift16[24 * element +: 24] = rhs_index[4] ? shift32[24 * (element + 16) +: 24] : shift32[24 * element +: 24];
        end

        for (element = 0; element < 12; element = element + 1) begin : g_shift8
            assign shift8[24 * element +: 24] = rhs_index[3] ? shift16[24 * (element + 8) +: 24] : shift16[24 * element +: 24];
        end

        for (element = 0; element < 8; element = element + 1) begin : g_shift4
            assign shift4[24 * element +: 24] = rhs_index[2] ? shift8[24 * (element + 4) +: 24] : shift8[24 * element +: 24];
        end

        for (element = 0; element < 6; element = element + 1) begin : g_shift2
            assign shift2[24 * element +: 24] = rhs_index[1] ? shift4[24 * (element + 2) +: 24] : shift4[24 * element +: 24];
        end

        for (element = 0; element < 5; element = element + 1) begin : g_shift1
            wire [6:0] position = {1'b0, rhs_index} + element;

            assign shift1[24 * element +: 24] = rhs_index[0] ? shift2[24 * (element + 1) +: 24] : shift2[24 * element +: 24];

            always @(posedge clk_mac) begin
                rhs_data[24 * element +: 24] <= (position < {1'b0, panel_dyes}) ? shift1[24 * element +: 24] : 24'd0;
            end
        end
    endgenerate

endmodule
