--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -62,6 +62,11 @@
   hit and updates the position and segment pointer. With no hit the window
   moves 32 bytes on. The next compare starts where this one's hit ends, so the
   step is one cycle.
+* Early exit. A row ends without a match once the next window would start past
+  ``n`` minus the REMAIN of the head under search, because from there on the
+  rest of the pattern no longer fits. The first stepping went on until the
+  window passed ``n`` minus the head's LEN, which cost up to four empty windows
+  and changed no result.
 * Prefix and suffix checks test their piece at one offset, one segment a
   cycle.
 * A floating piece with CHAIN segments tests each CHAIN segment, one a cycle,
@@ -1144,7 +1149,10 @@
 
 * Early exit. The sequencer gives up on a row once the position passes ``n``
   minus REMAIN of the current segment, in place of ``n`` minus its LEN. Only
-  the done term of the segment step changes.
+  the done term of the segment step changes. It now compares the limit
+  register, which holds ``n`` minus the window base minus REMAIN, with the
+  window width for every head, so the registered bound of the first stepping
+  has no reader left.
 * NOT LIKE. NOT, bit 25 of segment 0's control word, inverts the match bit of
   a valid row. Null rows, long rows and rows with a parity error stay 0.
 
@@ -1168,14 +1176,26 @@
 to the patched RTL and signed off again with the same limits. The manager does
 not change, and its base sign-off stands for both revisions.
 
+The early exit changes no match bit, so every case of the base gives the same
+words. Its effect is counted in steps, the cycles in which a lane's sequencer
+runs. The model counts them row by row, from the row's place in the compare
+grid, and a probe bound into each sequencer counts them in simulation. On the
+early exit case the two counts must agree exactly. Note that a row which ends
+early leaves the rest of its lines unread, so the next row may wait a few
+cycles for its first lines, and a lane that is already the bottleneck gains
+little.
+
 Verification
 ------------
 
 The reference model (``model/``) compiles LIKE text into segments, matches
-rows by the lane's algorithm and packs the streams and bitmaps. Its check
-compares the matcher with SQLite's LIKE on random cases and on the review's
-boundary cases, and ``model/gen_cases.py`` writes the testbench's cases into
-``tests/cases``.
+rows by the lane's algorithm and packs the streams and bitmaps. It also steps
+each row as the lane's sequencer does, window by window, which gives the
+step count of every row. Its check compares the matcher with SQLite's LIKE on
+random cases and on the review's boundary cases, checks that the stepping
+gives the same bit, and ``model/gen_cases.py`` writes the testbench's cases
+into ``tests/cases``. ``model/settle.py`` compares the steps of a case with
+the counts that the probes print.
 
 The testbench (``tb/pme_tb.sv``) drives ``pme_top`` at its ports only. It loads
 the pattern slots of a case over APB, sends both streams with random gaps,
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -113,12 +113,19 @@
                     "%s: %d cycles over the bound %d" % (label, decision.cycles, limit))
 
     if respin:
