// NCO and mixer
module imc_mixer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en_mix,
  input  logic [23:0] p1_index,
  input  logic [45:0] p2_coef2_rdata,
  input  logic [17:0] p7_ur,
  input  logic [17:0] p7_ui,
  output logic [17:0] p9_vr,
  output logic [17:0] p9_vi,
  output logic [21:0] p9_tap4
);

  logic gclk;

  imc_clock_gate u_gate_mix (
    .clk     (clk),
    .en      (en_mix),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // P2: NCO word and tap 4 arrive from the coefficient macro
  logic [23:0] p2_index;

  always_ff @(posedge gclk) begin
    p2_index <= p1_index;
  end

  // P3: phase multiply operands
  logic [23:0] p3_index;
  logic [23:0] p3_word;
  logic [21:0] p3_tap4;

  always_ff @(posedge gclk) begin
    p3_index <= p2_index;
    p3_word <= p2_coef2_rdata[23:0];
    p3_tap4 <= p2_coef2_rdata[45:24];
  end

  // Multiply by each byte of the word, keeping only bits below 2^24
  logic [23:0] p3_phase_0;
  logic [15:0] p3_phase_1;
  logic [7:0] p3_phase_2;

  assign p3_phase_0 = p3_index * p3_word[7:0];
  assign p3_phase_1 = p3_index[15:0] * p3_word[15:8];
  assign p3_phase_2 = p3_index[7:0] * p3_word[23:16];

  // P4: phase partial products
  logic [23:0] p4_phase_0;
  logic [15:0] p4_phase_1;
  logic [7:0] p4_phase_2;
  logic [21:0] p4_tap4;

  always_ff @(posedge gclk) begin
    p4_phase_0 <= p3_phase_0;
    p4_phase_1 <= p3_phase_1;
    p4_phase_2 <= p3_phase_2;
    p4_tap4 <= p3_tap4;
  end

  // Sum the phase modulo 2^24
  logic [23:0] p4_phase;

  assign p4_phase = p4_phase_0 + {p4_phase_1, 8'd0} + {p4_phase_2, 16'd0};

  // P5: table index
  logic [9:0] p5_table_index;
  logic [21:0] p5_tap4;

  always_ff @(posedge gclk) begin
    p5_table_index <= 10'(p4_phase >> 14);
    p5_tap4 <= p4_tap4;
  end

  // Look up the first quadrant
  logic [10:0] p5_cos_mag;
  logic [10:0] p5_sin_mag;

  imc_sincos_rom u_sincos_rom (
    .addr    (p5_table_index[7:0]),
    .cos_mag (p5_cos_mag),
    .sin_mag (p5_sin_mag)
  );

  // P6: quadrant and magnitudes
  logic [1:0] p6_quadrant;
  logic signed [11:0] p6_cos_mag;
  logic signed [11:0] p6_sin_mag;
  logic [21:0] p6_tap4;

  always_ff @(posedge gclk) begin
    p6_quadrant <= p5_table_index[9:8];
    p6_cos_mag <= {1'b0, p5_cos_mag};
    p6_sin_mag <= {1'b0, p5_sin_mag};
    p6_tap4 <= p5_tap4;
  end

  // Turn the first-quadrant values by the quadrant
  logic signed [11:0] p6_cos;
  logic signed [11:0] p6_sin;

  always_comb begin
    case (p6_quadrant)
      2'd0: begin
        p6_cos = p6_cos_mag;
        p6_sin = p6_sin_mag;
      end
      2'd1: begin
        p6_cos = -p6_sin_mag;
        p6_sin = p6_cos_mag;
      end
      2'd2: begin
        p6_cos = -p6_cos_mag;
        p6_sin = -p6_sin_mag;
      end
      default: begin
        p6_cos = p6_sin_mag;
        p6_sin = -p6_cos_mag;
      end
    endcase
  end

  // P7: cosine and sine meet the term
  logic signed [11:0] p7_cos;
  logic signed [11:0] p7_sin;
  logic [21:0] p7_tap4;

  always_ff @(posedge gclk) begin
    p7_cos <= p6_cos;
    p7_sin <= p6_sin;
    p7_tap4 <= p6_tap4;
  end

  // Multiply the term by the upper (signed) and lower (unsigned) six bits
  logic signed [17:0] p7_ur_s;
  logic signed [17:0] p7_ui_s;
  logic signed [6:0] p7_cos_lo;
  logic signed [6:0] p7_sin_lo;
  logic signed [23:0] p7_urc_hi;
  logic signed [23:0] p7_urc_lo;
  logic signed [23:0] p7_uis_hi;
  logic signed [23:0] p7_uis_lo;
  logic signed [23:0] p7_urs_hi;
  logic signed [23:0] p7_urs_lo;
  logic signed [23:0] p7_uic_hi;
  logic signed [23:0] p7_uic_lo;

  assign p7_ur_s = p7_ur;
  assign p7_ui_s = p7_ui;
  assign p7_cos_lo = {1'b0, p7_cos[5:0]};
  assign p7_sin_lo = {1'b0, p7_sin[5:0]};
  assign p7_urc_hi = p7_ur_s * $signed(p7_cos[11:6]);
  assign p7_urc_lo = p7_ur_s * p7_cos_lo;
  assign p7_uis_hi = p7_ui_s * $signed(p7_sin[11:6]);
  assign p7_uis_lo = p7_ui_s * p7_sin_lo;
  assign p7_urs_hi = p7_ur_s * $signed(p7_sin[11:6]);
  assign p7_urs_lo = p7_ur_s * p7_sin_lo;
  assign p7_uic_hi = p7_ui_s * $signed(p7_cos[11:6]);
  assign p7_uic_lo = p7_ui_s * p7_cos_lo;

  // P8: partial products of the rotation
  logic signed [23:0] p8_urc_hi;
  logic signed [23:0] p8_urc_lo;
  logic signed [23:0] p8_uis_hi;
  logic signed [23:0] p8_uis_lo;
  logic signed [23:0] p8_urs_hi;
  logic signed [23:0] p8_urs_lo;
  logic signed [23:0] p8_uic_hi;
  logic signed [23:0] p8_uic_lo;
  logic [21:0] p8_tap4;

  always_ff @(posedge gclk) begin
    p8_urc_hi <= p7_urc_hi;
    p8_urc_lo <= p7_urc_lo;
    p8_uis_hi <= p7_uis_hi;
    p8_uis_lo <= p7_uis_lo;
    p8_urs_hi <= p7_urs_hi;
    p8_urs_lo <= p7_urs_lo;
    p8_uic_hi <= p7_uic_hi;
    p8_uic_lo <= p7_uic_lo;
    p8_tap4 <= p7_tap4;
  end

  // Sum ur*cos - ui*sin and ur*sin + ui*cos, then round
  logic signed [31:0] p8_v_re;
  logic signed [31:0] p8_v_im;

  assign p8_v_re = (32'(p8_urc_hi) - 32'(p8_uis_hi)) * 32'sd64 + 32'(p8_urc_lo) - 32'(p8_uis_lo);
  assign p8_v_im = (32'(p8_urs_hi) + 32'(p8_uic_hi)) * 32'sd64 + 32'(p8_urs_lo) + 32'(p8_uic_lo);

  // P9: rotated term, registered at the inner corner
  always_ff @(posedge gclk) begin
    p9_vr <= 18'((p8_v_re + 32'sd1024) >>> 11);
    p9_vi <= 18'((p8_v_im + 32'sd1024) >>> 11);
    p9_tap4 <= p8_tap4;
  end

endmodule
