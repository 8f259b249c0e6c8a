`timescale 1ns/1ps

module puffin_vld_scan_tb;

  // LIMITS AND CONSTANTS
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED_BITS = 256;                // bits compared at scan_out after the chain fills
  localparam real SHIFT_HALF = 20.0;                // 40 ns shift period on both clocks

  // PORTS
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [7:0] scan_in = '0;

  wire bs_ready;
  wire cmd_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire coef_valid;
  wire [127:0] coef_data;
  wire coef_last;
  wire [7:0] coef_tag;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [7:0] scan_out;

  puffin_vld dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .bs_valid   (1'b0),
    .bs_ready   (bs_ready),
    .bs_data    (128'd0),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (64'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .coef_valid (coef_valid),
    .coef_ready (1'b0),
    .coef_data  (coef_data),
    .coef_last  (coef_last),
    .coef_tag   (coef_tag),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int invert;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length[c]))
        $fatal(1, "SCAN FAIL: no +chain_length%0d", c);
      if (length[c] < 1 || length[c] > MAX_LENGTH)
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", c, length[c]);
      invert = 0;
      void'($value$plusargs($sformatf("chain_invert%0d=%%d", c), invert));
      inverted[c] = invert != 0;
      if (length[c] > longest)
        longest = length[c];
    end
  end

  // PATTERNS
  // A separate LFSR a chain, so a chain that is one flop long or short, or
  // that ends at another chain's output, reads back wrong bits.
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h1ace_b00c ^ (32'h9e37_79b9 * (c + 1));
      foreach (pattern[c][k]) begin
        pattern[c][k] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // SHIFT
  // Both clocks rise together. scan_in changes at the falling edge, where
  // scan_out is read too.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int shifts = 0;

  initial begin
    foreach (checked[c]) begin
      checked[c] = 0;
      mismatches[c] = 0;
    end
    #1;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];

    repeat (longest + CHECKED_BITS) begin
      #(SHIFT_HALF - 1.0);
      clk = 1;
      pclk = 1;
      #SHIFT_HALF;
      clk = 0;
      pclk = 0;
      shifts++;

      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts >= length[c] && shifts - length[c] < CHECKED_BITS) begin
          logic expected;
          expected = pattern[c][shifts - length[c]] ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 4)
              $display("SCAN ERROR chain %0d shift %0d: scan_out %b, expected %b", c, shifts, scan_out[c], expected);
          end
        end
        scan_in[c] = pattern[c][shifts];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d length %0d: %0d bits checked, %0d mismatches", c, length[c], checked[c], mismatches[c]);
    foreach (mismatches[c])
      if (mismatches[c] != 0 || checked[c] != CHECKED_BITS)
        $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
