// Inverse scan into the block banks, coefficient FIFO and row output.
module puffin_scan (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // SYMBOLS
    input  wire         sym_valid,
    output wire         sym_ready,
    input  wire         sym_dc,
    input  wire [5:0]   sym_pos,
    input  wire [11:0]  sym_value,
    input  wire         sym_empty,
    input  wire         sym_end,
    input  wire         sym_error,

    // HEAD BLOCK, FROM PRED
    input  wire         head_valid,
    input  wire [1:0]   head_order,
    input  wire [7:0]   head_tag,
    output wire         head_dc,
    output wire [11:0]  head_dc_value,
    output wire         head_end,

    // FIRST ROW AND COLUMN, TO PRED
    output wire         edge_valid,
    input  wire         edge_ready,
    output wire [95:0]  edge_row,
    output wire [83:0]  edge_col,
    input  wire [95:0]  final_row,
    input  wire [83:0]  final_col,

    // COEFFICIENT ROWS
    output wire         coef_valid,
    input  wire         coef_ready,
    output wire [127:0] coef_data,
    output wire         coef_last,
    output wire [7:0]   coef_tag
);

    wire [95:0] fifo_rd_data;

    // COEFFICIENT FIFO
    puffin_mem_fifo u_mem_fifo (
        .clk     (clk),
        .wr_en   (1'b0),
        .wr_addr (8'd0),
        .wr_data (96'd0),
        .rd_en   (1'b0),
        .rd_addr (8'd0),
        .rd_data (fifo_rd_data)
    );

    assign sym_ready     = 1'b0;
    assign head_dc       = 1'b0;
    assign head_dc_value = 12'd0;
    assign head_end      = 1'b0;
    assign edge_valid    = 1'b0;
    assign edge_row      = 96'd0;
    assign edge_col      = 84'd0;
    assign coef_valid    = 1'b0;
    assign coef_data     = 128'd0;
    assign coef_last     = 1'b0;
    assign coef_tag      = 8'd0;

endmodule
