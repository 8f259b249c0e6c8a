// Stream buffer and aligned 64-bit bit window.
module puffin_win (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // STREAM INPUT
    input  wire         bs_valid,
    output reg          bs_ready,
    input  wire [127:0] bs_data,

    // WINDOW
    output wire [63:0]  win_bits,
    output reg          win_ok,
    output reg  [31:0]  win_pos,    // bits consumed since reset

    // OWNER AND LENGTHS
    input  wire [2:0]   win_owner,  // one-hot: 0 VLC, 1 bitplane, 2 header
    input  wire [5:0]   vlc_len,
    input  wire [5:0]   bpl_len,
    input  wire [5:0]   hdr_len
);

    reg  [63:0]  window;
    reg  [127:0] slot0;
    reg  [127:0] slot1;
    reg  [7:0]   read_ptr;      // ring bit that follows the window
    reg  [8:0]   ring_count;    // unread ring bits
    reg  [1:0]   slot_count;
    reg          write_slot;
    reg          win_half;
    reg          win_full;

    wire         window_gclk;
    wire         slot0_gclk;
    wire         slot1_gclk;

    // OWNER LENGTH
    wire [5:0] owner_len = ({6{win_owner[0]}} & vlc_len) |
                           ({6{win_owner[1]}} & bpl_len) |
                           ({6{win_owner[2]}} & hdr_len);
    wire [5:0] consume = win_ok ? owner_len : 6'd0;

    // WINDOW FILL AFTER RESET
    wire ring_has_word = ring_count >= 9'd32;
    wire fill_step = ~win_full & ring_has_word;
    wire [5:0] shift = fill_step ? 6'd32 : consume;

    // NEXT 32 RING BITS
    wire [255:0] ring = {slot0, slot1};
    wire [2:0] word_ptr = read_ptr[7:5];
    wire [2:0] word_next = word_ptr + 3'd1;
    wire [31:0] word_first = ring[255 - 32 * word_ptr -: 32];
    wire [31:0] word_second = ring[255 - 32 * word_next -: 32];
    wire [63:0] word_pair = {word_first, word_second} << read_ptr[4:0];
    wire [31:0] ahead = word_pair[63:32];

    // SHIFT SELECTS
    // Each owner's length is decoded on its own into a coarse part of whole
    // bytes and a fine part of 0 to 7 bits. The owner, win_ok and the fill
    // come from registers, so the shifter is two AND-OR levels behind a
    // one-level decode of the length.
    wire       hold = ~fill_step & ~win_ok;
    wire [2:0] use_len = {3{~fill_step & win_ok}} & win_owner;
    wire [7:0] coarse = ({8{use_len[0]}} & (8'd1 << vlc_len[5:3])) |
                        ({8{use_len[1]}} & (8'd1 << bpl_len[5:3])) |
                        ({8{use_len[2]}} & (8'd1 << hdr_len[5:3])) |
                        {3'd0, fill_step, 3'd0, hold};
    wire [7:0] fine = ({8{use_len[0]}} & (8'd1 << vlc_len[2:0])) |
                      ({8{use_len[1]}} & (8'd1 << bpl_len[2:0])) |
                      ({8{use_len[2]}} & (8'd1 << hdr_len[2:0])) |
                      {7'd0, fill_step | hold};

    // SHIFTER
    wire [95:0] level0 = {window, ahead};
    wire [95:0] coarse_terms [0:4];
    wire [63:0] fine_terms [0:7];
    genvar step;
    generate
        for (step = 0; step < 5; step = step + 1) begin : g_coarse
            assign coarse_terms[step] = {96{coarse[step]}} & (level0 << (8 * step));
        end
    endgenerate
    wire [95:0] by_bytes = coarse_terms[0] | coarse_terms[1] | coarse_terms[2] | coarse_terms[3] | coarse_terms[4];
    generate
        for (step = 0; step < 8; step = step + 1) begin : g_fine
            assign fine_terms[step] = {64{fine[step]}} & by_bytes[95 - step -: 64];
        end
    endgenerate
    wire [63:0] window_next = fine_terms[0] | fine_terms[1] | fine_terms[2] | fine_terms[3] |
                              fine_terms[4] | fine_terms[5] | fine_terms[6] | fine_terms[7];

    assign win_bits = window;

    // RING POINTERS
    // The consumed length comes late, so each test compares it with a bound
    // that does not wait for it.
    wire       take = bs_valid & bs_ready;
    wire [7:0] read_next = read_ptr + {2'b00, shift};
    wire [7:0] slot_room = 8'd128 - {1'b0, read_ptr[6:0]};
    wire       slot_free = {2'b00, shift} >= slot_room;
    wire [8:0] ring_after = ring_count + {1'b0, take, 7'd0};
    wire [8:0] ring_next = ring_after - {3'b000, shift};
    wire       keep_ok = (ring_after >= 9'd32) & ({3'b000, shift} <= ring_after - 9'd32);
    wire [1:0] slot_next = slot_count + {1'b0, take} - {1'b0, slot_free};
    wire       full_next = win_full | (win_half & fill_step);
    wire [6:0] pos_low = {1'b0, win_pos[5:0]} + {1'b0, consume};
    wire [25:0] pos_high = pos_low[6] ? win_pos[31:6] + 26'd1 : win_pos[31:6];

    // CLOCK GATES
    puffin_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (fill_step | win_ok),
        .test_enable (scan_en),
        .gclk        (window_gclk)
    );

    puffin_clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (take & ~write_slot),
        .test_enable (scan_en),
        .gclk        (slot0_gclk)
    );

    puffin_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (take & write_slot),
        .test_enable (scan_en),
        .gclk        (slot1_gclk)
    );

    // DATA
    always @(posedge window_gclk) begin
        window <= window_next;
    end

    always @(posedge slot0_gclk) begin
        slot0 <= bs_data;
    end

    always @(posedge slot1_gclk) begin
        slot1 <= bs_data;
    end

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bs_ready <= 1'b0;
            win_ok <= 1'b0;
            win_pos <= 32'd0;
            read_ptr <= 8'd0;
            ring_count <= 9'd0;
            slot_count <= 2'd0;
            write_slot <= 1'b0;
            win_half <= 1'b0;
            win_full <= 1'b0;
        end else begin
            bs_ready <= slot_next != 2'd2;
            win_ok <= full_next & keep_ok;
            win_pos <= {pos_high, pos_low[5:0]};
            read_ptr <= read_next;
            ring_count <= ring_next;
            slot_count <= slot_next;
            write_slot <= write_slot ^ take;
            win_half <= win_half | fill_step;
            win_full <= full_next;
        end
    end

endmodule
