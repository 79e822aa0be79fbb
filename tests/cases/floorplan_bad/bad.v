module imc (core_clk, core_rst_n, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input [9:0] scan_in;
  output [9:0] scan_out;
  wire clk;
  wire first_q;
  wire sync_q;
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_ao22  (.A1(core_clk), .A2(core_clk), .B1(core_clk), .B2(core_clk), .Y(clk));
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(sync_q), .SE(scan_in[1]), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_R \u_core_reset.s1  (.CLK(clk), .D(core_rst_n), .SE(scan_in[1]), .SI(first_q), .QN(sync_q));
  BUFx2_ASAP7_75t_R scan_out_0_buf (.A(sync_q), .Y(scan_out_0_net));
endmodule
