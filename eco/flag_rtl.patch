diff -ruN a/rtl/puffin_apb.v b/rtl/puffin_apb.v
--- a/rtl/puffin_apb.v
+++ b/rtl/puffin_apb.v
@@ -16,7 +16,7 @@
     output reg  [24:0] pending_set
 );
 
-    localparam [31:0] ID_VALUE      = 32'h50560100;
+    localparam [31:0] ID_VALUE      = 32'h50560101;
     localparam [6:0]  WIDTH_RESET   = 7'd120;
     localparam [6:0]  HEIGHT_RESET  = 7'd68;
     localparam [24:0] PENDING_RESET = {10'd0, HEIGHT_RESET, 1'b0, WIDTH_RESET};
diff -ruN a/rtl/puffin_bpl.v b/rtl/puffin_bpl.v
--- a/rtl/puffin_bpl.v
+++ b/rtl/puffin_bpl.v
@@ -3,6 +3,7 @@
     input  wire        clk,
     input  wire        rst_n,
     input  wire        scan_en,
+    input  wire        pic_clear,
     input  wire [6:0]  act_width,
     input  wire [6:0]  act_height,
     input  wire [63:0] win_bits,
@@ -113,6 +114,7 @@
     reg          invert;
     reg          bpl_error;
     reg  [2:0]   raw;             // plane last decoded as raw
+    reg  [2:0]   decoded;         // plane decoded since the last PICTURE
     reg  [12:0]  size;            // flags in the plane
     reg          tall;            // tiles 2 wide and 3 high
     reg  [1:0]   residual_cols;
@@ -160,7 +162,7 @@
 
     puffin_clock_gate u_gate (
         .clk         (clk),
-        .enable      (active | bpl_start | flag_start),
+        .enable      (active | bpl_start | flag_start | pic_clear),
         .test_enable (scan_en),
         .gclk        (gclk)
     );
@@ -634,6 +636,18 @@
 
     assign bpl_result = {bpl_error, 24'd0, imode, 2'd0, (imode == IM_RAW) & ~bpl_error, invert};
 
+    // DECODED MARKERS
+    // A PICTURE clears them as well as the core reset, because a plane
+    // decoded at a smaller size leaves the words past its end unwritten.
+    always @(posedge gclk or negedge rst_n) begin
+        if (!rst_n)
+            decoded <= 3'b000;
+        else if (pic_clear)
+            decoded <= 3'b000;
+        else if ((state == ST_DRAIN) & go)
+            decoded <= decoded | plane_bit;
+    end
+
     // DECODE DATAPATH
     always @(posedge gclk) begin
         if (bpl_start | flag_go) begin
@@ -738,6 +752,7 @@
 
     // FLAG READ
     wire [3:0] raw_by = {1'b0, raw};
+    wire [3:0] decoded_by = {1'b0, decoded};
 
     always @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
@@ -754,7 +769,7 @@
                 default: begin
                     flag_state <= FL_IDLE;
                     flag_done  <= 1'b1;
-                    flag_error <= (plane == 2'd3) | (flag_idx >= size);
+                    flag_error <= (plane == 2'd3) | (flag_idx >= size) | ~decoded_by[plane];
                     flag_raw   <= raw_by[plane];
                     flag_bit   <= ~raw_by[plane] & read_byte[flag_idx[2:0]];
                 end
diff -ruN a/rtl/puffin_vld.v b/rtl/puffin_vld.v
--- a/rtl/puffin_vld.v
+++ b/rtl/puffin_vld.v
@@ -221,6 +221,7 @@
         .clk         (clk),
         .rst_n       (rst_core_n),
         .scan_en     (scan_en),
+        .pic_clear   (pic_clear),
         .act_width   (act_width),
         .act_height  (act_height),
         .win_bits    (win_bits),
