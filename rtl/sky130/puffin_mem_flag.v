// Flag-plane store, three planes of 1024 x 8, one sky130 macro a plane.
module puffin_mem_flag (
    input  wire        clk,
    input  wire        en,
    input  wire [2:0]  we,
    input  wire [9:0]  addr,
    input  wire [23:0] wdata,
    output wire [23:0] rdata
);

    // Every plane is selected on each access, so a read returns all three.
    // Port 1 is held deselected with its clock tied low.
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram0 (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we[0]),
        .wmask0 (1'b1),
        .addr0  (addr),
        .din0   (wdata[7:0]),
        .dout0  (rdata[7:0]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  ()
    );

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram1 (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we[1]),
        .wmask0 (1'b1),
        .addr0  (addr),
        .din0   (wdata[15:8]),
        .dout0  (rdata[15:8]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  ()
    );

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram2 (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we[2]),
        .wmask0 (1'b1),
        .addr0  (addr),
        .din0   (wdata[23:16]),
        .dout0  (rdata[23:16]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  ()
    );

endmodule
