#!/usr/bin/env python3
"""Check the PME model against SQLite's LIKE."""

import argparse
import itertools
import os
import random
import sqlite3
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pme_model as model
import pme_stimulus as stimulus
import gen_cases

SEED = 20240611
RANDOM_PATTERNS = 2500
ROWS_PER_PATTERN = 8
LONG_PATTERNS = 150
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


class Oracle:
    """SQLite LIKE, with exact case or with SQLite's ASCII-only case folding."""

    def __init__(self):
        self.exact = sqlite3.connect(":memory:")
        self.exact.execute("PRAGMA case_sensitive_like = ON")
        self.folded = sqlite3.connect(":memory:")

    def like(self, text, escape, fold, row, tokens=None):
        connection = self.folded if fold else self.exact
        plain = bytes(text or b"\x00") + bytes(row) + (escape or b"")
        if all(0x01 <= byte <= 0x7F for byte in plain):
            arguments = [row.decode("ascii"), text.decode("ascii")]
            query = "SELECT ? LIKE ?"
            if escape is not None:
                query += " ESCAPE ?"
                arguments.append(escape.decode("ascii"))
            return bool(connection.execute(query, arguments).fetchone()[0])

        # SQLite stops at NUL and reads UTF-8, so each byte becomes one character
        # of its own. Letters stay ASCII so that SQLite still folds them.
        if tokens is None:
            tokens = model.parse_like(text, escape)
        pattern = "".join(wide(token) for token in tokens)
        subject = "".join(wide(byte) for byte in row)
        return bool(connection.execute("SELECT ? LIKE ?", (subject, pattern)).fetchone()[0])


def wide(token):
    if token == model.ANY:
        return "%"
    if token == model.ONE:
        return "_"
    if 0x41 <= token <= 0x5A or 0x61 <= token <= 0x7A:
        return chr(token)
    return chr(0x4E00 + token)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shown = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
            return True
        self.failed += 1
        if self.shown < 25:
            print("FAIL " + message)
            self.shown += 1
        return False


def describe(text, escape, fold, row, valid=True):
    return "pattern %r escape %r fold %d row %r%s" % (
        text, escape, fold, bytes(row[:80]), "" if valid else " null")


def check_pair(tally, oracle, text, escape, fold, row, valid=True, expected=None, tokens=None,
               offsets_list=(model.COMPARE_OFFSETS,), respin=False):
    label = describe(text, escape, fold, row, valid)
    try:
        words = model.compile_like(text, escape, fold)
    except model.PatternError as error:
        tally.check(False, "%s: %s" % (label, error))
        return None

    problems = model.format_problems(model.slot_words(words))
    tally.check(not problems, "%s: format %s" % (label, problems))

    segments = model.load_slot(model.slot_words(words))
    reference = valid and oracle.like(text, escape, fold, row, tokens)
    if expected is not None:
        tally.check(reference == expected, "%s: SQLite gives %d, expected %d" % (label, reference, expected))

    decision = None
    for offsets in offsets_list:
        try:
            decision = model.match_row(segments, bytes(row), valid, offsets)
        except model.RowOverrun as error:
            tally.check(False, "%s: %s" % (label, error))
            return None
        tally.check(decision.match == reference,
                    "%s: model %d, SQLite %d (offsets %d)" % (label, decision.match, reference, offsets))
        chained = any(segment.chain for segment in segments)
        limit = decision.worst if chained else decision.bound
        tally.check(decision.cycles <= limit,
                    "%s: %d cycles over the bound %d" % (label, decision.cycles, limit))

    if respin:
        base = model.match_row(segments, bytes(row), valid)
        early = model.match_row(segments, bytes(row), valid, respin=True)
        tally.check(early.match == base.match and early.cycles <= base.cycles,
                    "%s: early exit changes the result or adds cycles" % label)
        negated = model.load_slot(model.slot_words(model.compile_like(text, escape, fold, negate=True)))
        inverted = model.match_row(negated, bytes(row), valid, respin=True)
        tally.check(inverted.match == (valid and not reference), "%s: NOT LIKE" % label)
    return decision


