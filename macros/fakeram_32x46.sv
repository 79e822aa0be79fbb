// SRAM model fakeram_32x46
module fakeram_32x46 (
  // Pins follow the platform LEF, without the supply pins.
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