-        base = model.match_row(segments, bytes(row), valid)
-        early = model.match_row(segments, bytes(row), valid, respin=True)
-        tally.check(early.match == base.match and early.cycles <= base.cycles,
+        early = model.match_row(segments, bytes(row), valid)
+        first = model.match_row(segments, bytes(row), valid, early_exit=False)
+        tally.check(early.match == first.match and early.cycles <= first.cycles,
                     "%s: early exit changes the result or adds cycles" % label)
+        if valid:
+            for grid in (0, 13, 31):
+                matched, steps = model.lane_steps(segments, bytes(row), grid)
+                first_matched, first_steps = model.lane_steps(segments, bytes(row), grid, early_exit=False)
+                tally.check(matched == first_matched == reference and steps <= first_steps,
+                            "%s: lane steps at grid %d give %d in %d steps, first stepping %d in %d" % (
+                                label, grid, matched, steps, first_matched, first_steps))
         negated = model.load_slot(model.slot_words(model.compile_like(text, escape, fold, negate=True)))
-        inverted = model.match_row(negated, bytes(row), valid, respin=True)
+        inverted = model.match_row(negated, bytes(row), valid, negate=True)
         tally.check(inverted.match == (valid and not reference), "%s: NOT LIKE" % label)
     return decision
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -883,6 +883,50 @@
     return case
 
 
+def early_exit():
+    """Rows whose search ends sooner when the done term reads REMAIN.
+
+    Each pattern has a floating head with a long rest after it, so the
+    first stepping walks up to four windows past the last place where the
+    rest still fits. The rows rarely hold the pattern, and their lengths
+    put them at every offset of the compare grid.
+    """
+    case = Case("respin/early_exit", 8)
+    rng = case.rng
+    reference = bytes(rng.choice(b"ABCDEFGHJKLMNPQRSTUVWXYZ23456789") for _ in range(100))
+    tail = bytes(case.text(56))
+    texts = [
+        b"%Complaints%REF-" + reference + b"%",
+        b"TICKET-%late delivery%" + tail,
+        b"%ab%" + b"%".join(bytes(case.text(8, stimulus.LOWER)) for _ in range(14)) + b"%",
+        b"%" + reference[:8] + b"%" + reference[8:64] + b"%" + reference[64:] + b"%",
+    ]
+    for slot, text in enumerate(texts):
+        case.pattern(slot, text)
+
+    def ticket(length):
+        row = bytearray()
+        while len(row) < length:
+            row += rng.choice([b"Complained ", b"Complain ", b"late ", b"delivery ", b"REF-", b"ab ", b"TICKET-"])
+            row += case.text(rng.randint(0, 12))
+        return row[:length]
+
+    for _ in range(8):
+        for slot, text in enumerate(texts):
+            segments = model.load_slot(model.slot_words(model.compile_like(text)))
+            rows = []
+            for _ in range(rng.randint(8, 40)):
+                length = rng.choice([segments[0].remain, segments[0].remain + rng.randint(1, 40),
+                                     rng.randint(128, 400), rng.randint(400, 1000)])
+                row = ticket(length)
+                if rng.random() < 0.15:
+                    instance = stimulus.instantiate(rng, model.parse_like(text), WORDS, False, (0, 20, 200))
+                    row = bytearray(instance)
+                rows.append(Row(bytes(row), valid=rng.random() < 0.95))
+            case.chunk(slot, rows, base=rng.randrange(64))
+    return case
+
+
 def random_case():
     case = Case("random", 6)
     rng = case.rng
@@ -953,11 +997,11 @@
 
 
 CASES = [basic, patterns, long_rows, sparse, workload, random_case, rate, depth, settle, nulls,
-         settle_chain]
+         settle_chain, early_exit]
 
 # Folders of tests/cases that this generator owns
 CASE_NAMES = ("basic", "patterns", "long", "sparse", "workload", "random", "rate", "depth", "settle",
-              "nulls", "settle_chain")
+              "nulls", "settle_chain", "respin/early_exit")
 
 
 # Writer
@@ -988,12 +1032,18 @@
     values_lines = []
     result_lines = []
     chunk_lines = []
-    stats = {"rows": 0, "matches": 0, "batches": 0, "over_bound": 0, "cycles": 0, "ratio": 0.0}
+    stats = {"rows": 0, "matches": 0, "batches": 0, "over_bound": 0, "cycles": 0, "ratio": 0.0,
+             "steps": 0, "first_steps": 0}
     for index, chunk in enumerate(case.chunks):
         offsets = model.pack_offsets(chunk, case.filler)
         values = model.pack_values(chunk, case.filler)
         bits = []
+        start = 0
         for row_index, row in enumerate(chunk.rows):
