// Stream buffer and aligned 64-bit bit window.
module puffin_win (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // STREAM INPUT
  input  wire         bs_valid,
  output wire         bs_ready,
  input  wire [127:0] bs_data,

  // WINDOW
  output wire [63:0]  win_bits,
  output wire         win_ok,
  output wire [31:0]  win_pos,    // bits consumed since reset

  // OWNER AND LENGTHS
  input  wire [2:0]   win_owner,  // one-hot: 0 VLC, 1 bitplane, 2 header
  input  wire [5:0]   vlc_len,
  input  wire [5:0]   bpl_len,
  input  wire [5:0]   hdr_len
);

  assign bs_ready = 1'b0;
  assign win_bits = 64'd0;
  assign win_ok = 1'b0;
  assign win_pos = 32'd0;

endmodule
