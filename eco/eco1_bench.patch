--- a/tb/imc_tb.sv
+++ b/tb/imc_tb.sv
@@ -242,6 +242,7 @@
   int swap_floor = 0;
   int skip_lo = 1 << 30, skip_hi = -1;
   int either_lo = 1 << 30, either_hi = -1;
+  int late_zeros = 0;
   int measure_lo = 1 << 30, measure_hi = -1;
   longint terms_correct = 0;
   int samples_checked = 0;
@@ -307,7 +308,10 @@
         continue;
       end
       ok = seen_i === want_i[b] && seen_q === want_q[b];
-      if (!ok && n >= either_lo && n <= either_hi && seen_i === 16'd0 && seen_q === 16'd0) ok = 1;
+      if (!ok && n >= either_lo && n <= either_hi && seen_i === 16'd0 && seen_q === 16'd0) begin
+        ok = 1;
+        late_zeros++;
+      end
       if (!ok)
         fail($sformatf("sample %0d branch %0d: rx %0d %0d, model %0d %0d", n, b,
                        $signed(seen_i), $signed(seen_q), $signed(want_i[b]), $signed(want_q[b])));
@@ -776,6 +780,23 @@
     wait_frames(30);
     expect_read(A_STATUS, 24'h000000, 24'h000002);
     if (last_checked < 40) fail("no output after the restart with the core slowed");
+
+    // Restart with the core at 4.5 ns for 24 frames. The window fills, and the newest
+    // index must issue at its end. No term may be dropped, and a zero among the first
+    // samples must set LATE.
+    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
+    reg_write(A_STATUS, 24'h000007);
+    late_zeros = 0;
+    core_period = 4.5;
+    dfe_restart(12);
+    note("core clock at 4.5 ns from the restart");
+    wait_frames(24);
+    core_period = 1.0;
+    note("core clock at 1.0 ns");
+    wait_frames(30);
+    note($sformatf("%0d branch values left as zero among samples 0 to 7", late_zeros));
+    expect_read(A_STATUS, {21'd0, late_zeros != 0, 2'b00}, 24'h000006);
+    if (last_checked < 40) fail("no output after the restart with the core at 4.5 ns");
   endtask
 
   task automatic run_reset_core();
@@ -1407,6 +1428,61 @@
     check_status(0, 0, 0);
   endtask
 
+  // A full window after a core reset. With the core at 40 ns and the sample clock slowed
+  // 16 times, the 64-cycle hold spans about ten frames, so the core admits eight indices
+  // before it retires one. Pair 0, swapped in as soon as the core takes requests, starts
+  // at an index that the core admits at the end of a full window.
+  task automatic run_window();
+    logic [7:0] code;
+    logic [23:0] rdata;
+    int n_now, tries, last;
+    realtime released;
+    pair_t value;
+    start_up();
+    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
+    configure(8'h01, 1);
+    wait_frames(10);
+
+    // Slow both clocks
+    core_period = 40.0;
+    dfe_scale = 16.0;
+    note("core clock at 40 ns, sample clock at 1/16");
+    wait_frames(4);
+
+    // Reset the core; zeros from the samples that leave after the pin falls
+    @(negedge dfe_clk);
+    n_now = (dfe_edge - origin - OUT_DELAY) / 8;
+    either_lo = n_now;
+    either_hi = n_now + 2;
+    model.core_reset(n_now + 3);
+    core_rst_n <= 0;
+    repeat (3) @(negedge core_clk);
+    core_rst_n <= 1;
+    released = $realtime;
+    note($sformatf("core reset at frame %0d", frames_done()));
+
+    // Enable pair 0 once the core takes requests (2W + 64 cycles after the pin rises)
+    #((2 * 64 + 64 + 2) * core_period - ($realtime - released));
+    value = '{enable: 1'b1, carrier_a: 3'd1, carrier_b: 3'd5};
+    tries = 0;
+    do begin
+      ring_request(OP_WRITE, A_PAIR_SHADOW, {17'd0, value}, code, rdata);
+      tries++;
+      if (code !== R_REFUSED && code !== R_WRITE) fail($sformatf("write after core reset: code %02h", code));
+    end while (code === R_REFUSED && tries < 20);
+    if (code !== R_WRITE) fail("core still refuses requests after its reset");
+    model.write_pair_shadow(0, value);
+    swap();
+    last = int'(model.swap_index) + 12;
+    note($sformatf("pair 0 from index %0d after %0d tries, frame %0d", model.swap_index, tries, frames_done()));
+    wait_until_frame(last + 17);
+    if (last_checked < last) fail("samples after the swap behind the hold not checked");
+    core_period = 1.0;
+    dfe_scale = 1.0;
+    wait_frames(20);
+    check_status(0, 0, 0);
+  endtask
+
   task automatic run_random();
     start_up();
     garbage_bytes = 1;
@@ -1485,6 +1561,7 @@
       "overload":    run_overload();
       "order":       run_order();
       "random":      run_random();
+      "window":      run_window();
       default:       fail($sformatf("unknown test %s", test));
     endcase
     if (test == "workload" || test == "reset_ring" || test == "random") check_register_map();