+            if row.valid and len(row.data) <= model.LONG_ROW:
+                stats["steps"] += model.lane_steps(decoded[chunk.slot], row.data, start % 32)[1]
+                stats["first_steps"] += model.lane_steps(decoded[chunk.slot], row.data, start % 32, False)[1]
+            start += len(row.data)
             decision = model.match_row(decoded[chunk.slot], row.data, row.valid)
             if row.expect is not None and row.expect != decision.match:
                 raise ValueError("%s chunk %d row %d: expected %d" % (
@@ -1025,10 +1075,11 @@
     size = os.path.getsize(os.path.join(folder, "values.hex"))
     segments = sum(len(decoded[slot]) for slot in decoded)
     print("%-12s chunks %4d  rows %6d  matches %5d  offsets %5d  values %6d  words %5d  "
-          "segments %3d  batches %4d  values.hex %8d bytes  lane cycles %7d  cycles/bound %.2f  over %d" % (
+          "segments %3d  batches %4d  values.hex %8d bytes  lane cycles %7d  cycles/bound %.2f  over %d  "
+          "steps %d (first stepping %d)" % (
               case.name, len(case.chunks), stats["rows"], stats["matches"], counts[0], counts[1],
               counts[2], segments, stats["batches"], size, stats["cycles"] // 4, stats["ratio"],
-              stats["over_bound"]))
+              stats["over_bound"], stats["steps"], stats["first_steps"]))
     return size
 
 
--- a/model/pme_model.py
+++ b/model/pme_model.py
@@ -319,11 +319,12 @@
         window += 1
 
 
-def match_row(segments, data, valid=True, offsets=COMPARE_OFFSETS, respin=False):
+def match_row(segments, data, valid=True, offsets=COMPARE_OFFSETS, early_exit=True, negate=False):
     """Match bit and cycle count of one row against decoded segments.
 
-    With respin set, NOT on segment 0 inverts the bit of a valid row and a
-    floating search ends once the position passes n minus REMAIN.
+    A floating search ends once the position passes n minus the head's
+    REMAIN. With early_exit cleared it runs on as in the first stepping.
+    With negate set, NOT on segment 0 inverts the bit of a valid row.
     """
     size = len(data)
     count = len(segments)
@@ -339,8 +340,8 @@
     if any(segment.parity_error for segment in tested_segments(segments, data)):
         return Decision(False, 0, bound, worst, parity_error=True)
 
-    matched, steps = _match(segments, RowReader(data), size, offsets, respin)
-    if respin and segments[0].negate:
+    matched, steps = _match(segments, RowReader(data), size, offsets, early_exit)
+    if negate and segments[0].negate:
         matched = not matched
     return Decision(matched, steps, bound, worst)
 
@@ -389,7 +390,7 @@
     return tested
 
 
-def _match(segments, read, size, offsets, respin):
+def _match(segments, read, size, offsets, early_exit):
     pieces = group_pieces(segments)
     steps = 0
 
@@ -421,13 +422,131 @@
     for piece in pieces:
         if piece is prefix or piece is suffix:
             continue
-        end_stop = size - piece.segments[0].remain if respin else limit
+        end_stop = size - piece.segments[0].remain if early_exit else limit
         position, steps = search_piece(piece, read, position, limit, end_stop, steps, offsets)
         if position is None:
             return False, steps
     return True, steps
 
 
+def lane_steps(segments, data, grid=0, early_exit=True, offsets=COMPARE_OFFSETS):
+    """Match bit and step count of the lane's sequencer for one valid row.
+
+    grid is the row's first byte modulo 32 in its chunk. The first window
+    starts at the 8-byte word that holds the row's first byte, and the
+    windows keep to that word's grid. A step is one cycle in which the
+    sequencer runs, so stalls for data and the start of the row are not
+    counted, nor is an advance that waits for the next half-line. Rows
+    that the lane decides without a search take no step.
+    """
+    read = RowReader(data)
+    size = len(data)
+    first = segments[0]
+    whole = first.anchor_start and first.anchor_end
+    if first.length == 0:
+        return size == 0 or not whole, 0
+    if (size != first.remain) if whole else (size < first.remain):
+        return False, 0
+
+    steps = 0
+    base = -(grid % SEGMENT_BYTES)
+    position = 0
+    for piece in group_pieces(segments):
+        head = piece.segments[0]
+
+        # Prefix at offset 0, suffix after walking to the window that holds n - Q
+        if piece.anchor_start or piece.anchor_end:
+            hit = 0 if piece.anchor_start else size - piece.length
+            while base + offsets <= hit:
+                steps += 1
+                base += offsets
+            for index, segment in enumerate(piece.segments):
+                steps += 1
+                if not segment_hits(segment, read, hit + SEGMENT_BYTES * index):
+                    return False, steps
+            base += SEGMENT_BYTES * (len(piece.segments) - 1)
+            if piece.segments[-1].last:
+                return True, steps
+            position = hit + piece.length
+            if position - base >= offsets:
+                base += offsets
+            continue
+
+        # Floating piece. Hits past n - REMAIN are masked, and the done term
+        # ends the search once the next window starts past n - REMAIN, or
+        # past n - LEN in the first stepping.
+        last_start = size - head.remain
+        stop = size - (head.remain if early_exit else head.length)
+        captured = False
+        while True:
+            steps += 1
+            low = max(position, base)
+            high = min(base + offsets - 1, last_start)
+            candidates = [start for start in range(low, high + 1) if segment_hits(head, read, start)]
+            if not candidates:
+                if base + offsets > stop:
+                    return False, steps
+                base += offsets
+                position = base
+                continue
+
+            # Chain tests shift the window one word each. Once a window has
+            # tested the piece's third CHAIN segment, a later window whose
+            # starts lie in its first 16 offsets, or its first 8 with a fourth
+            # CHAIN segment, tests the first three together, eight starts a
+            # step, with one more word of shift for the second eight. A fourth
+            # and later CHAIN segment follow one a step from the survivors.
+            # Once every head hit has failed, the row ends where the done term
+            # of this window would end it, and the search goes on in the next.
+            chains = len(piece.segments) - 1
+            reach = SEGMENT_BYTES * (2 if chains == 3 else 1)
+            if captured and chains >= 3 and last_start - base < reach:
+                shift = 0
+                for group in range(2):
+                    starts = [start for start in candidates
+                              if base + SEGMENT_BYTES * group <= start < base + SEGMENT_BYTES * (group + 1)]
+                    if group and not starts:
+                        break
+                    shift = group + 1
+                    steps += 1
+                    starts = [start for start in starts
+                              if all(segment_hits(segment, read, start + SEGMENT_BYTES * index)
+                                     for index, segment in enumerate(piece.segments[:4]))]
+                    if starts:
+                        break
+                candidates = starts
+                for index, segment in enumerate(piece.segments[4:], 4):
+                    if not candidates:
+                        break
+                    steps += 1
+                    shift += 1
+                    candidates = [start for start in candidates
+                                  if segment_hits(segment, read, start + SEGMENT_BYTES * index)]
+            else:
+                shift = chains
+                for index, segment in enumerate(piece.segments[1:], 1):
+                    steps += 1
+                    captured = captured or index == 3
+                    candidates = [start for start in candidates
+                                  if segment_hits(segment, read, start + SEGMENT_BYTES * index)]
+                    if not candidates:
+                        break
+            if candidates:
+                break
+            if base + offsets > stop:
+                return False, steps
+            base += offsets
+            position = base
+
+        base += SEGMENT_BYTES * shift
+        if piece.segments[-1].last:
+            return True, steps
+        position = candidates[0] + piece.length
+        if position - base >= offsets:
+            base += offsets
+    raise PatternError("slot has no LAST segment")
+
+
 def like(pattern, data, escape=None, fold=False, valid=True):
     segments = load_slot(compile_like(pattern, escape, fold))
     return match_row(segments, as_bytes(data), valid).match
--- a/model/settle.py
+++ b/model/settle.py
@@ -0,0 +1,97 @@
+#!/usr/bin/env python3
+"""Settle steps of a case's rows: the model's count, and the lanes' from a probe log."""
+
+import argparse
+import os
+import re
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import pme_model as model
+
+
+def read_hex(folder, name):
+    with open(os.path.join(folder, name)) as handle:
+        return [int(line, 16) for line in handle.read().split()]
+
+
+def case_rows(folder):
+    """Each row of a case as (segments, data, valid, grid)."""
+    patterns = read_hex(folder, "pattern.hex")
+    offsets = read_hex(folder, "offsets.hex")
+    values = read_hex(folder, "values.hex")
+    chunks = read_hex(folder, "chunks.hex")
+
+    rows = []
+    offsets_at = 0
+    values_at = 0
+    for chunk in chunks:
+        slot = chunk & 0xF
+        words = [(line >> 64, line & (1 << 64) - 1) for line in patterns[16 * slot:16 * slot + 16]]
+        segments = model.load_slot(words)
+        beats = [(line & (1 << 128) - 1, line >> 144 & 0xF, line >> 128 & 0xFFFF, line >> 148 & 1)
+                 for line in offsets[offsets_at:offsets_at + (chunk >> 16)]]
+        offsets_at += chunk >> 16
+        points, valid = model.unpack_offsets(beats)
+
+        data = bytearray()
+        while True:
+            line = values[values_at]
+            values_at += 1
+            data += model.unpack_values([(line & (1 << 512) - 1, line >> 512 & (1 << 64) - 1, 0)])
+            if line >> 576 & 1:
+                break
+
+        for index in range(len(points) - 1):
+            start = points[index] - points[0]
+            end = points[index + 1] - points[0]
+            rows.append((segments, bytes(data[start:end]), valid[index], start % 32))
+    return rows
+
+
+def model_steps(rows, early_exit):
+    total = 0
+    for segments, data, valid, grid in rows:
+        if valid and len(data) <= model.LONG_ROW:
+            total += model.lane_steps(segments, data, grid, early_exit)[1]
+    return total
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("case", help="case folder")
+    parser.add_argument("log", nargs="?", help="simulation log with the probes' SETTLE lines")
+    arguments = parser.parse_args()
+
+    rows = case_rows(arguments.case)
+    early = model_steps(rows, True)
+    first = model_steps(rows, False)
+    searched = sum(1 for segments, data, valid, grid in rows if valid and model.lane_steps(segments, data, grid)[1])
+    print("model: %d rows, %d searched, %d steps with the early exit, %d in the first stepping" % (
+        len(rows), searched, early, first))
+    if not arguments.log:
+        return 0
+
+    lanes = 0
+    steps = 0
+    with open(arguments.log) as handle:
+        for line in handle:
+            found = re.match(r"SETTLE \S+ rows (\d+) steps (\d+)", line)
+            if found:
+                lanes += 1
+                steps += int(found.group(2))
+    if lanes != 4:
+        print("FAIL %d probe lines in %s, expected 4" % (lanes, arguments.log))
+        return 1
+    print("FIGURE settle_steps %d" % steps)
+    print("FIGURE settle_steps_per_row %.3f" % (steps / max(searched, 1)))
+    if steps != early:
+        print("FAIL the lanes took %d steps, the model gives %d" % (steps, early))
+        return 1
+    print("PASS the lanes took the model's %d steps" % steps)
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/rtl/lane/pme_lane.v
+++ b/rtl/lane/pme_lane.v
@@ -212,7 +212,6 @@
     wire [COMPARE_OFFSETS - 1:0] hits;
     wire [31:0] current_control;
     wire [31:0] head_control;
-    wire [9:0] current_bound;
     wire parity_error;
     wire current_load;
     wire [1:0] current_source;
@@ -233,7 +232,6 @@
         .third_capture(third_capture),
         .hits(hits),
         .current_control(current_control),
-        .current_bound(current_bound),
         .head_control(head_control),
         .parity_error(parity_error)
     );
