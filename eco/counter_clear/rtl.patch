--- a/rtl/top/eq_apb.v
+++ b/rtl/top/eq_apb.v
@@ -22,7 +22,7 @@ module eq_apb #(
     output wire [15:0] cfg_noise,
     output wire        cfg_write,
     output wire        clear_write,
-    output wire [2:0]  clear_mask,
+    output wire [4:0]  clear_mask,
     input  wire [5:0]  stat_flags,
     input  wire [15:0] stat_drops,
     input  wire [15:0] stat_symbols
@@ -149,9 +149,13 @@ module eq_apb #(
     wire noise_write  = write_ok & hit_noise & (pstrb[1] | pstrb[0]);
     wire status_write = write_ok & hit_status & pstrb[0];
 
+    // A write to either counter clears it, whatever the data
+    wire drops_write   = write_ok & hit_drops & pstrb[0];
+    wire symbols_write = write_ok & hit_symbols & pstrb[0];
+
     reg       cfg_write_q;
     reg       clear_write_q;
-    reg [2:0] clear_mask_q;
+    reg [4:0] clear_mask_q;
 
     always @(posedge pclk or negedge rst_n) begin
         if (!rst_n) begin
@@ -160,7 +164,7 @@ module eq_apb #(
             noise         <= NOISE_FLOOR;
             cfg_write_q   <= 1'b0;
             clear_write_q <= 1'b0;
-            clear_mask_q  <= 3'b0;
+            clear_mask_q  <= 5'b0;
         end else begin
             if (ctrl_write) begin
                 ctrl_enable <= pwdata[0];
@@ -170,11 +174,13 @@ module eq_apb #(
                 noise <= noise_next;
             end
             cfg_write_q   <= ctrl_write | noise_write;
-            clear_write_q <= status_write;
+            clear_write_q <= status_write | drops_write | symbols_write;
+            clear_mask_q[4] <= symbols_write;
+            clear_mask_q[3] <= drops_write;
             if (status_write) begin
-                clear_mask_q <= pwdata[3:1];
+                clear_mask_q[2:0] <= pwdata[3:1];
             end else begin
-                clear_mask_q <= 3'b0;
+                clear_mask_q[2:0] <= 3'b0;
             end
         end
     end
--- a/rtl/top/eq_cdc.v
+++ b/rtl/top/eq_cdc.v
@@ -11,7 +11,7 @@ module eq_cdc (
     input  wire [15:0] cfg_noise,
     input  wire        cfg_write,
     input  wire        clear_write,
-    input  wire [2:0]  clear_mask,
+    input  wire [4:0]  clear_mask,
     output wire [5:0]  stat_flags,
     output wire [15:0] stat_drops,
     output wire [15:0] stat_symbols,
@@ -36,9 +36,9 @@ module eq_cdc (
     reg        pclk_started;
     reg        cfg_pending;
     reg        resend_pending;
-    reg [2:0]  clear_pending;
+    reg [4:0]  clear_pending;
     reg        request;
-    reg [20:0] launch_word;
+    reg [22:0] launch_word;
 
     wire acknowledge;
     wire acknowledge_sync;
@@ -54,7 +54,7 @@ module eq_cdc (
     wire work_pending = cfg_pending | resend_pending | (|clear_pending);
     wire launch       = pclk_started & ~channel_busy & work_pending;
 
-    wire [2:0] clear_new = clear_write ? clear_mask : 3'b0;
+    wire [4:0] clear_new = clear_write ? clear_mask : 5'b0;
 
     // The first cycle after presetn sets cfg_pending, so the register
     // file's reset values are sent again.
@@ -73,9 +73,9 @@ module eq_cdc (
     always @(posedge pclk or negedge pclk_eq_rst_n) begin
         if (!pclk_eq_rst_n) begin
             resend_pending <= 1'b1;
-            clear_pending  <= 3'b0;
+            clear_pending  <= 5'b0;
             request        <= 1'b0;
-            launch_word    <= 21'b0;
+            launch_word    <= 23'b0;
         end else begin
             if (launch) begin
                 resend_pending <= 1'b0;
@@ -106,7 +106,7 @@ module eq_cdc (
     reg        qam16_q;
     reg [15:0] noise_q;
     reg        cfg_ok_q;
-    reg [2:0]  clear_hold;
+    reg [4:0]  clear_hold;
     reg        clear_apply;
 
     wire capture = request_sync ^ acknowledge_q;
@@ -118,13 +118,13 @@ module eq_cdc (
             qam16_q       <= 1'b0;
             noise_q       <= 16'b0;
             cfg_ok_q      <= 1'b0;
-            clear_hold    <= 3'b0;
+            clear_hold    <= 5'b0;
             clear_apply   <= 1'b0;
         end else begin
             clear_apply <= capture;
             if (capture) begin
                 acknowledge_q <= request_sync;
-                clear_hold    <= launch_word[20:18];
+                clear_hold    <= launch_word[22:18];
                 enable_q      <= launch_word[17];
                 qam16_q       <= launch_word[16];
                 noise_q       <= launch_word[15:0];
@@ -143,7 +143,7 @@ module eq_cdc (
     // Sticky flags and counters
     // ----------------------------------------------------------
 
-    wire [2:0] clear_now = clear_apply ? clear_hold : 3'b0;
+    wire [4:0] clear_now = clear_apply ? clear_hold : 5'b0;
 
     reg        sticky_drop;
     reg        sticky_sat;
@@ -151,7 +151,8 @@ module eq_cdc (
     reg [15:0] drop_count;
     reg [15:0] symbol_count;
 
-    // An event in the cycle of a clear wins.
+    // An event in the cycle of a clear wins, so a cleared counter
+    // starts at 1 when it counts in that cycle.
     always @(posedge eq_clk or negedge eq_rst_n) begin
         if (!eq_rst_n) begin
             sticky_drop  <= 1'b0;
@@ -163,10 +164,14 @@ module eq_cdc (
             sticky_drop  <= (sticky_drop & ~clear_now[0]) | drop_event;
             sticky_sat   <= (sticky_sat & ~clear_now[1]) | sat_event;
             sticky_clamp <= (sticky_clamp & ~clear_now[2]) | clamp_event;
-            if (drop_event & ~(&drop_count)) begin
+            if (clear_now[3]) begin
+                drop_count <= {15'b0, drop_event};
+            end else if (drop_event & ~(&drop_count)) begin
                 drop_count <= drop_count + 16'd1;
             end
-            if (symbol_event) begin
+            if (clear_now[4]) begin
+                symbol_count <= {15'b0, symbol_event};
+            end else if (symbol_event) begin
                 symbol_count <= symbol_count + 16'd1;
             end
         end
--- a/rtl/top/vesoul_eq.v
+++ b/rtl/top/vesoul_eq.v
@@ -84,7 +84,7 @@ module vesoul_eq (
     wire [15:0] cfg_noise_p;
     wire        cfg_write;
     wire        clear_write;
-    wire [2:0]  clear_mask;
+    wire [4:0]  clear_mask;
     wire [5:0]  stat_flags;
     wire [15:0] stat_drops;
     wire [15:0] stat_symbols;
