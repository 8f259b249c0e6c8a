diff -ruN a/tb/puffin_vld_tb.sv b/tb/puffin_vld_tb.sv
--- a/tb/puffin_vld_tb.sv
+++ b/tb/puffin_vld_tb.sv
@@ -18,12 +18,13 @@
   localparam int IDLE_LIMIT = 5000;                 // clk cycles without a transfer on any port
   localparam int POLL_LIMIT = 200;                  // COMMIT reads before a commit is given up
   localparam int APB_WAIT_LIMIT = 200;              // pclk cycles in one access phase
+  localparam int PLANE_CUT_CYCLES = 40;             // clk cycles into a BITPLANE before the core reset
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SIZE = 12'h004;
   localparam logic [11:0] ADDR_CODING = 12'h008;
   localparam logic [11:0] ADDR_COMMIT = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h5056_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5056_0101;
   localparam logic [31:0] SIZE_RESET = 32'h0044_0078;
   localparam logic [31:0] SIZE_BITS = 32'h007f_007f;
   localparam logic [31:0] CODING_RESET = 32'h0000_0000;
@@ -31,6 +32,8 @@
 
   localparam logic [3:0] OP_PICTURE = 4'h5;
   localparam logic [3:0] OP_BLOCK = 4'h6;
+  localparam logic [3:0] OP_BITPLANE = 4'h7;
+  localparam logic [3:0] OP_FLAG = 4'h8;
   localparam logic [63:0] STATUS_TURNAROUND = 64'h9000_0000_0000_0000;
 
   localparam int RESET_CORE = 1;
@@ -116,6 +119,7 @@
   bit reset_run = 0;
   bit workload_run = 0;
   bit unstalled_run = 0;
+  bit bitplane_run = 0;
 
   // CASE DATA
   logic [31:0] counts [0:5];
@@ -286,11 +290,12 @@
     reset_run = test_name == "resets";
     workload_run = test_name == "workload";
     unstalled_run = test_name == "workload" || test_name == "shortblk";
+    bitplane_run = test_name == "bitplane";
     case (test_name)
       "workload", "shortblk", "stalls", "escapes", "tables", "headers", "bitplane", "inter", "edges", "apb", "resets": ;
       default: stop_run({"unknown run ", test_name});
     endcase
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {"build/flag_eco/tests/cases/", test_name, "/"};
 
     for (int i = 0; i < 6; i++)
       counts[i] = 32'h5a5a_5a5a;
@@ -375,6 +380,10 @@
   int row_next = 0;
   int pictures_returned = 0;
   bit commits_open = 0;
+  bit first_flag_waits = 0;                         // the segment opens with a FLAG, not yet taken
+  int first_flags = 0;
+  int queued_flags = 0;                             // FLAGs taken while the BITPLANE ahead decoded
+  int flag_hold = -1;                               // the command driver waits at this command
   bit set_started [0:MAX_SETS];
   bit set_done [0:MAX_SETS];
 
@@ -417,6 +426,7 @@
     pictures_returned = 0;
     commits_open = 1;
     hold_outputs = 0;
+    first_flag_waits = seg_command[s] < seg_command[s + 1] && commands[seg_command[s]][63:60] == OP_FLAG;
   endfunction
 
   function automatic bit segment_complete();
@@ -514,7 +524,7 @@
         else if (patience > 0 && !cmd_ready)
           patience--;
         else if (command_next < command_stop && command_next < command_end) begin
-          if (!picture_held(command_next)) begin
+          if (!picture_held(command_next) && command_next != flag_hold) begin
             cmd_valid = 1;
             cmd_data = commands[command_next];
             offered_status = 0;
@@ -527,6 +537,14 @@
       end
 
       @(clk_sample);
+      // a segment that opens with a FLAG must have it taken in the first cycle of cmd_ready
+      if (first_flag_waits && core_enable && cmd_ready === 1'b1) begin
+        first_flag_waits = 0;
+        if (cmd_valid && command_next == seg_command[segment])
+          first_flags++;
+        else
+          report_error($sformatf("segment %0d: the FLAG that opens it was not taken in the first cycle of cmd_ready", segment));
+      end
       if (cmd_valid && cmd_ready) begin
         taken = 1;
         if (offered_status)
@@ -545,6 +563,13 @@
   end
 
   // SEQUENCER RESULTS
+  // A FLAG of the same plane right behind a BITPLANE, so that it waits in the
+  // queue and starts as the plane is finished.
+  function automatic bit flag_behind(input int c);
+    return c + 1 < command_count && commands[c][63:60] == OP_BITPLANE && commands[c][1:0] != 2'd3
+           && commands[c + 1][63:60] == OP_FLAG && commands[c + 1][1:0] == commands[c][1:0];
+  endfunction
+
   initial begin : sequencer_results
     int gap;
     int unsigned random_state;
@@ -590,6 +615,12 @@
                                    result_next, commands[result_next], expected, mask, res_data));
           if (picture_rank[result_next] >= 0)
             pictures_returned++;
