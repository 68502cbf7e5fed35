#!/usr/bin/env python3
"""Settle bound of every row of up to 64 bytes, from the lanes' probe lines in the bench logs."""

import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pme_model as model

JUDGED_BYTES = 64
WORST_ROWS = 12

ROW_FIELDS = ("begin", "start", "finish", "decision", "closed", "batch", "n", "offset", "s", "own", "input", "space")
ROW = re.compile(r"SETTLE row (\S+) " + " ".join(r"%s (-?\d+)" % field for field in ROW_FIELDS) + "$")
PATTERN = re.compile(r"SETTLE pattern (\S+) ([0-9a-f]{24}(?:,[0-9a-f]{24})*)$")
LANE = re.compile(r"SETTLE lane (\S+) started (\d+) finished (\d+) immediate (\d+) orphans (\d+) open (\d+) closed (\d+)$")


class Problem(Exception):
    pass


def read_hex(folder, name):
    path = os.path.join(folder, name)
    try:
        with open(path) as handle:
            return [int(line, 16) for line in handle if line.strip()]
    except (OSError, ValueError) as error:
        raise Problem("cannot read %s: %s" % (path, error))


def lane_of(path):
    return path.rsplit(".", 1)[0]


def pattern_text(segments):
    """LIKE text of a slot's segments, for the tables."""
    pieces = model.group_pieces(segments)
    text = ""
    for index, piece in enumerate(pieces):
        if not (index == 0 and piece.anchor_start):
            text += "%"
        for segment in piece.segments:
            for position in range(segment.length):
                byte = segment.pattern[position]
                if segment.wild >> position & 1:
                    text += "_"
                elif 0x20 <= byte < 0x7F and byte not in (0x25, 0x5F):
                    text += chr(byte)
                else:
                    text += "\\x%02x" % byte
    if segments[0].length == 0:
        text = "" if segments[0].anchor_start else "%"
    elif not pieces[-1].anchor_end:
        text += "%"
    return "'%s'%s" % (text, " folded" if segments[0].fold else "")


class Case:
    """Rows of a case that a lane starts, as (slot, n, offset in line)."""

    def __init__(self, folder):
        counts = read_hex(folder, "counts.hex")
        words = read_hex(folder, "pattern.hex")
        chunks = read_hex(folder, "chunks.hex")
        beats = read_hex(folder, "offsets.hex")
        if len(counts) != 6 or len(words) != model.SLOTS * model.SEGMENTS:
            raise Problem("%s: counts.hex or pattern.hex has the wrong number of lines" % folder)
        self.rows = counts[4]

        # Slots by their words up to LAST, the lowest of equal slots standing for all
        self.segments = {}
        self.slot_of = {}
        same = {}
        for slot in sorted({chunk & 0xF for chunk in chunks}):
            slot_words = words[slot * model.SEGMENTS:(slot + 1) * model.SEGMENTS]
            segments = model.load_slot([(word >> 64, word & (1 << 64) - 1) for word in slot_words])
            key = tuple(slot_words[:len(segments)])
            self.slot_of.setdefault(key, slot)
            same[slot] = self.slot_of[key]
            self.segments[same[slot]] = segments

        self.started = collections.Counter()
        at = 0
        for chunk in chunks:
            count = chunk >> 16
            slot = same[chunk & 0xF]
            offsets = []
            valid = []
            for beat in beats[at:at + count]:
                for index in range(4):
                    if beat >> (128 + 4 * index) & 0xF:
                        offsets.append(beat >> (32 * index) & 0xFFFFFFFF)
                        valid.append(bool(beat >> (144 + index) & 1))
            at += count
            first = self.segments[slot][0]
            whole = first.anchor_start and first.anchor_end
            for index in range(len(offsets) - 1):
                length = max(0, offsets[index + 1] - offsets[index])
                short = length != first.remain if whole else length < first.remain
                if not valid[index] or first.length == 0 or short or length > model.LONG_ROW:
                    continue
                self.started[(slot, length, (offsets[index] - offsets[0]) % model.LINE_BYTES)] += 1
        if at != len(beats):
            raise Problem("%s: chunks.hex and offsets.hex disagree" % folder)


