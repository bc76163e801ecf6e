diff -ruN a/tb/wbm_tb.sv b/tb/wbm_tb.sv
--- a/tb/wbm_tb.sv
+++ b/tb/wbm_tb.sv
@@ -21,6 +21,20 @@
   // more than 12 cycles after it.
   localparam int ELIG_SKEW = 12;
 
+  // Once a flush has waited this many eligible cycles, no write is granted until no flush is eligible
+  localparam int PRIORITY_WAIT = 64;
+
+  // With the completion FIFO empty, an entry granted in cycle g is shown from cycle g + 3. A cycle
+  // without cpl_valid after this many cycles of cpl_ready high therefore had no grant five cycles before.
+  localparam int GRANT_SEEN = 8;
+
+  // A burst of responses can hold the landing pipeline back by more than ELIG_SKEW, so a missing grant
+  // is only judged against entries that the bench has seen eligible for this long.
+  localparam int GRANT_MARGIN = 64;
+
+  // Writes that wait behind the stopped port in the backlog case of the flush run
+  localparam int BACKLOG_WRITES = 150;
+
   localparam logic [7:0] REG_ID           = 8'h00;
   localparam logic [7:0] REG_HOLDUP_LIMIT = 8'h01;
   localparam logic [7:0] REG_DRAM_BASE    = 8'h02;
@@ -352,6 +366,7 @@
   longint ctr_clear_req [4];
   longint ctr_clear_ack [4];
   longint ready_count = 0;
+  int     cpl_ready_run = 0;
   int     worst_passed = 0;
   int     worst_latency = 0;
   int     latency_samples = 0;
@@ -743,7 +758,16 @@
       foreach (live_q[i]) begin
         int e;
         e = live_q[i];
-        if (e != s && c_state[e] == ST_LIVE && c_eligible[e] && c_elig_cyc[s] > c_elig_cyc[e] + ELIG_SKEW) begin
+        // The block sees the flush eligible at most ELIG_SKEW cycles after the bench, so its count reads 64
+        // before a write that the bench sees eligible this much later can be granted.
+        if (e != s && c_state[e] == ST_LIVE && c_eligible[e] && c_op[e] == 2'd1 && c_op[s] == 2'd0
+            && c_elig_cyc[s] >= c_elig_cyc[e] + ELIG_SKEW + PRIORITY_WAIT)
+          fail($sformatf("%s, eligible since cycle %0d, was passed by %s, eligible since cycle %0d",
+                         cmd_name(e), c_elig_cyc[e], cmd_name(s), c_elig_cyc[s]));
+
+        // Flushes granted under priority may pass a write any number of times, so they are not counted against it
+        if (e != s && c_state[e] == ST_LIVE && c_eligible[e] && c_elig_cyc[s] > c_elig_cyc[e] + ELIG_SKEW
+            && !(c_op[e] == 2'd0 && c_op[s] == 2'd1)) begin
           c_passed[e]++;
           if (c_passed[e] > worst_passed) worst_passed = c_passed[e];
           if (c_passed[e] > N_ENTRIES - 1)
@@ -754,6 +778,11 @@
       if (ready_count - c_elig_mark[s] > LIVE_BOUND)
         fail($sformatf("%s became eligible at cycle %0d and waited %0d cycles of cpl_ready high for its completion",
                        cmd_name(s), c_elig_cyc[s], ready_count - c_elig_mark[s]));
