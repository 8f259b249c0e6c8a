// Run-level-last and DC differential decoder.
module puffin_vlc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // WINDOW
    input  wire [63:0] win_bits,
    input  wire        win_ok,
    input  wire        vlc_own,     // the decoder owns the window this cycle
    output wire [5:0]  vlc_len,

    // BLOCK REQUEST
    input  wire [24:0] act_set,
    input  wire        blk_valid,
    output wire        blk_ready,
    input  wire        blk_intra,
    input  wire        blk_coded,
    input  wire        blk_chroma,
    input  wire [4:0]  blk_quant,
    input  wire        pic_clear,   // forget the mode-3 escape sizes
    input  wire        res_room,    // a block result can be taken

    // BLOCK EVENTS
    output reg         blk_first,   // first bits of a block were consumed last cycle
    output reg         blk_done,
    output reg         blk_error,
    output reg  [6:0]  blk_count,

    // SYMBOL STREAM
    output reg         sym_valid,
    input  wire        sym_ready,
    output reg         sym_dc,
    output reg  [5:0]  sym_pos,
    output reg  [11:0] sym_value,
    output reg         sym_empty,
    output reg         sym_end,
    output reg         sym_error
);

    wire [31:0] bits = win_bits[63:32];

    // REQUEST DECODE
    wire [1:0] req_coding = blk_intra ? (blk_chroma ? act_set[19:18] : act_set[17:16]) : act_set[21:20];
    wire [2:0] req_ac_table = {req_coding, ~blk_intra};
    wire [1:0] req_dc_table = {act_set[24], blk_chroma};
    wire [2:0] req_class;
    assign req_class[0] = blk_quant <= 5'd1;
    assign req_class[1] = blk_quant == 5'd2;
    assign req_class[2] = blk_quant > 5'd2;
    wire [7:0] req_sel_ac = 8'd1 << req_ac_table;
    wire [11:0] req_sel_dc = {9'd0, req_class} << (3 * req_dc_table);

    // PENDING BLOCK
    reg        pend_valid;
    reg [7:0]  pend_sel_ac;
    reg [11:0] pend_sel_dc;
    reg        pend_intra;
    reg        pend_coded;
    reg [2:0]  pend_class;

    // CURRENT BLOCK
    reg        active;
    reg        started;
    reg        empty_block;     // inter block without symbols
    reg        dc_phase;
    reg        coded;
    reg [2:0]  quant_class;
    reg [7:0]  ac_table;
    reg [7:0]  sel_ac;
    reg [11:0] sel_dc;
    reg [6:0]  scan_pos;
    reg [6:0]  ac_count;

    // ESCAPE STATE
    reg        esc_mode1;
    reg        esc_mode2;
    reg        esc_mode3;
    reg        esc_dc;
    reg [5:0]  fixed_len;       // length of a second escape cycle
    reg        sizes_known;
    reg [3:0]  level_size;      // 1 to 11
    reg [2:0]  run_size;        // 3 to 6
    reg        m3_last;

    // SYMBOL FIFO
    localparam RING_BITS = 5;
    localparam COUNT_BITS = RING_BITS + 1;
    localparam [COUNT_BITS-1:0] OUT_DEPTH = (1 << RING_BITS) + 1;    // head and ring

    reg [COUNT_BITS-1:0] out_count;
    reg [21:0]          ring [0:(1<<RING_BITS)-1];
    reg [RING_BITS-1:0] ring_read;
    reg [RING_BITS-1:0] ring_write;

    // TABLE MATCH
    wire [5:0] match_len;
    wire [4:0] esc_len;
    wire       ac_esc;
    wire [5:0] ac_run;
    wire [5:0] ac_level;
    wire [5:0] ac_level_minus;
    wire       ac_last;
    wire [6:0] ac_run2;
    wire [6:0] ac_level1;
    wire [6:0] ac_level1_minus;
    wire       ac_sign;
    wire       dc_esc;
    wire [6:0] dc_index;
    wire [6:0] dc_index_minus;
    wire [2:0] dc_tail;

    puffin_vlc_tables u_tables (
        .bits         (bits),
        .sel_ac       (sel_ac),
        .sel_dc       (sel_dc),
        .len          (match_len),
        .esc_len      (esc_len),
        .ac_esc       (ac_esc),
        .run          (ac_run),
        .level        (ac_level),
        .level_minus  (ac_level_minus),
        .last         (ac_last),
        .run2         (ac_run2),
        .level1       (ac_level1),
        .level1_minus (ac_level1_minus),
        .sign         (ac_sign),
        .dc_esc       (dc_esc),
        .index        (dc_index),
        .index_minus  (dc_index_minus),
        .tail         (dc_tail)
    );

    // ESCAPE HEADER
    // The mode bits sit right after the escape code of the selected table, so
    // their position is known from the select alone, ahead of the match. A
    // mode-3 header takes LAST, and at the picture's first mode-3 escape the
    // level size code (three-bit or unary, by the active set) and run size.
    wire [31:0] after_esc = bits << esc_len;
    wire        second_code = esc_mode1 | esc_mode2;
    wire        mode1 = after_esc[31];
    wire        mode2 = ~after_esc[31] & after_esc[30];
    wire        mode3 = ~after_esc[31] & ~after_esc[30];
    wire        level_code = act_set[23];
    wire [5:0]  size_bits = after_esc[28:23];

    reg  [3:0]  new_level_size;
    reg  [2:0]  size_len;           // level size code
    reg  [1:0]  run_code;

    always @(*) begin
        if (level_code) begin
            if (size_bits[5:3] != 3'd0) begin
                new_level_size = {1'b0, size_bits[5:3]};
                size_len = 3'd3;
                run_code = size_bits[2:1];
            end else begin
                new_level_size = {2'b10, size_bits[2:1]};
                size_len = 3'd5;
                run_code = {size_bits[0], after_esc[22]};
            end
        end else begin
            casez (size_bits)
                6'b1?????: begin new_level_size = 4'd2; size_len = 3'd1; run_code = size_bits[4:3]; end
                6'b01????: begin new_level_size = 4'd3; size_len = 3'd2; run_code = size_bits[3:2]; end
                6'b001???: begin new_level_size = 4'd4; size_len = 3'd3; run_code = size_bits[2:1]; end
                6'b0001??: begin new_level_size = 4'd5; size_len = 3'd4; run_code = size_bits[1:0]; end
                6'b00001?: begin new_level_size = 4'd6; size_len = 3'd5; run_code = {size_bits[0], after_esc[22]}; end
                6'b000001: begin new_level_size = 4'd7; size_len = 3'd6; run_code = after_esc[22:21]; end
                default:   begin new_level_size = 4'd8; size_len = 3'd6; run_code = after_esc[22:21]; end
            endcase
        end
    end

    wire [2:0]  new_run_size = {1'b0, run_code} + 3'd3;
    wire [5:0]  m3_tail = sizes_known ? 6'd3 : {3'd0, size_len} + 6'd5;
    wire [5:0]  esc_tail = mode1 ? 6'd1 : mode2 ? 6'd2 : m3_tail;
    wire [5:0]  esc_total = second_code ? {1'b0, esc_len} : {1'b0, esc_len} + esc_tail;

    // LENGTH
    wire        fixed_cycle = esc_mode3 | esc_dc;
    wire [5:0]  code_len = match_len | ({6{ac_esc}} & esc_total);
    wire [5:0]  symbol_len = fixed_cycle ? fixed_len : code_len;
    wire        out_room = out_count != OUT_DEPTH;
    wire        go = active & ~empty_block & out_room & res_room & win_ok;
    assign vlc_len = go ? symbol_len : 6'd0;

    wire step = active & out_room & res_room & vlc_own & (empty_block | win_ok);

    // MODE-3 FIELDS
    wire [5:0]  m3_run = bits[31:26] >> (3'd6 - run_size);
    wire [31:0] m3_rest = bits << run_size;
    wire        m3_sign = m3_rest[31];
    wire [10:0] m3_level = m3_rest[30:20] >> (4'd11 - level_size);

    // AC SYMBOL
    wire        plain_ac = ~dc_phase & ~esc_mode3;
    wire        ac_symbol = ~empty_block & (plain_ac ? ~ac_esc : esc_mode3);
    wire [6:0]  run_value = esc_mode3 ? {1'b0, m3_run} : esc_mode2 ? ac_run2 : {1'b0, ac_run};
    wire        last_value = esc_mode3 ? m3_last : ac_last;

    // SIGNED VALUES
    // The tables give each level and index less one as well, and -m is
    // ~(m - 1), so a table value needs no carry after the match.
    wire [6:0]  table_level = esc_mode1 ? ac_level1 : {1'b0, ac_level};
    wire [6:0]  table_minus = esc_mode1 ? ac_level1_minus : {1'b0, ac_level_minus};
    wire [11:0] table_value = ac_sign ? ~{5'd0, table_minus} : {5'd0, table_level};
    wire [11:0] m3_value = m3_sign ? -{1'b0, m3_level} : {1'b0, m3_level};
    wire [11:0] level_value = esc_mode3 ? m3_value : table_value;
    wire [7:0]  target = {1'b0, scan_pos} + {1'b0, run_value};
    wire        past_end = target > 8'd63;
    wire        esc_error = second_code & ac_esc;
    wire        esc_header = step & ~empty_block & plain_ac & ~second_code & ac_esc;

    // DC DIFFERENTIAL
    // Class 1 is 4 * index + tail - 3 and class 2 is 2 * index + tail - 1, so
    // the magnitude less one is the index less one with the tail bits below it.
    wire        dc_zero = dc_index == 7'd0;
    wire [8:0]  dc_class1 = (dc_tail[2:1] == 2'd3) ? {dc_index, 2'b00} : {dc_index_minus, dc_tail[2:1] + 2'd1};
    wire [7:0]  dc_class2 = dc_tail[2] ? {dc_index, 1'b0} : {dc_index_minus, 1'b1};
    wire [9:0]  dc_table_mag = dc_zero ? 10'd0 :
                               quant_class[0] ? {1'b0, dc_class1} :
                               quant_class[1] ? {2'd0, dc_class2} : {3'd0, dc_index};
    wire [9:0]  dc_table_minus = quant_class[0] ? {1'b0, dc_index_minus, dc_tail[2:1]} :
                                 quant_class[1] ? {2'd0, dc_index_minus, dc_tail[2]} : {3'd0, dc_index_minus};
    wire        dc_table_sign = (quant_class[0] ? dc_tail[0] : quant_class[1] ? dc_tail[1] : dc_tail[2]) & ~dc_zero;
    wire [11:0] dc_table_value = dc_table_sign ? ~{2'd0, dc_table_minus} : {2'd0, dc_table_mag};
    wire [9:0]  dc_esc_mag = quant_class[0] ? bits[31:22] : quant_class[1] ? {1'b0, bits[31:23]} : {2'd0, bits[31:24]};
    wire        dc_esc_sign = quant_class[0] ? bits[21] : quant_class[1] ? bits[22] : bits[23];
    wire [11:0] dc_esc_value = dc_esc_sign ? -{2'd0, dc_esc_mag} : {2'd0, dc_esc_mag};
    wire [11:0] dc_value = esc_dc ? dc_esc_value : dc_table_value;
    wire [5:0]  dc_tail_len = quant_class[0] ? 6'd11 : quant_class[1] ? 6'd10 : 6'd9;

    // BEAT
    wire        dc_beat = dc_phase & (esc_dc | ~dc_esc);
    wire        ac_error = ac_symbol & past_end;
    wire        fail = esc_error | ac_error;
    wire        ac_beat = ac_symbol & ~fail;
    wire        push = step & (empty_block | dc_beat | ac_beat | fail);
    wire        beat_dc = dc_beat;
    // A failed symbol ends on an empty beat, whose position and value no one
    // reads, so these wait for the symbol alone and not for the end check.
    wire [5:0]  beat_pos = ac_symbol ? target[5:0] : 6'd0;
    wire [11:0] beat_value = dc_beat ? dc_value : ac_symbol ? level_value : 12'd0;
    wire        beat_empty = empty_block | fail;
    wire        beat_end = empty_block | fail | (dc_beat & ~coded) | (ac_beat & last_value);
    wire        ending = push & beat_end;

    // BLOCK LOAD
    wire        free = ~active | ending;
    wire        load_pending = pend_valid & free;
    wire        load_request = ~pend_valid & blk_valid & free;
    wire        hold_request = ~pend_valid & blk_valid & ~free;
    wire        load = load_pending | load_request;
    wire [7:0]  load_sel_ac = pend_valid ? pend_sel_ac : req_sel_ac;
    wire [11:0] load_sel_dc = pend_valid ? pend_sel_dc : req_sel_dc;
    wire        load_intra = pend_valid ? pend_intra : blk_intra;
    wire        load_coded = pend_valid ? pend_coded : blk_coded;
    wire [2:0]  load_class = pend_valid ? pend_class : req_class;

    assign blk_ready = ~pend_valid;

    // PENDING REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
        end else begin
            pend_valid <= (pend_valid & ~free) | hold_request;
        end
    end

    always @(posedge clk) begin
        if (hold_request) begin
            pend_sel_ac <= req_sel_ac;
            pend_sel_dc <= req_sel_dc & {12{blk_intra}};
            pend_intra <= blk_intra;
            pend_coded <= blk_coded;
            pend_class <= req_class;
        end
    end

    // BLOCK STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            started <= 1'b0;
            empty_block <= 1'b0;
            dc_phase <= 1'b0;
            esc_mode1 <= 1'b0;
            esc_mode2 <= 1'b0;
            esc_mode3 <= 1'b0;
            esc_dc <= 1'b0;
            sel_ac <= 8'd0;
            sel_dc <= 12'd0;
        end else if (load) begin
            active <= 1'b1;
            started <= 1'b0;
            empty_block <= ~load_intra & ~load_coded;
            dc_phase <= load_intra;
            esc_mode1 <= 1'b0;
            esc_mode2 <= 1'b0;
            esc_mode3 <= 1'b0;
            esc_dc <= 1'b0;
            sel_ac <= load_intra ? 8'd0 : load_sel_ac;
            sel_dc <= load_intra ? load_sel_dc : 12'd0;
        end else if (ending) begin
            active <= 1'b0;
            dc_phase <= 1'b0;
            esc_mode1 <= 1'b0;
            esc_mode2 <= 1'b0;
            esc_mode3 <= 1'b0;
            esc_dc <= 1'b0;
        end else if (step) begin
            started <= 1'b1;
            if (dc_phase) begin
                esc_dc <= ~esc_dc & dc_esc;
                if (dc_beat) begin
                    dc_phase <= 1'b0;
                    sel_dc <= 12'd0;
                    sel_ac <= ac_table;
                end
            end else begin
                esc_mode1 <= esc_header & mode1;
                esc_mode2 <= esc_header & mode2;
                esc_mode3 <= esc_header & mode3;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            coded <= load_coded;
            quant_class <= load_class;
            ac_table <= load_sel_ac;
            scan_pos <= {6'd0, load_intra};
            ac_count <= 7'd0;
        end else if (step & ac_beat) begin
            scan_pos <= target[6:0] + 7'd1;
            ac_count <= ac_count + 7'd1;
        end
    end

    // SECOND CYCLE LENGTH
    always @(posedge clk) begin
        if (step & dc_phase & ~esc_dc & dc_esc) begin
            fixed_len <= dc_tail_len;
        end else if (esc_header & mode3) begin
            fixed_len <= sizes_known ? {2'b00, level_size} + {3'b000, run_size} + 6'd1 :
                                       {2'b00, new_level_size} + {3'b000, new_run_size} + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (esc_header & mode3) begin
            m3_last <= after_esc[29];
        end
    end

    // MODE-3 SIZES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sizes_known <= 1'b0;
        end else if (pic_clear) begin
            sizes_known <= 1'b0;
        end else if (esc_header & mode3) begin
            sizes_known <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (esc_header & mode3 & ~sizes_known) begin
            level_size <= new_level_size;
            run_size <= new_run_size;
        end
    end

    // BLOCK EVENTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blk_first <= 1'b0;
            blk_done <= 1'b0;
            blk_error <= 1'b0;
            blk_count <= 7'd0;
        end else begin
            blk_first <= step & ~started & ~empty_block;
            blk_done <= ending;
            blk_error <= ending & fail;
            blk_count <= ac_count + {6'd0, ending & ac_beat};
        end
    end

    // SYMBOL FIFO
    // The head beat sits in the output registers and the rest in a small ring.
    wire [21:0] beat = {beat_dc, beat_pos, beat_value, beat_empty, beat_end, fail};
    wire [21:0] ring_out = ring[ring_read];
    wire        pop = sym_valid & sym_ready;
    wire [COUNT_BITS-1:0] out_next = out_count + {{COUNT_BITS-1{1'b0}}, push} - {{COUNT_BITS-1{1'b0}}, pop};
    wire        to_head = push & ((out_count == 0) | ((out_count == 1) & pop));
    wire        to_ring = push & ~to_head;
    wire        from_ring = pop & (out_count > 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count <= {COUNT_BITS{1'b0}};
            ring_read <= {RING_BITS{1'b0}};
            ring_write <= {RING_BITS{1'b0}};
            sym_valid <= 1'b0;
        end else begin
            out_count <= out_next;
            ring_read <= ring_read + {{RING_BITS-1{1'b0}}, from_ring};
            ring_write <= ring_write + {{RING_BITS-1{1'b0}}, to_ring};
            sym_valid <= out_next != 0;
        end
    end

    // Each entry is clocked only while the write pointer rests on it and the
    // head is full, which to_ring needs. to_ring itself settles late, so it
    // stays the entry's own enable.
    genvar entry;
    generate
        for (entry = 0; entry < (1 << RING_BITS); entry = entry + 1) begin : g_ring
            wire open = (out_count != {COUNT_BITS{1'b0}}) & (ring_write == entry);
            wire entry_clk;

            puffin_clock_gate u_gate (
                .clk         (clk),
                .enable      (open),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (to_ring && ring_write == entry) begin
                    ring[entry] <= beat;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (to_head) begin
            {sym_dc, sym_pos, sym_value, sym_empty, sym_end, sym_error} <= beat;
        end else if (from_ring) begin
            {sym_dc, sym_pos, sym_value, sym_empty, sym_end, sym_error} <= ring_out;
        end
    end

endmodule
