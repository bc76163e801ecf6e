diff -ruN a/rtl/functional/wbm_grant_arb.sv b/rtl/functional/wbm_grant_arb.sv
--- a/rtl/functional/wbm_grant_arb.sv
+++ b/rtl/functional/wbm_grant_arb.sv
@@ -1,4 +1,5 @@
-// Rotating grant, plain form: search from the pointer upwards and wrap
+// Rotating grant, plain form: search from the pointer upwards and wrap, over
+// the flush entries alone while flush priority holds
 module wbm_grant_arb #(
   parameter int N_ENTRIES = 192
 ) (
@@ -6,16 +7,20 @@
   input  logic                 rst_n,
   input  logic [N_ENTRIES-1:0] eligible,
   input  logic                 enable,
+  input  logic                 flush_priority,
   output logic [N_ENTRIES-1:0] grant,
   output logic                 grant_valid,
   output logic [7:0]           grant_index
 );
 
+  logic [N_ENTRIES-1:0] candidate;
   logic [7:0] pointer;
   logic [7:0] chosen;
   logic       found;
   int         index;
 
+  assign candidate = flush_priority ? {eligible[N_ENTRIES-1:N_ENTRIES-16], {(N_ENTRIES - 16){1'b0}}} : eligible;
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
+// the priority flop holds writes out of the grant until no flush is eligible.
 module wbm_gate #(
   parameter int N_ENTRIES = 192
 ) (
@@ -86,6 +87,11 @@
   logic [15:0]       flush_zero_next;
   logic [15:0]       flush_saturated;
 
+  // Flush priority
+  logic              flush_overdue;
+  logic              flush_waiting;
+  logic              flush_priority;
+
   // Arbiter
   wbm_grant_arb #(
     .N_ENTRIES (N_ENTRIES)
@@ -94,6 +100,7 @@
     .rst_n       (rst_n),
     .eligible    (eligible),
     .enable      (grant_enable),
+    .flush_priority (flush_priority),
     .grant       (grant),
     .grant_valid (grant_valid),
     .grant_index (grant_index)
@@ -193,6 +200,20 @@
     assign flush_saturated[f] = flush_wait[f][6];
   end
 
+  // The flop reads this cycle's eligible flops and not the grant, to keep the
+  // grant's fan-out off its input. It therefore stays set for one cycle after
+  // the last eligible flush is granted, and that cycle gives no grant.
+  assign flush_overdue = |(flush_saturated & eligible[N_ENTRIES-1:WRITES]);
+  assign flush_waiting = |eligible[N_ENTRIES-1:WRITES];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flush_priority <= 1'b0;
+    end else begin
+      flush_priority <= (flush_priority || flush_overdue) && flush_waiting;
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
+// While flush priority holds, the write groups drop out of the group choice.
 module wbm_grant_arb #(
   parameter int N_ENTRIES = 192
 ) (
@@ -10,12 +11,14 @@
   input  logic                 rst_n,
   input  logic [N_ENTRIES-1:0] eligible,
   input  logic                 enable,
+  input  logic                 flush_priority,
   output logic [N_ENTRIES-1:0] grant,
   output logic                 grant_valid,
   output logic [7:0]           grant_index
 );
 
   localparam int GROUPS = N_ENTRIES / 16;
+  localparam logic [GROUPS-1:0] WRITE_GROUPS = {1'b0, {(GROUPS - 1){1'b1}}};
 
   // Pointer state
   logic [GROUPS-1:0] group_at;
@@ -35,6 +38,7 @@
   (* keep *) logic [GROUPS-1:0] any_all;
   (* keep *) logic [GROUPS-1:0] any_masked;
   logic [GROUPS-1:0] use_masked;
+  logic [GROUPS-1:0] group_held;
 
   // Group choice
   logic              pointer_hit;
@@ -54,13 +58,16 @@
   logic [3:0]        group_number;
 
   // Group terms, in parallel. A group uses its masked terms only when it
-  // holds the pointer and has an eligible entry at or above it.
+  // holds the pointer and has an eligible entry at or above it. The priority
+  // flop gates only the any terms, so the mask adds one level to the loop.
+  assign group_held = WRITE_GROUPS & {GROUPS{flush_priority}};
+
   always_comb begin
     for (int g = 0; g < GROUPS; g++) begin
       group_eligible[g]  = eligible[16*g +: 16];
       masked_eligible[g] = group_eligible[g] & entry_mask;
-      any_all[g]         = |group_eligible[g];
-      any_masked[g]      = |masked_eligible[g];
+      any_all[g]         = |group_eligible[g] & !group_held[g];
+      any_masked[g]      = |masked_eligible[g] & !group_held[g];
       for (int k = 0; k < 16; k++) begin
         below_all[g][k]    = |(group_eligible[g] & ((16'd1 << k) - 16'd1));
         below_masked[g][k] = |(masked_eligible[g] & ((16'd1 << k) - 16'd1));
