// FIR filter
module imc_fir #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        en_fir,
  input  logic [15:0] en_state,
  input  logic [3:0]  p9_stream,
  input  logic [2:0]  p9_gap,
  input  logic [17:0] p9_vr,
  input  logic [17:0] p9_vi,
  input  logic [45:0] p9_coef0_rdata,
  input  logic [45:0] p9_coef1_rdata,
  input  logic [21:0] p9_tap4,
  output logic [19:0] p13_yr,
  output logic [19:0] p13_yi,
  output logic [1:0]  p13_branch
);

  localparam int LINE_W = 36 * (TAPS - 1);

  logic gclk;
  logic [15:0] state_clk;

  imc_clock_gate u_gate_fir (
    .clk     (clk),
    .en      (en_fir),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  imc_clock_gate u_gate_state [15:0] (
    .clk     (clk),
    .en      (en_state),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  // P9: read the delay line of the stream
  logic [LINE_W-1:0] line_q [16];
  logic [LINE_W-1:0] p9_line;
  logic [35:0] p9_window [TAPS];
  logic [LINE_W-1:0] p9_line_next;

  assign p9_line = line_q[p9_stream];

  // Build the window, with a zero for each dropped term
  always_comb begin
    p9_window[0] = {p9_vr, p9_vi};
    for (int m = 1; m < TAPS; m++) begin
      p9_window[m] = '0;
      for (int g = 0; g < m; g++) begin
        if (p9_gap == 3'(g)) begin
          p9_window[m] = p9_line[36 * (m - g - 1) +: 36];
        end
      end
    end
  end

  // Shift the window back into the delay line
  always_comb begin
    for (int m = 1; m < TAPS; m++) begin
      p9_line_next[36 * (m - 1) +: 36] = p9_window[m - 1];
    end
  end

  // Write back on the stream's own gated clock
  for (genvar s = 0; s < 16; s++) begin : g_line
    logic [LINE_W-1:0] line;

    always_ff @(posedge state_clk[s]) begin
      if (rst) begin
        line <= '0;
      end else begin
        line <= p9_line_next;
      end
    end

    assign line_q[s] = line;
  end

  // Unpack the taps
  logic [21:0] p9_taps [5];

  assign p9_taps[0] = p9_coef0_rdata[21:0];
  assign p9_taps[1] = p9_coef0_rdata[43:22];
  assign p9_taps[2] = p9_coef1_rdata[21:0];
  assign p9_taps[3] = p9_coef1_rdata[43:22];
  assign p9_taps[4] = p9_tap4;

  // P10: window and taps
  logic signed [17:0] p10_vr [TAPS];
  logic signed [17:0] p10_vi [TAPS];
  logic signed [10:0] p10_hr [TAPS];
  logic signed [10:0] p10_hi [TAPS];
  logic [1:0] p10_branch;

  always_ff @(posedge gclk) begin
    for (int m = 0; m < TAPS; m++) begin
      p10_vr[m] <= p9_window[m][35:18];
      p10_vi[m] <= p9_window[m][17:0];
      p10_hr[m] <= p9_taps[m][21:11];
      p10_hi[m] <= p9_taps[m][10:0];
    end
    p10_branch <= p9_coef0_rdata[45:44];
  end

  // Multiply by the upper (signed) six and lower (unsigned) five bits of each tap
  logic signed [23:0] p10_re_hi [TAPS];
  logic signed [23:0] p10_re_lo [TAPS];
  logic signed [23:0] p10_im_hi [TAPS];
  logic signed [23:0] p10_im_lo [TAPS];
  logic signed [23:0] p10_nre_hi [TAPS];
  logic signed [23:0] p10_nre_lo [TAPS];
  logic signed [23:0] p10_nim_hi [TAPS];
  logic signed [23:0] p10_nim_lo [TAPS];

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      p10_re_hi[m] = p10_vr[m] * $signed(p10_hr[m][10:5]);
      p10_re_lo[m] = p10_vr[m] * $signed({1'b0, p10_hr[m][4:0]});
      p10_nre_hi[m] = p10_vi[m] * $signed(p10_hi[m][10:5]);
      p10_nre_lo[m] = p10_vi[m] * $signed({1'b0, p10_hi[m][4:0]});
      p10_im_hi[m] = p10_vi[m] * $signed(p10_hr[m][10:5]);
      p10_im_lo[m] = p10_vi[m] * $signed({1'b0, p10_hr[m][4:0]});
      p10_nim_hi[m] = p10_vr[m] * $signed(p10_hi[m][10:5]);
      p10_nim_lo[m] = p10_vr[m] * $signed({1'b0, p10_hi[m][4:0]});
    end
  end

  // P11: partial products
  logic signed [23:0] p11_re_hi [TAPS];
  logic signed [23:0] p11_re_lo [TAPS];
  logic signed [23:0] p11_im_hi [TAPS];
  logic signed [23:0] p11_im_lo [TAPS];
  logic signed [23:0] p11_nre_hi [TAPS];
  logic signed [23:0] p11_nre_lo [TAPS];
  logic signed [23:0] p11_nim_hi [TAPS];
  logic signed [23:0] p11_nim_lo [TAPS];
  logic [1:0] p11_branch;

  always_ff @(posedge gclk) begin
    for (int m = 0; m < TAPS; m++) begin
      p11_re_hi[m] <= p10_re_hi[m];
      p11_re_lo[m] <= p10_re_lo[m];
      p11_im_hi[m] <= p10_im_hi[m];
      p11_im_lo[m] <= p10_im_lo[m];
      p11_nre_hi[m] <= p10_nre_hi[m];
      p11_nre_lo[m] <= p10_nre_lo[m];
      p11_nim_hi[m] <= p10_nim_hi[m];
      p11_nim_lo[m] <= p10_nim_lo[m];
    end
    p11_branch <= p10_branch;
  end

  // Sum the upper and the lower partial products apart
  logic signed [27:0] p11_sum_re_hi;
  logic signed [27:0] p11_sum_re_lo;
  logic signed [27:0] p11_sum_im_hi;
  logic signed [27:0] p11_sum_im_lo;

  always_comb begin
    p11_sum_re_hi = '0;
    p11_sum_re_lo = 28'sd512;
    p11_sum_im_hi = '0;
    p11_sum_im_lo = 28'sd512;
    for (int m = 0; m < TAPS; m++) begin
      p11_sum_re_hi = p11_sum_re_hi + 28'(p11_re_hi[m]) - 28'(p11_nre_hi[m]);
      p11_sum_re_lo = p11_sum_re_lo + 28'(p11_re_lo[m]) - 28'(p11_nre_lo[m]);
      p11_sum_im_hi = p11_sum_im_hi + 28'(p11_im_hi[m]) + 28'(p11_nim_hi[m]);
      p11_sum_im_lo = p11_sum_im_lo + 28'(p11_im_lo[m]) + 28'(p11_nim_lo[m]);
    end
  end

  // P12: partial sums, rounding constant included
  logic signed [27:0] p12_sum_re_hi;
  logic signed [27:0] p12_sum_re_lo;
  logic signed [27:0] p12_sum_im_hi;
  logic signed [27:0] p12_sum_im_lo;
  logic [1:0] p12_branch;

  always_ff @(posedge gclk) begin
    p12_sum_re_hi <= p11_sum_re_hi;
    p12_sum_re_lo <= p11_sum_re_lo;
    p12_sum_im_hi <= p11_sum_im_hi;
    p12_sum_im_lo <= p11_sum_im_lo;
    p12_branch <= p11_branch;
  end

  // Add the halves, drop ten bits and saturate to 20 bits
  logic signed [32:0] p12_pr;
  logic signed [32:0] p12_pi;
  logic signed [22:0] p12_pr_round;
  logic signed [22:0] p12_pi_round;
  logic [19:0] p12_yr;
  logic [19:0] p12_yi;

  assign p12_pr = 33'(p12_sum_re_hi) * 33'sd32 + 33'(p12_sum_re_lo);
  assign p12_pi = 33'(p12_sum_im_hi) * 33'sd32 + 33'(p12_sum_im_lo);
  assign p12_pr_round = 23'(p12_pr >>> 10);
  assign p12_pi_round = 23'(p12_pi >>> 10);

  always_comb begin
    if (p12_pr_round > 23'sd524287) begin
      p12_yr = 20'h7ffff;
    end else if (p12_pr_round < -23'sd524288) begin
      p12_yr = 20'h80000;
    end else begin
      p12_yr = p12_pr_round[19:0];
    end
  end

  always_comb begin
    if (p12_pi_round > 23'sd524287) begin
      p12_yi = 20'h7ffff;
    end else if (p12_pi_round < -23'sd524288) begin
      p12_yi = 20'h80000;
    end else begin
      p12_yi = p12_pi_round[19:0];
    end
  end

  // P13: filtered term
  always_ff @(posedge gclk) begin
    p13_yr <= p12_yr;
    p13_yi <= p12_yi;
    p13_branch <= p12_branch;
  end

endmodule
