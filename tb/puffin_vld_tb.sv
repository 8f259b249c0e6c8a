`timescale 1ns/1ps

module puffin_vld_tb;

  // LIMITS AND CONSTANTS
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_COMMANDS = 1 << 15;
  localparam int MAX_ROWS = 1 << 15;
  localparam int MAX_SETS = 1 << 9;
  localparam int MAX_SEGMENTS = 1 << 8;
  localparam int MAX_SWEEP = 64;
  localparam int MAX_PARTS = 2;

  localparam int ROWS_PER_MB = 48;
  localparam int WORKLOAD_MBS = 150;
  localparam real CYCLES_PER_MB_LIMIT = 300.0;
  localparam int TURNAROUND_LIMIT = 6;              // largest unstalled block turnaround, in clk cycles
  localparam int SPAN_CYCLES = 2;                   // added to a turnaround by a read-and-clear between the blocks
  localparam int SPANNED_LIMIT = TURNAROUND_LIMIT + SPAN_CYCLES;
  localparam int PRINTED_ERRORS = 20;
  localparam int IDLE_LIMIT = 5000;                 // clk cycles without a transfer on any port
  localparam int POLL_LIMIT = 200;                  // COMMIT reads before a commit is given up
  localparam int APB_WAIT_LIMIT = 200;              // pclk cycles in one access phase
  localparam int PLANE_CUT_CYCLES = 40;             // clk cycles into a BITPLANE before the core reset

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SIZE = 12'h004;
  localparam logic [11:0] ADDR_CODING = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5056_0103;
  localparam logic [31:0] SIZE_RESET = 32'h0044_0078;
  localparam logic [31:0] SIZE_BITS = 32'h007f_007f;
  localparam logic [31:0] CODING_RESET = 32'h0000_0000;
  localparam logic [31:0] CODING_BITS = 32'h0001_1333;

  localparam logic [3:0] OP_PICTURE = 4'h5;
  localparam logic [3:0] OP_BLOCK = 4'h6;
  localparam logic [3:0] OP_BITPLANE = 4'h7;
  localparam logic [3:0] OP_FLAG = 4'h8;
  localparam logic [3:0] OP_STATUS = 4'h9;
  localparam logic [63:0] SHAPE_FIELDS = ~64'h0ff0_0fff_c000_0000;   // BLOCK fields but tag and position
  localparam logic [63:0] STATUS_TURNAROUND = 64'h9000_0000_0000_0000;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_BOTH = 3;

  localparam int WAITS_ONE = 0;                     // exactly one wait state
  localparam int WAITS_ANY = 1;                     // first access after a reset
  localparam int WAITS_HELD = 2;                    // COMMIT write while busy

  // PORTS
  logic clk = 0;
  logic rst_n = 1;
  logic pclk = 0;
  logic presetn = 1;
  logic bs_valid = 0;
  logic [127:0] bs_data = '0;
  logic cmd_valid = 0;
  logic [63:0] cmd_data = '0;
  logic res_ready = 0;
  logic coef_ready = 0;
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

  // RUN SETTINGS
  string test_name = "";
  string case_dir = "";
  int seed = 1;
  bit stall_run = 0;
  bit apb_run = 0;
  bit reset_run = 0;
  bit workload_run = 0;
  bit unstalled_run = 0;
  bit bitplane_run = 0;
  bit record_table = 0;                             // print the cycle table instead of checking it

  // CASE DATA
  logic [31:0] counts [0:5];
  logic [127:0] stream [0:MAX_BEATS];
  logic [63:0] commands [0:MAX_COMMANDS];
  logic [31:0] results [0:2*MAX_COMMANDS];
  logic [127:0] coefs [0:2*MAX_ROWS];
  logic [31:0] params [0:2*MAX_SETS];
  logic [31:0] segments [0:5*MAX_SEGMENTS];
  logic [31:0] cycle_table [0:2*MAX_COMMANDS+MAX_ROWS+2];

  int beat_count = 0;
  int command_count = 0;
  int row_count = 0;
  int set_count = 0;
  int segment_count = 0;
  int block_count = 0;

  int seg_beat [0:MAX_SEGMENTS];
  int seg_command [0:MAX_SEGMENTS];
  int seg_row [0:MAX_SEGMENTS];
  int seg_set [0:MAX_SEGMENTS];
  int picture_rank [0:MAX_COMMANDS];                // k-th PICTURE of its segment, else -1
  int last_picture = -1;                            // the last PICTURE command of the case

  // CASE PARTS
  // The sign-off allows twelve runs, so the shortblk run goes on with the
  // timing case. Each case is a part with a closing STATUS of its own.
  int part_count = 0;
  int part_command [0:MAX_PARTS];                   // first command of each part, the total at the end
  int part_row [0:MAX_PARTS];
  int part_segment [0:MAX_PARTS];
  int timing_part = -1;                             // the part held to its cycle table
  int table_lines = 0;

  // CLOCKS
  int clk_ps = 13330;
  int pclk_ps = 20000;
  int pclk_start_ps = 3100;
  real clk_ns = 13.33;
  real pclk_ns = 20.0;
  real reset_ns = 80.0;
  longint cycle = 0;
  longint pclk_edges = 0;
  event clk_early;
  event clk_drive;
  event clk_sample;
  event pclk_early;
  event pclk_drive;
  event pclk_sample;

  // Outputs are read at 0.25 and 0.9 of each clk cycle and inputs change at 0.6.
  // The read at 0.9 decides the transfers of the next edge.
  initial begin : clk_source
    real period_ns;
    int early_ps;
    int fall_ps;
    int drive_ps;
    int sample_ps;
    period_ns = 13.33;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_ns = clk_ps / 1000.0;
    early_ps = clk_ps / 4;
    fall_ps = clk_ps / 2;
    drive_ps = clk_ps * 6 / 10;
    sample_ps = clk_ps * 9 / 10;
    #(fall_ps / 1000.0);
    forever begin
      clk = 1;
      cycle++;
      #(early_ps / 1000.0) -> clk_early;
      #((fall_ps - early_ps) / 1000.0) clk = 0;
      #((drive_ps - fall_ps) / 1000.0) -> clk_drive;
      #((sample_ps - drive_ps) / 1000.0) -> clk_sample;
      #((clk_ps - sample_ps) / 1000.0);
    end
  end

  // The pclk phase moves with the seed and is never a whole number of clk periods.
  initial begin : pclk_source
    int seed_value;
    int early_ps;
    int fall_ps;
    int drive_ps;
    int sample_ps;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    pclk_ps = 20000;
    pclk_ns = pclk_ps / 1000.0;
    pclk_start_ps = 3100 + 1370 * ((seed_value % 11 + 11) % 11);
    early_ps = pclk_ps / 4;
    fall_ps = pclk_ps / 2;
    drive_ps = pclk_ps * 55 / 100;
    sample_ps = pclk_ps * 9 / 10;
    #(pclk_start_ps / 1000.0);
    forever begin
      pclk = 1;
      pclk_edges++;
      #(early_ps / 1000.0) -> pclk_early;
      #((fall_ps - early_ps) / 1000.0) pclk = 0;
      #((drive_ps - fall_ps) / 1000.0) -> pclk_drive;
      #((sample_ps - drive_ps) / 1000.0) -> pclk_sample;
      #((pclk_ps - sample_ps) / 1000.0);
    end
  end

  // ERRORS
  int error_count = 0;
  longint progress_cycle = 0;

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= PRINTED_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // The simulation ends with the time step, so the caller is parked until then.
  task automatic stop_run(input string text);
    $display("ERROR %0.3f ns: %s", $realtime, text);
    $display("SUMMARY test %s seed %0d: %0d errors before the stop", test_name, seed, error_count + 1);
    $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  task automatic check_error_budget();
    if (error_count > PRINTED_ERRORS)
      stop_run($sformatf("more than %0d errors, run stopped", PRINTED_ERRORS));
  endtask

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Mostly short gaps, now and then a long one that fills the queues behind the port.
  function automatic int draw_gap(inout int unsigned state, input int percent, input int longest);
    int unsigned value;
    value = next_random(state);
    if (value % 100 >= percent)
      return 0;
    if ((value >> 8) % 32 == 0)
      return 1 + (value >> 16) % longest;
    return 1 + (value >> 16) % 4;
  endfunction

  // COUNTER 0 READS
  // A window runs from a core reset or read-and-clear to the next read of
  // counter 0. A BLOCK with symbols counts the turnaround from the block with
  // symbols before it in the segment, at its first symbol.
  int turn_limit [0:MAX_COMMANDS];                  // largest value a read may give, -1 for other commands
  int turn_same [0:MAX_COMMANDS];                   // earlier read that this one must equal, else -1
  int turn_spanned [0:MAX_COMMANDS];                // earlier read that this one must exceed by SPAN_CYCLES, else -1
  bit turn_counted [0:MAX_COMMANDS];                // the window holds a turnaround between adjacent blocks or across a read-and-clear
  bit turn_empty [0:MAX_COMMANDS];                  // the window holds no turnaround at all
  logic [31:0] turn_value [0:MAX_COMMANDS];
  int closing_limit [0:MAX_PARTS-1];                // the same for the closing STATUS of each part
  int closing_same [0:MAX_PARTS-1];
  bit closing_empty [0:MAX_PARTS-1];
  int largest_turnaround = 0;
  int turnaround_reads = 0;

  function automatic bit has_symbols(input int c);
    return commands[c][63:60] == OP_BLOCK && (commands[c][48] || commands[c][47]);
  endfunction

  function automatic bit reads_turnaround(input int c);
    return commands[c][63:60] == OP_STATUS && commands[c][1:0] == 2'd0;
  endfunction

  function automatic bit clears_turnaround(input int c);
    return commands[c][63:60] == OP_STATUS && commands[c][2:0] == 3'b100;
  endfunction

  // A read-and-clear whose window holds one turnaround, across the
  // read-and-clear before it, must read SPAN_CYCLES more than that one, when
  // that one held one turnaround between adjacent blocks of the same shape.
  function automatic void plan_turnaround_reads(input int s, input int p);
    int last_block;
    int turns;
    bit spanned;
    bit counted;
    int last_read;
    bit block_since_read;
    int adjacent_read;
    int first_block;
    int pair [0:1];
    last_block = -1;
    turns = 0;
    spanned = 0;
    counted = 0;
    last_read = -1;
    block_since_read = 0;
    adjacent_read = -1;
    first_block = -1;
    for (int c = seg_command[s]; c < seg_command[s + 1]; c++) begin
      turn_limit[c] = -1;
      turn_same[c] = -1;
      turn_spanned[c] = -1;
      turn_counted[c] = 0;
      turn_empty[c] = 0;
      if (has_symbols(c)) begin
        if (last_block >= 0) begin
          turns++;
          pair = '{last_block, c};
          if (last_block == c - 1)
            counted = 1;
          else if (last_block == c - 2 && clears_turnaround(c - 1)) begin
            counted = 1;
            spanned = 1;
          end
        end
        last_block = c;
        block_since_read = 1;
      end
      if (reads_turnaround(c)) begin
        turn_limit[c] = spanned ? SPANNED_LIMIT : TURNAROUND_LIMIT;
        turn_counted[c] = counted;
        turn_empty[c] = turns == 0;
        if (last_read >= 0 && !block_since_read && !clears_turnaround(last_read))
          turn_same[c] = last_read;
        if (clears_turnaround(c)) begin
          if (turns == 1 && spanned && adjacent_read == pair[0] + 1 && pair[1] == adjacent_read + 1
              && (commands[pair[1]] & SHAPE_FIELDS) == (commands[pair[0]] & SHAPE_FIELDS)
              && (commands[first_block] & SHAPE_FIELDS) == (commands[pair[0]] & SHAPE_FIELDS))
            turn_spanned[c] = adjacent_read;
          adjacent_read = -1;
          if (turns == 1 && pair[1] == pair[0] + 1 && c == pair[1] + 1) begin
            adjacent_read = c;
            first_block = pair[0];
          end
          turns = 0;
          spanned = 0;
          counted = 0;
        end
        last_read = c;
        block_since_read = 0;
      end
    end
    if (s == part_segment[p + 1] - 1) begin
      closing_limit[p] = spanned ? SPANNED_LIMIT : TURNAROUND_LIMIT;
      closing_same[p] = -1;
      closing_empty[p] = turns == 0;
      if (last_read >= 0 && !block_since_read && !clears_turnaround(last_read))
        closing_same[p] = last_read;
    end
  endfunction

  // CASE LOADING
  `define LOAD_CASE(NAME, MEMORY, FIRST, WORDS, FILL) \
    if ((WORDS) > 0) begin \
      MEMORY[(FIRST) + (WORDS) - 1] = FILL; \
      MEMORY[(FIRST) + (WORDS)] = FILL; \
      if (!file_present({case_dir, NAME})) \
        stop_run({"case file missing: ", case_dir, NAME}); \
      $readmemh({case_dir, NAME}, MEMORY, (FIRST), (FIRST) + (WORDS) - 1); \
      if (MEMORY[(FIRST) + (WORDS) - 1] === FILL || MEMORY[(FIRST) + (WORDS)] !== FILL) \
        stop_run($sformatf("%s%s does not hold exactly %0d lines", case_dir, NAME, (WORDS))); \
    end

  // Appends one case to those loaded before it, with its segments numbered on.
  task automatic load_part(input string name);
    int beats;
    int words;
    int rows;
    int sets;
    int parts;
    int blocks;
    int first_segment;
    int set_in_segment;
    int pictures_in_segment;
    int p;
    p = part_count;
    case_dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 6; i++)
      counts[i] = 32'h5a5a_5a5a;
    if (!file_present({case_dir, "counts.hex"}))
      stop_run({"case file missing: ", case_dir, "counts.hex"});
    $readmemh({case_dir, "counts.hex"}, counts, 0, 4);
    if (counts[4] === 32'h5a5a_5a5a || counts[5] !== 32'h5a5a_5a5a)
      stop_run({case_dir, "counts.hex does not hold five counts"});
    beats = counts[0];
    words = counts[1];
    rows = counts[2];
    sets = counts[3];
    parts = counts[4];
    if (beat_count + beats > MAX_BEATS || command_count + words > MAX_COMMANDS || row_count + rows > MAX_ROWS
        || set_count + sets > MAX_SETS || segment_count + parts > MAX_SEGMENTS || parts < 1)
      stop_run($sformatf("case counts out of range: %0d beats, %0d commands, %0d rows, %0d sets, %0d segments",
                         beats, words, rows, sets, parts));

    `LOAD_CASE("stream.hex", stream, beat_count, beats, {16{8'h5a}})
    `LOAD_CASE("commands.hex", commands, command_count, words, {8{8'h5a}})
    `LOAD_CASE("results.hex", results, 2 * command_count, 2 * words, 32'h5a5a_5a5a)
    `LOAD_CASE("coefs.hex", coefs, 2 * row_count, 2 * rows, {16{8'h5a}})
    `LOAD_CASE("params.hex", params, 2 * set_count, 2 * sets, 32'h5a5a_5a5a)
    `LOAD_CASE("segments.hex", segments, 5 * segment_count, 5 * parts, 32'h5a5a_5a5a)

    // segment table, with the totals as the end of the last
    first_segment = segment_count;
    for (int s = first_segment; s < first_segment + parts; s++) begin
      seg_beat[s] = beat_count + segments[5 * s];
      seg_command[s] = command_count + segments[5 * s + 1];
      seg_row[s] = row_count + segments[5 * s + 3];
      seg_set[s] = set_count + segments[5 * s + 4];
      if (segments[5 * s + 2] != segments[5 * s + 1])
        stop_run($sformatf("segment %0d: first result %0d differs from first command %0d",
                           s, segments[5 * s + 2], segments[5 * s + 1]));
    end
    part_command[p] = command_count;
    part_row[p] = row_count;
    part_segment[p] = first_segment;
    beat_count += beats;
    command_count += words;
    row_count += rows;
    set_count += sets;
    segment_count += parts;
    part_count++;
    part_command[part_count] = command_count;
    part_row[part_count] = row_count;
    part_segment[part_count] = segment_count;
    seg_beat[segment_count] = beat_count;
    seg_command[segment_count] = command_count;
    seg_row[segment_count] = row_count;
    seg_set[segment_count] = set_count;
    for (int s = first_segment; s < segment_count; s++)
      if (seg_beat[s] > seg_beat[s + 1] || seg_command[s] > seg_command[s + 1]
          || seg_row[s] > seg_row[s + 1] || seg_set[s] > seg_set[s + 1]
          || (s == first_segment && seg_command[s] != part_command[p]))
        stop_run($sformatf("segment %0d does not follow the one before", s));

    // PICTURE numbering within each segment
    blocks = 0;
    for (int s = first_segment; s < segment_count; s++) begin
      pictures_in_segment = 0;
      for (int c = seg_command[s]; c < seg_command[s + 1]; c++) begin
        picture_rank[c] = -1;
        if (commands[c][63:60] == OP_PICTURE) begin
          picture_rank[c] = pictures_in_segment;
          pictures_in_segment++;
          last_picture = c;
        end
        if (commands[c][63:60] == OP_BLOCK)
          blocks++;
      end
      set_in_segment = seg_set[s + 1] - seg_set[s];
      if (pictures_in_segment > set_in_segment)
        $display("NOTE segment %0d has %0d PICTUREs and %0d parameter sets, so the later PICTUREs go without a commit",
                 s, pictures_in_segment, set_in_segment);
    end
    block_count += blocks;

    for (int s = first_segment; s < segment_count; s++)
      plan_turnaround_reads(s, p);

    // A single commit opens each segment of the timing case. Once its PICTURE
    // is taken, only the clk domain sets the cycles.
    if (name == "timing") begin
      timing_part = p;
      for (int s = first_segment; s < segment_count; s++) begin
        pictures_in_segment = 0;
        for (int c = seg_command[s]; c < seg_command[s + 1]; c++)
          if (commands[c][63:60] == OP_PICTURE)
            pictures_in_segment++;
        if (seg_command[s] == seg_command[s + 1] || commands[seg_command[s]][63:60] != OP_PICTURE
            || pictures_in_segment != 1 || seg_set[s + 1] - seg_set[s] != 1)
          stop_run($sformatf("timing: segment %0d must open with its only PICTURE and have one parameter set", s));
      end
      table_lines = 2 * (part_command[p + 1] - part_command[p] + 1) + part_row[p + 1] - part_row[p];
      if (!record_table)
        `LOAD_CASE("cycles.hex", cycle_table, 0, table_lines, 32'h5a5a_5a5a)
    end

    $display("CASE %s: %0d beats, %0d commands (%0d blocks), %0d rows, %0d parameter sets, %0d segments",
             name, beats, words, blocks, rows, sets, parts);
  endtask

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name))
      stop_run("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    stall_run = test_name == "stalls";
    apb_run = test_name == "apb";
    reset_run = test_name == "resets";
    workload_run = test_name == "workload";
    unstalled_run = test_name == "workload" || test_name == "shortblk" || test_name == "timing";
    bitplane_run = test_name == "bitplane";
    record_table = $test$plusargs("record");
    if (record_table && test_name != "timing")
      stop_run({"+record is for the timing run, not for ", test_name});
    case (test_name)
      "workload", "shortblk", "stalls", "escapes", "tables", "headers", "bitplane", "inter", "edges", "apb", "resets",
      "timing": ;
      default: stop_run({"unknown run ", test_name});
    endcase
    load_part(test_name);
    if (test_name == "shortblk")
      load_part("timing");
  endtask

  // SEGMENT STATE
  int segment = 0;
  int part = 0;
  int beat_end = 0;
  int command_end = 0;
  int command_stop = 0;                             // the driver offers commands below this index
  int row_end = 0;
  int set_first = 0;
  int set_end = 0;

  bit core_enable = 0;                              // low from a core reset to the first cycle after it
  bit hold_outputs = 0;                             // res_ready and coef_ready held low
  int beat_next = 0;
  int command_next = 0;
  int result_next = 0;
  int row_next = 0;
  int pictures_returned = 0;
  bit commits_open = 0;
  bit first_flag_waits = 0;                         // the segment opens with a FLAG, not yet taken
  int first_flags = 0;
  int queued_flags = 0;                             // FLAGs taken while the BITPLANE ahead decoded
  int flag_hold = -1;                               // the command driver waits at this command
  bit set_started [0:MAX_SETS];
  bit set_done [0:MAX_SETS];

  int core_resets = 0;                              // reset assertions so far
  int apb_resets = 0;
  int reset_edges = 0;
  bit monitors_armed = 0;

  bit status_wanted = 0;
  bit status_sent = 0;
  bit status_seen = 0;
  logic [31:0] status_value = '0;

  longint first_command_cycle = -1;
  longint segment_start_cycle = -1;                 // the segment's first command was taken in this cycle
  int table_checks = 0;
  int table_errors = 0;
  longint workload_end_cycle = -1;
  int workload_last_row = -1;

  int stalled_beats = 0;                            // cycles with bs_valid low while the drivers run
  int stalled_commands = 0;
  int stalled_results = 0;                          // cycles with res_valid high and res_ready low
  int stalled_rows = 0;
  int most_outstanding = 0;                         // commands taken and still without a result
  int results_checked = 0;
  int rows_checked = 0;
  int beats_taken = 0;
  int apb_accesses = 0;

  function automatic void switch_segment(input int s);
    segment = s;
    while (s >= part_segment[part + 1])
      part++;
    beat_next = seg_beat[s];
    beat_end = seg_beat[s + 1];
    command_next = seg_command[s];
    command_end = seg_command[s + 1];
    command_stop = command_end;
    result_next = seg_command[s];
    row_next = seg_row[s];
    row_end = seg_row[s + 1];
    set_first = seg_set[s];
    set_end = seg_set[s + 1];
    pictures_returned = 0;
    commits_open = 1;
    hold_outputs = 0;
    first_flag_waits = seg_command[s] < seg_command[s + 1] && commands[seg_command[s]][63:60] == OP_FLAG;
    segment_start_cycle = -1;
  endfunction

  function automatic bit segment_complete();
    return result_next >= command_end && row_next >= row_end;
  endfunction

  // From its last PICTURE on, the stalls run stalls coef_ready alone. The decoder
  // then backs up and waits at block changes while every other port flows, and
  // STATUS counter 0 must not count those waits.
  function automatic bit coef_only_stretch();
    return stall_run && command_next > last_picture;
  endfunction

  // STREAM DMA
  // In the stalls run a source sometimes waits for its ready before raising valid,
  // so that valid rises at 0.6 of a cycle whose ready is already high. A ready that
  // follows the valid of its own cycle then changes after the early read.
  initial begin : stream_dma
    bit taken;
    int gap;
    int patience;
    int unsigned random_state;
    taken = 0;
    gap = 0;
    patience = 0;
    random_state = 32'h1234_5678;
    #0.1;
    random_state ^= seed * 32'h9e37_79b9 + 1;
    forever begin
      @(clk_drive);
      if (taken) begin
        bs_valid = 0;
        taken = 0;
      end
      if (!core_enable)
        bs_valid = 0;
      else if (!bs_valid) begin
        if (gap > 0)
          gap--;
        else if (patience > 0 && !bs_ready)
          patience--;
        else begin
          bs_valid = 1;
          bs_data = beat_next < beat_end ? stream[beat_next] : '0;
        end
      end

      @(clk_sample);
      if (bs_valid && bs_ready) begin
        taken = 1;
        beat_next++;
        beats_taken++;
        progress_cycle = cycle;
        gap = stall_run && !coef_only_stretch() ? draw_gap(random_state, 30, 24) : 0;
        patience = stall_run && !coef_only_stretch() && next_random(random_state) % 2 == 0 ? 64 : 0;
      end
    end
  end

  // SEQUENCER COMMANDS
  function automatic bit picture_held(input int c);
    int set_index;
    if (picture_rank[c] < 0)
      return 0;
    set_index = set_first + picture_rank[c];
    if (set_index >= set_end)
      return 0;
    return !set_done[set_index];
  endfunction

  initial begin : sequencer_commands
    bit taken;
    bit offered_status;
    int gap;
    int patience;
    int unsigned random_state;
    taken = 0;
    offered_status = 0;
    gap = 0;
    patience = 0;
    random_state = 32'h2345_6789;
    #0.1;
    random_state ^= seed * 32'h85eb_ca6b + 3;
    forever begin
      @(clk_drive);
      if (taken) begin
        cmd_valid = 0;
        taken = 0;
      end
      if (!core_enable)
        cmd_valid = 0;
      else if (!cmd_valid) begin
        if (gap > 0)
          gap--;
        else if (patience > 0 && !cmd_ready)
          patience--;
        else if (command_next < command_stop && command_next < command_end) begin
          if (!picture_held(command_next) && command_next != flag_hold) begin
            cmd_valid = 1;
            cmd_data = commands[command_next];
            offered_status = 0;
          end
        end else if (command_next >= command_end && status_wanted && !status_sent) begin
          cmd_valid = 1;
          cmd_data = STATUS_TURNAROUND;
          offered_status = 1;
        end
      end

      @(clk_sample);
      // a segment that opens with a FLAG must have it taken in the first cycle of cmd_ready
      if (first_flag_waits && core_enable && cmd_ready === 1'b1) begin
        first_flag_waits = 0;
        if (cmd_valid && command_next == seg_command[segment])
          first_flags++;
        else
          report_error($sformatf("segment %0d: the FLAG that opens it was not taken in the first cycle of cmd_ready", segment));
      end
      if (cmd_valid && cmd_ready) begin
        taken = 1;
        if (!offered_status && command_next == seg_command[segment])
          segment_start_cycle = cycle;
        if (offered_status)
          status_sent = 1;
        else
          command_next++;
        if (command_next - result_next > most_outstanding)
          most_outstanding = command_next - result_next;
        if (first_command_cycle < 0)
          first_command_cycle = cycle;
        progress_cycle = cycle;
        gap = stall_run && !coef_only_stretch() ? draw_gap(random_state, 30, 24) : 0;
        patience = stall_run && !coef_only_stretch() && next_random(random_state) % 2 == 0 ? 64 : 0;
      end
    end
  end

  // SEQUENCER RESULTS
  // The closing STATUS counts as the result after the last command of its part.
  function automatic void check_turnaround(input int c, input logic [31:0] value, input bit closing);
    logic [63:0] word;
    int limit;
    int same;
    bit empty;
    word = closing ? STATUS_TURNAROUND : commands[c];
    limit = closing ? closing_limit[part] : turn_limit[c];
    same = closing ? closing_same[part] : turn_same[c];
    empty = closing ? closing_empty[part] : turn_empty[c];
    turn_value[c] = value;
    turnaround_reads++;
    if (value > largest_turnaround)
      largest_turnaround = value;
    if (value > limit)
      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads %0d, above the limit of %0d cycles",
                             c, word, value, limit));
    if (same >= 0 && value !== turn_value[same])
      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads %0d, result %0d read %0d with no block between",
                             c, word, value, same, turn_value[same]));
    if (!closing && turn_spanned[c] >= 0 && value !== turn_value[turn_spanned[c]] + SPAN_CYCLES)
      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads %0d across a read-and-clear, result %0d read %0d between adjacent blocks, expected %0d more",
                             c, word, value, turn_spanned[c], turn_value[turn_spanned[c]], SPAN_CYCLES));
    if (!closing && unstalled_run && turn_counted[c] && value == 0)
      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads 0 after unstalled blocks", c, word));
    if (empty && value !== '0)
      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads %0d with no turnaround since the core reset or read-and-clear",
                             c, word, value));
  endfunction

  // CYCLE TABLE
  // Two lines a result of the timing case, the closing STATUS last (the
  // cycle, then the value of a read of counter 0, else 0), then a line a row.
  // Cycles count from the segment's first command taken.
  function automatic void check_cycle(input int line, input string what, input bit has_value, input bit counter_read,
                                      input logic [31:0] value);
    longint offset;
    offset = cycle - segment_start_cycle;
    if (segment_start_cycle < 0)
      report_error($sformatf("%s: taken before the first command of segment %0d", what, segment));
    if (record_table) begin
      cycle_table[line] = offset;
      if (has_value)
        cycle_table[line + 1] = counter_read ? value : '0;
      return;
    end
    table_checks++;
    if (offset !== longint'(cycle_table[line])) begin
      table_errors++;
      report_error($sformatf("%s: taken in cycle %0d of segment %0d, the cycle table gives %0d",
                             what, offset, segment, cycle_table[line]));
    end
    if (counter_read && value !== cycle_table[line + 1]) begin
      table_errors++;
      report_error($sformatf("%s: STATUS counter 0 reads %0d, the cycle table gives %0d", what, value, cycle_table[line + 1]));
    end
  endfunction

  function automatic void check_result_cycle(input int c, input bit closing, input logic [31:0] value);
    bit counter_read;
    if (part != timing_part)
      return;
    counter_read = closing || reads_turnaround(c);
    check_cycle(2 * (c - part_command[part]), $sformatf("result %0d (command %016h)", c,
                closing ? STATUS_TURNAROUND : commands[c]), 1, counter_read, value);
  endfunction

  function automatic void check_row_cycle(input int r);
    if (part != timing_part)
      return;
    check_cycle(2 * (part_command[part + 1] - part_command[part] + 1) + r - part_row[part],
                $sformatf("row %0d (block %0d, row %0d)", r, r / 8, r % 8), 0, 0, '0);
  endfunction

  // A FLAG of the same plane right behind a BITPLANE, so that it waits in the
  // queue and starts as the plane is finished.
  function automatic bit flag_behind(input int c);
    return c + 1 < command_count && commands[c][63:60] == OP_BITPLANE && commands[c][1:0] != 2'd3
           && commands[c + 1][63:60] == OP_FLAG && commands[c + 1][1:0] == commands[c][1:0];
  endfunction

  initial begin : sequencer_results
    int gap;
    int unsigned random_state;
    bit was_waiting;
    logic [31:0] held_data;
    int held_resets;
    logic [31:0] expected;
    logic [31:0] mask;
    gap = 0;
    was_waiting = 0;
    held_data = '0;
    held_resets = 0;
    random_state = 32'h3456_789a;
    #0.1;
    random_state ^= seed * 32'hc2b2_ae35 + 5;
    forever begin
      @(clk_drive);
      if (hold_outputs)
        res_ready = 0;
      else if (gap > 0) begin
        res_ready = 0;
        gap--;
      end else begin
        res_ready = 1;
        gap = stall_run && !coef_only_stretch() ? draw_gap(random_state, 30, 40) : 0;
      end

      @(clk_sample);
      if (was_waiting && held_resets == core_resets && (res_valid !== 1'b1 || res_data !== held_data))
        report_error($sformatf("res_valid or res_data changed while res_ready was low (held %08h, now valid %b data %08h)",
                               held_data, res_valid, res_data));
      was_waiting = res_valid === 1'b1 && !res_ready;
      held_data = res_data;
      held_resets = core_resets;

      if (res_valid && res_ready) begin
        progress_cycle = cycle;
        if (result_next < command_next) begin
          expected = results[2 * result_next];
          mask = results[2 * result_next + 1];
          if (((res_data ^ expected) & mask) != 0)
            report_error($sformatf("result %0d (command %016h): expected %08h under mask %08h, seen %08h",
                                   result_next, commands[result_next], expected, mask, res_data));
          if (picture_rank[result_next] >= 0)
            pictures_returned++;
          if (turn_limit[result_next] >= 0)
            check_turnaround(result_next, res_data, 0);
          check_result_cycle(result_next, 0, res_data);
          if (bitplane_run && flag_behind(result_next)) begin
            if (command_next > result_next + 1)
              queued_flags++;
            else
              report_error($sformatf("FLAG command %0d was not taken while the BITPLANE ahead of it decoded", result_next + 1));
          end
          result_next++;
          results_checked++;
        end else if (status_sent && !status_seen) begin
          status_value = res_data;
          status_seen = 1;
          check_turnaround(part_command[part + 1], res_data, 1);
          check_result_cycle(part_command[part + 1], 1, res_data);
        end else
          report_error($sformatf("result %08h arrived with no command outstanding", res_data));
        check_error_budget();
      end
    end
  end

  // INVERSE TRANSFORM
  initial begin : inverse_transform
    int gap;
    int unsigned random_state;
    bit was_waiting;
    logic [136:0] held_row;
    int held_resets;
    logic [127:0] expected_data;
    logic [15:0] expected_side;
    gap = 0;
    was_waiting = 0;
    held_row = '0;
    held_resets = 0;
    random_state = 32'h4567_89ab;
    #0.1;
    random_state ^= seed * 32'h27d4_eb2f + 7;
    forever begin
      @(clk_drive);
      if (hold_outputs)
        coef_ready = 0;
      else if (gap > 0) begin
        coef_ready = 0;
        gap--;
      end else begin
        coef_ready = 1;
        if (coef_only_stretch())
          gap = 2 + next_random(random_state) % 8;     // high one cycle in 3 to 10
        else
          gap = stall_run ? draw_gap(random_state, 40, 80) : 0;
      end

      @(clk_sample);
      if (was_waiting && held_resets == core_resets
          && (coef_valid !== 1'b1 || {coef_data, coef_last, coef_tag} !== held_row))
        report_error("coef_valid or the row changed while coef_ready was low");
      was_waiting = coef_valid === 1'b1 && !coef_ready;
      held_row = {coef_data, coef_last, coef_tag};
      held_resets = core_resets;

      if (coef_valid && coef_ready) begin
        progress_cycle = cycle;
        if (row_next < row_end) begin
          expected_data = coefs[2 * row_next];
          expected_side = coefs[2 * row_next + 1][15:0];
          if (coef_data !== expected_data || coef_last !== expected_side[0] || coef_tag !== expected_side[15:8])
            report_error($sformatf("row %0d (block %0d, row %0d): expected %032h last %b tag %02h, seen %032h last %b tag %02h",
                                   row_next, row_next / 8, row_next % 8, expected_data, expected_side[0],
                                   expected_side[15:8], coef_data, coef_last, coef_tag));
          if (row_next == workload_last_row)
            workload_end_cycle = cycle;
          check_row_cycle(row_next);
          row_next++;
          rows_checked++;
        end else
          report_error($sformatf("row %032h tag %02h arrived beyond the expected rows", coef_data, coef_tag));
        check_error_budget();
      end
    end
  end

  // CLK PORT MONITOR
  initial begin : clk_port_monitor
    logic [172:0] early;
    int edges;
    int quiet;
    quiet = 0;
    edges = 0;
    early = '0;
    forever begin
      @(clk_early);
      early = {bs_ready, cmd_ready, res_valid, res_data, coef_valid, coef_data, coef_last, coef_tag};
      edges = reset_edges;

      @(clk_sample);
      if (monitors_armed) begin
        if (edges == reset_edges
            && {bs_ready, cmd_ready, res_valid, res_data, coef_valid, coef_data, coef_last, coef_tag} !== early)
          report_error($sformatf("a clk-domain output changed after 0.25 of the cycle (bs_ready %b cmd_ready %b res_valid %b coef_valid %b, before %b %b %b %b)",
                                 bs_ready, cmd_ready, res_valid, coef_valid,
                                 early[172], early[171], early[170], early[137]));
        if (core_enable && !bs_valid)
          stalled_beats++;
        if (core_enable && !cmd_valid && command_next < command_end)
          stalled_commands++;
        if (res_valid && !res_ready)
          stalled_results++;
        if (coef_valid && !coef_ready)
          stalled_rows++;
        if (!rst_n)
          quiet = 2;
        if (quiet > 0) begin
          if (bs_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0 || coef_valid !== 1'b0)
            report_error($sformatf("during a core reset or its two cycles after: bs_ready %b cmd_ready %b res_valid %b coef_valid %b",
                                   bs_ready, cmd_ready, res_valid, coef_valid));
          if (rst_n)
            quiet--;
        end
        if (cycle - progress_cycle > longint'(IDLE_LIMIT))
          stop_run($sformatf("watchdog: no transfer for %0d cycles in segment %0d (results %0d of %0d, rows %0d of %0d, commands %0d, beats %0d, valid/ready bs %b%b cmd %b%b res %b%b coef %b%b)",
                             IDLE_LIMIT, segment, result_next, command_end, row_next, row_end, command_next, beat_next,
                             bs_valid, bs_ready, cmd_valid, cmd_ready, res_valid, res_ready, coef_valid, coef_ready));
        check_error_budget();
      end
    end
  end

  // APB PORT MONITOR
  initial begin : apb_port_monitor
    logic [33:0] early;
    int edges;
    int quiet;
    quiet = 0;
    edges = 0;
    early = '0;
    forever begin
      @(pclk_early);
      early = {pready, pslverr, prdata};
      edges = reset_edges;

      @(pclk_sample);
      if (monitors_armed) begin
        if (edges == reset_edges && {pready, pslverr, prdata} !== early)
          report_error($sformatf("an APB output changed after 0.25 of the pclk cycle (pready %b pslverr %b prdata %08h)",
                                 pready, pslverr, prdata));
        if (!presetn)
          quiet = 2;
        if (quiet > 0) begin
          if (pready !== 1'b0)
            report_error("pready high during an APB reset or the first cycle after it");
          if (presetn)
            quiet--;
        end
      end
    end
  end

  // RESET CONTROL
  longint release_edges = -1;                       // pclk edges seen when presetn last rose
  int reset_requests = 0;
  int reset_request_kind = 0;
  real reset_request_ns = 80.0;
  int resets_done = 0;

  int commits_written = 0;                          // COMMIT writes that opened a handshake
  bit commit_notify = 0;
  bit commit_notify_boundary = 0;
  bit commit_is_boundary = 0;
  real commit_edge_ns = 0.0;
  real access_edge_ns = 0.0;                        // pclk edge that completed the last access
  int boundary_set = -1;                            // set for the APB master to commit ahead of a boundary reset
  int boundary_kind = 0;
  int boundary_delay = 0;
  int handshake_cycles = -1;                        // COMMIT reads idle this many clk cycles after the write
  int open_cycles = -1;                             // a reset this many cycles after the write meets an open handshake
  bit boundary_recommit = 0;
  int both_resets = 0;
  int apb_sweep = 0;
  bit swept [0:3][0:MAX_SWEEP-1];

  function automatic bit near_pclk_edge();
    real phase;
    phase = $realtime - pclk_start_ps / 1000.0;
    phase = phase - pclk_ns * $floor(phase / pclk_ns);
    return phase < 1.5 || phase > pclk_ns - 1.5;
  endfunction

  // A reset starts just after a clk drive point and is moved off pclk edges, so that
  // no reset edge meets a clock edge of either domain.
  task automatic pulse_reset(input int kind, input real length_ns);
    @(clk_drive);
    #0.5;
    if (near_pclk_edge())
      #2.5;
    if ((kind & RESET_CORE) != 0) begin
      core_enable = 0;
      rst_n = 0;
      core_resets++;
    end
    if ((kind & RESET_APB) != 0) begin
      presetn = 0;
      apb_resets++;
    end
    if (kind == RESET_BOTH)
      both_resets++;
    reset_edges++;
    monitors_armed = 1;
    #(length_ns);
    rst_n = 1;
    presetn = 1;
    if ((kind & RESET_APB) != 0)
      release_edges = pclk_edges;
    if ((kind & RESET_CORE) != 0) begin
      @(posedge clk);
      core_enable = 1;
    end
  endtask

  function automatic string kind_name(input int kind);
    return kind == RESET_CORE ? "core" : kind == RESET_APB ? "APB" : "both";
  endfunction

  initial begin : reset_control
    int requests_seen;
    int commits_seen;
    int kind;
    int delay;
    requests_seen = 0;
    commits_seen = 0;
    forever begin
      wait (reset_requests != requests_seen || commits_written != commits_seen);
      if (reset_requests != requests_seen) begin
        requests_seen = reset_requests;
        pulse_reset(reset_request_kind, reset_request_ns);
        resets_done++;
      end else begin
        commits_seen = commits_written;
        kind = 0;
        delay = 0;
        if (commit_is_boundary) begin
          kind = boundary_kind;
          delay = boundary_delay;
        end else if (reset_run && commits_seen > 1) begin
          kind = RESET_APB;
          delay = apb_sweep % (handshake_cycles + 1);
          apb_sweep++;
        end
        if (kind != 0) begin
          // the COMMIT write completes, and the handshake opens, at this pclk edge
          @(posedge pclk);
          repeat (delay) @(clk_drive);
          pulse_reset(kind, reset_ns);
          swept[kind][delay] = 1;
          resets_done++;
        end
      end
    end
  end

  task automatic request_reset(input int kind, input real length_ns);
    int earlier;
    earlier = resets_done;
    reset_request_kind = kind;
    reset_request_ns = length_ns;
    reset_requests++;
    wait (resets_done != earlier);
  endtask

  // APB MASTER
  logic [31:0] size_value = SIZE_RESET;             // what SIZE and CODING must read
  logic [31:0] coding_value = CODING_RESET;
  int apb_resets_seen = 0;
  int core_resets_seen = 1;
  bit registers_checked = 0;
  bit id_after_reset = 0;                           // read ID once the first accesses after an APB reset are done
  longint setup_edges = 0;                          // pclk edges seen when the last setup phase began
  int first_accesses [0:1] = '{0, 0};               // after an APB reset, set up in the cycle of the release or later
  int fewest_waits [0:1] = '{0, 0};
  int most_waits [0:1] = '{0, 0};

  function automatic bit unmapped(input logic [11:0] address);
    return !(address inside {ADDR_ID, ADDR_SIZE, ADDR_CODING, ADDR_COMMIT});
  endfunction

  // One access with its setup phase at the next pclk drive point. A reset drops it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error_flag, output int waits,
                            output bit dropped);
    read_data = '0;
    error_flag = 0;
    waits = 0;
    dropped = 0;
    @(pclk_drive);
    if (!presetn) begin
      dropped = 1;
      return;
    end
    psel = 1;
    penable = 0;
    setup_edges = pclk_edges;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    @(pclk_drive);
    penable = 1;
    forever begin
      @(pclk_sample);
      if (!presetn) begin
        dropped = 1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error_flag = pslverr;
        access_edge_ns = $realtime + pclk_ns * 0.1;
        if (write && address == ADDR_COMMIT && data[0] && commit_notify) begin
          commit_notify = 0;
          commit_is_boundary = commit_notify_boundary;
          commit_edge_ns = access_edge_ns;
          commits_written++;
        end
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT)
        stop_run($sformatf("APB access to %03h never completed", address));
    end
    @(pclk_drive);
    psel = 0;
    penable = 0;
    pwrite = 0;
    if (!dropped) begin
      apb_accesses++;
      progress_cycle = cycle;
      if (write && address == ADDR_SIZE)
        size_value = data & SIZE_BITS;
      if (write && address == ADDR_CODING)
        coding_value = data & CODING_BITS;
    end
  endtask

  function automatic void note_first_access(input bit later, input int waits);
    if (first_accesses[later] == 0 || waits < fewest_waits[later])
      fewest_waits[later] = waits;
    if (first_accesses[later] == 0 || waits > most_waits[later])
      most_waits[later] = waits;
    first_accesses[later]++;
  endfunction

  // The first access is set up at the first drive point after the release. That lies
  // in the cycle of the release itself when presetn rises before 0.55 of the cycle.
  task automatic after_apb_reset();
    logic [31:0] value;
    bit error_flag;
    int waits;
    bit dropped;
    wait (presetn);
    apb_resets_seen = apb_resets;
    size_value = SIZE_RESET;
    coding_value = CODING_RESET;
    apb_access(0, ADDR_SIZE, '0, value, error_flag, waits, dropped);
    if (!dropped && (value !== SIZE_RESET || error_flag !== 1'b0))
      report_error($sformatf("first access after an APB reset: SIZE reads %08h pslverr %b, expected %08h",
                             value, error_flag, SIZE_RESET));
    if (!dropped)
      note_first_access(setup_edges != release_edges, waits);
    if (!dropped && setup_edges == release_edges && waits != 2)
      report_error($sformatf("first access after an APB reset, set up in the cycle of the release: %0d wait states, expected 2", waits));
    apb_access(0, ADDR_CODING, '0, value, error_flag, waits, dropped);
    if (!dropped && (value !== CODING_RESET || waits != 1))
      report_error($sformatf("after an APB reset: CODING reads %08h with %0d wait states, expected %08h with one",
                             value, waits, CODING_RESET));
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int wait_rule, output logic [31:0] read_data, output bit dropped);
    bit error_flag;
    int waits;
    apb_access(write, address, data, read_data, error_flag, waits, dropped);
    if (dropped) begin
      after_apb_reset();
      return;
    end
    if (error_flag !== unmapped(address))
      report_error($sformatf("APB %s of %03h: pslverr %b", write ? "write" : "read", address, error_flag));
    if (!write && unmapped(address) && read_data !== '0)
      report_error($sformatf("APB read of unmapped %03h returns %08h", address, read_data));
    if (wait_rule == WAITS_ONE && waits != 1)
      report_error($sformatf("APB %s of %03h took %0d wait states", write ? "write" : "read", address, waits));
    if (wait_rule == WAITS_HELD && waits <= 1)
      report_error($sformatf("COMMIT write while busy completed after %0d wait states", waits));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit dropped;
    apb_transfer(0, address, '0, WAITS_ONE, value, dropped);
    if (!dropped && value !== expected)
      report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int wait_rule);
    logic [31:0] value;
    bit dropped;
    apb_transfer(1, address, data, wait_rule, value, dropped);
  endtask

  task automatic register_checks();
    logic [11:0] holes [10];
    holes = '{12'h00c, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h104, 12'h108, 12'h110, 12'h400, 12'hffc};

    // reset values
    apb_expect(ADDR_ID, ID_VALUE, "reset value");
    apb_expect(ADDR_SIZE, SIZE_RESET, "reset value");
    apb_expect(ADDR_CODING, CODING_RESET, "reset value");
    apb_expect(ADDR_COMMIT, 32'h0, "reset value");

    // field widths, read-only ID, COMMIT without bit 0
    apb_write(ADDR_SIZE, 32'hffff_ffff, WAITS_ONE);
    apb_expect(ADDR_SIZE, SIZE_BITS, "SIZE after writing all ones");
    apb_write(ADDR_CODING, 32'hffff_ffff, WAITS_ONE);
    apb_expect(ADDR_CODING, CODING_BITS, "CODING after writing all ones");
    apb_write(ADDR_ID, 32'h0, WAITS_ONE);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_COMMIT, 32'hffff_fffe, WAITS_ONE);
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after a write with bit 0 clear");

    // unmapped addresses, aliases of the mapped ones among them
    foreach (holes[i])
      apb_expect(holes[i], 32'h0, "unmapped address");
    foreach (holes[i])
      apb_write(holes[i], 32'h0001_0001, WAITS_ONE);
    apb_expect(ADDR_SIZE, SIZE_BITS, "SIZE after writes to unmapped addresses");
    apb_expect(ADDR_CODING, CODING_BITS, "CODING after writes to unmapped addresses");
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after writes to unmapped addresses");
    $display("APB register checks done after %0d accesses", apb_accesses);
  endtask

  // Writes the set and COMMIT, then reads COMMIT until idle. A reset of both
  // domains drops an open commit, and a core reset after the handshake closed
  // clears the pending set, so in both cases the set is committed once more.
  task automatic commit_values(input logic [31:0] size, input logic [31:0] coding, input int set_index,
                               input bit boundary);
    logic [31:0] value;
    bit dropped;
    bit again;
    bit first_read;
    bit reset_follows;
    int attempt;
    int resets_at_write;
    int apb_before;
    int core_before;
    int both_before;
    int polls;
    real written_ns;
    real busy_ns;
    if (set_index >= 0)
      set_started[set_index] = 1;
    attempt = 0;
    busy_ns = 0.0;
    written_ns = 0.0;
    do begin
      if (attempt > 0 && both_resets != both_before)
        apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after a reset of both domains");
      apb_write(ADDR_SIZE, size, WAITS_ONE);
      apb_write(ADDR_CODING, coding, WAITS_ONE);
      apb_expect(ADDR_SIZE, size & SIZE_BITS, "SIZE before COMMIT");
      apb_expect(ADDR_CODING, coding & CODING_BITS, "CODING before COMMIT");

      apb_before = apb_resets;
      core_before = core_resets;
      both_before = both_resets;
      commit_notify = 1;
      commit_notify_boundary = boundary && attempt == 0;
      resets_at_write = resets_done;
      apb_transfer(1, ADDR_COMMIT, 32'h1, WAITS_ONE, value, dropped);
      written_ns = commit_edge_ns;
      reset_follows = (boundary && attempt == 0) || (reset_run && commits_written > 1);

      // a second commit at once is held, then SIZE is written while the new handshake runs
      if (apb_run) begin
        apb_write(ADDR_COMMIT, 32'h1, WAITS_HELD);
        apb_expect(ADDR_COMMIT, 32'h1, "COMMIT just after a commit");
        apb_write(ADDR_SIZE, size, WAITS_ONE);
      end

      polls = 0;
      first_read = !apb_run;
      forever begin
        apb_transfer(0, ADDR_COMMIT, '0, apb_resets == apb_before ? WAITS_ONE : WAITS_ANY, value, dropped);
        if (dropped)
          continue;
        if (first_read && apb_resets == apb_before && value !== 32'h1)
          report_error($sformatf("COMMIT reads %08h just after a commit, expected busy", value));
        first_read = 0;
        if (value === 32'h1)
          busy_ns = access_edge_ns;
        else if (value === 32'h0) begin
          if (apb_resets == apb_before || both_resets != both_before)
            break;
          // An APB reset alone clears busy while the core may still be taking the set.
          repeat (handshake_cycles + 16) @(clk_sample);
          apb_before = apb_resets;
          continue;
        end else
          report_error($sformatf("COMMIT reads %08h", value));
        polls++;
        if (polls > POLL_LIMIT)
          stop_run($sformatf("COMMIT stays busy after committing SIZE %08h CODING %08h", size, coding));
      end

      // the reset planned for this commit may come after COMMIT reads idle
      if (reset_follows)
        while (resets_done == resets_at_write) begin
          @(pclk_drive);
          if (!presetn)
            after_apb_reset();
        end

      again = both_resets != both_before || (core_resets != core_before && boundary_recommit);
      attempt++;
    end while (again);

    if (handshake_cycles < 0) begin
      handshake_cycles = $rtoi((access_edge_ns - written_ns) / clk_ns + 0.999);
      if (handshake_cycles >= MAX_SWEEP)
        handshake_cycles = MAX_SWEEP - 1;
      // The read data is registered a pclk cycle before pready, and a reset lands up to
      // 1.6 clk cycles and the pclk margin after its clk drive point.
      open_cycles = $rtoi($floor((busy_ns - pclk_ns - 3.0 - written_ns) / clk_ns - 1.6)) - 1;
      if (reset_run)
        $display("commit handshake: COMMIT reads idle %0d clk cycles after the write, surely busy for %0d",
                 handshake_cycles, open_cycles + 1);
    end
    if (set_index >= 0)
      set_done[set_index] = 1;
  endtask

  function automatic int next_set_rank();
    int k;
    k = 0;
    while (set_first + k < set_end && set_started[set_first + k])
      k++;
    return k;
  endfunction

  initial begin : apb_master
    int k;
    wait (apb_resets > 0);
    forever begin
      @(pclk_drive);
      if (!presetn || apb_resets != apb_resets_seen) begin
        after_apb_reset();
        continue;
      end
      if (id_after_reset) begin
        apb_expect(ADDR_ID, ID_VALUE, "ID after an APB reset alone");
        id_after_reset = 0;
        flag_hold = -1;
        continue;
      end
      if (apb_run && !registers_checked) begin
        register_checks();
        registers_checked = 1;
        continue;
      end
      // the resets run times its sweep with a first commit of the reset values
      if (reset_run && handshake_cycles < 0) begin
        commit_values(SIZE_RESET, CODING_RESET, -1, 0);
        continue;
      end
      if (core_resets != core_resets_seen) begin
        core_resets_seen = core_resets;
        apb_expect(ADDR_SIZE, size_value, "after a core reset");
        apb_expect(ADDR_CODING, coding_value, "after a core reset");
        continue;
      end
      if (boundary_set >= 0) begin
        commit_values(params[2 * boundary_set], params[2 * boundary_set + 1], boundary_set, 1);
        boundary_set = -1;
        continue;
      end
      k = next_set_rank();
      if (commits_open && set_first + k < set_end && pictures_returned >= k)
        commit_values(params[2 * (set_first + k)], params[2 * (set_first + k) + 1], set_first + k, 0);
    end
  end

  // MAIN SEQUENCE
  int boundary_count [0:3];
  int cut_results_lost = 0;
  int cut_rows_lost = 0;

  task automatic wait_complete();
    while (!segment_complete())
      @(clk_sample);
  endtask

  // Stops the command driver halfway, lets every PICTURE already sent return, then
  // stalls both outputs so that the reset meets a full pipeline.
  task automatic cut_segment();
    int half;
    int last_picture;
    half = seg_command[segment] + (command_end - seg_command[segment]) / 2;
    while (command_next < half)
      @(clk_sample);
    command_stop = command_next + (cmd_valid ? 1 : 0);
    while (command_next < command_stop)
      @(clk_sample);
    last_picture = -1;
    for (int c = seg_command[segment]; c < command_stop; c++)
      if (picture_rank[c] >= 0)
        last_picture = c;
    while (result_next <= last_picture)
      @(clk_sample);
    hold_outputs = 1;
  endtask

  int plane_cut = -1;                               // the BITPLANE that the core reset meets

  // Stops the command driver after the segment's last BITPLANE. The core reset
  // follows PLANE_CUT_CYCLES after every result ahead of it has been taken,
  // while the plane still decodes.
  task automatic cut_in_bitplane();
    plane_cut = -1;
    for (int c = seg_command[segment]; c < command_end; c++)
      if (commands[c][63:60] == OP_BITPLANE)
        plane_cut = c;
    if (plane_cut < 0)
      stop_run($sformatf("segment %0d has no BITPLANE for the core reset to meet", segment));
    command_stop = plane_cut + 1;
    while (command_next <= plane_cut || result_next < plane_cut)
      @(clk_sample);
    repeat (PLANE_CUT_CYCLES) @(clk_sample);
  endtask

  // The closing STATUS of a part, once the part's last segment is complete.
  task automatic send_closing_status();
    status_wanted = 1;
    while (!status_seen)
      @(clk_sample);
  endtask

  task automatic cross_boundary(input int s);
    int kind;
    bit mid_traffic;
    bit with_commit;
    int earlier;
    kind = reset_run && s % 2 == 1 ? RESET_BOTH : RESET_CORE;
    mid_traffic = reset_run && s % 4 >= 2;
    with_commit = reset_run && seg_set[s + 1] < seg_set[s + 2];
    if (reset_run)
      wait (handshake_cycles >= 0);

    if (mid_traffic)
      cut_segment();
    else if (bitplane_run)
      cut_in_bitplane();
    else
      wait_complete();
    if (s + 1 == part_segment[part + 1]) begin
      send_closing_status();
      status_wanted = 0;
      status_sent = 0;
      status_seen = 0;
    end
    commits_open = 0;

    earlier = core_resets;
    if (with_commit) begin
      boundary_kind = kind;
      boundary_delay = boundary_count[kind] % (handshake_cycles + 1);
      boundary_recommit = boundary_delay > open_cycles;
      boundary_set = seg_set[s + 1];
    end else begin
      reset_request_kind = kind;
      reset_request_ns = reset_ns;
      reset_requests++;
    end
    boundary_count[kind]++;
    wait (core_resets != earlier);

    if (reset_run)
      $display("reset %0d: %s%s%s, segment %0d gave %0d of %0d results and %0d of %0d rows",
               s, kind_name(kind), mid_traffic ? " mid-traffic" : " after the segment",
               with_commit ? $sformatf(" %0d cycles after COMMIT", boundary_delay) : "",
               s, result_next - seg_command[s], command_end - seg_command[s],
               row_next - seg_row[s], row_end - seg_row[s]);
    if (bitplane_run) begin
      $display("reset %0d: core during BITPLANE command %0d, %0d cycles after the result ahead of it",
               s, plane_cut, PLANE_CUT_CYCLES);
      if (result_next > plane_cut)
        report_error($sformatf("BITPLANE command %0d returned its result before the core reset", plane_cut));
    end
    cut_results_lost += command_end - result_next;
    cut_rows_lost += row_end - row_next;
    switch_segment(s + 1);
    wait (core_enable);
  endtask

  task automatic finish_run();
    real cycles_per_mb;
    int missing;

    send_closing_status();
    if (block_count > 0) begin
      $display("FIGURE block_gap_cycles %0d", largest_turnaround);
      if (unstalled_run && largest_turnaround == 0)
        report_error("STATUS counter 0 reads 0 after unstalled blocks");
    end else if (status_value != 0)
      report_error($sformatf("STATUS counter 0 reads %0d with no blocks decoded", status_value));

    // the queue holds the next command while a block decodes
    if (unstalled_run && most_outstanding < 2)
      report_error($sformatf("no more than %0d commands were outstanding in an unstalled run", most_outstanding));

    if (workload_run) begin
      if (workload_end_cycle < 0 || first_command_cycle < 0)
        report_error("workload: the last row of the measured macroblocks was not seen");
      else begin
        cycles_per_mb = real'(workload_end_cycle - first_command_cycle) / ((workload_last_row + 1) / ROWS_PER_MB);
        $display("FIGURE cycles_per_mb %0.1f", cycles_per_mb);
        if (cycles_per_mb > CYCLES_PER_MB_LIMIT)
          report_error($sformatf("workload: %0.1f cycles a macroblock, above %0.0f", cycles_per_mb, CYCLES_PER_MB_LIMIT));
      end
    end

    // nothing may follow the last expected item
    repeat (64) @(clk_sample);

    if (reset_run) begin
      for (int kind = 1; kind <= 3; kind++) begin
        missing = 0;
        for (int d = 0; d <= handshake_cycles; d++)
          if (!swept[kind][d])
            missing++;
        $display("resets: the %s reset met %0d of the %0d clk cycles of the commit handshake",
                 kind_name(kind), handshake_cycles + 1 - missing, handshake_cycles + 1);
        if (missing > 0)
          report_error($sformatf("too few %s in the case to start the %s reset in every cycle of the commit handshake",
                                 kind == RESET_APB ? "parameter sets" : "segments", kind_name(kind)));
      end
      $display("resets: %0d results and %0d rows were dropped by mid-traffic resets", cut_results_lost, cut_rows_lost);
    end

    if (bitplane_run) begin
      $display("bitplane: %0d FLAGs waited behind a BITPLANE of their plane", queued_flags);
      if (queued_flags == 0)
        report_error("no FLAG waited behind a BITPLANE of its plane");
    end
    if (first_flags > 0)
      $display("FLAG: %0d segments opened with a FLAG taken in the first cycle of cmd_ready", first_flags);
    $display("STATUS counter 0: %0d reads, the largest %0d", turnaround_reads, largest_turnaround);
    if (timing_part >= 0 && !record_table)
      $display("cycle table: %0d results and rows of the timing case taken in their cycles, %0d differences",
               table_checks, table_errors);
    if (record_table) begin
      if (error_count == 0)
        for (int line = 0; line < table_lines; line++)
          $display("CYCLE_TABLE %08h", cycle_table[line]);
      else
        $display("cycle table: not printed, the run has errors");
    end
    if (stall_run)
      $display("stalls: bs_valid low %0d cycles, cmd_valid low %0d, results held %0d, rows held %0d",
               stalled_beats, stalled_commands, stalled_results, stalled_rows);
    if (first_accesses[0] > 0)
      $display("APB resets: %0d first accesses set up in the cycle of the release took %0d to %0d wait states",
               first_accesses[0], fewest_waits[0], most_waits[0]);
    if (first_accesses[1] > 0)
      $display("APB resets: %0d first accesses set up in a later cycle took %0d to %0d wait states",
               first_accesses[1], fewest_waits[1], most_waits[1]);
    $display("CYCLES %0d clk cycles from the start to the last transfer", progress_cycle);
    $display("SUMMARY test %s seed %0d: %0d results, %0d rows, %0d beats, %0d APB accesses, %0d core resets, %0d APB resets, %0d errors",
             test_name, seed, results_checked, rows_checked, beats_taken, apb_accesses, core_resets, apb_resets, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The FLAGs behind the last BITPLANE of the apb run wait until an APB reset
  // alone has passed, and must still read the plane.
  initial begin : apb_reset_alone
    wait (flag_hold >= 0);
    while (result_next < flag_hold)
      @(clk_sample);
    request_reset(RESET_APB, reset_ns);
    id_after_reset = 1;
  end

  initial begin : main
    load_case();
    if (apb_run)
      for (int c = 0; c < command_count; c++)
        if (flag_behind(c))
          flag_hold = c + 1;
    for (int i = 0; i <= MAX_SETS; i++) begin
      set_started[i] = 0;
      set_done[i] = 0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      boundary_count[kind] = 0;
      for (int d = 0; d < MAX_SWEEP; d++)
        swept[kind][d] = 0;
    end
    if (workload_run) begin
      workload_last_row = row_count < WORKLOAD_MBS * ROWS_PER_MB ? row_count : WORKLOAD_MBS * ROWS_PER_MB;
      workload_last_row -= workload_last_row % ROWS_PER_MB + 1;
      if (workload_last_row < 0)
        stop_run("the workload case holds less than one macroblock");
    end

    // the minimum reset length of both domains
    #1;
    reset_ns = 80.0;
    if (reset_ns < 6 * clk_ns)
      reset_ns = 6 * clk_ns;
    if (reset_ns < 4 * pclk_ns)
      reset_ns = 4 * pclk_ns;

    switch_segment(0);
    request_reset(RESET_BOTH, 8 * clk_ns);
    for (int s = 0; s < segment_count - 1; s++)
      cross_boundary(s);
    wait_complete();
    finish_run();
  end

  `undef LOAD_CASE

endmodule
