// Output reader
module imc_out_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        locked,
  input  logic [23:0] frame_index,
  input  logic [2:0]  slot,
  input  logic [23:0] retire_gray,
  input  logic        core_flag,
  input  logic [63:0] rdata_0,
  input  logic [63:0] rdata_1,
  output logic        ren_0,
  output logic        ren_1,
  output logic [5:0]  raddr,
  output logic [15:0] rx_i,
  output logic [15:0] rx_q,
  output logic [1:0]  rx_branch,
  output logic        rx_valid,
  output logic        late_tgl
);

  logic [23:0] r_gray_s;
  logic        flag_s;
  logic [23:0] r_bin_s;
  logic [23:0] r_seen;
  logic        flag_seen;
  logic [1:0]  ign;
  logic        acting;
  logic        known;
  logic [23:0] valid_from;

  logic        started;
  logic        act;
  logic        ok;
  logic [5:0]  sn;

  logic        p1_em;
  logic        p1_ok;
  logic [1:0]  p1_b;
  logic        p1_half;
  logic        p2_em;
  logic        p2_ok;
  logic [1:0]  p2_b;
  logic        p2_half;

  logic        decide;
  logic        past_16;
  logic        act_nx;
  logic [23:0] n;
  logic [23:0] n_odd;
  logic [23:0] since_vf;
  logic [23:0] ret_gap;
  logic [23:0] n_next;
  logic        in_range;
  logic        retired;
  logic        late_nx;
  logic        issue;
  logic [1:0]  b;
  logic [63:0] word;
  logic [31:0] half;

  imc_sync #(
    .WIDTH(24)
  ) u_sync_retire (
    .clk(clk),
    .d(retire_gray),
    .q(r_gray_s)
  );

  imc_sync #(
    .WIDTH(1)
  ) u_sync_flag (
    .clk(clk),
    .d(core_flag),
    .q(flag_s)
  );

  for (genvar i = 0; i < 24; i++) begin : g_bin
    assign r_bin_s[i] = ^r_gray_s[23:i];
  end

  // Track the core's restarts
  // valid_from is the first index that the core handled since its last
  // restart. It is 0 after this domain's reset if the core's flag is down,
  // otherwise R latched when the flag is seen down again. While the flag is
  // seen up, no valid_from is known. Nothing acts on the copies during rst
  // and the three cycles after it.
  assign acting = (ign == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_seen <= '0;
      flag_seen <= 1'b1;
      ign <= 2'd3;
      known <= 1'b1;
      valid_from <= '0;
    end else begin
      r_seen <= r_bin_s;
      flag_seen <= flag_s;
      if (!acting) begin
        ign <= ign - 2'd1;
      end
      if (acting) begin
        if (flag_seen) begin
          known <= 1'b0;
        end else if (!known) begin
          known <= 1'b1;
          valid_from <= r_seen;
        end
      end
    end
  end

  // Decide sample n = k - 16
  // The decision is made in the cycle that ends on E(k, 0). Branch b of the
  // sample is then read on E(k, 2b + 2) and launched on E(k, 2b + 3), which
  // for b = 3 is E(k + 1, 1).
  assign decide = locked & (slot == 3'd0);
  assign past_16 = frame_index[23:4] != 20'd0;
  assign act_nx = locked & (started | past_16);
  assign n = frame_index - 24'd16;
  assign n_odd = n | 24'd1;
  assign since_vf = n - valid_from;
  assign n_next = n_odd + 24'd1;
  assign ret_gap = r_seen - n_next;
  // Compare modulo 2^24, where a difference below 2^23 is not negative.
  assign in_range = since_vf < 24'h800000;
  assign retired = ret_gap < 24'h800000;
  assign late_nx = act_nx & acting & known & in_range & ~retired;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      act <= 1'b0;
      ok <= 1'b0;
      sn <= '0;
    end else begin
      if (!locked) begin
        started <= 1'b0;
      end else if (past_16) begin
        started <= 1'b1;
      end
      if (decide) begin
        act <= act_nx;
        ok <= act_nx & acting & known & in_range & retired;
        sn <= n[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      late_tgl <= 1'b0;
    end else if (!rst && decide && late_nx) begin
      late_tgl <= ~late_tgl;
    end
  end

  // Request the read on E(k, 2b + 1)
  assign issue = locked & slot[0] & act;
  assign b = slot[2:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ren_0 <= 1'b0;
      ren_1 <= 1'b0;
      raddr <= '0;
      p1_em <= 1'b0;
      p1_ok <= 1'b0;
      p1_b <= '0;
      p1_half <= 1'b0;
      p2_em <= 1'b0;
      p2_ok <= 1'b0;
      p2_b <= '0;
      p2_half <= 1'b0;
    end else begin
      ren_0 <= issue & ok & known & ~b[1];
      ren_1 <= issue & ok & known & b[1];
      if (issue) begin
        raddr <= {b[0], sn[5:1]};
      end
      p1_em <= issue;
      p1_ok <= issue & ok & known;
      if (issue) begin
        p1_b <= b;
        p1_half <= sn[0];
      end
      p2_em <= p1_em;
      p2_ok <= p1_ok;
      p2_b <= p1_b;
      p2_half <= p1_half;
    end
  end

  // Launch
  assign word = p2_b[1] ? rdata_1 : rdata_0;
  assign half = p2_half ? word[63:32] : word[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
      rx_i <= '0;
      rx_q <= '0;
      rx_branch <= '0;
    end else begin
      rx_valid <= p2_em;
      if (p2_em) begin
        rx_branch <= p2_b;
        if (p2_ok) begin
          rx_i <= half[31:16];
          rx_q <= half[15:0];
        end else begin
          rx_i <= '0;
          rx_q <= '0;
        end
      end
    end
  end

endmodule
