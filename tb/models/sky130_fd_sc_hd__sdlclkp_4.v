// ==============================================================================
// sky130_fd_sc_hd__sdlclkp_4.v : functional model of the clock gate cell
// ==============================================================================
`timescale 1ns / 1ps

module sky130_fd_sc_hd__sdlclkp_4 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
