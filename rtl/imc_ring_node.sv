// Register ring node
module imc_ring_node (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ack_tgl,
  input  logic [7:0]   ack_code,
  input  logic [23:0]  ack_data,
  input  logic         core_flag,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         req_tgl,
  output logic [1:0]   req_op,
  output logic [7:0]   req_addr,
  output logic [23:0]  req_data,
  output logic [109:0] stage_taps,
  output logic [23:0]  stage_word,
  output logic [1:0]   stage_branch
);

  localparam logic [1:0] S_RX = 2'd0;
  localparam logic [1:0] S_DEC = 2'd1;
  localparam logic [1:0] S_WAIT = 2'd2;
  localparam logic [1:0] S_TX = 2'd3;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] RSP_WRITE = 8'h81;
  localparam logic [7:0] RSP_READ = 8'h82;
  localparam logic [7:0] RSP_REFUSED = 8'hC0;
  localparam logic [7:0] RSP_ERROR = 8'hC1;

  logic [7:0]  in_d;
  logic        in_v;

  logic        ack_s;
  logic        flag_s;
  logic        ack_seen;
  logic        flag_seen;
  logic [1:0]  ign;

  logic [1:0]  state;
  logic [2:0]  bcnt;
  logic [7:0]  f_op;
  logic [7:0]  f_addr;
  logic [23:0] f_data;
  logic [31:0] sh;
  logic [2:0]  ocnt;

  logic        acting;
  logic        core_down;
  logic        ack_event;
  logic        op_ok;
  logic        is_write;
  logic        local_reg;
  logic [2:0]  local_idx;
  logic [23:0] local_rd;
  logic        respond;
  logic [7:0]  rsp_code;
  logic [23:0] rsp_data;

  imc_sync #(
    .WIDTH(1)
  ) u_sync_ack (
    .clk(clk),
    .d(ack_tgl),
    .q(ack_s)
  );

  imc_sync #(
    .WIDTH(1)
  ) u_sync_flag (
    .clk(clk),
    .d(core_flag),
    .q(flag_s)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_v <= 1'b0;
      in_d <= '0;
    end else begin
      in_v <= ring_in_valid;
      in_d <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_seen <= 1'b0;
      flag_seen <= 1'b1;
      ign <= 2'd3;
    end else begin
      ack_seen <= ack_s;
      flag_seen <= flag_s;
      if (ign != 2'd0) begin
        ign <= ign - 2'd1;
      end
    end
  end

  // Qualify the core's ack
  // An ack counts only while a request waits, the core's flag is seen down
  // and the three cycles after this domain's reset have passed. A late ack
  // after a refusal only updates the copy.
  assign acting = (ign == 2'd0);
  assign core_down = acting & ~flag_s & ~flag_seen;
  assign ack_event = core_down & (ack_s != ack_seen);

  assign op_ok = (f_op == OP_WRITE) | (f_op == OP_READ);
  assign is_write = (f_op == OP_WRITE);
  assign local_reg = (f_addr[7:3] == 5'b10000) & (f_addr[2:0] != 3'd7);
  assign local_idx = f_addr[2:0];

  always_comb begin
    case (local_idx)
      3'd0: local_rd = {2'b00, stage_taps[21:0]};
      3'd1: local_rd = {2'b00, stage_taps[43:22]};
      3'd2: local_rd = {2'b00, stage_taps[65:44]};
      3'd3: local_rd = {2'b00, stage_taps[87:66]};
      3'd4: local_rd = {2'b00, stage_taps[109:88]};
      3'd5: local_rd = stage_word;
      default: local_rd = {22'd0, stage_branch};
    endcase
  end

  // Start a response
  // The node answers the staging registers 0x80-0x86 and unknown operations
  // itself and passes every other request to the core.
  always_comb begin
    respond = 1'b0;
    rsp_code = RSP_ERROR;
    rsp_data = '0;
    if (state == S_DEC) begin
      if (!op_ok) begin
        respond = 1'b1;
      end else if (local_reg) begin
        respond = 1'b1;
        rsp_code = is_write ? RSP_WRITE : RSP_READ;
        rsp_data = is_write ? f_data : local_rd;
      end else if (!core_down) begin
        respond = 1'b1;
        rsp_code = RSP_REFUSED;
      end
    end else if (state == S_WAIT) begin
      if (!core_down) begin
        respond = 1'b1;
        rsp_code = RSP_REFUSED;
      end else if (ack_event) begin
        respond = 1'b1;
        rsp_code = ack_code;
        rsp_data = ack_data;
      end
    end
  end

  // Receive and send frames
  // A request is outstanding from its last byte until its response has been
  // sent, and bytes that arrive in that time are ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_RX;
      bcnt <= '0;
      f_op <= '0;
      f_addr <= '0;
      f_data <= '0;
      sh <= '0;
      ocnt <= '0;
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      case (state)
        S_RX: begin
          if (in_v) begin
            case (bcnt)
              3'd0: f_op <= in_d;
              3'd1: f_addr <= in_d;
              3'd2: f_data[23:16] <= in_d;
              3'd3: f_data[15:8] <= in_d;
              default: f_data[7:0] <= in_d;
            endcase
            if (bcnt == 3'd4) begin
              bcnt <= '0;
              state <= S_DEC;
            end else begin
              bcnt <= bcnt + 3'd1;
            end
          end
        end
        S_DEC: begin
          if (!respond) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
        end
        default: begin
          if (ocnt != 3'd0) begin
            ring_out_data <= sh[31:24];
            sh <= {sh[23:0], 8'd0};
            ocnt <= ocnt - 3'd1;
          end else begin
            ring_out_valid <= 1'b0;
            state <= S_RX;
          end
        end
      endcase
      if (respond) begin
        ring_out_data <= rsp_code;
        ring_out_valid <= 1'b1;
        sh <= {f_addr, rsp_data};
        ocnt <= 3'd4;
        state <= S_TX;
      end
    end
  end

  // Registers seen by the core
  // Clear them with clear, which follows rst by W cycles, so that a commit
  // that the core is writing still reads stable request and staged data.
  always_ff @(posedge clk) begin
    if (clear) begin
      req_tgl <= 1'b0;
      req_op <= '0;
      req_addr <= '0;
      req_data <= '0;
      stage_taps <= '0;
      stage_word <= '0;
      stage_branch <= '0;
    end else if (!rst && (state == S_DEC)) begin
      if (op_ok && local_reg && is_write) begin
        case (local_idx)
          3'd0: stage_taps[21:0] <= f_data[21:0];
          3'd1: stage_taps[43:22] <= f_data[21:0];
          3'd2: stage_taps[65:44] <= f_data[21:0];
          3'd3: stage_taps[87:66] <= f_data[21:0];
          3'd4: stage_taps[109:88] <= f_data[21:0];
          3'd5: stage_word <= f_data;
          default: stage_branch <= f_data[1:0];
        endcase
      end
      if (!respond) begin
        req_tgl <= ~req_tgl;
        req_op <= f_op[1:0];
        req_addr <= f_addr;
        req_data <= f_data;
      end
    end
  end

endmodule
