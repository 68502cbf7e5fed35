#!/usr/bin/env python3
"""Scan chain tracing and shift checking on gate-level netlists."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<other>.)",
    re.S,
)

DIRECTIONS = ("input", "output", "inout")
NON_INVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "const":
            value = re.sub(r"\s", "", value)
        elif kind == "other":
            kind = value
        tokens.append((kind, value))
    return tokens


def const_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + b.lower() for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.nets = set()
        self.path = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, kind=None):
        token = self.peek()
        if kind is not None and token[0] != kind:
            raise SyntaxError("expected %s, found %r" % (kind, token[1]))
        self.position += 1
        return token

    def skip_to(self, kind):
        while self.peek()[0] not in (kind, "eof"):
            self.position += 1
        self.position += 1

    def range(self):
        self.take("[")
        msb = int(self.take("number")[1])
        self.take(":")
        lsb = int(self.take("number")[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if kind == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[0] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return const_bits(value)
        if kind == "number":
            self.take()
            return const_bits("32'd" + value)
        if kind == ")":
            return []
        name = self.take("name")[1]
        if self.peek()[0] == "[":
            self.take()
            high = int(self.take("number")[1])
            if self.peek()[0] == ":":
                self.take()
                low = int(self.take("number")[1])
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)

    def declaration(self, module, direction):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        span = None
        if self.peek()[0] == "[":
            span = self.range()
        while True:
            name = self.take("name")[1]
            module.nets.add(name)
            if direction:
                module.direction[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if span:
                module.ranges[name] = span
            if self.peek()[0] != ",":
                break
            if self.peek(1)[1] in DIRECTIONS:
                break
            self.take()

    def module(self):
        self.take("name")
        module = Module(self.take("name")[1])
        if self.peek()[0] == "#":
            raise SyntaxError("parameterized module %s" % module.name)
        if self.peek()[0] == "(":
            self.take()
            while self.peek()[0] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.take()
                    self.declaration(module, value)
                elif kind == "name":
                    module.ports.append(self.take()[1])
                else:
                    self.take()
        self.skip_to(";")
        while True:
            kind, value = self.peek()
            if kind == "eof":
                raise SyntaxError("module %s has no end" % module.name)
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
                self.skip_to(";")
            elif value in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None)
                self.skip_to(";")
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(target[::-1], source[::-1]))
            elif kind == "name" and self.peek(1)[0] == "name" and self.peek(2)[0] == "(":
                self.instance(module)
            else:
                self.skip_to(";")

    def instance(self, module):
        master = self.take("name")[1]
        name = self.take("name")[1]
        self.take("(")
        pins = {}
        while self.peek()[0] == ".":
            self.take()
            pin = self.take("name")[1]
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[0] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def parse_modules(path, headers_only=False):
    with open(path) as handle:
        text = handle.read()
    if headers_only:
        return parse_headers(text)
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] != "eof":
        if parser.peek()[1] == "module":
            module = parser.module()
            module.path = path
            modules[module.name] = module
        else:
            parser.take()
    return modules


def rename_instances(text, names):
    """Instances that share a net's name get a suffix, which Verilog needs."""
    keywords = r"(?!(?:wire|input|output|inout|reg|assign)\b)"
    for name in names:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            written = re.escape(name) + r"(?=\s*\()"
            renamed = name + "_cell"
        else:
            written = re.escape("\\" + name) + r"(?=\s)"
            renamed = "\\" + name + "_cell"
        pattern = r"(?m)^(\s*" + keywords + r"[A-Za-z_][A-Za-z0-9_$]*\s+)" + written
        text, count = re.subn(pattern, lambda match: match.group(1) + renamed, text)
        if count != 1:
            raise ValueError("instance %s found %d times" % (name, count))
    return text


def parse_headers(text):
    """Ports and directions of behavioural modules, bodies skipped."""
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        tokens = tokenize(body)
        module = Module(tokens[0][1])
        direction = None
        span = None
        index = 1
        while index < len(tokens):
            kind, value = tokens[index]
            index += 1
            if value in DIRECTIONS:
                direction = value
                span = None
            elif kind == ";":
                direction = None
            elif kind == "[" and direction:
                limits = ["", ""]
                part = 0
                while tokens[index][0] != "]":
                    if tokens[index][0] == ":":
                        part = 1
                    else:
                        limits[part] += tokens[index][1]
                    index += 1
                index += 1
                span = tuple(eval_constant(limit) for limit in limits)
            elif kind == "name" and direction and value not in ("wire", "reg", "logic", "signed"):
                module.direction[value] = direction
                if value not in module.ports:
                    module.ports.append(value)
                if span:
                    module.ranges[value] = span
        modules[module.name] = module
    return modules


