// Clock pin mux
module imc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_inv (
    .Y(sel_n),
    .A(sel)
  );

  AO22x2_ASAP7_75t_R u_ao22 (
    .Y(clk),
    .A1(clk_func),
    .A2(sel_n),
    .B1(clk_scan),
    .B2(sel)
  );

endmodule
