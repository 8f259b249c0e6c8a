// Bitplane decoder and the three flag planes.
module puffin_bpl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pic_clear,
    input  wire [6:0]  act_width,
    input  wire [6:0]  act_height,
    input  wire [63:0] win_bits,
    input  wire        win_ok,
    output wire [5:0]  bpl_len,
    input  wire        bpl_start,
    input  wire [1:0]  bpl_plane,
    output reg         bpl_done,
    output wire [31:0] bpl_result,
    input  wire        flag_start,
    input  wire [1:0]  flag_plane,
    input  wire [12:0] flag_index,
    output reg         flag_done,
    output wire [31:0] flag_result
);

    // DECODE STATES
    localparam [4:0] ST_IDLE   = 5'd0;
    localparam [4:0] ST_HEAD   = 5'd1;
    localparam [4:0] ST_ODD    = 5'd2;
    localparam [4:0] ST_PAIR   = 5'd3;
    localparam [4:0] ST_TSTART = 5'd4;
    localparam [4:0] ST_TILE   = 5'd5;
    localparam [4:0] ST_TEND   = 5'd6;
    localparam [4:0] ST_FILL   = 5'd7;
    localparam [4:0] ST_CSTART = 5'd8;
    localparam [4:0] ST_CSKIP  = 5'd9;
    localparam [4:0] ST_CFLAG  = 5'd10;
    localparam [4:0] ST_RSTART = 5'd11;
    localparam [4:0] ST_RSKIP  = 5'd12;
    localparam [4:0] ST_RDATA  = 5'd13;
    localparam [4:0] ST_FLUSH  = 5'd14;
    localparam [4:0] ST_PREAD  = 5'd15;
    localparam [4:0] ST_PWAIT  = 5'd16;
    localparam [4:0] ST_PRUN   = 5'd17;
    localparam [4:0] ST_PEND   = 5'd18;
    localparam [4:0] ST_DRAIN  = 5'd19;

    // WRITE ENGINE STATES
    localparam [1:0] EN_IDLE  = 2'd0;
    localparam [1:0] EN_WAIT  = 2'd1;
    localparam [1:0] EN_WRITE = 2'd2;

    // FLAG READ STATES
    localparam [1:0] FL_IDLE   = 2'd0;
    localparam [1:0] FL_WAIT   = 2'd1;
    localparam [1:0] FL_RESULT = 2'd2;

    // IMODE
    localparam [2:0] IM_RAW     = 3'd0;
    localparam [2:0] IM_NORM2   = 3'd1;
    localparam [2:0] IM_DIFF2   = 3'd2;
    localparam [2:0] IM_NORM6   = 3'd3;
    localparam [2:0] IM_DIFF6   = 3'd4;
    localparam [2:0] IM_ROWSKIP = 3'd5;
    localparam [2:0] IM_COLSKIP = 3'd6;

    // HELPERS
    function [7:0] lanes;
        input [3:0] count;
        lanes = ~(8'hFF << count);
    endfunction

    function [3:0] chunk_for;
        input [2:0] offset;
        input [6:0] left;
        reg   [3:0] room;
        begin
            room = 4'd8 - {1'b0, offset};
            chunk_for = (left < {3'd0, room}) ? left[3:0] : room;
        end
    endfunction

    function predictor;
        input first;
        input top;
        input first_col;
        input left_flag;
        input above_flag;
        input invert_flag;
        predictor = first ? invert_flag
                  : top ? left_flag
                  : first_col ? above_flag
                  : (left_flag == above_flag) ? left_flag : invert_flag;
    endfunction

    function [1:0] mod3;
        input [6:0] value;
        reg   [3:0] sum;
        begin
            sum = {3'd0, value[0]} + {3'd0, value[2]} + {3'd0, value[4]} + {3'd0, value[6]}
                + {2'd0, value[1], 1'b0} + {2'd0, value[3], 1'b0} + {2'd0, value[5], 1'b0};
            if (sum >= 4'd9)
                mod3 = sum[1:0] - 2'd1;
            else if (sum >= 4'd6)
                mod3 = sum[1:0] - 2'd2;
            else if (sum >= 4'd3)
                mod3 = sum[1:0] - 2'd3;
            else
                mod3 = sum[1:0];
        end
    endfunction

    // REGISTERS
    reg  [4:0]   state;
    reg  [1:0]   plane;           // plane of the running BITPLANE or FLAG
    reg  [2:0]   imode;
    reg          invert;
    reg          bpl_error;
    reg  [2:0]   raw;             // plane last decoded as raw
    reg  [2:0]   decoded;         // plane decoded since the last PICTURE
    reg  [6:0]   width;           // active size, a cycle late
    reg  [6:0]   height;
    reg  [6:0]   tap;             // row_prev bit of the flag above
    reg  [7:0]   wrap;            // 4 - width
    reg  [12:0]  size;            // flags in the plane, valid from the second cycle
    reg  [9:0]   last_word;       // word of the last flag, valid from the third cycle
    reg          tall;            // tiles 2 wide and 3 high
    reg  [1:0]   residual_cols;
    reg          residual_row;

    reg  [12:0]  idx0;            // next flag of row 0, also the pointer of every other phase
    reg  [12:0]  idx1;
    reg  [12:0]  idx2;
    reg  [6:0]   x;
    reg  [6:0]   y;
    reg  [3:0]   chunk;           // flags in the next row-skip step
    reg  [3:0]   chunk_inc;
    reg          has;             // the current skip bit was 1

    reg  [23:0]  acc_data;        // partial word of each row, row r in bits 8r+7 to 8r
    reg  [23:0]  acc_own;
    reg  [2:0]   slot_valid;      // words waiting for the write engine
    reg  [29:0]  slot_addr;
    reg  [23:0]  slot_data;
    reg  [23:0]  slot_own;
    reg  [2:0]   slot_whole;      // the slot owns all eight flags of its word
    reg  [2:0]   slot_held;       // the slot cannot take a word in this cycle

    reg  [1:0]   engine_state;
    reg  [1:0]   engine_slot;
    reg          read_q;          // a read was issued in the last cycle
    reg  [7:0]   read_byte;       // read data of the plane

    reg  [3:0]   pass_low;        // differential pass, first half of the word
    reg  [7:0]   pass_out;
    reg  [9:0]   pass_addr;
    reg          pass_full;
    reg          left;
    reg  [119:0] row_prev;

    reg  [1:0]   flag_state;
    reg  [12:0]  flag_idx;
    reg          flag_error;
    reg          flag_raw;
    reg          flag_bit;

    // CLOCK GATE
    wire gclk;
    wire active = (state != ST_IDLE) | (flag_state != FL_IDLE) | bpl_done | flag_done;

    puffin_clock_gate u_gate (
        .clk         (clk),
        .enable      (active | bpl_start | flag_start | pic_clear),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // MODE AND GEOMETRY
    wire mode_tiles = (imode == IM_NORM6) | (imode == IM_DIFF6);
    wire mode_diff  = (imode == IM_DIFF2) | (imode == IM_DIFF6);
    wire mode_rows  = (imode == IM_ROWSKIP);
    wire filled     = (imode == IM_COLSKIP);
    wire zero_value = invert & ~mode_diff;   // what a decoded 0 is stored as

    wire [1:0]  width_mod3 = mod3(act_width);
    wire        tall_tiles = (mod3(act_height) == 2'd0) & (width_mod3 != 2'd0);

    wire [2:0]  tile_w   = tall ? 3'd2 : 3'd3;
    wire [2:0]  tile_h   = tall ? 3'd3 : 3'd2;
    wire [12:0] width2   = {5'd0, width, 1'b0};
    wire [12:0] row_step = (tall ? width2 : {6'd0, width}) + {11'd0, residual_cols};
    wire [6:0]  last_x   = width - {4'd0, tile_w};
    wire [6:0]  last_y   = height - {4'd0, tile_h};
    wire [6:0]  col_count = filled ? width : {5'd0, residual_cols};
    wire [6:0]  row_start = mode_tiles ? {5'd0, residual_cols} : 7'd0;
    wire [6:0]  row_len  = width - row_start;
    wire        last_row = mode_rows ? (y == height - 7'd1) : 1'b1;

    // CODE MATCH
    wire [3:0] tile_len;
    wire [5:0] tile_val;

    puffin_bpl_tile u_tile (
        .bits  (win_bits[63:51]),
        .len   (tile_len),
        .value (tile_val)
    );

    wire [2:0] head_len  = win_bits[62] ? 3'd3 : (win_bits[61] | win_bits[60]) ? 3'd4 : 3'd5;
    wire [1:0] pair_len  = win_bits[63] ? (win_bits[62] ? 2'd2 : 2'd3) : 2'd1;
    wire [1:0] pair_bits = win_bits[63] ? (win_bits[62] ? 2'b11 : (win_bits[61] ? 2'b10 : 2'b01)) : 2'b00;

    reg [2:0] head_mode;
    always @(*) begin
        casez (win_bits[62:59])
            4'b10??: head_mode = IM_NORM2;
            4'b11??: head_mode = IM_NORM6;
            4'b010?: head_mode = IM_ROWSKIP;
            4'b011?: head_mode = IM_COLSKIP;
            4'b001?: head_mode = IM_DIFF2;
            4'b0001: head_mode = IM_DIFF6;
            default: head_mode = IM_RAW;
        endcase
    end

    // ROW SEGMENTS
    wire [7:0] after_skip;
    wire [7:0] at_head;
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_order
            assign after_skip[k] = win_bits[62 - k];
            assign at_head[k]    = win_bits[63 - k];
        end
    endgenerate

    wire st_head  = state == ST_HEAD;
    wire st_odd   = state == ST_ODD;
    wire st_pair  = state == ST_PAIR;
    wire st_tile  = state == ST_TILE;
    wire st_cskip = state == ST_CSKIP;
    wire st_cflag = state == ST_CFLAG;
    wire st_rskip = state == ST_RSKIP;
    wire st_rdata = state == ST_RDATA;

    reg [7:0] seg0;
    reg [3:0] len0;
    always @(*) begin
        seg0 = 8'd0;
        len0 = 4'd0;
        case (state)
            ST_ODD: begin
                seg0 = {7'd0, win_bits[63]};
                len0 = 4'd1;
            end
            ST_PAIR: begin
                seg0 = {6'd0, pair_bits};
                len0 = 4'd2;
            end
            ST_RSKIP: begin
                seg0 = win_bits[63] ? after_skip : 8'd0;
                len0 = chunk;
            end
            ST_RDATA: begin
                seg0 = has ? at_head : 8'd0;
                len0 = chunk;
            end
            ST_TILE: begin
                seg0 = tall ? {6'd0, tile_val[1:0]} : {5'd0, tile_val[2:0]};
                len0 = {1'b0, tile_w};
            end
            default: ;
        endcase
    end

    wire [23:0] seg_all = {{6'd0, tile_val[5:4]},
                           tall ? {6'd0, tile_val[3:2]} : {5'd0, tile_val[5:3]},
                           seg0};
    wire [11:0] len_all = {1'b0, tile_w, 1'b0, tile_w, len0};
    wire [38:0] idx_all = {idx2, idx1, idx0};

    wire [2:0]  acc_full;         // the step writes the last flag of the word
    wire [23:0] acc_word_data;
    wire [23:0] acc_word_own;
    wire [23:0] acc_carry_data;
    wire [23:0] acc_carry_own;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_row
            wire [2:0]  offset = idx_all[13 * k +: 3];
            wire [7:0]  mask   = lanes(len_all[4 * k +: 4]);
            wire [7:0]  value  = (seg_all[8 * k +: 8] ^ {8{zero_value}}) & mask;
            wire [15:0] put    = {8'd0, value} << offset;
            wire [15:0] own    = {8'd0, mask} << offset;

            assign acc_full[k]              = own[7];
            assign acc_word_data[8 * k +: 8] = acc_data[8 * k +: 8] | put[7:0];
            assign acc_word_own[8 * k +: 8]  = acc_own[8 * k +: 8] | own[7:0];
            assign acc_carry_data[8 * k +: 8] = put[15:8];
            assign acc_carry_own[8 * k +: 8]  = own[15:8];
        end
    endgenerate

    // WRITE ENGINE
    wire [31:0] own_by     = {8'd0, slot_own};      // slot 3 never exists
    wire [31:0] data_by    = {8'd0, slot_data};
    wire [39:0] addr_by    = {10'd0, slot_addr};
    wire [1:0]  pick       = slot_valid[0] ? 2'd0 : slot_valid[1] ? 2'd1 : 2'd2;
    wire        any_slot   = |slot_valid;
    wire [3:0]  whole_by   = {1'b0, slot_whole};
    wire        engine_plain  = (engine_state == EN_IDLE) & any_slot & whole_by[pick];
    wire        engine_read   = (engine_state == EN_IDLE) & any_slot & ~whole_by[pick];
    wire        engine_write  = engine_state == EN_WRITE;
    wire [2:0]  slot_done  = engine_plain ? (3'b001 << pick) : engine_write ? (3'b001 << engine_slot) : 3'b000;
    wire        drained    = ~any_slot & (engine_state == EN_IDLE);
    wire [2:0]  slot_room  = ~slot_held;
    wire [7:0]  merge_own  = own_by[8 * engine_slot +: 8];
    wire [7:0]  merge_data = (read_byte & ~merge_own) | (data_by[8 * engine_slot +: 8] & merge_own);

    // STEP CONDITIONS
    wire [2:0] rows_used = {tall, 2'b11};
    wire       step_ok0  = ~acc_full[0] | slot_room[0];
    wire       tile_ok   = &(~rows_used | ~acc_full | slot_room);
    wire [2:0] acc_busy  = {|acc_own[23:16], |acc_own[15:8], |acc_own[7:0]};
    wire       tend_ok   = &(~rows_used | ~acc_busy | slot_room);
    wire       flush_ok  = ~acc_busy[0] | slot_room[0];
    wire       col_bit   = has & win_bits[63];
    wire       col_need  = col_bit | ~filled;
    wire       col_ok    = ~col_need | slot_room[0];

    reg go;
    always @(*) begin
        case (state)
            ST_HEAD:  go = win_ok | (plane == 2'd3);
            ST_ODD:   go = win_ok;
            ST_PAIR:  go = win_ok & step_ok0;
            ST_TILE:  go = win_ok & tile_ok;
            ST_TEND:  go = tend_ok;
            ST_CSKIP: go = win_ok;
            ST_CFLAG: go = col_ok & (win_ok | ~has);
            ST_RSKIP: go = win_ok & step_ok0;
            ST_RDATA: go = step_ok0 & (win_ok | ~has);
            ST_FLUSH: go = flush_ok;
            ST_PREAD: go = drained;
            ST_DRAIN: go = drained;
            default:  go = 1'b1;
        endcase
    end

    // WINDOW LENGTH
    // Zero in every state that reads no stream bits, the cycle of bpl_start
    // included.
    wire [5:0] skip_len = win_bits[63] ? {2'd0, chunk_inc} : 6'd1;

    assign bpl_len = ({6{st_head & (plane != 2'd3)}} & {3'd0, head_len})
                   | ({6{st_odd}} & 6'd1)
                   | ({6{st_pair & step_ok0}} & {4'd0, pair_len})
                   | ({6{st_tile & tile_ok}} & {2'd0, tile_len})
                   | ({6{st_cskip}} & 6'd1)
                   | ({6{st_cflag & has & col_ok}} & 6'd1)
                   | ({6{st_rskip & step_ok0}} & skip_len)
                   | ({6{st_rdata & step_ok0 & has}} & {2'd0, chunk});

    // DIFFERENTIAL PASS
    // Four flags a cycle, half a word. The pass reads the next word in the
    // first half and writes the last word in the second, which fills the port.
    // Here y counts the flags of row 0 still to come, and x is the column of
    // the first of the four. Among the last three a row starts at most once,
    // except at width 1, because the four start at column 0 for widths 2 and 4.
    wire       half     = idx0[2];
    wire [3:0] coded    = half ? read_byte[7:4] : read_byte[3:0];
    wire [131:0] prev_by = {12'd0, row_prev};   // the flag above is width flags back
    wire [3:0] taps     = prev_by[{1'b0, tap} +: 4];
    wire       narrow1  = width == 7'd1;
    wire       narrow2  = width == 7'd2;
    wire       narrow3  = width == 7'd3;
    wire [3:0] top      = {y > 7'd3, y > 7'd2, y > 7'd1, y != 7'd0};
    wire [3:0] first_col;

    assign first_col[0] = x == 7'd0;
    generate
        for (k = 1; k < 4; k = k + 1) begin : g_first_col
            assign first_col[k] = (x + k == width) | narrow1;
        end
    endgenerate

    wire flag0 = coded[0] ^ predictor(idx0 == 13'd0, top[0], first_col[0], left, taps[0], invert);
    wire flag1 = coded[1] ^ predictor(1'b0, top[1], first_col[1], flag0,
                                      narrow1 ? flag0 : taps[1], invert);
    wire flag2 = coded[2] ^ predictor(1'b0, top[2], first_col[2], flag1,
                                      narrow1 ? flag1 : narrow2 ? flag0 : taps[2], invert);
    wire flag3 = coded[3] ^ predictor(1'b0, top[3], first_col[3], flag2,
                                      narrow1 ? flag2 : narrow2 ? flag1 : narrow3 ? flag0 : taps[3], invert);
    wire [3:0] flags = {flag3, flag2, flag1, flag0};

    // The column moves on by four and wraps once, except below width 4.
    wire [7:0]  x_wrapped = {1'b0, x} + wrap;
    wire [6:0]  x_narrow3 = (x == 7'd2) ? 7'd0 : x + 7'd1;
    wire [6:0]  x_next    = narrow1 ? 7'd0 :
                            narrow2 ? x :
                            narrow3 ? x_narrow3 :
                            x_wrapped[7] ? x + 7'd4 : x_wrapped[6:0];

    // The fill and the pass end on the word of the last flag. Only the first
    // fill step comes before last_word is known.
    wire [12:0] last_flag = size - 13'd1;
    wire        fill_last = (idx0[12:3] == 10'd0) ? (size <= 13'd8) : (idx0[12:3] == last_word);
    wire        pass_last = idx0[12:3] == last_word;

    // FLAG STORE PORT
    wire       flag_go   = flag_start & (state == ST_IDLE) & (flag_state == FL_IDLE);
    wire [2:0] plane_bit = 3'b001 << plane;

    reg        mem_en;
    reg        mem_write;
    reg [9:0]  mem_addr;
    reg [7:0]  mem_byte;
    always @(*) begin
        mem_en    = 1'b0;
        mem_write = 1'b0;
        mem_addr  = addr_by[10 * pick +: 10];
        mem_byte  = data_by[8 * pick +: 8];
        if (engine_plain | engine_read) begin
            mem_en    = 1'b1;
            mem_write = engine_plain;
        end else if (engine_write) begin
            mem_en    = 1'b1;
            mem_write = 1'b1;
            mem_addr  = addr_by[10 * engine_slot +: 10];
            mem_byte  = merge_data;
        end else if (state == ST_FILL) begin
            mem_en    = 1'b1;
            mem_write = 1'b1;
            mem_addr  = idx0[12:3];
            mem_byte  = {8{zero_value}};
        end else if (state == ST_PREAD) begin
            mem_en    = drained;
            mem_addr  = 10'd0;
        end else if (state == ST_PRUN) begin
            mem_en    = ~half | pass_full;
            mem_write = half;
            mem_addr  = half ? pass_addr : idx0[12:3] + 10'd1;
            mem_byte  = pass_out;
        end else if (state == ST_PEND) begin
            mem_en    = 1'b1;
            mem_write = 1'b1;
            mem_addr  = pass_addr;
            mem_byte  = pass_out;
        end else if (flag_go) begin
            mem_en    = 1'b1;
            mem_addr  = flag_index[12:3];
        end
    end

    wire [23:0] mem_rdata;

    puffin_mem_flag u_mem (
        .clk   (gclk),
        .en    (mem_en),
        .we    ({3{mem_write}} & plane_bit),
        .addr  (mem_addr),
        .wdata ({3{mem_byte}}),
        .rdata (mem_rdata)
    );

    // READ CAPTURE
    // The sky130 macro drives its data after the falling edge, so only the
    // plane select stands before the capture register.
    always @(posedge gclk) begin
        if (read_q)
            read_byte <= plane[1] ? mem_rdata[23:16] : plane[0] ? mem_rdata[15:8] : mem_rdata[7:0];
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            read_q <= 1'b0;
        else
            read_q <= mem_en & ~mem_write;
    end

    // WRITE ENGINE AND SLOTS
    wire [2:0] step_rows = {3{go & st_tile}} & rows_used
                         | {2'b00, go & (st_odd | st_pair | st_rskip | st_rdata)};
    wire [2:0] flush_rows = (state == ST_TEND) ? ({3{go}} & rows_used & acc_busy)
                          : {2'b00, (state == ST_FLUSH) & go & acc_busy[0]};
    wire       col_write  = st_cflag & go & col_need;
    wire [7:0] col_put    = {7'd0, col_bit ^ zero_value} << idx0[2:0];
    wire [7:0] col_own    = 8'd1 << idx0[2:0];

    // A word that a step owns only in part is merged by read, wait and write,
    // because tile rows, residual columns and the residual row share words.
    wire [2:0] load_word        = step_rows & acc_full;
    wire [2:0] slot_load        = load_word | flush_rows | {2'b00, col_write};
    wire [2:0] whole_load;
    wire [2:0] valid_next       = (slot_valid & ~slot_done) | slot_load;
    wire [2:0] whole_next       = (slot_whole & ~slot_load) | whole_load;
    wire [1:0] engine_next      = engine_read ? EN_WAIT : (engine_state == EN_WAIT) ? EN_WRITE : EN_IDLE;
    wire [1:0] engine_slot_next = engine_read ? pick : engine_slot;
    wire [1:0] pick_next        = valid_next[0] ? 2'd0 : valid_next[1] ? 2'd1 : 2'd2;
    wire [3:0] whole_next_by    = {1'b0, whole_next};
    wire [2:0] done_next        = ((engine_next == EN_IDLE) & (|valid_next) & whole_next_by[pick_next]) ? (3'b001 << pick_next)
                                : (engine_next == EN_WRITE) ? (3'b001 << engine_slot_next) : 3'b000;

    // The held flags say which slots can take no word in the next cycle. They
    // are registered so that the window length waits on no engine logic.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state <= EN_IDLE;
            engine_slot  <= 2'd0;
            slot_valid   <= 3'b000;
            slot_whole   <= 3'b000;
            slot_held    <= 3'b000;
        end else begin
            engine_state <= engine_next;
            engine_slot  <= engine_slot_next;
            slot_valid   <= valid_next;
            slot_whole   <= whole_next;
            slot_held    <= valid_next & ~done_next;
        end
    end

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_slot
            assign whole_load[k] = load_word[k] ? &acc_word_own[8 * k +: 8]
                                 : flush_rows[k] & (&acc_own[8 * k +: 8]);

            always @(posedge gclk) begin
                if (step_rows[k] & acc_full[k]) begin
                    slot_addr[10 * k +: 10] <= idx_all[13 * k + 3 +: 10];
                    slot_data[8 * k +: 8]   <= acc_word_data[8 * k +: 8];
                    slot_own[8 * k +: 8]    <= acc_word_own[8 * k +: 8];
                end else if (flush_rows[k]) begin
                    slot_addr[10 * k +: 10] <= idx_all[13 * k + 3 +: 10];
                    slot_data[8 * k +: 8]   <= acc_data[8 * k +: 8];
                    slot_own[8 * k +: 8]    <= acc_own[8 * k +: 8];
                end else if ((k == 0) && col_write) begin
                    slot_addr[10 * k +: 10] <= idx0[12:3];
                    slot_data[8 * k +: 8]   <= col_put;
                    slot_own[8 * k +: 8]    <= col_own;
                end

                if (st_head) begin
                    acc_data[8 * k +: 8] <= 8'd0;
                    acc_own[8 * k +: 8]  <= 8'd0;
                end else if (step_rows[k]) begin
                    acc_data[8 * k +: 8] <= acc_full[k] ? acc_carry_data[8 * k +: 8] : acc_word_data[8 * k +: 8];
                    acc_own[8 * k +: 8]  <= acc_full[k] ? acc_carry_own[8 * k +: 8] : acc_word_own[8 * k +: 8];
                end else if (flush_rows[k]) begin
                    acc_data[8 * k +: 8] <= 8'd0;
                    acc_own[8 * k +: 8]  <= 8'd0;
                end
            end
        end
    endgenerate

    // DECODE CONTROL
    wire [12:0] idx0_step = idx0 + {9'd0, len0};
    wire [6:0]  rem_next  = x - {3'd0, chunk};
    wire [6:0]  chunk_left = (state == ST_RSTART || rem_next == 7'd0) ? row_len : rem_next;
    wire [2:0]  chunk_off  = (state == ST_RSTART) ? row_start[2:0] : idx0_step[2:0];
    wire [3:0]  chunk_next = chunk_for(chunk_off, chunk_left);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= ST_IDLE;
            plane     <= 2'd0;
            imode     <= IM_RAW;
            invert    <= 1'b0;
            bpl_error <= 1'b0;
            raw       <= 3'b000;
            bpl_done  <= 1'b0;
        end else begin
            bpl_done <= 1'b0;
            case (state)
                ST_IDLE: begin
                    if (bpl_start) begin
                        state <= ST_HEAD;
                        plane <= bpl_plane;
                    end else if (flag_go) begin
                        plane <= flag_plane;
                    end
                end

                ST_HEAD: if (go) begin
                    if (plane == 2'd3) begin
                        bpl_error <= 1'b1;
                        imode     <= IM_RAW;
                        invert    <= 1'b0;
                        state     <= ST_DRAIN;
                    end else begin
                        bpl_error <= 1'b0;
                        imode     <= head_mode;
                        invert    <= win_bits[63];
                        case (head_mode)
                            IM_NORM2, IM_DIFF2: state <= (width[0] & height[0]) ? ST_ODD : ST_PAIR;
                            IM_NORM6, IM_DIFF6: state <= ST_TSTART;
                            IM_ROWSKIP:         state <= ST_RSTART;
                            IM_COLSKIP:         state <= ST_FILL;
                            default:            state <= ST_DRAIN;
                        endcase
                    end
                end

                ST_ODD:  if (go) state <= (size == 13'd1) ? ST_FLUSH : ST_PAIR;
                ST_PAIR: if (go && idx0_step == size) state <= ST_FLUSH;

                ST_TSTART: state <= (width == {5'd0, residual_cols} || height == {6'd0, residual_row}) ? ST_CSTART : ST_TILE;
                ST_TILE:   if (go && x == last_x) state <= ST_TEND;
                ST_TEND:   if (go) state <= (y == last_y) ? ST_CSTART : ST_TILE;

                ST_FILL:   if (fill_last) state <= ST_CSTART;
                ST_CSTART: state <= (col_count == 7'd0) ? ST_RSTART : ST_CSKIP;
                ST_CSKIP: if (go) begin
                    if (win_bits[63] | ~filled)
                        state <= ST_CFLAG;
                    else if (x == col_count - 7'd1)
                        state <= ST_RSTART;
                end
                ST_CFLAG: if (go && y == height - 7'd1)
                    state <= (x == col_count - 7'd1) ? ST_RSTART : ST_CSKIP;

                ST_RSTART: state <= (mode_rows | (mode_tiles & residual_row)) ? ST_RSKIP : ST_FLUSH;
                ST_RSKIP, ST_RDATA: if (go) begin
                    if (rem_next != 7'd0)
                        state <= ST_RDATA;
                    else if (last_row)
                        state <= ST_FLUSH;
                    else
                        state <= ST_RSKIP;
                end

                ST_FLUSH: if (go) state <= mode_diff ? ST_PREAD : ST_DRAIN;

                ST_PREAD: if (go) state <= ST_PWAIT;
                ST_PWAIT: state <= ST_PRUN;
                ST_PRUN:  if (half & pass_last) state <= ST_PEND;
                ST_PEND:  state <= ST_DRAIN;

                ST_DRAIN: if (go) begin
                    state    <= ST_IDLE;
                    bpl_done <= 1'b1;
                    raw      <= (raw & ~plane_bit) | (plane_bit & {3{imode == IM_RAW}});
                end

                default: state <= ST_IDLE;
            endcase
        end
    end

    assign bpl_result = {bpl_error, 24'd0, imode, 2'd0, (imode == IM_RAW) & ~bpl_error, invert};

    // DECODED MARKERS
    // A PICTURE clears them as well as the core reset, because a plane
    // decoded at a smaller size leaves the words past its end unwritten.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            decoded <= 3'b000;
        else if (pic_clear)
            decoded <= 3'b000;
        else if ((state == ST_DRAIN) & go)
            decoded <= decoded | plane_bit;
    end

    // DECODE DATAPATH
    always @(posedge gclk) begin
        if (bpl_start | flag_go) begin
            tall          <= tall_tiles;
            residual_cols <= tall_tiles ? {1'b0, act_width[0]} : width_mod3;
            residual_row  <= ~tall_tiles & act_height[0];
        end

        // The active set holds still through a command, so these follow it
        // a cycle or two late.
        width     <= act_width;
        height    <= act_height;
        tap       <= 7'd120 - width;
        wrap      <= 8'd4 - {1'b0, width};
        size      <= width * height;
        last_word <= last_flag[12:3];

        case (state)
            ST_HEAD: begin
                idx0 <= 13'd0;
                x    <= 7'd0;
                y    <= 7'd0;
            end

            ST_ODD, ST_PAIR: if (go) idx0 <= idx0_step;

            ST_TSTART: begin
                idx0 <= (residual_row ? {6'd0, width} : 13'd0) + {11'd0, residual_cols};
                idx1 <= (residual_row ? width2 : {6'd0, width}) + {11'd0, residual_cols};
                idx2 <= width2 + {11'd0, residual_cols};
                x    <= {5'd0, residual_cols};
                y    <= {6'd0, residual_row};
            end
            ST_TILE: if (go) begin
                idx0 <= idx0 + {10'd0, tile_w};
                idx1 <= idx1 + {10'd0, tile_w};
                idx2 <= idx2 + {10'd0, tile_w};
                x    <= x + {4'd0, tile_w};
            end
            ST_TEND: if (go) begin
                idx0 <= idx0 + row_step;
                idx1 <= idx1 + row_step;
                idx2 <= idx2 + row_step;
                x    <= {5'd0, residual_cols};
                y    <= y + {4'd0, tile_h};
            end

            // Column skip fills the plane first, so that only decoded ones
            // need a read-modify-write.
            ST_FILL: idx0 <= idx0 + 13'd8;
            ST_CSTART: x <= 7'd0;
            ST_CSKIP: if (go) begin
                has  <= win_bits[63];
                idx0 <= {6'd0, x};
                y    <= 7'd0;
                if (~win_bits[63] & filled)
                    x <= x + 7'd1;
            end
            ST_CFLAG: if (go) begin
                idx0 <= idx0 + {6'd0, width};
                y    <= y + 7'd1;
                if (y == height - 7'd1)
                    x <= x + 7'd1;
            end

            ST_RSTART: begin
                idx0  <= {6'd0, row_start};
                x     <= row_len;
                y     <= 7'd0;
                chunk     <= chunk_next;
                chunk_inc <= chunk_next + 4'd1;
            end
            ST_RSKIP, ST_RDATA: if (go) begin
                if (st_rskip)
                    has <= win_bits[63];
                idx0      <= idx0_step;
                chunk     <= chunk_next;
                chunk_inc <= chunk_next + 4'd1;
                if (rem_next != 7'd0) begin
                    x <= rem_next;
                end else begin
                    x <= row_len;
                    y <= y + 7'd1;
                end
            end

            ST_PREAD: begin
                idx0      <= 13'd0;
                x         <= 7'd0;
                y         <= width;
                pass_full <= 1'b0;
            end
            ST_PRUN: begin
                left     <= flags[3];
                row_prev <= {flags, row_prev[119:4]};
                idx0     <= idx0 + 13'd4;
                x        <= x_next;
                y        <= (y > 7'd4) ? y - 7'd4 : 7'd0;
                if (half) begin
                    pass_out  <= {flags, pass_low};
                    pass_addr <= idx0[12:3];
                    pass_full <= 1'b1;
                end else begin
                    pass_low <= flags;
                end
            end
            default: ;
        endcase
    end

    // FLAG READ
    wire [3:0] raw_by = {1'b0, raw};
    wire [3:0] decoded_by = {1'b0, decoded};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            flag_state <= FL_IDLE;
            flag_done  <= 1'b0;
            flag_error <= 1'b0;
            flag_raw   <= 1'b0;
            flag_bit   <= 1'b0;
        end else begin
            flag_done <= 1'b0;
            case (flag_state)
                FL_IDLE:  if (flag_go) flag_state <= FL_WAIT;
                FL_WAIT:  flag_state <= FL_RESULT;
                default: begin
                    flag_state <= FL_IDLE;
                    flag_done  <= 1'b1;
                    flag_error <= (plane == 2'd3) | (flag_idx >= size) | ~decoded_by[plane];
                    flag_raw   <= raw_by[plane];
                    flag_bit   <= ~raw_by[plane] & read_byte[flag_idx[2:0]];
                end
            endcase
        end
    end

    always @(posedge gclk) begin
        if (flag_go)
            flag_idx <= flag_index;
    end

    assign flag_result = {flag_error, 29'd0, flag_raw & ~flag_error, flag_bit & ~flag_error};

endmodule
