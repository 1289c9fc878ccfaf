--- a/rtl/top/eq_apb.v
+++ b/rtl/top/eq_apb.v
@@ -7,6 +7,7 @@
 ) (
     input  wire        pclk,
     input  wire        rst_n,
+    input  wire        eq_rst_n,
     input  wire        eq_ready,
     input  wire        psel,
     input  wire        penable,
@@ -159,12 +160,10 @@
 
     always @(posedge pclk or negedge rst_n) begin
         if (!rst_n) begin
-            ctrl_enable   <= 1'b0;
-            ctrl_qam16    <= 1'b0;
-            noise         <= NOISE_FLOOR;
-            cfg_write_q   <= 1'b0;
-            clear_write_q <= 1'b0;
-            clear_mask_q  <= 5'b0;
+            ctrl_enable <= 1'b0;
+            ctrl_qam16  <= 1'b0;
+            noise       <= NOISE_FLOOR;
+            cfg_write_q <= 1'b0;
         end else begin
             if (ctrl_write) begin
                 ctrl_enable <= pwdata[0];
@@ -173,7 +172,17 @@
             if (noise_write) begin
                 noise <= noise_next;
             end
-            cfg_write_q   <= ctrl_write | noise_write;
+            cfg_write_q <= ctrl_write | noise_write;
+        end
+    end
+
+    // The clear strobe belongs to the pending clears, which presetn
+    // leaves alone, so a clear accepted just before presetn acts is kept.
+    always @(posedge pclk or negedge eq_rst_n) begin
+        if (!eq_rst_n) begin
+            clear_write_q <= 1'b0;
+            clear_mask_q  <= 5'b0;
+        end else begin
             clear_write_q <= status_write | drops_write | symbols_write;
             clear_mask_q[4] <= symbols_write;
             clear_mask_q[3] <= drops_write;
--- a/rtl/top/eq_reset.v
+++ b/rtl/top/eq_reset.v
@@ -61,10 +61,13 @@
     wire pclk_sync_n;
     wire pclk_eq_sync_n;
 
+    // Both pclk resets are asserted on a pclk edge as well as released on
+    // one, so that no pclk flop of one reset sees a flop of the other
+    // change between edges. pclk must therefore run during either reset.
     sync_2ff u_pclk_rst_sync (
         .clk   (pclk),
-        .rst_n (presetn),
-        .d     (1'b1),
+        .rst_n (1'b1),
+        .d     (presetn),
         .q     (pclk_sync_n)
     );
 
@@ -72,8 +75,8 @@
     // so both ends of every handshake are reset by the same pin.
     sync_2ff u_pclk_eq_rst_sync (
         .clk   (pclk),
-        .rst_n (eq_rst_n),
-        .d     (1'b1),
+        .rst_n (1'b1),
+        .d     (eq_rst_n),
         .q     (pclk_eq_sync_n)
     );
 
--- a/rtl/top/vesoul_eq.v
+++ b/rtl/top/vesoul_eq.v
@@ -94,6 +94,7 @@
     ) u_apb (
         .pclk         (pclk),
         .rst_n        (pclk_rst_n),
+        .eq_rst_n     (pclk_eq_rst_n),
         .eq_ready     (eq_ready),
         .psel         (apb_psel),
         .penable      (apb_penable),
