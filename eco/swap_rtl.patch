--- a/rtl/imc_config.sv
+++ b/rtl/imc_config.sv
@@ -244,6 +244,27 @@
     end
   end
 
+  // Index S still to be admitted, or lost to a restart
+  // A restart that comes before S is admitted discards S, and the new run's
+  // first index, 0, is the first to use the new set.
+  logic swap_wait;
+  logic swap_lost;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      swap_wait <= 1'b0;
+      swap_lost <= 1'b0;
+    end else if (swap_exec) begin
+      swap_wait <= !restarting;
+      swap_lost <= restarting;
+    end else if (restarting) begin
+      swap_wait <= 1'b0;
+      swap_lost <= swap_lost || swap_wait;
+    end else if (admit_index != swap_index) begin
+      swap_wait <= 1'b0;
+    end
+  end
+
   // Status bits
   // Let a new event win over a clear in the same cycle.
   logic [2:0] status;
@@ -288,7 +309,7 @@
           code = is_write ? CODE_WRITE : CODE_READ;
         end
         ADDR_SWAP_INDEX: begin
-          read_data = swap_index;
+          read_data = swap_lost ? 24'h0 : swap_index;
           code = is_write ? CODE_ERROR : CODE_READ;
         end
         ADDR_FRAME_COUNT: begin
