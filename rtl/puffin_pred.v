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
    output wire        head_valid,       // the head block's next beat can be taken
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

    localparam [1:0] D_LAST = (3 + AC_LANES - 1) / AC_LANES - 1;
    localparam [1:0] V_LAST = (7 + AC_LANES - 1) / AC_LANES - 1;

    function [11:0] saturate;
        input [18:0] value;
        begin
            if (!value[18] && value[17:11] != 7'd0)
                saturate = 12'h7ff;
            else if (value[18] && value[17:11] != 7'h7f)
                saturate = 12'h800;
            else
                saturate = value[11:0];
        end
    endfunction

    // JOB DECODE
    wire [2:0] job_block = job_cmd[51:49];
    wire [2:0] job_kind  = (job_block > 3'd5) ? 3'd5 : job_block;
    wire       job_intra = job_cmd[48];
    wire       job_top   = job_cmd[23];
    wire [6:0] job_mb_x  = job_cmd[43:37];
    wire [1:0] job_word  = {job_kind[2], job_kind[0]};
    wire       job_reads = job_intra & job_top & (job_kind[2] | ~job_kind[1]);

    function [4:0] effective;
        input [4:0] quant;
        begin
            effective = (quant == 5'd0) ? 5'd1 : quant;
        end
    endfunction

    // SLOTS
    // Four jobs are held from acceptance until their block has been predicted.
    reg [7:0]  slot_tag     [0:3];
    reg [2:0]  slot_kind    [0:3];
    reg [6:0]  slot_mb_x    [0:3];
    reg [4:0]  slot_quant   [0:3];
    reg [4:0]  slot_qleft   [0:3];
    reg [4:0]  slot_qtop    [0:3];
    reg [4:0]  slot_qcorner [0:3];
    wire [95:0] slot_word   [0:3];           // top neighbour's DC and first row
    reg [1:0]  slot_writer  [0:3];           // slot that will write slot_word
    reg [11:0] slot_diff    [0:3];
    reg [17:0] slot_pred    [0:3];           // predicted DC before the differential
    reg [11:0] slot_dc      [0:3];           // final DC
    reg [3:0]  slot_intra;
    reg [3:0]  slot_acpred;
    reg [3:0]  slot_left;
    reg [3:0]  slot_top;
    reg [3:0]  slot_corner;
    reg [3:0]  slot_dir_top;

    reg [3:0]  word_ok;
    reg [3:0]  word_wait;
    reg [3:0]  setup_done;
    reg [3:0]  diff_ok;
    reg [3:0]  dc_ok;

    reg [1:0]  in_ptr;
    reg [1:0]  fin_ptr;
    reg [1:0]  setup_ptr;
    reg [1:0]  final_ptr;
    reg [1:0]  head_ptr;
    reg [2:0]  count;                        // jobs held
    reg [2:0]  setup_count;                  // of those, set up
    reg [2:0]  final_count;                  // with a final DC
    reg [2:0]  head_count;                   // with all symbols taken

    wire       setup_live = setup_count < count;
    wire       final_live = final_count < count;
    wire       head_live  = head_count < count;
    wire       fin_live   = count != 3'd0;

    // PREDICTOR REGISTERS
    reg [11:0] dc_reg  [0:5];
    reg [83:0] col_reg [0:5];
    reg [83:0] row_y0;
    reg [83:0] row_y1;
    reg [11:0] corner_y0;
    reg [11:0] corner_y1;
    reg [11:0] corner_y2;
    reg [11:0] corner_cb;
    reg [11:0] corner_cr;

    // TOP STORE PORT
    reg        write_valid;
    reg [8:0]  write_addr;
    reg [95:0] write_data;
    reg        capture_due;
    reg [1:0]  capture_slot;
    reg        copy_due;
    reg [1:0]  copy_slot;
    reg [95:0] capture;
    wire [95:0] top_rdata;
    wire        capture_clk;

    wire       job_fire;
    wire       read_fire;
    wire       edge_fire;

    assign job_ready = (count != 3'd4) & ~write_valid;
    assign job_fire  = job_valid & job_ready;

    // A job whose top word an older job has yet to write takes it from that
    // job's final row instead of the store.
    reg        writer_found;
    reg [1:0]  writer_slot;
    reg [1:0]  probe;

    always @(*) begin : find_writer
        integer n;
        writer_found = 1'b0;
        writer_slot  = 2'd0;
        probe        = fin_ptr;
        for (n = 0; n < 4; n = n + 1) begin
            probe = fin_ptr + n[1:0];
            if (n < count && slot_intra[probe] && slot_kind[probe] >= 3'd2
                    && slot_mb_x[probe] == job_mb_x
                    && {slot_kind[probe][2], slot_kind[probe][0]} == job_word) begin
                writer_found = 1'b1;
                writer_slot  = probe;
            end
        end
    end

    wire writer_now = writer_found && writer_slot == fin_ptr && edge_fire;

    assign read_fire = job_fire & job_reads & ~writer_found;

    puffin_mem_top u_mem_top (
        .clk         (clk),
        .test_enable (scan_en),
        .en          (read_fire | write_valid),
        .we          (write_valid),
        .addr        (write_valid ? write_addr : {job_mb_x, job_word}),
        .wdata       (write_data),
        .rdata       (top_rdata)
    );

    // The capture register takes the read data straight from the store, on a
    // clock that runs only in the cycle after a read.
    puffin_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_due),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= top_rdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_due <= 1'b0;
            copy_due    <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            capture_due <= read_fire;
            copy_due    <= capture_due;
            write_valid <= edge_fire && slot_intra[fin_ptr] && slot_kind[fin_ptr] >= 3'd2;
        end
    end

    always @(posedge clk) begin
        capture_slot <= in_ptr;
        copy_slot    <= capture_slot;
    end

    // SETUP SLOT
    wire [1:0] s = setup_ptr;
    wire [2:0] s_kind = slot_kind[s];

    reg [11:0] a_raw;
    reg [11:0] b_raw;
    reg [11:0] c_raw;

    always @(*) begin
        case (s_kind)
            3'd0: begin
                a_raw = dc_reg[1];
                b_raw = corner_y0;
                c_raw = slot_word[s][11:0];
            end
            3'd1: begin
                a_raw = dc_reg[0];
                b_raw = corner_y1;
                c_raw = slot_word[s][11:0];
            end
            3'd2: begin
                a_raw = dc_reg[3];
                b_raw = corner_y2;
                c_raw = dc_reg[0];
            end
            3'd3: begin
                a_raw = dc_reg[2];
                b_raw = dc_reg[0];
                c_raw = dc_reg[1];
            end
            3'd4: begin
                a_raw = dc_reg[4];
                b_raw = corner_cb;
                c_raw = slot_word[s][11:0];
            end
            default: begin
                a_raw = dc_reg[5];
                b_raw = corner_cr;
                c_raw = slot_word[s][11:0];
            end
        endcase
    end

    wire s_intra  = slot_intra[s];
    wire s_left   = slot_left[s];
    wire s_top    = slot_top[s];
    wire s_corner = slot_corner[s];
    wire need_a   = s_intra & s_left & (slot_qleft[s] != slot_quant[s]);
    wire need_b   = s_intra & s_corner & (slot_qcorner[s] != slot_quant[s]);
    wire need_c   = s_intra & s_top & (slot_qtop[s] != slot_quant[s]);
    wire d_scale  = need_a | need_b | need_c;

    // An older block still without its final DC holds the setup only where it
    // is the latest block of a kind that this one takes a DC from.
    reg  [5:0] kind_pending;
    reg  [1:0] older;

    always @(*) begin : pending_kinds
        integer n;
        kind_pending = 6'd0;
        older        = fin_ptr;
        for (n = 0; n < 3; n = n + 1) begin
            older = fin_ptr + n[1:0];
            if (n < setup_count && slot_intra[older] && !dc_ok[older])
                kind_pending[slot_kind[older]] = 1'b1;
        end
    end

    reg [5:0] kind_needed;

    always @(*) begin
        case (s_kind)
            3'd0: kind_needed = {4'd0, s_left, 1'b0};
            3'd1: kind_needed = {5'd0, s_left};
            3'd2: kind_needed = {2'd0, s_left, 2'd0, s_top};
            3'd3: kind_needed = {3'd0, s_left, s_top, s_corner};
            3'd4: kind_needed = {1'b0, s_left, 4'd0};
            default: kind_needed = {s_left, 5'd0};
        endcase
    end

    wire older_final = (kind_pending & kind_needed) == 6'd0;
    wire d_go = setup_live & (older_final | ~s_intra) & word_ok[s];

    // FIN SLOT
    wire [1:0] f = fin_ptr;
    wire [2:0] f_kind   = slot_kind[f];
    wire       f_intra  = slot_intra[f];
    wire       f_top_d  = slot_dir_top[f];
    wire       f_avail  = f_top_d ? slot_top[f] : slot_left[f];
    wire [4:0] f_qn     = f_top_d ? slot_qtop[f] : slot_qleft[f];
    wire       f_apply  = f_intra & slot_acpred[f] & f_avail;
    wire       need_v   = f_apply & (f_qn != slot_quant[f]);

    reg [2:0] left_source;

    always @(*) begin
        case (f_kind)
            3'd0: left_source = 3'd1;
            3'd1: left_source = 3'd0;
            3'd2: left_source = 3'd3;
            3'd3: left_source = 3'd2;
            default: left_source = f_kind;
        endcase
    end

    reg [83:0] v_source;                      // neighbour's values 1 to 7

    always @(*) begin
        if (!f_top_d)
            v_source = col_reg[left_source];
        else if (f_kind == 3'd2)
            v_source = row_y0;
        else if (f_kind == 3'd3)
            v_source = row_y1;
        else
            v_source = slot_word[f][95:12];
    end

    // LANES
    reg        issue_active;
    reg        issue_v;
    reg [1:0]  issue_chunk;
    reg        stage_valid;
    reg        stage_v;
    reg [1:0]  stage_chunk;
    reg        v_busy;
    reg        v_done;
    reg        setup_busy;
    reg        d_decide;
    reg [17:0] d_result [0:2];
    reg [17:0] v_result [0:6];

    wire start_v = ~issue_active & fin_live & setup_done[f] & need_v & ~v_busy & ~v_done;
    wire start_d = ~issue_active & ~start_v & ~setup_busy & d_go & d_scale;
    wire issuing = issue_active | start_v | start_d;
    wire lanes_v = issue_active ? issue_v : start_v;
    wire [1:0] chunk = issue_active ? issue_chunk : 2'd0;
    wire last_chunk = lanes_v ? (chunk == V_LAST) : (chunk == D_LAST);

    wire [5:0]  setup_dc_step_left;
    wire [5:0]  setup_dc_step_top;
    wire [5:0]  setup_dc_step_corner;
    wire [18:0] setup_dc_inverse;
    wire [5:0]  fin_ac_step;
    wire [18:0] fin_ac_inverse;

    puffin_pred_inverse u_inverse_left (
        .quant      (slot_qleft[s]),
        .dc_step    (setup_dc_step_left),
        .ac_step    (),
        .dc_inverse (),
        .ac_inverse ()
    );

    puffin_pred_inverse u_inverse_corner (
        .quant      (slot_qcorner[s]),
        .dc_step    (setup_dc_step_corner),
        .ac_step    (),
        .dc_inverse (),
        .ac_inverse ()
    );

    puffin_pred_inverse u_inverse_top (
        .quant      (slot_qtop[s]),
        .dc_step    (setup_dc_step_top),
        .ac_step    (),
        .dc_inverse (),
        .ac_inverse ()
    );

    puffin_pred_inverse u_inverse_setup (
        .quant      (slot_quant[s]),
        .dc_step    (),
        .ac_step    (),
        .dc_inverse (setup_dc_inverse),
        .ac_inverse ()
    );

    puffin_pred_inverse u_inverse_neighbour (
        .quant      (f_qn),
        .dc_step    (),
        .ac_step    (fin_ac_step),
        .dc_inverse (),
        .ac_inverse ()
    );

    puffin_pred_inverse u_inverse_fin (
        .quant      (slot_quant[f]),
        .dc_step    (),
        .ac_step    (),
        .dc_inverse (),
        .ac_inverse (fin_ac_inverse)
    );

    wire lanes_clk;

    puffin_clock_gate u_lanes_gate (
        .clk         (clk),
        .enable      (issuing),
        .test_enable (scan_en),
        .gclk        (lanes_clk)
    );

    wire [17:0] lane_out [0:AC_LANES-1];

    genvar lane;
    generate
        for (lane = 0; lane < AC_LANES; lane = lane + 1) begin : g_lane
            reg [11:0] value;
            reg [5:0]  step;
            reg [18:0] inverse;

            always @(*) begin : select
                integer op;
                integer n;
                op = chunk * AC_LANES + lane;
                value   = 12'd0;
                step    = setup_dc_step_left;
                inverse = setup_dc_inverse;
                if (lanes_v) begin
                    step    = fin_ac_step;
                    inverse = fin_ac_inverse;
                    for (n = 0; n < 7; n = n + 1) begin
                        if (op == n)
                            value = v_source[12*n +: 12];
                    end
                end else begin
                    if (op == 0) begin
                        value = a_raw;
                        step  = setup_dc_step_left;
                    end else if (op == 1) begin
                        value = b_raw;
                        step  = setup_dc_step_corner;
                    end else begin
                        value = c_raw;
                        step  = setup_dc_step_top;
                    end
                end
            end

            puffin_pred_lane u_lane (
                .clk     (lanes_clk),
                .load    (issuing),
                .value   (value),
                .step    (step),
                .inverse (inverse),
                .scaled  (lane_out[lane])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_v      <= 1'b0;
            issue_chunk  <= 2'd0;
            stage_valid  <= 1'b0;
            stage_v      <= 1'b0;
            stage_chunk  <= 2'd0;
        end else begin
            issue_active <= issuing & ~last_chunk;
            issue_v      <= lanes_v;
            issue_chunk  <= chunk + 2'd1;
            stage_valid  <= issuing;
            stage_v      <= lanes_v;
            stage_chunk  <= chunk;
        end
    end

    always @(posedge clk) begin : results
        integer n;
        if (stage_valid) begin
            for (n = 0; n < 7; n = n + 1) begin
                if (stage_v && stage_chunk == n / AC_LANES)
                    v_result[n] <= lane_out[n % AC_LANES];
            end
            for (n = 0; n < 3; n = n + 1) begin
                if (!stage_v && stage_chunk == n / AC_LANES)
                    d_result[n] <= lane_out[n % AC_LANES];
            end
        end
    end

    wire stage_last_v = stage_valid & stage_v & (stage_chunk == V_LAST);
    wire stage_last_d = stage_valid & ~stage_v & (stage_chunk == D_LAST);

    // DIRECTION AND PREDICTED DC
    wire signed [17:0] a_scaled = need_a ? d_result[0] : {{6{a_raw[11]}}, a_raw};
    wire signed [17:0] b_scaled = need_b ? d_result[1] : {{6{b_raw[11]}}, b_raw};
    wire signed [17:0] c_scaled = need_c ? d_result[2] : {{6{c_raw[11]}}, c_raw};
    wire signed [17:0] b_used   = s_corner ? b_scaled : 18'sd0;
    wire signed [18:0] grad_a   = b_used - a_scaled;
    wire signed [18:0] grad_c   = b_used - c_scaled;
    wire        [18:0] abs_a    = grad_a[18] ? -grad_a : grad_a;
    wire        [18:0] abs_c    = grad_c[18] ? -grad_c : grad_c;
    wire               dir_top  = (s_left & s_top) ? (abs_a <= abs_c) : ~s_left;
    wire        [17:0] pred_dc  = dir_top ? (s_top ? c_scaled : 18'd0) : a_scaled;

    wire decide = d_decide | (~setup_busy & d_go & ~d_scale);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_busy <= 1'b0;
            d_decide   <= 1'b0;
            v_busy     <= 1'b0;
            v_done     <= 1'b0;
        end else begin
            if (start_d)
                setup_busy <= 1'b1;
            else if (decide)
                setup_busy <= 1'b0;
            d_decide <= stage_last_d;
            if (start_v)
                v_busy <= 1'b1;
            else if (stage_last_v)
                v_busy <= 1'b0;
            if (edge_fire)
                v_done <= 1'b0;
            else if (stage_last_v)
                v_done <= 1'b1;
        end
    end

    // DC FINAL
    // The differential is taken straight from the symbol beat when it arrives
    // for this slot, which saves a cycle on a DC-only block.
    wire [1:0]  x = final_ptr;
    wire [1:0]  h = head_ptr;
    wire        dc_now   = head_dc & (x == h);
    wire        end_now  = head_end & (x == h);
    wire [11:0] diff     = dc_now ? head_dc_value : slot_diff[x];
    wire [18:0] dc_sum   = {slot_pred[x][17], slot_pred[x]} + {{7{diff[11]}}, diff};
    wire [11:0] dc_final = saturate(dc_sum);
    wire        finalize = final_live & setup_done[x] & (diff_ok[x] | ~slot_intra[x] | dc_now | end_now);

    // EDGE UPDATE
    wire fin_ok = fin_live & dc_ok[f] & (~need_v | v_done);

    assign edge_ready = fin_ok;
    assign edge_fire  = edge_valid & fin_ok;

    // Unscaled predictors are added as they stand, so a neighbour with the
    // same quantizer costs no lane cycles.
    genvar k;
    generate
        for (k = 1; k < 8; k = k + 1) begin : g_final
            wire [11:0] own       = f_top_d ? edge_row[12*k +: 12] : edge_col[12*k-12 +: 12];
            wire [11:0] neighbour = v_source[12*k-12 +: 12];
            wire [17:0] addend    = need_v ? v_result[k-1] : {{6{neighbour[11]}}, neighbour};
            wire [11:0] sum       = saturate({addend[17], addend} + {{7{own[11]}}, own});

            assign final_row[12*k +: 12]    = (f_apply & f_top_d) ? sum : edge_row[12*k +: 12];
            assign final_col[12*k-12 +: 12] = (f_apply & ~f_top_d) ? sum : edge_col[12*k-12 +: 12];
        end
    endgenerate

    assign final_row[11:0] = f_intra ? slot_dc[f] : edge_row[11:0];

    // HEAD BLOCK

    // An intra block's first beat is its DC, which needs no scan order, so
    // only the later beats wait for the direction.
    assign head_valid = head_live & (~slot_intra[h] | ~slot_acpred[h] | setup_done[h] | ~diff_ok[h]);
    assign head_order = ~slot_intra[h] ? 2'd3 : ~slot_acpred[h] ? 2'd0 : slot_dir_top[h] ? 2'd2 : 2'd1;
    assign head_tag   = slot_tag[h];

    // SLOT CONTROL
    always @(posedge clk or negedge rst_n) begin : slot_control
        integer n;
        if (!rst_n) begin
            in_ptr     <= 2'd0;
            fin_ptr    <= 2'd0;
            setup_ptr  <= 2'd0;
            final_ptr  <= 2'd0;
            head_ptr   <= 2'd0;
            count       <= 3'd0;
            setup_count <= 3'd0;
            final_count <= 3'd0;
            head_count  <= 3'd0;
            word_ok    <= 4'd0;
            word_wait  <= 4'd0;
            setup_done <= 4'd0;
            diff_ok    <= 4'd0;
            dc_ok      <= 4'd0;
        end else begin
            if (job_fire)
                in_ptr <= in_ptr + 2'd1;
            if (edge_fire)
                fin_ptr <= fin_ptr + 2'd1;
            if (decide)
                setup_ptr <= setup_ptr + 2'd1;
            if (finalize)
                final_ptr <= final_ptr + 2'd1;
            if (head_end)
                head_ptr <= head_ptr + 2'd1;
            count       <= count + {2'd0, job_fire} - {2'd0, edge_fire};
            setup_count <= setup_count + {2'd0, decide} - {2'd0, edge_fire};
            final_count <= final_count + {2'd0, finalize} - {2'd0, edge_fire};
            head_count  <= head_count + {2'd0, head_end} - {2'd0, edge_fire};

            for (n = 0; n < 4; n = n + 1) begin
                if (edge_fire && word_wait[n] && slot_writer[n] == f) begin
                    word_ok[n]   <= 1'b1;
                    word_wait[n] <= 1'b0;
                end
            end
            if (copy_due)
                word_ok[copy_slot] <= 1'b1;
            if (decide)
                setup_done[s] <= 1'b1;
            if (finalize)
                dc_ok[x] <= 1'b1;
            if (head_dc || head_end)
                diff_ok[h] <= 1'b1;

            if (job_fire) begin
                word_ok[in_ptr]    <= ~job_reads | writer_now;
                word_wait[in_ptr]  <= job_reads & writer_found & ~writer_now;
                setup_done[in_ptr] <= 1'b0;
                diff_ok[in_ptr]    <= 1'b0;
                dc_ok[in_ptr]      <= 1'b0;
            end
        end
    end

    // SLOT DATA
    always @(posedge clk) begin : slot_data
        if (job_fire) begin
            slot_tag[in_ptr]     <= job_cmd[59:52];
            slot_kind[in_ptr]    <= job_kind;
            slot_intra[in_ptr]   <= job_intra;
            slot_acpred[in_ptr]  <= job_cmd[46];
            slot_mb_x[in_ptr]    <= job_mb_x;
            slot_quant[in_ptr]   <= effective(job_cmd[29:25]);
            slot_left[in_ptr]    <= job_cmd[24];
            slot_top[in_ptr]     <= job_top;
            slot_corner[in_ptr]  <= job_cmd[22];
            slot_qleft[in_ptr]   <= effective(job_cmd[21:17]);
            slot_qtop[in_ptr]    <= effective(job_cmd[16:12]);
            slot_qcorner[in_ptr] <= effective(job_cmd[11:7]);
            slot_writer[in_ptr]  <= writer_slot;
            slot_diff[in_ptr]    <= 12'd0;
        end
        if (head_dc)
            slot_diff[h] <= head_dc_value;
        if (decide) begin
            slot_dir_top[s] <= dir_top;
            slot_pred[s]    <= pred_dc;
        end
        if (finalize)
            slot_dc[x] <= dc_final;
    end

    // SLOT WORDS
    // Each word is clocked only in the cycles that write it. A copy from the
    // store takes precedence over a row from the edge path.
    genvar word_index;
    generate
        for (word_index = 0; word_index < 4; word_index = word_index + 1) begin : g_slot_word
            wire       take_capture = copy_due && copy_slot == word_index;
            wire       load = (job_fire && writer_now && in_ptr == word_index)
                           || (edge_fire && word_wait[word_index] && slot_writer[word_index] == f)
                           || take_capture;
            wire       word_clk;
            reg [95:0] word;

            puffin_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                word <= take_capture ? capture : final_row;
            end

            assign slot_word[word_index] = word;
        end
    endgenerate

    // PREDICTOR UPDATE
    always @(posedge clk) begin
        if (finalize && slot_intra[x])
            dc_reg[slot_kind[x]] <= dc_final;

        if (decide && s_intra && s_top) begin
            if (s_kind == 3'd0)
                corner_y1 <= c_raw;
            if (s_kind == 3'd1)
                corner_y0 <= c_raw;
            if (s_kind == 3'd4)
                corner_cb <= c_raw;
            if (s_kind == 3'd5)
                corner_cr <= c_raw;
        end
        if (decide && s_intra && s_left && s_kind == 3'd0)
            corner_y2 <= a_raw;

        if (edge_fire && f_intra) begin
            col_reg[f_kind] <= final_col;
            if (f_kind == 3'd0)
                row_y0 <= final_row[95:12];
            if (f_kind == 3'd1)
                row_y1 <= final_row[95:12];
        end

        if (edge_fire) begin
            write_addr <= {slot_mb_x[f], f_kind[2], f_kind[0]};
            write_data <= final_row;
        end
    end

endmodule
