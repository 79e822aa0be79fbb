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
@@ -1407,6 +1428,319 @@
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
+  // Restarts and swaps against a full window
+
+  realtime core_rise = 0;
+  real release_phase = -1.0;
+  logic dfe_pin_seen = 1'b0;
+
+  always @(posedge core_clk) core_rise = $realtime;
+
+  function automatic real phase_of(realtime at);
+    real ahead = at - core_rise;
+    return ahead - core_period * $floor(ahead / core_period);
+  endfunction
+
+  // Record the core_clk phase of the first dfe_clk edge that samples the pin high
+  always @(posedge dfe_clk) begin
+    if (dfe_rst_n === 1'b1 && dfe_pin_seen !== 1'b1) release_phase = phase_of($realtime);
+    dfe_pin_seen = dfe_rst_n;
+  end
+
+  // Wait until a restart of low_cycles begun at the next negedge would be sampled high
+  // between phase and phase + 0.05 ns after a core_clk edge
+  task automatic wait_release_phase(int low_cycles, real phase);
+    real ahead;
+    do begin
+      @(negedge dfe_clk);
+      ahead = phase_of($realtime + ((low_cycles + 1) * 2.0345 + 1.017) * dfe_scale);
+    end while (ahead < phase || ahead >= phase + 0.05);
+  endtask
+
+  // Restart the sample clock domain from the present time, which need not be a dfe_clk
+  // edge. The checks of the new frame 0 start clean.
+  task automatic dfe_restart_now(int low_cycles = 12);
+    dfe_rst_n <= 0;
+    quiet_from = dfe_edge + 1;
+    quiet_until = dfe_edge + 3;
+    @(posedge dfe_clk);
+    @(negedge dfe_clk);
+    output_active = 0;
+    have_last = 0;
+    observed.delete();
+    check_queue.delete();
+
+    // Keep sending whole frames until the writer is held in reset, so that the frame cut
+    // short is not a framing error
+    @(posedge dfe_clk);
+    @(posedge dfe_clk);
+    source_mode = SRC_NOISE;
+    wait_dfe(low_cycles - 1);
+    model.new_epoch();
+    origin = dfe_edge + 5;
+    dfe_rst_n <= 1;
+    source_mode = SRC_RUN;
+    output_active = 1;
+    skip_lo = 1 << 30;
+    skip_hi = -1;
+    either_lo = 1 << 30;
+    either_hi = -1;
+    last_checked = -1;
+    note($sformatf("sample clock reset released, frame 0 at dfe edge %0d", origin));
+  endtask
+
+  // Pair 3 enabled by a swap while the window is full at 4.5 ns. Off in set 0, its streams
+  // skip to the end of the window and must wait there for the swap index. Streams 6 and 7
+  // land alone on branches 2 and 3, so a missing or doubled term shows at the output.
+  // Samples before the swap index may leave as zero with LATE, because the core is slowed
+  // until the window has been full for several frames.
+  task automatic run_skip_seven();
+    int branch_of [16];
+    int sent, index;
+    int slow_frames = 34;
+    logic [23:0] rdata;
+    pair_t value;
+    void'($value$plusargs("slow_frames=%d", slow_frames));
+    start_up();
+    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
+    for (int m = 0; m < TAPS; m++) stage_tap(m, random_tap());
+    stage_word(24'(rnd()));
+    for (int s = 0; s < 16; s++) branch_of[s] = s == 6 ? 2 : s == 7 ? 3 : s % 2;
+
+    // Pairs 0 and 1 on and pair 3 off in both sets, set 0 active
+    commit_branches(branch_of);
+    for (int p = 0; p < 8; p++)
+      write_pair(p, p == 3 ? '{enable: 1'b0, carrier_a: 3'd2, carrier_b: 3'd6} : random_pair(p < 2));
+    swap();
+    commit_branches(branch_of);
+    for (int p = 0; p < 8; p++) write_pair(p, model.pair_table[model.active][p]);
+    swap();
+    if (model.active != 0) fail("set 0 is not active");
+
+    // Shadow set 1 with pair 3 on
+    value = model.pair_table[model.active][3];
+    value.enable = 1'b1;
+    for (int p = 0; p < 8; p++) write_pair(p, p == 3 ? value : model.pair_table[model.active][p]);
+    wait_frames(10);
+    reg_write(A_STATUS, 24'h000007);
+
+    // Slow the core until the window is full
+    late_zeros = 0;
+    either_lo = (dfe_edge - origin - OUT_DELAY) / 8;
+    either_hi = 1 << 30;
+    core_period = 4.5;
+    note($sformatf("core clock at 4.5 ns for %0d frames", slow_frames));
+    wait_frames(slow_frames);
+
+    // Swap, and restore the core clock 40 ns after the last byte of the request, when the
+    // core has taken it
+    swap_floor = frames_done() - 24;
+    swap_pending = 1;
+    fork
+      reg_write(A_SWAP, 24'(rnd()));
+      begin
+        wait (request_outstanding);
+        sent = frames_done();
+        #40;
+        core_period = 1.0;
+      end
+    join
+    reg_read(A_SWAP_INDEX, rdata);
+    index = int'(rdata);
+    model.swap(index);
+    either_hi = index - 1;
+    swap_pending = 0;
+    note($sformatf("swap from index %0d, %0d frames complete at the request; core clock at 1.0 ns",
+                   index, sent));
+
+    // An index admitted without delay would be at least frame sent - 2
+    if (index > sent - 3)
+      fail($sformatf("swap index %0d with %0d frames complete: the window was not full", index, sent));
+    wait_until_frame(index + 40);
+    wait_frames(4);
+    if (last_checked < index + 20) fail("samples after the swap not checked");
+    note($sformatf("%0d branch values left as zero before the swap index", late_zeros));
+    expect_read(A_STATUS, {21'd0, late_zeros != 0, 2'b00}, 24'h000007);
+  endtask
+
+  // Sample clock restarts with the pin low for 200 cycles, released at five phases of
+  // core_clk. Each time the reader must take index 0 from the core, so sample 0 leaves at
+  // E(16, 3), and no sample is late.
+  task automatic run_restart_phase();
+    real phases [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
+    logic [15:0] want_i [4], want_q [4];
+    bit exact [4];
+    int streams;
+    bit nonzero;
+    start_up();
+    configure(8'hFF, 1);
+    wait_frames(10);
+    foreach (phases[i]) begin
+      reg_write(A_STATUS, 24'h000007);
+      wait_release_phase(200, phases[i]);
+      dfe_restart(200);
+      skip_lo = 1 << 30;
+      skip_hi = -1;
+      last_checked = -1;
+      wait_dfe(2);
+      note($sformatf("pin sampled high %0.3f ns after a core_clk edge", release_phase));
+      if (release_phase < phases[i] - 0.01 || release_phase > phases[i] + 0.06)
+        fail($sformatf("release at core_clk phase %0.3f ns, intended %0.2f ns", release_phase, phases[i]));
+
+      // Sample 0 must differ from zero, so that a sample left out shows
+      wait_frames(4);
+      model.expect_index(0, want_i, want_q, exact, streams);
+      nonzero = 0;
+      for (int b = 0; b < 4; b++) nonzero |= want_i[b] != 0 || want_q[b] != 0;
+      if (!nonzero) fail("sample 0 of the model is zero on every branch");
+      wait_frames(30);
+      if (last_checked < 12) fail($sformatf("samples after the restart checked only to %0d", last_checked));
+      expect_read(A_STATUS, 24'h000000, 24'h000006);
+    end
+  endtask
+
+  // Sample clock restarts while the core runs at 4.5 ns with a full window, so that
+  // retirements and terms are in flight. The pin falls one more core cycle after the start
+  // of a frame each time. The core clock returns to 1.0 ns at the release, so every sample
+  // from 0 on is exact, and none is late.
+  task automatic restart_busy(int step, int slow_frames);
+    skip_lo = (dfe_edge - origin - OUT_DELAY) / 8;
+    skip_hi = 1 << 30;
+    core_period = 4.5;
+    wait_frames(slow_frames);
+    do @(negedge dfe_clk); while ((dfe_edge - origin) % 8 != 0);
+    repeat (step) @(posedge core_clk);
+    #0.2;
+    note($sformatf("pin falls %0d core cycles into frame %0d", step, frames_done()));
+    dfe_restart_now(12);
+    core_period = 1.0;
+    wait_frames(4);
+    reg_write(A_STATUS, 24'h000007);
+    wait_frames(30);
+    if (last_checked < 12) fail($sformatf("samples after the restart checked only to %0d", last_checked));
+    expect_read(A_STATUS, 24'h000000, 24'h000007);
+  endtask
+
+  // Pair 0 alone, where retirement sets the pace, then eight and sixteen streams, where
+  // the terms of several indices are in the pipeline
+  task automatic run_restart_busy();
+    start_up();
+    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
+    configure(8'h01, 1);
+    wait_frames(10);
+    note("two streams");
+    for (int step = 0; step < 8; step++) restart_busy(step, 24);
+    configure(8'h0F);
+    wait_frames(10);
+    note("eight streams");
+    for (int step = 0; step < 4; step++) restart_busy(step, 10);
+    configure(8'hFF);
+    wait_frames(10);
+    note("sixteen streams");
+    for (int step = 0; step < 2; step++) restart_busy(step, 10);
+  endtask
+
+  // Sample clock restarts while the core holds after a core reset, at points through the
+  // hold, the first just before it. The core must restart at index 0: a swap takes effect at an index of the new
+  // frame count, the samples from it match, and no sample is late.
+  task automatic run_restart_hold();
+    int delays [6] = '{125, 135, 150, 165, 180, 190};
+    logic [7:0] code;
+    logic [23:0] rdata;
+    int n_now, tries;
+    realtime pin_low;
+    start_up();
+    configure(8'hFF, 1);
+    wait_frames(10);
+    foreach (delays[i]) begin
+      @(negedge dfe_clk);
+      n_now = (dfe_edge - origin - OUT_DELAY) / 8;
+      either_lo = n_now;
+      either_hi = n_now + 2;
+      model.core_reset(n_now + 3);
+      @(negedge core_clk);
+      core_rst_n <= 0;
+      pin_low = $realtime;
+      repeat (3) @(negedge core_clk);
+      core_rst_n <= 1;
+      #(delays[i] - ($realtime - pin_low));
+      note($sformatf("sample clock reset %0.1f ns after the core reset pin fell", $realtime - pin_low));
+      dfe_restart_now(12);
+
+      // Wait until the core takes requests
+      tries = 0;
+      do begin
+        ring_request(OP_READ, A_STATUS, 24'd0, code, rdata);
+        tries++;
+        if (code !== R_READ && code !== R_REFUSED) fail($sformatf("read after the restarts: code %02h", code));
+      end while (code !== R_READ && tries < 20);
+      if (code !== R_READ) fail("core still refuses requests after the restarts");
+      if (rdata !== 24'd0) fail($sformatf("STATUS %06h after the restarts, expected 000000", rdata));
+      check_frame_count();
+
+      for (int p = 0; p < 8; p++) write_pair(p, random_pair(1));
+      swap();
+      wait_until_frame(int'(model.swap_index) + 40);
+      if (last_checked < int'(model.swap_index) + 20) fail("samples after the swap not checked");
+      check_status(0, 0, 0);
+    end
+  endtask
+
   task automatic run_random();
     start_up();
     garbage_bytes = 1;
@@ -1485,6 +1819,11 @@
       "overload":    run_overload();
       "order":       run_order();
       "random":      run_random();
+      "window":      run_window();
+      "skip_seven":  run_skip_seven();
+      "restart_phase": run_restart_phase();
+      "restart_busy": run_restart_busy();
+      "restart_hold": run_restart_hold();
       default:       fail($sformatf("unknown test %s", test));
     endcase
     if (test == "workload" || test == "reset_ring" || test == "random") check_register_map();
