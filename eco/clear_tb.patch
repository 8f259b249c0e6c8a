diff -ruN a/tb/puffin_vld_tb.sv b/tb/puffin_vld_tb.sv
--- a/tb/puffin_vld_tb.sv
+++ b/tb/puffin_vld_tb.sv
@@ -14,6 +14,8 @@
   localparam int WORKLOAD_MBS = 150;
   localparam real CYCLES_PER_MB_LIMIT = 300.0;
   localparam int TURNAROUND_LIMIT = 6;              // largest unstalled block turnaround, in clk cycles
+  localparam int SPAN_CYCLES = 2;                   // added to a turnaround by a read-and-clear between the blocks
+  localparam int SPANNED_LIMIT = TURNAROUND_LIMIT + SPAN_CYCLES;
   localparam int PRINTED_ERRORS = 20;
   localparam int IDLE_LIMIT = 5000;                 // clk cycles without a transfer on any port
   localparam int POLL_LIMIT = 200;                  // COMMIT reads before a commit is given up
@@ -24,7 +26,7 @@
   localparam logic [11:0] ADDR_SIZE = 12'h004;
   localparam logic [11:0] ADDR_CODING = 12'h008;
   localparam logic [11:0] ADDR_COMMIT = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h5056_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5056_0102;
   localparam logic [31:0] SIZE_RESET = 32'h0044_0078;
   localparam logic [31:0] SIZE_BITS = 32'h007f_007f;
   localparam logic [31:0] CODING_RESET = 32'h0000_0000;
@@ -34,6 +36,8 @@
   localparam logic [3:0] OP_BLOCK = 4'h6;
   localparam logic [3:0] OP_BITPLANE = 4'h7;
   localparam logic [3:0] OP_FLAG = 4'h8;
+  localparam logic [3:0] OP_STATUS = 4'h9;
+  localparam logic [63:0] SHAPE_FIELDS = ~64'h0ff0_0fff_c000_0000;   // BLOCK fields but tag and position
   localparam logic [63:0] STATUS_TURNAROUND = 64'h9000_0000_0000_0000;
 
   localparam int RESET_CORE = 1;
@@ -267,6 +271,102 @@
     return 1 + (value >> 16) % 4;
   endfunction
 
