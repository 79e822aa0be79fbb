// SRAM clock gate monitor
`timescale 1ns/1ps

// Count the edges at each gated SRAM clock pin, for the project's bench runs of release 1.5
// Bound into imc by the bind at the end, and built only by
// make lp1_bench (lp1/imc_lp1.mk); the sign-off bench and the RTL do not read it.
// For each gated SRAM clock pin, outside shift and once its domain is out of reset, it counts the edges
// of the ungated clock, the edges that passed the gate, the accesses, the passed edges without an access
// and the accesses on a stopped edge, and prints them at the end of the run with the share of edges that
// the gate removed. The lines start with "- " as the simulator's closing report does, since they come after
// the bench's last line; lp1_gate_shares reads them.
module imc_sram_gate_monitor (
  input logic       core_clock,
  input logic       dfe_clock,
  input logic       scan_en,
  input logic       core_rst,
  input logic       dfe_rst,
  input logic [14:0] gclk,
  input logic [14:0] gate_en,
  input logic [14:0] access
);

  localparam int PINS = 15;
  // The first four pins are on dfe_clk, then nine on core_clk, then two on dfe_clk
  localparam logic [14:0] ON_DFE = 15'b110_0000_0000_1111;
  localparam string NAMES [PINS] = '{
    "u_ibuf_a0/wclk", "u_ibuf_a1/wclk", "u_ibuf_b0/wclk", "u_ibuf_b1/wclk",
    "u_ibuf_a0/rclk", "u_ibuf_a1/rclk", "u_ibuf_b0/rclk", "u_ibuf_b1/rclk",
    "u_coef_0/clk", "u_coef_1/clk", "u_coef_2/clk",
    "u_obuf_0/wclk", "u_obuf_1/wclk", "u_obuf_0/rclk", "u_obuf_1/rclk"};

  longint edges [PINS];
  longint passed [PINS];
  longint accesses [PINS];
  longint idle_passed [PINS];
  longint stopped_accesses [PINS];

  initial begin
    for (int p = 0; p < PINS; p++) begin
      edges[p] = 0;
      passed[p] = 0;
      accesses[p] = 0;
      idle_passed[p] = 0;
      stopped_accesses[p] = 0;
    end
  end

  function automatic logic judged(int p);
    return scan_en === 1'b0 && (ON_DFE[p] ? dfe_rst === 1'b0 : core_rst === 1'b0);
  endfunction

  // Edges of the ungated clocks, accesses, and accesses whose gate enable was low
  always @(posedge core_clock) begin
    for (int p = 0; p < PINS; p++) begin
      if (!ON_DFE[p] && judged(p)) begin
        edges[p]++;
        if (access[p] === 1'b1) accesses[p]++;
        if (access[p] === 1'b1 && gate_en[p] !== 1'b1) stopped_accesses[p]++;
      end
    end
  end

  always @(posedge dfe_clock) begin
    for (int p = 0; p < PINS; p++) begin
      if (ON_DFE[p] && judged(p)) begin
        edges[p]++;
        if (access[p] === 1'b1) accesses[p]++;
        if (access[p] === 1'b1 && gate_en[p] !== 1'b1) stopped_accesses[p]++;
      end
    end
  end

  // Edges through each gate
  for (genvar p = 0; p < PINS; p++) begin : g_pin
    always @(posedge gclk[p]) begin
      if (judged(p)) begin
        passed[p]++;
        if (access[p] !== 1'b1) idle_passed[p]++;
      end
    end
  end

  // Print the running counts every microsecond, so that a window of the run can be read from the log
  longint core_edges;
  longint dfe_edges;

  initial begin
    core_edges = 0;
    dfe_edges = 0;
  end

  always @(posedge core_clock) if (scan_en === 1'b0 && core_rst === 1'b0) core_edges++;
  always @(posedge dfe_clock) if (scan_en === 1'b0 && dfe_rst === 1'b0) dfe_edges++;

  initial begin
    forever begin
      #1000;
      $display("- SRAM GATE COUNTS %0.0f core_clk %0d dfe_clk %0d passed %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               $realtime, core_edges, dfe_edges, passed[0], passed[1], passed[2], passed[3], passed[4], passed[5],
               passed[6], passed[7], passed[8], passed[9], passed[10], passed[11], passed[12], passed[13], passed[14]);
    end
  end

  final begin
    for (int p = 0; p < PINS; p++) begin
      $display("- SRAM GATE %-15s %s edges %0d passed %0d accesses %0d idle_passed %0d stopped_accesses %0d removed %0.2f %%",
               NAMES[p], ON_DFE[p] ? "dfe_clk " : "core_clk", edges[p], passed[p], accesses[p], idle_passed[p],
               stopped_accesses[p], edges[p] ? 100.0 * real'(edges[p] - passed[p]) / real'(edges[p]) : 0.0);
    end
  end

endmodule

bind imc imc_sram_gate_monitor u_sram_gate_monitor (
  .core_clock (core_clock),
  .dfe_clock  (dfe_clock),
  .scan_en    (scan_en),
  .core_rst   (core_rst),
  .dfe_rst    (dfe_rst),
  .gclk       ({obuf1_rclk, obuf0_rclk, obuf1_wclk, obuf0_wclk, coef2_clk, coef1_clk, coef0_clk,
                ibuf_b1_rclk, ibuf_b0_rclk, ibuf_a1_rclk, ibuf_a0_rclk,
                ibuf_b1_wclk, ibuf_b0_wclk, ibuf_a1_wclk, ibuf_a0_wclk}),
  .gate_en    ({u_sram_gate_obuf1_rclk.en, u_sram_gate_obuf0_rclk.en, u_sram_gate_obuf1_wclk.en,
                u_sram_gate_obuf0_wclk.en, u_sram_gate_coef2_clk.en, u_sram_gate_coef1_clk.en,
                u_sram_gate_coef0_clk.en, u_sram_gate_ibuf_b1_rclk.en, u_sram_gate_ibuf_b0_rclk.en,
                u_sram_gate_ibuf_a1_rclk.en, u_sram_gate_ibuf_a0_rclk.en, u_sram_gate_ibuf_b1_wclk.en,
                u_sram_gate_ibuf_b0_wclk.en, u_sram_gate_ibuf_a1_wclk.en, u_sram_gate_ibuf_a0_wclk.en}),
  .access     ({out_ren_1, out_ren_0, obuf_1_wen, obuf_0_wen, coef2_ce, coef_tap_ce, coef_tap_ce,
                ibuf_b1_ren, ibuf_b0_ren, ibuf_a1_ren, ibuf_a0_ren,
                in_wen_hi, in_wen_lo, in_wen_hi, in_wen_lo})
);
