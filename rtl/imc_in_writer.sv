// Input writer
module imc_in_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic [2:0]  tx_carrier,
  input  logic        tx_valid,
  output logic        wen_lo,
  output logic        wen_hi,
  output logic [6:0]  waddr,
  output logic [63:0] wdata,
  output logic [63:0] wmask,
  output logic [23:0] frame_gray,
  output logic        frame_err_tgl,
  output logic        locked,
  output logic [23:0] frame_index,
  output logic [2:0]  slot
);

  // Capture registers
  // cap_* have no reset. A captured word counts only when acc_r shows that
  // rst was low at the edge that sampled it.
  logic [15:0] cap_i;
  logic [15:0] cap_q;
  logic [2:0]  cap_car;
  logic        cap_v;
  logic        acc_r;

  // Position of the edge that ends the current cycle
  // E(k, c) is the edge at cycle c of frame k, and E(0, 0) samples the
  // carrier-0 word that starts frame 0. In the cycle that ends on E(0, 1)
  // the lock is known only from the capture register (start).
  logic        elk;
  logic [23:0] ek;
  logic [2:0]  ec;

  // Position of the sampled word
  logic        wlk;
  logic [5:0]  wk;
  logic [2:0]  wc;

  // Frame state
  logic [7:0]  seen;
  logic        bad;
  logic        rep;

  logic        done_1;
  logic        done_2;
  logic [23:0] fcount;

  logic        cap_ok;
  logic        start;
  logic        word_lk;
  logic        new_frame;
  logic [7:0]  car_bit;
  logic [7:0]  seen_base;
  logic        dup;
  logic        wv;
  logic        accept;
  logic [7:0]  seen_nx;
  logic        bad_nx;
  logic        rep_nx;
  logic        end_frame;
  logic        err;
  logic [23:0] fcount_inc;

  always_ff @(posedge clk) begin
    cap_i <= tx_i;
    cap_q <= tx_q;
    cap_car <= tx_carrier;
    cap_v <= tx_valid;
    acc_r <= ~rst;
  end

  assign cap_ok = acc_r & cap_v;
  assign start = ~elk & cap_ok & (cap_car == 3'd0);

  // ek and ec stay zero while not locked.
  assign locked = elk | start;
  assign frame_index = ek;
  assign slot = ec | {2'b00, start};

  always_ff @(posedge clk) begin
    if (rst) begin
      elk <= 1'b0;
      ek <= '0;
      ec <= '0;
      wlk <= 1'b0;
      wk <= '0;
      wc <= '0;
    end else begin
      if (elk) begin
        {ek, ec} <= {ek, ec} + 27'd1;
      end else if (start) begin
        elk <= 1'b1;
        ec <= 3'd2;
      end
      wlk <= locked;
      wk <= frame_index[5:0];
      wc <= slot;
    end
  end

  // The captured word lies at (wk, wc); in the start cycle that is (0, 0).
  assign word_lk = wlk | start;
  assign new_frame = (wc == 3'd0);
  assign car_bit = 8'd1 << cap_car;
  assign seen_base = new_frame ? 8'd0 : seen;
  assign dup = (seen_base & car_bit) != 8'd0;
  assign wv = cap_ok & word_lk;
  assign accept = wv & ~dup;
  assign seen_nx = accept ? (seen_base | car_bit) : seen_base;
  assign bad_nx = new_frame ? ~(wv & (cap_car == 3'd0)) : bad;
  assign rep_nx = (rep & ~new_frame) | (wv & dup);
  assign end_frame = word_lk & (wc == 3'd7);
  assign err = end_frame & (bad_nx | rep_nx | (seen_nx != 8'hFF));
  assign fcount_inc = fcount + 24'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= '0;
      bad <= 1'b0;
      rep <= 1'b0;
    end else if (word_lk) begin
      seen <= seen_nx;
      bad <= bad_nx;
      rep <= rep_nx;
    end
  end

  // Load the write registers
  // The word sampled on E(k, c) loads here on E(k, c) + 1, and the macros
  // write on E(k, c) + 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      wen_lo <= 1'b0;
      wen_hi <= 1'b0;
      waddr <= '0;
      wdata <= '0;
      wmask <= '0;
    end else begin
      wen_lo <= accept & ~cap_car[2];
      wen_hi <= accept & cap_car[2];
      if (accept) begin
        waddr <= {cap_car[1:0], wk[5:1]};
        wdata <= {cap_i, cap_q, cap_i, cap_q};
        wmask <= wk[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
      end
    end
  end

  // Delay the end of frame
  // F = k + 1 is launched on E(k, 7) + 3, after the last word of the frame
  // has been written. The framing error toggles on E(k, 7) + 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_1 <= 1'b0;
      done_2 <= 1'b0;
    end else begin
      done_1 <= end_frame;
      done_2 <= done_1;
    end
  end

  // Registers seen by the core
  // Clear them with clear and hold them during rst.
  always_ff @(posedge clk) begin
    if (clear) begin
      fcount <= '0;
      frame_gray <= '0;
      frame_err_tgl <= 1'b0;
    end else if (!rst) begin
      if (done_2) begin
        fcount <= fcount_inc;
        frame_gray <= fcount_inc ^ (fcount_inc >> 1);
      end
      if (err) begin
        frame_err_tgl <= ~frame_err_tgl;
      end
    end
  end

endmodule
