// Markeb-IMC reference model

package imc_model_pkg;

  localparam int TAPS = 5;
  localparam int MAX_TAPS = 5;
  localparam int STREAMS = 16;
  localparam int PAIRS = 8;

  // Register layout: bit 0 enable, bits 3:1 carrier A, bits 6:4 carrier B
  typedef struct packed {
    logic [2:0]  carrier_b;
    logic [2:0]  carrier_a;
    logic        enable;
  } pair_t;

  typedef struct {
    logic [21:0] tap [MAX_TAPS];
    logic [23:0] word;
    logic [1:0]  branch;
  } coef_t;

  typedef struct {
    int    start;
    pair_t pair [PAIRS];
    coef_t coef [STREAMS];
  } config_t;

  // Arithmetic helpers
  function automatic longint round_shift(longint x, int k);
    return (x + (longint'(1) <<< (k - 1))) >>> k;
  endfunction

  function automatic longint saturate(longint x, int w);
    longint hi = (longint'(1) <<< (w - 1)) - 1;
    longint lo = -(longint'(1) <<< (w - 1));
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  // NCO table
  function automatic int nco_cos(int k);
    real pi = 3.14159265358979323846;
    return int'(2047.0 * $cos(2.0 * pi * real'(2 * k + 1) / 2048.0));
  endfunction

  function automatic int nco_sin(int k);
    real pi = 3.14159265358979323846;
    return int'(2047.0 * $sin(2.0 * pi * real'(2 * k + 1) / 2048.0));
  endfunction

  // Term generator, u = x1 * x1 * conj(x2)
  function automatic void term(input logic [31:0] x1, input logic [31:0] x2,
                               output longint ur, output longint ui);
    longint a = longint'($signed(x1[31:16]));
    longint b = longint'($signed(x1[15:0]));
    longint c = longint'($signed(x2[31:16]));
    longint d = longint'($signed(x2[15:0]));
    longint sr = round_shift(a * a - b * b, 15);
    longint si = round_shift(2 * a * b, 15);
    ur = round_shift(sr * c + si * d, 16);
    ui = round_shift(si * c - sr * d, 16);
  endfunction

  // Mixer
  function automatic void rotate(input longint ur, input longint ui,
                                 input logic [23:0] word, input int index,
                                 output longint vr, output longint vi);
    logic [47:0] product = 48'(index) * 48'(word);
    logic [23:0] phase = product[23:0];
    int k = int'(phase[23:14]);
    longint c = longint'(nco_cos(k));
    longint s = longint'(nco_sin(k));
    vr = round_shift(ur * c - ui * s, 11);
    vi = round_shift(ur * s + ui * c, 11);
  endfunction

  function automatic longint tap_re(logic [21:0] tap);
    return longint'($signed(tap[21:11]));
  endfunction

  function automatic longint tap_im(logic [21:0] tap);
    return longint'($signed(tap[10:0]));
  endfunction

  // Output rounding
  function automatic logic [15:0] out_word(longint acc);
    return 16'(saturate(round_shift(acc, 2), 16));
  endfunction

  class imc_model;
    pair_t      pair_table [2][PAIRS];
    coef_t      coef_mem [2][STREAMS];
    bit         active;
    logic [23:0] swap_index;

    config_t    timeline [$];
    int         run_starts [STREAMS][$];
    logic [31:0] samples [int];
    bit          damaged [int];
    bit          dropped [longint];

    function new();
      foreach (pair_table[set, p]) pair_table[set][p] = '0;
      foreach (coef_mem[set, s]) begin
        foreach (coef_mem[set][s].tap[m]) coef_mem[set][s].tap[m] = '0;
        coef_mem[set][s].word = '0;
        coef_mem[set][s].branch = '0;
      end
      active = 0;
      swap_index = '0;
      new_epoch();
    endfunction

    function config_t snapshot(int start);
      config_t cfg;
      cfg.start = start;
      foreach (cfg.pair[p]) cfg.pair[p] = pair_table[active][p];
      foreach (cfg.coef[s]) cfg.coef[s] = coef_mem[active][s];
      return cfg;
    endfunction

    // Start index 0 again, as after a sample-clock reset
    function void new_epoch();
      timeline.delete();
      timeline.push_back(snapshot(0));
      foreach (run_starts[s]) begin
        run_starts[s].delete();
        run_starts[s].push_back(0);
      end
      samples.delete();
      damaged.delete();
      dropped.delete();
    endfunction

    function void set_sample(int index, int carrier, logic [31:0] iq);
      samples[index * 8 + carrier] = iq;
      if (damaged.exists(index * 8 + carrier)) damaged.delete(index * 8 + carrier);
    endfunction

    function void mark_damaged(int index, int carrier);
      damaged[index * 8 + carrier] = 1;
    endfunction

    // Terms dropped at their deadline count as zero
    function void mark_dropped(int stream, int index);
      dropped[longint'(index) * STREAMS + stream] = 1;
    endfunction

    function bit is_dropped(int stream, int index);
      return dropped.exists(longint'(index) * STREAMS + stream);
    endfunction

    // The one enabled stream that lands on a branch, or -1
    function int solo_stream(int index, int branch);
      int ci = config_at(index);
      int found = -1;
      for (int s = 0; s < STREAMS; s++) begin
        if (!timeline[ci].pair[s / 2].enable || int'(timeline[ci].coef[s].branch) != branch) continue;
        if (found >= 0) return -1;
        found = s;
      end
      return found;
    endfunction

    function logic [31:0] sample(int index, int carrier);
      if (samples.exists(index * 8 + carrier)) return samples[index * 8 + carrier];
      return '0;
    endfunction

    // Register side
    function void commit(int stream, coef_t staged);
      coef_mem[!active][stream] = staged;
    endfunction

    function void write_pair_shadow(int p, pair_t value);
      pair_table[!active][p] = value;
    endfunction

    // Apply a swap from index start
    function void swap(int start);
      active = !active;
      swap_index = 24'(start);
      add_config(snapshot(start));
    endfunction

    // Clear the core configuration; zeros from index start
    function void core_reset(int start);
      foreach (pair_table[set, p]) pair_table[set][p] = '0;
      active = 0;
      swap_index = '0;
      add_config(snapshot(start));
      foreach (run_starts[s]) run_starts[s].push_back(start);
    endfunction

    function void add_config(config_t cfg);
      config_t last;
      while (timeline.size() > 0 && timeline[$].start >= cfg.start) void'(timeline.pop_back());
      if (timeline.size() > 0) begin
        last = timeline[$];
        for (int s = 0; s < STREAMS; s++)
          if (last.pair[s / 2] != cfg.pair[s / 2]) run_starts[s].push_back(cfg.start);
      end
      timeline.push_back(cfg);
    endfunction

    function int config_at(int index);
      for (int i = timeline.size() - 1; i > 0; i--)
        if (timeline[i].start <= index) return i;
      return 0;
    endfunction

    function int run_start(int stream, int index);
      int start = 0;
      foreach (run_starts[stream][i])
        if (run_starts[stream][i] <= index && run_starts[stream][i] > start)
          start = run_starts[stream][i];
      return start;
    endfunction

    // Rotated term of a stream at one index
    function void rotated(int stream, int index, output longint vr, output longint vi,
                          output bit bad);
      int ci = config_at(index);
      pair_t pair = timeline[ci].pair[stream / 2];
      int first = (stream % 2 == 0) ? pair.carrier_a : pair.carrier_b;
      int second = (stream % 2 == 0) ? pair.carrier_b : pair.carrier_a;
      longint ur, ui;
      term(sample(index, first), sample(index, second), ur, ui);
      rotate(ur, ui, timeline[ci].coef[stream].word, index, vr, vi);
      bad = damaged.exists(index * 8 + first) || damaged.exists(index * 8 + second);
    endfunction

    // FIR output of one stream
    function void stream_out(int stream, int index, output longint yr, output longint yi,
                             output bit bad);
      int ci = config_at(index);
      int start = run_start(stream, index);
      longint pr = 0, pi = 0;
      bad = 0;
      for (int m = 0; m < TAPS; m++) begin
        longint vr, vi, hr, hi;
        bit term_bad;
        if (index - m < start || is_dropped(stream, index - m)) continue;
        rotated(stream, index - m, vr, vi, term_bad);
        bad |= term_bad;
        hr = tap_re(timeline[ci].coef[stream].tap[m]);
        hi = tap_im(timeline[ci].coef[stream].tap[m]);
        pr += hr * vr - hi * vi;
        pi += hr * vi + hi * vr;
      end
      yr = saturate(round_shift(pr, 10), 20);
      yi = saturate(round_shift(pi, 10), 20);
    endfunction

    // Four branch outputs of one index; exact[b] is 0 where a damaged sample is used
    function void expect_index(int index, output logic [15:0] rx_i [4],
                               output logic [15:0] rx_q [4], output bit exact [4],
                               output int streams);
      int ci = config_at(index);
      longint acc_r [4], acc_i [4];
      foreach (acc_r[b]) begin
        acc_r[b] = 0;
        acc_i[b] = 0;
        exact[b] = 1;
      end
      streams = 0;
      for (int s = 0; s < STREAMS; s++) begin
        longint yr, yi;
        bit bad;
        int b = int'(timeline[ci].coef[s].branch);
        if (!timeline[ci].pair[s / 2].enable || is_dropped(s, index)) continue;
        streams++;
        stream_out(s, index, yr, yi, bad);
        acc_r[b] += yr;
        acc_i[b] += yi;
        if (bad) exact[b] = 0;
      end
      foreach (rx_i[b]) begin
        rx_i[b] = out_word(acc_r[b]);
        rx_q[b] = out_word(acc_i[b]);
      end
    endfunction

    // Forget samples and configurations far behind the checker
    function void prune(int below);
      int keys [$];
      longint old [$];
      foreach (samples[key]) if (key < (below - 8) * 8) keys.push_back(key);
      foreach (keys[i]) samples.delete(keys[i]);
      foreach (dropped[key]) if (key < longint'(below - 8) * STREAMS) old.push_back(key);
      foreach (old[i]) dropped.delete(old[i]);
      while (timeline.size() > 1 && timeline[1].start <= below - 8) void'(timeline.pop_front());
    endfunction
  endclass

endpackage