+          if (bitplane_run && flag_behind(result_next)) begin
+            if (command_next > result_next + 1)
+              queued_flags++;
+            else
+              report_error($sformatf("FLAG command %0d was not taken while the BITPLANE ahead of it decoded", result_next + 1));
+          end
           result_next++;
           results_checked++;
         end else if (status_sent && !status_seen) begin
@@ -854,6 +885,7 @@
   int apb_resets_seen = 0;
   int core_resets_seen = 1;
   bit registers_checked = 0;
+  bit id_after_reset = 0;                           // read ID once the first accesses after an APB reset are done
   longint setup_edges = 0;                          // pclk edges seen when the last setup phase began
   int first_accesses [0:1] = '{0, 0};               // after an APB reset, set up in the cycle of the release or later
   int fewest_waits [0:1] = '{0, 0};
@@ -1134,6 +1166,12 @@
         after_apb_reset();
         continue;
       end
+      if (id_after_reset) begin
+        apb_expect(ADDR_ID, ID_VALUE, "ID after an APB reset alone");
+        id_after_reset = 0;
+        flag_hold = -1;
+        continue;
+      end
       if (apb_run && !registers_checked) begin
         register_checks();
         registers_checked = 1;
@@ -1191,6 +1229,24 @@
     hold_outputs = 1;
   endtask
 
+  int plane_cut = -1;                               // the BITPLANE that the core reset meets
+
+  // Stops the command driver after the segment's last BITPLANE. The core reset
+  // follows PLANE_CUT_CYCLES after every result ahead of it has been taken,
+  // while the plane still decodes.
+  task automatic cut_in_bitplane();
+    plane_cut = -1;
+    for (int c = seg_command[segment]; c < command_end; c++)
+      if (commands[c][63:60] == OP_BITPLANE)
+        plane_cut = c;
+    if (plane_cut < 0)
+      stop_run($sformatf("segment %0d has no BITPLANE for the core reset to meet", segment));
+    command_stop = plane_cut + 1;
+    while (command_next <= plane_cut || result_next < plane_cut)
+      @(clk_sample);
+    repeat (PLANE_CUT_CYCLES) @(clk_sample);
+  endtask
+
   task automatic cross_boundary(input int s);
     int kind;
     bit mid_traffic;
@@ -1204,6 +1260,8 @@
 
     if (mid_traffic)
       cut_segment();
+    else if (bitplane_run)
+      cut_in_bitplane();
     else
       wait_complete();
     commits_open = 0;
@@ -1228,6 +1286,12 @@
                with_commit ? $sformatf(" %0d cycles after COMMIT", boundary_delay) : "",
                s, result_next - seg_command[s], command_end - seg_command[s],
                row_next - seg_row[s], row_end - seg_row[s]);
+    if (bitplane_run) begin
+      $display("reset %0d: core during BITPLANE command %0d, %0d cycles after the result ahead of it",
+               s, plane_cut, PLANE_CUT_CYCLES);
+      if (result_next > plane_cut)
+        report_error($sformatf("BITPLANE command %0d returned its result before the core reset", plane_cut));
+    end
     cut_results_lost += command_end - result_next;
     cut_rows_lost += row_end - row_next;
     switch_segment(s + 1);
@@ -1284,6 +1348,13 @@
       $display("resets: %0d results and %0d rows were dropped by mid-traffic resets", cut_results_lost, cut_rows_lost);
     end
 
+    if (bitplane_run) begin
+      $display("bitplane: %0d FLAGs waited behind a BITPLANE of their plane", queued_flags);
+      if (queued_flags == 0)
+        report_error("no FLAG waited behind a BITPLANE of its plane");
+    end
+    if (first_flags > 0)
+      $display("FLAG: %0d segments opened with a FLAG taken in the first cycle of cmd_ready", first_flags);
     if (stall_run)
       $display("stalls: bs_valid low %0d cycles, cmd_valid low %0d, results held %0d, rows held %0d",
                stalled_beats, stalled_commands, stalled_results, stalled_rows);
@@ -1303,8 +1374,22 @@
     $finish;
   endtask
 
+  // The FLAGs behind the last BITPLANE of the apb run wait until an APB reset
+  // alone has passed, and must still read the plane.
+  initial begin : apb_reset_alone
+    wait (flag_hold >= 0);
+    while (result_next < flag_hold)
+      @(clk_sample);
+    request_reset(RESET_APB, reset_ns);
+    id_after_reset = 1;
+  end
+
   initial begin : main
     load_case();
+    if (apb_run)
+      for (int c = 0; c < command_count; c++)
+        if (flag_behind(c))
+          flag_hold = c + 1;
     for (int i = 0; i <= MAX_SETS; i++) begin
       set_started[i] = 0;
       set_done[i] = 0;