@@ -254,7 +252,6 @@
         .scan_en(scan_en),
         .hits(hits),
         .current_control(current_control),
-        .current_bound(current_bound),
         .head_control(head_control),
         .parity_error(parity_error),
         .next_segment(next_segment),
--- a/rtl/lane/pme_lane_compare.v
+++ b/rtl/lane/pme_lane_compare.v
@@ -21,7 +21,6 @@
     input third_capture,
     output [COMPARE_OFFSETS - 1:0] hits,
     output [31:0] current_control,
-    output [9:0] current_bound,
     output [31:0] head_control,
     output parity_error
 );
@@ -48,11 +47,6 @@
     wire [111:0] next_ready = prepare(next_segment);
     wire [111:0] first_ready = prepare(first_segment);
 
-    // Window width less the pattern length after the segment, the bound of
-    // a floating head's done term
-    wire [9:0] next_bound = COMPARE_OFFSETS - {2'd0, next_segment[83:76]} + {6'd0, next_segment[75:72]};
-    wire [9:0] first_bound = COMPARE_OFFSETS - {2'd0, first_segment[83:76]} + {6'd0, first_segment[75:72]};
-
     // Parity of each source word, kept with the segment in use. The trees
     // read all 96 bits of every stored segment that reaches the comparators.
     wire next_parity = ^next_segment;
