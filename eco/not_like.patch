--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -127,10 +127,12 @@
 tlast        out   last word of the chunk
 ===========  ====  ==========================================================
 
-A match bit is 1 when the row is valid and matches the pattern. Null rows,
-long rows and rows with a parity error give 0. A valid row checks the parity of
-segment 0 and of each later segment that the lane tests for it, and a row
-decided before the lane tests a bad segment keeps its bit. A chunk with no rows
+A match bit is 1 when the row is valid and matches the pattern. With NOT set
+in the pattern's first segment (NOT LIKE) the bit of a valid row is inverted,
+so it is 1 when the row does not match. Null rows, long rows and rows with a
+parity error stay 0. A valid row checks the parity of segment 0 and of each
+later segment that the lane tests for it, and a row decided before the lane
+tests a bad segment keeps its bit, with or without NOT. A chunk with no rows
 gives one word with ``tkeep`` zero and ``tlast`` set. A word leaves at most six
 ``clk`` cycles after the lane decision that completes it when ``m_res_tready``
 is high.
@@ -173,7 +175,7 @@
                               PAT_ADDR; reads 0
 0x040    CNT_ROWS     RO      every row of every chunk, null, long and
                               offset-error rows included
-0x048    CNT_MATCHES  RO      rows that matched
+0x048    CNT_MATCHES  RO      rows whose match bit is 1
 0x050    CNT_VALUES   RO      values beats accepted
 0x058    CNT_OFFSETS  RO      offsets beats accepted
 0x060    CNT_WORDS    RO      result words handed to the output stage, up to
@@ -236,7 +238,8 @@
 22       CHAIN      continues the previous segment's literal 8 bytes on
 23       FOLD       ASCII letters match either case
 24       LAST       final segment of the pattern
-25       NOT        reserved, must be 0
+25       NOT        in segment 0, inverts the match bit of a valid row
+                    (NOT LIKE); in later segments reserved, must be 0
 30:26    --         reserved, must be 0
 31       PARITY     even parity: the XOR of all 96 bits is 0
 =======  =========  ==========================================================
@@ -315,14 +318,14 @@
 res_last            the bit of the batch's last descriptor
 res_bank_free       one-cycle pulse, the lane has released a bank
 stat_row            one-cycle pulse for each decided row
-stat_match          one-cycle pulse for each row that matched
+stat_match          one-cycle pulse for each row whose match bit is 1
 stat_parity_error   one-cycle pulse for each row that saw a parity error
 ==================  ==========================================================
 
 A lane gives one bit for each descriptor, in descriptor order. A row for
-which any segment word in use fails its parity check gives 0. The manager
-holds two bank credits for each lane, spends one on each batch that it opens
-and regains one with each ``res_bank_free``.
+which any segment word in use fails its parity check gives 0, with or without
+NOT. The manager holds two bank credits for each lane, spends one on each
+batch that it opens and regains one with each ``res_bank_free``.
 
 Configuration and status (top and manager)
 
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -43,6 +43,11 @@
 of the floating pieces gives exactly SQL's result, because taking the earliest
 end for each piece leaves the most room for the rest. A null row gives 0.
 
+NOT LIKE is the same pattern with NOT set in segment 0. The lane decides the
+row by the rules above and inverts the bit as it leaves the sequencer. The
+result buffer then clears the bit of a null row and of a row with a parity
+error, as for LIKE, so neither can give 1.
+
 Example: ``'www.%.com'`` against ``www.com`` has ``P = 4``, ``Q = 4`` and
 ``n = 7``, so rule 2 fails and the row gives 0. ``'abcdefghij'`` against
 ``abcdefghxxij`` fails rule 1 because ``n`` is 12 and REMAIN is 10.
@@ -183,8 +188,8 @@
 The table shows the segments that software writes for a few patterns. The
 pattern field is the PAT_HI and PAT_LO pair with byte 0 in the low bits. Bytes
 past LEN are written as zero, and so is a byte under a WILD bit. In the flags
-column S stands for ANCHOR_S, E for ANCHOR_E, C for CHAIN, F for FOLD and L
-for LAST. Segments after the LAST one are not read.
+column S stands for ANCHOR_S, E for ANCHOR_E, C for CHAIN, F for FOLD, L for
+LAST and N for NOT. Segments after the LAST one are not read.
 
 ===========================  ===  =========  =====================  ====  ===  ======  =====  ======  ============
 Pattern                      Seg  Bytes      Pattern field          WILD  LEN  REMAIN  Flags  PARITY  Control word
@@ -201,6 +206,7 @@
 \                            1    Complain   0x6E69_616C_706D_6F43  0x00  8    10      none   0       0x0000_A800
 \                            2    ts         0x0000_0000_0000_7374  0x00  2    2       C L    1       0x8140_2200
 ``'A_c%'`` folded            0    a, any, c  0x0000_0000_0063_0061  0x02  3    3       S F L  1       0x8190_3302
