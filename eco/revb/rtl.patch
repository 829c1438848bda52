--- a/rtl/tdp_peak.v
+++ b/rtl/tdp_peak.v
@@ -137,6 +137,17 @@
         end
     end
 
+    // border ring of the window
+    wire [8:0] ring_beat;
+    wire       ring_row;
+    wire [7:0] ring;
+
+    assign ring_beat = info_index[9*9:9*8+1];
+    assign ring_row = (ring_beat[8:3] == 6'd0) | (ring_beat[8:3] == 6'd63);
+    assign ring[0] = ring_row | (ring_beat[2:0] == 3'd0);
+    assign ring[6:1] = {6{ring_row}};
+    assign ring[7] = ring_row | (ring_beat[2:0] == 3'd7);
+
     // flags of the beat nine groups back
     always @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -151,7 +162,7 @@
             flag_valid <= info_valid[9];
             flag_beat <= info_index[9*9:9*8+1];
             for (k = 0; k < 8; k = k + 1) begin
-                flag_mask[k] <= keep_updated[71-k];
+                flag_mask[k] <= keep_updated[71-k] & ~ring[k];
                 flag_value[20*k +: 20] <= value_store[71-k];
             end
             record_close <= info_end[9];
--- a/rtl/tdp_regs.v
+++ b/rtl/tdp_regs.v
@@ -77,7 +77,7 @@
     localparam [9:0] ADDRESS_LIST0_INFO     = 10'h015;
     localparam [9:0] ADDRESS_LIST1_INFO     = 10'h016;
 
-    localparam [31:0] IDENTITY = 32'h54445001;
+    localparam [31:0] IDENTITY = 32'h54445002;
 
     // hypotheses, seed tolerance, miss limit, beta, alpha, gate, threshold, k, e, c
     localparam [93:0] DEFAULT_SET = {32'hF0100F01, 2'd1, 3'd3, 3'd2, 2'd1, 8'h30, 20'h00400, 8'h04, 8'h08, 8'h10};
