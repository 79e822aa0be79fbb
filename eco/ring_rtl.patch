--- a/rtl/imc.sv
+++ b/rtl/imc.sv
@@ -208,7 +208,6 @@ module imc #(
     .ack_tgl        (ack_tgl),
     .ack_code       (ack_code),
     .ack_data       (ack_data),
-    .core_flag      (core_flag),
     .ring_out_data  (ring_out_data),
     .ring_out_valid (ring_out_valid),
     .req_tgl        (req_tgl),
@@ -232,7 +231,7 @@ module imc #(
   logic        dfe_seen;
   logic        restarting;
   logic        drop_event;
-  logic        commit_done;
+  logic        commit_start;
   logic        active_set;
   logic [55:0] pair_set0;
   logic [55:0] pair_set1;
@@ -245,7 +244,6 @@ module imc #(
   imc_config #(.TAPS(TAPS)) u_config (
     .clk           (core_clock),
     .rst           (core_rst),
-    .clear         (core_clear),
     .scan_en       (scan_en),
     .en_config     (en_config),
     .config_arm    (config_arm),
@@ -271,7 +269,7 @@ module imc #(
     .dfe_seen      (dfe_seen),
     .restarting    (restarting),
     .drop_event    (drop_event),
-    .commit_done   (commit_done),
+    .commit_start  (commit_start),
     .core_flag     (core_flag),
     .active_set    (active_set),
     .pair_set0     (pair_set0),
@@ -334,7 +332,7 @@ module imc #(
     .dfe_seen       (dfe_seen),
     .restarting     (restarting),
     .drop_event     (drop_event),
-    .commit_done    (commit_done),
+    .commit_start   (commit_start),
     .core_flag      (core_flag),
     .p1_x1_upper    (p1_x1_upper),
     .p1_x2_upper    (p1_x2_upper),
--- a/rtl/imc_config.sv
+++ b/rtl/imc_config.sv
@@ -4,7 +4,6 @@ module imc_config #(
 ) (
   input  logic         clk,
   input  logic         rst,
-  input  logic         clear,
   input  logic         scan_en,
   input  logic         en_config,
   output logic         config_arm,
@@ -34,7 +33,7 @@ module imc_config #(
   input  logic         dfe_seen,
   input  logic         restarting,
   input  logic         drop_event,
-  input  logic         commit_done,
+  input  logic         commit_start,
   input  logic         core_flag,
 
   output logic         active_set,
@@ -57,6 +56,7 @@ module imc_config #(
   localparam logic [7:0] CODE_WRITE = 8'h81;
   localparam logic [7:0] CODE_READ = 8'h82;
   localparam logic [7:0] CODE_ERROR = 8'hc1;
+  localparam logic [7:0] CODE_REFUSED = 8'hc0;
   localparam logic [23:0] ID_VALUE = 24'h494d43;
 
   typedef enum logic [2:0] {
@@ -64,7 +64,7 @@ module imc_config #(
     DECODE = 3'd1,
     EXEC   = 3'd2,
     WAIT   = 3'd3,
-    ACK    = 3'd4
+    REFUSE = 3'd4
   } state_t;
 
   logic gclk;
@@ -106,12 +106,10 @@ module imc_config #(
   logic req_last;
   logic frame_err_last;
   logic late_last;
-  logic ignore_ring;
   logic ignore_dfe;
   logic frame_event;
   logic late_event;
 
-  assign ignore_ring = ring_seen || core_flag || !settled;
   assign ignore_dfe = dfe_seen || !settled;
   assign frame_event = (frame_err_seen != frame_err_last) && !ignore_dfe;
   assign late_event = (late_seen != late_last) && !ignore_dfe;
@@ -137,12 +135,23 @@ module imc_config #(
   assign is_held_write = is_write && (is_shadow || (req_addr == ADDR_COMMIT) || (req_addr == ADDR_SWAP));
 
   // Request sequence
+  // Every request that reaches the core is answered here, once: done when it
+  // was carried out, refused (0xC0) while the core's flag is up or when a
+  // core reset meets it. Only while the ring node is in reset is a request
+  // dropped, because nobody waits for its answer.
   state_t state;
   logic   swap_busy;
+  logic   take;
   logic   proceed;
-
-  assign proceed = (state == DECODE) && !ignore_ring && !(is_held_write && swap_busy);
-  assign config_arm = proceed || ((state == WAIT) && commit_done && !core_flag);
+  logic   refuse;
+  logic   answer_done;
+  logic   answer_refused;
+  logic   answer;
+
+  assign take = (state == IDLE) && settled && !ring_seen && (req_seen != req_last);
+  assign proceed = (state == DECODE) && !ring_seen && !core_flag && !(is_held_write && swap_busy);
+  assign refuse = (state == DECODE) && !ring_seen && core_flag;
+  assign config_arm = proceed || refuse || commit_req;
   assign swap_exec = (state == EXEC) && is_write && (req_addr == ADDR_SWAP);
   assign commit_req = (state == EXEC) && is_write && (req_addr == ADDR_COMMIT);
   assign commit_stream = req_data[3:0];
@@ -153,13 +162,15 @@ module imc_config #(
     end else begin
       case (state)
         IDLE: begin
-          if (!ignore_ring && (req_seen != req_last)) begin
+          if (take) begin
             state <= DECODE;
           end
         end
         DECODE: begin
-          if (ignore_ring) begin
+          if (ring_seen) begin
             state <= IDLE;
+          end else if (refuse) begin
+            state <= REFUSE;
           end else if (proceed) begin
             state <= EXEC;
           end
@@ -172,10 +183,8 @@ module imc_config #(
           end
         end
         WAIT: begin
-          if (core_flag) begin
+          if (commit_start) begin
             state <= IDLE;
-          end else if (commit_done) begin
-            state <= ACK;
           end
         end
         default: begin
@@ -186,9 +195,9 @@ module imc_config #(
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || ring_seen) begin
       req_last <= req_seen;
