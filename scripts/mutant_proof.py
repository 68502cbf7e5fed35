#!/usr/bin/env python3
"""Surviving mutants: equivalence proofs at the modules' ports, and bench runs for those that tests kill."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/mutants"
FOLDERS = ("common", "lane", "manager", "top", "macros")

# Clock gate for the proofs. clk2fflogic turns the cell's latch into a mux
# on its enable, which closes a loop through any gated register that feeds
# its own gate's enable (the batch cutter's row registers do). The latch
# holds while CLK is high, so GCLK is taken from the value the latch held
# one step before, which is the same function without the loop.
ICG_MODEL = """module ICGx1_ASAP7_75t_R (
    output GCLK,
    input ENA,
    input SE,
    input CLK
);
    reg held;
    wire latched = CLK ? held : (ENA | SE);
    always @($global_clock) held <= latched;
    assign GCLK = CLK & held;
endmodule
"""

# Memories, gated clocks and the clock gate's latch are turned into logic on
# a global clock before the start is set, since SBY's own steps for them
# would leave it undefined. Out-of-range selects read 0 in both copies, as in
# simulation. A comparison starts from zeros, and a site proof from any state,
# since its assertion waits for the first reset.
SBY_SCRIPT = """[options]
mode prove
{depth}aigsmt z3
timeout {seconds}

[engines]
{engine}

[script]
read_rtlil {design}
read -formal proof.sv
prep -top proof
memory_map
opt -full
techmap
opt -fast
clk2fflogic
{start}opt_clean

[files]
{design}
proof.sv
"""

# A lemma that comes with helper invariants is proved by k-induction. The
# invariants hold it inductive over two clock cycles, which six steps of the
# clk2fflogic model cover, while PDR works through its many assertions one at
# a time and does not finish.
INDUCTION_DEPTH = 6


def sources(rtl):
    return [path for folder in FOLDERS for path in sorted((rtl / folder).glob("*.v"))]


def read_module(rtl, module, name, base, references=False):
    """Slang reads the sources when a lemma names signals inside the module's instances. The
    paths count from base, the folder that Yosys runs in, since Yosys names cells and wires
    after them: a proof then meets the same design, and takes the same time, in any --out."""
    files = " ".join(os.path.relpath(path.resolve(), base.resolve()) for path in sources(rtl))
    reader = f"read_slang {files} --top {module}" if references else f"read_verilog -sv -formal {files}"
    return (f"read_verilog -formal icg_model.v\n{reader}\nhierarchy -top {module}\n"
            f"proc\nflatten\nopt_clean\nrename {module} {name}\ndesign -stash {name}\n")


def copy_rtl(folder, patch=None):
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    if patch:
        # Without fuzz, so that a patch whose context the RTL has left fails
        # rather than landing on a line that merely looks alike
        with open(patch) as text:
            done = subprocess.run(["patch", "-s", "-p1", "--fuzz=0", "-d", str(rtl)], stdin=text, capture_output=True,
                                  text=True)
        if done.returncode:
            raise RuntimeError(f"{patch.name} does not apply: {done.stdout.strip()} {done.stderr.strip()}")
    return rtl


def add_lemma(rtl, module, lemma, kind):
    """The lemma's lines go in at the end of the module, as assertions or assumptions."""
    matches = [path for path in sources(rtl) if f"module {module} " in path.read_text()
               or f"module {module}(" in path.read_text()]
    if len(matches) != 1:
        raise RuntimeError(f"module {module} is not in exactly one file")
    text = matches[0].read_text()
    end = text.rstrip().rfind("endmodule")
    body = lemma if kind == "assert" else lemma.replace("assert (", "assume (")
    matches[0].write_text(text[:end] + body + "endmodule\n")


def checks(design, module, flavor):
    cells = json.loads(design.read_text())["modules"][module]["cells"].values()
    return sum(cell["type"] == f"${flavor}" or (cell["type"] == "$check" and
               cell["parameters"].get("FLAVOR") == flavor) for cell in cells)


