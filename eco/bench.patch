diff -ruN a/tb/wbm_tb.sv b/tb/wbm_tb.sv
--- a/tb/wbm_tb.sv
+++ b/tb/wbm_tb.sv
@@ -21,6 +21,9 @@
   // more than 12 cycles after it.
   localparam int ELIG_SKEW = 12;
 
+  // Once a flush has waited this many eligible cycles, no write is granted until no flush is eligible
+  localparam int PRIORITY_WAIT = 64;
+
   localparam logic [7:0] REG_ID           = 8'h00;
   localparam logic [7:0] REG_HOLDUP_LIMIT = 8'h01;
   localparam logic [7:0] REG_DRAM_BASE    = 8'h02;
@@ -743,7 +746,16 @@
       foreach (live_q[i]) begin
         int e;
         e = live_q[i];
-        if (e != s && c_state[e] == ST_LIVE && c_eligible[e] && c_elig_cyc[s] > c_elig_cyc[e] + ELIG_SKEW) begin
+        // The block's priority flop is set at the latest 1 + PRIORITY_WAIT + ELIG_SKEW cycles after the bench saw
+        // the flush eligible, and a write that the bench sees eligible later is never granted while the flush waits.
+        if (e != s && c_state[e] == ST_LIVE && c_eligible[e] && c_op[e] == 2'd1 && c_op[s] == 2'd0
+            && c_elig_cyc[s] > c_elig_cyc[e] + ELIG_SKEW + PRIORITY_WAIT + 1)
+          fail($sformatf("%s, eligible since cycle %0d, was passed by %s, eligible since cycle %0d",
+                         cmd_name(e), c_elig_cyc[e], cmd_name(s), c_elig_cyc[s]));
+
+        // Flushes granted under priority may pass a write any number of times, so they are not counted against it
+        if (e != s && c_state[e] == ST_LIVE && c_eligible[e] && c_elig_cyc[s] > c_elig_cyc[e] + ELIG_SKEW
+            && !(c_op[e] == 2'd0 && c_op[s] == 2'd1)) begin
           c_passed[e]++;
           if (c_passed[e] > worst_passed) worst_passed = c_passed[e];
           if (c_passed[e] > N_ENTRIES - 1)
@@ -1942,6 +1954,7 @@
     end
     l3_case();
     check_idle_registers();
+    priority_cases();
   endtask
 
   // A flush F of nsid 6 is eligible but held from its grant while 16 more flushes of nsid 6 are admitted,
@@ -2818,6 +2831,193 @@
     check_idle_registers();
   endtask
 
