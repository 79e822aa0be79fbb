// Scan shift through every chain of the imc netlist

`timescale 1ns/1ps

module imc_scan_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA = 160;
  localparam real HALF_PERIOD = 5.0;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [15:0] rx_i, rx_q;
  wire [1:0] rx_branch;
  wire rx_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  imc dut (
    .core_clk(1'b0),
    .dfe_clk(1'b0),
    .ring_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .dfe_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .tx_i(16'd0),
    .tx_q(16'd0),
    .tx_carrier(3'd0),
    .tx_valid(1'b0),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rx_branch(rx_branch),
    .rx_valid(rx_valid),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int unknown [CHAINS];
  int early_match [CHAINS];
  int late_match [CHAINS];
  int checked [CHAINS];

  // Compare one output bit with the pattern bit sent offset cycles before
  function automatic bit arrived(int chain, int cycle, int offset);
    return cycle - offset >= 0 && scan_out[chain] === (pattern[chain][cycle - offset] ^ invert[chain]);
  endfunction

  initial begin
    int seed = 1;
    int cycles = 0;
    int failed = 0;
    int value;

    // Read the chain lengths and inversions
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      if (length[chain] < 2 || length[chain] + EXTRA > MAX_CYCLES) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
      $display("scan: chain %0d, %0d flops, %s", chain, length[chain], invert[chain] ? "inverting" : "not inverting");
    end

    // Draw a random pattern for every chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
    end
    $display("scan: shifting %0d cycles of scan_clk with scan_mode and scan_en high", cycles);

    // Shift: drive a bit, clock once, then check the bit sent length cycles ago
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 < length[chain]) begin
          continue;
        end
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (!arrived(chain, cycle + 1, length[chain])) begin
          if (errors[chain] < 3) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain],
                     pattern[chain][cycle + 1 - length[chain]] ^ invert[chain]);
          end
          errors[chain]++;
        end
        early_match[chain] += arrived(chain, cycle + 1, length[chain] - 1);
        late_match[chain] += arrived(chain, cycle + 1, length[chain] + 1);
      end
    end

    // Judge each chain; the pattern must also tell a cycle too early or too late
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && unknown[chain] == 0 && early_match[chain] < checked[chain] &&
          late_match[chain] < checked[chain] && checked[chain] > 0) begin
        $display("PASS chain %0d: pattern out of scan_out[%0d] after %0d cycles, %0d bits checked",
                 chain, chain, length[chain], checked[chain]);
      end else begin
        $display("FAIL chain %0d: %0d wrong and %0d unknown of %0d bits after %0d cycles",
                 chain, errors[chain], unknown[chain], checked[chain], length[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