+NOT LIKE ``'abc%'``          0    abc        0x0000_0000_0063_6261  0x00  3    3       S L N  1       0x8310_3300
 ===========================  ===  =========  =====================  ====  ===  ======  =====  ======  ============
 
 ``'%'`` is one floating segment of length 0. It hits at the position, so every
@@ -212,7 +218,8 @@
 ``'%Customer%Complaints%'`` the second piece is longer than 8 bytes and is
 split into ``Complain`` and a CHAIN segment ``ts``. The last row shows a
 case-insensitive ``'A_c%'``, whose letters are stored in lower case and whose
-``_`` becomes WILD bit 1 over a zero byte.
+``_`` becomes WILD bit 1 over a zero byte. NOT LIKE ``'abc%'`` differs from
+``'abc%'`` only in NOT and, with one more set bit, in PARITY.
 
 PARITY is chosen so that the 96 bits of the segment hold an even number of
 ones. For ``'abc%'`` the bytes hold 10 ones (0x61, 0x62 and 0x63 have 3, 3 and
@@ -1154,7 +1161,9 @@
   window width for every head, so the registered bound of the first stepping
   has no reader left.
 * NOT LIKE. NOT, bit 25 of segment 0's control word, inverts the match bit of
-  a valid row. Null rows, long rows and rows with a parity error stay 0.
+  a valid row. Null rows, long rows and rows with a parity error stay 0. The
+  sequencer puts one XOR on its decision bit, between the hit select and the
+  result buffer, whose null and parity gating then follows it.
 
 Changes this small are possible only if the base lane already holds, as
 working logic, each flop and net that they connect to, since synthesis removes
@@ -1263,6 +1272,13 @@
                    ``pclk`` edge, and no access may act after the release
 =================  ==============================================================
 
+The patterns run ends with segments whose parity fails. The first is ``'%'``
+with its parity bit dropped. Then ``'__'`` under NOT, first with good and then
+with bad parity, must give 0011 and 0000 on the rows ``abc``, the empty row, a
+null row and ``kl``, and the second must set STATUS.PARITY_ERR. The benches of
+the respin's lane and top add a run over ``tests/cases/respin/not_like``,
+which puts every kind of pattern under NOT.
+
 Where an outcome at the edges of a core reset is free (Resets), the
 testbench accepts either, but the registers must then agree with the outcome
 it saw.
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -124,7 +124,10 @@
                 tally.check(matched == first_matched == reference and steps <= first_steps,
                             "%s: lane steps at grid %d give %d in %d steps, first stepping %d in %d" % (
                                 label, grid, matched, steps, first_matched, first_steps))
-        negated = model.load_slot(model.slot_words(model.compile_like(text, escape, fold, negate=True)))
+        negated_words = model.slot_words(model.compile_like(text, escape, fold, negate=True))
+        problems = model.format_problems(negated_words)
+        tally.check(not problems, "%s: NOT LIKE format %s" % (label, problems))
+        negated = model.load_slot(negated_words)
         inverted = model.match_row(negated, bytes(row), valid, negate=True)
         tally.check(inverted.match == (valid and not reference), "%s: NOT LIKE" % label)
     return decision
@@ -360,9 +363,10 @@
 
 
 def slot_tokens(lines):
-    """LIKE tokens and fold flag read back from the segment words of one slot."""
+    """LIKE tokens, fold and NOT flags read back from the segment words of one slot."""
     pieces = []
     fold = False
+    negate = bool(lines[0] >> 89 & 1)
     for line in lines:
         control = line >> 64
         data = line & (1 << 64) - 1
@@ -380,7 +384,7 @@
 
     first, prefix, suffix = pieces[0]
     if prefix and suffix:
-        return first, fold
+        return first, fold, negate
     result = []
     for tokens, prefix, suffix in pieces:
         if not prefix:
@@ -388,7 +392,7 @@
         result.extend(tokens)
     if not pieces[-1][2]:
         result.append(model.ANY)
-    return result, fold
+    return result, fold, negate
 
 
 def case_files(tally, oracle, root):
@@ -413,7 +417,7 @@
             beats = chunk >> 16
             slot = chunk & 0xF
             tally.check(chunk & 0xFFF0 == 0, label + ": reserved chunk bits")
-            tokens, fold = slot_tokens(patterns[16 * slot:16 * slot + 16])
+            tokens, fold, negate = slot_tokens(patterns[16 * slot:16 * slot + 16])
 
             points = []
             valid = []
@@ -442,7 +446,7 @@
             bits = []
             for index in range(len(points) - 1):
                 row = bytes(data[points[index] - points[0]:points[index + 1] - points[0]])
-                bits.append(valid[index] and oracle.like(None, None, fold, row, tokens))
+                bits.append(valid[index] and oracle.like(None, None, fold, row, tokens) != negate)
             rows += len(bits)
             matches += sum(bits)
             expected += model.pack_results(bits)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -28,8 +28,8 @@
         self.chunks = []
         self.filler = None
 
-    def pattern(self, slot, text, escape=None, fold=False):
-        self.slots[slot] = (model.as_bytes(text), escape, fold)
+    def pattern(self, slot, text, escape=None, fold=False, negate=False):
+        self.slots[slot] = (model.as_bytes(text), escape, fold, negate)
 
     def chunk(self, slot, rows, base=0):
         if slot not in self.slots:
@@ -927,6 +927,94 @@
     return case
 
 
+def not_like():
+    """NOT LIKE with every kind of pattern, where null rows stay 0."""
+    case = Case("respin/not_like", 9)
+    rng = case.rng
+    case.pattern(0, "%ab%", negate=True)
+    case.pattern(1, "The%", negate=True)
+    case.pattern(2, "%.log", fold=True, negate=True)
+    case.pattern(3, "abc", negate=True)
+    case.pattern(4, "", negate=True)
+    case.pattern(5, "%", negate=True)
+    case.pattern(6, "%Customer%Complaints%", negate=True)
+    case.pattern(7, "www.%.com", negate=True)
+    case.pattern(8, "%ab%")
+
+    case.chunk(0, [
+        Row(b"ab", expect=False),
+        Row(b"", expect=True),
+        Row(b"a", expect=True),
+        Row(b"xxabxx", expect=False),
+        Row(b"zzabz", valid=False),
+        Row(b"", valid=False),
+        Row(case.text(200, b"xyz ba").replace(b"ab", b"a "), expect=True),
+        Row(place(case.text(1000, b"xyz b"), 997, b"ab"), expect=False),
+        Row(case.text(5000, b"xyz b"), expect=True),
+        Row(case.text(300, b"xyz b"), valid=False),
+    ])
+    case.chunk(1, [
+        Row(b"The cat", expect=False),
+        Row(b"the cat", expect=True),
+        Row(b"Th", expect=True),
+        Row(b"The", expect=False),
+        Row(b"The end", valid=False),
+        Row(b"Thf" + case.text(997), expect=True),
+        Row(b"", expect=True),
+    ], base=1000)
+    case.chunk(2, [
+        Row(b"app.log", expect=False),
+        Row(b"APP.LOG", expect=False),
+        Row(b"app.log.1", expect=True),
+        Row(b".lo", expect=True),
+        Row(case.text(996) + b".Log", expect=False),
+        Row(b"x.log", valid=False),
+        Row(b"", expect=True),
+    ], base=77)
+    case.chunk(3, [
+        Row(b"abc", expect=False),
+        Row(b"abcabc", expect=True),
+        Row(b"ab", expect=True),
+        Row(b"abd", expect=True),
+        Row(b"abc", valid=False),
+        Row(b"", expect=True),
+    ])
+    case.chunk(4, [
+        Row(b"", expect=False),
+        Row(b" ", expect=True),
+        Row(b"", valid=False),
+        Row(b"x", valid=False),
+        Row(case.text(100), expect=True),
+    ])
+    case.chunk(5, [
+        Row(b"", expect=False),
+        Row(b"anything", expect=False),
+        Row(b"", valid=False),
+        Row(b"abc", valid=False),
+    ])
+    case.chunk(6, [
+        Row(b"Customer Complained about Complaints", expect=False),
+        Row(b"Customer Complained about Complaint", expect=True),
+        Row(b"Complaints of a Customer", expect=True),
+        Row(b"Customer" + b" Complain" * 8 + b"ts", expect=False),
+        Row(b"Customer Complaints", valid=False),
+    ])
+    case.chunk(7, [
+        Row(b"www.com", expect=True),
+        Row(b"www..com", expect=False),
+        Row(b"www.example.com", expect=False),
+        Row(b"www.example.co", expect=True),
+        Row(b"www.a.com", valid=False),
+    ])
+
+    # The same rows against a slot with NOT and one without, in turn, so
+    # that each lane meets both
+    rows = [Row(bytes(case.text(rng.randint(0, 90), b"abxy ")), valid=rng.random() < 0.85) for _ in range(200)]
+    for index in range(8):
+        case.chunk(0 if index % 2 else 8, rows[25 * index:25 * index + 25])
+    return case
+
+
 def random_case():
     case = Case("random", 6)
     rng = case.rng
@@ -997,11 +1085,11 @@
 
 
 CASES = [basic, patterns, long_rows, sparse, workload, random_case, rate, depth, settle, nulls,
-         settle_chain, early_exit]
+         settle_chain, early_exit, not_like]
 
 # Folders of tests/cases that this generator owns
 CASE_NAMES = ("basic", "patterns", "long", "sparse", "workload", "random", "rate", "depth", "settle",
-              "nulls", "settle_chain", "respin/early_exit")
+              "nulls", "settle_chain", "respin/early_exit", "respin/not_like")
 
 
 # Writer
