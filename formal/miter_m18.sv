// Mutant 18 of ECO 1's draw (u_scheduler.admit_offset[1] stuck at 0 in
// '5 < admit_offset', in the logic of win_admitted) against ECO 1's scheduler
// as written: same inputs, from the same start of zeros. With 6 or 7 indices
// admitted, index base + 5 counts as not admitted: it neither issues nor is
// skipped.
//
// The mutant is not equivalent, and the two tasks of m18.sby show how:
// - bmc (define BOUNDED): from a reset in the first cycle and free inputs
//   after it, every output equal in every cycle. Expected to FAIL: the first
//   counterexample is at step 11 (runs/eco-01.rst, Mutants).
// - cause: proved by induction, with no assumption. Until the first cycle in
//   which, with 6 or 7 indices admitted, the design picks a term of index
//   base + 5 or lets a stream at offset 5 skip it, every output and every
//   register of the two is equal. win_admitted[5] is read only by level 5 of
//   the picker and by the skip of a stream at offset 5.
module miter_m18 (
  input logic clk,
  input logic rst,
  input logic clear,
  input logic reset_flag,
  input logic [23:0] frame_gray,
  input logic dfe_flag,
  input logic active_set,
  input logic [55:0] pair_set0,
  input logic [55:0] pair_set1,
  input logic [7:0] pair_changed,
  input logic swap_exec,
  input logic commit_req,
  input logic [3:0] commit_stream,
  input logic config_arm,
  input logic [1:0] p13_branch
);
  logic [23:0] a_frame_count, b_frame_count;
  logic [23:0] a_base_index, b_base_index;
  logic [23:0] a_admit_index, b_admit_index;
  logic a_dfe_seen, b_dfe_seen;
  logic a_restarting, b_restarting;
  logic a_drop_event, b_drop_event;
  logic a_commit_start, b_commit_start;
  logic a_core_flag, b_core_flag;
  logic a_p1_x1_upper, b_p1_x1_upper;
  logic a_p1_x2_upper, b_p1_x2_upper;
  logic a_p1_half, b_p1_half;
  logic [23:0] a_p1_index, b_p1_index;
  logic [6:0] a_ibuf_a_raddr, b_ibuf_a_raddr;
  logic [6:0] a_ibuf_b_raddr, b_ibuf_b_raddr;
  logic a_ibuf_a0_ren, b_ibuf_a0_ren;
  logic a_ibuf_a1_ren, b_ibuf_a1_ren;
  logic a_ibuf_b0_ren, b_ibuf_b0_ren;
  logic a_ibuf_b1_ren, b_ibuf_b1_ren;
  logic a_coef2_ce, b_coef2_ce;
  logic a_coef2_we, b_coef2_we;
  logic [4:0] a_coef2_addr, b_coef2_addr;
  logic a_coef_tap_ce, b_coef_tap_ce;
  logic a_coef_tap_we, b_coef_tap_we;
  logic [4:0] a_coef_tap_addr, b_coef_tap_addr;
  logic [3:0] a_p9_stream, b_p9_stream;
  logic [2:0] a_p9_gap, b_p9_gap;
  logic a_p14_term, b_p14_term;
  logic a_p13_add, b_p13_add;
  logic [2:0] a_p13_slot, b_p13_slot;
  logic a_flush, b_flush;
  logic a_retire_capture, b_retire_capture;
  logic [2:0] a_retire_slot, b_retire_slot;
  logic a_retire_load0, b_retire_load0;
  logic a_retire_load1, b_retire_load1;
  logic [5:0] a_retire_index, b_retire_index;
  logic [23:0] a_retire_gray, b_retire_gray;
  logic a_en_term, b_en_term;
  logic a_en_mix, b_en_mix;
  logic a_en_fir, b_en_fir;
  logic [15:0] a_en_state, b_en_state;
  logic a_en_sum, b_en_sum;
  logic [3:0] a_en_acc, b_en_acc;
  logic a_en_config, b_en_config;

  imc_scheduler_ref a (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .reset_flag(reset_flag),
    .frame_gray(frame_gray),
    .dfe_flag(dfe_flag),
    .active_set(active_set),
    .pair_set0(pair_set0),
    .pair_set1(pair_set1),
    .pair_changed(pair_changed),
    .swap_exec(swap_exec),
    .commit_req(commit_req),
    .commit_stream(commit_stream),
    .config_arm(config_arm),
    .p13_branch(p13_branch),
    .frame_count(a_frame_count),
    .base_index(a_base_index),
    .admit_index(a_admit_index),
    .dfe_seen(a_dfe_seen),
    .restarting(a_restarting),
    .drop_event(a_drop_event),
    .commit_start(a_commit_start),
    .core_flag(a_core_flag),
    .p1_x1_upper(a_p1_x1_upper),
    .p1_x2_upper(a_p1_x2_upper),
    .p1_half(a_p1_half),
    .p1_index(a_p1_index),
    .ibuf_a_raddr(a_ibuf_a_raddr),
    .ibuf_b_raddr(a_ibuf_b_raddr),
    .ibuf_a0_ren(a_ibuf_a0_ren),
    .ibuf_a1_ren(a_ibuf_a1_ren),
    .ibuf_b0_ren(a_ibuf_b0_ren),
    .ibuf_b1_ren(a_ibuf_b1_ren),
    .coef2_ce(a_coef2_ce),
    .coef2_we(a_coef2_we),
    .coef2_addr(a_coef2_addr),
    .coef_tap_ce(a_coef_tap_ce),
    .coef_tap_we(a_coef_tap_we),
    .coef_tap_addr(a_coef_tap_addr),
    .p9_stream(a_p9_stream),
    .p9_gap(a_p9_gap),
    .p14_term(a_p14_term),
    .p13_add(a_p13_add),
    .p13_slot(a_p13_slot),
    .flush(a_flush),
    .retire_capture(a_retire_capture),
    .retire_slot(a_retire_slot),
    .retire_load0(a_retire_load0),
    .retire_load1(a_retire_load1),
    .retire_index(a_retire_index),
    .retire_gray(a_retire_gray),
    .en_term(a_en_term),
    .en_mix(a_en_mix),
    .en_fir(a_en_fir),
    .en_state(a_en_state),
    .en_sum(a_en_sum),
    .en_acc(a_en_acc),
    .en_config(a_en_config));

  imc_scheduler_m18 b (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .reset_flag(reset_flag),
    .frame_gray(frame_gray),
    .dfe_flag(dfe_flag),
    .active_set(active_set),
    .pair_set0(pair_set0),
    .pair_set1(pair_set1),
    .pair_changed(pair_changed),
    .swap_exec(swap_exec),
    .commit_req(commit_req),
    .commit_stream(commit_stream),
    .config_arm(config_arm),
    .p13_branch(p13_branch),
    .frame_count(b_frame_count),
    .base_index(b_base_index),
    .admit_index(b_admit_index),
    .dfe_seen(b_dfe_seen),
    .restarting(b_restarting),
    .drop_event(b_drop_event),
    .commit_start(b_commit_start),
    .core_flag(b_core_flag),
    .p1_x1_upper(b_p1_x1_upper),
    .p1_x2_upper(b_p1_x2_upper),
    .p1_half(b_p1_half),
    .p1_index(b_p1_index),
    .ibuf_a_raddr(b_ibuf_a_raddr),
    .ibuf_b_raddr(b_ibuf_b_raddr),
    .ibuf_a0_ren(b_ibuf_a0_ren),
    .ibuf_a1_ren(b_ibuf_a1_ren),
    .ibuf_b0_ren(b_ibuf_b0_ren),
    .ibuf_b1_ren(b_ibuf_b1_ren),
    .coef2_ce(b_coef2_ce),
    .coef2_we(b_coef2_we),
    .coef2_addr(b_coef2_addr),
    .coef_tap_ce(b_coef_tap_ce),
    .coef_tap_we(b_coef_tap_we),
    .coef_tap_addr(b_coef_tap_addr),
    .p9_stream(b_p9_stream),
    .p9_gap(b_p9_gap),
    .p14_term(b_p14_term),
    .p13_add(b_p13_add),
    .p13_slot(b_p13_slot),
    .flush(b_flush),
    .retire_capture(b_retire_capture),
    .retire_slot(b_retire_slot),
    .retire_load0(b_retire_load0),
    .retire_load1(b_retire_load1),
    .retire_index(b_retire_index),
    .retire_gray(b_retire_gray),
    .en_term(b_en_term),
    .en_mix(b_en_mix),
    .en_fir(b_en_fir),
    .en_state(b_en_state),
    .en_sum(b_en_sum),
    .en_acc(b_en_acc),
    .en_config(b_en_config));


  // The cause: with 6 or 7 indices admitted (the only counts where the
  // mutant's win_admitted[5] differs), the design picks a term of index
  // base + 5 or lets a stream at offset 5 skip it
  logic [15:0] at5;
  logic cause;
  always @(*) begin
    for (int s = 0; s < 16; s++) at5[s] = (a.offset[s] == 4'd5);
  end
  assign cause = (a.win_admitted[5] != b.win_admitted[5]) && (a.oldest[5] || ((a.skip & at5) != 16'h0));

  // Cycles since the start, counted up to 255; the bounded check starts with a reset
  logic [7:0] step = '0;
  always @(posedge clk) step <= (step == 8'd255) ? step : step + 8'd1;

  // Every output of the two, compared
  logic ports_equal;
  always @(*) begin
    ports_equal = ({a_frame_count, a_base_index, a_admit_index, a_dfe_seen, a_restarting, a_drop_event,
                    a_commit_start, a_core_flag, a_p1_x1_upper, a_p1_x2_upper, a_p1_half, a_p1_index,
                    a_ibuf_a_raddr, a_ibuf_b_raddr, a_ibuf_a0_ren, a_ibuf_a1_ren, a_ibuf_b0_ren, a_ibuf_b1_ren,
                    a_coef2_ce, a_coef2_we, a_coef2_addr, a_coef_tap_ce, a_coef_tap_we, a_coef_tap_addr,
                    a_p9_stream, a_p9_gap, a_p14_term, a_p13_add, a_p13_slot, a_flush, a_retire_capture,
                    a_retire_slot, a_retire_load0, a_retire_load1, a_retire_index, a_retire_gray, a_en_term,
                    a_en_mix, a_en_fir, a_en_state, a_en_sum, a_en_acc, a_en_config}
                   == {b_frame_count, b_base_index, b_admit_index, b_dfe_seen, b_restarting, b_drop_event,
                    b_commit_start, b_core_flag, b_p1_x1_upper, b_p1_x2_upper, b_p1_half, b_p1_index,
                    b_ibuf_a_raddr, b_ibuf_b_raddr, b_ibuf_a0_ren, b_ibuf_a1_ren, b_ibuf_b0_ren, b_ibuf_b1_ren,
                    b_coef2_ce, b_coef2_we, b_coef2_addr, b_coef_tap_ce, b_coef_tap_we, b_coef_tap_addr,
                    b_p9_stream, b_p9_gap, b_p14_term, b_p13_add, b_p13_slot, b_flush, b_retire_capture,
                    b_retire_slot, b_retire_load0, b_retire_load1, b_retire_index, b_retire_gray, b_en_term,
                    b_en_mix, b_en_fir, b_en_state, b_en_sum, b_en_acc, b_en_config});
  end

  // caused: the cause has been seen in an earlier cycle
  logic caused = 1'b0;
  always @(posedge clk) caused <= caused || cause;

  // Task cause: until the first cycle with the cause, every output and every
  // register is equal (the registers make the proof inductive). Task bmc
  // keeps these as well, so that each step's solver starts from the two
  // copies being equal up to the cause.
  always @(*) begin
    if (!caused) begin
      assert (a.u_frame_sync.meta == b.u_frame_sync.meta);
      assert (a.u_frame_sync.q == b.u_frame_sync.q);
      assert (a.u_dfe_flag_sync.meta == b.u_dfe_flag_sync.meta);
      assert (a.u_dfe_flag_sync.q == b.u_dfe_flag_sync.q);
      assert (a.frame == b.frame);
      assert (a.state == b.state);
      assert (a.count == b.count);
      assert (a.busy == b.busy);
      assert (a.base == b.base);
      assert (a.admit_offset == b.admit_offset);
      assert (a.close_offset == b.close_offset);
      assert (a.slot_set == b.slot_set);
      assert (a.offset == b.offset);
      assert (a.gap == b.gap);
      assert (a.pending == b.pending);
      assert (a.last_pick == b.last_pick);
      assert (a.tok_valid == b.tok_valid);
      assert (a.tok_add == b.tok_add);
      assert (a.tok_commit == b.tok_commit);
      assert (a.tok_stream == b.tok_stream);
      assert (a.tok_set == b.tok_set);
      assert (a.tok_slot == b.tok_slot);
      assert (a.tok_gap == b.tok_gap);
      assert (a.retire_phase == b.retire_phase);
      assert (a.retire_slot == b.retire_slot);
      assert (a.commit_pending == b.commit_pending);
      assert (a.drop_event == b.drop_event);
      assert (a.core_flag == b.core_flag);
      assert (a.ibuf_a0_ren == b.ibuf_a0_ren);
      assert (a.ibuf_a1_ren == b.ibuf_a1_ren);
      assert (a.ibuf_b0_ren == b.ibuf_b0_ren);
      assert (a.ibuf_b1_ren == b.ibuf_b1_ren);
      assert (a.coef2_ce == b.coef2_ce);
      assert (a.coef2_we == b.coef2_we);
      assert (a.p1_x1_upper == b.p1_x1_upper);
      assert (a.p1_x2_upper == b.p1_x2_upper);
      assert (a.p1_half == b.p1_half);
      assert (a.p1_index == b.p1_index);
      assert (a.ibuf_a_raddr == b.ibuf_a_raddr);
      assert (a.ibuf_b_raddr == b.ibuf_b_raddr);
      assert (a.coef2_addr == b.coef2_addr);
      assert (a.coef_tap_ce == b.coef_tap_ce);
      assert (a.coef_tap_we == b.coef_tap_we);
      assert (a.coef_tap_addr == b.coef_tap_addr);
      assert (a.retire_gray == b.retire_gray);
      assert (a.en_term == b.en_term);
      assert (a.en_mix == b.en_mix);
      assert (a.en_fir == b.en_fir);
      assert (a.en_state == b.en_state);
      assert (a.en_sum == b.en_sum);
      assert (a.en_acc == b.en_acc);
      assert (a.en_config == b.en_config);
    end
  end

`ifdef BOUNDED
  // Task bmc: from a reset in the first cycle, every output equal in every
  // cycle, after the cause too. Expected to fail: the mutant is not
  // equivalent.
  always @(*) begin
    if (step == 8'd0) assume (rst);
    ports: assert (ports_equal);
  end
`else
  always @(*) begin
    if (!caused) ports_before_cause: assert (ports_equal);
  end
`endif
endmodule
