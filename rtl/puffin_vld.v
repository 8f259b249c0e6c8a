// Puffin-VLD top: VC-1 coefficient and bitplane decoder.
module puffin_vld #(
    parameter AC_LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         bs_valid,
    output wire         bs_ready,
    input  wire [127:0] bs_data,
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [31:0]  res_data,
    output wire         coef_valid,
    input  wire         coef_ready,
    output wire [127:0] coef_data,
    output wire         coef_last,
    output wire [7:0]   coef_tag,
    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // RESETS
    wire rst_core_n;
    wire rst_apb_n;

    puffin_reset_sync u_rst_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_n)
    );

    puffin_reset_sync u_rst_apb (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (rst_apb_n)
    );

    // Chains are stitched at layout.
    assign scan_out = 8'd0;

    // APB AND PARAMETER SETS
    wire [24:0] pending_set;
    wire [24:0] act_set;
    wire [6:0]  act_width;
    wire [6:0]  act_height;

    puffin_apb u_apb (
        .pclk        (pclk),
        .rst_apb_n   (rst_apb_n),
        .paddr       (paddr),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .clk         (clk),
        .rst_core_n  (rst_core_n),
        .scan_en     (scan_en),
        .pending_set (pending_set)
    );

    // WINDOW
    wire [63:0] win_bits;
    wire        win_ok;
    wire [31:0] win_pos;
    wire [2:0]  win_owner;
    wire [5:0]  vlc_len;
    wire [5:0]  bpl_len;
    wire [5:0]  hdr_len;

    puffin_win u_win (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .scan_en   (scan_en),
        .bs_valid  (bs_valid),
        .bs_ready  (bs_ready),
        .bs_data   (bs_data),
        .win_bits  (win_bits),
        .win_ok    (win_ok),
        .win_pos   (win_pos),
        .win_owner (win_owner),
        .vlc_len   (vlc_len),
        .bpl_len   (bpl_len),
        .hdr_len   (hdr_len)
    );

    // CONTROL
    wire        bpl_start;
    wire [1:0]  bpl_plane;
    wire        bpl_done;
    wire [31:0] bpl_result;
    wire        flag_start;
    wire [1:0]  flag_plane;
    wire [12:0] flag_index;
    wire        flag_done;
    wire [31:0] flag_result;
    wire        job_valid;
    wire        job_ready;
    wire [63:0] job_cmd;
    wire        blk_valid;
    wire        blk_ready;
    wire        blk_intra;
    wire        blk_coded;
    wire        blk_chroma;
    wire [4:0]  blk_quant;
    wire        pic_clear;
    wire        res_room;
    wire        blk_first;
    wire        blk_done;
    wire        blk_error;
    wire [6:0]  blk_count;
    wire        coef_stall = coef_valid & ~coef_ready;

    puffin_ctl u_ctl (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_data    (cmd_data),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .pending_set (pending_set),
        .act_set     (act_set),
        .act_width   (act_width),
        .act_height  (act_height),
        .bpl_start   (bpl_start),
        .bpl_plane   (bpl_plane),
        .bpl_done    (bpl_done),
        .bpl_result  (bpl_result),
        .flag_start  (flag_start),
        .flag_plane  (flag_plane),
        .flag_index  (flag_index),
        .flag_done   (flag_done),
        .flag_result (flag_result),
        .job_valid   (job_valid),
        .job_ready   (job_ready),
        .job_cmd     (job_cmd),
        .coef_stall  (coef_stall),
        .win_bits    (win_bits),
        .win_ok      (win_ok),
        .win_pos     (win_pos),
        .win_owner   (win_owner),
        .hdr_len     (hdr_len),
        .blk_valid   (blk_valid),
        .blk_ready   (blk_ready),
        .blk_intra   (blk_intra),
        .blk_coded   (blk_coded),
        .blk_chroma  (blk_chroma),
        .blk_quant   (blk_quant),
        .pic_clear   (pic_clear),
        .res_room    (res_room),
        .blk_first   (blk_first),
        .blk_done    (blk_done),
        .blk_error   (blk_error),
        .blk_count   (blk_count)
    );

    // VLC DECODER
    wire        sym_valid;
    wire        sym_ready;
    wire        sym_dc;
    wire [5:0]  sym_pos;
    wire [11:0] sym_value;
    wire        sym_empty;
    wire        sym_end;
    wire        sym_error;

    puffin_vlc u_vlc (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .win_bits   (win_bits),
        .win_ok     (win_ok),
        .vlc_own    (win_owner[0]),
        .vlc_len    (vlc_len),
        .act_set    (act_set),
        .blk_valid  (blk_valid),
        .blk_ready  (blk_ready),
        .blk_intra  (blk_intra),
        .blk_coded  (blk_coded),
        .blk_chroma (blk_chroma),
        .blk_quant  (blk_quant),
        .pic_clear  (pic_clear),
        .res_room   (res_room),
        .blk_first  (blk_first),
        .blk_done   (blk_done),
        .blk_error  (blk_error),
        .blk_count  (blk_count),
        .sym_valid  (sym_valid),
        .sym_ready  (sym_ready),
        .sym_dc     (sym_dc),
        .sym_pos    (sym_pos),
        .sym_value  (sym_value),
        .sym_empty  (sym_empty),
        .sym_end    (sym_end),
        .sym_error  (sym_error)
    );

    // BITPLANE DECODER
    puffin_bpl u_bpl (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .pic_clear   (pic_clear),
        .act_width   (act_width),
        .act_height  (act_height),
        .win_bits    (win_bits),
        .win_ok      (win_ok),
        .bpl_len     (bpl_len),
        .bpl_start   (bpl_start),
        .bpl_plane   (bpl_plane),
        .bpl_done    (bpl_done),
        .bpl_result  (bpl_result),
        .flag_start  (flag_start),
        .flag_plane  (flag_plane),
        .flag_index  (flag_index),
        .flag_done   (flag_done),
        .flag_result (flag_result)
    );

    // PREDICTION
    wire        head_valid;
    wire [1:0]  head_order;
    wire [7:0]  head_tag;
    wire        head_dc;
    wire [11:0] head_dc_value;
    wire        head_end;
    wire        edge_valid;
    wire        edge_ready;
    wire [95:0] edge_row;
    wire [83:0] edge_col;
    wire [95:0] final_row;
    wire [83:0] final_col;

    puffin_pred #(
        .AC_LANES (AC_LANES)
    ) u_pred (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .job_valid     (job_valid),
        .job_ready     (job_ready),
        .job_cmd       (job_cmd),
        .head_valid    (head_valid),
        .head_order    (head_order),
        .head_tag      (head_tag),
        .head_dc       (head_dc),
        .head_dc_value (head_dc_value),
        .head_end      (head_end),
        .edge_valid    (edge_valid),
        .edge_ready    (edge_ready),
        .edge_row      (edge_row),
        .edge_col      (edge_col),
        .final_row     (final_row),
        .final_col     (final_col)
    );

    // INVERSE SCAN AND OUTPUT
    puffin_scan u_scan (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .sym_valid     (sym_valid),
        .sym_ready     (sym_ready),
        .sym_dc        (sym_dc),
        .sym_pos       (sym_pos),
        .sym_value     (sym_value),
        .sym_empty     (sym_empty),
        .sym_end       (sym_end),
        .sym_error     (sym_error),
        .head_valid    (head_valid),
        .head_order    (head_order),
        .head_tag      (head_tag),
        .head_dc       (head_dc),
        .head_dc_value (head_dc_value),
        .head_end      (head_end),
        .edge_valid    (edge_valid),
        .edge_ready    (edge_ready),
        .edge_row      (edge_row),
        .edge_col      (edge_col),
        .final_row     (final_row),
        .final_col     (final_col),
        .coef_valid    (coef_valid),
        .coef_ready    (coef_ready),
        .coef_data     (coef_data),
        .coef_last     (coef_last),
        .coef_tag      (coef_tag)
    );

endmodule