@@ -1020,8 +1108,8 @@
 
     words = [(0, 0)] * (model.SLOTS * model.SEGMENTS)
     decoded = {}
-    for slot, (text, escape, fold) in sorted(case.slots.items()):
-        compiled = model.slot_words(model.compile_like(text, escape, fold))
+    for slot, (text, escape, fold, negate) in sorted(case.slots.items()):
+        compiled = model.slot_words(model.compile_like(text, escape, fold, negate))
         problems = model.format_problems(compiled)
         if problems:
             raise ValueError("%s slot %d: %s" % (case.name, slot, problems))
--- a/model/pme_model.py
+++ b/model/pme_model.py
@@ -214,7 +214,7 @@
         label = "segment %d" % index
         if segment.parity_error:
             problems.append(label + " parity")
-        if segment.control & (RESERVED | NOT):
+        if segment.control & RESERVED or (index and segment.negate):
             problems.append(label + " reserved bits")
         if segment.length > SEGMENT_BYTES:
             problems.append(label + " LEN over 8")
@@ -319,12 +319,13 @@
         window += 1
 
 
-def match_row(segments, data, valid=True, offsets=COMPARE_OFFSETS, early_exit=True, negate=False):
+def match_row(segments, data, valid=True, offsets=COMPARE_OFFSETS, early_exit=True, negate=True):
     """Match bit and cycle count of one row against decoded segments.
 
     A floating search ends once the position passes n minus the head's
     REMAIN. With early_exit cleared it runs on as in the first stepping.
-    With negate set, NOT on segment 0 inverts the bit of a valid row.
+    NOT on segment 0 inverts the bit of a valid row, unless negate is
+    cleared as in the first stepping.
     """
     size = len(data)
     count = len(segments)
