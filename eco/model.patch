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
@@ -30,7 +30,7 @@
 REG_ERR_RESP = 0x08
 REG_FLUSH_WAIT = 0x09
 REG_CPL_COUNT = 0x0A
-ID_VALUE = 0x57424D01
+ID_VALUE = 0x57424D02
 REGISTER_NAMES = {
     REG_ID: "ID",
     REG_HOLDUP_LIMIT: "HOLDUP_LIMIT",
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
diff -ruN a/tests/cases/bad_burst_address.log b/tests/cases/bad_burst_address.log
--- a/tests/cases/bad_burst_address.log
+++ b/tests/cases/bad_burst_address.log
@@ -1,6 +1,6 @@
 # The burst to slot 2 carries address base 1 while DRAM_BASE is 0.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
diff -ruN a/tests/cases/bad_cpl_before_last_b.log b/tests/cases/bad_cpl_before_last_b.log
--- a/tests/cases/bad_cpl_before_last_b.log
+++ b/tests/cases/bad_cpl_before_last_b.log
@@ -1,6 +1,6 @@
 # The write of tag 5 is presented at cycle 310, but its chunk 1 (slot 0) lands only at cycle 320.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
diff -ruN a/tests/cases/bad_descriptor_crc.log b/tests/cases/bad_descriptor_crc.log
--- a/tests/cases/bad_descriptor_crc.log
+++ b/tests/cases/bad_descriptor_crc.log
@@ -1,6 +1,6 @@
 # The descriptor of slot 0 carries CRC 28d76295, but the chunk sent into slot 0 had CRC 28d76294.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
diff -ruN a/tests/cases/bad_drain_order.log b/tests/cases/bad_drain_order.log
--- a/tests/cases/bad_drain_order.log
+++ b/tests/cases/bad_drain_order.log
@@ -1,6 +1,6 @@
 # Slot 1 lands at cycle 280 and slot 0 at 300, but slot 0's descriptor is sent first.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
diff -ruN a/tests/cases/bad_dropped_completion.log b/tests/cases/bad_dropped_completion.log
--- a/tests/cases/bad_dropped_completion.log
+++ b/tests/cases/bad_dropped_completion.log
@@ -9,7 +9,7 @@
 LOG 60 CSRR 02 00000015
 LOG 70 CSRR 20 00000000
 LOG 80 CSRW 00 12345678
-LOG 90 CSRR 00 57424d01
+LOG 90 CSRR 00 57424d02
 LOG 300 CMD 00000000000000000001002f00000102
 LOG 301 CMD 00000000000000000001002e0000b000
 LOG 302 CMD 00000000000005000001003000000300
diff -ruN a/tests/cases/bad_error_status.log b/tests/cases/bad_error_status.log
--- a/tests/cases/bad_error_status.log
+++ b/tests/cases/bad_error_status.log
@@ -1,6 +1,6 @@
 # The only chunk of tag 6 gets SLVERR, but its completion reports success.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
diff -ruN a/tests/cases/bad_flush_before_landing.log b/tests/cases/bad_flush_before_landing.log
--- a/tests/cases/bad_flush_before_landing.log
+++ b/tests/cases/bad_flush_before_landing.log
@@ -1,7 +1,7 @@
 # The flush of namespace 1 is presented at cycle 290, before the write of tag 5, admitted ahead
 # of it in the same namespace, lands at cycle 300.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
diff -ruN a/tests/cases/bad_flush_priority.log b/tests/cases/bad_flush_priority.log
--- a/tests/cases/bad_flush_priority.log
+++ b/tests/cases/bad_flush_priority.log
@@ -0,0 +1,38 @@
+# The flush of namespace 3 is ready at its handshake, but write tag 5, ready at cycle 300, completes ahead of it.
+LOG 0 RESET
+LOG 5 CSRR 00 57424d02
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
diff -ruN a/tests/cases/bad_latency.log b/tests/cases/bad_latency.log
--- a/tests/cases/bad_latency.log
+++ b/tests/cases/bad_latency.log
@@ -1,6 +1,6 @@
 # The write of tag 6 lands at cycle 405, with nothing else pending, and is presented 13 cycles later.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
diff -ruN a/tests/cases/bad_missing_completion.log b/tests/cases/bad_missing_completion.log
--- a/tests/cases/bad_missing_completion.log
+++ b/tests/cases/bad_missing_completion.log
@@ -1,6 +1,6 @@
 # The write of tag 6 lands but is never presented.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
diff -ruN a/tests/cases/good_drops_registers.log b/tests/cases/good_drops_registers.log
--- a/tests/cases/good_drops_registers.log
+++ b/tests/cases/good_drops_registers.log
@@ -10,7 +10,7 @@
 LOG 60 CSRR 02 00000015
 LOG 70 CSRR 20 00000000
 LOG 80 CSRW 00 12345678
-LOG 90 CSRR 00 57424d01
+LOG 90 CSRR 00 57424d02
 LOG 300 CMD 00000000000000000001002f00000102
 LOG 301 CMD 00000000000000000001002e0000b000
 LOG 302 CMD 00000000000005000001003000000300
diff -ruN a/tests/cases/good_write_flush.log b/tests/cases/good_write_flush.log
--- a/tests/cases/good_write_flush.log
+++ b/tests/cases/good_write_flush.log
@@ -1,6 +1,6 @@
 # Two plain writes, a flush that waits for the write of its namespace and one that does not.
 LOG 0 RESET
-LOG 5 CSRR 00 57424d01
+LOG 5 CSRR 00 57424d02
 LOG 10 CMD 00000000000010000002123400110500
 LOG 11 CMD 00000000000020000002123500020600
 LOG 12 CMD 00000000000000000002123600010001
