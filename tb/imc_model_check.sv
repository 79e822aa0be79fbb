// Reference model spot checks

module imc_model_check;
  import imc_model_pkg::*;

  int errors = 0;

  task automatic expect_value(string what, longint seen, longint want);
    if (seen !== want) begin
      $display("MISMATCH model check %s: %0d, expected %0d", what, seen, want);
      errors++;
    end else
      $display("model check %s = %0d", what, seen);
  endtask

  initial begin
    imc_model model;
    longint ur, ui, vr, vi;
    logic [15:0] rx_i [4], rx_q [4];
    bit exact [4];
    int streams;
    coef_t coef;

    // Check helpers
    expect_value("round(-3,1)", round_shift(-3, 1), -1);
    expect_value("round(5,1)", round_shift(5, 1), 3);
    expect_value("sat(70000,16)", saturate(70000, 16), 32767);
    expect_value("sat(-70000,16)", saturate(-70000, 16), -32768);
    expect_value("cos_0", nco_cos(0), 2047);
    expect_value("sin_0", nco_sin(0), 6);
    expect_value("cos_256", nco_cos(256), -6);
    expect_value("sin_256", nco_sin(256), 2047);
    expect_value("cos_512", nco_cos(512), -2047);

    // Check one term, x1 = x2 = 16384
    term({16'sd16384, 16'sd0}, {16'sd16384, 16'sd0}, ur, ui);
    expect_value("ur", ur, 2048);
    expect_value("ui", ui, 0);
    rotate(ur, ui, 24'd0, 5, vr, vi);
    expect_value("vr", vr, 2047);
    expect_value("vi", vi, 6);

    // Check x1 = j*16384, x2 = 16384: u = -16384^2 * 16384 / 2^31
    term({16'sd0, 16'sd16384}, {16'sd16384, 16'sd0}, ur, ui);
    expect_value("ur(j)", ur, -2048);
    expect_value("ui(j)", ui, 0);

    // Check phase k = 256 at word 2^22, index 1
    rotate(2048, 0, 24'h400000, 1, vr, vi);
    expect_value("vr(k=256)", vr, -6);
    expect_value("vi(k=256)", vi, 2047);

    // Check one pair through FIR and sum: tap0 = 512, y = 1024 + 3j a stream
    model = new();
    coef.tap[0] = {11'sd512, 11'sd0};
    for (int m = 1; m < MAX_TAPS; m++) coef.tap[m] = '0;
    coef.word = '0;
    coef.branch = 2'd1;
    model.commit(0, coef);
    model.commit(1, coef);
    model.write_pair_shadow(3, '{enable: 1'b1, carrier_a: 3'd2, carrier_b: 3'd5});
    model.swap(0);
    model.set_sample(0, 2, {16'sd16384, 16'sd0});
    model.set_sample(0, 5, {16'sd16384, 16'sd0});
    model.expect_index(0, rx_i, rx_q, exact, streams);
    expect_value("rx_i[0] zero taps", $signed(rx_i[0]), 0);
    model = new();
    model.commit(6, coef);
    model.commit(7, coef);
    model.write_pair_shadow(3, '{enable: 1'b1, carrier_a: 3'd2, carrier_b: 3'd5});
    model.swap(0);
    model.set_sample(0, 2, {16'sd16384, 16'sd0});
    model.set_sample(0, 5, {16'sd16384, 16'sd0});
    model.expect_index(0, rx_i, rx_q, exact, streams);
    expect_value("streams", streams, 2);
    expect_value("rx_i[1]", $signed(rx_i[1]), 512);
    expect_value("rx_q[1]", $signed(rx_q[1]), 2);
    expect_value("rx_i[0]", $signed(rx_i[0]), 0);

    // Check the delay line: tap1 only, sample at index 0, output at index 1
    coef.tap[0] = '0;
    coef.tap[1] = {11'sd512, 11'sd0};
    model.commit(6, coef);
    model.commit(7, coef);
    model.write_pair_shadow(3, '{enable: 1'b1, carrier_a: 3'd2, carrier_b: 3'd5});
    model.swap(1);
    model.expect_index(1, rx_i, rx_q, exact, streams);
    expect_value("rx_i[1] tap1", $signed(rx_i[1]), 512);

    // Check that a changed carrier starts a new run
    model.write_pair_shadow(3, '{enable: 1'b1, carrier_a: 3'd5, carrier_b: 3'd2});
    model.swap(1);
    model.expect_index(1, rx_i, rx_q, exact, streams);
    expect_value("rx_i[1] new run", $signed(rx_i[1]), 0);

    // Check saturation of the FIR output
    model = new();
    coef.tap[0] = {11'sh400, 11'sh000};
    coef.tap[1] = {11'sh400, 11'sh000};
    coef.tap[2] = {11'sh400, 11'sh000};
    coef.tap[3] = {11'sh400, 11'sh000};
    coef.branch = 2'd0;
    for (int s = 0; s < 16; s++) model.commit(s, coef);
    for (int p = 0; p < 8; p++)
      model.write_pair_shadow(p, '{enable: 1'b1, carrier_a: 3'(p), carrier_b: 3'((p + 1) % 8)});
    model.swap(0);
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < 8; c++) model.set_sample(n, c, {16'sh8000, 16'sh8000});
    model.expect_index(3, rx_i, rx_q, exact, streams);
    expect_value("streams", streams, 16);
    $display("model check saturated sum %0d %0d", $signed(rx_i[0]), $signed(rx_q[0]));
    expect_value("rx_i[0] full", ($signed(rx_i[0]) == 32767 || $signed(rx_i[0]) == -32768), 1);

    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("model check failed %0d times", errors);
    end
    $finish;
  end
endmodule
