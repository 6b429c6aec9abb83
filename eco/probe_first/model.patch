--- a/model/pwc_ref_pkg.sv
+++ b/model/pwc_ref_pkg.sv
@@ -17,6 +17,11 @@
   localparam int CODE_DELTA1 = 1;
   localparam int CODE_DELTA3 = 2;
 
+  // CTRL bits that read back, and their value after rst_apb_n
+  localparam bit [31:0] CTRL_DEFINED_BITS    = 32'h0000_000f;
+  localparam bit [31:0] CTRL_RESET_VALUE     = 32'h0000_0003;
+  localparam int        CTRL_BIT_PROBE_FIRST = 3;
+
   localparam int STYLE_RANDOM = 0;
   localparam int STYLE_FLAT   = 1;
   localparam int STYLE_RANGE1 = 2;
@@ -199,6 +204,41 @@
       end
       return 1;
     endfunction
+
+    // --------------------------------------------------------------------------
+    // Flush order
+    // --------------------------------------------------------------------------
+
+    // Selections while blocks of a flush command and probe-hit blocks outside
+    // it both collect, from a clear turn, as labels C<n> and Z<n>. Entry s of
+    // probe_first is CTRL.PROBE_FIRST in the core at selection s, the last
+    // entry holding for the rest. A 1 clears the turn before the selection.
+    static function string flush_order(int first_command, int commands, int probes, bit probe_first [$]);
+      string order;
+      bit    turn;
+      bit    strict;
+      int    command;
+      int    probe;
+      order   = "";
+      turn    = 0;
+      command = 0;
+      probe   = 0;
+      for (int selection = 0; command < commands || probe < probes; selection++) begin
+        strict = probe_first[selection < probe_first.size() ? selection : probe_first.size() - 1];
+        if (strict)
+          turn = 0;
+        if (probe < probes && (!turn || command == commands)) begin
+          probe++;
+          order = {order, $sformatf(" Z%0d", probe)};
+          turn  = !strict && command < commands;
+        end else begin
+          order = {order, $sformatf(" C%0d", first_command + command)};
+          command++;
+          turn = 0;
+        end
+      end
+      return order;
+    endfunction
   endclass
 
   // --------------------------------------------------------------------------
