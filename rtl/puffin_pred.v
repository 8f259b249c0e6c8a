// DC and AC prediction of intra blocks, with the top-predictor store.
module puffin_pred #(
    parameter AC_LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // JOBS
    input  wire        job_valid,
    output wire        job_ready,
    input  wire [63:0] job_cmd,

    // HEAD BLOCK, TO SCAN
    output wire        head_valid,       // head_order is known
    output wire [1:0]  head_order,       // 0 zigzag, 1 vertical, 2 horizontal, 3 inter
    output wire [7:0]  head_tag,
    input  wire        head_dc,          // DC beat of the head block taken
    input  wire [11:0] head_dc_value,
    input  wire        head_end,         // last beat of the head block taken

    // FIRST ROW AND COLUMN, FROM SCAN
    input  wire        edge_valid,
    output wire        edge_ready,
    input  wire [95:0] edge_row,         // row 0, column c in bits 12c+11 to 12c
    input  wire [83:0] edge_col,         // column 0, row r in bits 12r-1 to 12r-12
    output wire [95:0] final_row,
    output wire [83:0] final_col
);

    wire [95:0] top_rdata;

    // TOP PREDICTOR STORE
    puffin_mem_top u_mem_top (
        .clk   (clk),
        .en    (1'b0),
        .we    (1'b0),
        .addr  (9'd0),
        .wdata (96'd0),
        .rdata (top_rdata)
    );

    assign job_ready  = 1'b0;
    assign head_valid = 1'b0;
    assign head_order = 2'd0;
    assign head_tag   = 8'd0;
    assign edge_ready = 1'b0;
    assign final_row  = 96'd0;
    assign final_col  = 84'd0;

endmodule
