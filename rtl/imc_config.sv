// Core configuration and ring requests
module imc_config #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         en_config,
  output logic         config_arm,

  input  logic         req_tgl,
  input  logic [1:0]   req_op,
  input  logic [7:0]   req_addr,
  input  logic [23:0]  req_data,
  input  logic         ring_flag,
  output logic         ack_tgl,
  output logic [7:0]   ack_code,
  output logic [23:0]  ack_data,

  input  logic         frame_err_tgl,
  input  logic         late_tgl,

  input  logic [109:0] stage_taps,
  input  logic [23:0]  stage_word,
  input  logic [1:0]   stage_branch,
  output logic [45:0]  coef0_wdata,
  output logic [45:0]  coef1_wdata,
  output logic [45:0]  coef2_wdata,

  input  logic [23:0]  frame_count,
  input  logic [23:0]  base_index,
  input  logic [23:0]  admit_index,
  input  logic         dfe_seen,
  input  logic         restarting,
  input  logic         drop_event,
  input  logic         commit_done,
  input  logic         core_flag,

  output logic         active_set,
  output logic [55:0]  pair_set0,
  output logic [55:0]  pair_set1,
  output logic [7:0]   pair_changed,
  output logic         swap_exec,
  output logic         commit_req,
  output logic [3:0]   commit_stream
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SWAP = 8'h02;
  localparam logic [7:0] ADDR_SWAP_INDEX = 8'h03;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h04;
  localparam logic [7:0] ADDR_COMMIT = 8'h05;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [7:0] CODE_WRITE = 8'h81;
  localparam logic [7:0] CODE_READ = 8'h82;
  localparam logic [7:0] CODE_ERROR = 8'hc1;
  localparam logic [23:0] ID_VALUE = 24'h494d43;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    DECODE = 3'd1,
    EXEC   = 3'd2,
    WAIT   = 3'd3,
    ACK    = 3'd4
  } state_t;

  logic gclk;

  imc_clock_gate u_gate_config (
    .clk     (clk),
    .en      (en_config),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Synchronize the ring and dfe crossings
  logic req_seen;
  logic ring_seen;
  logic frame_err_seen;
  logic late_seen;

  imc_sync #(.WIDTH(4)) u_cross_sync (
    .clk (clk),
    .d   ({req_tgl, ring_flag, frame_err_tgl, late_tgl}),
    .q   ({req_seen, ring_seen, frame_err_seen, late_seen})
  );

  // Count three cycles after the reset
  logic [1:0] settle;
  logic       settled;

  assign settled = (settle == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  // Keep last-seen copies of the toggles
  logic req_last;
  logic frame_err_last;
  logic late_last;
  logic ignore_ring;
  logic ignore_dfe;
  logic frame_event;
  logic late_event;

  assign ignore_ring = ring_seen || core_flag || !settled;
  assign ignore_dfe = dfe_seen || !settled;
  assign frame_event = (frame_err_seen != frame_err_last) && !ignore_dfe;
  assign late_event = (late_seen != late_last) && !ignore_dfe;

  always_ff @(posedge clk) begin
    frame_err_last <= frame_err_seen;
    late_last <= late_seen;
  end

  // Decode the held request
  logic       is_write;
  logic       is_read;
  logic       is_shadow;
  logic       is_active;
  logic       is_held_write;
  logic [2:0] pair_index;

  assign is_write = (req_op == OP_WRITE);
  assign is_read = (req_op == OP_READ);
  assign is_shadow = (req_addr[7:3] == 5'b00010);
  assign is_active = (req_addr[7:3] == 5'b00011);
  assign pair_index = req_addr[2:0];
  assign is_held_write = is_write && (is_shadow || (req_addr == ADDR_COMMIT) || (req_addr == ADDR_SWAP));

  // Request sequence
  state_t state;
  logic   swap_busy;
  logic   proceed;

  assign proceed = (state == DECODE) && !ignore_ring && !(is_held_write && swap_busy);
  assign config_arm = proceed || ((state == WAIT) && commit_done && !core_flag);
  assign swap_exec = (state == EXEC) && is_write && (req_addr == ADDR_SWAP);
  assign commit_req = (state == EXEC) && is_write && (req_addr == ADDR_COMMIT);
  assign commit_stream = req_data[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!ignore_ring && (req_seen != req_last)) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (ignore_ring) begin
            state <= IDLE;
          end else if (proceed) begin
            state <= EXEC;
          end
        end
        EXEC: begin
          if (commit_req) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (core_flag) begin
            state <= IDLE;
          end else if (commit_done) begin
            state <= ACK;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_last <= req_seen;
    end else if ((state == IDLE) || ignore_ring) begin
      req_last <= req_seen;
    end
  end

  // Configuration registers behind the gate
  logic [6:0]  pair [2][8];
  logic [23:0] swap_index;

  always_ff @(posedge gclk) begin
    if (rst) begin
      active_set <= 1'b0;
      swap_index <= '0;
      for (int p = 0; p < 8; p++) begin
        pair[0][p] <= '0;
        pair[1][p] <= '0;
      end
    end else if (state == EXEC) begin
      if (swap_exec) begin
        active_set <= !active_set;
        swap_index <= admit_index;
      end
      if (is_write && is_shadow) begin
        pair[!active_set][pair_index] <= req_data[6:0];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_set0[7 * p +: 7] = pair[0][p];
      pair_set1[7 * p +: 7] = pair[1][p];
      pair_changed[p] = (pair[0][p] != pair[1][p]);
    end
  end

  // Track the swap until every earlier index has retired
  always_ff @(posedge clk) begin
    if (rst || restarting) begin
      swap_busy <= 1'b0;
    end else if (swap_exec) begin
      swap_busy <= 1'b1;
    end else if (base_index == swap_index) begin
      swap_busy <= 1'b0;
    end
  end

  // Status bits
  // Let a new event win over a clear in the same cycle.
  logic [2:0] status;
  logic [2:0] status_clear;
  logic [2:0] status_set;

  assign status_set = {late_event, drop_event, frame_event};
  assign status_clear = ((state == EXEC) && is_write && (req_addr == ADDR_STATUS)) ? req_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Form the response
  logic [7:0]  code;
  logic [23:0] read_data;

  always_comb begin
    read_data = '0;
    code = CODE_ERROR;
    if (is_shadow) begin
      read_data = {17'h0, pair[!active_set][pair_index]};
      code = is_write ? CODE_WRITE : CODE_READ;
    end else if (is_active) begin
      read_data = {17'h0, pair[active_set][pair_index]};
      code = is_write ? CODE_ERROR : CODE_READ;
    end else begin
      case (req_addr)
        ADDR_ID: begin
          read_data = ID_VALUE;
          code = is_write ? CODE_ERROR : CODE_READ;
        end
        ADDR_STATUS: begin
          read_data = {19'h0, active_set, swap_busy, status};
          code = is_write ? CODE_WRITE : CODE_READ;
        end
        ADDR_SWAP, ADDR_COMMIT: begin
          code = is_write ? CODE_WRITE : CODE_READ;
        end
        ADDR_SWAP_INDEX: begin
          read_data = swap_index;
          code = is_write ? CODE_ERROR : CODE_READ;
        end
        ADDR_FRAME_COUNT: begin
          read_data = frame_count;
          code = is_write ? CODE_ERROR : CODE_READ;
        end
        default: begin
          code = CODE_ERROR;
        end
      endcase
    end
    if (!is_write && !is_read) begin
      code = CODE_ERROR;
    end
    if (code == CODE_WRITE) begin
      read_data = req_data;
    end else if (code == CODE_ERROR) begin
      read_data = '0;
    end
  end

  // Answer the ring
  logic answer;

  assign answer = ((state == EXEC) && !commit_req) || (state == ACK);

  always_ff @(posedge clk) begin
    if (clear) begin
      ack_tgl <= 1'b0;
    end else if (rst) begin
      ack_tgl <= ack_tgl;
    end else if (answer) begin
      ack_tgl <= !ack_tgl;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      ack_code <= '0;
      ack_data <= '0;
    end else if (!rst && answer) begin
      ack_code <= code;
      ack_data <= read_data;
    end
  end

  // Route the staged coefficients to the macros
  logic [21:0] tap [5];

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      if (m < TAPS) begin
        tap[m] = stage_taps[22 * m +: 22];
      end else begin
        tap[m] = '0;
      end
    end
  end

  assign coef0_wdata = {stage_branch, tap[1], tap[0]};
  assign coef1_wdata = {2'b00, tap[3], tap[2]};
  assign coef2_wdata = {tap[4], stage_word};

endmodule
