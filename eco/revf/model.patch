--- a/tb/tdp_model.sv
+++ b/tb/tdp_model.sv
@@ -486,7 +486,7 @@
 
   // register domain
 
-  localparam bit [31:0] BLOCK_ID = 32'h5444_5004;
+  localparam bit [31:0] BLOCK_ID = 32'h5444_5005;
   localparam bit [31:0] IRQ_ENABLE_MASK = 32'h0000_007F;
 
   function automatic bit irq_term(bit [6:0] status, bit [6:0] enable);
