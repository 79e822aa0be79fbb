// Simulation model of fakeram_32x46, with the pins of the platform's LEF
// (supply pins excluded). Single port: at a rising edge of clk with ce_in
// high, mem[addr_in] = wd_in when we_in is high, otherwise rd_out loads
// mem[addr_in]; rd_out holds on a write and while ce_in is low.
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [45:0] wd_in,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [45:0] mem [32];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
