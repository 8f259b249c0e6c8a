// One 8 x 8 block register bank, 12 bits a level, on its own clock gate.
module puffin_scan_bank (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         sym_first,       // first beat of a block: old levels are dropped
    input  wire         sym_write,
    input  wire [5:0]   sym_index,       // raster index, row * 8 + column
    input  wire [11:0]  sym_value,
    input  wire         edge_write,
    input  wire [95:0]  final_row,
    input  wire [83:0]  final_col,
    output wire [767:0] levels,          // valid only where held is set
    output reg  [63:0]  held,
    output wire [7:0]   row_any,         // a non-zero level in the row
    output wire [7:0]   row_rest,        // a non-zero level in columns 1 to 7
    output wire [7:0]   col_any          // a non-zero level in column 0, a bit a row
);

    reg  [11:0] value [0:63];
    wire [63:0] nonzero;
    wire        bank_clk;

    puffin_clock_gate u_gate (
        .clk         (clk),
        .enable      (sym_first | sym_write | edge_write),
        .test_enable (scan_en),
        .gclk        (bank_clk)
    );

    wire sym_nonzero = sym_value != 12'd0;

    // LEVELS
    // An edge write sets the flag whatever the level, which keeps the zero
    // test off the prediction's path. The flag of row 0 and column 0 then
    // marks a valid level, and the level is tested for zero where it is read.
    genvar p;
    generate
        for (p = 0; p < 64; p = p + 1) begin : g_level
            localparam IS_ROW = p < 8;
            localparam IS_COL = (p % 8) == 0 && p >= 8;

            wire [11:0] edge_value;

            if (IS_ROW) begin : g_row
                assign edge_value = final_row[12*p +: 12];
            end else if (IS_COL) begin : g_col
                assign edge_value = final_col[12*(p/8-1) +: 12];
            end else begin : g_none
                assign edge_value = 12'd0;
            end

            wire sym_here  = sym_write && sym_index == p;
            wire edge_here = edge_write && (IS_ROW || IS_COL);

            always @(posedge bank_clk) begin
                if (sym_here)
                    value[p] <= sym_value;
                else if (edge_here)
                    value[p] <= edge_value;

                if (sym_here)
                    held[p] <= sym_nonzero;
                else if (sym_first)
                    held[p] <= 1'b0;
                else if (edge_here)
                    held[p] <= 1'b1;
            end

            if (IS_ROW || IS_COL) begin : g_test
                assign nonzero[p] = held[p] & (value[p] != 12'd0);
            end else begin : g_flag
                assign nonzero[p] = held[p];
            end

            assign levels[12*p +: 12] = value[p];
        end
    endgenerate

    // ROW FLAGS
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row_flags
            assign row_any[r]   = |nonzero[8*r +: 8];
            assign row_rest[r]  = |nonzero[8*r+1 +: 7];
            assign col_any[r]   = nonzero[8*r];
        end
    endgenerate

endmodule
