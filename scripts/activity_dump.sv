// Activity dump of the device under test

`timescale 1ns/1ps

module activity_dump;
  string file;
  real from_ns = 0.0, to_ns = 0.0;

  // Start the dump at the span's start, and end the run at its end
  initial if ($value$plusargs("activity=%s", file)) begin
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    void'($value$plusargs("activity_to_ns=%f", to_ns));
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, imc_tb.dut);
    $display("activity: dump from %0.1f ns", $realtime);
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $display("activity: dump to %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

bind imc_tb activity_dump u_activity_dump();