+  // COUNTER 0 READS
+  // A window runs from a core reset or read-and-clear to the next read of
+  // counter 0. A BLOCK with symbols counts the turnaround from the block with
+  // symbols before it in the segment, at its first symbol.
+  int turn_limit [0:MAX_COMMANDS];                  // largest value a read may give, -1 for other commands
+  int turn_same [0:MAX_COMMANDS];                   // earlier read that this one must equal, else -1
+  int turn_spanned [0:MAX_COMMANDS];                // earlier read that this one must exceed by SPAN_CYCLES, else -1
+  bit turn_counted [0:MAX_COMMANDS];                // the window holds a turnaround between adjacent blocks or across a read-and-clear
+  logic [31:0] turn_value [0:MAX_COMMANDS];
+  int closing_limit = TURNAROUND_LIMIT;
+  int closing_same = -1;
+  int largest_turnaround = 0;
+  int turnaround_reads = 0;
+
+  function automatic bit has_symbols(input int c);
+    return commands[c][63:60] == OP_BLOCK && (commands[c][48] || commands[c][47]);
+  endfunction
+
+  function automatic bit reads_turnaround(input int c);
+    return commands[c][63:60] == OP_STATUS && commands[c][1:0] == 2'd0;
+  endfunction
+
+  function automatic bit clears_turnaround(input int c);
+    return commands[c][63:60] == OP_STATUS && commands[c][2:0] == 3'b100;
+  endfunction
+
+  // A read-and-clear whose window holds one turnaround, across the
+  // read-and-clear before it, must read SPAN_CYCLES more than that one, when
+  // that one held one turnaround between adjacent blocks of the same shape.
+  function automatic void plan_turnaround_reads(input int s);
+    int last_block;
+    int turns;
+    bit spanned;
+    bit counted;
+    int last_read;
+    bit block_since_read;
+    int adjacent_read;
+    int first_block;
+    int pair [0:1];
+    last_block = -1;
+    turns = 0;
+    spanned = 0;
+    counted = 0;
+    last_read = -1;
+    block_since_read = 0;
+    adjacent_read = -1;
+    first_block = -1;
+    for (int c = seg_command[s]; c < seg_command[s + 1]; c++) begin
+      turn_limit[c] = -1;
+      turn_same[c] = -1;
+      turn_spanned[c] = -1;
+      turn_counted[c] = 0;
+      if (has_symbols(c)) begin
+        if (last_block >= 0) begin
+          turns++;
+          pair = '{last_block, c};
+          if (last_block == c - 1)
+            counted = 1;
+          else if (last_block == c - 2 && clears_turnaround(c - 1)) begin
+            counted = 1;
+            spanned = 1;
+          end
+        end
+        last_block = c;
+        block_since_read = 1;
+      end
+      if (reads_turnaround(c)) begin
+        turn_limit[c] = spanned ? SPANNED_LIMIT : TURNAROUND_LIMIT;
+        turn_counted[c] = counted;
+        if (last_read >= 0 && !block_since_read && !clears_turnaround(last_read))
+          turn_same[c] = last_read;
+        if (clears_turnaround(c)) begin
+          if (turns == 1 && spanned && adjacent_read == pair[0] + 1 && pair[1] == adjacent_read + 1
+              && (commands[pair[1]] & SHAPE_FIELDS) == (commands[pair[0]] & SHAPE_FIELDS)
+              && (commands[first_block] & SHAPE_FIELDS) == (commands[pair[0]] & SHAPE_FIELDS))
+            turn_spanned[c] = adjacent_read;
+          adjacent_read = -1;
+          if (turns == 1 && pair[1] == pair[0] + 1 && c == pair[1] + 1) begin
+            adjacent_read = c;
+            first_block = pair[0];
+          end
+          turns = 0;
+          spanned = 0;
+          counted = 0;
+        end
+        last_read = c;
+        block_since_read = 0;
+      end
+    end
+    if (s == segment_count - 1) begin
+      closing_limit = spanned ? SPANNED_LIMIT : TURNAROUND_LIMIT;
+      if (last_read >= 0 && !block_since_read && !clears_turnaround(last_read))
+        closing_same = last_read;
+    end
+  endfunction
+
   // CASE LOADING
   `define LOAD_CASE(NAME, MEMORY, WORDS, FILL) \
     if ((WORDS) > 0) begin \
@@ -295,7 +395,7 @@
       "workload", "shortblk", "stalls", "escapes", "tables", "headers", "bitplane", "inter", "edges", "apb", "resets": ;
       default: stop_run({"unknown run ", test_name});
     endcase
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {"build/clear_eco/tests/cases/", test_name, "/"};
 
     for (int i = 0; i < 6; i++)
       counts[i] = 32'h5a5a_5a5a;
@@ -359,6 +459,9 @@
                  s, pictures_in_segment, set_in_segment);
     end
 
+    for (int s = 0; s < segment_count; s++)
+      plan_turnaround_reads(s);
+
     $display("CASE %s: %0d beats, %0d commands (%0d blocks), %0d rows, %0d parameter sets, %0d segments",
              test_name, beat_count, command_count, block_count, row_count, set_count, segment_count);
   endtask
@@ -563,6 +666,31 @@
   end
 
   // SEQUENCER RESULTS
+  // The closing STATUS counts as the result after the last command.
+  function automatic void check_turnaround(input int c, input logic [31:0] value);
+    logic [63:0] word;
+    int limit;
+    int same;
+    word = c < command_count ? commands[c] : STATUS_TURNAROUND;
+    limit = c < command_count ? turn_limit[c] : closing_limit;
+    same = c < command_count ? turn_same[c] : closing_same;
+    turn_value[c] = value;
+    turnaround_reads++;
+    if (value > largest_turnaround)
+      largest_turnaround = value;
+    if (value > limit)
+      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads %0d, above the limit of %0d cycles",
+                             c, word, value, limit));
+    if (same >= 0 && value !== turn_value[same])
+      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads %0d, result %0d read %0d with no block between",
+                             c, word, value, same, turn_value[same]));
+    if (c < command_count && turn_spanned[c] >= 0 && value !== turn_value[turn_spanned[c]] + SPAN_CYCLES)
+      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads %0d across a read-and-clear, result %0d read %0d between adjacent blocks, expected %0d more",
+                             c, word, value, turn_spanned[c], turn_value[turn_spanned[c]], SPAN_CYCLES));
+    if (c < command_count && unstalled_run && turn_counted[c] && value == 0)
+      report_error($sformatf("result %0d (command %016h): STATUS counter 0 reads 0 after unstalled blocks", c, word));
+  endfunction
+
   // A FLAG of the same plane right behind a BITPLANE, so that it waits in the
   // queue and starts as the plane is finished.
   function automatic bit flag_behind(input int c);
@@ -615,6 +743,8 @@
                                    result_next, commands[result_next], expected, mask, res_data));
           if (picture_rank[result_next] >= 0)
             pictures_returned++;
+          if (turn_limit[result_next] >= 0)
+            check_turnaround(result_next, res_data);
           if (bitplane_run && flag_behind(result_next)) begin
             if (command_next > result_next + 1)
               queued_flags++;
@@ -626,6 +756,7 @@
         end else if (status_sent && !status_seen) begin
           status_value = res_data;
           status_seen = 1;
+          check_turnaround(command_count, res_data);
         end else
           report_error($sformatf("result %08h arrived with no command outstanding", res_data));
         check_error_budget();
@@ -1307,11 +1438,9 @@
     while (!status_seen)
       @(clk_sample);
     if (block_count > 0) begin
-      $display("FIGURE block_gap_cycles %0d", status_value);
-      if (unstalled_run && status_value == 0)
+      $display("FIGURE block_gap_cycles %0d", largest_turnaround);
+      if (unstalled_run && largest_turnaround == 0)
         report_error("STATUS counter 0 reads 0 after unstalled blocks");
-      if (status_value > TURNAROUND_LIMIT)
-        report_error($sformatf("STATUS counter 0 reads %0d, above the limit of %0d cycles", status_value, TURNAROUND_LIMIT));
     end else if (status_value != 0)
       report_error($sformatf("STATUS counter 0 reads %0d with no blocks decoded", status_value));
 
@@ -1355,6 +1484,7 @@
     end
     if (first_flags > 0)
       $display("FLAG: %0d segments opened with a FLAG taken in the first cycle of cmd_ready", first_flags);
+    $display("STATUS counter 0: %0d reads, the largest %0d", turnaround_reads, largest_turnaround);
     if (stall_run)
       $display("stalls: bs_valid low %0d cycles, cmd_valid low %0d, results held %0d, rows held %0d",
                stalled_beats, stalled_commands, stalled_results, stalled_rows);
diff -ruN a/tb/puffin_vld_xcheck_tb.sv b/tb/puffin_vld_xcheck_tb.sv
--- a/tb/puffin_vld_xcheck_tb.sv
+++ b/tb/puffin_vld_xcheck_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ADDR_CODING = 12'h008;
   localparam logic [11:0] ADDR_COMMIT = 12'h010;
   localparam logic [11:0] ADDR_UNMAPPED = 12'h0fc;
-  localparam logic [31:0] ID_VALUE = 32'h5056_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5056_0102;
 
   localparam logic [3:0] OP_BLOCK = 4'h6;
   localparam logic [63:0] OP_STATUS = 64'h9000_0000_0000_0000;
@@ -130,7 +130,8 @@
   // The sequence is the start of the case, its PICTURE and header reads up
   // to the first BLOCK, run with the case's first parameter set. FLAGs of
   // the three planes come before it and after it.
-  string case_dir = "tests/cases/workload/";
+  string case_dir = "build/clear_eco/tests/cases/workload/";
+  int cleared_read = -1;                            // STATUS of counter 0 right after the read-and-clear
   logic [31:0] counts [0:5];
   logic [127:0] stream [0:MAX_BEATS];
   logic [63:0] commands [0:MAX_COMMANDS];
@@ -181,9 +182,12 @@
     if (commands[command_count - 1][63:60] != OP_BLOCK)
       $fatal(1, "XCHECK FAIL: no BLOCK command in %scommands.hex", case_dir);
 
-    // STATUS of every counter, ALIGN and an unknown opcode close the sequence
+    // STATUS of every counter, a read-and-clear, ALIGN and an unknown opcode close the sequence
     for (int i = 0; i < 4; i++)
       commands[command_count++] = OP_STATUS | i;
+    commands[command_count++] = OP_STATUS | 4;
+    cleared_read = command_count;
+    commands[command_count++] = OP_STATUS;
     commands[command_count++] = OP_ALIGN;
     commands[command_count++] = OP_UNKNOWN;
     for (int i = 0; i < 3; i++)
@@ -307,6 +311,8 @@
     if (res_valid === 1'b1 && res_ready) begin
       if (commands[results_seen][63:60] == OP_FLAG[63:60] && res_data !== FLAG_UNREAD)
         report_error($sformatf("FLAG command %0d returns %h, expected %h", results_seen, res_data, FLAG_UNREAD));
+      if (results_seen == cleared_read && res_data !== 32'h0)
+        report_error($sformatf("STATUS counter 0 after a read-and-clear returns %h, expected 0", res_data));
       results_seen++;
     end
     if (coef_valid === 1'b1 && coef_ready)