def wrapper(ports, copies):
    """Copies side by side, reset in the first cycle, all outputs of the first two compared at once."""
    inputs = [(name, port) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, port) for name, port in ports.items() if port["direction"] == "output"]
    if "clk" not in ports or "rst_n" not in ports:
        raise RuntimeError("the module has no clk or rst_n port")

    def width(port):
        bits = len(port["bits"])
        return f"[{bits - 1}:0] " if bits > 1 else ""

    lines = ["module proof ("]
    lines.append(",\n".join(f"    input {width(port)}{name}" for name, port in inputs))
    lines.append(");")
    lines.append("    reg started = 1'b0;")
    lines.append("    always @(posedge clk) started <= 1'b1;")
    lines.append("    wire reset_n = rst_n && started;")
    for copy in copies:
        for name, port in outputs:
            lines.append(f"    wire {width(port)}{copy}_{name};")
        links = [f".{name}({'reset_n' if name == 'rst_n' else name})" for name, _ in inputs]
        links += [f".{name}({copy}_{name})" for name, _ in outputs]
        lines.append(f"    {copy} u_{copy} (" + ", ".join(links) + ");")
    if len(copies) == 2:
        # One assertion over every output. ABC's PDR shares its time among
        # the properties by the wall clock, so with one assertion for each
        # output the verdict hung on the machine's load (freed_keeps_in_use
        # was proved in 450 s in some runs and undecided after 1800 s in
        # others, on equal design files).
        names = [name for name, _ in outputs]
        gold = ", ".join(f"gold_{name}" for name in names)
        gate = ", ".join(f"gate_{name}" for name in names)
        lines.append(f"    always @* assert ({{{gold}}} == {{{gate}}});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(folder, script, seconds, copies, zero_start=True, induction=False):
    """Yosys reads the copies, SBY proves; PASS, FAIL, TIMEOUT (no verdict, or an induction that
    does not close) or ERROR with a note."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "icg_model.v").write_text(ICG_MODEL)
    (folder / "read.ys").write_text(script + "write_json design.json\nwrite_rtlil design.il\n")
    done = subprocess.run(["yosys", "-q", "-l", "read.log", "-s", "read.ys"], cwd=folder, capture_output=True, text=True)
    if done.returncode:
        return "ERROR", f"Yosys cannot read the design; see {folder / 'read.log'}"
    design = json.loads((folder / "design.json").read_text())["modules"]
    (folder / "proof.sv").write_text(wrapper(design[copies[0]]["ports"], copies))
    start = "setundef -zero -init\n" if zero_start else ""
    engine = "smtbmc yices" if induction else "abc pdr"
    depth = f"depth {INDUCTION_DEPTH}\n" if induction else ""
    (folder / "proof.sby").write_text(SBY_SCRIPT.format(seconds=seconds, design="design.il", start=start,
                                                        engine=engine, depth=depth))
    try:
        done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                              timeout=seconds + 120)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", f"no verdict after {seconds} s"
    (folder / "sby.log").write_text(done.stdout + done.stderr)
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split() if status_file.exists() else []
    verdict = status[0] if status else "ERROR"
    if verdict == "FAIL":
        trace = sorted((folder / "proof").glob("engine_*/trace*.vcd"))
        return "FAIL", f"trace {trace[0] if trace else 'not written'}"
    if verdict in ("PASS", "TIMEOUT"):
        return verdict, f"after {seconds} s" if verdict == "TIMEOUT" else ""
    if verdict == "UNKNOWN" and induction:
        return "TIMEOUT", f"the induction does not close in {INDUCTION_DEPTH} steps"
    return "ERROR", f"SBY ended with {' '.join(status) or 'no status'}; see {folder / 'sby.log'}"


def changed_statement(body, mark):
    """One side of a hunk's changed statement on one line: from the line after the last ';' before
    the first change to the first ';' from the last change on, or None if that spans statements."""
    changed = [index for index, line in enumerate(body) if line[:1] in ("-", "+")]
    side = [(index, line[1:]) for index, line in enumerate(body) if line[:1] in (" ", mark)]
    first = sum(index < changed[0] for index, _ in side)
    last = max(first, sum(index <= changed[-1] for index, _ in side) - 1)
    lines = [line for _, line in side]
    if last >= len(lines):
        return None
    while first > 0 and ";" not in lines[first - 1]:
        first -= 1
    while last < len(lines) - 1 and ";" not in lines[last]:
        last += 1
    if any(";" in line for line in lines[first:last]):
        return None
    return " ".join(line.strip() for line in lines[first:last + 1])


def site_lemma(patch):
    """For a patch that changes the driver of one wire, on one line or several: the new driver equals
    the old one."""
    lines = patch.read_text().splitlines()
    hunks = []
    for line in lines:
        if line.startswith("@@"):
            hunks.append([])
        elif hunks and line[:1] in (" ", "-", "+") and not line.startswith(("---", "+++")):
            hunks[-1].append(line)
    hunks = [body for body in hunks if any(line[:1] in ("-", "+") for line in body)]
    driver = re.compile(r"\s*(?:wire|assign)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+);\s*")
    old = new = None
    if len(hunks) == 1:
        old_text = changed_statement(hunks[0], "-")
        new_text = changed_statement(hunks[0], "+")
        old = driver.fullmatch(old_text) if old_text else None
        new = driver.fullmatch(new_text) if new_text else None
    if not old or not new or old[1] != new[1]:
        raise RuntimeError(f"{patch.name} does not change the driver of exactly one wire")
    return ("\n    reg site_reset_seen = 1'b0;\n    always @(posedge clk) if (!rst_n) site_reset_seen <= 1'b1;\n"
            f"    always @* if (site_reset_seen) assert ({new[1]} == ({new[2]}));\n")


def proved_lemma(folder, module, lemma, top, seconds, zero_start=True, helper=None):
    """The lemma's assertions, added to module, proved on the original with top as the design,
    together with the helper's assertions in top."""
    rtl = copy_rtl(folder)
    add_lemma(rtl, module, lemma, "assert")
    if helper:
        add_lemma(rtl, top, helper, "assert")
    script = read_module(rtl, top, "dut", folder, references=bool(helper)) + "design -copy-from dut -as dut dut\n"
    verdict, text = prove(folder, script, seconds, ["dut"], zero_start, induction=bool(helper))
    if (folder / "design.json").exists() and checks(folder / "design.json", "dut", "assert") == 0:
        return "ERROR", "the lemma adds no assertion"
    return verdict, text


def equivalence(name, module, folder, seconds, form):
    """Ports of the mutated module against the original, or one of the reduced forms."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # A site proof shows that the patched driver equals the original one in
    # every state of the original module that follows a reset, from any
    # start. The patch changes nothing else, so the mutant then steps
    # through the same states. Invariants of the module that make the site
    # inductive come from <case>.site.lemma and are proved with it.
    if form == "site":
        lemma = site_lemma(CASES / f"{name}.patch")
        helper_file = CASES / f"{name}.site.lemma"
        helper = helper_file.read_text() if helper_file.exists() else None
        verdict, text = proved_lemma(folder / "site", module, lemma, module, seconds, zero_start=False,
                                     helper=helper)
        if verdict == "PASS":
            return "PROVED", "the patched driver equals the original in every state after a reset"
        if verdict == "FAIL":
            return "UNDECIDED", "the patched driver differs in a reachable state; " + text
        return ("UNDECIDED" if verdict == "TIMEOUT" else "ERROR"), text

    # The case's lemma is first proved on the original inside the module
    # that the form names, and then constrains the original side of the
    # comparison. Invariants that make it inductive go in the enclosing
    # module and are proved with it, but are not assumed in the comparison.
    gold = copy_rtl(folder / "gold")
    gate = copy_rtl(folder / "gate", CASES / f"{name}.patch")
    if form:
        lemma = (CASES / f"{name}.lemma").read_text()
        helper_file = CASES / f"{name}.{form}.lemma"
        helper = helper_file.read_text() if helper_file.exists() else None
        verdict, text = proved_lemma(folder / "lemma", module, lemma, form, seconds, helper=helper)
        if verdict == "FAIL":
            return "UNDECIDED", f"the lemma fails in {form}; {text}"
        if verdict != "PASS":
            return ("UNDECIDED" if verdict == "TIMEOUT" else "ERROR"), f"lemma in {form}: {text}"
        add_lemma(gold, module, lemma, "assume")

    script = read_module(gold, module, "gold", folder / "pair") + read_module(gate, module, "gate", folder / "pair")
    script += "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
    verdict, text = prove(folder / "pair", script, seconds, ["gold", "gate"])
    if form and (folder / "pair" / "design.json").exists() and \
            checks(folder / "pair" / "design.json", "gold", "assume") == 0:
        return "ERROR", "the lemma adds no assumption to the original"
    if verdict == "PASS":
        return "PROVED", "no output differs in any reachable state" + (f" (lemma proved in {form})" if form else "")
    if verdict == "FAIL":
        return "DIFFERS", "an output differs; " + text
    return ("UNDECIDED" if verdict == "TIMEOUT" else "ERROR"), text


def build_bench(rtl, folder, jobs):
    """The top's bench on one copy of the RTL, built as sign-off's RTL runs are."""
    design = json.loads((ROOT / "designs/pme_top.json").read_text())
    files = [str(rtl / name[4:]) if name.startswith("rtl/") else str(ROOT / name)
             for name in design["files"] + design["bench"]["files"]]
    files += [str(path) for path in sorted((rtl / "macros").glob("*.v"))]
    files.append(str(ROOT / "tb/cells/ICGx1_ASAP7_75t_R.v"))
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "pme_tb", "--prefix", "Vbench", "-o", "bench", "--Mdir", str(folder / "obj"),
               f"-I{ROOT / 'tb'}"] + files
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            return None
        if subprocess.run(["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", f"-j{jobs}",
                           "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], stdout=log, stderr=subprocess.STDOUT).returncode:
            return None
    return folder / "obj" / "bench"


def bench_run(bench, arguments, log):
    """True when the run ends with BENCH PASS and nothing failed."""
    period = json.loads((ROOT / "designs/pme_top.json").read_text())["clocks"][0]["period_ns"]
    command = [str(bench), "+verilator+seed+1"] + arguments.split() + [f"+period_ns={period}"]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        log.write_text("no verdict after 600 s\n")
        return False
    log.write_text(done.stdout + done.stderr)
    failed = any(word in done.stdout for word in ("BENCH FAIL", "ERROR at", "%Error", "%Fatal"))
    return done.returncode == 0 and not failed and "BENCH PASS" in done.stdout.splitlines()


def killed(name, folder, arguments, original, jobs):
    """The patched RTL must fail the named run, and the frozen RTL pass it."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if original is None:
        return "ERROR", "the bench does not build on the frozen RTL"
    bench = build_bench(copy_rtl(folder, CASES / f"{name}.patch"), folder, jobs)
    if bench is None:
        return "ERROR", f"the bench does not build on the patched RTL; see {folder / 'build.log'}"
    if not bench_run(original, arguments, folder / "frozen.log"):
        return "ERROR", f"run {arguments} fails on the frozen RTL; see {folder / 'frozen.log'}"
    if bench_run(bench, arguments, folder / "patched.log"):
        return "SURVIVES", f"run {arguments} passes with the patch"
    first = next((line for line in (folder / "patched.log").read_text().splitlines()
                  if line.startswith(("ERROR at", "BENCH FAIL"))), "no verdict line")
    return "KILLED", f"run {arguments} fails: {first[:100]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("cases", nargs="*", help="case names (default: every case)")
    parser.add_argument("--out", default="build/checks/mutant_proof")
    parser.add_argument("--seconds", type=int, default=1800, help="time allowed for each proof")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs for the bench")
    args = parser.parse_args()

    table = []
    for line in (CASES / "cases.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, module, expected, *rest = line.split()
            if not args.cases or name in args.cases:
                table.append((name, module, expected, " ".join(rest)))
    if not table:
        raise SystemExit("no such case")

    out = ROOT / args.out
    original = None
    if any(expected == "KILLED" for _, _, expected, _ in table):
        original = build_bench(ROOT / "rtl", out / "frozen", args.jobs)

    misses = 0
    for name, module, expected, extra in table:
        try:
            if expected == "KILLED":
                verdict, text = killed(name, out / name, extra, original, args.jobs)
            else:
                verdict, text = equivalence(name, module, out / name, args.seconds, extra or None)
        except (OSError, RuntimeError, KeyError, ValueError) as error:
            verdict, text = "ERROR", str(error)
        ok = verdict == expected
        misses += not ok
        print(f"{name:24} {module:22} {expected:9} {verdict:9} {'ok' if ok else 'MISS'}  {text}", flush=True)
    print(f"{misses} cases missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