def read_log(path, case):
    """Rows as dicts, and the lanes' closing counts."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Problem("cannot read %s: %s" % (path, error))

    problems = []
    if not any(line.startswith("BENCH PASS") for line in lines):
        problems.append("the bench did not pass")
    for line in lines:
        if line.startswith(("BENCH FAIL", "ERROR at", "%Error", "%Fatal")):
            problems.append("bench: " + line)
            break

    patterns = {}
    rows = []
    lanes = {}
    unparsed = []
    for line in lines:
        if not line.startswith("SETTLE"):
            continue
        found = PATTERN.match(line)
        if found:
            words = tuple(int(word, 16) for word in found.group(2).split(","))
            if words not in case.slot_of:
                problems.append("%s loaded a pattern that no slot of the case holds" % lane_of(found.group(1)))
            patterns[lane_of(found.group(1))] = case.slot_of.get(words)
            continue
        found = ROW.match(line)
        if found:
            lane = lane_of(found.group(1))
            if lane not in patterns:
                problems.append("%s started a row before any pattern" % lane)
            fields = [int(value) for value in found.groups()[1:]]
            rows.append(dict(zip(ROW_FIELDS, fields), lane=lane, slot=patterns.get(lane)))
            continue
        found = LANE.match(line)
        if found:
            lanes[lane_of(found.group(1))] = [int(value) for value in found.groups()[1:]]
            continue
        unparsed.append(line)
    if unparsed:
        problems.append("%d probe lines not understood, the first: %s" % (len(unparsed), unparsed[0]))
    return rows, lanes, problems


def check_counts(case, rows, lanes):
    problems = []
    if not lanes:
        return ["no lane closed its probe counts, so the probe was not built in or the run ended early"]
    per_lane = collections.Counter(row["lane"] for row in rows)
    immediate = 0
    for lane, (started, finished, immediates, orphans, still_open, closed) in sorted(lanes.items()):
        immediate += immediates
        if started != finished or finished != per_lane[lane] or orphans or still_open:
            problems.append("%s started %d rows, decided %d of them (%d printed), %d decisions without a row, %d open"
                            % (lane, started, finished, per_lane[lane], orphans, still_open))
        if closed != finished + immediates:
            problems.append("%s decided %d rows, its closed batches held %d" % (lane, finished + immediates, closed))
    if len(rows) + immediate != case.rows:
        problems.append("%d rows started and %d immediate, the case has %d" % (len(rows), immediate, case.rows))

    seen = collections.Counter((row["slot"], row["n"], row["offset"]) for row in rows)
    if seen != case.started:
        missing = case.started - seen
        extra = seen - case.started
        for what, rows_of in (("not started", missing), ("started but not in the case", extra)):
            for (slot, length, offset), count in sorted(rows_of.items())[:4]:
                problems.append("%d rows of slot %s, %d bytes at offset %d %s" % (count, slot, length, offset, what))
    for row in rows:
        if row["slot"] in case.segments and row["s"] != len(case.segments[row["slot"]]):
            problems.append("a row of slot %d read %d segments, the slot has %d"
                            % (row["slot"], row["s"], len(case.segments[row["slot"]])))
            break
    return problems


def check_times(rows):
    """Each row's begin, start, decision and waits against each other and
    against the rows before it in its lane."""
    problems = []
    last = {}
    for row in rows:
        lane = row["lane"]
        earlier = last.get(lane)
        waits = row["own"] + row["input"] + row["space"]
        if row["begin"] not in (row["decision"], row["start"]) or not row["begin"] <= row["start"] < row["finish"]:
            problems.append("%s: a row begins at %d, starts at %d and is decided at %d after a decision at %d"
                            % (lane, row["begin"], row["start"], row["finish"], row["decision"]))
        elif row["begin"] < row["start"] and row["closed"] > row["begin"]:
            problems.append("%s: a row begins at %d, before its batch closed at %d" % (lane, row["begin"], row["closed"]))
        elif min(row["own"], row["input"], row["space"]) < 0 or waits >= row["finish"] - row["start"]:
            problems.append("%s: a row waits %d of the %d cycles from its start to its decision"
                            % (lane, waits, row["finish"] - row["start"]))
        elif row["decision"] > row["start"] or (earlier and row["decision"] < earlier["finish"]):
            problems.append("%s: a row started at %d follows a decision at %d, and the lane's row before it at %d"
                            % (lane, row["start"], row["decision"], earlier["finish"] if earlier else -1))
        row["after"] = earlier if earlier and earlier["finish"] == row["decision"] else None
        last[lane] = row
    if len(problems) > 4:
        problems[4:] = ["%d more rows with times that disagree" % (len(problems) - 4)]
    return problems


def kind_of(row):
    """What puts a missing row over its bound."""
    if row["in_row"] > row["bound"]:
        return "steps in the row"
    return "ring waits in the row"


def before_of(row):
    """The decision that the row is timed from."""
    if row["begin"] != row["decision"]:
        return "its own start"
    after = row["after"]
    if after is None:
        return "an immediate row"
    if after["batch"] != row["batch"]:
        return "a row of the batch before"
    if after["n"] > JUDGED_BYTES:
        return "a row over %d bytes" % JUDGED_BYTES
    return "a row of up to %d bytes" % JUDGED_BYTES


def previous_text(row):
    after = row["after"]
    if row["begin"] != row["decision"]:
        return "own start"
    if after is None:
        return "immediate"
    text = "%d bytes in %d" % (after["n"], after["finish"] - after["start"])
    if after["batch"] != row["batch"]:
        text += ", batch closed %d before" % (row["begin"] - row["closed"])
    return text


def judge(name, case, rows, out):
    """Prints the case's summary and returns its misses."""
    judged = [row for row in rows if row["n"] <= JUDGED_BYTES]
    for row in judged:
        row["bound"] = -(-row["n"] // model.COMPARE_OFFSETS) + row["s"] + 1
        row["cycles"] = row["finish"] - row["begin"]
        row["gap"] = row["start"] - row["begin"]
        row["steps"] = row["cycles"] - row["input"] - row["space"]
        row["in_row"] = row["finish"] - row["start"] - row["own"] - row["input"] - row["space"]
        row["row"] = row["finish"] - row["start"] - row["input"] - row["space"]

    # A row is judged from its load to its decision, with the lane's own
    # ring waits in between. The gap before the load is the cost of the row
    # or batch before it, so rows over the bound with it are counted apart.
    misses = [row for row in judged if row["row"] > row["bound"]]
    gapped = [row for row in judged if row["steps"] > row["bound"] >= row["row"]]
    over = [row for row in judged if row["cycles"] > row["bound"]]

    print("%s: %d rows started, %d judged (n <= %d), %d misses of the bound, %d more over it with the gap before "
          "the row load, %d over it with every wait counted"
          % (name, len(rows), len(judged), JUDGED_BYTES, len(misses), len(gapped), len(over)))
    if gapped:
        kinds = collections.Counter(before_of(row) for row in gapped)
        worst = max(row["steps"] - row["bound"] for row in gapped)
        print("  over with the gap: %s; worst %+d" % (
            ", ".join("%d after %s" % (count, before) for before, count in kinds.most_common()), worst))
    timed_after = [row for row in judged if row["begin"] == row["decision"]]
    print("  %d rows timed from the lane's decision before them, %d from their own start"
          % (len(timed_after), len(judged) - len(timed_after)))
    for label, key in (("gaps before the row load", "gap"), ("own ring waits", "own"),
                       ("waits for a batch not yet closed", "input"), ("waits for result space", "space")):
        waiting = [row[key] for row in judged if row[key]]
        print("  %s: %d rows, %d cycles%s" % (label, len(waiting), sum(waiting),
                                            ", counted" if key in ("gap", "own") else ", left out"))

    print("  cycles less bound   rows   with the gap   with all waits")
    own = collections.Counter(row["row"] - row["bound"] for row in judged)
    steps = collections.Counter(row["steps"] - row["bound"] for row in judged)
    totals = collections.Counter(row["cycles"] - row["bound"] for row in judged)
    for excess in sorted(set(own) | set(steps) | set(totals)):
        print("  %17d %6d %14d %16d" % (excess, own[excess], steps[excess], totals[excess]))

    if misses:
        print("  misses by kind")
        kinds = collections.Counter((kind_of(row), before_of(row)) for row in misses)
        for (kind, before), count in kinds.most_common():
            print("  %7d  %s, timed from %s" % (count, kind, before))

        print("  misses by slot")
        print("  slot  s  chains  judged  misses  worst  off grid  pattern")
        by_slot = collections.defaultdict(list)
        for row in misses:
            by_slot[row["slot"]].append(row)
        for slot, slot_misses in sorted(by_slot.items(), key=lambda item: -1 if item[0] is None else item[0]):
            segments = case.segments.get(slot)
            if segments is None:
                print("  %4s %7s misses against a pattern that the case does not hold" % ("?", len(slot_misses)))
                continue
            print("  %4d %2d %7d %7d %7d %6d %9d  %s" % (
                slot, len(segments), sum(segment.chain for segment in segments),
                sum(row["slot"] == slot for row in judged), len(slot_misses),
                max(row["row"] - row["bound"] for row in slot_misses),
                sum(row["offset"] % model.COMPARE_OFFSETS != 0 for row in slot_misses), pattern_text(segments)))

        print("  worst rows")
        print("    n  offset   s  slot  cycles  gap  own  bound  rows like it  after")
        kinds = collections.Counter((row["row"] - row["bound"], row["n"], row["offset"], row["s"], row["slot"],
                                     row["row"], row["gap"], row["own"], row["bound"], previous_text(row))
                                    for row in misses)
        worst = sorted(kinds.items(), key=lambda item: (-item[0][0], -item[1], item[0][1:]))
        for (excess, length, offset, segments, slot, cycles, gap, own, bound, previous), count in worst[:WORST_ROWS]:
            print("  %3d %7d %3d %5d %7d %4d %4d %6d %13d  %s" % (length, offset, segments, slot, cycles, gap, own,
                                                                 bound, count, previous))

    with open(os.path.join(out, name + ".misses"), "w") as handle:
        keys = ("lane", "begin", "start", "finish", "n", "offset", "s", "slot", "steps", "gap", "own", "input",
                "space", "bound")
        handle.write("\t".join(keys) + "\tkind\n")
        for row in misses:
            handle.write("\t".join(str(row[key]) for key in keys) + "\t" + kind_of(row) + "\n")
    return judged, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="folder of the case folders")
    parser.add_argument("--logs", required=True, help="folder of the runs' NAME.log and NAME.status")
    parser.add_argument("names", nargs="+", help="cases that were run")
    arguments = parser.parse_args()

    failed = []
    judged_total = 0
    miss_total = 0
    for name in arguments.names:
        problems = []
        try:
            case = Case(os.path.join(arguments.cases, name))
            rows, lanes, problems = read_log(os.path.join(arguments.logs, name + ".log"), case)
            with open(os.path.join(arguments.logs, name + ".status")) as handle:
                status = handle.read().strip()
            if status != "0":
                problems.append("the bench exited with status %s" % status)
            problems += check_counts(case, rows, lanes)
            problems += check_times(rows)
            judged, misses = judge(name, case, rows, arguments.logs)
        except (Problem, OSError, model.PatternError) as error:
            problems.append(str(error))
            judged, misses = [], []
        if not judged:
            problems.append("no row was judged")
        for problem in problems:
            print("  %s: %s" % (name, problem))
        judged_total += len(judged)
        miss_total += len(misses)
        if problems or misses:
            failed.append(name)
        print()

    if failed:
        print("FAIL settle bound: %d misses in %d judged rows, %s failed" % (miss_total, judged_total, ", ".join(failed)))
        return 1
    print("PASS settle bound: %d judged rows of %s" % (judged_total, ", ".join(arguments.names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
