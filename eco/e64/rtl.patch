--- a/rtl/pwc.sv
+++ b/rtl/pwc.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module pwc #(
-  parameter int ENTRIES = 35
+  parameter int ENTRIES = 64
 ) (
   input  logic         clk_core,
   input  logic         clk_apb,
