// Inverse scan into the block banks, coefficient FIFO and row output.
module puffin_scan #(
    parameter BANKS      = 3,               // 2 to 4
    parameter DESC_DEPTH = 32
) (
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

    localparam DESC_BITS = $clog2(DESC_DEPTH);

    // BANK STATE
    // A block takes any free bank. The banks of the blocks in flight are kept
    // in block order, because prediction and FIFO placement go in that order,
    // while a bank is free again as soon as its own words are written.
    reg  [BANKS-1:0] busy;
    reg  [BANKS-1:0] done;
    reg  [BANKS-1:0] predicted;
    reg  [BANKS-1:0] placed;                  // FIFO words and descriptor reserved
    reg  [1:0] order [0:BANKS-1];             // bank of each block in flight
    reg  [1:0] fill_pos;
    reg  [1:0] edge_pos;
    reg  [1:0] place_pos;
    reg  [1:0] fill_bank;
    reg        started;
    reg  [7:0] bank_tag [0:BANKS-1];
    reg  [1:0] free_bank;

    always @(*) begin : find_free
        integer n;
        free_bank = 2'd0;
        for (n = BANKS - 1; n >= 0; n = n - 1) begin
            if (!busy[n])
                free_bank = n[1:0];
        end
    end

    wire [1:0] cur_bank  = started ? fill_bank : free_bank;
    wire [1:0] edge_ptr  = order[edge_pos];
    wire [1:0] place_ptr = order[place_pos];

    wire [767:0] levels    [0:BANKS-1];
    wire [63:0]  held      [0:BANKS-1];
    wire [7:0]   row_any   [0:BANKS-1];
    wire [7:0]   row_rest  [0:BANKS-1];
    wire [7:0]   col_any   [0:BANKS-1];

    // SYMBOL INTAKE
    wire       sym_fire = sym_valid & sym_ready;
    wire [5:0] scan_index;

    assign sym_ready = head_valid & (started | ~&busy);

    puffin_scan_tables u_tables (
        .order    (head_order),
        .position (sym_pos),
        .index    (scan_index)
    );

    wire [5:0] sym_index = sym_dc ? 6'd0 : scan_index;

    assign head_dc       = sym_fire & sym_dc;
    assign head_dc_value = sym_value;
    assign head_end      = sym_fire & sym_end;

    // EDGE HANDOFF
    wire edge_fire;

    assign edge_valid = done[edge_ptr] & ~predicted[edge_ptr];
    assign edge_fire  = edge_valid & edge_ready;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_edge_row
            assign edge_row[12*r +: 12] = held[edge_ptr][r] ? levels[edge_ptr][12*r +: 12] : 12'd0;
        end
        for (r = 1; r < 8; r = r + 1) begin : g_edge_col
            assign edge_col[12*r-12 +: 12] = held[edge_ptr][8*r] ? levels[edge_ptr][96*r +: 12] : 12'd0;
        end
    endgenerate

    // BANKS
    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            wire here = cur_bank == b;

            puffin_scan_bank u_bank (
                .clk        (clk),
                .scan_en    (scan_en),
                .sym_first  (sym_fire & here & ~started),
                .sym_write  (sym_fire & here & ~sym_empty),
                .sym_index  (sym_index),
                .sym_value  (sym_value),
                .edge_write (edge_fire && edge_ptr == b),
                .final_row  (final_row),
                .final_col  (final_col),
                .levels     (levels[b]),
                .held       (held[b]),
                .row_any    (row_any[b]),
                .row_rest   (row_rest[b]),
                .col_any    (col_any[b])
            );
        end
    endgenerate

    // WORD LIST OF THE PLACED BLOCK
    // A block is written as its non-zero rows, or as column 0 in one word plus
    // the rows with non-zero levels in columns 1 to 7 when that is shorter.
    // The column word goes first, then the rows from the top. Both word counts
    // are formed side by side, so the tests against the FIFO room and the
    // placed banks need not wait for the choice of form.
    wire [7:0] place_any    = row_any[place_ptr];
    wire [7:0] row_busy     = row_rest[place_ptr];     // non-zero in columns 1 to 7
    wire [7:0] col_busy     = col_any[place_ptr];      // non-zero in column 0
    wire [7:0] col_only     = col_busy & ~row_busy;
    wire [7:0] col_only_m1  = col_only - 8'd1;
    wire       place_column = (col_only & col_only_m1) != 8'd0;
    wire [7:0] place_mask   = place_column ? row_busy : place_any;
    wire [7:0] place_top    = place_any & (~place_any + 8'd1);
    reg  [3:0] rows_words;
    reg  [3:0] column_words;

    always @(*) begin : count_words
        integer n;
        rows_words   = 4'd0;
        column_words = 4'd1;
        for (n = 0; n < 8; n = n + 1) begin
            rows_words   = rows_words + {3'd0, place_any[n]};
            column_words = column_words + {3'd0, row_busy[n]};
        end
    end

    wire [3:0] place_words = place_column ? column_words : rows_words;

    // PLACEMENT
    reg  [8:0] fifo_words;                    // reserved and not yet read
    reg  [7:0] wr_ptr;
    reg  [7:0] rd_ptr;
    reg  [DESC_BITS:0] desc_count;
    reg  [DESC_BITS-1:0] desc_wr_ptr;
    reg  [DESC_BITS-1:0] desc_rd_ptr;

    wire [8:0] fifo_room   = 9'd256 - fifo_words;
    wire       place_fits  = ({5'd0, rows_words} <= fifo_room) | ({5'd0, column_words} <= fifo_room);
    wire       place_some  = |place_any;
    wire       place_fire  = predicted[place_ptr] & ~placed[place_ptr] & place_fits
                             & (desc_count != DESC_DEPTH);
    wire       place_empty = place_fire & ~place_some;

    // WRITE CHOICE
    // The bank with the fewest words left writes first, so that short blocks
    // free their banks while a full block is still draining. Placed banks keep
    // their word lists in registers, and only the block being placed in this
    // cycle is counted from its flags, to keep the path to the FIFO short.
    reg  [7:0] left_rows   [0:BANKS-1];
    reg  [BANKS-1:0] left_column;
    reg  [3:0] left_words  [0:BANKS-1];
    reg  [7:0] word_addr   [0:BANKS-1];
    reg  [DESC_BITS-1:0] desc_slot [0:BANKS-1];

    reg  [1:0] placed_bank;
    reg  [3:0] placed_fewest;

    always @(*) begin : choose_placed
        integer n;
        placed_bank   = 2'd0;
        placed_fewest = 4'hf;
        for (n = 0; n < BANKS; n = n + 1) begin
            if (placed[n] && left_words[n] < placed_fewest) begin
                placed_bank   = n[1:0];
                placed_fewest = left_words[n];
            end
        end
    end

    wire       placed_any    = |placed;
    wire [7:0] placed_left   = left_rows[placed_bank];
    wire [7:0] placed_pick   = placed_left & (~placed_left + 8'd1);
    wire       placed_col    = left_column[placed_bank];
    wire       place_shorter = (rows_words < placed_fewest) | (column_words < placed_fewest);
    wire       placing       = place_fire & place_some;
    wire       placing_wins  = placing & place_shorter;

    wire       fifo_write   = placing | placed_any;
    wire [1:0] write_bank   = placing_wins ? place_ptr : placed_bank;
    wire       write_last   = placing_wins ? (place_words == 4'd1) : (placed_fewest == 4'd1);
    wire [7:0] write_addr   = placing_wins ? wr_ptr : word_addr[placed_bank];
    wire [DESC_BITS-1:0] write_slot = placing_wins ? desc_wr_ptr : desc_slot[placed_bank];

    // The word is selected in every bank with one-hot selects and masked after
    // the select, which is cheaper than muxing whole banks. The placing block
    // and the placed banks form their selects apart, and the winner is chosen
    // last.
    reg  [BANKS-1:0] column_select;
    reg  [7:0]       row_select [0:BANKS-1];
    reg  [95:0]      picked_values;
    reg  [7:0]       picked_held;
    wire [95:0]      write_word;

    always @(*) begin : select_word
        integer m;
        for (m = 0; m < BANKS; m = m + 1) begin
            if (placing_wins) begin
                column_select[m] = place_ptr == m && place_column;
                row_select[m]    = (place_ptr == m && !place_column) ? place_top : 8'd0;
            end else begin
                column_select[m] = placed_bank == m && placed_col;
                row_select[m]    = (placed_bank == m && !placed_col) ? placed_pick : 8'd0;
            end
        end
    end

    always @(*) begin : pick_word
        integer n;
        integer m;
        picked_values = 96'd0;
        picked_held   = 8'd0;
        for (m = 0; m < BANKS; m = m + 1) begin
            for (n = 0; n < 8; n = n + 1) begin
                if (column_select[m]) begin
                    picked_values[12*n +: 12] = picked_values[12*n +: 12] | levels[m][96*n +: 12];
                    picked_held[n]            = picked_held[n] | held[m][8*n];
                end
                if (row_select[m][n]) begin
                    picked_values = picked_values | levels[m][96*n +: 96];
                    picked_held   = picked_held | held[m][8*n +: 8];
                end
            end
        end
    end

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_word
            assign write_word[12*r +: 12] = picked_held[r] ? picked_values[12*r +: 12] : 12'd0;
        end
    endgenerate

    wire [95:0] fifo_rd_data;
    wire        fifo_read;

    puffin_mem_fifo u_mem_fifo (
        .clk         (clk),
        .test_enable (scan_en),
        .wr_en       (fifo_write),
        .wr_addr     (write_addr),
        .wr_data     (write_word),
        .rd_en       (fifo_read),
        .rd_addr     (rd_ptr),
        .rd_data     (fifo_rd_data)
    );

    // BANK CONTROL
    // A block without words is complete when it is placed.
    always @(posedge clk or negedge rst_n) begin : bank_control
        integer n;
        if (!rst_n) begin
            busy      <= {BANKS{1'b0}};
            done      <= {BANKS{1'b0}};
            predicted <= {BANKS{1'b0}};
            placed    <= {BANKS{1'b0}};
            fill_pos  <= 2'd0;
            edge_pos  <= 2'd0;
            place_pos <= 2'd0;
            started   <= 1'b0;
            for (n = 0; n < BANKS; n = n + 1)
                order[n] <= 2'd0;
        end else begin
            if (sym_fire && !started)
                order[fill_pos] <= cur_bank;

            if (sym_fire) begin
                started        <= ~sym_end;
                busy[cur_bank] <= 1'b1;
                if (sym_end) begin
                    done[cur_bank] <= 1'b1;
                    fill_pos       <= (fill_pos == BANKS - 1) ? 2'd0 : fill_pos + 2'd1;
                end
            end

            if (edge_fire) begin
                predicted[edge_ptr] <= 1'b1;
                edge_pos            <= (edge_pos == BANKS - 1) ? 2'd0 : edge_pos + 2'd1;
            end

            if (place_fire) begin
                placed[place_ptr] <= 1'b1;
                place_pos         <= (place_pos == BANKS - 1) ? 2'd0 : place_pos + 2'd1;
            end

            for (n = 0; n < BANKS; n = n + 1) begin
                if ((fifo_write && write_last && write_bank == n) || (place_empty && place_ptr == n)) begin
                    busy[n]      <= 1'b0;
                    done[n]      <= 1'b0;
                    predicted[n] <= 1'b0;
                    placed[n]    <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (sym_fire && !started) begin
            bank_tag[cur_bank] <= head_tag;
            fill_bank          <= cur_bank;
        end

        if (place_fire) begin
            left_rows[place_ptr]   <= place_mask & ~(placing_wins & !place_column ? place_top : 8'd0);
            left_column[place_ptr] <= place_column & ~placing_wins;
            left_words[place_ptr]  <= place_words - {3'd0, placing_wins};
            word_addr[place_ptr]   <= wr_ptr + {7'd0, placing_wins};
            desc_slot[place_ptr]   <= desc_wr_ptr;
        end

        if (fifo_write && !placing_wins) begin
            if (placed_col)
                left_column[placed_bank] <= 1'b0;
            else
                left_rows[placed_bank] <= placed_left & ~placed_pick;
            left_words[placed_bank] <= placed_fewest - 4'd1;
            word_addr[placed_bank]  <= word_addr[placed_bank] + 8'd1;
        end
    end

    // DESCRIPTORS
    // Slots are taken in block order and marked complete when the block's
    // last word is written, which may be out of order.
    // Each descriptor is clocked only when it is taken.
    wire [7:0] desc_mask   [0:DESC_DEPTH-1];
    wire       desc_column [0:DESC_DEPTH-1];
    wire [7:0] desc_tag    [0:DESC_DEPTH-1];
    reg  [DESC_DEPTH-1:0] desc_done;

    genvar d;
    generate
        for (d = 0; d < DESC_DEPTH; d = d + 1) begin : g_desc
            wire      desc_clk;
            reg [7:0] mask;
            reg       column;
            reg [7:0] tag;

            puffin_clock_gate u_gate (
                .clk         (clk),
                .enable      (place_fire && desc_wr_ptr == d),
                .test_enable (scan_en),
                .gclk        (desc_clk)
            );

            always @(posedge desc_clk) begin
                mask   <= place_mask;
                column <= place_column;
                tag    <= bank_tag[place_ptr];
            end

            assign desc_mask[d]   = mask;
            assign desc_column[d] = column;
            assign desc_tag[d]    = tag;
        end
    endgenerate

    wire [7:0] head_mask    = desc_mask[desc_rd_ptr];
    wire       head_column  = desc_column[desc_rd_ptr];
    wire [7:0] head_tag_out = desc_tag[desc_rd_ptr];
    wire       desc_ready   = (desc_count != 0) & desc_done[desc_rd_ptr];

    // ROW FETCH
    // Rows are fetched only while the output register, the two skid entries
    // and the row in flight leave room, so a fetch never waits on coef_ready.
    reg        out_valid;
    reg [1:0]  skid_count;
    reg        token_valid;
    reg        token_row;
    reg        token_word;
    reg        token_col_read;
    reg        token_column;
    reg [2:0]  token_number;
    reg        token_last;
    reg [7:0]  token_tag;
    reg [2:0]  fetch_row;
    reg        fetch_col_done;

    wire [2:0] occupancy  = {2'd0, out_valid} + {1'b0, skid_count} + {2'd0, token_valid & token_row};
    wire       fetch_go   = desc_ready & (occupancy <= 3'd2);
    wire       col_pending = head_column & ~fetch_col_done;
    wire       col_alone  = col_pending & head_mask[0];
    wire       row_word_needed = head_mask[fetch_row];
    wire       fetch_row_go = fetch_go & ~col_alone;
    wire       desc_pop   = fetch_row_go & (fetch_row == 3'd7);

    assign fifo_read = fetch_go & (col_pending | row_word_needed);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid    <= 1'b0;
            token_row      <= 1'b0;
            token_word     <= 1'b0;
            token_col_read <= 1'b0;
            fetch_row      <= 3'd0;
            fetch_col_done <= 1'b0;
            wr_ptr         <= 8'd0;
            rd_ptr         <= 8'd0;
            fifo_words     <= 9'd0;
            desc_wr_ptr    <= {DESC_BITS{1'b0}};
            desc_rd_ptr    <= {DESC_BITS{1'b0}};
            desc_count     <= {(DESC_BITS+1){1'b0}};
            desc_done      <= {DESC_DEPTH{1'b0}};
        end else begin
            token_valid    <= fetch_go;
            token_row      <= fetch_row_go;
            token_word     <= fetch_row_go & row_word_needed;
            token_col_read <= fetch_go & col_pending;

            if (fetch_go && col_pending)
                fetch_col_done <= 1'b1;
            if (fetch_row_go) begin
                fetch_row <= fetch_row + 3'd1;
                if (desc_pop)
                    fetch_col_done <= 1'b0;
            end

            if (place_fire)
                wr_ptr <= wr_ptr + {4'd0, place_words};
            if (fifo_read)
                rd_ptr <= rd_ptr + 8'd1;
            fifo_words <= fifo_words + (place_fire ? {5'd0, place_words} : 9'd0) - {8'd0, fifo_read};

            if (place_fire)
                desc_wr_ptr <= desc_wr_ptr + 1'b1;
            if (desc_pop)
                desc_rd_ptr <= desc_rd_ptr + 1'b1;
            desc_count <= desc_count + {{DESC_BITS{1'b0}}, place_fire} - {{DESC_BITS{1'b0}}, desc_pop};

            if (desc_pop)
                desc_done[desc_rd_ptr] <= 1'b0;
            if (place_empty)
                desc_done[desc_wr_ptr] <= 1'b1;
            if (fifo_write && write_last)
                desc_done[write_slot] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        token_column <= head_column;
        token_number <= fetch_row;
        token_last   <= fetch_row == 3'd7;
        token_tag    <= head_tag_out;
    end

    // ROW ASSEMBLY
    // Read data is used only in the cycle after its read.
    reg  [95:0] column_hold;
    wire [95:0] column_now = token_col_read ? fifo_rd_data : column_hold;
    wire [95:0] row_data   = token_word ? fifo_rd_data : 96'd0;
    wire [11:0] row_first  = token_column ? column_now[12*token_number +: 12] : row_data[11:0];
    wire [95:0] row_built  = {row_data[95:12], row_first};

    wire column_clk;

    puffin_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (token_col_read),
        .test_enable (scan_en),
        .gclk        (column_clk)
    );

    always @(posedge column_clk) begin
        column_hold <= fifo_rd_data;
    end

    // OUTPUT REGISTER AND SKID
    reg [95:0] out_data;
    reg        out_last;
    reg [7:0]  out_tag;
    reg [95:0] skid0_data;
    reg        skid0_last;
    reg [7:0]  skid0_tag;
    reg [95:0] skid1_data;
    reg        skid1_last;
    reg [7:0]  skid1_tag;
    wire       skid0_clk;
    wire       skid1_clk;

    wire arrive   = token_valid & token_row;
    wire out_free = ~out_valid | coef_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_count <= 2'd0;
        end else if (out_free) begin
            out_valid  <= arrive | (skid_count != 2'd0);
            if (skid_count != 2'd0 && !arrive)
                skid_count <= skid_count - 2'd1;
        end else if (arrive) begin
            skid_count <= skid_count + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            if (skid_count == 2'd0) begin
                out_data <= row_built;
                out_last <= token_last;
                out_tag  <= token_tag;
            end else begin
                out_data <= skid0_data;
                out_last <= skid0_last;
                out_tag  <= skid0_tag;
            end
        end
    end

    // Each skid entry is clocked only when it is written. Entry 0 takes
    // entry 1 as the output register drains it, unless an arriving row
    // lands in entry 0 in the same cycle.
    wire skid_shift = out_free & (skid_count != 2'd0);
    wire skid_load0 = skid_shift | (~out_free & arrive & ~skid_count[0]);
    wire skid_load1 = arrive & ((skid_shift & skid_count[1]) | (~out_free & skid_count[0]));
    wire skid_pass  = skid_shift & ~(arrive & ~skid_count[1]);

    puffin_clock_gate u_skid0_gate (
        .clk         (clk),
        .enable      (skid_load0),
        .test_enable (scan_en),
        .gclk        (skid0_clk)
    );

    puffin_clock_gate u_skid1_gate (
        .clk         (clk),
        .enable      (skid_load1),
        .test_enable (scan_en),
        .gclk        (skid1_clk)
    );

    always @(posedge skid0_clk) begin
        skid0_data <= skid_pass ? skid1_data : row_built;
        skid0_last <= skid_pass ? skid1_last : token_last;
        skid0_tag  <= skid_pass ? skid1_tag  : token_tag;
    end

    always @(posedge skid1_clk) begin
        skid1_data <= row_built;
        skid1_last <= token_last;
        skid1_tag  <= token_tag;
    end

    assign coef_valid = out_valid;
    assign coef_last  = out_last;
    assign coef_tag   = out_tag;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_coef
            assign coef_data[16*r +: 16] = {{4{out_data[12*r+11]}}, out_data[12*r +: 12]};
        end
    endgenerate

endmodule