def boundary_cases(tally, oracle):
    ordinary = [b"", b"a", b"abc", b"%", b"hello world", bytes(range(1, 100))]

    # R4: patterns without a literal byte
    for text in (b"%", b"%%", b"%%%"):
        for row in ordinary:
            check_pair(tally, oracle, text, None, False, row, expected=True)
            check_pair(tally, oracle, text, None, False, row, valid=False, expected=False)
    for row in ordinary:
        check_pair(tally, oracle, b"", None, False, row, expected=(row == b""))
        check_pair(tally, oracle, b"", None, False, row, valid=False, expected=False)
        check_pair(tally, oracle, b"_", None, False, row, expected=(len(row) == 1))
        check_pair(tally, oracle, b"%_%", None, False, row, expected=(len(row) >= 1))
    tally.check(len(model.compile_like(b"%")) == 1 and model.compile_like(b"%") == model.compile_like(b"%%"),
                "'%' and '%%' compile to one segment")
    control = model.compile_like(b"")[0][0]
    tally.check(control & (model.ANCHOR_S | model.ANCHOR_E) == model.ANCHOR_S | model.ANCHOR_E
                and control >> model.LEN_SHIFT & 0xF == 0, "'' is one empty segment with both anchors")

    # R9: chains
    chains = [
        (b"%Customer%Complaints%", b"Customer Complained about Complaints", True),
        (b"%Customer%Complaints%", b"Customer Complained about Complaint", False),
        (b"%Customer%Complaints%", b"Complaints from a Customer", False),
        (b"%Customer%Complaints%", b"CustomerComplaints", True),
        (b"%Complaints%", b"ComplainComplaints", True),
        (b"%abcdefghij%", b"abcdefghabcdefghij", True),
        (b"%abcdefghij%", b"abcdefghiabcdefghi", False),
        (b"%abcdefghijklmnopq%", b"xabcdefghijklmnopabcdefghijklmnopq", True),
        (b"%aaaaaaaab%", b"aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaab", True),
        (b"%aaaaaaaaaaaaaaaab%", b"a" * 90 + b"b", True),
        (b"%aaaaaaaaaaaaaaaab%", b"a" * 90, False),
    ]
    for text, row, expected in chains:
        check_pair(tally, oracle, text, None, False, row, expected=expected,
                   offsets_list=(24, 32, 40), respin=True)

    # R10: anchors and the row length
    anchors = [
        (b"www.%.com", b"www.com", False),
        (b"www.%.com", b"www..com", True),
        (b"www.%.com", b"www.x.com", True),
        (b"www.%.com", b"www.x.co", False),
        (b"abc%", b"ab", False),
        (b"abc%", b"abc", True),
        (b"abc%", b"abcd", True),
        (b"%xyz", b"xy", False),
        (b"%xyz", b"xyz", True),
        (b"a%b%c", b"abc", True),
        (b"a%b%c", b"ac", False),
        (b"a%b%c", b"abbc", True),
        (b"a%b%c", b"acb", False),
        (b"ab%ba", b"aba", False),
        (b"ab%ba", b"abba", True),
        (b"ab%b%ba", b"abba", False),
        (b"ab%b%ba", b"abbba", True),
    ]
    for text, row, expected in anchors:
        check_pair(tally, oracle, text, None, False, row, expected=expected, respin=True)

    # Patterns without %
    exact = [
        (b"abc", b"abcabc", False),
        (b"abc", b"abc", True),
        (b"abc", b"ab", False),
        (b"abcdefghij", b"abcdefghxxij", False),
        (b"abcdefghij", b"abcdefghij", True),
        (b"abcdefghij", b"abcdefghijk", False),
        (b"abcdefghij", b"abcdefgh", False),
        (b"a_c", b"abc", True),
        (b"a_c", b"ac", False),
    ]
    for text, row, expected in exact:
        check_pair(tally, oracle, text, None, False, row, expected=expected)

    # Case folding and escapes
    folded = [
        (b"%hello%", b"say HELLO", True, True),
        (b"%hello%", b"say HELLO", False, False),
        (b"%a@[z%", b"A@[Z", True, True),
        (b"%a@[z%", b"A`{Z", True, False),
        (b"%A@[Z%", b"a@[z", True, True),
        (b"%`{%", b"@[", True, False),
        (b"%\xe1%", b"\xc1", True, False),
    ]
    for text, row, fold, expected in folded:
        check_pair(tally, oracle, text, None, fold, row, expected=expected)
    escaped = [
        (b"%100\\%%", b"\\", b"it is 100% sure", True),
        (b"%100\\%%", b"\\", b"it is 1000 sure", False),
        (b"a\\_c", b"\\", b"a_c", True),
        (b"a\\_c", b"\\", b"abc", False),
        (b"a!!b", b"!", b"a!b", True),
        (b"a%%b", b"%", b"a%b", True),
        (b"a%%b", b"%", b"axb", False),
    ]
    for text, escape, row, expected in escaped:
        check_pair(tally, oracle, text, escape, False, row, expected=expected)

    # Compiler limits
    try:
        model.compile_like(b"abc\\", b"\\")
        tally.check(False, "a trailing escape is refused")
    except model.PatternError:
        tally.check(True, "")
    try:
        model.compile_like(b"%" + b"x" * 129 + b"%")
        tally.check(False, "a 17-segment pattern is refused")
    except model.PatternError:
        tally.check(True, "")
    longest = model.compile_like(b"y" * 128)
    tally.check(len(longest) == 16 and longest[0][0] >> model.REMAIN_SHIFT & 0xFF == 128,
                "a 128-byte literal is 16 segments with REMAIN 128")


