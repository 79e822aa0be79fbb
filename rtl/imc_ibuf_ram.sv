// Input buffer wrapper
module imc_ibuf_ram (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rdata_out(rdata),
    .wdata_in(wdata),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wmask_in(wmask),
    .wen_in(wen),
    .ren_in(ren),
    .wclk(wclk),
    .rclk(rclk)
  );

endmodule
