diff -ru a/rtl/cfr.v b/rtl/cfr.v
--- a/rtl/cfr.v	2026-12-24 22:59:11.598844379 +0000
+++ b/rtl/cfr.v	2026-12-24 22:59:11.609118488 +0000
@@ -153,6 +153,7 @@
     wire [4*LANES-1:0] scale_data;
     wire               budget_done;
     wire [17:0]        budget_limited;
+    wire               budget_limited_toggle;
 
     assign en = !hold;
 
@@ -292,6 +293,7 @@
         .slot_valid(slot_valid),
         .active_slot(active_slot),
         .limited(budget_limited),
+        .limited_toggle(budget_limited_toggle),
         .status(status),
         .sec_count(sec_count),
         .ded_count(ded_count),
@@ -443,7 +445,8 @@
         .scale_addr(scale_addr),
         .scale_data(scale_data),
         .budget_done(budget_done),
-        .limited_tones(budget_limited)
+        .limited_tones(budget_limited),
+        .limited_toggle(budget_limited_toggle)
     );
 
     // coefficient loader
diff -ru a/rtl/cfr_budget.v b/rtl/cfr_budget.v
--- a/rtl/cfr_budget.v	2026-12-24 22:59:11.593346178 +0000
+++ b/rtl/cfr_budget.v	2026-12-24 22:59:11.603619555 +0000
@@ -23,7 +23,8 @@
   output [4*LANES-1:0]   scale_data,
 
   output reg             budget_done,
-  output reg  [17:0]     limited_tones
+  output reg  [17:0]     limited_tones,
+  output reg             limited_toggle
 );
 
   // per-user budgets, B = floor(Pref * K / 65536), one bit of K a cycle
@@ -288,7 +289,8 @@
   end
 
   // tones limited by the budget (scale below 8) in each iteration; the pair
-  // moves to limited_tones when the second iteration ends
+  // moves to limited_tones when the second iteration ends, and the toggle
+  // tells the status unit, which may still wait for the last symbol's end
   reg       limited_second;
   reg [8:0] limited_count;
   reg [8:0] limited_first;
@@ -299,15 +301,17 @@
       limited_count  <= 9'd0;
       limited_first  <= 9'd0;
       limited_tones  <= 18'd0;
+      limited_toggle <= 1'b0;
     end else if (symbol_start) begin
       limited_second <= 1'b0;
       limited_count  <= 9'd0;
     end else if (budget_done) begin
       limited_second <= ~limited_second;
       limited_count  <= 9'd0;
-      if (limited_second)
-        limited_tones <= {limited_count, limited_first};
-      else
+      if (limited_second) begin
+        limited_tones  <= {limited_count, limited_first};
+        limited_toggle <= ~limited_toggle;
+      end else
         limited_first <= limited_count;
     end else if (en & valid[3] & ~pass_all[8]) begin
       limited_count <= limited_count + 9'd1;
diff -ru a/rtl/cfr_seq_sched.v b/rtl/cfr_seq_sched.v
--- a/rtl/cfr_seq_sched.v	2026-12-24 22:59:11.598275082 +0000
+++ b/rtl/cfr_seq_sched.v	2026-12-24 22:59:11.608345558 +0000
@@ -24,7 +24,7 @@
   output running,
   output reg [1:0] iter,
   output reg slot_enter,
-  output slot_ready,
+  output reg slot_ready,
   output feed_valid,
   output [8:0] feed_index,
   output reg rec_push,
@@ -32,7 +32,7 @@
   output reg [4*LANES-1:0] antenna
 );
   localparam N = 16 / LANES;
-  localparam ITER_SLOTS = 2 * N + 3;
+  localparam ITER_SLOTS = 2 * N + LANES + 1;
   localparam FINAL_SLOTS = N + 1;
 
   localparam IDLE = 2'd0;
@@ -117,7 +117,6 @@
     end
   end
 
