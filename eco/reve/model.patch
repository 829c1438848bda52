--- a/tb/tdp_model.sv
+++ b/tb/tdp_model.sv
@@ -484,6 +484,37 @@
     words[4] = {25'd0, 7'(active)};
   endfunction
 
+  // register domain
+
+  localparam bit [31:0] BLOCK_ID = 32'h5444_5004;
+  localparam bit [31:0] IRQ_ENABLE_MASK = 32'h0000_007F;
+
+  function automatic bit irq_term(bit [6:0] status, bit [6:0] enable);
+    return |(status & enable);
+  endfunction
+
+  function automatic bit clears_reset_event(bit [31:0] data, bit [3:0] strobe);
+    return strobe[0] && data[6];
+  endfunction
+
+  // pixel_reset_seen, stepped on every rising edge of cfg_clk
+  class reset_event_model;
+    bit seen;
+
+    function new();
+      seen = 0;
+    endfunction
+
+    // register_reset is the register domain in reset before or after the edge, pixel_reset_last and
+    // pixel_reset_first the pixel domain in reset in the clk cycle that ends at the edge and in the one before
+    function void cfg_edge(bit register_reset, bit pixel_reset_last, bit pixel_reset_first, bit clear);
+      if (register_reset)
+        seen = 0;
+      else
+        seen = pixel_reset_last || pixel_reset_first || (seen && !clear);
+    endfunction
+  endclass
+
   // hand-worked cases, counting faults
   function automatic int self_test();
     int faults;
@@ -572,6 +603,29 @@
     if (ends.size() != 3 || ends[0] != 32'h2000_0007 || linker.active_count() != 0)
       faults++;
 
+    // pixel reset event: set, a lone clear, a clear meeting the set, a register reset
+    begin
+      reset_event_model reset_event;
+      reset_event = new;
+      reset_event.cfg_edge(0, 0, 1, 0);
+      if (!reset_event.seen)
+        faults++;
+      reset_event.cfg_edge(0, 0, 0, 0);
+      reset_event.cfg_edge(0, 0, 0, 1);
+      if (reset_event.seen)
+        faults++;
+      reset_event.cfg_edge(0, 1, 0, 1);
+      if (!reset_event.seen)
+        faults++;
+      reset_event.cfg_edge(1, 1, 1, 0);
+      if (reset_event.seen)
+        faults++;
+    end
+    if (!clears_reset_event(32'h40, 4'h1) || clears_reset_event(32'h40, 4'hE) || clears_reset_event(32'hBF, 4'hF))
+      faults++;
+    if (!irq_term(7'h40, 7'h40) || irq_term(7'h40, 7'h3F) || irq_term(7'h3F, 7'h40))
+      faults++;
+
     if (faults != 0)
       $display("model self test: %0d faults", faults);
     return faults;
