// Summing network and output writes
module imc_summing (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        en_sum,
  input  logic [3:0]  en_acc,

  input  logic [19:0] p13_yr,
  input  logic [19:0] p13_yi,
  input  logic [1:0]  p13_branch,
  input  logic        p13_add,
  input  logic [2:0]  p13_slot,

  input  logic        flush,
  input  logic        retire_capture,
  input  logic [2:0]  retire_slot,
  input  logic        retire_load0,
  input  logic        retire_load1,
  input  logic [5:0]  retire_index,

  output logic        obuf_0_wen,
  output logic [5:0]  obuf_0_waddr,
  output logic [63:0] obuf_0_wdata,
  output logic [63:0] obuf_0_wmask,
  output logic        obuf_1_wen,
  output logic [5:0]  obuf_1_waddr,
  output logic [63:0] obuf_1_wdata,
  output logic [63:0] obuf_1_wmask
);

  function automatic logic [15:0] round_sat(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    rounded = (25'(value) + 25'sd2) >>> 2;
    if (rounded > 25'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic       sum_gclk;
  logic [3:0] acc_gclk;

  imc_clock_gate u_gate_sum (
    .clk     (clk),
    .en      (en_sum),
    .test_en (scan_en),
    .gclk    (sum_gclk)
  );

  imc_clock_gate u_gate_acc [3:0] (
    .clk     (clk),
    .en      (en_acc),
    .test_en (scan_en),
    .gclk    (acc_gclk)
  );

  // Select the branch and slot at P13
  logic signed [19:0] p14_yr;
  logic signed [19:0] p14_yi;
  logic [3:0]         p14_hit;
  logic [7:0]         p14_slot;

  always_ff @(posedge sum_gclk) begin
    if (rst) begin
      p14_hit <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        p14_hit[b] <= p13_add && (p13_branch == 2'(b));
      end
    end
  end

  always_ff @(posedge sum_gclk) begin
    p14_yr <= p13_yr;
    p14_yi <= p13_yi;
    for (int i = 0; i < 8; i++) begin
      p14_slot[i] <= (p13_slot == 3'(i));
    end
  end

  // Accumulator slots and retire registers, one gate per branch
  logic [47:0] retired [4];

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic signed [23:0] acc_r [8];
    logic signed [23:0] acc_i [8];
    logic signed [23:0] read_r;
    logic signed [23:0] read_i;
    logic signed [23:0] sum_r;
    logic signed [23:0] sum_i;
    logic [47:0]        retire_value;

    always_comb begin
      read_r = '0;
      read_i = '0;
      for (int i = 0; i < 8; i++) begin
        if (p14_slot[i]) begin
          read_r = read_r | acc_r[i];
          read_i = read_i | acc_i[i];
        end
      end
    end

    assign sum_r = read_r + 24'(p14_yr);
    assign sum_i = read_i + 24'(p14_yi);

    always_ff @(posedge acc_gclk[b]) begin
      if (rst || flush) begin
        for (int i = 0; i < 8; i++) begin
          acc_r[i] <= '0;
          acc_i[i] <= '0;
        end
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (retire_capture && (retire_slot == 3'(i))) begin
            acc_r[i] <= '0;
            acc_i[i] <= '0;
          end else if (p14_hit[b] && p14_slot[i]) begin
            acc_r[i] <= sum_r;
            acc_i[i] <= sum_i;
          end
        end
      end
    end

    always_ff @(posedge acc_gclk[b]) begin
      if (rst) begin
        retire_value <= '0;
      end else if (retire_capture) begin
        retire_value <= {acc_r[retire_slot], acc_i[retire_slot]};
      end
    end

    assign retired[b] = retire_value;
  end

  // Output buffer write registers
  logic        write_en;
  logic [5:0]  write_addr;
  logic        write_upper;
  logic [31:0] write_low;
  logic [31:0] write_high;

  always_ff @(posedge sum_gclk) begin
    if (rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= retire_load0 || retire_load1;
    end
  end

  always_ff @(posedge sum_gclk) begin
    write_addr <= {retire_load1, retire_index[5:1]};
    write_upper <= retire_index[0];
    if (retire_load1) begin
      write_low <= {round_sat(retired[1][47:24]), round_sat(retired[1][23:0])};
      write_high <= {round_sat(retired[3][47:24]), round_sat(retired[3][23:0])};
    end else begin
      write_low <= {round_sat(retired[0][47:24]), round_sat(retired[0][23:0])};
      write_high <= {round_sat(retired[2][47:24]), round_sat(retired[2][23:0])};
    end
  end

  // Drive both output macros
  logic [63:0] write_mask;

  assign write_mask = write_upper ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
  assign obuf_0_wen = write_en;
  assign obuf_0_waddr = write_addr;
  assign obuf_0_wdata = {write_low, write_low};
  assign obuf_0_wmask = write_mask;
  assign obuf_1_wen = write_en;
  assign obuf_1_waddr = write_addr;
  assign obuf_1_wdata = {write_high, write_high};
  assign obuf_1_wmask = write_mask;

endmodule
