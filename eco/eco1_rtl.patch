--- a/rtl/imc_scheduler.sv
+++ b/rtl/imc_scheduler.sv
@@ -145,8 +145,7 @@
       end
       DFE: begin
         if (!dfe_flag_sync) begin
-          state_next = HOLD;
-          enter_hold = 1'b1;
+          state_next = RUN;
         end
       end
       HOLD: begin
@@ -193,7 +192,7 @@
   logic [3:0]  admit_offset;
   logic [3:0]  close_offset;
   logic [7:0]  slot_set;
-  logic [2:0]  offset [16];
+  logic [3:0]  offset [16];
   logic [2:0]  gap [16];
   logic [15:0] pending;
   logic [3:0]  last_pick;
@@ -238,7 +237,7 @@
   logic        pick_allowed;
   logic        commit_pending;
   logic        commit_go;
-  logic [15:0] level_ready [7];
+  logic [15:0] level_ready [8];
   logic [7:0]  offset_is [16];
   logic [15:0] skip;
 
@@ -246,53 +245,53 @@
   assign pick_allowed = running && !commit_go;
 
   always_comb begin
-    for (int o = 0; o < 7; o++) begin
+    for (int o = 0; o < 8; o++) begin
       level_ready[o] = pick_allowed && win_open[o] ? win_enable[o] : 16'h0;
     end
     for (int s = 0; s < 16; s++) begin
       for (int o = 0; o < 8; o++) begin
