// Top-predictor store, 512 x 96, on two IHP single-port macros.
module puffin_mem_top (
    input  wire        clk,
    input  wire        test_enable,                // unused on this kit
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [95:0] wdata,
    output wire [95:0] rdata
);

    wire [63:0] high_dout;

    assign rdata[95:64] = high_dout[31:0];

    // Bits 63 to 32 of u_sram1 are never written.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram0 (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata[63:0]),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata[63:0]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram1 (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       ({32'd0, wdata[95:64]}),
        .A_DLY       (1'b1),
        .A_DOUT      (high_dout),
        .A_BM        ({{32{1'b0}}, {32{1'b1}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
