// ==============================================================================
// unmix_gram_store.v : Gram matrix macros and their read ports
// ==============================================================================

module unmix_gram_store #(
    parameter SOLVER_LANES = 4
) (
    input              clk,
    input              rst_n,

    input              gram_access,
    input              gram_write,
    input  [9:0]       gram_word,
    input  [31:0]      gram_wdata,
    output reg [31:0]  gram_rdata,

    input              read_enable,
    input  [5:0]       read_row,
    input  [3:0]       read_quad,
    output [127:0]     entries
);

    // Four lanes read one aligned quad per cycle. Three or five lanes cross a
    // quad boundary, so port 1 then reads the next quad.
    localparam WIDE = (SOLVER_LANES != 4);

    // ------------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------------
    // Word w of the table holds row w / 20 and entry pair w % 20. Its low entry
    // goes to GR0 and its high entry to GR1, both at address w / 2 and in the
    // half w[0], so that GR0 holds entries 0 and 2 of each quad for lanes 0 and
    // 2, and GR1 entries 1 and 3 for lanes 1 and 3.
    wire [8:0] row_base      = {read_row, 3'd0} + {2'd0, read_row, 1'b0};
    wire [8:0] read_address  = row_base + {5'd0, read_quad};
    wire [8:0] next_address  = read_address + 9'd1;
    wire [8:0] table_address = gram_word[9:1];

    wire        port0_enable  = gram_access | read_enable;
    wire        port0_write   = gram_access & gram_write;
    wire [3:0]  port0_mask    = gram_word[0] ? 4'b1100 : 4'b0011;
    wire [31:0] port0_wdata0  = {2{gram_wdata[15:0]}};
    wire [31:0] port0_wdata1  = {2{gram_wdata[31:16]}};
    wire [8:0]  port0_address = gram_access ? table_address : read_address;
    wire        port1_enable  = WIDE ? read_enable : 1'b0;
    wire [8:0]  port1_address = WIDE ? next_address : 9'd0;

    wire [31:0] port0_data0;
    wire [31:0] port0_data1;
    wire [31:0] port1_data0;
    wire [31:0] port1_data1;

    // ------------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------------
    unmix_sram_512x32 u_gram0 (
        .clk           (clk),
        .port0_enable  (port0_enable),
        .port0_write   (port0_write),
        .port0_mask    (port0_mask),
        .port0_address (port0_address),
        .port0_wdata   (port0_wdata0),
        .port0_rdata   (port0_data0),
        .port1_enable  (port1_enable),
        .port1_address (port1_address),
        .port1_rdata   (port1_data0)
    );

    unmix_sram_512x32 u_gram1 (
        .clk           (clk),
        .port0_enable  (port0_enable),
        .port0_write   (port0_write),
        .port0_mask    (port0_mask),
        .port0_address (port0_address),
        .port0_wdata   (port0_wdata1),
        .port0_rdata   (port0_data1),
        .port1_enable  (port1_enable),
        .port1_address (port1_address),
        .port1_rdata   (port1_data1)
    );

    assign entries = {port1_data1[31:16], port1_data0[31:16], port1_data1[15:0], port1_data0[15:0],
                      port0_data1[31:16], port0_data0[31:16], port0_data1[15:0], port0_data0[15:0]};

    // ------------------------------------------------------------------------------
    // Table read data
    // ------------------------------------------------------------------------------
    reg table_read;
    reg table_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read  <= 1'b0;
            table_half <= 1'b0;
            gram_rdata  <= 32'd0;
        end else begin
            table_read  <= gram_access & ~gram_write;
            table_half <= gram_word[0];
            if (table_read)
                gram_rdata <= table_half ? {port0_data1[31:16], port0_data0[31:16]} : {port0_data1[15:0], port0_data0[15:0]};
        end
    end

endmodule