+
+      // A flush that may have been granted under priority ends an episode, and the rotation then starts
+      // again from tag 0. The bound on a write's passes restarts with it.
+      if (c_op[s] == 2'd1 && cyc - c_elig_cyc[s] > PRIORITY_WAIT)
+        foreach (live_q[i]) if (c_op[live_q[i]] == 2'd0) c_passed[live_q[i]] = 0;
       if (c_measure[s]) begin
         latency_samples++;
         if (c_latency[s] > worst_latency) worst_latency = c_latency[s];
@@ -1147,6 +1176,14 @@
 
   function automatic void periodic_checks();
     committed_hist[cyc % 4096] = committed;
+    if (cpl_ready_run >= GRANT_SEEN && !cpl_valid)
+      foreach (live_q[i]) begin
+        int s;
+        s = live_q[i];
+        if (c_eligible[s] && c_state[s] == ST_LIVE && c_elig_cyc[s] + GRANT_MARGIN <= cyc)
+          fail($sformatf("no completion at cycle %0d after %0d cycles of cpl_ready high, while %s waits, eligible since cycle %0d",
+                         cyc, cpl_ready_run, cmd_name(s), c_elig_cyc[s]));
+      end
     if (!cmd_ready_seen) begin
       if (cmd_ready) cmd_ready_seen = 1'b1;
       else if (cyc > 301) fail("cmd_ready did not rise within 300 cycles of the core reset release");
@@ -1214,6 +1251,7 @@
       if (!in_reset) reset_scoreboard();
       in_reset = 1'b1;
       core_up = 1'b0;
+      cpl_ready_run = 0;
       quiet_drivers();
     end else begin
       if (in_reset) begin
@@ -1231,6 +1269,7 @@
       if (since_release < 3) since_release++;
       else core_up = 1'b1;
       if (cpl_ready) ready_count++;
+      cpl_ready_run = cpl_ready ? cpl_ready_run + 1 : 0;
 
       check_stability();
       take_completion();
@@ -2029,6 +2068,7 @@
     end
     l3_case();
     check_idle_registers();
+    priority_cases();
   endtask
 
   // A flush F of nsid 6 is eligible but held from its grant while 16 more flushes of nsid 6 are admitted,
@@ -2905,6 +2945,386 @@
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
+  // The completion FIFO fills with flushes behind a stopped port, each granted at once, until one is left waiting
+  task automatic fill_port_with_flushes(output int f);
+    logic [31:0] active;
+    int s;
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
+  endtask
+
+  // A backlog of writes at tags 0 up waits behind the stopped port with the flush that the fill left waiting.
+  // Once the port opens that flush goes first and the rotation starts again at tag 0. Two more flushes then
+  // become eligible 66 cycles apart, each with more than 64 writes ahead of it in the rotation, so each
+  // must be granted in the cycle in which its count reads 64, and the writes go on in the next cycle.
+  task automatic flushes_in_backlog();
+    int first, f, n, granted, writes;
+    int flushes [$];
+    int between [$];
+    int phase [$];
+    csr_wr(REG_FLUSH_WAIT, 0);
+    first = cmd_count;
+    fill_port_with_flushes(f);
+    flushes.push_back(f);
+    for (int i = 0; i < BACKLOG_WRITES; i++) queue_cmd(make_write(1, 1'b0, i % 4, i));
+    n = cmd_count;
+    for (int k = 0; !all_eligible(n - BACKLOG_WRITES, BACKLOG_WRITES); k++) begin
+      tick(1);
+      if (k > 40000) fail("bench: the backlog of writes did not land");
+    end
+    granted_behind_port(first, granted);
+
+    // flushes of namespaces without writes, eligible from their admission
+    cpl_hold = 1'b0;
+    tick(8);
+    for (int k = 0; k < 2; k++) begin
+      f = make_flush(13 + k);
+      queue_cmd(f);
+      wait_admitted(f, 2000);
+      flushes.push_back(f);
+      while (cyc < c_elig_cyc[f] + 66) tick(1);
+    end
+    foreach (flushes[i]) wait_done(flushes[i], 4000);
+    wait_idle(20000);
+
+    foreach (cpl_order[i]) if (cpl_order[i] >= first) phase.push_back(cpl_order[i]);
+    if (phase.size() <= granted || phase[granted] != flushes[0])
+      fail($sformatf("backlog: %s was not the first grant after the port opened", cmd_name(flushes[0])));
+    writes = 0;
+    for (int i = granted + 1; i < phase.size(); i++) begin
+      if (c_op[phase[i]] == 2'd1) begin
+        between.push_back(writes);
+        writes = 0;
+      end else begin
+        writes++;
+      end
+    end
+    if (between.size() != 2 || writes == 0)
+      fail($sformatf("backlog: %0d flushes were granted after the first, and %0d writes after the last", between.size(), writes));
+    note($sformatf("backlog: %0d completions waited behind the port, then the waiting flush, %0d writes, a flush, %0d writes, a flush and %0d writes",
+                   granted, between[0], between[1], writes));
+    csr_expect(REG_FLUSH_WAIT, 3);
+  endtask
+
+  // Tag 150 lands behind the stopped port with the pointer above it, and tags 0 to 149 land after it, so the
+  // rotation grants them first. The port stops again just short of tag 150 and a flush saturates. Granted under
+  // priority, the flush moves the pointer into the pool and the rotation starts again at tag 0, so the tags freed
+  // meanwhile go ahead of tag 150 once more. Tag 150 thus waits for more than N_ENTRIES - 1 grants outside
+  // priority, which is legal because the bound restarts with each episode.
+  task automatic rotation_restart();
+    logic [31:0] active;
+    int s, w, f, waiting, budget, sent, resumed, place, passing, before_flush;
+    int early [$], below [$], late [$], held [$], phase [$];
+    csr_wr(REG_FLUSH_WAIT, 0);
+
+    // Flushes take the first 48 places, fewer than the completion FIFO holds, and tags 151 to 175 land one by
+    // one for the rest, so the grant stops inside those tags.
+    cpl_hold = 1'b1;
+    for (int i = 0; i < 48; i++) queue_cmd(make_flush(8 + i % 8));
+    wait_admitted(cmd_count - 1, 4000);
+    for (int t = 151; t < WRITE_TAGS; t++) begin
+      s = make_write(1, 1'b0, t % 4, t);
+      queue_cmd(s);
+      for (int n = 0; !c_eligible[s]; n++) begin
+        tick(1);
+        if (n > 3000) fail("bench: a write of tags 151 to 175 did not land");
+      end
+    end
+    tick(50);
+    csr_rd(REG_ACTIVE, active);
+    waiting = int'(active);
+    if (waiting < 1 || waiting > 24)
+      fail($sformatf("bench: %0d of tags 151 to 175 wait behind the stopped port, so the grant did not stop inside them", waiting));
+
+    // tag 150, then tags 0 to 149 after it
+    w = make_write(1, 1'b0, 0, 150);
+    queue_cmd(w);
+    for (int n = 0; !c_eligible[w]; n++) begin
+      tick(1);
+      if (n > 3000) fail("bench: tag 150 did not land");
+    end
+    tick(ELIG_SKEW + 8);
+    csr_expect(REG_ACTIVE, 32'(waiting + 1));
+    for (int t = 0; t < 150; t++) begin
+      early.push_back(make_write(1, 1'b0, t % 4, t));
+      queue_cmd(early[t]);
+    end
+    for (int n = 0; !all_eligible(early[0], early.size()); n++) begin
+      tick(1);
+      if (n > 40000) fail("bench: tags 0 to 149 did not land");
+    end
+    tick(50);
+    csr_expect(REG_ACTIVE, 32'(waiting + 151));
+
+    // The port takes two completions fewer than the entries ahead of tag 150, because the grant can run one
+    // entry past the completions taken. cpl_ready for the next edge is already set, so a handshake due at
+    // that edge is counted before the stop.
+    budget = waiting + 148;
+    sent = cpl_order.size();
+    cpl_hold = 1'b0;
+    for (int n = 0; cpl_order.size() - sent + int'(cpl_valid && cpl_ready) < budget; n++) begin
+      tick(1);
+      if (n > 5000) fail("bench: the completions ahead of tag 150 did not leave");
+    end
+    cpl_hold = 1'b1;
+    tick(50);
+
+    // the last one or two of tags 0 to 149 wait with tag 150
+    csr_rd(REG_ACTIVE, active);
+    if (active < 2 || active > 3)
+      fail($sformatf("bench: ACTIVE reads %0d once the port stopped again, so tag 150 was granted or the stop came early", active));
+    foreach (early[i]) begin
+      if (i > early.size() - int'(active)) below.push_back(early[i]);
+      else if (c_state[early[i]] != ST_DONE) held.push_back(early[i]);
+    end
+
+    // the flush saturates behind the stopped port, and the free tags below 150 land again
+    f = make_flush(12);
+    queue_cmd(f);
+    wait_admitted(f, 2000);
+    for (int t = 0; t < 150; t++)
+      if (tag_owner[t] == NOBODY) begin
+        late.push_back(make_write(1, 1'b0, t % 4, t));
+        queue_cmd(late[late.size() - 1]);
+      end
+    for (int n = 0; !all_eligible(late[0], late.size()); n++) begin
+      tick(1);
+      if (n > 40000) fail("bench: the free tags below 150 did not land again");
+    end
+    tick(50);
+    if (cyc < c_elig_cyc[f] + PRIORITY_WAIT + ELIG_SKEW) fail("bench: the flush had not waited 64 eligible cycles");
+    csr_expect(REG_ACTIVE, 32'(late.size() + below.size() + 2));
+
+    // grants resume
+    resumed = cpl_order.size();
+    cpl_hold = 1'b0;
+    wait_done(w, 4000);
+    wait_idle(20000);
+
+    for (int i = resumed; i < cpl_order.size(); i++) phase.push_back(cpl_order[i]);
+    place = -1;
+    foreach (phase[i]) if (phase[i] == f) place = i;
+    if (place != held.size())
+      fail($sformatf("restart: the flush left at place %0d after the port opened, behind %0d completions granted before the stop, so tag 150, next in the rotation, was not held out under priority",
+                     place, held.size()));
+    if (phase.size() != held.size() + late.size() + below.size() + 2)
+      fail($sformatf("restart: %0d completions after the port opened, expected %0d", phase.size(), held.size() + late.size() + below.size() + 2));
+    foreach (late[i])
+      if (phase[place + 1 + i] != late[i])
+        fail($sformatf("restart: grant %0d after the flush went to %s, but the rotation restarts at tag 0 and must give %s",
+                       i, cmd_name(phase[place + 1 + i]), cmd_name(late[i])));
+    foreach (below[i])
+      if (phase[place + 1 + late.size() + i] != below[i])
+        fail($sformatf("restart: %s left out of rotation order after the flush", cmd_name(below[i])));
+    if (phase[phase.size() - 1] != w || c_state[w] != ST_DONE)
+      fail($sformatf("restart: tag 150 was not granted right after the %0d writes below it", late.size() + below.size()));
+
+    // writes granted outside priority while tag 150 waited
+    passing = 0;
+    before_flush = 0;
+    for (int i = 0; i < cpl_order.size(); i++) begin
+      s = cpl_order[i];
+      if (s > w && c_op[s] == 2'd0 && c_elig_cyc[s] > c_elig_cyc[w] + ELIG_SKEW && c_cpl_cyc[s] < c_cpl_cyc[w]) begin
+        passing++;
+        if (c_cpl_cyc[s] < c_cpl_cyc[f]) before_flush++;
+      end
+    end
+    if (passing <= N_ENTRIES - 1)
+      fail($sformatf("bench: tag 150 was passed by only %0d writes outside priority, within the bound of one rotation", passing));
+    note($sformatf("restart: tag 150 eligible at cycle %0d, passed by %0d writes before the flush and %0d after it, shown at cycle %0d with a pass count of %0d",
+                   c_elig_cyc[w], before_flush, passing - before_flush, c_cplv_cyc[w], c_passed[w]));
+    csr_expect(REG_FLUSH_WAIT, 1);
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
+    fill_port_with_flushes(f);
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
+    flushes_in_backlog();
+    rotation_restart();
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
 
