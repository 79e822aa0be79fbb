--- a/tb/imc_tb.sv
+++ b/tb/imc_tb.sv
@@ -2191,6 +2191,101 @@
     note($sformatf("ring_reset_commit: %0d of 41 cases failed", cases_failed));
   endtask
 
+  // Swaps against a sample clock restart
+
+  // Send a SWAP with the sample clock reset falling offset ns after the ring_clk edge that takes its last
+  // byte, and count the frames complete at that edge and at the fall. The writer counts a frame only if
+  // its last word is sampled before the first edge that samples the pin low, so the count at the fall is
+  // the old run's last.
+  task automatic swap_with_restart(real offset, int low_cycles, output logic [7:0] code,
+                                   output int frames_sent, output int frames_kept);
+    logic [23:0] rdata;
+    fork
+      request_with_reset(OP_WRITE, A_SWAP, 24'(rnd()), PIN_DFE, offset, low_cycles, code, rdata);
+      begin
+        wait (request_outstanding);
+        #10.0;
+        frames_sent = frames_done();
+        #(offset);
+        frames_kept = frames_done();
+
+        // Hold the new run's samples until the bench knows which set they use
+        swap_floor = 0;
+        swap_pending = 1;
+      end
+    join
+  endtask
+
+  // SWAP with the sample clock reset falling 20 to 90 ns after the last byte. A swap carried out takes
+  // effect at the first index that the old run admits after the request reaches the core, or else at the
+  // new run's index 0, and the new run uses the new set from index 0 either way. The bench cannot time the
+  // request's arrival at the core, so any index in the range that arrival allows is accepted.
+  task automatic run_swap_restart();
+    logic [7:0] code;
+    logic [23:0] status, index;
+    int frames_sent, frames_kept, first, last, kept_index, errors_before;
+    bit done;
+    string request, frames;
+    start_up();
+    error_limit = 2000;
+    ring_strict = 1;
+
+    // Enable different pairs in the two sets
+    configure(8'h33);
+    configure(8'hCC);
+    kept_index = int'(model.swap_index);
+
+    for (int step = 0; step <= 70; step++) begin
+      real offset = 20.0 + step;
+      request = $sformatf("SWAP, sample clock reset from %s", offset_text(offset));
+      errors_before = errors;
+
+      // Wait for a running window with no swap in progress
+      wait_swap_done();
+      wait_until_frame(40);
+
+      swap_with_restart(offset, 14, code, frames_sent, frames_kept);
+      if (code === 8'h00) ring_recover();
+
+      // Read back once the new run has admitted index 0
+      wait_until_frame(2);
+      read_when_up(A_STATUS, status);
+      read_when_up(A_SWAP_INDEX, index);
+      done = status[4] !== model.active;
+      judge_write(request, code, done, done ? $sformatf("ACTIVE_SET is now %b", status[4])
+                                            : $sformatf("ACTIVE_SET stays %b", status[4]));
+
+      // Accept 0, or an old run index from the first that can still be waiting at the last byte to the
+      // last that the old run's frames admit
+      first = (frames_sent - 1) & ~1;
+      last = (frames_kept & ~1) - 1;
+      frames = $sformatf("frames 0 to %0d complete before the restart, %0d at the last byte",
+                         frames_kept - 1, frames_sent);
+      if (done) begin
+        model.swap(0);
+        if (index != 0 && (int'(index) < first || int'(index) > last))
+          fail($sformatf("%s: SWAP_INDEX %0d, %s, expected 0%s", request, index, frames,
+                         first <= last ? $sformatf(" or %0d to %0d", first, last) : ""));
+      end else if (int'(index) != kept_index) begin
+        fail($sformatf("%s: SWAP_INDEX %0d after a swap not done, expected %0d kept", request, index,
+                       kept_index));
+      end
+      kept_index = int'(index);
+      swap_pending = 0;
+      note($sformatf("%s: %s, ACTIVE_SET %b, SWAP_INDEX %0d, %s", request, code_text(code), status[4], index,
+                     frames));
+
+      // Check the new run's first samples against the set now active
+      wait_until_frame(OUT_DELAY / 8 + 9);
+      wait_dfe(2);
+      if (last_checked < 7)
+        fail($sformatf("%s: samples of the new run checked only to %0d", request, last_checked));
+      if (errors > errors_before) cases_failed++;
+    end
+    wait_swap_done();
+    note($sformatf("swap_restart: %0d of 71 cases failed", cases_failed));
+  endtask
+
   task automatic run_random();
     start_up();
     garbage_bytes = 1;
@@ -2280,6 +2375,7 @@
       "ring_restart_status": run_ring_restart_status();
       "ring_restart_write": run_ring_restart_write();
       "ring_reset_commit": run_ring_reset_commit();
+      "swap_restart": run_swap_restart();
       default:       fail($sformatf("unknown test %s", test));
     endcase
     if (test == "workload" || test == "reset_ring" || test == "random") check_register_map();
