diff -ruN a/rtl/ihp/puffin_revision.v b/rtl/ihp/puffin_revision.v
--- a/rtl/ihp/puffin_revision.v
+++ b/rtl/ihp/puffin_revision.v
@@ -3,6 +3,6 @@
     output wire [7:0] revision
 );
 
-    assign revision = 8'h01;
+    assign revision = 8'h02;
 
 endmodule
diff -ruN a/rtl/puffin_ctl.v b/rtl/puffin_ctl.v
--- a/rtl/puffin_ctl.v
+++ b/rtl/puffin_ctl.v
@@ -157,6 +157,7 @@
     reg  [31:0] blocks_done;
     reg  [31:0] blocks_failed;
     reg  [7:0]  gap_max;
+    wire        gap_clear = head_status & res_space & (head_low[2:0] == 3'b100);
     wire [31:0] status_value = head_low[1:0] == 2'd0 ? {24'd0, gap_max} :
                                head_low[1:0] == 2'd1 ? blocks_done :
                                head_low[1:0] == 2'd2 ? blocks_failed : win_pos;
@@ -331,10 +332,20 @@
             end
             if (gap_counts & (gap_cycles > gap_max)) begin
                 gap_max <= gap_cycles;
+            end else if (gap_clear) begin
+                gap_max <= 8'd0;
             end
             blocks_done <= blocks_done + {31'd0, blk_done};
             blocks_failed <= blocks_failed + {31'd0, blk_done & blk_error};
         end
     end
 
+    // A count needs a block's first symbol, and a STATUS leaves the queue
+    // at least a cycle apart from it, so a count and a clear never meet.
+    always @(posedge clk) begin
+        if (rst_n) begin
+            assert (!(gap_counts & gap_clear));
+        end
+    end
+
 endmodule
diff -ruN a/rtl/sky130/puffin_revision.v b/rtl/sky130/puffin_revision.v
--- a/rtl/sky130/puffin_revision.v
+++ b/rtl/sky130/puffin_revision.v
@@ -4,9 +4,9 @@
 );
 
     // Each bit takes the HI or the LO output of its own cell, so a change of
-    // the metal layers alone can set the byte. The byte reads 0x01.
-    sky130_fd_sc_hd__conb_1 u_bit0 (.HI (revision[0]), .LO ());
-    sky130_fd_sc_hd__conb_1 u_bit1 (.HI (), .LO (revision[1]));
+    // the metal layers alone can set the byte. The byte reads 0x02.
+    sky130_fd_sc_hd__conb_1 u_bit0 (.HI (), .LO (revision[0]));
+    sky130_fd_sc_hd__conb_1 u_bit1 (.HI (revision[1]), .LO ());
     sky130_fd_sc_hd__conb_1 u_bit2 (.HI (), .LO (revision[2]));
     sky130_fd_sc_hd__conb_1 u_bit3 (.HI (), .LO (revision[3]));
     sky130_fd_sc_hd__conb_1 u_bit4 (.HI (), .LO (revision[4]));