+  // Commands since first that were granted behind the stopped completion port: those admitted less
+  // those that ACTIVE still counts
+  task automatic granted_behind_port(input int first, output int granted);
+    logic [31:0] active;
+    csr_rd(REG_ACTIVE, active);
+    granted = 0;
+    for (int s = first; s < cmd_count; s++) granted += (c_state[s] == ST_LIVE || c_state[s] == ST_OFFERED || c_state[s] == ST_DONE);
+    granted -= int'(active);
+    if (granted < 60) fail($sformatf("bench: only %0d completions wait behind the stopped port", granted));
+  endtask
+
+  // Flush priority: the grants after the completion port opens again. The completions granted before
+  // it opened leave first. The flushes in set must then take the next grants, and the writes come after them.
+  task automatic release_under_priority(input int first, input int granted_before, input int set [$], input string label);
+    int writes_after;
+    int phase [$];
+    foreach (set[i]) if (!c_eligible[set[i]]) fail($sformatf("bench: %s: %s is not eligible", label, cmd_name(set[i])));
+
+    // a write stream while the flushes take the grants
+    gen_flush_pm = 0;
+    gen_min_chunks = 1;
+    gen_max_chunks = 2;
+    start_traffic(24);
+    cpl_hold = 1'b0;
+    foreach (set[i]) wait_done(set[i], 4000);
+    while (gen_made < 24) tick(1);
+    gen_run = 1'b0;
+    wait_idle(20000);
+
+    foreach (cpl_order[i]) if (cpl_order[i] >= first) phase.push_back(cpl_order[i]);
+    writes_after = 0;
+    foreach (phase[i]) begin
+      bit in_set;
+      in_set = 1'b0;
+      foreach (set[k]) if (set[k] == phase[i]) in_set = 1'b1;
+      if (i < granted_before && in_set)
+        fail($sformatf("%s: %s was granted before the completion port opened", label, cmd_name(phase[i])));
+      if (i >= granted_before && i < granted_before + set.size() && !in_set)
+        fail($sformatf("%s: %s took grant %0d after the port opened, while %0d flushes waited under priority",
+                       label, cmd_name(phase[i]), i - granted_before, set.size()));
+      if (i >= granted_before + set.size() && c_op[phase[i]] == 2'd0) writes_after++;
+    end
+    if (writes_after < 24)
+      fail($sformatf("%s: only %0d writes completed after the flushes", label, writes_after));
+    note($sformatf("%s: %0d completions waited behind the port, then %0d flushes, then %0d writes",
+                   label, granted_before, set.size(), writes_after));
+  endtask
+
+  // Writes fill the completion FIFO behind a stopped port and one more flush waits past 64 eligible cycles.
+  // The writes take tags 5 to 84 one after another, so the grant stops in the middle of a group with the
+  // pointer just below the writes still eligible there. Only the mask keeps those writes from the grant.
+  task automatic flush_behind_writes(input int nsid, output int f);
+    int s;
+    cpl_hold = 1'b1;
+    for (int i = 0; i < 80; i++) begin
+      s = make_write(1, 1'b0, i % 4, 5 + i);
+      queue_cmd(s);
+      for (int n = 0; !c_eligible[s]; n++) begin
+        tick(1);
+        if (n > 3000) fail("bench: a write that fills the completion FIFO did not land");
+      end
+    end
+    f = make_flush(nsid);
+    queue_cmd(f);
+    wait_admitted(f, 2000);
+    tick(100);
+  endtask
+
+  // Flush priority, at the end of the flush run
+  task automatic priority_cases();
+    logic [31:0] active, v;
+    bit finished;
+    int first, f, n, x, s, granted;
+    int set [$], held [$];
+    set_readies(1000, 1000, 1000, 1000);
+    b_delay_min = 0;
+    b_delay_max = 8;
+    done_delay_min = 5;
+    done_delay_max = 40;
+
+    // Entry 176 below the pointer. The completion FIFO fills with flushes that each take entry 176
+    // and are granted at once, so the grant pointer stands just above 176 when the FIFO is full.
+    // The flush that then stays in entry 176 can only be reached by wrapping round the pool.
+    csr_wr(REG_FLUSH_WAIT, 0);
+    first = cmd_count;
+    cpl_hold = 1'b1;
+    for (int i = 0; i < 56; i++) queue_cmd(make_flush(8 + i % 8));
+    wait_admitted(cmd_count - 1, 4000);
+    tick(40);
+    f = NOBODY;
+    for (int i = 0; i < 20 && f == NOBODY; i++) begin
+      s = make_flush(8 + i % 8);
+      queue_cmd(s);
+      wait_admitted(s, 2000);
+      tick(20);
+      csr_rd(REG_ACTIVE, active);
+      if (active != 0) f = s;
+    end
+    if (f == NOBODY) fail("bench: the completion FIFO did not fill with flushes");
+    for (int i = 0; i < 40; i++) queue_cmd(make_write(urange(1, 2), 1'b0, i % 4));
+    n = cmd_count;
+    while (cyc < c_elig_cyc[f] + 100 || !all_eligible(n - 40, 40)) tick(1);
+    granted_behind_port(first, granted);
+
+    // a flush admitted while priority holds takes entry 177 and is granted long before its own count saturates
+    x = make_flush(9);
+    queue_cmd(x);
+    wait_admitted(x, 2000);
+    tick(4);
+    set = '{f, x};
+    release_under_priority(first, granted, set, "flush in entry 176");
+    csr_expect(REG_FLUSH_WAIT, 1);
+
+    // Entry 185 above the pointer. Nine flushes of nsid 7 hold entries 176 to 184 behind a write
+    // whose data is held, the FIFO fills with writes, and the flush in entry 185 waits. The nine
+    // become eligible while priority holds.
+    csr_wr(REG_FLUSH_WAIT, 0);
+    first = cmd_count;
+    x = make_write(1, 1'b0, 7, WRITE_TAGS - 1, 1'b1);
+    queue_cmd(x);
+    wait_admitted(x, 2000);
+    held.delete();
+    for (int i = 0; i < 9; i++) begin
+      held.push_back(make_flush(7));
+      queue_cmd(held[i]);
+    end
+    wait_admitted(held[8], 2000);
+    flush_behind_writes(10, f);
+    granted_behind_port(first, granted);
+    release_data(x);
+    for (int n = 0; !all_eligible(held[0], 9); n++) begin
+      tick(1);
+      if (n > 3000) fail("bench: the write behind the nine flushes did not land");
+    end
+    tick(2);
+    set = held;
+    set.push_back(f);
+    release_under_priority(first, granted, set, "flush in entry 185");
+    csr_expect(REG_FLUSH_WAIT, 1);
+
+    // reg_rst_n while priority holds, with a read cut short, then an access in the first reg_clk
+    // cycle after release. Priority and FLUSH_WAIT live in core_clk and go on.
+    csr_wr(REG_FLUSH_WAIT, 0);
+    first = cmd_count;
+    flush_behind_writes(11, f);
+    fork
+      csr_access(1'b0, REG_FLUSH_WAIT, '0, 10, 0, v, finished);
+    join_none
+    @(posedge csr_req);
+    #(real'(urange(100, 9000)) / 1000.0);
+    reg_rst_n = 1'b0;
+    #(10.0 * real'(urange(1, 4)) + real'(urange(100, 9900)) / 1000.0);
+    reg_rst_n = 1'b1;
+    wait_register_master();
+    csr_access(1'b0, REG_ID, '0, 20, 0, v, finished);
+    if (!finished || v != ID_VALUE) fail($sformatf("the first access after the reg_rst_n release read ID %h", v));
+    granted_behind_port(first, granted);
+    set = '{f};
+    release_under_priority(first, granted, set, "reg_rst_n under priority");
+    csr_expect(REG_FLUSH_WAIT, 1);
+
+    // core_rst_n while priority holds ends it. A write shown in the first cycle after release and a
+    // flush behind it complete at once, and the counters start from 0.
+    flush_behind_writes(12, f);
+    @(posedge core_clk);
+    #(period_ns * real'(urange(1, 999)) / 1000.0);
+    core_reset_pulse(3, 30);
+    cpl_hold = 1'b0;
+    x = make_write(1, 1'b0, 12);
+    queue_cmd(x);
+    f = make_flush(12);
+    queue_cmd(f);
+    while (c_state[x] == ST_QUEUED) tick(1);
+    if (c_shown_cyc[x] != 0) fail("bench: the first command after the core reset was not shown in the first cycle");
+    c_measure[f] = 1'b1;
+    wait_done(x, 3000);
+    wait_done(f, 3000);
+    if (c_cpl_cyc[f] - c_elig_cyc[f] > 12) fail($sformatf("the flush after the core reset completed %0d cycles after its write landed", c_cpl_cyc[f] - c_elig_cyc[f]));
+    csr_expect(REG_FLUSH_WAIT, 0);
+    gen_flush_pm = 200;
+    gen_max_chunks = 4;
+    run_traffic(60, 40000);
+    wait_idle(20000);
+    csr_expect(REG_FLUSH_WAIT, 0);
+    check_idle_registers();
+  endtask
+
   // ------------------------------------------------------------------
   // Clocks
 
