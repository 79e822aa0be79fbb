--- a/tb/imc_tb.sv
+++ b/tb/imc_tb.sv
@@ -86,6 +86,7 @@
   int unsigned seed = 1;
   int unsigned rng_state = 32'h1234_5679;
   int errors = 0;
+  int error_limit = 20;
   bit finished = 0;
 
   function automatic int unsigned rnd();
@@ -102,7 +103,7 @@
   task automatic fail(string text);
     errors++;
     $display("ERROR at %0t ps: %s", $time, text);
-    if (errors >= 20) finish_bench();
+    if (errors >= error_limit) finish_bench();
   endtask
 
   task automatic note(string text);
@@ -378,6 +379,9 @@
   bit garbage_bytes = 0;
   int ring_gap_percent = 0;
 
+  // Time every write against the 40-cycle limit, for runs that never leave a swap in progress
+  bit ring_strict = 0;
+
   always @(posedge ring_clk) ring_edge++;
 
   always @(negedge ring_clk) begin
@@ -451,7 +455,7 @@
     end
     ring_in_valid <= 0;
     ring_in_data <= 8'(rnd());
-    held = op == OP_WRITE && (addr == A_SWAP || addr == A_COMMIT || addr[7:3] == 5'b00010);
+    held = !ring_strict && op == OP_WRITE && (addr == A_SWAP || addr == A_COMMIT || addr[7:3] == 5'b00010);
     limit = held ? 1000 : 60;
     while (!response_ready && waited < limit) begin
       @(negedge ring_clk);
@@ -1741,6 +1745,452 @@
     end
   endtask
 
+  // Ring requests around a reset
+
+  typedef enum int {PIN_DFE, PIN_CORE} reset_pin_t;
+
+  localparam int ENTRY_STREAM = 5;
+
+  int dfe_low_edges = 0;
+  int core_low_edges = 0;
+  realtime core_released = 0;
+  int response_cycles = 0;
+  int cases_failed = 0;
+  bit entry_known = 0;
+
+  always @(posedge dfe_clk) if (dfe_rst_n === 1'b0) dfe_low_edges++;
+  always @(posedge core_clk) if (core_rst_n === 1'b0) core_low_edges++;
+
+  function automatic string offset_text(real offset);
+    return $sformatf("%s%0.1f ns", offset < 0.0 ? "-" : "+", offset < 0.0 ? -offset : offset);
+  endfunction
+
+  function automatic string code_text(logic [7:0] code);
+    if (code === 8'h00) return "no response";
+    return $sformatf("%02h after %0d cycles", code, response_cycles);
+  endfunction
+
+  // Pull the core reset pin low from now for the given core cycles
+  task automatic core_reset_now(int low_cycles);
+    int now_index = (dfe_edge - origin - OUT_DELAY) / 8;
+    either_lo = now_index;
+    either_hi = now_index + 2;
+    model.core_reset(now_index + 3);
+    core_low_edges = 0;
+    core_rst_n <= 0;
+    repeat (low_cycles) @(negedge core_clk);
+    core_rst_n <= 1;
+    core_released = $realtime;
+  endtask
+
+  // Send one request and pull a reset pin offset ns after the ring_clk edge that takes its last byte.
+  // The last byte is driven on a falling edge, so that edge comes 10 ns after request_outstanding rises.
+  task automatic request_with_reset(logic [7:0] op, logic [7:0] addr, logic [23:0] data, reset_pin_t pin,
+                                    real offset, int low_cycles, output logic [7:0] code,
+                                    output logic [23:0] rdata);
+    fork
+      ring_request(op, addr, data, code, rdata);
+      begin
+        wait (request_outstanding);
+        #(10.0 + offset);
+        if (pin == PIN_DFE) begin
+          dfe_low_edges = 0;
+          dfe_restart_now(low_cycles - 1);
+        end else begin
+          core_reset_now(low_cycles);
+        end
+      end
+    join
+    response_cycles = response_edge - last_request_edge;
+    if (pin == PIN_DFE && dfe_low_edges != low_cycles)
+      fail($sformatf("sample clock reset pin low for %0d edges, intended %0d", dfe_low_edges, low_cycles));
+    if (pin == PIN_CORE && core_low_edges < 2 * 64)
+      fail($sformatf("core reset pin low for %0d edges, under 2W", core_low_edges));
+  endtask
+
+  // Pulse the ring reset after a lost response
+  task automatic ring_recover();
+    @(negedge ring_clk);
+    ring_rst_n <= 0;
+    repeat (10) @(negedge ring_clk);
+    ring_rst_n <= 1;
+    clear_staged();
+    response_count = 0;
+    repeat (6) @(negedge ring_clk);
+    note("ring reset pulsed after the lost response");
+  endtask
+
+  // Read a core register, repeating while the core refuses
+  task automatic read_when_up(logic [7:0] addr, output logic [23:0] rdata);
+    logic [7:0] code;
+    int tries = 0;
+    do begin
+      ring_request(OP_READ, addr, 24'd0, code, rdata);
+      tries++;
+      if (code === 8'h00) ring_recover();
+    end while (code !== R_READ && tries < 40);
+    if (code !== R_READ) fail($sformatf("read %02h: code %02h after %0d tries, expected 82", addr, code, tries));
+  endtask
+
+  // Wait until no swap is in progress, so that no write is held
+  task automatic wait_swap_done();
+    logic [23:0] rdata;
+    int tries = 0;
+    do begin
+      read_when_up(A_STATUS, rdata);
+      tries++;
+    end while (rdata[3] !== 1'b0 && tries < 40);
+    if (rdata[3] !== 1'b0) fail("SWAP_BUSY stays high");
+    if (rdata[4] !== model.active) fail($sformatf("ACTIVE_SET %b, the bench expects %b", rdata[4], model.active));
+  endtask
+
+  // Hold the response code to what the block shows was done
+  task automatic judge_write(string request, logic [7:0] code, bit done, string seen);
+    if (code === 8'h00)
+      fail($sformatf("%s: no response within 40 ring cycles (%s)", request, seen));
+    else if (code === R_REFUSED && done)
+      fail($sformatf("%s: answered C0 (refused), but %s", request, seen));
+    else if (code === R_WRITE && !done)
+      fail($sformatf("%s: answered 81 (done), but %s", request, seen));
+    else if (code !== R_REFUSED && code !== R_WRITE)
+      fail($sformatf("%s: answered %02h (%s)", request, code, seen));
+  endtask
+
+  // Coefficient entries by macro: taps 0-1 and branch, taps 2-3, word and tap 4
+
+  function automatic coef_t mixed_entry(coef_t old_entry, coef_t new_entry, int groups);
+    coef_t entry = old_entry;
+    if (groups[0]) begin
+      entry.tap[0] = new_entry.tap[0];
+      entry.tap[1] = new_entry.tap[1];
+      entry.branch = new_entry.branch;
+    end
+    if (groups[1]) begin
+      entry.tap[2] = new_entry.tap[2];
+      entry.tap[3] = new_entry.tap[3];
+    end
+    if (groups[2]) begin
+      entry.tap[4] = new_entry.tap[4];
+      entry.word = new_entry.word;
+    end
+    return entry;
+  endfunction
+
+  function automatic string groups_text(int groups);
+    string names [3] = '{"taps 0-1 and branch", "taps 2-3", "word and tap 4"};
+    string text;
+    if (groups == 0) return "old entry";
+    if (groups == 7) return "new entry";
+    for (int g = 0; g < 3; g++) begin
+      if (g > 0) text = {text, ", "};
+      text = {text, names[g], groups[g] ? " new" : " old"};
+    end
+    return text;
+  endfunction
+
+  // Draw an entry that differs from old_entry in every field
+  function automatic coef_t fresh_entry(coef_t old_entry);
+    coef_t entry;
+    for (int m = 0; m < MAX_TAPS; m++) begin
+      entry.tap[m] = '0;
+      if (m < TAPS) do entry.tap[m] = random_tap(); while (entry.tap[m] == old_entry.tap[m]);
+    end
+    do entry.word = 24'(rnd()); while (entry.word == old_entry.word);
+    entry.branch = old_entry.branch + 2'd1;
+    return entry;
+  endfunction
+
+  function automatic coef_t silent_entry();
+    coef_t entry;
+    foreach (entry.tap[m]) entry.tap[m] = '0;
+    entry.word = 24'(rnd());
+    entry.branch = 2'd0;
+    return entry;
+  endfunction
+
+  task automatic stage_entry(coef_t entry);
+    for (int m = 0; m < TAPS; m++) stage_tap(m, entry.tap[m]);
+    stage_word(entry.word);
+    stage_branch(entry.branch);
+  endtask
+
+  // Put a known entry for stream 5 and silent taps for stream 4 into the shadow set
+  task automatic load_entries();
+    stage_entry(silent_entry());
+    commit(ENTRY_STREAM - 1);
+    stage_entry(fresh_entry(silent_entry()));
+    commit(ENTRY_STREAM);
+    entry_known = 1;
+  endtask
+
+  // True when rx of samples first to last matches the model with entry as stream s's
+  function automatic bit entry_fits(int s, coef_t entry, int first, int last);
+    logic [15:0] want_i [4], want_q [4];
+    bit exact [4];
+    int streams;
+    int config_index = model.config_at(first);
+    coef_t kept = model.timeline[config_index].coef[s];
+    bit fits = 1;
+    model.timeline[config_index].coef[s] = entry;
+    for (int n = first; n <= last && fits; n++) begin
+      if (!observed.exists(n)) begin
+        fits = 0;
+        break;
+      end
+      model.expect_index(n, want_i, want_q, exact, streams);
+      for (int b = 0; b < 4; b++)
+        if (exact[b] && (observed[n].i[b] !== want_i[b] || observed[n].q[b] !== want_q[b])) fits = 0;
+    end
+    model.timeline[config_index].coef[s] = kept;
+    return fits;
+  endfunction
+
+  // Swap the shadow set in and find which groups of stream s's entry rx shows as new, or -1 when no
+  // single mix of the two entries fits. The samples from the swap index wait in the queue meanwhile.
+  task automatic entry_groups(int s, coef_t old_entry, coef_t new_entry, output int groups);
+    int first, last, fitting;
+    coef_t entry;
+    swap();
+    swap_pending = 1;
+    first = int'(model.swap_index);
+    swap_floor = first;
+    last = first + TAPS + 2;
+    while ((check_queue.size() == 0 || check_queue[$] < last) && frames_done() < last + 24) @(negedge dfe_clk);
+    groups = -1;
+    fitting = 0;
+    for (int g = 0; g < 8; g++) begin
+      if (!entry_fits(s, mixed_entry(old_entry, new_entry, g), first, last)) continue;
+      if (fitting == 0) groups = g;
+      fitting++;
+    end
+    if (fitting > 1) groups = -1;
+
+    // Keep the model to what rx shows, and skip the samples when nothing fits
+    entry = groups >= 0 ? mixed_entry(old_entry, new_entry, groups) : new_entry;
+    model.coef_mem[model.active][s] = entry;
+    model.timeline[model.config_at(first)].coef[s] = entry;
+    entry_known = groups >= 0;
+    if (groups < 0) begin
+      skip_lo = first;
+      skip_hi = 1 << 30;
+    end
+    swap_pending = 0;
+  endtask
+
+  // Swap back to the set without the pair
+  task automatic swap_back();
+    swap();
+    if (!entry_known) skip_hi = int'(model.swap_index) - 1;
+  endtask
+
+  // Judge a commit from its response code and the entry in use
+  task automatic judge_commit(string request, logic [7:0] code, int groups);
+    if (groups < 0)
+      fail($sformatf("%s: code %02h, rx fits no single mix of the old and new entry", request, code));
+    else if (groups != 0 && groups != 7)
+      fail($sformatf("%s: code %02h, entry written in part (%s)", request, code, groups_text(groups)));
+    else
+      judge_write(request, code, groups == 7, groups == 7 ? "the new entry is in use" : "the old entry is in use");
+  endtask
+
+  // STATUS reads with the sample clock reset low for exactly 2W cycles
+  task automatic run_ring_restart_status();
+    logic [7:0] code;
+    logic [23:0] rdata, want;
+    string request;
+    int errors_before;
+    start_up();
+    error_limit = 1000;
+    ring_strict = 1;
+    configure(8'h01, 1);
+    wait_swap_done();
+    for (int step = 0; step <= 40; step++) begin
+      real offset = 28.0 + 0.2 * step;
+      request = $sformatf("STATUS read, sample clock reset from %s", offset_text(offset));
+      errors_before = errors;
+      request_with_reset(OP_READ, A_STATUS, 24'd0, PIN_DFE, offset, 8, code, rdata);
+      want = {19'd0, model.active, 4'd0};
+      if (code === 8'h00) begin
+        fail($sformatf("%s: no response within 40 ring cycles", request));
+        ring_recover();
+      end else if (code === R_READ && (rdata & 24'h00001F) !== want) begin
+        fail($sformatf("%s: STATUS %06h, expected %06h", request, rdata, want));
+      end else if (code !== R_READ && code !== R_REFUSED) begin
+        fail($sformatf("%s: answered %02h", request, code));
+      end
+      note($sformatf("%s: %s%s", request, code_text(code), code === R_READ ? $sformatf(", %06h", rdata) : ""));
+      if (errors > errors_before) cases_failed++;
+      wait_swap_done();
+    end
+    note($sformatf("ring_restart_status: %0d of 41 cases failed", cases_failed));
+  endtask
+
+  // Each kind of write reads back its own effect
+
+  task automatic swap_case(string request, real offset, int low_cycles);
+    logic [7:0] code;
+    logic [23:0] rdata, status, index;
+    bit done;
+    request_with_reset(OP_WRITE, A_SWAP, 24'(rnd()), PIN_DFE, offset, low_cycles, code, rdata);
+    if (code === 8'h00) ring_recover();
+    read_when_up(A_STATUS, status);
+    read_when_up(A_SWAP_INDEX, index);
+    done = status[4] !== model.active;
+    if (done) model.swap(int'(index));
+    judge_write(request, code, done, done ? $sformatf("ACTIVE_SET is now %b, SWAP_INDEX %0d", status[4], index)
+                                          : $sformatf("ACTIVE_SET stays %b", status[4]));
+    note($sformatf("%s: %s, ACTIVE_SET %b, SWAP_INDEX %0d", request, code_text(code), status[4], index));
+  endtask
+
+  task automatic pair_case(string request, int p, real offset, int low_cycles);
+    logic [7:0] code;
+    logic [23:0] rdata;
+    pair_t was = model.pair_table[!model.active][p];
+    pair_t value = was;
+    bit done;
+    value.enable = 1'b0;
+    value.carrier_a = was.carrier_a + 3'd1;
+    request_with_reset(OP_WRITE, A_PAIR_SHADOW + 8'(p), {17'd0, value}, PIN_DFE, offset, low_cycles, code, rdata);
+    if (code === 8'h00) ring_recover();
+    read_when_up(A_PAIR_SHADOW + 8'(p), rdata);
+    done = rdata === {17'd0, value};
+    if (!done && rdata !== {17'd0, was})
+      fail($sformatf("%s: PAIR_SHADOW %0d reads %02h, neither the old %02h nor the new %02h", request, p, rdata,
+                     was, value));
+    if (done) model.write_pair_shadow(p, value);
+    judge_write(request, code, done, done ? $sformatf("PAIR_SHADOW %0d holds the new %02h", p, value)
+                                          : $sformatf("PAIR_SHADOW %0d keeps %02h", p, was));
+    note($sformatf("%s: %s, PAIR_SHADOW %0d %02h", request, code_text(code), p, rdata));
+  endtask
+
+  task automatic clear_case(string request, real offset, int low_cycles);
+    logic [7:0] code;
+    logic [23:0] rdata;
+    int k = frames_done() + 2;
+    bit done;
+
+    // Set FRAME with a repeated carrier. Drop the fault at once, because a restart numbers the frames
+    // from 0 again.
+    faults[k] = FAULT_REPEAT;
+    wait_until_frame(k + 1);
+    faults.delete(k);
+    read_when_up(A_STATUS, rdata);
+    if (rdata[0] !== 1'b1) fail($sformatf("%s: FRAME not set by a bad frame, STATUS %06h", request, rdata));
+
+    request_with_reset(OP_WRITE, A_STATUS, 24'h000007, PIN_DFE, offset, low_cycles, code, rdata);
+    if (code === 8'h00) ring_recover();
+    read_when_up(A_STATUS, rdata);
+    done = rdata[0] === 1'b0;
+    judge_write(request, code, done, done ? "FRAME is clear" : "FRAME stays set");
+    note($sformatf("%s: %s, STATUS %06h", request, code_text(code), rdata));
+  endtask
+
+  task automatic commit_case(string request, real offset, int low_cycles);
+    logic [7:0] code;
+    logic [23:0] rdata;
+    coef_t old_entry, new_entry;
+    int groups;
+    if (!entry_known) load_entries();
+    old_entry = model.coef_mem[!model.active][ENTRY_STREAM];
+    new_entry = fresh_entry(old_entry);
+    stage_entry(new_entry);
+    wait_swap_done();
+
+    request_with_reset(OP_WRITE, A_COMMIT, 24'(ENTRY_STREAM), PIN_DFE, offset, low_cycles, code, rdata);
+    if (code === 8'h00) ring_recover();
+    wait_swap_done();
+    entry_groups(ENTRY_STREAM, old_entry, new_entry, groups);
+    judge_commit(request, code, groups);
+    note($sformatf("%s: %s, %s", request, code_text(code), groups < 0 ? "no fit" : groups_text(groups)));
+    swap_back();
+  endtask
+
+  // Writes with the sample clock reset falling from 10 ns before to 60 ns after the last byte
+  task automatic run_ring_restart_write();
+    string kinds [4] = '{"SWAP", "PAIR_SHADOW", "STATUS clear", "COMMIT"};
+    int low_cycles [2] = '{8, 12};
+    int errors_before;
+    int cases = 0;
+    start_up();
+    error_limit = 2000;
+    ring_strict = 1;
+    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
+    wait_frames(2);
+    foreach (kinds[k]) begin
+
+      // Turn pair 2 on in the shadow set alone, with stream 4 silent
+      if (kinds[k] == "COMMIT") begin
+        load_entries();
+        write_pair(ENTRY_STREAM / 2, '{enable: 1'b1, carrier_a: 3'd1, carrier_b: 3'd6});
+      end
+
+      foreach (low_cycles[l]) begin
+        note($sformatf("%s with the sample clock reset low for %0d cycles", kinds[k], low_cycles[l]));
+        for (int step = -10; step <= 60; step++) begin
+          string request = $sformatf("%s, sample clock reset %0d cycles from %s", kinds[k], low_cycles[l],
+                                     offset_text(real'(step)));
+          errors_before = errors;
+          wait_swap_done();
+          case (k)
+            0: swap_case(request, real'(step), low_cycles[l]);
+            1: pair_case(request, (step + 10) % 8, real'(step), low_cycles[l]);
+            2: clear_case(request, real'(step), low_cycles[l]);
+            default: commit_case(request, real'(step), low_cycles[l]);
+          endcase
+          if (errors > errors_before) cases_failed++;
+          cases++;
+        end
+      end
+    end
+    note($sformatf("ring_restart_write: %0d of %0d cases failed", cases_failed, cases));
+  endtask
+
+  // Commits with the core reset falling 30 to 70 ns after the last byte
+  task automatic run_ring_reset_commit();
+    logic [7:0] code;
+    logic [23:0] rdata;
+    coef_t old_entry, new_entry;
+    string request;
+    int errors_before, groups;
+    start_up();
+    error_limit = 1000;
+    ring_strict = 1;
+    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
+    load_entries();
+
+    for (int step = 0; step <= 40; step++) begin
+      real offset = 30.0 + step;
+      request = $sformatf("COMMIT, core reset from %s", offset_text(offset));
+      errors_before = errors;
+      if (!entry_known) load_entries();
+      old_entry = model.coef_mem[1][ENTRY_STREAM];
+      new_entry = fresh_entry(old_entry);
+      stage_entry(new_entry);
+      wait_swap_done();
+      if (model.active != 0) fail("set 0 is not active before the commit");
+
+      // Hold the pin low for 2W + 2 cycles
+      request_with_reset(OP_WRITE, A_COMMIT, 24'(ENTRY_STREAM), PIN_CORE, offset, 2 * 64 + 2, code, rdata);
+      if (code === 8'h00) ring_recover();
+
+      // Wait until the core takes requests, 2W + 64 cycles after the pin rises
+      if ($realtime < core_released + (2 * 64 + 64) * core_period)
+        #(core_released + (2 * 64 + 64) * core_period - $realtime);
+      read_when_up(A_STATUS, rdata);
+      if (rdata !== 24'd0) fail($sformatf("%s: STATUS %06h after the core reset, expected 000000", request, rdata));
+
+      // Turn pair 2 on in set 1 and swap it in
+      write_pair(ENTRY_STREAM / 2, '{enable: 1'b1, carrier_a: 3'd1, carrier_b: 3'd6});
+      entry_groups(ENTRY_STREAM, old_entry, new_entry, groups);
+      judge_commit(request, code, groups);
+      note($sformatf("%s: %s, %s", request, code_text(code), groups < 0 ? "no fit" : groups_text(groups)));
+      swap_back();
+      if (errors > errors_before) cases_failed++;
+    end
+    wait_swap_done();
+    note($sformatf("ring_reset_commit: %0d of 41 cases failed", cases_failed));
+  endtask
+
   task automatic run_random();
     start_up();
     garbage_bytes = 1;
@@ -1791,7 +2241,10 @@
 
   // Watchdog
   initial begin
-    #400us;
+    string name;
+    int limit_us = 400;
+    if ($value$plusargs("test=%s", name) && name.substr(0, 4) == "ring_") limit_us = 4000;
+    #(limit_us * 1us);
     fail("watchdog expired");
     finish_bench();
   end
@@ -1824,6 +2277,9 @@
       "restart_phase": run_restart_phase();
       "restart_busy": run_restart_busy();
       "restart_hold": run_restart_hold();
+      "ring_restart_status": run_ring_restart_status();
+      "ring_restart_write": run_ring_restart_write();
+      "ring_reset_commit": run_ring_reset_commit();
       default:       fail($sformatf("unknown test %s", test));
     endcase
     if (test == "workload" || test == "reset_ring" || test == "random") check_register_map();
