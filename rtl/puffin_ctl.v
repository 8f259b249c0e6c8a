// Command queue, header reads, results and active parameter set.
module puffin_ctl (
  input  wire        clk,
  input  wire        rst_n,

  // COMMANDS AND RESULTS
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [63:0] cmd_data,
  output wire        res_valid,
  input  wire        res_ready,
  output wire [31:0] res_data,

  // PARAMETER SETS
  input  wire [24:0] pending_set,
  output wire [24:0] act_set,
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
  output wire        job_valid,
  input  wire        job_ready,
  output wire [63:0] job_cmd,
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
  output wire        pic_clear,
  output wire        res_room,
  input  wire        blk_first,
  input  wire        blk_done,
  input  wire        blk_error,
  input  wire [6:0]  blk_count
);

  assign cmd_ready = 1'b0;
  assign res_valid = 1'b0;
  assign res_data = 32'd0;
  assign act_set = 25'd0;
  assign act_width = 7'd0;
  assign act_height = 7'd0;
  assign bpl_start = 1'b0;
  assign bpl_plane = 2'd0;
  assign flag_start = 1'b0;
  assign flag_plane = 2'd0;
  assign flag_index = 13'd0;
  assign job_valid = 1'b0;
  assign job_cmd = 64'd0;
  assign win_owner = 3'd0;
  assign hdr_len = 6'd0;
  assign blk_valid = 1'b0;
  assign blk_intra = 1'b0;
  assign blk_coded = 1'b0;
  assign blk_chroma = 1'b0;
  assign blk_quant = 5'd0;
  assign pic_clear = 1'b0;
  assign res_room = 1'b0;

endmodule
