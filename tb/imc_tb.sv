// Markeb-IMC top-level testbench

`timescale 1ns/1ps

module imc_tb;
  import imc_model_pkg::*;

  localparam logic [7:0] OP_WRITE = 8'h01, OP_READ = 8'h02;
  localparam logic [7:0] R_WRITE = 8'h81, R_READ = 8'h82, R_REFUSED = 8'hC0, R_ERROR = 8'hC1;
  localparam logic [7:0] A_ID = 8'h00, A_STATUS = 8'h01, A_SWAP = 8'h02, A_SWAP_INDEX = 8'h03;
  localparam logic [7:0] A_FRAME_COUNT = 8'h04, A_COMMIT = 8'h05, A_PAIR_SHADOW = 8'h10;
  localparam logic [7:0] A_PAIR_ACTIVE = 8'h18, A_STAGE_TAP = 8'h80, A_STAGE_WORD = 8'h85;
  localparam logic [7:0] A_STAGE_BRANCH = 8'h86;
  localparam int OUT_DELAY = 8 * 16 + 3;

  // Clocks and resets
  real core_period = 1.0;
  logic core_clk = 0, dfe_clk = 0, ring_clk = 0, scan_clk = 0;
  logic core_rst_n = 0, dfe_rst_n = 0, ring_rst_n = 0;

  initial begin
    #0.137;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Alternate 2.034 and 2.035 ns so that the mean period is 2.0345 ns
  real dfe_scale = 1.0;

  initial begin
    #0.311;
    forever begin
      #(1.017 * dfe_scale) dfe_clk = 1;
      #(1.017 * dfe_scale) dfe_clk = 0;
      #(1.017 * dfe_scale) dfe_clk = 1;
      #(1.018 * dfe_scale) dfe_clk = 0;
    end
  end

  initial begin
    #3.703;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // Device under test
  logic [15:0] tx_i = '0, tx_q = '0;
  logic [2:0]  tx_carrier = '0;
  logic        tx_valid = 0;
  logic [15:0] rx_i, rx_q;
  logic [1:0]  rx_branch;
  logic        rx_valid;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [9:0]  scan_out;

  imc dut (
    .core_clk       (core_clk),
    .dfe_clk        (dfe_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .dfe_rst_n      (dfe_rst_n),
    .ring_rst_n     (ring_rst_n),
    .tx_i           (tx_i),
    .tx_q           (tx_q),
    .tx_carrier     (tx_carrier),
    .tx_valid       (tx_valid),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .rx_branch      (rx_branch),
    .rx_valid       (rx_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // Bench state
  imc_model model = new();
  string test = "workload";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5679;
  int errors = 0;
  bit finished = 0;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned rnd_range(int unsigned lo, int unsigned hi);
    return lo + rnd() % (hi - lo + 1);
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
    if (errors >= 20) finish_bench();
  endtask

  task automatic note(string text);
    $display("[%0t ps] %s", $time, text);
  endtask

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Transmit source

  typedef enum int {SRC_IDLE, SRC_NOISE, SRC_RUN} source_mode_t;
  typedef enum int {FAULT_NONE, FAULT_REPEAT, FAULT_MISSING, FAULT_NOT_FIRST} fault_t;

  source_mode_t source_mode = SRC_IDLE;
  int dfe_edge = 0;
  int origin = 1 << 30;
  int amplitude_shift [8];
  fault_t faults [int];
  realtime frame_time [int];
  bit          frame_valid [8];
  logic [2:0]  frame_carrier [8];
  logic [31:0] frame_data [8];

  always @(posedge dfe_clk) begin
    dfe_edge++;
    if (dfe_edge >= origin && (dfe_edge - origin) % 8 == 0) frame_time[(dfe_edge - origin) / 8] = $realtime;
  end

  function automatic int frames_done();
    if (dfe_edge < origin) return 0;
    return (dfe_edge - origin + 1) / 8;
  endfunction

  function automatic logic [31:0] random_sample(int carrier);
    logic [15:0] i, q;
    i = 16'($signed(16'(rnd())) >>> amplitude_shift[carrier]);
    q = 16'($signed(16'(rnd())) >>> amplitude_shift[carrier]);
    if (i == 0 && q == 0) i = 16'd1;
    return {i, q};
  endfunction

  // Build frame k with its carrier order, samples and any injected fault
  task automatic build_frame(int k);
    int order [8];
    fault_t fault = faults.exists(k) ? faults[k] : FAULT_NONE;
    for (int c = 0; c < 8; c++) order[c] = c;
    for (int c = 7; c > 1; c--) begin
      int j = 1 + rnd() % c;
      int t = order[c];
      order[c] = order[j];
      order[j] = t;
    end
    for (int c = 0; c < 8; c++) begin
      frame_valid[c] = 1;
      frame_carrier[c] = 3'(order[c]);
      frame_data[c] = random_sample(order[c]);
      model.set_sample(k, order[c], frame_data[c]);
    end
    case (fault)
      FAULT_REPEAT: begin
        model.mark_damaged(k, order[7]);
        frame_carrier[7] = frame_carrier[6];
        frame_data[7] = random_sample(order[6]);
      end
      FAULT_MISSING: begin
        model.mark_damaged(k, order[5]);
        frame_valid[5] = 0;
      end
      FAULT_NOT_FIRST: begin
        frame_carrier[0] = frame_carrier[3];
        frame_data[0] = frame_data[3];
        frame_carrier[3] = 3'd0;
        frame_data[3] = model.sample(k, 0);
      end
      default: ;
    endcase
  endtask

  always @(negedge dfe_clk) begin
    int e;
    int c;
    e = dfe_edge + 1;
    case (source_mode)
      SRC_RUN: begin
        if (e >= origin) begin
          c = (e - origin) % 8;
          if (c == 0) build_frame((e - origin) / 8);
          tx_valid <= frame_valid[c];
          tx_carrier <= frame_carrier[c];
          {tx_i, tx_q} <= frame_valid[c] ? frame_data[c] : 32'(rnd());
        end else begin
          tx_valid <= 1;
          tx_carrier <= 3'd0;
          {tx_i, tx_q} <= 32'(rnd());
        end
      end
      SRC_NOISE: begin
        tx_valid <= 1;
        tx_carrier <= 3'd0;
        {tx_i, tx_q} <= 32'(rnd());
      end
      default: begin
        tx_valid <= 0;
        tx_carrier <= 3'(rnd());
        {tx_i, tx_q} <= 32'(rnd());
      end
    endcase
  end

  // Receive monitor and checker

  typedef struct {
    logic [15:0] i [4];
    logic [15:0] q [4];
  } observed_t;

  observed_t observed [int];
  int check_queue [$];
  bit dfe_checking = 0;
  bit output_active = 0;
  int quiet_from = 1 << 30;
  int quiet_until = -1;
  bit have_last = 0;
  logic [15:0] last_i, last_q;
  logic [1:0]  last_branch;
  bit swap_pending = 0;
  int swap_floor = 0;
  int skip_lo = 1 << 30, skip_hi = -1;
  int either_lo = 1 << 30, either_hi = -1;
  int measure_lo = 1 << 30, measure_hi = -1;
  longint terms_correct = 0;
  int samples_checked = 0;
  int samples_exact = 0;
  int samples_nonzero = 0;
  int last_checked = -1;

  // Where one stream alone lands on a branch, a zero output is its dropped term
  bit infer_drops = 0;
  int solo_dropped [16];
  int solo_kept [16];
  int doubtful [4] = '{-1, -1, -1, -1};

  task automatic infer_branch(int n, int b, logic [15:0] seen_i, logic [15:0] seen_q);
    logic [15:0] want_i [4], want_q [4];
    bit exact [4];
    int streams;
    int s = model.solo_stream(n, b);
    if (s < 0) return;
    model.expect_index(n, want_i, want_q, exact, streams);
    if (seen_i !== want_i[b] || seen_q !== want_q[b]) begin
      if (seen_i === 16'd0 && seen_q === 16'd0) begin
        model.mark_dropped(s, n);
        solo_dropped[s]++;
        return;
      end
      // Take an earlier zero that was also a valid output as a drop
      if (doubtful[b] >= 0 && n - doubtful[b] < TAPS) begin
        model.mark_dropped(s, doubtful[b]);
        model.expect_index(n, want_i, want_q, exact, streams);
        solo_kept[s]--;
        solo_dropped[s]++;
        doubtful[b] = -1;
      end
      if (seen_i !== want_i[b] || seen_q !== want_q[b]) begin
        fail($sformatf("overload sample %0d branch %0d: rx %0d %0d, model %0d %0d or zero", n, b,
                       $signed(seen_i), $signed(seen_q), $signed(want_i[b]), $signed(want_q[b])));
        return;
      end
    end
    if (want_i[b] === 16'd0 && want_q[b] === 16'd0) doubtful[b] = n;
    solo_kept[s]++;
  endtask

  task automatic check_sample(int n);
    logic [15:0] want_i [4], want_q [4];
    bit exact [4];
    int streams;
    bit all_ok = 1;
    model.expect_index(n, want_i, want_q, exact, streams);
    samples_checked++;
    last_checked = n;
    for (int b = 0; b < 4; b++) begin
      logic [15:0] seen_i = observed[n].i[b], seen_q = observed[n].q[b];
      bit ok;
      if (n >= skip_lo && n <= skip_hi) begin
        all_ok = 0;
        if (infer_drops) infer_branch(n, b, seen_i, seen_q);
        continue;
      end
      if (!exact[b]) begin
        all_ok = 0;
        continue;
      end
      ok = seen_i === want_i[b] && seen_q === want_q[b];
      if (!ok && n >= either_lo && n <= either_hi && seen_i === 16'd0 && seen_q === 16'd0) ok = 1;
      if (!ok)
        fail($sformatf("sample %0d branch %0d: rx %0d %0d, model %0d %0d", n, b,
                       $signed(seen_i), $signed(seen_q), $signed(want_i[b]), $signed(want_q[b])));
      if (want_i[b] != 0 || want_q[b] != 0) samples_nonzero++;
      all_ok &= ok;
    end
    if (all_ok) samples_exact++;
    if (all_ok && n >= measure_lo && n <= measure_hi) terms_correct += streams;
    observed.delete(n);
    if (n % 64 == 0) model.prune(n - 16);
  endtask

  task automatic drain_checks();
    while (check_queue.size() > 0 && (!swap_pending || check_queue[0] < swap_floor))
      check_sample(check_queue.pop_front());
  endtask

  always @(negedge dfe_clk) begin
    int e, n, b;
    bit want_valid;
    e = dfe_edge;
    want_valid = 0;
    n = 0;
    b = 0;
    if (dfe_checking) begin
      if (output_active && e >= origin + OUT_DELAY && (e - origin - OUT_DELAY) % 2 == 0) begin
        want_valid = 1;
        n = (e - origin - OUT_DELAY) / 8;
        b = ((e - origin - OUT_DELAY) % 8) / 2;
      end
      if (e >= quiet_from && e <= quiet_until) begin
        if (rx_valid !== 1'b0 && rx_valid !== 1'b1) fail("rx_valid unknown during a reset");
      end else if (rx_valid !== want_valid) begin
        fail($sformatf("rx_valid %b at dfe edge %0d, expected %b", rx_valid, e - origin, want_valid));
      end else if (want_valid) begin
        if (rx_branch !== 2'(b)) fail($sformatf("rx_branch %0d for sample %0d, expected %0d", rx_branch, n, b));
        observed[n].i[b] = rx_i;
        observed[n].q[b] = rx_q;
        if (b == 3) check_queue.push_back(n);
        last_i = rx_i;
        last_q = rx_q;
        last_branch = rx_branch;
        have_last = 1;
      end else if (have_last) begin
        if (rx_i !== last_i || rx_q !== last_q || rx_branch !== last_branch)
          fail($sformatf("rx data changed with rx_valid low at dfe edge %0d", e - origin));
      end
      drain_checks();
    end
  end

  // Ring master

  int ring_edge = 0;
  bit ring_checking = 0;
  bit request_outstanding = 0;
  bit response_abort_ok = 0;
  int last_request_edge = 0;
  realtime last_request_time = 0;
  int response_edge = 0;
  int response_count = 0;
  bit response_ready = 0;
  logic [7:0] response [5];
  bit garbage_bytes = 0;
  int ring_gap_percent = 0;

  always @(posedge ring_clk) ring_edge++;

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if (ring_out_valid === 1'b1) begin
        if (!request_outstanding) begin
          fail("ring_out_valid with no request outstanding");
        end else begin
          if (response_count == 0) response_edge = ring_edge;
          response[response_count] = ring_out_data;
          response_count++;
          if (response_count == 5) begin
            response_ready = 1;
            response_count = 0;
          end
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end else if (response_count != 0) begin
        if (!response_abort_ok) fail("response bytes not on consecutive cycles");
        response_count = 0;
      end
    end
  end

  task automatic ring_byte(logic [7:0] value);
    while (rnd() % 100 < ring_gap_percent) begin
      @(negedge ring_clk);
      ring_in_valid <= 0;
      ring_in_data <= 8'(rnd());
    end
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= value;
  endtask

  // Serve requests one at a time, so that the byte sequence exists once
  logic [7:0]  request_op, request_addr, reply_code;
  logic [23:0] request_data, reply_data;
  bit          request_go = 0, request_done = 0;

  initial begin
    forever begin
      @(negedge ring_clk);
      if (request_go) serve_request();
    end
  end

  task automatic serve_request();
    int waited = 0;
    int limit;
    bit held;
    logic [7:0] op = request_op, addr = request_addr;
    logic [23:0] data = request_data;
    request_go = 0;
    ring_in_valid <= 1;
    ring_in_data <= op;
    ring_byte(addr);
    ring_byte(data[23:16]);
    ring_byte(data[15:8]);
    ring_byte(data[7:0]);
    last_request_edge = ring_edge + 1;
    last_request_time = $realtime;
    response_ready = 0;
    request_outstanding = 1;
    @(negedge ring_clk);
    if (garbage_bytes && rnd() % 4 == 0) begin
      ring_in_valid <= 1;
      ring_in_data <= OP_READ;
      @(negedge ring_clk);
    end
    ring_in_valid <= 0;
    ring_in_data <= 8'(rnd());
    held = op == OP_WRITE && (addr == A_SWAP || addr == A_COMMIT || addr[7:3] == 5'b00010);
    limit = held ? 1000 : 60;
    while (!response_ready && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    reply_code = 8'h00;
    reply_data = '0;
    request_outstanding = 0;
    if (!response_ready) begin
      fail($sformatf("no response to op %02h addr %02h", op, addr));
    end else begin
      response_ready = 0;
      reply_code = response[0];
      reply_data = {response[2], response[3], response[4]};
      if (response_edge - last_request_edge > 40 && !held)
        fail($sformatf("response to %02h/%02h began %0d ring cycles after the request",
                       op, addr, response_edge - last_request_edge));
      if (response[1] !== addr) fail($sformatf("response address %02h, expected %02h", response[1], addr));
      if (reply_code === R_WRITE && reply_data !== data)
        fail($sformatf("write response data %06h, expected the request's %06h", reply_data, data));
      if ((reply_code === R_REFUSED || reply_code === R_ERROR) && reply_data !== 24'd0)
        fail($sformatf("refused or error response carries data %06h", reply_data));
    end
    repeat (rnd() % 2) @(negedge ring_clk);
    request_done = 1;
  endtask

  // Send one request and return its response; code 0 means none came
  task automatic ring_request(logic [7:0] op, logic [7:0] addr, logic [23:0] data,
                              output logic [7:0] code, output logic [23:0] rdata);
    request_op = op;
    request_addr = addr;
    request_data = data;
    request_done = 0;
    request_go = 1;
    while (!request_done) @(negedge ring_clk);
    code = reply_code;
    rdata = reply_data;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [23:0] data);
    logic [7:0] code;
    logic [23:0] rdata;
    ring_request(OP_WRITE, addr, data, code, rdata);
    if (code !== R_WRITE) fail($sformatf("write %02h: code %02h, expected 81", addr, code));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [23:0] rdata);
    logic [7:0] code;
    ring_request(OP_READ, addr, 24'(rnd()), code, rdata);
    if (code !== R_READ) fail($sformatf("read %02h: code %02h, expected 82", addr, code));
  endtask

  task automatic expect_read(logic [7:0] addr, logic [23:0] want, logic [23:0] mask = 24'hFFFFFF);
    logic [23:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (want & mask))
      fail($sformatf("read %02h: %06h, expected %06h (mask %06h)", addr, rdata, want, mask));
  endtask

  task automatic expect_code(logic [7:0] op, logic [7:0] addr, logic [23:0] data, logic [7:0] want);
    logic [7:0] code;
    logic [23:0] rdata;
    ring_request(op, addr, data, code, rdata);
    if (code !== want) fail($sformatf("op %02h addr %02h: code %02h, expected %02h", op, addr, code, want));
  endtask

  // Configuration through the ring

  coef_t staged;

  task automatic clear_staged();
    foreach (staged.tap[m]) staged.tap[m] = '0;
    staged.word = '0;
    staged.branch = '0;
  endtask

  function automatic logic [21:0] random_tap();
    logic [10:0] hr = 11'($signed(11'(rnd())) >>> rnd_range(0, 3));
    logic [10:0] hi = 11'($signed(11'(rnd())) >>> rnd_range(0, 3));
    return {hr, hi};
  endfunction

  task automatic stage_tap(int m, logic [21:0] value);
    reg_write(A_STAGE_TAP + 8'(m), {2'(rnd()), value});
    staged.tap[m] = value;
  endtask

  task automatic stage_word(logic [23:0] value);
    reg_write(A_STAGE_WORD, value);
    staged.word = value;
  endtask

  task automatic stage_branch(logic [1:0] value);
    reg_write(A_STAGE_BRANCH, {22'(rnd()), value});
    staged.branch = value;
  endtask

  bit committed [2][16];

  task automatic commit(int stream);
    reg_write(A_COMMIT, {20'(rnd()), 4'(stream)});
    model.commit(stream, staged);
    committed[!model.active][stream] = 1;
  endtask

  // Commit the staged values to every given stream that has no shadow entry yet;
  // the coefficient memories start with unknown contents
  task automatic fill_shadow(logic [15:0] streams);
    for (int s = 0; s < 16; s++) if (streams[s] && !committed[!model.active][s]) commit(s);
  endtask

  function automatic logic [15:0] shadow_streams();
    logic [15:0] streams = '0;
    for (int s = 0; s < 16; s++) streams[s] = model.pair_table[!model.active][s / 2].enable;
    return streams;
  endfunction

  task automatic write_pair(int p, pair_t value);
    reg_write(A_PAIR_SHADOW + 8'(p), {17'(rnd()), value});
    model.write_pair_shadow(p, value);
  endtask

  // Load random coefficients into the shadow entries of the given streams
  task automatic load_coefs(logic [15:0] streams, bit full = 0);
    bit first = 1;
    for (int s = 0; s < 16; s++) begin
      if (!streams[s]) continue;
      if (first || full) begin
        for (int m = 0; m < TAPS; m++) stage_tap(m, random_tap());
        stage_branch(2'(rnd()));
      end else begin
        if (rnd() % 2 == 0) stage_tap(rnd() % TAPS, random_tap());
        if (rnd() % 2 == 0) stage_branch(2'(rnd()));
      end
      stage_word(24'(rnd()));
      commit(s);
      first = 0;
    end
  endtask

  function automatic pair_t random_pair(bit enable);
    pair_t p;
    p.enable = enable;
    p.carrier_a = 3'(rnd());
    p.carrier_b = 3'(rnd());
    if (p.carrier_b == p.carrier_a) p.carrier_b = p.carrier_a + 3'd1;
    return p;
  endfunction

  // Pair p on carriers p and 7 - p, or the reverse, so that every carrier bit takes both values
  function automatic pair_t carrier_pattern(int p, bit reverse);
    pair_t value;
    value.enable = 1'b1;
    value.carrier_a = reverse ? 3'(7 - p) : 3'(p);
    value.carrier_b = reverse ? 3'(p) : 3'(7 - p);
    return value;
  endfunction

  // Request a swap and take its index from SWAP_INDEX
  task automatic swap(bit check_bounds = 1);
    logic [23:0] index;
    int frames_before;
    fill_shadow(shadow_streams());
    swap_floor = frames_done() - 24;
    if (swap_floor < 0) swap_floor = 0;
    swap_pending = 1;
    frames_before = frames_done();
    reg_write(A_SWAP, 24'(rnd()));
    reg_read(A_SWAP_INDEX, index);
    if (check_bounds && (int'(index) < frames_before - 2 || int'(index) > frames_done() + 2))
      fail($sformatf("SWAP_INDEX %0d outside frames %0d to %0d", index, frames_before, frames_done()));
    model.swap(int'(index));
    swap_pending = 0;
    note($sformatf("swap from index %0d, active set %0d", index, model.active));
  endtask

  task automatic check_pairs();
    for (int p = 0; p < 8; p++) begin
      expect_read(A_PAIR_ACTIVE + 8'(p), 24'(model.pair_table[model.active][p]));
      expect_read(A_PAIR_SHADOW + 8'(p), 24'(model.pair_table[!model.active][p]));
    end
  endtask

  // Check the sticky bits and the active set; busy is not predictable here
  task automatic check_status(bit frame, bit drop, bit late, bit frame_known = 1);
    logic [23:0] want = {19'd0, model.active, 1'b0, late, drop, frame};
    logic [23:0] mask = frame_known ? 24'hFFFFF7 : 24'hFFFFF6;
    expect_read(A_STATUS, want, mask);
  endtask

  // Load a full configuration of the given pairs and swap it in
  task automatic configure(logic [7:0] pairs, bit full = 0);
    logic [15:0] streams = '0;
    for (int p = 0; p < 8; p++) if (pairs[p]) streams[2 * p +: 2] = 2'b11;
    load_coefs(streams, full);
    for (int p = 0; p < 8; p++) write_pair(p, random_pair(pairs[p]));
    swap();
  endtask

  // Reset sequences

  task automatic wait_dfe(int cycles);
    repeat (cycles) @(negedge dfe_clk);
  endtask

  task automatic wait_frames(int frames);
    wait_dfe(8 * frames);
  endtask

  task automatic wait_until_frame(int k);
    while (frames_done() <= k) @(negedge dfe_clk);
  endtask

  // Check FRAME_COUNT against the frames sent around the read
  task automatic check_frame_count();
    logic [23:0] count;
    int frames_before = frames_done();
    reg_read(A_FRAME_COUNT, count);
    if (int'(count) < frames_before - 2 || int'(count) > frames_done())
      fail($sformatf("FRAME_COUNT %0d outside frames %0d to %0d", count, frames_before, frames_done()));
  endtask

  // Restart the sample clock domain; the pin is low while carrier-0 words arrive
  task automatic dfe_restart(int low_cycles = 12);
    @(negedge dfe_clk);
    while (check_queue.size() > 0) @(negedge dfe_clk);
    dfe_rst_n <= 0;
    quiet_from = dfe_edge + 1;
    quiet_until = dfe_edge + 3;
    source_mode = SRC_NOISE;
    @(negedge dfe_clk);
    output_active = 0;
    have_last = 0;
    observed.delete();
    check_queue.delete();
    wait_dfe(low_cycles - 1);
    model.new_epoch();
    origin = dfe_edge + 5;
    dfe_rst_n <= 1;
    source_mode = SRC_RUN;
    output_active = 1;
    note($sformatf("sample clock reset released, frame 0 at dfe edge %0d", origin));
  endtask

  task automatic start_up();
    for (int c = 0; c < 8; c++) amplitude_shift[c] = rnd_range(0, 3);
    clear_staged();
    wait_dfe(6);
    dfe_checking = 1;
    quiet_until = -1;
    repeat (10) @(negedge ring_clk);
    ring_checking = 1;
    ring_rst_n <= 1;
    dfe_restart(12);
    wait_frames(2);
    @(negedge core_clk);
    core_rst_n <= 1;
    wait_frames(4);
    note("start-up done");
  endtask

  // Tests

  task automatic run_workload();
    int lo, hi;
    start_up();
    configure(8'hFF, 1);
    check_pairs();
    wait_frames(24);
    lo = frames_done() + 2;
    hi = lo + 255;
    measure_lo = lo;
    measure_hi = hi;
    note($sformatf("measuring samples %0d to %0d", lo, hi));
    wait_until_frame(hi + 20);
    wait_dfe(2);
    if (last_checked < hi) fail("measurement window not checked");
    $display("FIGURE term_rate_msps %0.2f",
             real'(terms_correct) * 1000.0 / (frame_time[hi + 1] - frame_time[lo]));
    $display("FIGURE window_start_ns %0.1f", frame_time[lo] + OUT_DELAY * 2.0345);
    $display("FIGURE window_end_ns %0.1f", frame_time[hi + 1] + OUT_DELAY * 2.0345);
    check_status(0, 0, 0);
  endtask

  task automatic run_reset_dfe();
    start_up();
    configure(8'hFF, 1);
    wait_frames(20);
    dfe_restart();
    check_frame_count();
    wait_frames(40);
    if (last_checked < 10) fail("no output after the sample clock reset");
    check_status(0, 0, 0, 0);
    check_frame_count();
    check_pairs();
    dfe_restart(20);

    // Restart again while the core still holds after the last restart
    wait_dfe(10);
    dfe_restart(12);
    wait_frames(30);
    if (last_checked < 10) fail("no output after the third sample clock reset");

    // Restart with the core slowed to 5.5 ns for 18 frames and pair 0 alone. The core
    // then retires an index only frames after it is admitted (its terms reach P14 13 slow
    // cycles after P1), so the window grows deep; but the two terms of each index issue a
    // few cycles after its admission, far ahead of its deadline, and none may be dropped.
    // The first samples may leave as zero (LATE) while the core is slow.
    for (int p = 0; p < 8; p++) begin
      pair_t value = model.pair_table[model.active][p];
      value.enable = p == 0;
      write_pair(p, value);
    end
    swap();
    wait_frames(10);
    reg_write(A_STATUS, 24'h000007);
    core_period = 5.5;
    dfe_restart(12);
    note("core clock at 5.5 ns from the restart");
    either_lo = 0;
    either_hi = 7;
    wait_frames(18);
    core_period = 1.0;
    note("core clock at 1.0 ns");
    wait_frames(30);
    expect_read(A_STATUS, 24'h000000, 24'h000002);
    if (last_checked < 40) fail("no output after the restart with the core slowed");
  endtask

  task automatic run_reset_core();
    logic [7:0] code;
    logic [23:0] rdata;
    int n_now, tries;
    pair_t value;
    start_up();
    configure(8'hFF, 1);
    configure(8'h5A);
    wait_frames(10);

    // Assert the core reset while a request is on the ring
    fork
      begin
        ring_request(OP_WRITE, A_PAIR_SHADOW + 8'd2, 24'h7F, code, rdata);
        if (code !== R_REFUSED) fail($sformatf("request at the core reset: code %02h, expected C0", code));
      end
      begin
        while (ring_in_valid !== 1'b1) @(negedge ring_clk);
        repeat (3) @(negedge ring_clk);
        #5;
        @(negedge dfe_clk);
        n_now = (dfe_edge - origin - OUT_DELAY) / 8;
        either_lo = n_now;
        either_hi = n_now + 2;
        model.core_reset(n_now + 3);
        core_rst_n <= 0;
      end
    join

    // Check refusals and local staging access during the reset
    expect_code(OP_READ, A_STATUS, 24'd0, R_REFUSED);
    expect_code(OP_WRITE, A_PAIR_SHADOW + 8'd1, 24'h13, R_REFUSED);
    stage_word(24'(rnd()));
    expect_read(A_STAGE_WORD, staged.word);
    repeat (2) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n <= 1;

    // Retry from the first cycle after the reset until the core accepts
    tries = 0;
    do begin
      value = random_pair(1);
      ring_request(OP_WRITE, A_PAIR_SHADOW + 8'd4, {17'd0, value}, code, rdata);
      tries++;
      if (code !== R_REFUSED && code !== R_WRITE) fail($sformatf("write after core reset: code %02h", code));
    end while (code === R_REFUSED && tries < 6);
    if (code !== R_WRITE) fail("core still refuses requests after its reset");
    note($sformatf("core accepted a write after %0d tries", tries));
    model.write_pair_shadow(4, value);
    check_status(0, 0, 0);
    expect_read(A_SWAP_INDEX, 24'd0);
    check_pairs();

    // Enable pairs again; the coefficient memories kept their contents
    for (int p = 0; p < 8; p++) write_pair(p, random_pair(p != 6));
    swap();
    wait_frames(40);
    load_coefs(16'h0F0F);
    swap();
    wait_frames(30);
    check_status(0, 0, 0);
  endtask

  task automatic run_reset_ring();
    logic [23:0] rdata;
    logic [7:0] code;
    start_up();
    configure(8'h3C);
    stage_tap(0, 22'h2AAAAA);

    // Reset in the middle of a request; it is dropped
    ring_byte(OP_WRITE);
    ring_byte(A_PAIR_SHADOW);
    ring_byte(8'h00);
    @(negedge ring_clk);
    ring_in_valid <= 0;
    ring_rst_n <= 0;

    // Send bytes while the node is held in reset
    repeat (3) @(negedge ring_clk);
    repeat (7) begin
      @(negedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= OP_WRITE;
    end
    ring_in_valid <= 0;
    ring_rst_n <= 1;
    clear_staged();

    // Send a stray byte at the third edge after release and a request at the fourth
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= OP_WRITE;
    @(negedge ring_clk);
    ring_in_valid <= 0;
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= OP_READ;
    ring_gap_percent = 0;
    ring_request(OP_READ, A_STAGE_TAP, 24'd0, code, rdata);
    if (code !== R_READ || rdata !== 24'd0)
      fail($sformatf("first request after ring reset: %02h %06h, expected 82 000000", code, rdata));
    expect_read(A_STAGE_WORD, 24'd0);

    // Reset during a response; the write stays done
    ring_byte(OP_WRITE);
    ring_byte(A_PAIR_SHADOW + 8'd5);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte(8'h35);
    request_outstanding = 1;
    response_ready = 0;
    response_abort_ok = 1;
    @(negedge ring_clk);
    ring_in_valid <= 0;
    while (ring_out_valid !== 1'b1) @(negedge ring_clk);
    ring_rst_n <= 0;
    repeat (4) @(negedge ring_clk);
    if (response_ready) fail("response was not dropped at the ring reset");
    request_outstanding = 0;
    response_count = 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n <= 1;
    repeat (4) @(negedge ring_clk);
    response_abort_ok = 0;
    model.write_pair_shadow(5, 7'h35);
    repeat (2) @(negedge ring_clk);
    check_pairs();
    expect_read(A_ID, 24'h494D43);
    wait_frames(20);
    check_status(0, 0, 0);
  endtask

  task automatic run_coef();
    start_up();
    configure(8'hFF, 1);
    wait_frames(10);

    // Stage and commit into the shadow set under full load
    garbage_bytes = 1;
    load_coefs(16'hFFFF);
    for (int p = 0; p < 8; p++) write_pair(p, carrier_pattern(p, 0));
    check_pairs();
    swap();
    wait_frames(20);
    load_coefs(16'hA5C3);
    swap();
    check_pairs();
    wait_frames(20);

    // Bring set 0 back with every carrier bit inverted
    for (int p = 0; p < 8; p++) write_pair(p, carrier_pattern(p, 1));
    swap();
    if (model.active != 0) fail("set 0 is not active after the fourth swap");
    check_pairs();
    wait_frames(20);

    // Isolated terms: one pair at light load
    load_coefs(16'h0030);
    for (int p = 0; p < 8; p++) write_pair(p, random_pair(p == 2));
    swap();
    wait_frames(20);
    load_coefs(16'h0030, 1);
    for (int p = 0; p < 8; p++) write_pair(p, model.pair_table[model.active][p]);
    swap();
    wait_frames(30);
    check_status(0, 0, 0);
  endtask

  task automatic run_enable();
    start_up();
    load_coefs(16'hFFFF);
    for (int p = 0; p < 8; p++) write_pair(p, random_pair(1));
    wait_frames(20);
    swap();
    wait_frames(30);

    // Disable pair 3 and enable it again
    for (int p = 0; p < 8; p++) write_pair(p, model.pair_table[model.active][p]);
    write_pair(3, '{enable: 1'b0, carrier_a: model.pair_table[model.active][3].carrier_a,
                    carrier_b: model.pair_table[model.active][3].carrier_b});
    swap();
    wait_frames(20);
    for (int p = 0; p < 8; p++) write_pair(p, model.pair_table[model.active][p]);
    write_pair(3, '{enable: 1'b1, carrier_a: model.pair_table[model.active][3].carrier_a,
                    carrier_b: model.pair_table[model.active][3].carrier_b});
    swap();
    wait_frames(20);

    // Change taps and words only; no new run
    load_coefs(16'h00F0);
    for (int p = 0; p < 8; p++) write_pair(p, model.pair_table[model.active][p]);
    swap();
    wait_frames(30);
    check_status(0, 0, 0);

    // Let the core fall about nine frames behind, inside the deadline, and disable
    // four pairs while the window is full; no term may be dropped or issued twice
    for (int p = 0; p < 8; p++) begin
      pair_t value = model.pair_table[model.active][p];
      value.enable = p % 2 == 0;
      write_pair(p, value);
    end
    fill_shadow(shadow_streams());
    backlog_swap(6);
    wait_frames(40);
    check_status(0, 0, 0);
  endtask

  // Slow the core for the given frames, then swap and restore it as soon as the swap is answered
  task automatic backlog_swap(int frames);
    logic [23:0] index;
    int sent;
    core_period = 1.5;
    wait_frames(frames);
    swap_floor = frames_done() - 24;
    swap_pending = 1;
    reg_write(A_SWAP, 24'(rnd()));
    sent = frames_done();
    core_period = 1.0;
    reg_read(A_SWAP_INDEX, index);
    model.swap(int'(index));
    swap_pending = 0;
    note($sformatf("swap from index %0d with the core behind, frame %0d at the response", index, sent));
  endtask

  task automatic run_framing();
    int k;
    fault_t kinds [3] = '{FAULT_REPEAT, FAULT_MISSING, FAULT_NOT_FIRST};
    start_up();

    // Carriers 0-3 feed branches 0 and 1, carriers 4-7 branches 2 and 3
    for (int s = 0; s < 16; s++) begin
      for (int m = 0; m < TAPS; m++) stage_tap(m, random_tap());
      stage_word(24'(rnd()));
      stage_branch(s < 8 ? 2'(s % 2) : 2'(2 + s % 2));
      commit(s);
    end
    for (int p = 0; p < 4; p++) write_pair(p, '{enable: 1'b1, carrier_a: 3'(p), carrier_b: 3'((p + 1) % 4)});
    for (int p = 4; p < 8; p++) write_pair(p, '{enable: 1'b1, carrier_a: 3'(p), carrier_b: 3'(4 + (p + 1) % 4)});
    swap();
    wait_frames(10);
    reg_write(A_STATUS, 24'h00001F);
    check_status(0, 0, 0);

    // Inject each framing error and check that framing holds
    foreach (kinds[i]) begin
      k = frames_done() + 3;
      faults[k] = kinds[i];
      wait_until_frame(k + 2);
      check_status(1, 0, 0);
      reg_write(A_STATUS, 24'h000001);
      check_status(0, 0, 0);
    end
    wait_frames(30);
    if (samples_exact < 40) fail("too few exact samples after the framing errors");
  endtask

  task automatic run_overload();
    int over_start, restore;
    start_up();

    // Give streams 14 and 15 a branch each, so that their drops show at the output
    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
    for (int s = 0; s < 16; s++) begin
      for (int m = 0; m < TAPS; m++) stage_tap(m, random_tap());
      stage_word(24'(rnd()));
      stage_branch(s >= 14 ? 2'(s - 12) : 2'(s % 2));
      commit(s);
    end
    for (int p = 0; p < 8; p++) write_pair(p, random_pair(1));
    swap();
    infer_drops = 1;
    fill_shadow(16'h00FF);
    wait_frames(20);

    // Slow the core clock until terms miss their deadline
    over_start = frames_done();
    skip_lo = over_start - 13;
    skip_hi = 1 << 30;
    core_period = 1.15;
    note("core clock at 1.15 ns");
    wait_frames(150);
    check_status(0, 1, 0);

    // Drop to four pairs, then restore the clock
    for (int p = 0; p < 8; p++) begin
      pair_t value = model.pair_table[model.active][p];
      value.enable = p < 4;
      write_pair(p, value);
    end
    swap(0);
    core_period = 1.0;
    restore = frames_done();

    // Streams that miss one deadline tend to miss the next, so the drops are not spread evenly
    note($sformatf("drops: stream 14 %0d of %0d, stream 15 %0d of %0d", solo_dropped[14],
                   solo_dropped[14] + solo_kept[14], solo_dropped[15],
                   solo_dropped[15] + solo_kept[15]));
    if (solo_dropped[14] + solo_dropped[15] == 0 || solo_kept[14] < 40 || solo_kept[15] < 40)
      fail("too few drops or kept terms of streams 14 and 15 in the overload");
    skip_hi = (model.swap_index > restore ? int'(model.swap_index) : restore) + 32;
    note($sformatf("core clock at 1.0 ns, values checked again from sample %0d", skip_hi + 1));
    wait_until_frame(skip_hi + 10);
    reg_write(A_STATUS, 24'h000007);
    wait_frames(40);
    check_status(0, 0, 0);
    if (last_checked < skip_hi + 30) fail("samples after the overload not checked");
  endtask

  // Commit the given branch of each stream into the shadow set, with the staged taps and word
  task automatic commit_branches(int branch_of [16]);
    for (int s = 0; s < 16; s++) begin
      if (staged.branch != 2'(branch_of[s])) stage_branch(2'(branch_of[s]));
      commit(s);
    end
  endtask

  // Deadline order. Of the ready streams the scheduler picks the oldest index, and among
  // equals the next stream after the last pick. A deadline therefore drops the tail of
  // that order, and a closed index retires only once the terms it issued have been added.
  task automatic run_order();
    int branch_of [16];
    int restore;
    start_up();
    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
    for (int m = 0; m < TAPS; m++) stage_tap(m, random_tap());
    stage_word(24'(rnd()));

    // Streams 6, 7 and 15 land alone on branches 1, 2 and 3, so that their drops show
    for (int s = 0; s < 16; s++) branch_of[s] = s == 6 ? 1 : s == 7 ? 2 : s == 15 ? 3 : 0;
    commit_branches(branch_of);
    for (int p = 0; p < 8; p++) write_pair(p, random_pair(p < 4));
    swap();
    wait_frames(8);

    // With pairs 0 to 3 alone every index ends with stream 7, so once all pairs are on
    // each index issues streams 8 to 15, then 0 to 7
    commit_branches(branch_of);
    for (int p = 0; p < 8; p++) write_pair(p, p < 4 ? model.pair_table[model.active][p] : random_pair(1));
    swap();
    infer_drops = 1;
    wait_frames(12);

    // At 1.15 ns about 14 of the 16 terms of an index issue before its deadline, and at
    // 1.085 ns about 15: the drops fall on stream 7 and never on stream 15, eighth in line
    skip_lo = frames_done() - 13;
    skip_hi = 1 << 30;
    core_period = 1.15;
    note("core clock at 1.15 ns");
    wait_frames(100);
    check_status(0, 1, 0);
    core_period = 1.085;
    note("core clock at 1.085 ns");
    wait_frames(60);
    note($sformatf("drops: stream 7 %0d of %0d, stream 15 %0d of %0d", solo_dropped[7],
                   solo_dropped[7] + solo_kept[7], solo_dropped[15],
                   solo_dropped[15] + solo_kept[15]));
    if (solo_dropped[15] != 0 || solo_kept[15] < 100)
      fail("stream 15, eighth in the round-robin order, lost terms at the deadline");
    if (solo_dropped[7] == 0) fail("stream 7, last in the round-robin order, lost no term");

    // Pair 3 alone while the core is still behind: stream 7 catches up on indices whose
    // stream 6 term issued long before, and each retires only after both terms are added
    for (int p = 0; p < 8; p++) begin
      pair_t value = model.pair_table[model.active][p];
      value.enable = p == 3;
      write_pair(p, value);
    end
    swap(0);
    wait_frames(30);
    core_period = 1.0;
    restore = frames_done();
    note($sformatf("drops: stream 6 %0d of %0d, stream 7 %0d of %0d", solo_dropped[6],
                   solo_dropped[6] + solo_kept[6], solo_dropped[7],
                   solo_dropped[7] + solo_kept[7]));
    skip_hi = restore + 32;
    note($sformatf("core clock at 1.0 ns, values checked again from sample %0d", skip_hi + 1));
    wait_until_frame(skip_hi + 10);
    reg_write(A_STATUS, 24'h000007);
    wait_frames(30);
    check_status(0, 0, 0);
    if (last_checked < skip_hi + 30) fail("samples after the deadline order not checked");
  endtask

  // Read STATUS and check SWAP_BUSY and the bits given in mask
  task automatic expect_status(bit busy, logic [23:0] want = 24'd0, logic [23:0] mask = 24'd0, string when = "");
    logic [23:0] rdata;
    reg_read(A_STATUS, rdata);
    if (rdata[3] !== busy) fail($sformatf("SWAP_BUSY %b %s, expected %b", rdata[3], when, busy));
    if ((rdata & mask) !== (want & mask))
      fail($sformatf("STATUS %06h %s, expected %06h (mask %06h)", rdata, when, want, mask));
  endtask

  task automatic read_swap_index(output int index);
    logic [23:0] rdata;
    reg_read(A_SWAP_INDEX, rdata);
    index = int'(rdata);
  endtask

  // Poll STATUS until SWAP_BUSY falls; it must fall before index limit is read out
  task automatic wait_not_busy(int limit);
    logic [23:0] rdata;
    do reg_read(A_STATUS, rdata); while (rdata[3] === 1'b1 && frames_done() <= limit);
    if (rdata[3] !== 1'b0) fail($sformatf("SWAP_BUSY still high at frame %0d", frames_done()));
  endtask

  task automatic run_held();
    logic [7:0] code;
    logic [23:0] rdata;
    int index, second, tries, start;
    pair_t value;
    realtime pin_low, earliest;

    // Slow the core and sample clocks so that a swap stays busy for many ring cycles;
    // the core is overloaded, so sample values are not checked until the clocks return
    skip_lo = (dfe_edge - origin - OUT_DELAY) / 8 + 1;
    skip_hi = 1 << 30;
    core_period = 32.0;
    dfe_scale = 16.0;
    note("core clock at 32 ns, sample clock at 1/16");
    load_coefs(16'hFFFF, 1);
    for (int p = 0; p < 8; p++) write_pair(p, random_pair(1));
    swap(0);
    for (int p = 0; p < 8; p++) write_pair(p, random_pair(1));
    wait_frames(40);
    expect_read(A_STATUS, 24'h000002, 24'h000002);

    // A pair write waits behind the swap; a STATUS write does not
    note("pair write held behind a swap");
    fill_shadow(16'hFFFF);
    reg_write(A_SWAP, 24'(rnd()));
    expect_status(1, 24'h000002, 24'h000002, "after the swap");
    reg_write(A_STATUS, 24'h000007);
    value = random_pair(1);
    reg_write(A_PAIR_SHADOW + 8'd3, {17'(rnd()), value});
    expect_status(0, 24'h000002, 24'h000002, "after the held pair write");
    read_swap_index(index);
    model.swap(index);
    model.write_pair_shadow(3, value);
    check_pairs();

    // A commit waits behind the swap
    note("commit held behind a swap");
    for (int m = 0; m < TAPS; m++) stage_tap(m, random_tap());
    stage_word(24'(rnd()));
    stage_branch(2'(rnd()));
    reg_write(A_SWAP, 24'(rnd()));
    expect_status(1, 24'd0, 24'd0, "after the swap");
    reg_write(A_COMMIT, 24'd9);
    expect_status(0, 24'd0, 24'd0, "after the held commit");
    read_swap_index(index);
    model.swap(index);
    model.commit(9, staged);

    // A second swap waits for the first
    note("swap held behind a swap");
    reg_write(A_SWAP, 24'(rnd()));
    read_swap_index(index);
    model.swap(index);
    reg_write(A_SWAP, 24'(rnd()));
    expect_status(1, 24'd0, 24'd0, "after the held swap");
    read_swap_index(second);
    if (second <= index) fail($sformatf("held swap took effect at %0d, first swap at %0d", second, index));
    model.swap(second);
    wait_not_busy(second + 18);
    check_pairs();

    // A ring reset drops a held write
    note("held write dropped at a ring reset");
    reg_write(A_SWAP, 24'(rnd()));
    read_swap_index(index);
    model.swap(index);
    value = model.pair_table[!model.active][6];
    value.carrier_a = value.carrier_a + 3'd1;
    ring_byte(OP_WRITE);
    ring_byte(A_PAIR_SHADOW + 8'd6);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte({1'b0, value});
    @(negedge ring_clk);
    ring_in_valid <= 0;
    repeat (20) @(negedge ring_clk);
    ring_rst_n <= 0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n <= 1;
    clear_staged();
    repeat (6) @(negedge ring_clk);
    check_pairs();
    wait_not_busy(index + 18);
    check_pairs();

    // A sample clock reset raises the core's flag, which refuses a held write
    note("held write refused at a sample clock reset");
    reg_write(A_SWAP, 24'(rnd()));
    read_swap_index(index);
    model.swap(index);
    fork
      begin
        ring_request(OP_WRITE, A_PAIR_SHADOW + 8'd2, 24'h000025, code, rdata);
        if (code !== R_REFUSED) fail($sformatf("held write at the sample clock reset: code %02h, expected C0", code));
      end
      begin
        while (ring_in_valid !== 1'b1) @(negedge ring_clk);
        repeat (24) @(negedge ring_clk);
        skip_lo = 0;
        dfe_restart(12);
      end
    join
    wait_frames(40);
    check_pairs();

    // A core reset refuses a held write; the core answers again only after 2W + 64 cycles
    note("held write refused at a core reset");
    reg_write(A_SWAP, 24'(rnd()));
    read_swap_index(index);
    model.swap(index);
    fork
      begin
        ring_request(OP_WRITE, A_PAIR_SHADOW + 8'd1, 24'h000011, code, rdata);
        if (code !== R_REFUSED) fail($sformatf("held write at the core reset: code %02h, expected C0", code));
      end
      begin
        while (ring_in_valid !== 1'b1) @(negedge ring_clk);
        repeat (24) @(negedge ring_clk);
        @(negedge core_clk);
        start = (dfe_edge - origin - OUT_DELAY) / 8 + 3;
        model.core_reset(start);
        skip_hi = start;
        core_rst_n <= 0;
        pin_low = $realtime;
        repeat (3) @(negedge core_clk);
        core_rst_n <= 1;
      end
    join
    earliest = pin_low + (2 * 64 + 64) * core_period;
    tries = 0;
    do begin
      ring_request(OP_READ, A_STATUS, 24'd0, code, rdata);
      tries++;
      if (code === R_READ && last_request_time < earliest)
        fail($sformatf("core answered a request %0.0f ns after its reset pin fell", last_request_time - pin_low));
      else if (code !== R_READ && code !== R_REFUSED) fail($sformatf("read after the core reset: code %02h", code));
    end while (code !== R_READ && tries < 60);
    if (code !== R_READ) fail("core still refuses requests after its reset");
    note($sformatf("core answered %0.0f ns after its reset pin fell", last_request_time - pin_low));
    expect_status(0, 24'd0, 24'hFFFFFF, "after the core reset");
    check_pairs();

    // Back to nominal clocks; bring both sets in with traffic
    core_period = 1.0;
    dfe_scale = 1.0;
    wait_frames(4);
    for (int p = 0; p < 8; p++) write_pair(p, carrier_pattern(p, 1));
    swap();
    wait_frames(20);
    for (int p = 0; p < 8; p++) write_pair(p, carrier_pattern(p, 0));
    swap();
    wait_frames(30);
    check_status(0, 0, 0);
    if (last_checked < int'(model.swap_index) + 10) fail("samples after the held writes not checked");
  endtask

  // A core reset while the core is behind, with the sample clock then slowed 8 times so
  // that the first swap reaches the core before it has admitted more than a few indices.
  // The swap takes effect at the next index the core admits, and every stream of the new
  // set adds its term from there, whatever it had skipped before the reset.
  task automatic run_reset_behind();
    logic [7:0] code;
    logic [23:0] rdata;
    int n_now, tries, last;
    realtime released;
    pair_t value;

    // Pair 3 off; slow the core until the window is full, so that streams 6 and 7,
    // which skip every index, run ahead of the oldest one
    for (int c = 0; c < 8; c++) amplitude_shift[c] = 0;
    for (int p = 0; p < 8; p++) begin
      value = model.pair_table[model.active][p];
      value.enable = p != 3;
      write_pair(p, value);
    end
    swap();
    wait_frames(10);
    skip_lo = frames_done() - 13;
    skip_hi = 1 << 30;
    core_period = 1.3;
    note("core clock at 1.3 ns");
    wait_frames(40);

    // Reset the core and slow the sample clock 8 times (three of its cycles stay within
    // the core's W of 64 cycles); values are checked again from the samples that leave
    // after the reset
    @(negedge dfe_clk);
    n_now = (dfe_edge - origin - OUT_DELAY) / 8;
    skip_hi = n_now - 1;
    either_lo = n_now;
    either_hi = n_now + 2;
    model.core_reset(n_now + 3);
    core_rst_n <= 0;
    core_period = 1.0;
    dfe_scale = 8.0;
    repeat (3) @(negedge core_clk);
    core_rst_n <= 1;
    released = $realtime;
    note($sformatf("core reset with the core behind, frame %0d; sample clock at 1/8", frames_done()));

    // Enable pair 3 alone as soon as the core takes requests (2W + 64 cycles after the
    // pin rises), and swap
    #((2 * 64 + 64 + 8) * core_period - ($realtime - released));
    value = '{enable: 1'b1, carrier_a: 3'd2, carrier_b: 3'd6};
    tries = 0;
    do begin
      ring_request(OP_WRITE, A_PAIR_SHADOW + 8'd3, {17'd0, value}, code, rdata);
      tries++;
      if (code !== R_REFUSED && code !== R_WRITE) fail($sformatf("write after core reset: code %02h", code));
    end while (code === R_REFUSED && tries < 20);
    if (code !== R_WRITE) fail("core still refuses requests after its reset");
    model.write_pair_shadow(3, value);
    swap();
    last = int'(model.swap_index) + 12;
    note($sformatf("pair 3 alone from index %0d after %0d tries, frame %0d", model.swap_index, tries, frames_done()));
    wait_until_frame(last + 17);
    if (last_checked < last) fail("samples after the swap behind a core reset not checked");
    dfe_scale = 1.0;
    wait_frames(4);
    check_status(0, 0, 0);
  endtask

  task automatic run_random();
    start_up();
    garbage_bytes = 1;
    ring_gap_percent = 20;
    configure(8'(rnd() | 1), 1);
    for (int step = 0; step < 6; step++) begin
      case (rnd() % 4)
        0: load_coefs(16'(rnd()));
        1: for (int p = 0; p < 8; p++) write_pair(p, random_pair(rnd() % 3 != 0));
        2: begin
          load_coefs(16'(rnd()));
          for (int p = 0; p < 8; p++) if (rnd() % 2) write_pair(p, random_pair(1));
        end
        default: ;
      endcase
      swap();
      wait_frames(rnd_range(4, 30));
    end
    check_pairs();
    wait_frames(20);
    check_status(0, 0, 0);
  endtask

  // Register map and codes
  task automatic check_register_map();
    logic [7:0] code;
    logic [23:0] rdata;
    expect_read(A_ID, 24'h494D43);
    expect_code(OP_WRITE, A_ID, 24'h000001, R_ERROR);
    expect_code(OP_WRITE, A_SWAP_INDEX, 24'h000001, R_ERROR);
    expect_code(OP_WRITE, A_FRAME_COUNT, 24'h000001, R_ERROR);
    expect_code(OP_WRITE, A_PAIR_ACTIVE + 8'd3, 24'h000001, R_ERROR);
    expect_code(OP_READ, 8'h06, 24'd0, R_ERROR);
    expect_code(OP_WRITE, 8'h87, 24'd0, R_ERROR);

    // Check that an address above the staging registers reaches no core register
    // that shares its low seven bits
    expect_code(OP_WRITE, 8'h90, 24'h00007F, R_ERROR);
    expect_read(A_PAIR_SHADOW, 24'(model.pair_table[!model.active][0]));
    expect_code(8'h03, A_ID, 24'd0, R_ERROR);
    ring_request(OP_READ, A_SWAP, 24'd0, code, rdata);
    if (!(code === R_ERROR || (code === R_READ && rdata === 24'd0)))
      fail($sformatf("read of SWAP: %02h %06h", code, rdata));
    for (int m = 0; m < TAPS; m++) expect_read(A_STAGE_TAP + 8'(m), {2'b00, staged.tap[m]});
    expect_read(A_STAGE_WORD, staged.word);
    expect_read(A_STAGE_BRANCH, {22'd0, staged.branch});
  endtask

  // Watchdog
  initial begin
    #400us;
    fail("watchdog expired");
    finish_bench();
  end

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    if (rng_state == 0) rng_state = 1;
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test, seed, core_period));
    case (test)
      "workload":    run_workload();
      "reset_core":  begin
        run_reset_core();
        run_held();
        run_reset_behind();
      end
      "reset_dfe":   run_reset_dfe();
      "reset_ring":  run_reset_ring();
      "coef":        run_coef();
      "enable":      run_enable();
      "framing":     run_framing();
      "overload":    run_overload();
      "order":       run_order();
      "random":      run_random();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    if (test == "workload" || test == "reset_ring" || test == "random") check_register_map();
    wait_frames(20);
    note($sformatf("%0d samples checked, %0d exact, %0d nonzero branch values", samples_checked,
                   samples_exact, samples_nonzero));
    if (samples_checked < 100) fail("fewer than 100 samples checked");
    finish_bench();
  end

endmodule
