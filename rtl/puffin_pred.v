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

    function [4:0] effective;
        input [4:0] quant;
        begin
            effective = (quant == 5'd0) ? 5'd1 : quant;
        end
    endfunction

    // JOB DECODE
    wire [2:0] job_block   = job_cmd[51:49];
    wire [2:0] job_kind    = (job_block > 3'd5) ? 3'd5 : job_block;
    wire       job_intra   = job_cmd[48];
    wire       job_acpred  = job_cmd[46];
    wire       job_left    = job_cmd[24];
    wire       job_top     = job_cmd[23];
    wire       job_corner  = job_cmd[22];
    wire [6:0] job_mb_x    = job_cmd[43:37];
    wire [1:0] job_word    = {job_kind[2], job_kind[0]};
    wire       job_reads   = job_intra & job_top & (job_kind[2] | ~job_kind[1]);
    wire [4:0] job_quant   = effective(job_cmd[29:25]);
    wire [4:0] job_qleft   = effective(job_cmd[21:17]);
    wire [4:0] job_qtop    = effective(job_cmd[16:12]);
    wire [4:0] job_qcorner = effective(job_cmd[11:7]);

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
    reg [3:0]  slot_busy;

    reg [3:0]  word_ok;
    reg [3:0]  word_wait;
    reg [3:0]  word_from_edge;               // word_wait and written by the fin slot
    reg [3:0]  word_from_capture;            // copy_due for this slot
    reg [3:0]  setup_done;
    reg [3:0]  diff_ok;
    reg [3:0]  dc_ok;

    reg [1:0]  in_ptr;
    reg [1:0]  fin_ptr;
    reg [1:0]  setup_ptr;
    reg [1:0]  final_ptr;
    reg [1:0]  head_ptr;
    reg [3:0]  in_sel;                       // in_ptr, one-hot
    reg [3:0]  fin_sel;
    reg [3:0]  setup_sel;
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

    // FIN VIEW REGISTERS
    reg  [2:0] f_kind;
    reg        f_intra;
    reg        f_top_d;
    reg        f_writes;                     // writes the top store at its edge
    reg        apply_top;                    // AC prediction from the top
    reg        apply_left;
    reg        need_v;
    reg  [5:0] fin_ac_step;                  // the predicting neighbour's step
    reg [18:0] fin_ac_inverse;
    reg  [5:0] source_column;                // one-hot AC sources
    reg        source_y0;
    reg        source_y1;
    reg  [3:0] source_word;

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
    wire       decide;
    wire       dir_top;
    wire       finalize;

    assign job_ready = (count != 3'd4) & ~write_valid;
    assign job_fire  = job_valid & job_ready;

    // A job whose top word an older job has yet to write takes it from that
    // job's final row instead of the store.
    wire [3:0] writer_match;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_match
            assign writer_match[m] = slot_busy[m] & slot_intra[m] & (slot_kind[m] >= 3'd2)
                                     & (slot_mb_x[m] == job_mb_x)
                                     & ({slot_kind[m][2], slot_kind[m][0]} == job_word);
        end
    endgenerate

    wire writer_found = |writer_match;

    reg        [1:0] writer_slot;            // the latest writer
    reg        [1:0] probe;

    always @(*) begin : find_writer
        integer n;
        writer_slot = 2'd0;
        probe       = fin_ptr;
        for (n = 0; n < 4; n = n + 1) begin
            probe = fin_ptr + n[1:0];
            if (writer_match[probe])
                writer_slot = probe;
        end
    end

    // The fin slot is the latest writer where no other slot matches.
    wire writer_is_fin = |(writer_match & fin_sel) & ~|(writer_match & ~fin_sel);
    wire writer_now    = writer_is_fin & edge_fire;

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
            write_valid <= edge_fire & f_writes;
        end
    end

    always @(posedge clk) begin
        capture_slot <= in_ptr;
        copy_slot    <= capture_slot;
    end

    // SETUP VIEW
    // The setup slot's fields are copied into registers of their own, from
    // the slot that is the setup slot in the next cycle, so the scaling and
    // the direction start from registers.
    wire [1:0] setup_next = setup_ptr + {1'b0, decide};
    wire       setup_job  = job_fire & (in_ptr == setup_next);

    wire [2:0] next_s_kind    = setup_job ? job_kind    : slot_kind[setup_next];
    wire       next_s_intra   = setup_job ? job_intra   : slot_intra[setup_next];
    wire       next_s_left    = setup_job ? job_left    : slot_left[setup_next];
    wire       next_s_top     = setup_job ? job_top     : slot_top[setup_next];
    wire       next_s_corner  = setup_job ? job_corner  : slot_corner[setup_next];
    wire [4:0] next_s_quant   = setup_job ? job_quant   : slot_quant[setup_next];
    wire [4:0] next_s_qleft   = setup_job ? job_qleft   : slot_qleft[setup_next];
    wire [4:0] next_s_qtop    = setup_job ? job_qtop    : slot_qtop[setup_next];
    wire [4:0] next_s_qcorner = setup_job ? job_qcorner : slot_qcorner[setup_next];
    wire       next_s_word    = (next_s_kind != 3'd2) & (next_s_kind != 3'd3);

    reg  [5:0] setup_kind;                   // one-hot
    reg  [3:0] setup_word;                   // slot whose word is C, one-hot
    reg        s_intra;
    reg        s_left;
    reg        s_top;
    reg        s_corner;
    reg        need_a;
    reg        need_b;
    reg        need_c;
    reg  [5:0] setup_dc_step_left;
    reg  [5:0] setup_dc_step_corner;
    reg  [5:0] setup_dc_step_top;
    reg [18:0] setup_dc_inverse;

    wire [5:0]  next_dc_step_left;
    wire [5:0]  next_dc_step_corner;
    wire [5:0]  next_dc_step_top;
    wire [18:0] next_dc_inverse;

    puffin_pred_inverse u_inverse_left (
        .quant      (next_s_qleft),
        .dc_step    (next_dc_step_left),
        .ac_step    (),
        .dc_inverse (),
        .ac_inverse ()
    );

    puffin_pred_inverse u_inverse_corner (
        .quant      (next_s_qcorner),
        .dc_step    (next_dc_step_corner),
        .ac_step    (),
        .dc_inverse (),
        .ac_inverse ()
    );

    puffin_pred_inverse u_inverse_top (
        .quant      (next_s_qtop),
        .dc_step    (next_dc_step_top),
        .ac_step    (),
        .dc_inverse (),
        .ac_inverse ()
    );

    puffin_pred_inverse u_inverse_setup (
        .quant      (next_s_quant),
        .dc_step    (),
        .ac_step    (),
        .dc_inverse (next_dc_inverse),
        .ac_inverse ()
    );

    always @(posedge clk) begin : setup_view
        integer n;
        for (n = 0; n < 6; n = n + 1)
            setup_kind[n] <= next_s_kind == n;
        for (n = 0; n < 4; n = n + 1)
            setup_word[n] <= next_s_word & (setup_next == n);
        s_intra  <= next_s_intra;
        s_left   <= next_s_left;
        s_top    <= next_s_top;
        s_corner <= next_s_corner;
        need_a   <= next_s_intra & next_s_left & (next_s_qleft != next_s_quant);
        need_b   <= next_s_intra & next_s_corner & (next_s_qcorner != next_s_quant);
        need_c   <= next_s_intra & next_s_top & (next_s_qtop != next_s_quant);
        setup_dc_step_left   <= next_dc_step_left;
        setup_dc_step_corner <= next_dc_step_corner;
        setup_dc_step_top    <= next_dc_step_top;
        setup_dc_inverse     <= next_dc_inverse;
    end

    // SETUP SLOT
    reg [11:0] a_raw;
    reg [11:0] b_raw;
    reg [11:0] c_raw;

    always @(*) begin : neighbours
        integer n;
        a_raw = ({12{setup_kind[0]}} & dc_reg[1])
              | ({12{setup_kind[1]}} & dc_reg[0])
              | ({12{setup_kind[2]}} & dc_reg[3])
              | ({12{setup_kind[3]}} & dc_reg[2])
              | ({12{setup_kind[4]}} & dc_reg[4])
              | ({12{setup_kind[5]}} & dc_reg[5]);
        b_raw = ({12{setup_kind[0]}} & corner_y0)
              | ({12{setup_kind[1]}} & corner_y1)
              | ({12{setup_kind[2]}} & corner_y2)
              | ({12{setup_kind[3]}} & dc_reg[0])
              | ({12{setup_kind[4]}} & corner_cb)
              | ({12{setup_kind[5]}} & corner_cr);
        c_raw = ({12{setup_kind[2]}} & dc_reg[0])
              | ({12{setup_kind[3]}} & dc_reg[1]);
        for (n = 0; n < 4; n = n + 1)
            c_raw = c_raw | ({12{setup_word[n]}} & slot_word[n][11:0]);
    end

    wire d_scale = need_a | need_b | need_c;

    // An older block still without its final DC holds the setup only where it
    // is the latest block of a kind that this one takes a DC from. These are
    // the intra slots set up and not yet final, since a free slot never holds
    // such a block. Their kinds are registered from the next cycle's flags.
    reg  [5:0] kind_pending;
    reg  [5:0] next_kind_pending;

    always @(*) begin : pending_kinds
        integer n;
        next_kind_pending = 6'd0;
        for (n = 0; n < 4; n = n + 1) begin
            if ((setup_done[n] || (decide && setup_sel[n])) && slot_intra[n] && !dc_ok[n]
                    && !(finalize && final_ptr == n))
                next_kind_pending[slot_kind[n]] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            kind_pending <= 6'd0;
        else
            kind_pending <= next_kind_pending;
    end

    wire [5:0] kind_needed = ({6{setup_kind[0]}} & {4'd0, s_left, 1'b0})
                           | ({6{setup_kind[1]}} & {5'd0, s_left})
                           | ({6{setup_kind[2]}} & {2'd0, s_left, 2'd0, s_top})
                           | ({6{setup_kind[3]}} & {3'd0, s_left, s_top, s_corner})
                           | ({6{setup_kind[4]}} & {1'b0, s_left, 4'd0})
                           | ({6{setup_kind[5]}} & {s_left, 5'd0});

    wire older_final = (kind_pending & kind_needed) == 6'd0;
    wire d_go = setup_live & (older_final | ~s_intra) & |(word_ok & setup_sel);

    // FIN VIEW
    // The fin slot's fields are copied in the same way, from the slot that is
    // the fin slot in the next cycle, with the direction that setup decides in
    // this cycle. Both candidates are formed ahead, so the edge handoff only
    // picks one. The edge path and the AC pass then start from registers.
    // Neither reads the view before the slot is set up, so a job that lands in
    // the fin slot needs no bypass.
    wire [1:0] fin_after = fin_ptr + 2'd1;
    wire [1:0] fin_next  = edge_fire ? fin_after : fin_ptr;
    wire [3:0] sel_after = {fin_sel[2:0], fin_sel[3]};

    wire [1:0]  cand_slot [0:1];
    wire [2:0]  cand_kind [0:1];
    wire        cand_intra [0:1];
    wire        cand_from_top [0:1];         // AC prediction from the top, if chosen
    wire        cand_from_left [0:1];
    wire        cand_scale_top [0:1];        // and with another quantizer
    wire        cand_scale_left [0:1];
    wire [5:0]  cand_step_top [0:1];
    wire [5:0]  cand_step_left [0:1];
    wire [18:0] cand_inverse [0:1];

    assign cand_slot[0] = fin_ptr;
    assign cand_slot[1] = fin_after;

    genvar f;
    generate
        for (f = 0; f < 2; f = f + 1) begin : g_fin_candidate
            wire [1:0] slot   = cand_slot[f];
            wire       acpred = slot_acpred[slot];
            wire       left   = slot_left[slot];
            wire       top    = slot_top[slot];
            wire [4:0] quant  = slot_quant[slot];
            wire [4:0] qleft  = slot_qleft[slot];
            wire [4:0] qtop   = slot_qtop[slot];

            assign cand_kind[f]       = slot_kind[slot];
            assign cand_intra[f]      = slot_intra[slot];
            assign cand_from_top[f]   = cand_intra[f] & acpred & top;
            assign cand_from_left[f]  = cand_intra[f] & acpred & left;
            assign cand_scale_top[f]  = cand_from_top[f] & (qtop != quant);
            assign cand_scale_left[f] = cand_from_left[f] & (qleft != quant);

            puffin_pred_inverse u_inverse_own (
                .quant      (quant),
                .dc_step    (),
                .ac_step    (),
                .dc_inverse (),
                .ac_inverse (cand_inverse[f])
            );

            puffin_pred_inverse u_inverse_top (
                .quant      (qtop),
                .dc_step    (),
                .ac_step    (cand_step_top[f]),
                .dc_inverse (),
                .ac_inverse ()
            );

            puffin_pred_inverse u_inverse_left (
                .quant      (qleft),
                .dc_step    (),
                .ac_step    (cand_step_left[f]),
                .dc_inverse (),
                .ac_inverse ()
            );
        end
    endgenerate

    wire [2:0]  next_f_kind       = edge_fire ? cand_kind[1]       : cand_kind[0];
    wire        next_f_intra      = edge_fire ? cand_intra[1]      : cand_intra[0];
    wire        next_f_from_top   = edge_fire ? cand_from_top[1]   : cand_from_top[0];
    wire        next_f_from_left  = edge_fire ? cand_from_left[1]  : cand_from_left[0];
    wire        next_f_scale_top  = edge_fire ? cand_scale_top[1]  : cand_scale_top[0];
    wire        next_f_scale_left = edge_fire ? cand_scale_left[1] : cand_scale_left[0];
    wire [5:0]  next_f_step_top   = edge_fire ? cand_step_top[1]   : cand_step_top[0];
    wire [5:0]  next_f_step_left  = edge_fire ? cand_step_left[1]  : cand_step_left[0];
    wire [18:0] next_f_inverse    = edge_fire ? cand_inverse[1]    : cand_inverse[0];
    wire [3:0]  next_f_sel        = edge_fire ? sel_after          : fin_sel;
    wire        next_f_stored_top = edge_fire ? slot_dir_top[fin_after] : slot_dir_top[fin_ptr];
    wire        next_f_forward    = decide & (edge_fire ? (setup_ptr == fin_after) : (setup_ptr == fin_ptr));
    wire        next_f_top_d      = next_f_forward ? dir_top : next_f_stored_top;

    reg  [5:0] next_f_column;                // left neighbour's col_reg, one-hot

    always @(*) begin
        case (next_f_kind)
            3'd0: next_f_column = 6'b000010;
            3'd1: next_f_column = 6'b000001;
            3'd2: next_f_column = 6'b001000;
            3'd3: next_f_column = 6'b000100;
            3'd4: next_f_column = 6'b010000;
            default: next_f_column = 6'b100000;
        endcase
    end

    wire next_f_row_y0 = next_f_kind == 3'd2;
    wire next_f_row_y1 = next_f_kind == 3'd3;

    always @(posedge clk) begin : fin_view
        f_kind         <= next_f_kind;
        f_intra        <= next_f_intra;
        f_top_d        <= next_f_top_d;
        f_writes       <= next_f_intra & (next_f_kind >= 3'd2);
        apply_top      <= next_f_top_d & next_f_from_top;
        apply_left     <= ~next_f_top_d & next_f_from_left;
        need_v         <= next_f_top_d ? next_f_scale_top : next_f_scale_left;
        fin_ac_step    <= next_f_top_d ? next_f_step_top : next_f_step_left;
        fin_ac_inverse <= next_f_inverse;
        source_column  <= next_f_top_d ? 6'd0 : next_f_column;
        source_y0      <= next_f_top_d & next_f_row_y0;
        source_y1      <= next_f_top_d & next_f_row_y1;
        source_word    <= {4{next_f_top_d & ~next_f_row_y0 & ~next_f_row_y1}} & next_f_sel;
    end

    reg [83:0] v_source;                      // neighbour's values 1 to 7

    always @(*) begin : sources
        integer n;
        v_source = ({84{source_y0}} & row_y0) | ({84{source_y1}} & row_y1);
        for (n = 0; n < 6; n = n + 1)
            v_source = v_source | ({84{source_column[n]}} & col_reg[n]);
        for (n = 0; n < 4; n = n + 1)
            v_source = v_source | ({84{source_word[n]}} & slot_word[n][95:12]);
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
    wire [17:0] d_result [0:2];
    wire [17:0] v_result [0:6];

    wire start_v = ~issue_active & fin_live & |(setup_done & fin_sel) & need_v & ~v_busy & ~v_done;
    wire start_d = ~issue_active & ~start_v & ~setup_busy & d_go & d_scale;
    wire issuing = issue_active | start_v | start_d;
    wire lanes_v = issue_active ? issue_v : start_v;
    wire [1:0] chunk = issue_active ? issue_chunk : 2'd0;
    wire last_chunk = lanes_v ? (chunk == V_LAST) : (chunk == D_LAST);

    // Each factor is a neighbour's step times the inverse of the block's own
    // step, formed once for all lanes.
    wire [23:0] factor_left   = setup_dc_step_left * setup_dc_inverse;
    wire [23:0] factor_corner = setup_dc_step_corner * setup_dc_inverse;
    wire [23:0] factor_top    = setup_dc_step_top * setup_dc_inverse;
    wire [23:0] factor_ac     = fin_ac_step * fin_ac_inverse;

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
            reg [23:0] factor;

            always @(*) begin : select
                integer op;
                integer n;
                op = chunk * AC_LANES + lane;
                value  = 12'd0;
                factor = factor_left;
                if (lanes_v) begin
                    factor = factor_ac;
                    for (n = 0; n < 7; n = n + 1) begin
                        if (op == n)
                            value = v_source[12*n +: 12];
                    end
                end else begin
                    if (op == 0) begin
                        value  = a_raw;
                        factor = factor_left;
                    end else if (op == 1) begin
                        value  = b_raw;
                        factor = factor_corner;
                    end else begin
                        value  = c_raw;
                        factor = factor_top;
                    end
                end
            end

            puffin_pred_lane u_lane (
                .clk     (lanes_clk),
                .value   (value),
                .factor  (factor),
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

    // LANE RESULTS
    // Each chunk of results is clocked only in the cycle in which it leaves
    // the lanes.
    wire [V_LAST:0] v_clk;
    wire [D_LAST:0] d_clk;

    genvar c;
    generate
        for (c = 0; c <= V_LAST; c = c + 1) begin : g_v_chunk
            puffin_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid & stage_v & (stage_chunk == c)),
                .test_enable (scan_en),
                .gclk        (v_clk[c])
            );
        end

        for (c = 0; c <= D_LAST; c = c + 1) begin : g_d_chunk
            puffin_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid & ~stage_v & (stage_chunk == c)),
                .test_enable (scan_en),
                .gclk        (d_clk[c])
            );
        end

        for (c = 0; c < 7; c = c + 1) begin : g_v_result
            reg [17:0] result;

            always @(posedge v_clk[c / AC_LANES]) begin
                result <= lane_out[c % AC_LANES];
            end

            assign v_result[c] = result;
        end

        for (c = 0; c < 3; c = c + 1) begin : g_d_result
            reg [17:0] result;

            always @(posedge d_clk[c / AC_LANES]) begin
                result <= lane_out[c % AC_LANES];
            end

            assign d_result[c] = result;
        end
    endgenerate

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
    wire        [17:0] pred_dc  = dir_top ? c_scaled : (s_left ? a_scaled : 18'd0);

    // A tie and a block with no neighbour predict from the left.
    assign dir_top = s_top & (~s_left | (abs_a < abs_c));
    assign decide  = d_decide | (~setup_busy & d_go & ~d_scale);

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
    assign finalize = final_live & setup_done[x] & (diff_ok[x] | ~slot_intra[x] | dc_now | end_now);

    // EDGE UPDATE
    wire fin_ok = fin_live & |(dc_ok & fin_sel) & (~need_v | v_done);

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

            assign final_row[12*k +: 12]    = apply_top ? sum : edge_row[12*k +: 12];
            assign final_col[12*k-12 +: 12] = apply_left ? sum : edge_col[12*k-12 +: 12];
        end
    endgenerate

    reg [11:0] fin_dc;

    always @(*) begin : fin_dc_select
        integer n;
        fin_dc = 12'd0;
        for (n = 0; n < 4; n = n + 1)
            fin_dc = fin_dc | ({12{fin_sel[n]}} & slot_dc[n]);
    end

    assign final_row[11:0] = f_intra ? fin_dc : edge_row[11:0];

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
            in_sel     <= 4'b0001;
            fin_sel    <= 4'b0001;
            setup_sel  <= 4'b0001;
            count       <= 3'd0;
            setup_count <= 3'd0;
            final_count <= 3'd0;
            head_count  <= 3'd0;
            slot_busy  <= 4'd0;
            word_ok    <= 4'd0;
            word_wait  <= 4'd0;
            word_from_edge    <= 4'd0;
            word_from_capture <= 4'd0;
            setup_done <= 4'd0;
            diff_ok    <= 4'd0;
            dc_ok      <= 4'd0;
        end else begin
            if (job_fire) begin
                in_ptr <= in_ptr + 2'd1;
                in_sel <= {in_sel[2:0], in_sel[3]};
            end
            if (edge_fire) begin
                fin_ptr <= fin_ptr + 2'd1;
                fin_sel <= {fin_sel[2:0], fin_sel[3]};
            end
            if (decide) begin
                setup_ptr <= setup_ptr + 2'd1;
                setup_sel <= {setup_sel[2:0], setup_sel[3]};
            end
            if (finalize)
                final_ptr <= final_ptr + 2'd1;
            if (head_end)
                head_ptr <= head_ptr + 2'd1;
            count       <= count + {2'd0, job_fire} - {2'd0, edge_fire};
            setup_count <= setup_count + {2'd0, decide} - {2'd0, edge_fire};
            final_count <= final_count + {2'd0, finalize} - {2'd0, edge_fire};
            head_count  <= head_count + {2'd0, head_end} - {2'd0, edge_fire};

            if (edge_fire) begin
                word_ok   <= word_ok | word_from_edge;
                word_wait <= word_wait & ~word_from_edge;
            end
            if (copy_due)
                word_ok[copy_slot] <= 1'b1;
            if (decide)
                setup_done[setup_ptr] <= 1'b1;
            if (finalize)
                dc_ok[x] <= 1'b1;
            if (head_dc || head_end)
                diff_ok[h] <= 1'b1;
            if (edge_fire)
                slot_busy[fin_ptr] <= 1'b0;

            if (job_fire) begin
                word_ok[in_ptr]    <= ~job_reads | writer_now;
                word_wait[in_ptr]  <= job_reads & writer_found & ~writer_now;
                setup_done[in_ptr] <= 1'b0;
                diff_ok[in_ptr]    <= 1'b0;
                dc_ok[in_ptr]      <= 1'b0;
                slot_busy[in_ptr]  <= 1'b1;
            end

            // The next cycle's word loads, from registered state.
            for (n = 0; n < 4; n = n + 1) begin
                word_from_capture[n] <= capture_due & (capture_slot == n);
                if (job_fire && in_ptr == n)
                    word_from_edge[n] <= job_reads & writer_found & ~writer_now & (writer_slot == fin_next);
                else
                    word_from_edge[n] <= word_wait[n] & ~(edge_fire & word_from_edge[n])
                                         & (slot_writer[n] == fin_next);
            end
        end
    end

    // SLOT DATA
    always @(posedge clk) begin : slot_data
        integer n;
        if (job_fire) begin
            slot_tag[in_ptr]     <= job_cmd[59:52];
            slot_kind[in_ptr]    <= job_kind;
            slot_intra[in_ptr]   <= job_intra;
            slot_acpred[in_ptr]  <= job_acpred;
            slot_mb_x[in_ptr]    <= job_mb_x;
            slot_quant[in_ptr]   <= job_quant;
            slot_left[in_ptr]    <= job_left;
            slot_top[in_ptr]     <= job_top;
            slot_corner[in_ptr]  <= job_corner;
            slot_qleft[in_ptr]   <= job_qleft;
            slot_qtop[in_ptr]    <= job_qtop;
            slot_qcorner[in_ptr] <= job_qcorner;
            slot_writer[in_ptr]  <= writer_slot;
            slot_diff[in_ptr]    <= 12'd0;
        end
        if (head_dc)
            slot_diff[h] <= head_dc_value;
        for (n = 0; n < 4; n = n + 1) begin
            if (decide && setup_sel[n]) begin
                slot_dir_top[n] <= dir_top;
                slot_pred[n]    <= pred_dc;
            end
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
            wire       take_capture = word_from_capture[word_index];
            wire       load = take_capture
                           || (edge_fire && (word_from_edge[word_index]
                                             || (job_fire && writer_is_fin && in_sel[word_index])));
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
            if (setup_kind[0])
                corner_y1 <= c_raw;
            if (setup_kind[1])
                corner_y0 <= c_raw;
            if (setup_kind[4])
                corner_cb <= c_raw;
            if (setup_kind[5])
                corner_cr <= c_raw;
        end
        if (decide && s_intra && s_left && setup_kind[0])
            corner_y2 <= a_raw;
    end

    // COLUMN AND ROW REGISTERS
    // Each column is clocked only while the edge stage holds an intra block
    // of its kind and is ready. The edge's valid settles late, so it stays
    // the registers' own enable. Kinds 0 and 1 take their rows too.
    genvar column;
    generate
        for (column = 0; column < 6; column = column + 1) begin : g_column
            wire open = fin_ok & f_intra & (f_kind == column);
            wire column_clk;

            puffin_clock_gate u_gate (
                .clk         (clk),
                .enable      (open),
                .test_enable (scan_en),
                .gclk        (column_clk)
            );

            wire write = edge_fire & f_intra & (f_kind == column);

            always @(posedge column_clk) begin
                if (write)
                    col_reg[column] <= final_col;
            end

            if (column == 0) begin : g_row_y0
                always @(posedge column_clk) begin
                    if (write)
                        row_y0 <= final_row[95:12];
                end
            end

            if (column == 1) begin : g_row_y1
                always @(posedge column_clk) begin
                    if (write)
                        row_y1 <= final_row[95:12];
                end
            end
        end
    endgenerate

    // WRITE BUFFER
    // Loaded at every edge handoff and written into the store in the next
    // cycle.
    wire write_clk;

    puffin_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (edge_fire),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge write_clk) begin
        write_addr <= {slot_mb_x[fin_ptr], f_kind[2], f_kind[0]};
        write_data <= final_row;
    end

endmodule