def exhaustive_cases(tally, oracle):
    """Every pattern of up to five symbols from a, b, _ and % against every row of up to six bytes."""
    rows = [b""]
    for length in range(1, 7):
        rows += [bytes(row) for row in itertools.product(b"ab", repeat=length)]
    folded_rows = [bytes(row) for length in range(4) for row in itertools.product(b"aAbB", repeat=length)]

    for length in range(6):
        for symbols in itertools.product(b"ab_%", repeat=length):
            text = bytes(symbols)
            for fold, subjects in ((False, rows), (True, folded_rows)):
                words = model.slot_words(model.compile_like(text, fold=fold))
                problems = model.format_problems(words)
                tally.check(not problems, "pattern %r: format %s" % (text, problems))
                segments = model.load_slot(words)
                mismatches = []
                for row in subjects:
                    try:
                        got = model.match_row(segments, row).match
                    except model.RowOverrun as error:
                        mismatches.append((row, str(error)))
                        continue
                    if got != oracle.like(text, None, fold, row):
                        mismatches.append((row, "model %d" % got))
                tally.check(not mismatches, "pattern %r fold %d: %d rows differ, first %r" % (
                    text, fold, len(mismatches), mismatches[:1]))


def chain_cases(tally, oracle, rng):
    """Long pieces over a two-letter alphabet, against rows full of false head hits."""
    for _ in range(300):
        pieces = []
        for _ in range(rng.randint(1, 3)):
            alphabet = b"ab__" if rng.random() < 0.3 else b"ab"
            pieces.append(bytes(rng.choice(alphabet) for _ in range(rng.randint(6, 26))))
        text = b"%".join(pieces)
        if rng.random() < 0.7:
            text = b"%" + text
        if rng.random() < 0.7:
            text = text + b"%"
        try:
            model.compile_like(text)
        except model.PatternError:
            continue
        plain = [piece.replace(b"_", b"a") for piece in pieces]
        for _ in range(6):
            row = bytearray()
            while len(row) < rng.choice([20, 60, 150, 400]):
                piece = rng.choice(plain)
                row += piece[:rng.randint(1, len(piece))]
                if rng.random() < 0.3:
                    row += rng.choice([b"a", b"b", b"ab"])
            check_pair(tally, oracle, text, None, False, bytes(row), offsets_list=(24, 32, 40), respin=True)


