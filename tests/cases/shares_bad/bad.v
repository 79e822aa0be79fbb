// Share check case: two of ten core flops gated, six of fifteen cells SLVT
module imc (core_clk, scan_clk, scan_mode, scan_en, d, q);
  input core_clk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input d;
  output [9:0] q;
  wire mux_sel_n;
  wire root;
  wire leaf;
  wire gated;
  wire enable;
  INVx2_ASAP7_75t_R \u_core_clock_mux.u_inv  (.A(scan_mode), .Y(mux_sel_n));
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_ao22  (.A1(core_clk), .A2(mux_sel_n), .B1(scan_clk), .B2(scan_mode), .Y(root));
  BUFx4f_ASAP7_75t_SL clock_leaf (.A(root), .Y(leaf));
  ICGx1_ASAP7_75t_R \u_config.u_gate_config.u_icg  (.CLK(root), .ENA(enable), .SE(scan_en), .GCLK(gated));
  TIEHIx1_ASAP7_75t_R tie (.H(enable));
  SDFHx1_ASAP7_75t_R \flop[0]  (.CLK(gated), .D(d), .SE(scan_en), .SI(d), .QN(q[0]));
  SDFHx1_ASAP7_75t_SL \flop[1]  (.CLK(gated), .D(d), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \flop[2]  (.CLK(leaf), .D(d), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  SDFHx1_ASAP7_75t_SL \flop[3]  (.CLK(leaf), .D(d), .SE(scan_en), .SI(q[2]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \flop[4]  (.CLK(leaf), .D(d), .SE(scan_en), .SI(q[3]), .QN(q[4]));
  SDFHx1_ASAP7_75t_SL \flop[5]  (.CLK(leaf), .D(d), .SE(scan_en), .SI(q[4]), .QN(q[5]));
  SDFHx1_ASAP7_75t_R \flop[6]  (.CLK(leaf), .D(d), .SE(scan_en), .SI(q[5]), .QN(q[6]));
  SDFHx1_ASAP7_75t_SL \flop[7]  (.CLK(leaf), .D(d), .SE(scan_en), .SI(q[6]), .QN(q[7]));
  SDFHx1_ASAP7_75t_R \flop[8]  (.CLK(leaf), .D(d), .SE(scan_en), .SI(q[7]), .QN(q[8]));
  SDFHx1_ASAP7_75t_SL \flop[9]  (.CLK(leaf), .D(d), .SE(scan_en), .SI(q[8]), .QN(q[9]));
endmodule
