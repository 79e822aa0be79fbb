// Term generator
module imc_term_gen (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en_term,
  input  logic        p1_x1_upper,
  input  logic        p1_x2_upper,
  input  logic        p1_half,
  input  logic [63:0] p2_ibuf_a0_rdata,
  input  logic [63:0] p2_ibuf_a1_rdata,
  input  logic [63:0] p2_ibuf_b0_rdata,
  input  logic [63:0] p2_ibuf_b1_rdata,
  output logic [17:0] p7_ur,
  output logic [17:0] p7_ui
);

  logic gclk;

  imc_clock_gate u_gate_term (
    .clk     (clk),
    .en      (en_term),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // P2: buffer read data arrives
  logic p2_x1_upper;
  logic p2_x2_upper;
  logic p2_half;

  always_ff @(posedge gclk) begin
    p2_x1_upper <= p1_x1_upper;
    p2_x2_upper <= p1_x2_upper;
    p2_half <= p1_half;
  end

  // Select x1 from copy A and x2 from copy B
  logic [63:0] p2_word_a;
  logic [63:0] p2_word_b;
  logic [31:0] p2_x1;
  logic [31:0] p2_x2;

  assign p2_word_a = p2_x1_upper ? p2_ibuf_a1_rdata : p2_ibuf_a0_rdata;
  assign p2_word_b = p2_x2_upper ? p2_ibuf_b1_rdata : p2_ibuf_b0_rdata;
  assign p2_x1 = p2_half ? p2_word_a[63:32] : p2_word_a[31:0];
  assign p2_x2 = p2_half ? p2_word_b[63:32] : p2_word_b[31:0];

  // P3: x1 = a + jb, x2 = c + jd
  logic signed [15:0] p3_a;
  logic signed [15:0] p3_b;
  logic signed [15:0] p3_c;
  logic signed [15:0] p3_d;

  always_ff @(posedge gclk) begin
    p3_a <= p2_x1[31:16];
    p3_b <= p2_x1[15:0];
    p3_c <= p2_x2[31:16];
    p3_d <= p2_x2[15:0];
  end

  // Multiply by the upper (signed) and lower (unsigned) byte of the second operand
  logic signed [8:0] p3_a_lo;
  logic signed [8:0] p3_b_lo;
  logic signed [23:0] p3_aa_hi;
  logic signed [23:0] p3_aa_lo;
  logic signed [23:0] p3_bb_hi;
  logic signed [23:0] p3_bb_lo;
  logic signed [23:0] p3_ab_hi;
  logic signed [23:0] p3_ab_lo;

  assign p3_a_lo = {1'b0, p3_a[7:0]};
  assign p3_b_lo = {1'b0, p3_b[7:0]};
  assign p3_aa_hi = p3_a * $signed(p3_a[15:8]);
  assign p3_aa_lo = p3_a * p3_a_lo;
  assign p3_bb_hi = p3_b * $signed(p3_b[15:8]);
  assign p3_bb_lo = p3_b * p3_b_lo;
  assign p3_ab_hi = p3_a * $signed(p3_b[15:8]);
  assign p3_ab_lo = p3_a * p3_b_lo;

  // P4: partial products of x1 squared
  logic signed [23:0] p4_aa_hi;
  logic signed [23:0] p4_aa_lo;
  logic signed [23:0] p4_bb_hi;
  logic signed [23:0] p4_bb_lo;
  logic signed [23:0] p4_ab_hi;
  logic signed [23:0] p4_ab_lo;
  logic signed [15:0] p4_c;
  logic signed [15:0] p4_d;

  always_ff @(posedge gclk) begin
    p4_aa_hi <= p3_aa_hi;
    p4_aa_lo <= p3_aa_lo;
    p4_bb_hi <= p3_bb_hi;
    p4_bb_lo <= p3_bb_lo;
    p4_ab_hi <= p3_ab_hi;
    p4_ab_lo <= p3_ab_lo;
    p4_c <= p3_c;
    p4_d <= p3_d;
  end

  // Sum a*a - b*b and a*b, then round
  logic signed [32:0] p4_sq_re;
  logic signed [32:0] p4_sq_im;

  assign p4_sq_re = (33'(p4_aa_hi) - 33'(p4_bb_hi)) * 33'sd256 + 33'(p4_aa_lo) - 33'(p4_bb_lo);
  assign p4_sq_im = 33'(p4_ab_hi) * 33'sd256 + 33'(p4_ab_lo);

  // P5: s = x1 squared
  logic signed [17:0] p5_sr;
  logic signed [17:0] p5_si;
  logic signed [15:0] p5_c_sr;
  logic signed [15:0] p5_c_si;
  logic signed [15:0] p5_d_sr;
  logic signed [15:0] p5_d_si;

  // Keep one copy of c and d for each factor of s, which halves their fanout into the products
  always_ff @(posedge gclk) begin
    p5_sr <= 18'((p4_sq_re + 33'sd16384) >>> 15);
    p5_si <= 18'((p4_sq_im + 33'sd8192) >>> 14);
    p5_c_sr <= p4_c;
    p5_c_si <= p4_c;
    p5_d_sr <= p4_d;
    p5_d_si <= p4_d;
  end

  // Multiply s by the bytes of c and d
  logic signed [8:0] p5_c_sr_lo;
  logic signed [8:0] p5_c_si_lo;
  logic signed [8:0] p5_d_sr_lo;
  logic signed [8:0] p5_d_si_lo;
  logic signed [25:0] p5_src_hi;
  logic signed [25:0] p5_src_lo;
  logic signed [25:0] p5_sid_hi;
  logic signed [25:0] p5_sid_lo;
  logic signed [25:0] p5_sic_hi;
  logic signed [25:0] p5_sic_lo;
  logic signed [25:0] p5_srd_hi;
  logic signed [25:0] p5_srd_lo;

  assign p5_c_sr_lo = {1'b0, p5_c_sr[7:0]};
  assign p5_c_si_lo = {1'b0, p5_c_si[7:0]};
  assign p5_d_sr_lo = {1'b0, p5_d_sr[7:0]};
  assign p5_d_si_lo = {1'b0, p5_d_si[7:0]};
  assign p5_src_hi = p5_sr * $signed(p5_c_sr[15:8]);
  assign p5_src_lo = p5_sr * p5_c_sr_lo;
  assign p5_sid_hi = p5_si * $signed(p5_d_si[15:8]);
  assign p5_sid_lo = p5_si * p5_d_si_lo;
  assign p5_sic_hi = p5_si * $signed(p5_c_si[15:8]);
  assign p5_sic_lo = p5_si * p5_c_si_lo;
  assign p5_srd_hi = p5_sr * $signed(p5_d_sr[15:8]);
  assign p5_srd_lo = p5_sr * p5_d_sr_lo;

  // P6: partial products of s times conj(x2)
  logic signed [25:0] p6_src_hi;
  logic signed [25:0] p6_src_lo;
  logic signed [25:0] p6_sid_hi;
  logic signed [25:0] p6_sid_lo;
  logic signed [25:0] p6_sic_hi;
  logic signed [25:0] p6_sic_lo;
  logic signed [25:0] p6_srd_hi;
  logic signed [25:0] p6_srd_lo;

  always_ff @(posedge gclk) begin
    p6_src_hi <= p5_src_hi;
    p6_src_lo <= p5_src_lo;
    p6_sid_hi <= p5_sid_hi;
    p6_sid_lo <= p5_sid_lo;
    p6_sic_hi <= p5_sic_hi;
    p6_sic_lo <= p5_sic_lo;
    p6_srd_hi <= p5_srd_hi;
    p6_srd_lo <= p5_srd_lo;
  end

  // Sum sr*c + si*d and si*c - sr*d, then round
  logic signed [35:0] p6_u_re;
  logic signed [35:0] p6_u_im;

  assign p6_u_re = (36'(p6_src_hi) + 36'(p6_sid_hi)) * 36'sd256 + 36'(p6_src_lo) + 36'(p6_sid_lo);
  assign p6_u_im = (36'(p6_sic_hi) - 36'(p6_srd_hi)) * 36'sd256 + 36'(p6_sic_lo) - 36'(p6_srd_lo);

  // P7: u = s times conj(x2)
  always_ff @(posedge gclk) begin
    p7_ur <= 18'((p6_u_re + 36'sd32768) >>> 16);
    p7_ui <= 18'((p6_u_im + 36'sd32768) >>> 16);
  end

endmodule