@@ -62,7 +56,6 @@
     wire head_clock;
     reg [111:0] head;
     reg head_parity;
-    reg [9:0] head_bound;
 
     pme_clock_gate u_head_gate (
         .clk(clk),
@@ -75,13 +68,11 @@
     reg [31:0] control;
     reg [79:0] copy [0:GROUPS - 1];
     reg current_parity;
-    reg [9:0] bound;
     reg [111:0] current_next;
     reg [79:0] copy_next [0:GROUPS - 1];
     reg [79:0] second;
     reg [111:0] third;
     reg parity_next;
-    reg [9:0] bound_next;
     integer g;
 
     always @(*) begin
@@ -103,11 +94,6 @@
             2'd2: parity_next = first_parity;
             default: parity_next = next_parity;
         endcase
-        case (current_source)
-            2'd1: bound_next = head_bound;
-            2'd2: bound_next = first_bound;
-            default: bound_next = next_bound;
-        endcase
     end
 
     // Loaded on the segment step's outcome, too late for a clock gate's enable
@@ -115,7 +101,6 @@
         if (current_load) begin
             control <= current_next[111:80];
             current_parity <= parity_next;
-            bound <= bound_next;
             for (g = 0; g < GROUPS; g = g + 1) begin
                 copy[g] <= copy_next[g];
             end
@@ -152,11 +137,9 @@
     always @(posedge head_clock) begin
         head <= {control, copy[0]};
         head_parity <= current_parity;
-        head_bound <= bound;
     end
 
     assign current_control = control;
-    assign current_bound = bound;
     assign head_control = head[111:80];
     assign parity_error = current_parity;
 
--- a/rtl/lane/pme_lane_sequencer.v
+++ b/rtl/lane/pme_lane_sequencer.v
@@ -16,7 +16,6 @@
     input scan_en,
     input [COMPARE_OFFSETS - 1:0] hits,
     input [31:0] current_control,
-    input [9:0] current_bound,
     input [31:0] head_control,
     input parity_error,
     input [95:0] next_segment,
@@ -203,7 +202,6 @@
 
     // Current and next segment fields
     wire [3:0] current_length = current_control[11:8];
-    wire current_anchor_end = current_control[21];
     wire current_last = current_control[24];
     wire chain_on = next_segment[86] && !current_last;
     wire next_anchor_end = next_segment[85];
@@ -212,14 +210,11 @@
 
     assign next_index = segment + 4'd1;
 
-    // Done term. The search for the current segment ends when no position
-    // of the next window can hold it, n - wb - C < X, with X its LEN for a
-    // floating head and its REMAIN for the suffix head. The limit register
-    // holds n - wb - REMAIN, so the test is limit < C - (REMAIN - X). The
-    // bound is selected here from C for the suffix head and the registered
-    // C - (REMAIN - LEN) for a floating head.
-    wire signed [9:0] done_bound = current_anchor_end ? C : current_bound;
-    wire done = !limit_huge && ($signed(limit[9:0]) < done_bound);
+    // Done term. The search for the current head ends once no position of
+    // the next window can hold it and the rest of the pattern after it,
+    // n - wb - C < REMAIN. The limit register holds n - wb - REMAIN, so the
+    // test is limit < C, the same for a floating head and the suffix head.
+    wire done = !limit_huge && ($signed(limit[9:0]) < C);
 
     wire [5:0] first_offset = {3'd0, next_offset};
 
--- a/tb/pme_settle_probe.sv
+++ b/tb/pme_settle_probe.sv
@@ -0,0 +1,36 @@
+// Settle steps of each lane's rows, for the early exit check (model/settle.py)
+module pme_settle_probe (
+    input clk,
+    input rst_n,
+    input active,
+    input run,
+    input pending,
+    input decide
+);
+
+    longint rows = 0;
+    longint steps = 0;
+
+    // A pending advance only waits for the next half-line, so it is not
+    // counted as a step of the search
+    always @(posedge clk) begin
+        if (rst_n && active && run && !pending)
+            steps <= steps + 1;
+        if (rst_n && active && decide)
+            rows <= rows + 1;
+    end
+
+    final
+        $display("SETTLE %m rows %0d steps %0d", rows, steps);
+
+endmodule
+
+// Simulation only: the sign-off bench never reaches inside the design
+bind pme_lane_sequencer pme_settle_probe u_settle_probe (
+    .clk(clk),
+    .rst_n(rst_n),
+    .active(active),
+    .run(run),
+    .pending(pending),
+    .decide(decide)
+);
