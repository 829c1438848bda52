--- a/tb/tdp_model.sv
+++ b/tb/tdp_model.sv
@@ -190,6 +190,10 @@
     return x >= 0 && y >= 0 && x < SIDE && y < SIDE;
   endfunction
 
+  function automatic bit on_ring(int x, int y);
+    return x == 0 || y == 0 || x == SIDE - 1 || y == SIDE - 1;
+  endfunction
+
   function automatic bit is_peak(const ref int response[PIXELS], input int x, input int y, input int threshold, input int beats);
     int f;
     f = response[y * SIDE + x];
@@ -214,6 +218,7 @@
 
   // candidates of one exposure in raster order
   // pixels of beats that never arrived act as pixels outside the window, so they are never candidates and never suppress one
+  // a ring pixel is never a candidate, but its F still suppresses its neighbours
   function automatic void detect(const ref int residual[PIXELS], input bit was_fill, input int beats, input config_set set,
                                  ref candidate found[$]);
     int response[PIXELS];
@@ -225,7 +230,8 @@
     threshold = signed_field(set.threshold[19:0], 20);
     filter(residual, set, response);
     for (int i = 0; i < PIXELS; i++)
-      if (beat_of(i % SIDE, i / SIDE) < beats && is_peak(response, i % SIDE, i / SIDE, threshold, beats)) begin
+      if (beat_of(i % SIDE, i / SIDE) < beats && !on_ring(i % SIDE, i / SIDE)
+          && is_peak(response, i % SIDE, i / SIDE, threshold, beats)) begin
         one.x = i % SIDE;
         one.y = i / SIDE;
         one.f = response[i];
@@ -522,7 +528,7 @@
         faults++;
     end
 
-    // single spike, flat tops and a corner pixel
+    // single spike, flat tops and a corner pixel, which is on the ring
     set = default_config();
     set.threshold = 100;
     foreach (residual[i])
@@ -536,11 +542,10 @@
     residual[21 * SIDE + 21] = 10;
     residual[0] = 10;
     detect(residual, 0, BEATS, set, found);
-    if (found.size() != 4
-        || found[0].x != 0 || found[0].y != 0 || found[0].f != 160 || found[0].cycle != 30
-        || found[1].x != 5 || found[1].y != 5 || found[1].f != 160 || found[1].cycle != 70
-        || found[2].x != 10 || found[2].y != 10 || found[2].f != 240 || found[2].cycle != 111
-        || found[3].x != 20 || found[3].y != 20 || found[3].f != 360 || found[3].cycle != 192) begin
+    if (found.size() != 3
+        || found[0].x != 5 || found[0].y != 5 || found[0].f != 160 || found[0].cycle != 70
+        || found[1].x != 10 || found[1].y != 10 || found[1].f != 240 || found[1].cycle != 111
+        || found[2].x != 20 || found[2].y != 20 || found[2].f != 360 || found[2].cycle != 192) begin
       $display("model self test: peak detector found %0d candidates", found.size());
       faults++;
     end
