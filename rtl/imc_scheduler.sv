// Core scheduler
module imc_scheduler (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        reset_flag,

  input  logic [23:0] frame_gray,
  input  logic        dfe_flag,

  input  logic        active_set,
  input  logic [55:0] pair_set0,
  input  logic [55:0] pair_set1,
  input  logic [7:0]  pair_changed,
  input  logic        swap_exec,
  input  logic        commit_req,
  input  logic [3:0]  commit_stream,
  input  logic        config_arm,
  output logic [23:0] frame_count,
  output logic [23:0] base_index,
  output logic [23:0] admit_index,
  output logic        dfe_seen,
  output logic        restarting,
  output logic        drop_event,
  output logic        commit_done,
  output logic        core_flag,

  output logic        p1_x1_upper,
  output logic        p1_x2_upper,
  output logic        p1_half,
  output logic [23:0] p1_index,
  output logic [6:0]  ibuf_a_raddr,
  output logic [6:0]  ibuf_b_raddr,
  output logic        ibuf_a0_ren,
  output logic        ibuf_a1_ren,
  output logic        ibuf_b0_ren,
  output logic        ibuf_b1_ren,

  output logic        coef2_ce,
  output logic        coef2_we,
  output logic [4:0]  coef2_addr,
  output logic        coef_tap_ce,
  output logic        coef_tap_we,
  output logic [4:0]  coef_tap_addr,

  output logic [3:0]  p9_stream,
  output logic [2:0]  p9_gap,
  input  logic [1:0]  p13_branch,

  output logic        p14_term,
  output logic        p13_add,
  output logic [2:0]  p13_slot,
  output logic        flush,
  output logic        retire_capture,
  output logic [2:0]  retire_slot,
  output logic        retire_load0,
  output logic        retire_load1,
  output logic [5:0]  retire_index,
  output logic [23:0] retire_gray,

  output logic        en_term,
  output logic        en_mix,
  output logic        en_fir,
  output logic [15:0] en_state,
  output logic        en_sum,
  output logic [3:0]  en_acc,
  output logic        en_config
);

  localparam int DEADLINE = 12;
  localparam int HOLD_CYCLES = 64;

  typedef enum logic [1:0] {
    INIT    = 2'd0,
    DFE     = 2'd1,
    HOLD    = 2'd2,
    RUN     = 2'd3
  } state_t;

  function automatic logic [23:0] gray_to_bin(input logic [23:0] g);
    logic [23:0] b;
    b = g;
    for (int k = 1; k < 24; k = k * 2) begin
      b = b ^ (b >> k);
    end
    return b;
  endfunction

  function automatic logic [23:0] bin_to_gray(input logic [23:0] b);
    return b ^ (b >> 1);
  endfunction

  // Synchronize the frame count and the dfe flag
  logic [23:0] frame_gray_sync;
  logic        dfe_flag_sync;
  logic [23:0] frame;

  imc_sync #(.WIDTH(24)) u_frame_sync (
    .clk (clk),
    .d   (frame_gray),
    .q   (frame_gray_sync)
  );

  imc_sync #(.WIDTH(1)) u_dfe_flag_sync (
    .clk (clk),
    .d   (dfe_flag),
    .q   (dfe_flag_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
    end else begin
      frame <= gray_to_bin(frame_gray_sync);
    end
  end

  assign frame_count = frame;
  assign dfe_seen = dfe_flag_sync;

  // Restart state
  state_t      state;
  state_t      state_next;
  logic [6:0]  count;
  logic        busy;
  logic        running;
  logic        enter_hold;
  logic [23:0] hold_base;

  assign running = ((state == HOLD) || (state == RUN)) && !dfe_flag_sync;

  always_comb begin
    state_next = state;
    enter_hold = 1'b0;
    hold_base = '0;
    case (state)
      INIT: begin
        if (dfe_flag_sync) begin
          state_next = DFE;
        end else if (count == 7'd3) begin
          state_next = HOLD;
          enter_hold = 1'b1;
          hold_base = {frame[23:1], 1'b0};
        end
      end
      DFE: begin
        if (!dfe_flag_sync) begin
          state_next = HOLD;
          enter_hold = 1'b1;
        end
      end
      HOLD: begin
        if (dfe_flag_sync) begin
          state_next = DFE;
        end else if (count == 7'(HOLD_CYCLES - 1)) begin
          state_next = RUN;
        end
      end
      default: begin
        if (dfe_flag_sync) begin
          state_next = DFE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      count <= '0;
      busy <= 1'b1;
    end else begin
      state <= state_next;
      busy <= (state_next != RUN);
      if (state_next != state) begin
        count <= '0;
      end else if (count != 7'h7f) begin
        count <= count + 7'd1;
      end
    end
  end

  // Register the flag, so that the other domains synchronize one flop and
  // never the OR of two
  always_ff @(posedge clk) begin
    core_flag <= reset_flag | busy;
  end
  assign restarting = (state == DFE);
  assign flush = (state == DFE);

  // Window registers
  logic [23:0] base;
  logic [3:0]  admit_offset;
  logic [3:0]  close_offset;
  logic [7:0]  slot_set;
  logic [2:0]  offset [16];
  logic [2:0]  gap [16];
  logic [15:0] pending;
  logic [3:0]  last_pick;

  // Pipeline tokens
  logic [14:1] tok_valid;
  logic [14:1] tok_add;
  logic [8:1]  tok_commit;
  logic [3:0]  tok_stream [1:9];
  logic        tok_set [1:7];
  logic [2:0]  tok_slot [1:14];
  logic [2:0]  tok_gap [1:9];

  // Retirement phases: capture, load0, load1, finish
  logic [3:0]  retire_phase;
  logic        retire_idle;

  assign retire_idle = (retire_phase == 4'b0000);

  // Compute the window view relative to base
  logic [7:0]  win_set;
  logic [7:0]  win_admitted;
  logic [7:0]  win_open;
  logic [15:0] win_enable [8];

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      win_set[o] = slot_set[3'(base[2:0] + 3'(o))];
      win_admitted[o] = (4'(o) < admit_offset);
      win_open[o] = win_admitted[o] && (4'(o) >= close_offset);
      for (int s = 0; s < 16; s++) begin
        if (win_set[o]) begin
          win_enable[o][s] = pair_set1[7 * (s / 2)];
        end else begin
          win_enable[o][s] = pair_set0[7 * (s / 2)];
        end
      end
    end
  end

  // Find ready and skipping streams
  logic        pick_allowed;
  logic        commit_pending;
  logic        commit_go;
  logic [15:0] level_ready [7];
  logic [7:0]  offset_is [16];
  logic [15:0] skip;

  assign commit_go = commit_pending;
  assign pick_allowed = running && !commit_go;

  always_comb begin
    for (int o = 0; o < 7; o++) begin
      level_ready[o] = pick_allowed && win_open[o] ? win_enable[o] : 16'h0;
    end
    for (int s = 0; s < 16; s++) begin
      for (int o = 0; o < 8; o++) begin
        offset_is[s][o] = (offset[s] == 3'(o));
      end
      skip[s] = running && (offset[s] != 3'd7) && win_admitted[offset[s]] && !win_enable[offset[s]][s];
    end
  end

  // Pick the first ready stream in the order: oldest offset first, and
  // within one offset the streams above the last pick before the others.
  // Both orders are folded into one priority over 14 groups to keep the
  // loop through the offsets short.
  logic [15:0] upper_mask;
  logic [15:0] member [14];
  logic [13:0] group_any;
  logic [13:0] group_first;
  logic [15:0] group_low [14];
  logic [15:0] grant;
  logic        picked;
  logic [6:0]  oldest;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      upper_mask[s] = (4'(s) > last_pick);
    end
    for (int o = 0; o < 7; o++) begin
      for (int s = 0; s < 16; s++) begin
        member[2 * o][s] = offset_is[s][o] && level_ready[o][s] && upper_mask[s];
        member[2 * o + 1][s] = offset_is[s][o] && level_ready[o][s] && !upper_mask[s];
      end
    end
    for (int g = 0; g < 14; g++) begin
      group_any[g] = (member[g] != 16'h0);
      group_low[g] = member[g] & ~(member[g] - 16'h1);
    end
    for (int g = 0; g < 14; g++) begin
      group_first[g] = group_any[g] && ((group_any & ((14'h1 << g) - 14'h1)) == 14'h0);
    end
    grant = '0;
    for (int g = 0; g < 14; g++) begin
      grant = grant | (group_first[g] ? group_low[g] : 16'h0);
    end
    picked = (group_any != 14'h0);
    for (int o = 0; o < 7; o++) begin
      oldest[o] = group_first[2 * o] || group_first[2 * o + 1];
    end
  end

  // Look up the picked term
  logic [3:0]  pick_stream;
  logic [23:0] pick_index;
  logic        pick_set;
  logic [2:0]  pick_x1;
  logic [2:0]  pick_x2;
  logic [2:0]  pick_gap;
  logic        stream_set [16];
  logic [5:0]  stream_pair [16];
  logic [2:0]  stream_gap [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      stream_set[s] = win_set[offset[s]];
      if (stream_set[s]) begin
        stream_pair[s] = pair_set1[7 * (s / 2) + 1 +: 6];
      end else begin
        stream_pair[s] = pair_set0[7 * (s / 2) + 1 +: 6];
      end
      if (pending[s] && (stream_set[s] == active_set)) begin
        stream_gap[s] = 3'd7;
      end else begin
        stream_gap[s] = gap[s];
      end
    end
    pick_stream = '0;
    pick_set = 1'b0;
    pick_x1 = '0;
    pick_x2 = '0;
    pick_gap = '0;
    for (int s = 0; s < 16; s++) begin
      if (grant[s]) begin
        pick_stream = pick_stream | 4'(s);
        pick_set = pick_set | stream_set[s];
        pick_gap = pick_gap | stream_gap[s];
        if (s % 2 == 1) begin
          pick_x1 = pick_x1 | stream_pair[s][5:3];
          pick_x2 = pick_x2 | stream_pair[s][2:0];
        end else begin
          pick_x1 = pick_x1 | stream_pair[s][2:0];
          pick_x2 = pick_x2 | stream_pair[s][5:3];
        end
      end
    end
    pick_index = '0;
    for (int o = 0; o < 7; o++) begin
      if (oldest[o]) begin
        pick_index = pick_index | (base + 24'(o));
      end
    end
  end

  // Admit, close and retire
  logic [23:0] admit_abs;
  logic [23:0] admit_ahead;
  logic [23:0] close_abs;
  logic [23:0] close_ahead;
  logic        admit_now;
  logic        close_now;
  logic        in_flight;
  logic        all_passed;
  logic        retire_now;

  assign admit_abs = base + 24'(admit_offset);
  assign admit_ahead = frame - (admit_abs | 24'h1);
  assign close_abs = base + 24'(close_offset);
  assign close_ahead = frame - close_abs;
  assign admit_now = running && !swap_exec && (admit_offset != 4'd8) && !admit_ahead[23] && (admit_ahead != 24'h0);
  assign close_now = running && (close_offset < admit_offset) && !close_ahead[23] && (close_ahead >= 24'(DEADLINE));

  always_comb begin
    in_flight = 1'b0;
    for (int k = 1; k <= 14; k++) begin
      in_flight = in_flight | (tok_add[k] && (tok_slot[k] == base[2:0]));
    end
    all_passed = 1'b1;
    for (int s = 0; s < 16; s++) begin
      all_passed = all_passed & (offset[s] != 3'd0);
    end
  end

  assign retire_now = (state == RUN) && !dfe_flag_sync && retire_idle && (admit_offset != 4'd0) && (all_passed || (close_offset != 4'd0)) && !in_flight;

  assign base_index = base;
  assign admit_index = admit_abs;

  // Update the stream offsets
  // Both outcomes are formed before the grant is known.
  logic [2:0]  offset_stay [16];
  logic [2:0]  offset_step [16];
  logic [2:0]  offset_next [16];
  logic [15:0] advance;
  logic [15:0] dropped;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (!retire_now) begin
        offset_stay[s] = offset[s];
        offset_step[s] = offset[s] + 3'd1;
      end else begin
        offset_stay[s] = (offset[s] == 3'd0) ? 3'd0 : offset[s] - 3'd1;
        offset_step[s] = offset[s];
      end
      advance[s] = grant[s] || skip[s];
      offset_next[s] = advance[s] ? offset_step[s] : offset_stay[s];
      dropped[s] = retire_now && !advance[s] && (offset[s] == 3'd0);
    end
  end

  // Update the window and stream state
  logic [3:0] close_sum;

  assign close_sum = close_offset + 4'(close_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
      admit_offset <= '0;
      close_offset <= '0;
      slot_set <= '0;
      pending <= '0;
      last_pick <= 4'd15;
      for (int s = 0; s < 16; s++) begin
        offset[s] <= '0;
        gap[s] <= 3'd7;
      end
    end else if ((state == DFE) || (state_next == DFE)) begin
      if (enter_hold) begin
        base <= hold_base;
      end
      admit_offset <= '0;
      close_offset <= '0;
      pending <= '0;
      for (int s = 0; s < 16; s++) begin
        offset[s] <= '0;
        gap[s] <= 3'd7;
      end
    end else begin
      if (enter_hold) begin
        base <= hold_base;
      end else if (retire_now) begin
        base <= base + 24'd1;
      end
      admit_offset <= admit_offset + 4'(admit_now) - 4'(retire_now);
      if (retire_now && (close_sum != 4'd0)) begin
        close_offset <= close_sum - 4'd1;
      end else begin
        close_offset <= close_sum;
      end
      if (admit_now) begin
        slot_set[admit_abs[2:0]] <= active_set;
      end
      if (picked) begin
        last_pick <= pick_stream;
      end
      for (int s = 0; s < 16; s++) begin
        offset[s] <= offset_next[s];
        if (grant[s]) begin
          gap[s] <= '0;
        end else if (dropped[s] && (gap[s] != 3'd7)) begin
          gap[s] <= gap[s] + 3'd1;
        end
        if (swap_exec && pair_changed[s / 2]) begin
          pending[s] <= 1'b1;
        end else if (grant[s] && (pick_set == active_set)) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= (dropped != 16'h0) && (state != DFE);
    end
  end

  // Take a free cycle for a coefficient commit
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (commit_req) begin
      commit_pending <= 1'b1;
    end else if (commit_go) begin
      commit_pending <= 1'b0;
    end
  end

  // Advance the pipeline tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= '0;
      tok_add <= '0;
      tok_commit <= '0;
    end else begin
      tok_valid <= {tok_valid[13:1], picked};
      tok_commit <= {tok_commit[7:1], commit_go};
      if ((state == DFE) || (state_next == DFE)) begin
        tok_add <= '0;
      end else begin
        tok_add <= {tok_add[13:1], picked};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_go) begin
      tok_stream[1] <= commit_stream;
      tok_set[1] <= !active_set;
    end else begin
      tok_stream[1] <= pick_stream;
      tok_set[1] <= pick_set;
    end
    tok_slot[1] <= pick_index[2:0];
    tok_gap[1] <= pick_gap;
    for (int k = 2; k <= 9; k++) begin
      tok_stream[k] <= tok_stream[k - 1];
      tok_gap[k] <= tok_gap[k - 1];
    end
    for (int k = 2; k <= 7; k++) begin
      tok_set[k] <= tok_set[k - 1];
    end
    for (int k = 2; k <= 14; k++) begin
      tok_slot[k] <= tok_slot[k - 1];
    end
  end

  assign p9_stream = tok_stream[9];
  assign p9_gap = tok_gap[9];
  assign p14_term = tok_valid[14];
  assign p13_add = tok_add[13];
  assign p13_slot = tok_slot[13];
  assign commit_done = tok_commit[8];

  // Register the P1 buffer reads and the NCO word read
  always_ff @(posedge clk) begin
    if (rst) begin
      ibuf_a0_ren <= 1'b0;
      ibuf_a1_ren <= 1'b0;
      ibuf_b0_ren <= 1'b0;
      ibuf_b1_ren <= 1'b0;
      coef2_ce <= 1'b0;
      coef2_we <= 1'b0;
    end else begin
      ibuf_a0_ren <= picked && !pick_x1[2];
      ibuf_a1_ren <= picked && pick_x1[2];
      ibuf_b0_ren <= picked && !pick_x2[2];
      ibuf_b1_ren <= picked && pick_x2[2];
      coef2_ce <= picked || commit_go;
      coef2_we <= commit_go;
    end
  end

  always_ff @(posedge clk) begin
    p1_x1_upper <= pick_x1[2];
    p1_x2_upper <= pick_x2[2];
    p1_half <= pick_index[0];
    p1_index <= pick_index;
    ibuf_a_raddr <= {pick_x1[1:0], pick_index[5:1]};
    ibuf_b_raddr <= {pick_x2[1:0], pick_index[5:1]};
    if (commit_go) begin
      coef2_addr <= {!active_set, commit_stream};
    end else begin
      coef2_addr <= {pick_set, pick_stream};
    end
  end

  // Register the P8 tap reads
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_tap_ce <= 1'b0;
      coef_tap_we <= 1'b0;
    end else begin
      coef_tap_ce <= tok_valid[7] || tok_commit[7];
      coef_tap_we <= tok_commit[7];
    end
  end

  always_ff @(posedge clk) begin
    coef_tap_addr <= {tok_set[7], tok_stream[7]};
  end

  // Sequence the retirement
  logic [3:0] retire_phase_next;

  assign retire_phase_next = {retire_phase[2:0], retire_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_phase <= '0;
      retire_slot <= '0;
    end else begin
      retire_phase <= retire_phase_next;
      if (retire_now) begin
        retire_slot <= base[2:0];
      end
    end
  end

  logic [5:0] retired_last;

  assign retired_last = base[5:0] - 6'd1;
  assign retire_capture = retire_phase[0];
  assign retire_load0 = retire_phase[1];
  assign retire_load1 = retire_phase[2];
  assign retire_index = retired_last[5:0];

  // Publish the retire pointer
  always_ff @(posedge clk) begin
    if (clear) begin
      retire_gray <= '0;
    end else if (rst) begin
      retire_gray <= retire_gray;
    end else if (enter_hold) begin
      retire_gray <= bin_to_gray(hold_base);
    end else if (retire_phase[3] && (state == RUN) && !dfe_flag_sync) begin
      retire_gray <= bin_to_gray(base);
    end
  end

  // Register the gate enables
  logic next_dfe;
  logic [3:0] p13_branch_hit;

  assign next_dfe = (state_next == DFE);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      p13_branch_hit[b] = tok_add[13] && (p13_branch == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      en_term <= 1'b1;
      en_mix <= 1'b1;
      en_fir <= 1'b1;
      en_state <= '1;
      en_sum <= 1'b1;
      en_acc <= '1;
      en_config <= 1'b1;
    end else begin
      en_term <= picked || (tok_valid[5:1] != 5'h0);
      en_mix <= picked || (tok_valid[7:1] != 7'h0);
      en_fir <= (tok_valid[11:8] != 4'h0);
      for (int s = 0; s < 16; s++) begin
        en_state[s] <= tok_valid[8] && (tok_stream[8] == 4'(s));
      end
      en_sum <= tok_valid[12] || tok_valid[13] || (retire_phase_next != 4'h0) || next_dfe;
      en_acc <= p13_branch_hit | {4{retire_phase_next[0] || next_dfe}};
      en_config <= config_arm;
    end
  end

  // Check terms reach P14 in the window
  // A slot must not be retired and reused under a term in flight.
  property term_in_window;
    @(posedge clk) disable iff (rst)
      tok_add[14] |-> (tok_slot[14] == $past(pick_index[2:0], 14))
                      && ((($past(pick_index, 14) - base) & 24'hffffff) < 24'd8);
  endproperty

  a_term_in_window: assert property (term_in_window);

endmodule
