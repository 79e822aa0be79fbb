// Reset synchronizer of one clock domain.
//
// Edge numbering (rising edges of clk):
//   f0       first edge that samples rst_n_pin low; the synchronized pin s2
//            falls on f0+1.
//   f0+2     rst and flag rise (the edge after the synchronized pin falls);
//            registers with a synchronous reset are reset from edge f0+3 on.
//   f0+2+W   clear rises.
//   e0       first edge that samples rst_n_pin high; s2 rises on e0+1 and
//            s3 on e0+2.
//   rst, flag and clear fall together on edge max(e0+3, f0+2+2W), so the
//   domain's logic first acts on the edge after it (e0+4 when the pin was
//   low for at least 2W cycles).
// The reset length is counted by a thermometer code rather than a binary
// counter so that it settles from an unknown power-up state while the pin
// is held low.
module imc_reset_sync #(
  parameter int W = 4
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst,
  output logic flag,
  output logic clear
);

  localparam int HW = 2 * W - 1;

  logic s1;
  logic s2;
  logic s3;
  // During the cycle that ends on edge f0+2+j, bits [j-2:0] are set.
  logic [HW-1:0] hist;
  logic done;
  logic rst_next;

  assign done = s2 & s3 & hist[HW-1];
  assign rst_next = rst ? ~done : ~s2;

  always_ff @(posedge clk) begin
    s1 <= rst_n_pin;
    s2 <= s1;
    s3 <= s2;
  end

  always_ff @(posedge clk) begin
    rst <= rst_next;
    flag <= rst_next;
    clear <= rst_next & hist[W-2];
    if (rst) begin
      hist <= {hist[HW-2:0], 1'b1};
    end else begin
      hist <= '0;
    end
  end

endmodule