-        offset_is[s][o] = (offset[s] == 3'(o));
+        offset_is[s][o] = (offset[s] == 4'(o));
       end
-      skip[s] = running && (offset[s] != 3'd7) && win_admitted[offset[s]] && !win_enable[offset[s]][s];
+      skip[s] = running && !offset[s][3] && win_admitted[offset[s][2:0]] && !win_enable[offset[s][2:0]][s];
     end
   end
 
   // Pick the first ready stream in the order: oldest offset first, and
   // within one offset the streams above the last pick before the others.
-  // Both orders are folded into one priority over 14 groups to keep the
+  // Both orders are folded into one priority over 16 groups to keep the
   // loop through the offsets short.
   logic [15:0] upper_mask;
-  logic [15:0] member [14];
-  logic [13:0] group_any;
-  logic [13:0] group_first;
-  logic [15:0] group_low [14];
+  logic [15:0] member [16];
+  logic [15:0] group_any;
+  logic [15:0] group_first;
+  logic [15:0] group_low [16];
   logic [15:0] grant;
   logic        picked;
-  logic [6:0]  oldest;
+  logic [7:0]  oldest;
 
   always_comb begin
     for (int s = 0; s < 16; s++) begin
       upper_mask[s] = (4'(s) > last_pick);
     end
-    for (int o = 0; o < 7; o++) begin
+    for (int o = 0; o < 8; o++) begin
       for (int s = 0; s < 16; s++) begin
         member[2 * o][s] = offset_is[s][o] && level_ready[o][s] && upper_mask[s];
         member[2 * o + 1][s] = offset_is[s][o] && level_ready[o][s] && !upper_mask[s];
       end
     end
-    for (int g = 0; g < 14; g++) begin
+    for (int g = 0; g < 16; g++) begin
       group_any[g] = (member[g] != 16'h0);
       group_low[g] = member[g] & ~(member[g] - 16'h1);
     end
-    for (int g = 0; g < 14; g++) begin
-      group_first[g] = group_any[g] && ((group_any & ((14'h1 << g) - 14'h1)) == 14'h0);
+    for (int g = 0; g < 16; g++) begin
+      group_first[g] = group_any[g] && ((group_any & ((16'h1 << g) - 16'h1)) == 16'h0);
     end
     grant = '0;
-    for (int g = 0; g < 14; g++) begin
+    for (int g = 0; g < 16; g++) begin
       grant = grant | (group_first[g] ? group_low[g] : 16'h0);
     end
-    picked = (group_any != 14'h0);
-    for (int o = 0; o < 7; o++) begin
+    picked = (group_any != 16'h0);
+    for (int o = 0; o < 8; o++) begin
       oldest[o] = group_first[2 * o] || group_first[2 * o + 1];
     end
   end
@@ -310,7 +309,7 @@
 
   always_comb begin
     for (int s = 0; s < 16; s++) begin
-      stream_set[s] = win_set[offset[s]];
+      stream_set[s] = win_set[offset[s][2:0]];
       if (stream_set[s]) begin
         stream_pair[s] = pair_set1[7 * (s / 2) + 1 +: 6];
       end else begin
@@ -342,7 +341,7 @@
       end
     end
     pick_index = '0;
-    for (int o = 0; o < 7; o++) begin
+    for (int o = 0; o < 8; o++) begin
       if (oldest[o]) begin
         pick_index = pick_index | (base + 24'(o));
       end
@@ -374,7 +373,7 @@
     end
     all_passed = 1'b1;
     for (int s = 0; s < 16; s++) begin
-      all_passed = all_passed & (offset[s] != 3'd0);
+      all_passed = all_passed & (offset[s] != 4'd0);
     end
   end
 
@@ -385,9 +384,9 @@
 
   // Update the stream offsets
   // Both outcomes are formed before the grant is known.
-  logic [2:0]  offset_stay [16];
-  logic [2:0]  offset_step [16];
-  logic [2:0]  offset_next [16];
+  logic [3:0]  offset_stay [16];
+  logic [3:0]  offset_step [16];
+  logic [3:0]  offset_next [16];
   logic [15:0] advance;
   logic [15:0] dropped;
 
@@ -395,14 +394,14 @@
     for (int s = 0; s < 16; s++) begin
       if (!retire_now) begin
         offset_stay[s] = offset[s];
-        offset_step[s] = offset[s] + 3'd1;
+        offset_step[s] = offset[s] + 4'd1;
       end else begin
-        offset_stay[s] = (offset[s] == 3'd0) ? 3'd0 : offset[s] - 3'd1;
+        offset_stay[s] = (offset[s] == 4'd0) ? 4'd0 : offset[s] - 4'd1;
         offset_step[s] = offset[s];
       end
       advance[s] = grant[s] || skip[s];
       offset_next[s] = advance[s] ? offset_step[s] : offset_stay[s];
-      dropped[s] = retire_now && !advance[s] && (offset[s] == 3'd0);
+      dropped[s] = retire_now && !advance[s] && (offset[s] == 4'd0);
     end
   end
 
@@ -424,8 +423,8 @@
         gap[s] <= 3'd7;
       end
     end else if ((state == DFE) || (state_next == DFE)) begin
-      if (enter_hold) begin
-        base <= hold_base;
+      if (state_next == RUN) begin
+        base <= '0;
       end
       admit_offset <= '0;
       close_offset <= '0;
@@ -461,7 +460,7 @@
         end
         if (swap_exec && pair_changed[s / 2]) begin
           pending[s] <= 1'b1;
-        end else if (grant[s] && (pick_set == active_set)) begin
+        end else if (grant[s] && (stream_set[s] == active_set)) begin
           pending[s] <= 1'b0;
         end
       end
@@ -607,6 +606,9 @@
   assign retire_index = retired_last[5:0];
 
   // Publish the retire pointer
+  // A restart loads zero while the sample clock domain is still held in
+  // reset, so its reader never sees the pointer jump and the core needs no
+  // hold before it runs.
   always_ff @(posedge clk) begin
     if (clear) begin
       retire_gray <= '0;
@@ -614,6 +616,8 @@
       retire_gray <= retire_gray;
     end else if (enter_hold) begin
       retire_gray <= bin_to_gray(hold_base);
+    end else if (state_next == DFE) begin
+      retire_gray <= '0;
     end else if (retire_phase[3] && (state == RUN) && !dfe_flag_sync) begin
       retire_gray <= bin_to_gray(base);
     end
