--- a/rtl/tdp_history.v
+++ b/rtl/tdp_history.v
@@ -8,16 +8,23 @@
     input  wire [3:0]  write_mask_next,
     input  wire [3:0]  forward_near,
     input  wire [3:0]  forward_far,
+    input  wire [31:0] held_history,
     input  wire [7:0]  sample,
     output reg  [31:0] history
 );
 
     // macro port registers
+    // a read of the word that port 0 writes at the same edge is not issued, since the
+    // macro leaves it undefined; the sorter still holds that word from the read two
+    // beats earlier, and it replaces the read data
+    wire       read_collision_next = write_enable_next & (read_address_next == write_address_next);
     reg        read_enable;
     reg  [8:0] read_address;
     reg        write_enable;
     reg  [8:0] write_address;
     reg  [3:0] write_mask;
+    reg        read_collision;
+    reg        read_replace;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -26,12 +33,16 @@
             write_enable <= 1'b0;
             write_address <= 9'd0;
             write_mask <= 4'd0;
+            read_collision <= 1'b0;
+            read_replace <= 1'b0;
         end else begin
-            read_enable <= read_enable_next;
+            read_enable <= read_enable_next & ~read_collision_next;
             read_address <= read_address_next;
             write_enable <= write_enable_next;
             write_address <= write_address_next;
             write_mask <= write_mask_next;
+            read_collision <= read_enable_next & read_collision_next;
+            read_replace <= read_collision;
         end
     end
 
@@ -60,7 +71,7 @@
             sample_near <= 8'd0;
             sample_far <= 8'd0;
         end else begin
-            read_word <= read_data;
+            read_word <= read_replace ? held_history : read_data;
             sample_near <= sample;
             sample_far <= sample_near;
         end
--- a/rtl/tdp_lane.v
+++ b/rtl/tdp_lane.v
@@ -15,6 +15,7 @@
 
     wire [7:0]  sample;
     wire [31:0] history;
+    wire [31:0] held_history;
     wire signed [8:0] sorted_residual;
 
     tdp_compander u_compander (
@@ -34,17 +35,19 @@
         .write_mask_next    (write_mask_next),
         .forward_near       (forward_near),
         .forward_far        (forward_far),
+        .held_history       (held_history),
         .sample             (sample),
         .history            (history)
     );
 
     tdp_median5 u_median (
-        .clk      (clk),
-        .rst_n    (rst_n),
-        .sample   (sample),
-        .history  (history),
-        .fill     (fill),
-        .residual (sorted_residual)
+        .clk          (clk),
+        .rst_n        (rst_n),
+        .sample       (sample),
+        .history      (history),
+        .fill         (fill),
+        .held_history (held_history),
+        .residual     (sorted_residual)
     );
 
     // transport
--- a/rtl/tdp_linker.v
+++ b/rtl/tdp_linker.v
@@ -937,7 +937,10 @@
             list0_info <= 32'd0;
             list1_info <= 32'd0;
         end else begin
-            active_tracks <= active_sum;
+            // the window check clears slots a cycle after the step promotes others,
+            // so the count holds over that cycle
+            if (state != CHECK)
+                active_tracks <= active_sum;
             if (listing && !number[0])
                 list0_info <= {1'b1, 7'd0, list_count + 8'd1, number};
             if (listing && number[0])
--- a/rtl/tdp_median5.v
+++ b/rtl/tdp_median5.v
@@ -4,6 +4,7 @@
     input  wire [7:0]       sample,
     input  wire [31:0]      history,
     input  wire             fill,
+    output wire [31:0]      held_history,
     output reg signed [8:0] residual
 );
 
@@ -40,6 +41,8 @@
         end
     end
 
+    assign held_history = values_q[39:8];
+
     // rank and select
     // equal values rank by position, so exactly one value has rank two
     reg [2:0] rank [0:4];
--- a/rtl/tdp_regs.v
+++ b/rtl/tdp_regs.v
@@ -77,7 +77,7 @@
     localparam [9:0] ADDRESS_LIST0_INFO     = 10'h015;
     localparam [9:0] ADDRESS_LIST1_INFO     = 10'h016;
 
-    localparam [31:0] IDENTITY = 32'h54445004;
+    localparam [31:0] IDENTITY = 32'h54445005;
 
     // hypotheses, seed tolerance, miss limit, beta, alpha, gate, threshold, k, e, c
     localparam [93:0] DEFAULT_SET = {32'hF0100F01, 2'd1, 3'd3, 3'd2, 2'd1, 8'h30, 20'h00400, 8'h04, 8'h08, 8'h10};