-    end else if ((state == IDLE) || ignore_ring) begin
+    end else if (take) begin
       req_last <= req_seen;
     end
   end
@@ -302,27 +311,30 @@ module imc_config #(
   end
 
   // Answer the ring
-  logic answer;
-
-  assign answer = ((state == EXEC) && !commit_req) || (state == ACK);
+  // A commit is answered on the edge on which it starts, since nothing stops
+  // it after that. In reset, a request that is still unanswered is refused
+  // once the gate has opened (en_config is held high in reset). The ack is
+  // never cleared, because a cleared toggle would read as an answer; it
+  // follows the request toggle instead while the ring node is in reset.
+  assign answer_done = ((state == EXEC) && !commit_req && !rst) || ((state == WAIT) && commit_start);
+  assign answer_refused = (state == REFUSE) || (rst && en_config && !ring_seen && (req_seen != ack_tgl));
+  assign answer = answer_done || answer_refused;
 
   always_ff @(posedge clk) begin
-    if (clear) begin
-      ack_tgl <= 1'b0;
-    end else if (rst) begin
-      ack_tgl <= ack_tgl;
-    end else if (answer) begin
+    if (answer) begin
       ack_tgl <= !ack_tgl;
+    end else if (ring_seen) begin
+      ack_tgl <= req_seen;
     end
   end
 
   always_ff @(posedge gclk) begin
-    if (clear) begin
-      ack_code <= '0;
-      ack_data <= '0;
-    end else if (!rst && answer) begin
+    if (answer_done) begin
       ack_code <= code;
       ack_data <= read_data;
+    end else if (answer_refused) begin
+      ack_code <= CODE_REFUSED;
+      ack_data <= '0;
     end
   end
 
