// Flag-plane store, three planes of 1024 x 8, on two IHP single-port macros.
module puffin_mem_flag (
    input  wire        clk,
    input  wire        en,
    input  wire [2:0]  we,
    input  wire [9:0]  addr,
    input  wire [23:0] wdata,
    output wire [23:0] rdata
);

    wire [15:0] plane2_dout;
    wire        low_write;

    assign low_write    = we[0] | we[1];
    assign rdata[23:16] = plane2_dout[7:0];

    // Planes 0 and 1 share u_sram0, and the bit masks keep a write to one
    // plane from touching the other. Bits 15 to 8 of u_sram1 are never written.
    RM_IHPSG13_1P_1024x16_c2_bm_bist u_sram0 (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (low_write),
        .A_REN       (~low_write),
        .A_ADDR      (addr),
        .A_DIN       (wdata[15:0]),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata[15:0]),
        .A_BM        ({{8{we[1]}}, {8{we[0]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    RM_IHPSG13_1P_1024x16_c2_bm_bist u_sram1 (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we[2]),
        .A_REN       (~we[2]),
        .A_ADDR      (addr),
        .A_DIN       ({8'd0, wdata[23:16]}),
        .A_DLY       (1'b1),
        .A_DOUT      (plane2_dout),
        .A_BM        ({{8{1'b0}}, {8{we[2]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

endmodule
