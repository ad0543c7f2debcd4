--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -472,6 +472,16 @@
     return case
 
 
+# Every lane above 11, and every word above 12 of a valid lane, in either half
+REFUSED_READS = [(12, 0, 0), (13, 12, 1), (14, 5, 1), (15, 15, 0), (2, 13, 0), (6, 14, 1), (9, 15, 0), (4, 13, 1)]
+REFUSED_WRITES = [(12, 3, 0), (15, 9, 1), (5, 13, 0), (11, 14, 1)]
+
+
+def refused_alias(lane, word):
+    """The valid word that a refused address reaches with the top bit of its lane or word index dropped."""
+    return (lane - 8, word) if lane >= LANES else (lane, word - 8)
+
+
 def case_axi():
     case = Case("axi", 5)
 
@@ -579,6 +589,48 @@
     case.gap(case.restore_end - case.cursor)
     case.read(PARITY_ERRORS)
     case.check()
+
+    # Refused reads, each after a read of a non-zero word of a valid lane, idle and then around updates.
+    # Release 1.0 answered a word above 12 with the word that its lane had read last, so the read before
+    # it comes from the same lane where it can.
+    case.write(CONTROL, 0x063)
+    case.write(LOOP_DELAY, 8)
+    for lane, word, half in REFUSED_READS:
+        case.weight_read(lane % (LANES - 1), min(word, WORDS - 1), half)
+        case.weight_read(lane, word, half)
+
+    # Alternate between a read that spans the update's observation and one inside its pass
+    for index, (lane, word, half) in enumerate(REFUSED_READS):
+        count = len(case.updates)
+        while len(case.updates) == count:
+            case.frames(1, observe=observe)
+        update = case.updates[-1]
+        case.weight_read(lane % (LANES - 1), min(word, WORDS - 1), half, blocking=False, slot=update - 24)
+        case.weight_read(lane, word, half, blocking=False, slot=update + (1 if index % 2 else -4))
+    case.frames(8, observe=lambda t, g: False)
+    case.drain()
+    case.read(STATUS)
+
+    # Refused writes, each followed by a read-back of its alias, idle and then around updates
+    for lane, word, half in REFUSED_WRITES:
+        case.weight_write(lane, word, half, 0x2A5A1234 if half == 0 else 0x4321)
+        case.weight_read(*refused_alias(lane, word), half)
+    for index, (lane, word, half) in enumerate(REFUSED_WRITES):
+        count = len(case.updates)
+        while len(case.updates) == count:
+            case.frames(1, observe=observe)
+        write = case.weight_write(lane, word, half, 0x15A5EDCB if half == 0 else 0x3CBA, blocking=False,
+                                  slot=case.updates[-1] + (1 if index % 2 else -4))
+        case.weight_read(*refused_alias(lane, word), half, blocking=False, slot=write.slot + AXI_MARGIN)
+    case.frames(8, observe=lambda t, g: False)
+    case.drain()
+
+    # A refused write must leave PARITY_INJECT set
+    case.write(TEST, 1)
+    case.weight_write(15, 2, 0, 0x2A5A1234)
+    case.read(TEST)
+    case.write(TEST, 0)
+    case.read(STATUS)
     return case
 
 
--- a/tb/imc_tb.sv
+++ b/tb/imc_tb.sv
@@ -120,6 +120,8 @@
   int quiet_cycles = 0;
   bit first_sample_seen = 1'b0;
   int transfers = 0;
+  int refused_reads = 0;
+  int refused_writes = 0;
 
   task automatic fail(input string reason);
     failures++;
@@ -198,6 +200,10 @@
     return 12'h800 + 12'(128 * lane + 8 * word + 4 * half);
   endfunction
 
+  function automatic bit weight_refused(input logic [11:0] addr);
+    return addr[11] && (int'(addr[10:7]) >= LANES || int'(addr[6:3]) >= WORDS);
+  endfunction
+
   // Phase of clk_s, as the strobe rule gives it
   int cur_phase = -1;
   int prev_phase = -1;
@@ -767,18 +773,25 @@
           window_answered = write_answered;
         end
         if (cut && !op_flag(index, FLAG_CUTTABLE)) fail({what, ": write cut off"});
+        else if (!cut && weight_refused(addr) && resp !== SLVERR)
+          fail($sformatf("%s: refused write to %h, response %0d, expected SLVERR", what, addr, resp));
         else if (!cut && !op_flag(index, FLAG_ANY_RESP) && resp !== expect_resp)
           fail($sformatf("%s: write to %h, response %0d, expected %0d", what, addr, resp, expect_resp));
+        if (!cut && weight_refused(addr)) refused_writes++;
       end
       OP_READ, OP_FIGURE: begin
         axi_read(kind == OP_FIGURE ? STATUS : addr, data, resp, cut);
         if (cut && !op_flag(index, FLAG_CUTTABLE)) fail({what, ": read cut off"});
+        else if (!cut && kind == OP_READ && weight_refused(addr) && (data !== 32'd0 || resp !== SLVERR))
+          fail($sformatf("%s: refused read of %h gave %h with response %0d, expected 0 with SLVERR", what, addr, data,
+                         resp));
         else if (!cut && resp !== expect_resp && !op_flag(index, FLAG_ANY_RESP))
           fail($sformatf("%s: read of %h, response %0d, expected %0d", what, addr, resp, expect_resp));
         else if (!cut && (data & mask) !== (expect_data & mask)
                  && !(op_flag(index, FLAG_ALT) && (data & mask) === (alt & mask)))
           fail($sformatf("%s: read of %h gave %h, expected %h%s", what, addr, data, expect_data,
                          op_flag(index, FLAG_ALT) ? $sformatf(" or %h", alt) : ""));
+        if (!cut && kind == OP_READ && weight_refused(addr)) refused_reads++;
         if (!cut && op_flag(index, FLAG_WINDOW))
           window_result((data & mask) === (expect_data & mask), (data & mask) === (alt & mask),
                         $sformatf("the read of %h", addr));
@@ -1012,6 +1025,8 @@
       else $display("bench: LOOP_DELAY window hit %0d time(s), the fetch %s", window_hits,
                     window_text(window_way == 1));
     end
+    if (refused_reads + refused_writes > 0)
+      $display("bench: %0d refused weight reads and %0d refused weight writes checked", refused_reads, refused_writes);
     $display("bench: first write took %0d aclk cycles, first read %0d", latency_write, latency_read);
     if (failures == 0) $display("BENCH PASS");
     else $error("%0d failures", failures);
@@ -1031,6 +1046,10 @@
         aresetn = 1'b1;
       end
     join_none
+
+    // Enable the design's assertions once rst_core has been high
+    wait (pll_edge >= reset_rise - 1);
+    $asserton(0, dut);
     wait (pll_edge >= reset_rise + 80);
     sync_cycle();
     $display("bench: %s, rst_n low for %0d clk_pll cycles, aresetn for %0d aclk cycles, clk_pll %0.6f ns",
@@ -1303,6 +1322,9 @@
 
   // Runs
   initial begin
+    // Hold off the design's assertions, since rst_core is random until the reset synchronizer has filled
+    $assertoff(0, dut);
+
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("max_failures=%d", max_failures));