def eval_constant(text):
    if not re.fullmatch(r"[0-9+\-*/ ()]+", text):
        raise ValueError("range %s" % text)
    return int(eval(text))


class Design:
    """Netlist modules with cell and macro directions, traced per module."""

    def __init__(self, modules, masters):
        self.modules = modules
        self.masters = masters
        self.drivers = {}
        self.chain_cache = {}
        self.clock_cache = {}

    def master(self, name):
        return self.modules.get(name) or self.masters.get(name)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for index, (master_name, name, pins) in enumerate(module.instances):
            master = self.master(master_name)
            if master is None:
                continue
            for pin, nets in pins.items():
                if master.direction.get(pin) != "output":
                    continue
                for pin_bit, net in zip(master.bits(pin), nets):
                    if not net.startswith("'"):
                        drivers[net] = ("cell", index, pin_bit)
        self.drivers[module.name] = drivers
        return drivers

    def pin_net(self, module, index, pin_bit):
        master_name, _, pins = module.instances[index]
        master = self.master(master_name)
        pin = pin_bit.split("[")[0]
        nets = pins.get(pin)
        if nets is None:
            return None
        bits = master.bits(pin)
        return nets[bits.index(pin_bit)] if pin_bit in bits else None

    def scan_flops(self, module_name):
        """Scan flops in a module, those of its partitions included."""
        module = self.modules[module_name]
        total = 0
        for master_name, _, _ in module.instances:
            if SCAN_FLOP.match(master_name):
                total += 1
            elif master_name in self.modules:
                total += self.scan_flops(master_name)
        return total

    def trace(self, module_name, output_bit):
        """Walk back from a scan output to the scan input that feeds it."""
        key = (module_name, output_bit)
        if key in self.chain_cache:
            return self.chain_cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        chain = {"flops": 0, "parity": 0, "start": None, "clocks": set(), "error": None, "path": []}
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                chain["error"] = "loop at net %s" % net
                break
            seen.add(net)
            if net.startswith("'"):
                chain["error"] = "constant %s" % net[1:]
                break
            driver = drivers.get(net)
            if driver is None:
                chain["error"] = "net %s has no driver" % net
                break
            if driver[0] == "port":
                chain["start"] = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, index, pin_bit = driver
            master_name, name, pins = module.instances[index]
            if master_name in self.modules:
                inner = self.trace(master_name, pin_bit)
                chain["path"].append((name, pin_bit, inner["flops"]))
                if inner["error"]:
                    chain["error"] = "%s: %s" % (name, inner["error"])
                    break
                chain["flops"] += inner["flops"]
                chain["parity"] ^= inner["parity"]
                for clock in inner["clocks"]:
                    chain["clocks"].add(self.clock_root(module, self.pin_net(module, index, clock)))
                net = self.pin_net(module, index, inner["start"])
            elif SCAN_FLOP.match(master_name):
                chain["flops"] += 1
                chain["parity"] ^= 1 if pin_bit == "QN" else 0
                chain["clocks"].add(self.clock_root(module, self.pin_net(module, index, "CLK")))
                chain["path"].append((name, "SI", 1))
                net = self.pin_net(module, index, "SI")
            elif NON_INVERTING.match(master_name) or INVERTING.match(master_name):
                chain["parity"] ^= 1 if INVERTING.match(master_name) else 0
                net = self.pin_net(module, index, "A")
            else:
                chain["error"] = "passes through %s (%s)" % (name, master_name)
                break
            if net is None:
                chain["error"] = "%s (%s) has an open input" % (name, master_name)
                break
        chain["clocks"] = sorted(chain["clocks"])
        self.chain_cache[key] = chain
        return chain

    def clock_root(self, module, net):
        """The input port behind a clock net, through buffers and clock gates."""
        key = (module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        drivers = self.driver_map(module)
        root = "?"
        current = net
        for _ in range(64):
            if current is None or current.startswith("'"):
                break
            driver = drivers.get(current)
            if driver is None:
                break
            if driver[0] == "port":
                root = driver[1]
                break
            if driver[0] == "assign":
                current = driver[1]
                continue
            _, index, _ = driver
            master_name = module.instances[index][0]
            master = self.master(master_name)
            inputs = [pin for pin, direction in master.direction.items() if direction == "input"]
            if "CLK" in inputs:
                current = self.pin_net(module, index, "CLK")
            elif len(inputs) == 1:
                current = self.pin_net(module, index, inputs[0])
            else:
                root = "?" + master_name
                break
        self.clock_cache[key] = root
        return root


def load_design(args):
    modules = {}
    for path in args.netlist:
        modules.update(parse_modules(path))
    masters = {}
    for path in args.cells:
        masters.update(parse_modules(path, headers_only=True))
    return modules, masters


def command_prepare(args):
    modules, masters = load_design(args)
    if args.level not in modules:
        sys.exit("no module %s in the netlists" % args.level)
    top = modules[args.level]

    # Cells with no model: physical-only cells get empty stubs, and every
    # clock gate the behaviour of the x1 model
    used = set()
    for module in modules.values():
        used.update(master for master, _, _ in module.instances)
    missing = sorted(used - set(modules) - set(masters))
    stubs = ["// Generated by scripts/scan/scan_chains.py: cells with no Liberty function\n"]
    icg_model = next((name for name in masters if name.startswith("ICGx1_")), None)
    for name in missing:
        if re.match(r"^(TAPCELL|FILLER|DECAP|FILL)", name):
            stubs.append("module %s ();\nendmodule\n" % name)
        elif name.startswith("ICG") and icg_model:
            stubs.append(
                "module %s (output GCLK, input ENA, input SE, input CLK);\n"
                "    %s u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                "endmodule\n" % (name, icg_model)
            )
        else:
            sys.exit("no simulation model for cell %s" % name)
    stub_text = "\n".join(stubs)
    with open(args.stubs, "w") as handle:
        handle.write(stub_text)
    masters.update(parse_headers(stub_text))
    design = Design(modules, masters)

    # A net and an instance of the same name are legal in the database but
    # not in Verilog, so such instances are renamed in a copy for simulation
    sources = []
    for path in dict.fromkeys(module.path for module in modules.values()):
        clashes = set()
        for module in modules.values():
            if module.path == path:
                clashes.update(name for _, name, _ in module.instances if name in module.nets)
                copy_name = module.name + ".renamed.v"
        if not clashes:
            sources.append(path)
            continue
        with open(path) as handle:
            text = rename_instances(handle.read(), sorted(clashes))
        copy = os.path.join(os.path.dirname(args.sources), copy_name)
        with open(copy, "w") as handle:
            handle.write(text)
        sources.append(copy)
        print("NOTE %s: %d instances share a net's name (%s), renamed in %s" % (
            path, len(clashes), sorted(clashes)[0], copy))
    with open(args.sources, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # Chains: scan_out[i] is fed from scan_in[i]
    outputs = [bit for bit in top.port_bits("output") if bit.startswith("scan_out[")]
    outputs.sort(key=lambda bit: int(bit[9:-1]))
    chains = []
    for output in outputs:
        index = int(output[9:-1])
        chain = design.trace(args.level, output)
        expected = "scan_in[%d]" % index
        error = chain["error"]
        if not error and chain["start"] != expected:
            error = "starts at %s" % chain["start"]
        if not error and chain["flops"] == 0:
            error = "no scan flops"
        if not error and len(chain["clocks"]) != 1:
            error = "mixes clocks %s" % ", ".join(chain["clocks"])
        chains.append({
            "index": index,
            "length": chain["flops"],
            "parity": chain["parity"],
            "clock": chain["clocks"][0] if len(chain["clocks"]) == 1 else None,
            "error": error,
            "through": [name for name, pin, _ in chain["path"] if pin != "SI"],
        })

    clocks = [port for port in ("clk", "pclk") if port in top.direction]
    result = {
        "level": args.level,
        "chains": chains,
        "clocks": clocks,
        "scan_flops": design.scan_flops(args.level),
    }
    with open(args.chains, "w") as handle:
        json.dump(result, handle, indent=1)

    # Testbench wrapper with the level's own ports
    ties = {"rst_n": "1'b1", "presetn": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}
    lines = [
        "// Generated by scripts/scan/scan_chains.py for %s" % args.level,
        "module scan_dut (",
        "    input clk,",
        "    input pclk,",
        "    input [%d:0] scan_in," % (len(outputs) - 1),
        "    output [%d:0] scan_out" % (len(outputs) - 1),
        ");",
        "",
        "    %s u_level (" % args.level,
    ]
    connections = []
    for port in top.ports:
        if port in ("clk", "pclk", "scan_in", "scan_out"):
            connections.append("        .%s(%s)" % (port, port))
        elif top.direction.get(port) == "input":
            width = len(top.bits(port))
            connections.append("        .%s(%s)" % (port, ties.get(port, "%d'b0" % width)))
        else:
            connections.append("        .%s()" % port)
    lines.append(",\n".join(connections))
    lines += ["    );", "", "endmodule", ""]
    with open(args.wrapper, "w") as handle:
        handle.write("\n".join(lines))

    for chain in chains:
        print("chain %2d: %5d flops, parity %d, clock %s%s" % (
            chain["index"], chain["length"], chain["parity"], chain["clock"],
            ", " + chain["error"] if chain["error"] else ""))
    print("scan flops in %s: %d, on chains: %d" % (
        args.level, result["scan_flops"], sum(chain["length"] for chain in chains)))


def read_log(path, chains):
    """Per clock phase, the input and output sequence of every chain."""
    phases = defaultdict(lambda: ([[] for _ in range(chains)], [[] for _ in range(chains)]))
    if not os.path.exists(path):
        return phases
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                continue
            phase, _, inputs, outputs = fields
            stream_in, stream_out = phases[phase]
            for index in range(chains):
                stream_in[index].append(inputs[-1 - index])
                stream_out[index].append(outputs[-1 - index])
    return phases


def first_match(stream_in, stream_out):
    """Smallest delay and polarity at which the output repeats the input."""
    total = len(stream_in)
    for delay in range(total // 2 + 1):
        window = range(delay, total)
        for parity in (0, 1):
            expected = "01" if parity == 0 else "10"
            if all(stream_out[m] == expected[int(stream_in[m - delay])] for m in window):
                return delay, parity
    return None, None


def command_check(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    phases = read_log(args.log, len(chains)) if args.log else {}
    failures = 0
    for chain in chains:
        length = chain["length"]
        label = "%s scan_out[%d]" % (traced["level"], chain["index"])
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        phase = chain["clock"] or traced["clocks"][0]
        delay = parity = None
        if phase not in phases:
            problems.append("no shift on %s" % phase)
        else:
            stream_in, stream_out = phases[phase]
            stream_in = stream_in[chain["index"]]
            stream_out = stream_out[chain["index"]]
            fill = max(length, 1)
            unknown = [m for m in range(fill, len(stream_out)) if stream_out[m] not in "01"]
            if unknown:
                problems.append("%s on scan_out from cycle %d" % (stream_out[unknown[0]], unknown[0]))
            if len(stream_in) < 2 * length + 1:
                problems.append("only %d cycles shifted" % len(stream_in))
            delay, parity = first_match(stream_in, stream_out)
            if delay is None:
                problems.append("output never repeats the input")
            elif delay != length or parity != chain["parity"]:
                problems.append("simulated %d cycles parity %d, traced %d flops parity %d" % (
                    delay, parity, length, chain["parity"]))
        status = "FAIL" if problems else "PASS"
        failures += bool(problems)
        line = "%s %-22s length %5d parity %d clock %-5s simulated %s" % (
            status, label, length, chain["parity"], phase,
            "%d/%d" % (delay, parity) if delay is not None else "-")
        if chain["through"]:
            line += " through " + " ".join(chain["through"][::-1])
        if problems:
            line += ": " + "; ".join(problems)
        print(line)

    on_chains = sum(chain["length"] for chain in chains)
    if on_chains != traced["scan_flops"]:
        failures += 1
        print("FAIL %-22s %d scan flops, %d on chains" % (traced["level"], traced["scan_flops"], on_chains))
    else:
        print("PASS %-22s all %d scan flops on %d chains" % (traced["level"], on_chains, len(chains)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare", help="trace chains, write stubs and the testbench wrapper")
    prepare.add_argument("--level", required=True)
    prepare.add_argument("--netlist", action="append", default=[], required=True)
    prepare.add_argument("--cells", action="append", default=[], help="cell and macro models (ports only)")
    prepare.add_argument("--chains", required=True)
    prepare.add_argument("--stubs", required=True)
    prepare.add_argument("--wrapper", required=True)
    prepare.add_argument("--sources", required=True, help="list of netlists to simulate")

    check = commands.add_parser("check", help="compare the shift log with the traced chains")
    check.add_argument("--chains", required=True)
    check.add_argument("--log")

    args = parser.parse_args()
    if args.command == "prepare":
        command_prepare(args)
        return 0
    return command_check(args)


if __name__ == "__main__":
    sys.exit(main())
