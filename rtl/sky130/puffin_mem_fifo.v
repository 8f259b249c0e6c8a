// Coefficient FIFO store, 256 x 96, on three sky130 dual-port macros.
module puffin_mem_fifo (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [95:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [95:0] rd_data
);

    // Port 0 only writes and port 1 only reads. Each port is clocked only in
    // cycles with an access.
    wire write_clk;
    wire read_clk;

    puffin_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (test_enable),
        .gclk        (write_clk)
    );

    puffin_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rd_en),
        .test_enable (test_enable),
        .gclk        (read_clk)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram0 (
        .clk0   (write_clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (wr_addr),
        .din0   (wr_data[31:0]),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (rd_data[31:0])
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram1 (
        .clk0   (write_clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (wr_addr),
        .din0   (wr_data[63:32]),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (rd_data[63:32])
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram2 (
        .clk0   (write_clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (wr_addr),
        .din0   (wr_data[95:64]),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (rd_data[95:64])
    );

endmodule
