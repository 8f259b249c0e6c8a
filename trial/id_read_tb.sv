`timescale 1ns/1ps

module id_read_tb;

  localparam logic [31:0] ID_EXPECTED = 32'h5056_0103;
  localparam real CLK_NS  = 13.33;
  localparam real PCLK_NS = 20.0;
  localparam int  WAIT_LIMIT = 16;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic [11:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;

  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire bs_ready;
  wire cmd_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire coef_valid;
  wire [127:0] coef_data;
  wire coef_last;
  wire [7:0] coef_tag;
  wire [7:0] scan_out;

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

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
    .res_ready  (1'b1),
    .res_data   (res_data),
    .coef_valid (coef_valid),
    .coef_ready (1'b1),
    .coef_data  (coef_data),
    .coef_last  (coef_last),
    .coef_tag   (coef_tag),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // RESET
  // Inputs change on the falling edge of pclk, away from the zero-delay
  // registers of the netlist.
  initial begin
    logic [31:0] value;
    int waits;

    repeat (8) @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    repeat (8) @(negedge pclk);

    // READ OF ID
    paddr = 12'h000;
    psel = 1;
    @(negedge pclk);
    penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        $error("ID read: no pready after %0d cycles", WAIT_LIMIT);
        $finish;
      end
    end
    value = prdata;
    psel = 0;
    penable = 0;

    if (value !== ID_EXPECTED || pslverr !== 1'b0)
      $error("ID reads %08h (pslverr %b), expected %08h", value, pslverr, ID_EXPECTED);
    else
      $display("ID reads %08h as expected", value);
    $finish;
  end

endmodule
