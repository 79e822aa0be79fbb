// SRAM clock gate enables against their accesses

module lp1_scheduler_enables (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic reset_flag,
  input  logic [23:0] frame_gray,
  input  logic dfe_flag,
  input  logic active_set,
  input  logic [55:0] pair_set0,
  input  logic [55:0] pair_set1,
  input  logic [7:0] pair_changed,
  input  logic swap_exec,
  input  logic commit_req,
  input  logic [3:0] commit_stream,
  input  logic config_arm,
  input  logic [1:0] p13_branch
);
  logic [23:0] frame_count;
  logic [23:0] base_index;
  logic [23:0] admit_index;
  logic dfe_seen;
  logic restarting;
  logic drop_event;
  logic commit_start;
  logic core_flag;
  logic p1_x1_upper;
  logic p1_x2_upper;
  logic p1_half;
  logic [23:0] p1_index;
  logic [6:0] ibuf_a_raddr;
  logic [6:0] ibuf_b_raddr;
  logic ibuf_a0_ren;
  logic ibuf_a1_ren;
  logic ibuf_b0_ren;
  logic ibuf_b1_ren;
  logic coef2_ce;
  logic coef2_we;
  logic [4:0] coef2_addr;
  logic coef_tap_ce;
  logic coef_tap_we;
  logic [4:0] coef_tap_addr;
  logic [3:0] p9_stream;
  logic [2:0] p9_gap;
  logic p14_term;
  logic p13_add;
  logic [2:0] p13_slot;
  logic flush;
  logic retire_capture;
  logic [2:0] retire_slot;
  logic retire_load0;
  logic retire_load1;
  logic [5:0] retire_index;
  logic [23:0] retire_gray;
  logic en_term;
  logic en_mix;
  logic en_fir;
  logic [15:0] en_state;
  logic en_sum;
  logic [3:0] en_acc;
  logic en_config;
  logic en_ibuf_a0_rclk;
  logic en_ibuf_a1_rclk;
  logic en_ibuf_b0_rclk;
  logic en_ibuf_b1_rclk;
  logic en_coef0_clk;
  logic en_coef1_clk;
  logic en_coef2_clk;
  logic en_obuf0_wclk;
  logic en_obuf1_wclk;

  imc_scheduler dut (.*);

  // Load the summing network's write enable as its regional gate lets it
  logic write_en;

  always_ff @(posedge clk) begin
    if (en_sum) begin
      if (rst) begin
        write_en <= 1'b0;
      end else begin
        write_en <= retire_load0 || retire_load1;
      end
    end
  end

  logic [1:0] cycles;

  initial cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  // Hold the reset for the first two cycles: the first reset edge sets en_sum, and only the second
  // loads the write enable. Every reset of the block lasts far longer.
  always_comb begin
    if (cycles != 2'd2) begin
      assume (rst);
    end else begin
      a_en_ibuf_a0_rclk: assert (en_ibuf_a0_rclk == ibuf_a0_ren);
      a_en_ibuf_a1_rclk: assert (en_ibuf_a1_rclk == ibuf_a1_ren);
      a_en_ibuf_b0_rclk: assert (en_ibuf_b0_rclk == ibuf_b0_ren);
      a_en_ibuf_b1_rclk: assert (en_ibuf_b1_rclk == ibuf_b1_ren);
      a_en_coef0_clk: assert (en_coef0_clk == coef_tap_ce);
      a_en_coef1_clk: assert (en_coef1_clk == coef_tap_ce);
      a_en_coef2_clk: assert (en_coef2_clk == coef2_ce);
      a_en_obuf0_wclk: assert (en_obuf0_wclk == write_en);
      a_en_obuf1_wclk: assert (en_obuf1_wclk == write_en);
    end
  end

endmodule

module lp1_in_writer_enables (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic [2:0] tx_carrier,
  input  logic tx_valid
);
  logic wen_lo;
  logic wen_hi;
  logic en_ibuf_a0_wclk;
  logic en_ibuf_a1_wclk;
  logic en_ibuf_b0_wclk;
  logic en_ibuf_b1_wclk;
  logic [6:0] waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [23:0] frame_gray;
  logic frame_err_tgl;
  logic locked;
  logic [23:0] frame_index;
  logic [2:0] slot;

  imc_in_writer dut (.*);

  logic [1:0] cycles;

  initial cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  // Hold the reset for the first two cycles: the first reset edge sets en_sum, and only the second
  // loads the write enable. Every reset of the block lasts far longer.
  always_comb begin
    if (cycles != 2'd2) begin
      assume (rst);
    end else begin
      a_en_ibuf_a0_wclk: assert (en_ibuf_a0_wclk == wen_lo);
      a_en_ibuf_a1_wclk: assert (en_ibuf_a1_wclk == wen_hi);
      a_en_ibuf_b0_wclk: assert (en_ibuf_b0_wclk == wen_lo);
      a_en_ibuf_b1_wclk: assert (en_ibuf_b1_wclk == wen_hi);
    end
  end

endmodule

module lp1_out_reader_enables (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic locked,
  input  logic [23:0] frame_index,
  input  logic [2:0] slot,
  input  logic [23:0] retire_gray,
  input  logic core_flag,
  input  logic [63:0] rdata_0,
  input  logic [63:0] rdata_1
);
  logic ren_0;
  logic ren_1;
  logic en_obuf0_rclk;
  logic en_obuf1_rclk;
  logic [5:0] raddr;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic [1:0] rx_branch;
  logic rx_valid;
  logic late_tgl;

  imc_out_reader dut (.*);

  logic [1:0] cycles;

  initial cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  // Hold the reset for the first two cycles: the first reset edge sets en_sum, and only the second
  // loads the write enable. Every reset of the block lasts far longer.
  always_comb begin
    if (cycles != 2'd2) begin
      assume (rst);
    end else begin
      a_en_obuf0_rclk: assert (en_obuf0_rclk == ren_0);
      a_en_obuf1_rclk: assert (en_obuf1_rclk == ren_1);
    end
  end

endmodule