--- a/rtl/imc_ring_node.sv
+++ b/rtl/imc_ring_node.sv
@@ -8,7 +8,6 @@ module imc_ring_node (
   input  logic         ack_tgl,
   input  logic [7:0]   ack_code,
   input  logic [23:0]  ack_data,
-  input  logic         core_flag,
   output logic [7:0]   ring_out_data,
   output logic         ring_out_valid,
   output logic         req_tgl,
@@ -29,16 +28,13 @@ module imc_ring_node (
   localparam logic [7:0] OP_READ = 8'h02;
   localparam logic [7:0] RSP_WRITE = 8'h81;
   localparam logic [7:0] RSP_READ = 8'h82;
-  localparam logic [7:0] RSP_REFUSED = 8'hC0;
   localparam logic [7:0] RSP_ERROR = 8'hC1;
 
   logic [7:0]  in_d;
   logic        in_v;
 
   logic        ack_s;
-  logic        flag_s;
   logic        ack_seen;
-  logic        flag_seen;
   logic [1:0]  ign;
 
   logic [1:0]  state;
@@ -50,7 +46,6 @@ module imc_ring_node (
   logic [2:0]  ocnt;
 
   logic        acting;
-  logic        core_down;
   logic        ack_event;
   logic        op_ok;
   logic        is_write;
@@ -69,14 +64,6 @@ module imc_ring_node (
     .q(ack_s)
   );
 
-  imc_sync #(
-    .WIDTH(1)
-  ) u_sync_flag (
-    .clk(clk),
-    .d(core_flag),
-    .q(flag_s)
-  );
-
   always_ff @(posedge clk) begin
     if (rst) begin
       in_v <= 1'b0;
@@ -90,11 +77,9 @@ module imc_ring_node (
   always_ff @(posedge clk) begin
     if (rst) begin
       ack_seen <= 1'b0;
-      flag_seen <= 1'b1;
       ign <= 2'd3;
     end else begin
       ack_seen <= ack_s;
-      flag_seen <= flag_s;
       if (ign != 2'd0) begin
         ign <= ign - 2'd1;
       end
@@ -102,12 +87,11 @@ module imc_ring_node (
   end
 
   // Qualify the core's ack
-  // An ack counts only while a request waits, the core's flag is seen down
-  // and the three cycles after this domain's reset have passed. A late ack
-  // after a refusal only updates the copy.
+  // The core answers every request that it is sent, refusals included, so an
+  // ack counts whenever a request waits and the three cycles after this
+  // domain's reset have passed.
   assign acting = (ign == 2'd0);
-  assign core_down = acting & ~flag_s & ~flag_seen;
-  assign ack_event = core_down & (ack_s != ack_seen);
+  assign ack_event = acting & (ack_s != ack_seen);
 
   assign op_ok = (f_op == OP_WRITE) | (f_op == OP_READ);
   assign is_write = (f_op == OP_WRITE);
@@ -128,7 +112,7 @@ module imc_ring_node (
 
   // Start a response
   // The node answers the staging registers 0x80-0x86 and unknown operations
-  // itself and passes every other request to the core.
+  // itself and passes every other request to the core, which answers it.
   always_comb begin
     respond = 1'b0;
     rsp_code = RSP_ERROR;
@@ -140,15 +124,9 @@ module imc_ring_node (
         respond = 1'b1;
         rsp_code = is_write ? RSP_WRITE : RSP_READ;
         rsp_data = is_write ? f_data : local_rd;
-      end else if (!core_down) begin
-        respond = 1'b1;
-        rsp_code = RSP_REFUSED;
       end
     end else if (state == S_WAIT) begin
-      if (!core_down) begin
-        respond = 1'b1;
-        rsp_code = RSP_REFUSED;
-      end else if (ack_event) begin
+      if (ack_event) begin
         respond = 1'b1;
         rsp_code = ack_code;
         rsp_data = ack_data;
--- a/rtl/imc_scheduler.sv
+++ b/rtl/imc_scheduler.sv
@@ -22,7 +22,7 @@ module imc_scheduler (
   output logic        dfe_seen,
   output logic        restarting,
   output logic        drop_event,
-  output logic        commit_done,
+  output logic        commit_start,
   output logic        core_flag,
 
   output logic        p1_x1_upper,
@@ -200,7 +200,7 @@ module imc_scheduler (
   // Pipeline tokens
   logic [14:1] tok_valid;
   logic [14:1] tok_add;
-  logic [8:1]  tok_commit;
+  logic [7:1]  tok_commit;
   logic [3:0]  tok_stream [1:9];
   logic        tok_set [1:7];
   logic [2:0]  tok_slot [1:14];
@@ -241,7 +241,9 @@ module imc_scheduler (
   logic [7:0]  offset_is [16];
   logic [15:0] skip;
 
-  assign commit_go = commit_pending;
+  // Start a commit only outside reset
+  // Once started, a commit runs to its P8 write through a core reset, so its three macros are written together.
+  assign commit_go = commit_pending && !rst;
   assign pick_allowed = running && !commit_go;
 
   always_comb begin
@@ -491,10 +493,8 @@ module imc_scheduler (
     if (rst) begin
       tok_valid <= '0;
       tok_add <= '0;
-      tok_commit <= '0;
     end else begin
       tok_valid <= {tok_valid[13:1], picked};
-      tok_commit <= {tok_commit[7:1], commit_go};
       if ((state == DFE) || (state_next == DFE)) begin
         tok_add <= '0;
       end else begin
@@ -503,6 +503,14 @@ module imc_scheduler (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      tok_commit <= '0;
+    end else begin
+      tok_commit <= {tok_commit[6:1], commit_go};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (commit_go) begin
       tok_stream[1] <= commit_stream;
@@ -530,7 +538,7 @@ module imc_scheduler (
   assign p14_term = tok_valid[14];
   assign p13_add = tok_add[13];
   assign p13_slot = tok_slot[13];
-  assign commit_done = tok_commit[8];
+  assign commit_start = commit_go;
 
   // Register the P1 buffer reads and the NCO word read
   always_ff @(posedge clk) begin
@@ -565,13 +573,14 @@ module imc_scheduler (
     end
   end
 
-  // Register the P8 tap reads
+  // Register the P8 tap reads and commit writes
+  // Reads stop in reset, but a commit's write does not, so these clear with clear, which comes W cycles later.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (clear) begin
       coef_tap_ce <= 1'b0;
       coef_tap_we <= 1'b0;
     end else begin
-      coef_tap_ce <= tok_valid[7] || tok_commit[7];
+      coef_tap_ce <= (tok_valid[7] && !rst) || tok_commit[7];
       coef_tap_we <= tok_commit[7];
     end
   end