def random_cases(tally, oracle, rng):
    for index in range(RANDOM_PATTERNS):
        text, escape, fold, tokens, alphabet = stimulus.random_pattern(rng)
        offsets_list = (24, 32, 40) if index % 10 == 0 else (model.COMPARE_OFFSETS,)
        for _ in range(ROWS_PER_PATTERN):
            row = stimulus.random_row(rng, tokens, alphabet, fold)
            valid = rng.random() < 0.95
            check_pair(tally, oracle, text, escape, fold, row, valid, tokens=tokens,
                       offsets_list=offsets_list, respin=index % 5 == 0)

    # Long rows, where windows and chains matter
    for index in range(LONG_PATTERNS):
        text, escape, fold, tokens, alphabet = stimulus.random_pattern(rng, max_piece=40)
        for _ in range(2):
            row = bytes(stimulus.instantiate(rng, tokens, alphabet, fold, fill_lengths=(0, 30, 200, 900)))
            if rng.random() < 0.5:
                row = bytes(stimulus.mutate(rng, row, alphabet))
            check_pair(tally, oracle, text, escape, fold, row, tokens=tokens, respin=index % 3 == 0)


def stream_cases(tally, rng):
    for index in range(200):
        rows = []
        for _ in range(rng.choice([0, 1, 3, 4, 5, 63, 64, 65, 200])):
            length = rng.choice([0, 0, 1, 7, 64, 65, rng.randint(0, 300)])
            rows.append(model.Row(bytes(rng.randrange(256) for _ in range(length)), rng.random() < 0.8))
        chunk = model.Chunk(rng.randrange(16), rows, rng.choice([0, 5, 0x7FF00000]))
        filler = rng if index % 2 else None

        offsets = model.pack_offsets(chunk, filler)
        values = model.pack_values(chunk, filler)
        got_offsets, got_valid = model.unpack_offsets(offsets)
        tally.check(got_offsets == chunk.offsets() and got_valid == [row.valid for row in rows],
                    "offsets beats of chunk %d" % index)
        tally.check(model.unpack_values(values) == chunk.values(), "values beats of chunk %d" % index)
        tally.check(len(offsets) == (len(rows) + 4) // 4 and offsets[-1][3] == 1
                    and all(beat[3] == 0 for beat in offsets[:-1]), "offsets tlast of chunk %d" % index)
        tally.check(len(values) == max(1, -(-len(chunk.values()) // 64)) and values[-1][2] == 1,
                    "values beat count of chunk %d" % index)

        bits = [rng.random() < 0.5 for _ in rows]
        words = model.pack_results(bits)
        tally.check(len(words) == max(1, -(-len(bits) // 64)), "result word count of chunk %d" % index)
        last_bits = len(bits) - 64 * (len(words) - 1)
        tally.check(words[-1][1] == (1 << -(-last_bits // 8)) - 1 and words[-1][2] == 1
                    and words[-1][0] >> last_bits == 0, "last result word of chunk %d" % index)
        unpacked = [bool(words[i // 64][0] >> (i % 64) & 1) for i in range(len(bits))]
        tally.check(unpacked == bits, "result bits of chunk %d" % index)

        for batch in model.cut_batches(chunk):
            tally.check(batch.descriptors <= model.BATCH_ROWS and batch.lines() <= model.BATCH_LINES,
                        "batch size of chunk %d" % index)


def read_hex(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [int(line, 16) for line in handle.read().split()]


def slot_tokens(lines):
    """LIKE tokens and fold flag read back from the segment words of one slot."""
    pieces = []
    fold = False
    for line in lines:
        control = line >> 64
        data = line & (1 << 64) - 1
        length = control >> 8 & 0xF
        tokens = []
        for index in range(length):
            tokens.append(model.ONE if control >> index & 1 else data >> (8 * index) & 0xFF)
        if control >> 22 & 1:
            pieces[-1][0].extend(tokens)
        else:
            pieces.append((tokens, bool(control >> 20 & 1), bool(control >> 21 & 1)))
        fold = bool(control >> 23 & 1)
        if control >> 24 & 1:
            break

    first, prefix, suffix = pieces[0]
    if prefix and suffix:
        return first, fold
    result = []
    for tokens, prefix, suffix in pieces:
        if not prefix:
            result.append(model.ANY)
        result.extend(tokens)
    if not pieces[-1][2]:
        result.append(model.ANY)
    return result, fold


def case_files(tally, oracle, root):
    """Every case folder read back and its results recomputed with SQLite alone."""
    for name in gen_cases.CASE_NAMES:
        folder = os.path.join(root, name)
        patterns = read_hex(folder, "pattern.hex")
        offsets = read_hex(folder, "offsets.hex")
        values = read_hex(folder, "values.hex")
        results = read_hex(folder, "results.hex")
        chunks = read_hex(folder, "chunks.hex")
        counts = read_hex(folder, "counts.hex")
        tally.check(len(patterns) == 256 and len(counts) == 6, "%s: pattern and count lines" % name)

        expected = []
        offsets_at = 0
        values_at = 0
        rows = 0
        matches = 0
        for chunk_index, chunk in enumerate(chunks):
            label = "%s chunk %d" % (name, chunk_index)
            beats = chunk >> 16
            slot = chunk & 0xF
            tally.check(chunk & 0xFFF0 == 0, label + ": reserved chunk bits")
            tokens, fold = slot_tokens(patterns[16 * slot:16 * slot + 16])

            points = []
            valid = []
            for beat in offsets[offsets_at:offsets_at + beats]:
                keep = beat >> 128 & 0xFFFF
                for index in range(4):
                    if keep >> (4 * index) & 0xF:
                        points.append(beat >> (32 * index) & 0xFFFFFFFF)
                        valid.append(bool(beat >> (144 + index) & 1))
            last_flags = [beat >> 148 & 1 for beat in offsets[offsets_at:offsets_at + beats]]
            tally.check(last_flags == [0] * (beats - 1) + [1], label + ": offsets tlast")
            offsets_at += beats

            data = bytearray()
            while True:
                beat = values[values_at]
                values_at += 1
                keep = beat >> 512 & (1 << 64) - 1
                count = bin(keep).count("1")
                tally.check(keep == (1 << count) - 1, label + ": values tkeep")
                data += (beat & (1 << (8 * count)) - 1).to_bytes(count, "little")
                if beat >> 576 & 1:
                    break
            tally.check(len(data) == points[-1] - points[0], label + ": values length")

            bits = []
            for index in range(len(points) - 1):
                row = bytes(data[points[index] - points[0]:points[index + 1] - points[0]])
                bits.append(valid[index] and oracle.like(None, None, fold, row, tokens))
            rows += len(bits)
            matches += sum(bits)
            expected += model.pack_results(bits)

        tally.check(offsets_at == len(offsets) and values_at == len(values), "%s: stream lengths" % name)
        lines = [word[2] << 72 | word[1] << 64 | word[0] for word in expected]
        tally.check(lines == results, "%s: result words" % name)
        tally.check(counts == [len(offsets), len(values), len(results), len(chunks), rows, matches],
                    "%s: counts" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=CASES, help="case folders to read back, if present")
    parser.add_argument("--no-cases", action="store_true", help="check the model only")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    oracle = Oracle()
    tally = Tally()
    boundary_cases(tally, oracle)
    exhaustive_cases(tally, oracle)
    chain_cases(tally, oracle, rng)
    random_cases(tally, oracle, rng)
    stream_cases(tally, rng)
    if not arguments.no_cases and os.path.isdir(arguments.cases):
        case_files(tally, oracle, arguments.cases)
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
