// Integrated clock gate on the sky130 latch-based gating cell.
module puffin_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sky130_fd_sc_hd__sdlclkp_2 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