diff -ruN a/tb/puffin_vld_xcheck_tb.sv b/tb/puffin_vld_xcheck_tb.sv
--- a/tb/puffin_vld_xcheck_tb.sv
+++ b/tb/puffin_vld_xcheck_tb.sv
@@ -19,11 +19,14 @@
   localparam logic [11:0] ADDR_CODING = 12'h008;
   localparam logic [11:0] ADDR_COMMIT = 12'h010;
   localparam logic [11:0] ADDR_UNMAPPED = 12'h0fc;
+  localparam logic [31:0] ID_VALUE = 32'h5056_0101;
 
   localparam logic [3:0] OP_BLOCK = 4'h6;
   localparam logic [63:0] OP_STATUS = 64'h9000_0000_0000_0000;
   localparam logic [63:0] OP_ALIGN = 64'h4000_0000_0000_0000;
   localparam logic [63:0] OP_UNKNOWN = 64'hf000_0000_0000_0000;
+  localparam logic [63:0] OP_FLAG = 64'h8000_0000_0000_0000;
+  localparam logic [31:0] FLAG_UNREAD = 32'h8000_0000;   // a plane not decoded since PICTURE or reset
 
   // PORTS
   logic clk = 0;
@@ -125,8 +128,9 @@
 
   // CASE DATA
   // The sequence is the start of the case, its PICTURE and header reads up
-  // to the first BLOCK, run with the case's first parameter set.
-  string case_dir = "tests/cases/workload/";
+  // to the first BLOCK, run with the case's first parameter set. FLAGs of
+  // the three planes come before it and after it.
+  string case_dir = "build/flag_eco/tests/cases/workload/";
   logic [31:0] counts [0:5];
   logic [127:0] stream [0:MAX_BEATS];
   logic [63:0] commands [0:MAX_COMMANDS];
@@ -160,19 +164,21 @@
     params[0] = 'x;
     params[1] = 'x;
     $readmemh({case_dir, "stream.hex"}, stream, 0, beat_count - 1);
-    $readmemh({case_dir, "commands.hex"}, commands, 0, (counts[1] > MAX_COMMANDS ? MAX_COMMANDS : counts[1]) - 1);
+    $readmemh({case_dir, "commands.hex"}, commands, 3, (counts[1] > MAX_COMMANDS - 3 ? MAX_COMMANDS : counts[1] + 3) - 1);
     $readmemh({case_dir, "params.hex"}, params, 0, 1);
     if (unknown(stream[beat_count - 1]) || unknown(params[1]))
       $fatal(1, "XCHECK FAIL: stream.hex or params.hex in %s unreadable", case_dir);
 
     // up to and including the first BLOCK
-    command_count = 0;
+    for (int i = 0; i < 3; i++)
+      commands[i] = OP_FLAG | i;
+    command_count = 3;
     while (command_count < MAX_COMMANDS && !unknown(commands[command_count])) begin
       command_count++;
       if (commands[command_count - 1][63:60] == OP_BLOCK)
         break;
     end
-    if (command_count == 0 || commands[command_count - 1][63:60] != OP_BLOCK)
+    if (commands[command_count - 1][63:60] != OP_BLOCK)
       $fatal(1, "XCHECK FAIL: no BLOCK command in %scommands.hex", case_dir);
 
     // STATUS of every counter, ALIGN and an unknown opcode close the sequence
@@ -180,6 +186,8 @@
       commands[command_count++] = OP_STATUS | i;
     commands[command_count++] = OP_ALIGN;
     commands[command_count++] = OP_UNKNOWN;
+    for (int i = 0; i < 3; i++)
+      commands[command_count++] = OP_FLAG | i;
     $display("XCHECK case %s: %0d commands, one BLOCK", case_dir, command_count);
   endtask
 
@@ -266,7 +274,7 @@
     int polls;
     wait (released);
     apb_access(0, ADDR_ID, 0, value, error);
-    if (value !== 32'h5056_0100)
+    if (value !== ID_VALUE)
       $display("XCHECK NOTE: ID reads %h", value);
     apb_access(1, ADDR_SIZE, params[0], value, error);
     apb_access(1, ADDR_CODING, params[1], value, error);
@@ -296,8 +304,11 @@
   always @(negedge clk) begin
     beat_taken <= bs_valid && bs_ready === 1'b1;
     command_taken <= cmd_valid && cmd_ready === 1'b1;
-    if (res_valid === 1'b1 && res_ready)
+    if (res_valid === 1'b1 && res_ready) begin
+      if (commands[results_seen][63:60] == OP_FLAG[63:60] && res_data !== FLAG_UNREAD)
+        report_error($sformatf("FLAG command %0d returns %h, expected %h", results_seen, res_data, FLAG_UNREAD));
       results_seen++;
+    end
     if (coef_valid === 1'b1 && coef_ready)
       rows_seen++;
   end
