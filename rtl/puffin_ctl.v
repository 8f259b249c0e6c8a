// Command queue, header reads, results and active parameter set.
module puffin_ctl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // COMMANDS AND RESULTS
    input  wire        cmd_valid,
    output reg         cmd_ready,
    input  wire [63:0] cmd_data,
    output reg         res_valid,
    input  wire        res_ready,
    output reg  [31:0] res_data,

    // PARAMETER SETS
    input  wire [24:0] pending_set,
    output reg  [24:0] act_set,
    output wire [6:0]  act_width,
    output wire [6:0]  act_height,

    // BITPLANE AND FLAG
    output wire        bpl_start,
    output wire [1:0]  bpl_plane,
    input  wire        bpl_done,
    input  wire [31:0] bpl_result,
    output wire        flag_start,
    output wire [1:0]  flag_plane,
    output wire [12:0] flag_index,
    input  wire        flag_done,
    input  wire [31:0] flag_result,

    // BACK END
    output reg         job_valid,
    input  wire        job_ready,
    output reg  [63:0] job_cmd,
    input  wire        coef_stall,

    // WINDOW
    input  wire [63:0] win_bits,
    input  wire        win_ok,
    input  wire [31:0] win_pos,
    output wire [2:0]  win_owner,   // one-hot: 0 VLC, 1 bitplane, 2 header
    output wire [5:0]  hdr_len,

    // VLC DECODER
    output wire        blk_valid,
    input  wire        blk_ready,
    output wire        blk_intra,
    output wire        blk_coded,
    output wire        blk_chroma,
    output wire [4:0]  blk_quant,
    output reg         pic_clear,
    output wire        res_room,
    input  wire        blk_first,
    input  wire        blk_done,
    input  wire        blk_error,
    input  wire [6:0]  blk_count
);

    localparam OP_GET      = 4'h1;
    localparam OP_SHOW     = 4'h2;
    localparam OP_SKIP     = 4'h3;
    localparam OP_ALIGN    = 4'h4;
    localparam OP_PICTURE  = 4'h5;
    localparam OP_BLOCK    = 4'h6;
    localparam OP_BITPLANE = 4'h7;
    localparam OP_FLAG     = 4'h8;
    localparam OP_STATUS   = 4'h9;

    localparam [24:0] RESET_SET = 25'h0004478;  // SIZE 120 x 68, CODING 0

    // Queue entry: opcode, tag to coded (cmd[59:47]), quant and flag index
    // (cmd[29:16]), count, plane or counter (cmd[4:0]).
    localparam ENTRY = 36;

    // COMMAND QUEUE
    reg [1:0]       queue_count;
    reg [ENTRY-1:0] entry0;
    reg [ENTRY-1:0] entry1;
    reg [ENTRY-1:0] entry2;
    reg             sent0;          // handed to the decoder or started
    reg             sent1;
    reg             sent2;

    wire [ENTRY-1:0] incoming = {cmd_data[63:60], cmd_data[59:47], cmd_data[29:16], cmd_data[4:0]};

    wire [3:0]  head_op = entry0[35:32];
    wire [7:0]  head_tag = entry0[31:24];
    wire        head_intra = entry0[20];
    wire        head_coded = entry0[19];
    wire [4:0]  head_low = entry0[4:0];
    wire        head_valid = queue_count != 2'd0;

    wire head_get = head_valid & (head_op == OP_GET);
    wire head_show = head_valid & (head_op == OP_SHOW);
    wire head_skip = head_valid & (head_op == OP_SKIP);
    wire head_align = head_valid & (head_op == OP_ALIGN);
    wire head_picture = head_valid & (head_op == OP_PICTURE);
    wire head_block = head_valid & (head_op == OP_BLOCK);
    wire head_bitplane = head_valid & (head_op == OP_BITPLANE);
    wire head_flag = head_valid & (head_op == OP_FLAG);
    wire head_status = head_valid & (head_op == OP_STATUS);
    wire head_other = head_valid & ((head_op == 4'h0) | (head_op > OP_STATUS));
    wire head_header = head_get | head_show | head_skip | head_align;

    // RESULT QUEUE
    // A block result is pushed the cycle after its last symbol, so the
    // decoder may go on only while one more result fits after that push.
    reg [1:0]  res_count;
    reg [31:0] res_spare0;
    reg [31:0] res_spare1;
    wire       res_space = res_count != 2'd3;

    assign res_room = ~res_count[1] | ((res_count == 2'd2) & ~blk_done);

    // HEADER READS
    wire [5:0]  read_len = {1'b0, head_low} + 6'd1;
    wire [2:0]  align_len = 3'd0 - win_pos[2:0];
    wire [31:0] read_bits = win_bits[63:32] >> (5'd31 - head_low);
    wire        header_go = head_header & res_space;
    wire        header_done = header_go & win_ok;

    assign hdr_len = ~header_go ? 6'd0 :
                     (head_get | head_skip) ? read_len :
                     head_align ? {3'd0, align_len} : 6'd0;

    assign win_owner = {~head_block & ~head_bitplane, head_bitplane, head_block};

    // BLOCK HAND-OVER
    // Blocks behind the head are handed over while the head executes, so that
    // the decoder can start each one as soon as it owns the window. A block
    // never passes a PICTURE, which changes the tables, nor a command other
    // than the head.
    wire second_block = queue_count[1] & (entry1[35:32] == OP_BLOCK);
    wire third_block = (queue_count == 2'd3) & (entry2[35:32] == OP_BLOCK);
    wire head_clear = head_valid & ~head_picture & (~head_block | sent0);
    wire present_head = head_block & ~sent0;
    wire present_second = head_clear & second_block & ~sent1;
    wire present_third = head_clear & second_block & sent1 & third_block & ~sent2;
    wire [ENTRY-1:0] presented = present_head ? entry0 : present_second ? entry1 : entry2;

    assign blk_valid = present_head | present_second | present_third;
    assign blk_intra = presented[20];
    assign blk_coded = presented[19];
    assign blk_chroma = presented[23];
    assign blk_quant = presented[18:14];
    wire handed = blk_valid & blk_ready;

    // BITPLANE AND FLAG
    assign bpl_start = head_bitplane & ~sent0 & res_space;
    assign bpl_plane = head_low[1:0];
    assign flag_start = head_flag & ~sent0 & res_space;
    assign flag_plane = head_low[1:0];
    assign flag_index = entry0[17:5];

    // COUNTERS
    reg  [31:0] blocks_done;
    reg  [31:0] blocks_failed;
    reg  [7:0]  gap_max;
    wire        gap_clear = head_status & res_space & (head_low[2:0] == 3'b100);
    wire [31:0] status_value = head_low[1:0] == 2'd0 ? {24'd0, gap_max} :
                               head_low[1:0] == 2'd1 ? blocks_done :
                               head_low[1:0] == 2'd2 ? blocks_failed : win_pos;

    // COMPLETION
    wire single_done = header_done | ((head_picture | head_status | head_other) & res_space);
    wire pop = single_done | (head_block & blk_done) | (head_bitplane & bpl_done) | (head_flag & flag_done);
    wire [31:0] result =
        (head_get | head_show) ? read_bits :
        head_align ? {29'd0, align_len} :
        head_status ? status_value :
        head_block ? {blk_error, 7'd0, head_tag, 9'd0, blk_count} :
        head_bitplane ? bpl_result :
        head_flag ? flag_result :
        head_other ? 32'hFFFFFFFF : 32'd0;

    // QUEUE UPDATE
    wire       take = cmd_valid & cmd_ready;
    wire [1:0] kept = queue_count - {1'b0, pop};
    wire [1:0] count_next = kept + {1'b0, take};
    wire       sent0_now = sent0 | (present_head & handed) | bpl_start | flag_start;
    wire       sent1_now = sent1 | (present_second & handed);
    wire       sent2_now = sent2 | (present_third & handed);

    always @(posedge clk) begin
        if (pop) begin
            entry0 <= (take & (kept == 2'd0)) ? incoming : entry1;
            entry1 <= (take & (kept == 2'd1)) ? incoming : entry2;
        end else begin
            if (take & (queue_count == 2'd0)) begin
                entry0 <= incoming;
            end
            if (take & (queue_count == 2'd1)) begin
                entry1 <= incoming;
            end
        end
        if (take & (kept == 2'd2)) begin
            entry2 <= incoming;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            sent0 <= 1'b0;
            sent1 <= 1'b0;
            sent2 <= 1'b0;
            cmd_ready <= 1'b0;
            job_valid <= 1'b0;
        end else begin
            queue_count <= count_next;
            sent0 <= pop ? sent1_now & (kept != 2'd0) : sent0_now;
            sent1 <= pop ? sent2_now : sent1_now;
            sent2 <= ~pop & sent2_now;
            job_valid <= (job_valid & ~job_ready) | (take & (cmd_data[63:60] == OP_BLOCK));
            cmd_ready <= (count_next != 2'd3) & ~((job_valid & ~job_ready) | (take & (cmd_data[63:60] == OP_BLOCK)));
        end
    end

    always @(posedge clk) begin
        if (take & (cmd_data[63:60] == OP_BLOCK)) begin
            job_cmd <= cmd_data;
        end
    end

    // RESULT FIFO
    wire       res_pop = res_valid & res_ready;
    wire [1:0] res_kept = res_count - {1'b0, res_pop};
    wire [1:0] res_next = res_kept + {1'b0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_count <= 2'd0;
            res_valid <= 1'b0;
        end else begin
            res_count <= res_next;
            res_valid <= res_next != 2'd0;
        end
    end

    always @(posedge clk) begin
        if (res_pop | (res_count == 2'd0)) begin
            res_data <= (pop & (res_kept == 2'd0)) ? result : res_spare0;
        end
        if (res_pop) begin
            res_spare0 <= (pop & (res_kept == 2'd1)) ? result : res_spare1;
        end else if (pop & (res_count == 2'd1)) begin
            res_spare0 <= result;
        end
        if (pop & (res_kept == 2'd2)) begin
            res_spare1 <= result;
        end
    end

    // ACTIVE SET
    // The active set is clocked only when a PICTURE command takes it, and
    // during reset so that a reset held from the start loads it.
    wire act_clk;

    puffin_clock_gate u_act_gate (
        .clk         (clk),
        .enable      ((head_picture & res_space) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (act_clk)
    );

    always @(posedge act_clk or negedge rst_n) begin
        if (!rst_n)
            act_set <= RESET_SET;
        else
            act_set <= pending_set;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pic_clear <= 1'b0;
        else
            pic_clear <= head_picture & res_space;
    end

    assign act_width = act_set[6:0];
    assign act_height = act_set[14:8];

    // BLOCK TURNAROUND
    // Decoder events arrive one cycle after the symbols, so the conditions
    // are delayed by one cycle to cover the same cycles. The next block is
    // queued while the queue holds a BLOCK that has neither begun nor ended.
    // At the last symbol, a block that began in that same cycle is the one
    // that finished. A block without symbols cancels a running measurement.
    reg        gap_run;
    reg        gap_clean;
    reg  [7:0] gap_cycles;
    reg  [1:0] blocks_begun;    // queued blocks whose first symbol is decoded
    reg        flowing;
    reg  [1:0] queued_seen;
    reg  [2:0] begun_seen;

    wire       block_empty = ~head_intra & ~head_coded;
    wire       gap_end = blk_done & ~block_empty;
    wire [1:0] queued_blocks = {1'b0, head_block} + {1'b0, second_block} + {1'b0, third_block};
    wire [2:0] begun_now = {1'b0, blocks_begun} + {2'b00, blk_first};
    wire       waiting = {1'b0, queued_seen} > begun_seen;
    wire       waiting_after = {1'b0, queued_seen} > begun_seen + {2'b00, blk_first};
    wire       gap_counts = gap_run & blk_first & gap_clean & flowing & waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_run <= 1'b0;
            gap_clean <= 1'b0;
            gap_cycles <= 8'd0;
            gap_max <= 8'd0;
            blocks_begun <= 2'd0;
            flowing <= 1'b0;
            queued_seen <= 2'd0;
            begun_seen <= 3'd0;
            blocks_done <= 32'd0;
            blocks_failed <= 32'd0;
        end else begin
            flowing <= win_ok & ~coef_stall & ~(res_valid & ~res_ready);
            queued_seen <= queued_blocks;
            begun_seen <= begun_now + {2'b00, head_block & blk_done & block_empty};
            blocks_begun <= begun_now[1:0] - {1'b0, pop & head_block & ~block_empty};
            if (gap_end) begin
                gap_run <= 1'b1;
                gap_clean <= flowing & waiting_after;
                gap_cycles <= 8'd1;
            end else if (blk_done | blk_first) begin
                gap_run <= 1'b0;
            end else if (gap_run) begin
                gap_clean <= gap_clean & flowing & waiting;
                gap_cycles <= gap_cycles + {7'd0, gap_cycles != 8'hFF};
            end
            if (gap_counts & (gap_cycles > gap_max)) begin
                gap_max <= gap_cycles;
            end else if (gap_clear) begin
                gap_max <= 8'd0;
            end
            blocks_done <= blocks_done + {31'd0, blk_done};
            blocks_failed <= blocks_failed + {31'd0, blk_done & blk_error};
        end
    end

    // A count needs a block's first symbol, and a STATUS leaves the queue
    // at least a cycle apart from it, so a count and a clear never meet.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(gap_counts & gap_clear));
        end
    end

endmodule
