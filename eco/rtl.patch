diff -ruN a/rtl/functional/wbm_grant_arb.sv b/rtl/functional/wbm_grant_arb.sv
--- a/rtl/functional/wbm_grant_arb.sv
+++ b/rtl/functional/wbm_grant_arb.sv
@@ -1,4 +1,5 @@
-// Rotating grant, plain form: search from the pointer upwards and wrap
+// Rotating grant, plain form: search from the pointer upwards and wrap, over
+// the flush entries alone while flush_hold is set
 module wbm_grant_arb #(
   parameter int N_ENTRIES = 192
 ) (
@@ -6,16 +7,20 @@
   input  logic                 rst_n,
   input  logic [N_ENTRIES-1:0] eligible,
   input  logic                 enable,
+  input  logic                 flush_hold,
   output logic [N_ENTRIES-1:0] grant,
   output logic                 grant_valid,
   output logic [7:0]           grant_index
 );
 
+  logic [N_ENTRIES-1:0] candidate;
   logic [7:0] pointer;
   logic [7:0] chosen;
   logic       found;
   int         index;
 
+  assign candidate = flush_hold ? {eligible[N_ENTRIES-1:N_ENTRIES-16], {(N_ENTRIES - 16){1'b0}}} : eligible;
+
   always_comb begin
     grant  = '0;
     chosen = '0;
@@ -25,7 +30,7 @@
       if (index >= N_ENTRIES) begin
         index = index - N_ENTRIES;
       end
-      if (!found && eligible[index]) begin
+      if (!found && candidate[index]) begin
         found  = 1'b1;
         chosen = 8'(index);
       end
diff -ruN a/rtl/wbm_gate.sv b/rtl/wbm_gate.sv
--- a/rtl/wbm_gate.sv
+++ b/rtl/wbm_gate.sv
@@ -2,7 +2,8 @@
 // form the flush pool. A write is eligible once it has landed and, if FUA, its
 // count of slots still to be programmed is zero, and a flush once its count of
 // earlier unlanded writes is zero. The grant clears its entry at the same edge
-// that loads the grant register.
+// that loads the grant register. Once an eligible flush has waited 64 cycles,
+// writes are held out of the grant until no flush is eligible.
 module wbm_gate #(
   parameter int N_ENTRIES = 192
 ) (
@@ -86,6 +87,10 @@
   logic [15:0]       flush_zero_next;
   logic [15:0]       flush_saturated;
 
+  // Flush priority
+  logic              flush_hold;
+  logic              flush_priority;
+
   // Arbiter
   wbm_grant_arb #(
     .N_ENTRIES (N_ENTRIES)
@@ -94,6 +99,7 @@
     .rst_n       (rst_n),
     .eligible    (eligible),
     .enable      (grant_enable),
+    .flush_hold  (flush_hold),
     .grant       (grant),
     .grant_valid (grant_valid),
     .grant_index (grant_index)
@@ -193,6 +199,27 @@
     assign flush_saturated[f] = flush_wait[f][6];
   end
 
+  // The flop carries the hold across the grant of the saturated flush while
+  // other flushes are still eligible. A granted entry's count stays at 64 until
+  // the entry is loaded again, so every term also needs the eligible flop.
+  assign flush_hold = |(eligible[N_ENTRIES-1:WRITES] & (flush_saturated | {16{flush_priority}}));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flush_priority <= 1'b0;
+    end else begin
+      flush_priority <= flush_hold;
+    end
+  end
+
+  // Grant rule under flush priority
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(flush_hold && |grant[WRITES-1:0]));
+      assert (!(grant_enable && |eligible && !(|grant)));
+    end
+  end
+
   // Command fields of each flush entry
   for (genvar f = 0; f < 16; f++) begin : g_flush
     logic        fields_clk;
diff -ruN a/rtl/wbm_grant_arb.sv b/rtl/wbm_grant_arb.sv
--- a/rtl/wbm_grant_arb.sv
+++ b/rtl/wbm_grant_arb.sv
@@ -3,6 +3,7 @@
 // it has one at or above the pointer, and its first such entry, so only the
 // group choice and one AND remain in series. The pointer is kept as a one-hot
 // group and entry masks, which the grant loads without an incrementer.
+// While flush_hold is set, the write groups drop out of the group choice.
 module wbm_grant_arb #(
   parameter int N_ENTRIES = 192
 ) (
@@ -10,6 +11,7 @@
   input  logic                 rst_n,
   input  logic [N_ENTRIES-1:0] eligible,
   input  logic                 enable,
+  input  logic                 flush_hold,
   output logic [N_ENTRIES-1:0] grant,
   output logic                 grant_valid,
   output logic [7:0]           grant_index
@@ -32,6 +34,8 @@
   logic [15:0]       below_used      [GROUPS];
   // The group any terms come from a module that synthesis keeps as a level of its
   // own, so that a change to the grant order can gate them on the routed database.
+  (* keep *) logic [GROUPS-1:0] any_all_ungated;
+  (* keep *) logic [GROUPS-1:0] any_masked_ungated;
   (* keep *) logic [GROUPS-1:0] any_all;
   (* keep *) logic [GROUPS-1:0] any_masked;
   logic [GROUPS-1:0] use_masked;
@@ -58,16 +62,20 @@
   ) u_group_any (
     .eligible   (eligible),
     .entry_mask (entry_mask),
-    .any_all    (any_all),
-    .any_masked (any_masked)
+    .any_all    (any_all_ungated),
+    .any_masked (any_masked_ungated)
   );
 
   // Group terms, in parallel. A group uses its masked terms only when it
-  // holds the pointer and has an eligible entry at or above it.
+  // holds the pointer and has an eligible entry at or above it. The write
+  // groups' any terms take flush_hold after the kept level, where the ECO on
+  // the routed database gates them too.
   always_comb begin
     for (int g = 0; g < GROUPS; g++) begin
       group_eligible[g]  = eligible[16*g +: 16];
       masked_eligible[g] = group_eligible[g] & entry_mask;
+      any_all[g]         = any_all_ungated[g] & (g == GROUPS - 1 || !flush_hold);
+      any_masked[g]      = any_masked_ungated[g] & (g == GROUPS - 1 || !flush_hold);
       for (int k = 0; k < 16; k++) begin
         below_all[g][k]    = |(group_eligible[g] & ((16'd1 << k) - 16'd1));
         below_masked[g][k] = |(masked_eligible[g] & ((16'd1 << k) - 16'd1));
