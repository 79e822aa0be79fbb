// Markeb-IMC top
module imc #(
  parameter int TAPS = 5
) (
  input  logic        core_clk,
  input  logic        dfe_clk,
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        dfe_rst_n,
  input  logic        ring_rst_n,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic [2:0]  tx_carrier,
  input  logic        tx_valid,
  output logic [15:0] rx_i,
  output logic [15:0] rx_q,
  output logic [1:0]  rx_branch,
  output logic        rx_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Tie off the scan ports
  // Leave scan_out at zero here, because the chains are stitched after placement.
  logic [9:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // Clock muxes at the pins
  logic core_clock;
  logic dfe_clock;
  logic ring_clock;

  imc_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .sel      (scan_mode),
    .clk      (core_clock)
  );

  imc_clock_mux u_dfe_clock_mux (
    .clk_func (dfe_clk),
    .clk_scan (scan_clk),
    .sel      (scan_mode),
    .clk      (dfe_clock)
  );

  imc_clock_mux u_ring_clock_mux (
    .clk_func (ring_clk),
    .clk_scan (scan_clk),
    .sel      (scan_mode),
    .clk      (ring_clock)
  );

  // Reset synchronizers
  logic core_rst;
  logic core_reset_flag;
  logic core_clear;
  logic dfe_rst;
  logic dfe_flag;
  logic dfe_clear;
  logic ring_rst;
  logic ring_flag;
  logic ring_clear;

  imc_reset_sync #(.W(64)) u_core_reset (
    .clk       (core_clock),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst),
    .flag      (core_reset_flag),
    .clear     (core_clear)
  );

  imc_reset_sync #(.W(4)) u_dfe_reset (
    .clk       (dfe_clock),
    .rst_n_pin (dfe_rst_n),
    .rst       (dfe_rst),
    .flag      (dfe_flag),
    .clear     (dfe_clear)
  );

  imc_reset_sync #(.W(4)) u_ring_reset (
    .clk       (ring_clock),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst),
    .flag      (ring_flag),
    .clear     (ring_clear)
  );

  // Input writer and input buffers
  logic        in_wen_lo;
  logic        in_wen_hi;
  logic [6:0]  in_waddr;
  logic [63:0] in_wdata;
  logic [63:0] in_wmask;
  logic [23:0] frame_gray;
  logic        frame_err_tgl;
  logic        locked;
  logic [23:0] frame_index;
  logic [2:0]  frame_slot;

  imc_in_writer u_in_writer (
    .clk           (dfe_clock),
    .rst           (dfe_rst),
    .clear         (dfe_clear),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_carrier    (tx_carrier),
    .tx_valid      (tx_valid),
    .wen_lo        (in_wen_lo),
    .wen_hi        (in_wen_hi),
    .waddr         (in_waddr),
    .wdata         (in_wdata),
    .wmask         (in_wmask),
    .frame_gray    (frame_gray),
    .frame_err_tgl (frame_err_tgl),
    .locked        (locked),
    .frame_index   (frame_index),
    .slot          (frame_slot)
  );

  logic [6:0]  ibuf_a_raddr;
  logic [6:0]  ibuf_b_raddr;
  logic        ibuf_a0_ren;
  logic        ibuf_a1_ren;
  logic        ibuf_b0_ren;
  logic        ibuf_b1_ren;
  logic [63:0] p2_ibuf_a0_rdata;
  logic [63:0] p2_ibuf_a1_rdata;
  logic [63:0] p2_ibuf_b0_rdata;
  logic [63:0] p2_ibuf_b1_rdata;

  imc_ibuf_ram u_ibuf_a0 (
    .wclk  (dfe_clock),
    .wen   (in_wen_lo),
    .waddr (in_waddr),
    .wdata (in_wdata),
    .wmask (in_wmask),
    .rclk  (core_clock),
    .ren   (ibuf_a0_ren),
    .raddr (ibuf_a_raddr),
    .rdata (p2_ibuf_a0_rdata)
  );

  imc_ibuf_ram u_ibuf_a1 (
    .wclk  (dfe_clock),
    .wen   (in_wen_hi),
    .waddr (in_waddr),
    .wdata (in_wdata),
    .wmask (in_wmask),
    .rclk  (core_clock),
    .ren   (ibuf_a1_ren),
    .raddr (ibuf_a_raddr),
    .rdata (p2_ibuf_a1_rdata)
  );

  imc_ibuf_ram u_ibuf_b0 (
    .wclk  (dfe_clock),
    .wen   (in_wen_lo),
    .waddr (in_waddr),
    .wdata (in_wdata),
    .wmask (in_wmask),
    .rclk  (core_clock),
    .ren   (ibuf_b0_ren),
    .raddr (ibuf_b_raddr),
    .rdata (p2_ibuf_b0_rdata)
  );

  imc_ibuf_ram u_ibuf_b1 (
    .wclk  (dfe_clock),
    .wen   (in_wen_hi),
    .waddr (in_waddr),
    .wdata (in_wdata),
    .wmask (in_wmask),
    .rclk  (core_clock),
    .ren   (ibuf_b1_ren),
    .raddr (ibuf_b_raddr),
    .rdata (p2_ibuf_b1_rdata)
  );

  // Ring node
  logic         ack_tgl;
  logic [7:0]   ack_code;
  logic [23:0]  ack_data;
  logic         req_tgl;
  logic [1:0]   req_op;
  logic [7:0]   req_addr;
  logic [23:0]  req_data;
  logic [109:0] stage_taps;
  logic [23:0]  stage_word;
  logic [1:0]   stage_branch;
  logic         core_flag;

  imc_ring_node u_ring_node (
    .clk            (ring_clock),
    .rst            (ring_rst),
    .clear          (ring_clear),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ack_tgl        (ack_tgl),
    .ack_code       (ack_code),
    .ack_data       (ack_data),
    .core_flag      (core_flag),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_tgl        (req_tgl),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .stage_taps     (stage_taps),
    .stage_word     (stage_word),
    .stage_branch   (stage_branch)
  );

  // Configuration
  logic        en_config;
  logic        config_arm;
  logic [45:0] coef0_wdata;
  logic [45:0] coef1_wdata;
  logic [45:0] coef2_wdata;
  logic [23:0] frame_count;
  logic [23:0] base_index;
  logic [23:0] admit_index;
  logic        dfe_seen;
  logic        restarting;
  logic        drop_event;
  logic        commit_done;
  logic        active_set;
  logic [55:0] pair_set0;
  logic [55:0] pair_set1;
  logic [7:0]  pair_changed;
  logic        swap_exec;
  logic        commit_req;
  logic [3:0]  commit_stream;
  logic        late_tgl;

  imc_config #(.TAPS(TAPS)) u_config (
    .clk           (core_clock),
    .rst           (core_rst),
    .clear         (core_clear),
    .scan_en       (scan_en),
    .en_config     (en_config),
    .config_arm    (config_arm),
    .req_tgl       (req_tgl),
    .req_op        (req_op),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .ring_flag     (ring_flag),
    .ack_tgl       (ack_tgl),
    .ack_code      (ack_code),
    .ack_data      (ack_data),
    .frame_err_tgl (frame_err_tgl),
    .late_tgl      (late_tgl),
    .stage_taps    (stage_taps),
    .stage_word    (stage_word),
    .stage_branch  (stage_branch),
    .coef0_wdata   (coef0_wdata),
    .coef1_wdata   (coef1_wdata),
    .coef2_wdata   (coef2_wdata),
    .frame_count   (frame_count),
    .base_index    (base_index),
    .admit_index   (admit_index),
    .dfe_seen      (dfe_seen),
    .restarting    (restarting),
    .drop_event    (drop_event),
    .commit_done   (commit_done),
    .core_flag     (core_flag),
    .active_set    (active_set),
    .pair_set0     (pair_set0),
    .pair_set1     (pair_set1),
    .pair_changed  (pair_changed),
    .swap_exec     (swap_exec),
    .commit_req    (commit_req),
    .commit_stream (commit_stream)
  );

  // Scheduler
  logic        p1_x1_upper;
  logic        p1_x2_upper;
  logic        p1_half;
  logic [23:0] p1_index;
  logic        coef2_ce;
  logic        coef2_we;
  logic [4:0]  coef2_addr;
  logic        coef_tap_ce;
  logic        coef_tap_we;
  logic [4:0]  coef_tap_addr;
  logic [3:0]  p9_stream;
  logic [2:0]  p9_gap;
  logic [1:0]  p13_branch;
  logic        p14_term;
  logic        p13_add;
  logic [2:0]  p13_slot;
  logic        flush;
  logic        retire_capture;
  logic [2:0]  retire_slot;
  logic        retire_load0;
  logic        retire_load1;
  logic [5:0]  retire_index;
  logic [23:0] retire_gray;
  logic        en_term;
  logic        en_mix;
  logic        en_fir;
  logic [15:0] en_state;
  logic        en_sum;
  logic [3:0]  en_acc;

  imc_scheduler u_scheduler (
    .clk            (core_clock),
    .rst            (core_rst),
    .clear          (core_clear),
    .reset_flag     (core_reset_flag),
    .frame_gray     (frame_gray),
    .dfe_flag       (dfe_flag),
    .active_set     (active_set),
    .pair_set0      (pair_set0),
    .pair_set1      (pair_set1),
    .pair_changed   (pair_changed),
    .swap_exec      (swap_exec),
    .commit_req     (commit_req),
    .commit_stream  (commit_stream),
    .config_arm     (config_arm),
    .frame_count    (frame_count),
    .base_index     (base_index),
    .admit_index    (admit_index),
    .dfe_seen       (dfe_seen),
    .restarting     (restarting),
    .drop_event     (drop_event),
    .commit_done    (commit_done),
    .core_flag      (core_flag),
    .p1_x1_upper    (p1_x1_upper),
    .p1_x2_upper    (p1_x2_upper),
    .p1_half        (p1_half),
    .p1_index       (p1_index),
    .ibuf_a_raddr   (ibuf_a_raddr),
    .ibuf_b_raddr   (ibuf_b_raddr),
    .ibuf_a0_ren    (ibuf_a0_ren),
    .ibuf_a1_ren    (ibuf_a1_ren),
    .ibuf_b0_ren    (ibuf_b0_ren),
    .ibuf_b1_ren    (ibuf_b1_ren),
    .coef2_ce       (coef2_ce),
    .coef2_we       (coef2_we),
    .coef2_addr     (coef2_addr),
    .coef_tap_ce    (coef_tap_ce),
    .coef_tap_we    (coef_tap_we),
    .coef_tap_addr  (coef_tap_addr),
    .p9_stream      (p9_stream),
    .p9_gap         (p9_gap),
    .p13_branch     (p13_branch),
    .p14_term       (p14_term),
    .p13_add        (p13_add),
    .p13_slot       (p13_slot),
    .flush          (flush),
    .retire_capture (retire_capture),
    .retire_slot    (retire_slot),
    .retire_load0   (retire_load0),
    .retire_load1   (retire_load1),
    .retire_index   (retire_index),
    .retire_gray    (retire_gray),
    .en_term        (en_term),
    .en_mix         (en_mix),
    .en_fir         (en_fir),
    .en_state       (en_state),
    .en_sum         (en_sum),
    .en_acc         (en_acc),
    .en_config      (en_config)
  );

  // Coefficient macros
  logic [45:0] p2_coef2_rdata;
  logic [45:0] p9_coef0_rdata;
  logic [45:0] p9_coef1_rdata;

  imc_coef_ram u_coef_0 (
    .clk   (core_clock),
    .ce    (coef_tap_ce),
    .we    (coef_tap_we),
    .addr  (coef_tap_addr),
    .wdata (coef0_wdata),
    .rdata (p9_coef0_rdata)
  );

  imc_coef_ram u_coef_1 (
    .clk   (core_clock),
    .ce    (coef_tap_ce),
    .we    (coef_tap_we),
    .addr  (coef_tap_addr),
    .wdata (coef1_wdata),
    .rdata (p9_coef1_rdata)
  );

  imc_coef_ram u_coef_2 (
    .clk   (core_clock),
    .ce    (coef2_ce),
    .we    (coef2_we),
    .addr  (coef2_addr),
    .wdata (coef2_wdata),
    .rdata (p2_coef2_rdata)
  );

  // Data path
  logic [17:0] p7_ur;
  logic [17:0] p7_ui;
  logic [17:0] p9_vr;
  logic [17:0] p9_vi;
  logic [21:0] p9_tap4;
  logic [19:0] p13_yr;
  logic [19:0] p13_yi;

  imc_term_gen u_term_gen (
    .clk              (core_clock),
    .scan_en          (scan_en),
    .en_term          (en_term),
    .p1_x1_upper      (p1_x1_upper),
    .p1_x2_upper      (p1_x2_upper),
    .p1_half          (p1_half),
    .p2_ibuf_a0_rdata (p2_ibuf_a0_rdata),
    .p2_ibuf_a1_rdata (p2_ibuf_a1_rdata),
    .p2_ibuf_b0_rdata (p2_ibuf_b0_rdata),
    .p2_ibuf_b1_rdata (p2_ibuf_b1_rdata),
    .p7_ur            (p7_ur),
    .p7_ui            (p7_ui)
  );

  imc_mixer u_mixer (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .en_mix         (en_mix),
    .p1_index       (p1_index),
    .p2_coef2_rdata (p2_coef2_rdata),
    .p7_ur          (p7_ur),
    .p7_ui          (p7_ui),
    .p9_vr          (p9_vr),
    .p9_vi          (p9_vi),
    .p9_tap4        (p9_tap4)
  );

  imc_fir #(.TAPS(TAPS)) u_fir (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .en_fir         (en_fir),
    .en_state       (en_state),
    .p9_stream      (p9_stream),
    .p9_gap         (p9_gap),
    .p9_vr          (p9_vr),
    .p9_vi          (p9_vi),
    .p9_coef0_rdata (p9_coef0_rdata),
    .p9_coef1_rdata (p9_coef1_rdata),
    .p9_tap4        (p9_tap4),
    .p13_yr         (p13_yr),
    .p13_yi         (p13_yi),
    .p13_branch     (p13_branch)
  );

  // Summing network and output buffers
  logic        obuf_0_wen;
  logic [5:0]  obuf_0_waddr;
  logic [63:0] obuf_0_wdata;
  logic [63:0] obuf_0_wmask;
  logic        obuf_1_wen;
  logic [5:0]  obuf_1_waddr;
  logic [63:0] obuf_1_wdata;
  logic [63:0] obuf_1_wmask;

  imc_summing u_summing (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .en_sum         (en_sum),
    .en_acc         (en_acc),
    .p13_yr         (p13_yr),
    .p13_yi         (p13_yi),
    .p13_branch     (p13_branch),
    .p13_add        (p13_add),
    .p13_slot       (p13_slot),
    .flush          (flush),
    .retire_capture (retire_capture),
    .retire_slot    (retire_slot),
    .retire_load0   (retire_load0),
    .retire_load1   (retire_load1),
    .retire_index   (retire_index),
    .obuf_0_wen     (obuf_0_wen),
    .obuf_0_waddr   (obuf_0_waddr),
    .obuf_0_wdata   (obuf_0_wdata),
    .obuf_0_wmask   (obuf_0_wmask),
    .obuf_1_wen     (obuf_1_wen),
    .obuf_1_waddr   (obuf_1_waddr),
    .obuf_1_wdata   (obuf_1_wdata),
    .obuf_1_wmask   (obuf_1_wmask)
  );

  // Output reader and output buffers
  logic        out_ren_0;
  logic        out_ren_1;
  logic [5:0]  out_raddr;
  logic [63:0] out_rdata_0;
  logic [63:0] out_rdata_1;

  imc_obuf_ram u_obuf_0 (
    .wclk  (core_clock),
    .wen   (obuf_0_wen),
    .waddr (obuf_0_waddr),
    .wdata (obuf_0_wdata),
    .wmask (obuf_0_wmask),
    .rclk  (dfe_clock),
    .ren   (out_ren_0),
    .raddr (out_raddr),
    .rdata (out_rdata_0)
  );

  imc_obuf_ram u_obuf_1 (
    .wclk  (core_clock),
    .wen   (obuf_1_wen),
    .waddr (obuf_1_waddr),
    .wdata (obuf_1_wdata),
    .wmask (obuf_1_wmask),
    .rclk  (dfe_clock),
    .ren   (out_ren_1),
    .raddr (out_raddr),
    .rdata (out_rdata_1)
  );

  imc_out_reader u_out_reader (
    .clk         (dfe_clock),
    .rst         (dfe_rst),
    .clear       (dfe_clear),
    .locked      (locked),
    .frame_index (frame_index),
    .slot        (frame_slot),
    .retire_gray (retire_gray),
    .core_flag   (core_flag),
    .rdata_0     (out_rdata_0),
    .rdata_1     (out_rdata_1),
    .ren_0       (out_ren_0),
    .ren_1       (out_ren_1),
    .raddr       (out_raddr),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_branch   (rx_branch),
    .rx_valid    (rx_valid),
    .late_tgl    (late_tgl)
  );

  // Check that a term read at P1 reaches the P14 add 13 cycles later, inside
  // the 20-cycle limit. A longer or shorter pipe fails on an isolated term.
  // The delay is written with a sampled past value because the simulator
  // takes no cycle delay after an implication.
  logic term_read;

  assign term_read = ibuf_a0_ren || ibuf_a1_ren;

  property term_latency;
    @(posedge core_clock) disable iff (core_rst)
      $past(term_read, 13) |-> p14_term;
  endproperty

  a_term_latency: assert property (term_latency);

endmodule
