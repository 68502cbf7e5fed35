#!/usr/bin/env python3
"""Copy a netlist with one scan flop's SI moved back onto its own D net."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "scan"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--level", default="pme_lane")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--cells", action="append", default=[], help="cell models (ports only)")
    args = parser.parse_args()

    # The flop halfway along the chain, found by the same trace as the check
    modules = scan_chains.parse_modules(args.netlist)
    masters = {}
    for path in args.cells:
        masters.update(scan_chains.parse_modules(path, headers_only=True))
    design = scan_chains.Design(modules, masters)
    chain = design.trace(args.level, "scan_out[%d]" % args.chain)
    flops = [name for name, pin, _ in chain["path"] if pin == "SI"]
    if chain["error"] or len(flops) < 3:
        sys.exit("chain %d does not trace cleanly: %s" % (args.chain, chain["error"]))
    victim = flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    escaped = re.escape("\\" + victim + " ") if re.search(r"[^A-Za-z0-9_]", victim) else re.escape(victim) + r"\s"
    match = re.search(r"\bSDF\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit("instance %s not found in the text" % victim)
    body = match.group(1)
    data = re.search(r"\.D\(([^()]*)\)", body).group(1)
    broken = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % data.replace("\\", "\\\\"), body)
    text = text[:match.start(1)] + broken + text[match.end(1):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print("chain %d: SI of %s (stage %d of %d) now on its D net %s" % (
        args.chain, victim, len(flops) - flops.index(victim), len(flops), data.strip()))


if __name__ == "__main__":
    main()
