// Reset synchronizer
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
  // Count the reset length
  // Use a thermometer code rather than a binary counter, because it settles
  // from an unknown power-up state while the pin is held low. During the
  // cycle that ends on edge f0+2+j, bits [j-2:0] are set.
  logic [HW-1:0] hist;
  logic done;
  logic rst_next;

  assign done = s2 & s3 & hist[HW-1];
  assign rst_next = rst ? ~done : ~s2;

  // Synchronize the pin
  // Edge f0 is the first to sample rst_n_pin low and e0 the first to sample
  // it high. s2 follows on f0+1 and e0+1, s3 on e0+2.
  always_ff @(posedge clk) begin
    s1 <= rst_n_pin;
    s2 <= s1;
    s3 <= s2;
  end

  // Drive the domain reset
  // rst and flag rise on f0+2, so synchronous resets act from f0+3, and
  // clear rises on f0+2+W. All three fall together on max(e0+3, f0+2+2W),
  // which is e0+3 when the pin was low for at least 2W cycles.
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