--- a/rtl/lane/pme_lane_sequencer.v
+++ b/rtl/lane/pme_lane_sequencer.v
@@ -812,9 +812,12 @@
         end
     end
 
-    // Decisions
+    // Decisions. NOT of segment 0 inverts the hit, and the result buffer
+    // still gives 0 for a null row or a parity error.
+    wire negate = first_segment[89];
+
     assign decide = finish || idle_immediate;
-    assign decide_hit = active ? flags[F_MATCH] : next_match;
+    assign decide_hit = (active ? flags[F_MATCH] : next_match) ^ negate;
     assign decide_null = !active && next_null;
     assign decide_parity = active ? parity_error : (!next_null && parity_error);
     assign decide_last = active ? row_last : next_last;
--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -1551,6 +1551,9 @@
     // '__' is two wildcard bytes with both anchors and LAST, parity 1
     localparam logic [31:0] SEGMENT_TWO_BYTES = 32'h8130_2203;
 
+    // The same with NOT, which makes the parity 0
+    localparam logic [31:0] SEGMENT_NOT_TWO_BYTES = 32'h0330_2203;
+
     // A slot that the lanes hold is rewritten between chunks, and each lane
     // must load it again before its next batch. The rows "abc", "", a null
     // row and "kl" give 1011 against '%' and 1000 against '__'. Each chunk
@@ -1580,6 +1583,17 @@
         check_status(32'h0000_0101, "STATUS after a segment with bad parity");
         apb_write(REG_STATUS, 32'h0000_0101);
         check_status(32'h0000_0001, "STATUS after PARITY_ERR is cleared");
+
+        // NOT '__' gives 0011 on "abc", "", a null row and "kl", and 0000
+        // once its parity bit is flipped
+        write_segment(4'd15, SEGMENT_NOT_TWO_BYTES, '0);
+        send_bench_chunk(5, {128'd12, 32'd10, 32'd3, 32'd3, 32'd0}, 8'b0000_1011, 12, 4'd15,
+                         64'b0011, 64'b1111);
+        write_segment(4'd15, SEGMENT_NOT_TWO_BYTES ^ 32'h8000_0000, '0);
+        send_bench_chunk(5, {128'd12, 32'd10, 32'd3, 32'd3, 32'd0}, 8'b0000_1011, 12, 4'd15,
+                         64'b0000, 64'b1111);
+        check_status(32'h0000_0101, "STATUS after a NOT segment with bad parity");
+        apb_write(REG_STATUS, 32'h0000_0101);
         write_segment(4'd15, SEGMENT_ANY, '0);
     endtask
 
