// Coefficient RAM wrapper
module imc_coef_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  fakeram_32x46 u_macro (
    .rd_out(rdata),
    .wd_in(wdata),
    .addr_in(addr),
    .we_in(we),
    .ce_in(ce),
    .clk(clk)
  );

endmodule
