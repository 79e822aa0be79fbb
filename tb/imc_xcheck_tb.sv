// Control outputs known after reset

`timescale 1ns/1ps

module imc_xcheck_tb;
  logic core_clk = 0, dfe_clk = 0, ring_clk = 0;
  logic core_rst_n = 0, dfe_rst_n = 0, ring_rst_n = 0;
  logic [15:0] tx_i = '0, tx_q = '0;
  logic [2:0]  tx_carrier = '0;
  logic        tx_valid = 0;
  logic [15:0] rx_i, rx_q;
  logic [1:0]  rx_branch;
  logic        rx_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [9:0]  scan_out;
  int errors = 0;
  int checks = 0;
  bit bad = 0;

  initial begin #0.137; forever #0.5 core_clk = ~core_clk; end
  initial begin #0.311; forever #1.017 dfe_clk = ~dfe_clk; end
  initial begin #3.703; forever #10.0 ring_clk = ~ring_clk; end

  imc dut (
    .core_clk (core_clk), .dfe_clk (dfe_clk), .ring_clk (ring_clk), .scan_clk (1'b0),
    .core_rst_n (core_rst_n), .dfe_rst_n (dfe_rst_n), .ring_rst_n (ring_rst_n),
    .tx_i (tx_i), .tx_q (tx_q), .tx_carrier (tx_carrier), .tx_valid (tx_valid),
    .rx_i (rx_i), .rx_q (rx_q), .rx_branch (rx_branch), .rx_valid (rx_valid),
    .ring_in_data (8'd0), .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data), .ring_out_valid (ring_out_valid),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in (10'd0), .scan_out (scan_out)
  );

  // Send full frames, carrier 0 first
  always @(negedge dfe_clk) begin
    tx_valid <= dfe_rst_n;
    tx_carrier <= tx_carrier + 3'd1;
    tx_i <= tx_i + 16'd7;
    tx_q <= tx_q - 16'd3;
  end

  // Check the control outputs on every edge of their own clock
  bit armed = 0;
  always @(negedge dfe_clk) if (armed) begin
    checks++;
    if ($isunknown({rx_valid, rx_branch})) begin
      errors++;
      if (errors < 5) $display("ERROR at %0t ps: rx_valid %b rx_branch %b", $time, rx_valid, rx_branch);
    end
  end
  always @(negedge ring_clk) if (armed) begin
    if ($isunknown(ring_out_valid)) begin
      errors++;
      if (errors < 5) $display("ERROR at %0t ps: ring_out_valid %b", $time, ring_out_valid);
    end
  end
  always @(negedge core_clk) if (armed) begin
    if ($isunknown(scan_out)) begin
      errors++;
      if (errors < 5) $display("ERROR at %0t ps: scan_out %b", $time, scan_out);
    end
  end

  initial begin
    void'($value$plusargs("bad=%d", bad));
    $display("four-state control check%s", bad ? ", sample-clock reset never asserted" : "");
    if (bad) dfe_rst_n = 1;
    #300;
    @(negedge ring_clk) ring_rst_n = 1;
    @(negedge dfe_clk) dfe_rst_n = 1;
    #50;
    @(negedge core_clk) core_rst_n = 1;
    #450;
    armed = 1;
    $display("checking from %0t ps", $time);
    #2000;
    $display("%0d checks, %0d unknown", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end
endmodule
