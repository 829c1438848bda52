--- a/rtl/tdp_regs.v
+++ b/rtl/tdp_regs.v
@@ -77,7 +77,7 @@
     localparam [9:0] ADDRESS_LIST0_INFO     = 10'h015;
     localparam [9:0] ADDRESS_LIST1_INFO     = 10'h016;
 
-    localparam [31:0] IDENTITY = 32'h54445002;
+    localparam [31:0] IDENTITY = 32'h54445004;
 
     // hypotheses, seed tolerance, miss limit, beta, alpha, gate, threshold, k, e, c
     localparam [93:0] DEFAULT_SET = {32'hF0100F01, 2'd1, 3'd3, 3'd2, 2'd1, 8'h30, 20'h00400, 8'h04, 8'h08, 8'h10};
@@ -180,7 +180,7 @@
         end
     endgenerate
 
-    reg [5:0]  irq_enable;
+    reg [6:0]  irq_enable;
     reg [7:0]  staging_coef_c;
     reg [7:0]  staging_coef_e;
     reg [7:0]  staging_coef_k;
@@ -197,9 +197,9 @@
 
     always @(posedge staging_clock[0] or negedge cfg_rst_sync_n)
         if (!cfg_rst_sync_n)
-            irq_enable <= 6'd0;
+            irq_enable <= 7'd0;
         else
-            irq_enable <= write_data[5:0];
+            irq_enable <= write_data[6:0];
 
     always @(posedge staging_clock[1] or negedge cfg_rst_sync_n)
         if (!cfg_rst_sync_n)
@@ -494,6 +494,23 @@
             store_data <= store_read_data;
     end
 
+    // pixel reset event. a pixel reset can last one clk cycle between two
+    // cfg_clk edges, so the copy holds it one clk cycle longer
+    reg pixel_reset_delayed_n;
+    reg pixel_reset_seen;
+
+    always @(posedge clk)
+        pixel_reset_delayed_n <= px_rst_n;
+
+    wire pixel_reset_event = ~px_rst_n | ~pixel_reset_delayed_n;
+    wire clear_reset_seen = write_status & write_strobe[0] & write_data[6];
+
+    always @(posedge cfg_clk or negedge cfg_rst_sync_n)
+        if (!cfg_rst_sync_n)
+            pixel_reset_seen <= 1'b0;
+        else
+            pixel_reset_seen <= pixel_reset_event | (pixel_reset_seen & ~clear_reset_seen);
+
     // pixel registers read as their reset values from the cycle the pixel
     // domain enters reset, one clk edge before their synchronous reset lands
     wire [5:0]  status_visible = status & {6{px_rst_n}};
@@ -509,8 +526,8 @@
     always @(*) begin
         case (read_address)
             ADDRESS_ID:             read_value = IDENTITY;
-            ADDRESS_STATUS:         read_value = {23'd0, ~px_rst_n, 2'd0, status_visible};
-            ADDRESS_IRQ_ENABLE:     read_value = {26'd0, irq_enable};
+            ADDRESS_STATUS:         read_value = {23'd0, ~px_rst_n, 1'b0, pixel_reset_seen, status_visible};
+            ADDRESS_IRQ_ENABLE:     read_value = {25'd0, irq_enable};
             ADDRESS_FILTER_COEF:    read_value = {8'd0, staging_coef_k, staging_coef_e, staging_coef_c};
             ADDRESS_THRESHOLD:      read_value = {12'd0, staging_threshold};
             ADDRESS_GATE:           read_value = {24'd0, staging_gate};
@@ -590,7 +607,7 @@
         if (!cfg_rst_sync_n)
             irq_level <= 1'b0;
         else
-            irq_level <= |(status_visible & irq_enable);
+            irq_level <= |({pixel_reset_seen, status_visible} & irq_enable);
     end
 
     assign irq = irq_level;
