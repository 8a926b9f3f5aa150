diff -ru a/rtl/cfr.v b/rtl/cfr.v
--- a/rtl/cfr.v	2026-12-24 07:23:27.755880512 +0000
+++ b/rtl/cfr.v	2026-12-24 07:23:27.922257815 +0000
@@ -78,6 +78,7 @@
     wire [15:0]  grid_discard_count;
     wire [15:0]  coef_discard_count;
     wire [15:0]  symbol_count;
+    wire [17:0]  limited_tones;
 
     // sequencer events
     wire         symbol_busy;
@@ -151,6 +152,7 @@
     wire [9*LANES-1:0] scale_addr;
     wire [4*LANES-1:0] scale_data;
     wire               budget_done;
+    wire [17:0]        budget_limited;
 
     assign en = !hold;
 
@@ -264,7 +266,8 @@
         .grid_discard(grid_discard_count),
         .coef_discard(coef_discard_count),
         .symbol_cycles(symbol_cycles),
-        .symbol_count(symbol_count)
+        .symbol_count(symbol_count),
+        .limited_tones(limited_tones)
     );
 
     // status, counters and commands
@@ -288,12 +291,14 @@
         .coef_discard(coef_discard),
         .slot_valid(slot_valid),
         .active_slot(active_slot),
+        .limited(budget_limited),
         .status(status),
         .sec_count(sec_count),
         .ded_count(ded_count),
         .grid_discard_count(grid_discard_count),
         .coef_discard_count(coef_discard_count),
-        .symbol_count(symbol_count)
+        .symbol_count(symbol_count),
+        .limited_tones(limited_tones)
     );
 
     // grid sequencer
@@ -437,7 +442,8 @@
         .cur_error(cur_error),
         .scale_addr(scale_addr),
         .scale_data(scale_data),
-        .budget_done(budget_done)
+        .budget_done(budget_done),
+        .limited_tones(budget_limited)
     );
 
     // coefficient loader
diff -ru a/rtl/cfr_budget.v b/rtl/cfr_budget.v
--- a/rtl/cfr_budget.v	2026-12-24 07:23:27.755985368 +0000
+++ b/rtl/cfr_budget.v	2026-12-24 07:23:27.921653583 +0000
@@ -22,7 +22,8 @@
   input  [9*LANES-1:0]   scale_addr,
   output [4*LANES-1:0]   scale_data,
 
-  output reg             budget_done
+  output reg             budget_done,
+  output reg  [17:0]     limited_tones
 );
 
   // per-user budgets, B = floor(Pref * K / 65536), one bit of K a cycle
@@ -286,6 +287,33 @@
       budget_done <= en & valid[3] & (tone[3] == 9'd143);
   end
 
+  // tones limited by the budget (scale below 8) in each iteration; the pair
+  // moves to limited_tones when the second iteration ends
+  reg       limited_second;
+  reg [8:0] limited_count;
+  reg [8:0] limited_first;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      limited_second <= 1'b0;
+      limited_count  <= 9'd0;
+      limited_first  <= 9'd0;
+      limited_tones  <= 18'd0;
+    end else if (symbol_start) begin
+      limited_second <= 1'b0;
+      limited_count  <= 9'd0;
+    end else if (budget_done) begin
+      limited_second <= ~limited_second;
+      limited_count  <= 9'd0;
+      if (limited_second)
+        limited_tones <= {limited_count, limited_first};
+      else
+        limited_first <= limited_count;
+    end else if (en & valid[3] & ~pass_all[8]) begin
+      limited_count <= limited_count + 9'd1;
+    end
+  end
+
   // checks
 
   always @(posedge clk) begin
@@ -300,6 +328,8 @@
         else $error("tone reached the budget unit without its announcement");
       assert (!(en && cur_valid && (cur_iter != announce_iter[2] || cur_tone[0] != announce_odd[2])))
         else $error("tone reached the budget unit unlike its announcement");
+      assert (!(budget_done && en && valid[3]))
+        else $error("tone scale in the cycle that ends an iteration");
     end
   end
 
diff -ru a/rtl/cfr_csr.v b/rtl/cfr_csr.v
--- a/rtl/cfr_csr.v	2026-12-24 07:23:27.756332849 +0000
+++ b/rtl/cfr_csr.v	2026-12-24 07:23:27.922038554 +0000
@@ -38,7 +38,8 @@
     input  wire [15:0]  grid_discard,
     input  wire [15:0]  coef_discard,
     input  wire [15:0]  symbol_cycles,
-    input  wire [15:0]  symbol_count
+    input  wire [15:0]  symbol_count,
+    input  wire [17:0]  limited_tones
 );
 
     localparam [9:0] ID = 10'h000;
@@ -56,6 +57,7 @@
     localparam [9:0] SYMBOL_CYCLES = 10'h014;
     localparam [9:0] SYMBOL_COUNT = 10'h015;
     localparam [9:0] INJECT = 10'h016;
+    localparam [9:0] LIMITED_TONES = 10'h017;
 
     localparam [31:0] ID_VALUE = {24'h434652, 8'd0} | LANES;
 
@@ -208,6 +210,10 @@
             SYMBOL_CYCLES: read_value[15:0] = symbol_cycles;
             SYMBOL_COUNT: read_value[15:0] = symbol_count;
             INJECT: read_value[27:0] = inject;
+            LIMITED_TONES: begin
+                read_value[8:0] = limited_tones[8:0];
+                read_value[24:16] = limited_tones[17:9];
+            end
             default: read_value = 32'd0;
         endcase
     end
diff -ru a/rtl/cfr_status.v b/rtl/cfr_status.v
--- a/rtl/cfr_status.v	2026-12-24 07:23:27.757811169 +0000
+++ b/rtl/cfr_status.v	2026-12-24 07:23:27.921866181 +0000
@@ -20,13 +20,15 @@
     input  wire        coef_discard,
     input  wire [1:0]  slot_valid,
     input  wire        active_slot,
+    input  wire [17:0] limited,
 
     output wire [8:0]  status,
     output reg  [15:0] sec_count,
     output reg  [15:0] ded_count,
     output reg  [15:0] grid_discard_count,
     output reg  [15:0] coef_discard_count,
-    output reg  [15:0] symbol_count
+    output reg  [15:0] symbol_count,
+    output reg  [17:0] limited_tones
 );
 
     reg  [2:0]  command_seen;
@@ -107,6 +109,15 @@
         end
     end
 
+    // limited tones of the last completed symbol, taken with its count
+    always @(posedge clk) begin
+        if (rst) begin
+            limited_tones <= 18'd0;
+        end else if (symbol_done) begin
+            limited_tones <= limited;
+        end
+    end
+
     assign status = {sticky, active_slot, slot_valid, busy, core_reset};
 
     function automatic [15:0] saturate;