-  assign slot_ready = ready_now;
   assign running = state != IDLE;
   assign feed_valid = (state == RUN) & reading;
   assign feed_index = count;
@@ -169,6 +168,7 @@
       abort_done <= 1'b0;
       final_done <= 1'b0;
       slot_enter <= 1'b0;
+      slot_ready <= 1'b0;
       rec_push <= 1'b0;
     end else begin
       symbol_start <= start;
@@ -179,6 +179,10 @@
       slot_enter <= 1'b0;
       rec_push <= en & (state == RUN) & ~reading & (count == 9'd15);
 
+      // the feeds start a slot's reads in the cycle after its gap starts, on this decision and not on
+      // their own look at the loaded count, which a framing error may clear in between
+      slot_ready <= en & at_start & ready_now & ~abort;
+
       // the budget unit may finish before the last slot of the pass ends
       if (budget_done)
         budget_seen <= 1'b1;
diff -ru a/rtl/cfr_status.v b/rtl/cfr_status.v
--- a/rtl/cfr_status.v	2026-12-24 22:59:11.594709304 +0000
+++ b/rtl/cfr_status.v	2026-12-24 22:59:11.604700442 +0000
@@ -21,6 +21,7 @@
     input  wire [1:0]  slot_valid,
     input  wire        active_slot,
     input  wire [17:0] limited,
+    input  wire        limited_toggle,
 
     output wire [8:0]  status,
     output reg  [15:0] sec_count,
@@ -41,6 +42,8 @@
     // command edge detection
     // The seen copy follows the toggles in every cycle, reset included, so
     // a reset on either side leaves both copies equal and issues nothing.
+    // clear_core_reset issues only while core_reset stays set, so that no
+    // unit acts on it after the core has left its reset.
     assign held = rst || cfg_rst;
     assign toggled = command ^ command_seen;
 
@@ -51,7 +54,7 @@
             clear_status <= 1'b0;
             inject <= 1'b0;
         end else begin
-            clear_core_reset <= toggled[0];
+            clear_core_reset <= toggled[0] & core_reset & ~clear_core_reset;
             clear_status <= toggled[1];
             inject <= toggled[2];
         end
@@ -109,17 +112,53 @@
         end
     end
 
-    // limited tones of the last completed symbol, taken with its count
+    // limited tones, queued from the end of a symbol's second iteration to
+    // its symbol_done; the next symbol can end both iterations while the
+    // last beats of this one wait at the output, so two entries are needed
+    reg         limited_seen;
+    reg  [1:0]  limited_held;
+    reg  [17:0] limited_head;
+    reg  [17:0] limited_tail;
+
+    wire        limited_push = limited_toggle ^ limited_seen;
+
     always @(posedge clk) begin
         if (rst) begin
+            limited_seen <= 1'b0;
+            limited_held <= 2'd0;
             limited_tones <= 18'd0;
-        end else if (symbol_done) begin
-            limited_tones <= limited;
+        end else begin
+            limited_seen <= limited_toggle;
+            limited_held <= limited_held + {1'b0, limited_push} - {1'b0, symbol_done};
+            if (symbol_done) begin
+                limited_tones <= limited_head;
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        if (symbol_done) begin
+            limited_head <= (limited_held == 2'd2) ? limited_tail : limited;
+        end else if (limited_push && limited_held == 2'd0) begin
+            limited_head <= limited;
+        end
+        if (limited_push) begin
+            limited_tail <= limited;
         end
     end
 
     assign status = {sticky, active_slot, slot_valid, busy, core_reset};
 
+    // checks
+    always @(posedge clk) begin
+        if (!rst) begin
+            assert (!(symbol_done && limited_held == 2'd0))
+                else $error("symbol done without its limited tone counts");
+            assert (!(limited_push && limited_held == 2'd2 && !symbol_done))
+                else $error("limited tone counts of a third symbol");
+        end
+    end
+
     function automatic [15:0] saturate;
         input [15:0] count;
         input [1:0]  step;
