// Bitplane decoder and the three flag planes.
module puffin_bpl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [6:0]  act_width,
    input  wire [6:0]  act_height,
    input  wire [63:0] win_bits,
    input  wire        win_ok,
    output wire [5:0]  bpl_len,
    input  wire        bpl_start,
    input  wire [1:0]  bpl_plane,
    output wire        bpl_done,
    output wire [31:0] bpl_result,
    input  wire        flag_start,
    input  wire [1:0]  flag_plane,
    input  wire [12:0] flag_index,
    output wire        flag_done,
    output wire [31:0] flag_result
);

    wire [23:0] mem_rdata;

    // FLAG STORE
    puffin_mem_flag u_mem (
        .clk   (clk),
        .en    (1'b0),
        .we    (3'b000),
        .addr  (10'd0),
        .wdata (24'd0),
        .rdata (mem_rdata)
    );

    assign bpl_len     = 6'd0;
    assign bpl_done    = 1'b0;
    assign bpl_result  = 32'd0;
    assign flag_done   = 1'b0;
    assign flag_result = 32'd0;

endmodule
