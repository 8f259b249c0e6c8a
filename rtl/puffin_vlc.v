// Run-level-last and DC differential decoder.
module puffin_vlc (
  input  wire        clk,
  input  wire        rst_n,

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
  output wire        blk_first,   // first bits of a block were consumed last cycle
  output wire        blk_done,
  output wire        blk_error,
  output wire [6:0]  blk_count,

  // SYMBOL STREAM
  output wire        sym_valid,
  input  wire        sym_ready,
  output wire        sym_dc,
  output wire [5:0]  sym_pos,
  output wire [11:0] sym_value,
  output wire        sym_empty,
  output wire        sym_end,
  output wire        sym_error
);

  assign vlc_len = 6'd0;
  assign blk_ready = 1'b0;
  assign blk_first = 1'b0;
  assign blk_done = 1'b0;
  assign blk_error = 1'b0;
  assign blk_count = 7'd0;
  assign sym_valid = 1'b0;
  assign sym_dc = 1'b0;
  assign sym_pos = 6'd0;
  assign sym_value = 12'd0;
  assign sym_empty = 1'b0;
  assign sym_end = 1'b0;
  assign sym_error = 1'b0;

endmodule
