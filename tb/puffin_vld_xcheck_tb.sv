`timescale 1ns/1ps

module puffin_vld_xcheck_tb;

  // LIMITS AND CONSTANTS
  localparam int MAX_BEATS = 1 << 12;
  localparam int MAX_COMMANDS = 1 << 12;
  localparam int MIN_CYCLES = 500;                  // clk cycles checked after the reset at the least
  localparam int MAX_CYCLES = 20000;
  localparam int PRINTED_ERRORS = 20;

  localparam real PCLK_HALF = 10.0;
  localparam real PCLK_START = 3.1;
  localparam real RESET_NS = 80.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SIZE = 12'h004;
  localparam logic [11:0] ADDR_CODING = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h0fc;
  localparam logic [31:0] ID_VALUE = 32'h5056_0103;

  localparam logic [3:0] OP_BLOCK = 4'h6;
  localparam logic [63:0] OP_STATUS = 64'h9000_0000_0000_0000;
  localparam logic [63:0] OP_ALIGN = 64'h4000_0000_0000_0000;
  localparam logic [63:0] OP_UNKNOWN = 64'hf000_0000_0000_0000;
  localparam logic [63:0] OP_FLAG = 64'h8000_0000_0000_0000;
  localparam logic [31:0] FLAG_UNREAD = 32'h8000_0000;   // a plane not decoded since PICTURE or reset

  // PORTS
  logic clk = 0;
  logic rst_n = 1;
  logic pclk = 0;
  logic presetn = 1;
  logic bs_valid = 0;
  logic [127:0] bs_data = '0;
  logic cmd_valid = 0;
  logic [63:0] cmd_data = '0;
  logic res_ready = 1;
  logic coef_ready = 1;
  logic [11:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic scan_en = 0;
  logic test_mode = 0;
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
    .bs_valid   (bs_valid),
    .bs_ready   (bs_ready),
    .bs_data    (bs_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The clk period is the grade's, from +period_ns.
  real clk_half = 6.665;

  initial begin
    real period_ns;
    period_ns = 2.0 * clk_half;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns / 2.0;
    $display("XCHECK clk period %0.3f ns", period_ns);
    #clk_half;
    forever begin
      clk = 1;
      #clk_half clk = 0;
      #clk_half;
    end
  end

  initial begin
    #PCLK_START;
    forever begin
      pclk = 1;
      #PCLK_HALF pclk = 0;
      #PCLK_HALF;
    end
  end

  // ERRORS
  int error_count = 0;

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= PRINTED_ERRORS)
      $display("XCHECK ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  // CASE DATA
  // The sequence is the start of the case, its PICTURE and header reads up
  // to the first BLOCK, run with the case's first parameter set. FLAGs of
  // the three planes come before it and after it.
  string case_dir = "tests/cases/workload/";
  int cleared_read = -1;                            // STATUS of counter 0 right after the read-and-clear
  logic [31:0] counts [0:5];
  logic [127:0] stream [0:MAX_BEATS];
  logic [63:0] commands [0:MAX_COMMANDS];
  logic [31:0] params [0:1];
  int beat_count = 0;
  int command_count = 0;

  task automatic load_case();
    int handle;
    string path;
    void'($value$plusargs("case=%s", case_dir));
    if (case_dir.len() > 0 && case_dir[case_dir.len() - 1] != "/")
      case_dir = {case_dir, "/"};

    foreach (counts[i])
      counts[i] = 'x;
    path = {case_dir, "counts.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "XCHECK FAIL: %s missing", path);
    $fclose(handle);
    $readmemh(path, counts, 0, 4);
    if (unknown(counts[0]) || unknown(counts[1]) || unknown(counts[3]))
      $fatal(1, "XCHECK FAIL: %s unreadable", path);
    if (counts[0] == 0 || counts[1] == 0 || counts[3] == 0)
      $fatal(1, "XCHECK FAIL: %s needs beats, commands and a parameter set", path);

    beat_count = counts[0] > MAX_BEATS ? MAX_BEATS : counts[0];
    for (int i = 0; i < MAX_COMMANDS; i++)
      commands[i] = 'x;
    params[0] = 'x;
    params[1] = 'x;
    $readmemh({case_dir, "stream.hex"}, stream, 0, beat_count - 1);
    $readmemh({case_dir, "commands.hex"}, commands, 3, (counts[1] > MAX_COMMANDS - 3 ? MAX_COMMANDS : counts[1] + 3) - 1);
    $readmemh({case_dir, "params.hex"}, params, 0, 1);
    if (unknown(stream[beat_count - 1]) || unknown(params[1]))
      $fatal(1, "XCHECK FAIL: stream.hex or params.hex in %s unreadable", case_dir);

    // up to and including the first BLOCK
    for (int i = 0; i < 3; i++)
      commands[i] = OP_FLAG | i;
    command_count = 3;
    while (command_count < MAX_COMMANDS && !unknown(commands[command_count])) begin
      command_count++;
      if (commands[command_count - 1][63:60] == OP_BLOCK)
        break;
    end
    if (commands[command_count - 1][63:60] != OP_BLOCK)
      $fatal(1, "XCHECK FAIL: no BLOCK command in %scommands.hex", case_dir);

    // STATUS of every counter, a read-and-clear, ALIGN and an unknown opcode close the sequence
    for (int i = 0; i < 4; i++)
      commands[command_count++] = OP_STATUS | i;
    commands[command_count++] = OP_STATUS | 4;
    cleared_read = command_count;
    commands[command_count++] = OP_STATUS;
    commands[command_count++] = OP_ALIGN;
    commands[command_count++] = OP_UNKNOWN;
    for (int i = 0; i < 3; i++)
      commands[command_count++] = OP_FLAG | i;
    $display("XCHECK case %s: %0d commands, one BLOCK", case_dir, command_count);
  endtask

  // RESETS
  // Both resets together for exactly the minimum length, released between
  // clock edges.
  bit released = 0;
  bit apb_done = 0;
  int cycle = 0;
  int results_seen = 0;
  int rows_seen = 0;

  initial begin
    load_case();
    #1 rst_n = 0;
    presetn = 0;
    #RESET_NS;
    rst_n = 1;
    presetn = 1;
    released = 1;
  end

  // OUTPUT CHECKS, CLK
  // Outputs change at the rising edge, so they are read at the falling one.
  always @(negedge clk) begin
    if (released) begin
      cycle++;
      if (unknown({bs_ready, cmd_ready, res_valid, coef_valid, coef_last, scan_out}))
        report_error($sformatf("control unknown: bs_ready %b cmd_ready %b res_valid %b coef_valid %b coef_last %b scan_out %b",
                               bs_ready, cmd_ready, res_valid, coef_valid, coef_last, scan_out));
      if (res_valid === 1'b1 && unknown(res_data))
        report_error($sformatf("res_data unknown while res_valid: %h", res_data));
      if (coef_valid === 1'b1 && unknown({coef_data, coef_tag}))
        report_error($sformatf("coef_data or coef_tag unknown while coef_valid: %h %h", coef_data, coef_tag));
    end
  end

  // OUTPUT CHECKS, PCLK
  always @(negedge pclk) begin
    if (released) begin
      if (unknown({pready, pslverr}))
        report_error($sformatf("control unknown: pready %b pslverr %b", pready, pslverr));
      if (psel && penable && !pwrite && pready === 1'b1 && unknown(prdata))
        report_error($sformatf("prdata unknown in a read from %h: %h", paddr, prdata));
    end
  end

  // APB MASTER
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      if (++waits > 200) begin
        report_error($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  initial begin : apb_master
    logic [31:0] value;
    logic error;
    int polls;
    wait (released);
    apb_access(0, ADDR_ID, 0, value, error);
    if (value !== ID_VALUE)
      $display("XCHECK NOTE: ID reads %h", value);
    apb_access(1, ADDR_SIZE, params[0], value, error);
    apb_access(1, ADDR_CODING, params[1], value, error);
    apb_access(1, ADDR_COMMIT, 1, value, error);
    polls = 0;
    do begin
      apb_access(0, ADDR_COMMIT, 0, value, error);
      polls++;
    end while (value[0] !== 1'b0 && polls < 100);
    if (polls >= 100)
      report_error("COMMIT still busy after 100 reads");
    apb_access(0, ADDR_SIZE, 0, value, error);
    apb_access(0, ADDR_UNMAPPED, 0, value, error);
    if (error !== 1'b1)
      $display("XCHECK NOTE: unmapped read gave pslverr %b", error);
    apb_done = 1;
  end

  // STREAM AND COMMANDS
  // Inputs change 1 ns after the rising edge. A transfer is decided from the
  // values read at the falling edge before it.
  int beat_next = 0;
  int command_next = 0;
  bit beat_taken = 0;
  bit command_taken = 0;

  always @(negedge clk) begin
    beat_taken <= bs_valid && bs_ready === 1'b1;
    command_taken <= cmd_valid && cmd_ready === 1'b1;
    if (res_valid === 1'b1 && res_ready) begin
      if (commands[results_seen][63:60] == OP_FLAG[63:60] && res_data !== FLAG_UNREAD)
        report_error($sformatf("FLAG command %0d returns %h, expected %h", results_seen, res_data, FLAG_UNREAD));
      if (results_seen == cleared_read && res_data !== 32'h0)
        report_error($sformatf("STATUS counter 0 after a read-and-clear returns %h, expected 0", res_data));
      results_seen++;
    end
    if (coef_valid === 1'b1 && coef_ready)
      rows_seen++;
  end

  always @(posedge clk) begin
    #1;
    if (released) begin
      if (beat_taken)
        beat_next++;
      bs_valid = 1;
      bs_data = beat_next < beat_count ? stream[beat_next] : '0;

      if (command_taken)
        command_next++;
      cmd_valid = apb_done && command_next < command_count;
      cmd_data = cmd_valid ? commands[command_next] : '0;
    end
  end

  // END OF RUN
  initial begin
    wait (released);
    while (cycle < MAX_CYCLES && !(cycle >= MIN_CYCLES && results_seen >= command_count && rows_seen >= 8))
      @(posedge clk);
    $display("XCHECK %0d clk cycles checked, %0d of %0d results, %0d of 8 rows, %0d beats",
             cycle, results_seen, command_count, rows_seen, beat_next);
    if (results_seen < command_count || rows_seen < 8)
      report_error("the sequence did not complete");
    if (error_count > 0) begin
      $display("XCHECK FAIL: %0d errors", error_count);
      $fatal(1, "four-state check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
