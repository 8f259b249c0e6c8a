// Top-predictor store, 512 x 96, on three sky130 dual-port macros.
module puffin_mem_top (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [95:0] wdata,
    output wire [95:0] rdata
);

    // Port 0 serves every access, on a clock that runs only in cycles with
    // an access. Port 1 is held deselected with its clock tied low.
    wire port0_clk;

    puffin_clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (test_enable),
        .gclk        (port0_clk)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram0 (
        .clk0   (port0_clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata[31:0]),
        .dout0  (rdata[31:0]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram1 (
        .clk0   (port0_clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata[63:32]),
        .dout0  (rdata[63:32]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram2 (
        .clk0   (port0_clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata[95:64]),
        .dout0  (rdata[95:64]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

endmodule
