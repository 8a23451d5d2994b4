// ==============================================================================
// unmix_apb.v : APB3 slave with level handshake to the core
// ==============================================================================

module unmix_apb (
    input             pclk,
    input             presetn,
    input             apb_sel,
    input             apb_enable,
    input             apb_write,
    // verilator lint_off UNUSEDSIGNAL
    input      [13:0] apb_addr,
    // verilator lint_on UNUSEDSIGNAL
    input      [31:0] apb_wdata,
    output reg [31:0] apb_rdata,
    output reg        apb_ready,
    output reg        apb_slverr,
    output reg        request,
    output reg [11:0] hold_address,
    output reg        hold_write,
    output reg [31:0] hold_wdata,
    input             acknowledge,
    input      [31:0] core_rdata,
    input             core_error
);

    // ------------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------------
    reg sel_q;
    reg enable_q;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            sel_q    <= 1'b0;
            enable_q <= 1'b0;
        end else begin
            sel_q    <= apb_sel;
            enable_q <= apb_enable;
        end
    end

    // ------------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------------
    // The registered access phase of a finished transfer is still visible in the
    // cycle after apb_ready, so a new transfer is taken only after a cycle with
    // apb_enable low, which every APB setup phase provides.
    reg  armed;
    wire start = sel_q & enable_q & armed & !request & !acknowledge & !apb_ready;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            armed      <= 1'b0;
            request    <= 1'b0;
            apb_ready  <= 1'b0;
            apb_rdata  <= 32'd0;
            apb_slverr <= 1'b0;
        end else begin
            if (!enable_q)
                armed <= 1'b1;
            else if (start)
                armed <= 1'b0;

            if (start)
                request <= 1'b1;
            else if (request && acknowledge)
                request <= 1'b0;

            apb_ready <= request & acknowledge;

            if (request && acknowledge) begin
                apb_rdata  <= core_rdata;
                apb_slverr <= core_error;
            end
        end
    end

    // The hold registers take the address, direction and write data only at the
    // edge that raises request, while the access phase is still on the bus, and
    // keep them until the next transfer starts. An APB reset clears request at
    // once but never loads them, so the core reads the values of the transfer
    // that its synchronized request belongs to. They have no reset.
    always @(posedge pclk) begin
        if (start) begin
            hold_address <= apb_addr[13:2];
            hold_write   <= apb_write;
            hold_wdata   <= apb_wdata;
        end
    end

endmodule
