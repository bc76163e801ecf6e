diff -ruN a/model/test_wbm_model.py b/model/test_wbm_model.py
--- a/model/test_wbm_model.py
+++ b/model/test_wbm_model.py
@@ -107,6 +107,7 @@
     "bad_missing_completion.log": ["write tag 6", "never completed"],
     "bad_burst_address.log": ["has base 0x1, expected 0x0"],
     "bad_registers.log": ["ID read 0x57424d00", "COMMITTED read 0x1, expected 0x0"],
+    "bad_flush_priority.log": ["completion of write tag 5", "holds writes back under flush priority"],
 }
 
 
diff -ruN a/model/wbm_model.py b/model/wbm_model.py
--- a/model/wbm_model.py
+++ b/model/wbm_model.py
@@ -55,6 +55,11 @@
 FILL_CYCLES = 300
 FLUSH_WAIT_CYCLES = 64
 
+# A flush is eligible inside the block at most LATENCY_BOUND cycles after its ready cycle, and the
+# priority flop is set one cycle after its wait count reaches FLUSH_WAIT_CYCLES. A write that becomes
+# ready later than this is never granted while that flush waits.
+PRIORITY_CYCLES = LATENCY_BOUND + FLUSH_WAIT_CYCLES + 1
+
 # Order of events that share a cycle. A command is checked against the state before the
 # responses of its own cycle, because cmd_ready is a flop and cannot see them.
 EVENT_ORDER = {
@@ -895,6 +900,16 @@
         if isinstance(owner, Flush) and event.cycle - ready > FLUSH_WAIT_CYCLES:
             self.tracks[REG_FLUSH_WAIT].add(ready + 1, event.cycle + COUNT_DELAY, 1, certain=False)
 
+        # Flush priority: completions leave in grant order, so a flush not yet presented was granted later
+        if isinstance(owner, Write):
+            for flush in self.open_flushes:
+                waiting = flush.ready_cycle()
+                if waiting is not None and ready > waiting + PRIORITY_CYCLES:
+                    self.report(
+                        f"completion of {owner.name()}, ready at cycle {ready}, ahead of {flush.name()}, "
+                        f"which was ready at cycle {waiting} and holds writes back under flush priority"
+                    )
+
         # No contention: every earlier completion had left by the time this one became eligible.
         if self.last_taken is None or self.last_taken <= ready:
             latency = event.cycle - ready
diff -ruN a/tests/cases/bad_flush_priority.log b/tests/cases/bad_flush_priority.log
--- a/tests/cases/bad_flush_priority.log
+++ b/tests/cases/bad_flush_priority.log
@@ -0,0 +1,38 @@
+# The flush of namespace 3 is ready at its handshake, but write tag 5, ready at cycle 300, completes ahead of it.
+LOG 0 RESET
+LOG 5 CSRR 00 57424d01
+LOG 10 CMD 00000000000010000002123400110500
+LOG 11 CMD 00000000000020000002123500020600
+LOG 12 CMD 00000000000000000002123600010001
+LOG 13 CMD 00000000000000000002123700030001
+LOG 16 AW 000 0000000000
+LOG 141 CHUNK 05 01 28d76294
+LOG 144 AW 001 0000001000
+LOG 145 WLAST 000
+LOG 269 CHUNK 05 00 42186b7f
+LOG 272 AW 002 0000002000
+LOG 273 WLAST 001
+LOG 280 B 001 0
+LOG 283 DRN 42186b7f0000000010000401
+LOG 300 B 000 0
+LOG 303 DRN 28d762940000000010010400
+LOG 310 CPLV 00001234000200000000000000000105
+LOG 310 CPL 00001234000200000000000000000105
+LOG 311 CPLV 000012370002000000000000000013b0
+LOG 311 CPL 000012370002000000000000000013b0
+LOG 312 CPLV 000012360002000000000000000011b1
+LOG 313 CPL 000012360002000000000000000011b1
+LOG 397 CHUNK 06 00 f2364862
+LOG 401 WLAST 002
+LOG 405 B 002 0
+LOG 408 DRN f23648620000000020000802
+LOG 415 CPLV 00001235000200000000000000000206
+LOG 416 CPL 00001235000200000000000000000206
+LOG 500 DONE 001
+LOG 510 DONE 000
+LOG 520 DONE 002
+LOG 700 CSRR 03 00000000
+LOG 710 CSRR 04 00000400
+LOG 720 CSRR 05 00000000
+LOG 730 CSRR 0a 00000004
+LOG 740 CSRR 06 00000000
