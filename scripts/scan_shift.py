#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ("6_final", "5_route", "4_cts", "3_place")
SHIFT_PERIOD_PS = 10000
PARTITION = "lookup_partition"
TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class ScanError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def run(command, log, timeout, **options):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise ScanError(f"{command[0]} failed with {result.returncode}, see {log}\n{tail}")
    return time.time() - started


# Netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or value is not None and item[1] != value:
            raise ScanError(f"{self.path}: expected {value or 'a token'} near token {self.position}, found {item[1]!r}")
        self.position += 1
        return item[1]

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            count = int(width) if width else 32
            number = int(digits[1:].replace("_", ""), base) if re.fullmatch(r"[0-9a-fA-F_]+", digits[1:]) else 0
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(count))]
        if kind != "name":
            raise ScanError(f"{self.path}: unexpected {value!r} in a connection")
        self.take()
        if self.peek()[1] == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ScanError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            else:
                cell = word
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)


def read_netlist(path):
    parser = Parser(Path(path).read_text(), path)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    return modules


# Liberty

def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return Path(path).read_text()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ScanError("unterminated liberty group")


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    if re.search(r"[^\sA-Za-z0-9_()]", expression):
        raise ScanError(f"liberty function {function!r} is outside the evaluated subset")
    return bool(eval(expression, {"__builtins__": {}}, dict(values)))


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        for pin, pin_body in re.findall(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, flags=re.S):
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                self.inputs.append(pin)
            elif direction and direction.group(1) == "output":
                self.outputs[pin] = function.group(1) if function else None
        self.gate = "clock_gating_integrated_cell" in body
        self.flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, flags=re.S)
        self.buffer = self.buffer_kind()
        self.scan = self.scan_kind()

    def buffer_kind(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.gate:
            return None
        function = next(iter(self.outputs.values())) or ""
        function = function.replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        source = self.inputs[0]
        if function == source:
            return "buffer"
        if function in (f"!{source}", f"!({source})", f"{source}'"):
            return "inverter"
        return None

    def scan_kind(self):
        """Output pin and inversion from SI to it while SE is high, or None."""
        if not self.flop or "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        state, state_inverse, group = self.flop.groups()
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group).group(1)
        results = []
        for scan_in in (False, True):
            values = {pin: False for pin in self.inputs}
            values.update(SE=True, SI=scan_in)
            stored = evaluate(next_state, values)
            for pin, function in self.outputs.items():
                if function:
                    output = evaluate(function, {state: stored, state_inverse: not stored})
                    results.append((pin, scan_in, output))
        for pin in self.outputs:
            pairs = [(scan_in, output) for name, scan_in, output in results if name == pin]
            if len(pairs) == 2 and all(output == scan_in for scan_in, output in pairs):
                return pin, False
            if len(pairs) == 2 and all(output != scan_in for scan_in, output in pairs):
                return pin, True
        raise ScanError(f"{self.name}: no output follows SI while SE is high")


def read_cells(files, names):
    cells = {}
    sources = defaultdict(list)
    for path in files:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            if match.group(1) in names and match.group(1) not in cells:
                cells[match.group(1)] = Cell(match.group(1), group_body(text, match.start()))
                sources[path].append(match.group(1))
    return cells, sources


def flow_liberty(config, work_home, variables):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "-f", f"{flow_home}/Makefile", f"DESIGN_CONFIG={config}",
               f"WORK_HOME={work_home}", f"FLOW_HOME={flow_home}"] + variables + ["print-LIB_FILES"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    lines = [line for line in result.stdout.splitlines() if line.startswith("LIB_FILES:")]
    if result.returncode != 0 or not lines:
        raise ScanError(f"the flow gave no LIB_FILES for {config}:\n{result.stderr[-2000:]}")
    files = lines[-1].split()[1:]
    missing = [path for path in files if not Path(path).exists()]
    if missing:
        raise ScanError("missing liberty files: " + " ".join(missing))
    return files


# Chain tracing

class Level:
    """One module's connectivity with the classes of its cells."""

    def __init__(self, module, cells, children):
        self.module = module
        self.parent = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        for left, right in module.aliases:
            self.union(left, right)
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                bus = len(bits) > 1 or cell in children and pin in children[cell].module.ranges
                for index, bit in enumerate(bits):
                    pin_bit = self.pin_bit(cell, pin, index, len(bits), children) if bus else pin
                    self.loads[self.find(bit)].append((name, pin_bit))
        self.cells = cells
        self.children = children
        self.port_nets = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.port_nets.setdefault(self.find(bit), []).append((bit, direction))

    def pin_bit(self, cell, pin, index, width, children):
        if cell in children and pin in children[cell].module.ranges:
            return children[cell].module.bits(pin)[index]
        return f"{pin}[{width - 1 - index}]"

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net_of(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        if pin_bit in pins and len(pins[pin_bit]) == 1:
            return self.find(pins[pin_bit][0])
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            names = self.children[cell].module.bits(match.group(1)) if cell in self.children \
                else [f"{match.group(1)}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            if pin_bit in names:
                return self.find(bits[names.index(pin_bit)])
        return None

    def stage_ends(self, net):
        """Scan loads reached from a net through buffers and inverters."""
        ends = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit, direction in self.port_nets.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    ends.append(("port", bit, inversions))
            for instance, pin in self.loads.get(net, []):
                cell = self.module.instances[instance][0]
                if cell in self.children:
                    if pin.startswith("scan_in["):
                        ends.append(("child", (instance, pin), inversions))
                    continue
                kind = self.cells[cell]
                if kind.scan and pin == "SI":
                    ends.append(("flop", instance, inversions))
                elif kind.buffer and pin == kind.inputs[0]:
                    output = self.net_of(instance, next(iter(kind.outputs)))
                    if output:
                        pending.append((output, inversions + (kind.buffer == "inverter")))
        return ends

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        net = self.find(start)
        where = start
        length = 0
        inversions = 0
        flops = []
        visited = set()
        while True:
            ends = self.stage_ends(net)
            if not ends:
                raise ScanError(f"{self.module.name} chain {chain} breaks after {where}: no scan input or scan_out port follows")
            if len(ends) > 1:
                listed = ", ".join(str(end[1]) for end in ends[:4])
                raise ScanError(f"{self.module.name} chain {chain} forks after {where} into {listed}")
            kind, target, stage_inversions = ends[0]
            inversions += stage_inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise ScanError(f"{self.module.name} chain {chain} ends at {target}, not at scan_out[{chain}]")
                if not flops:
                    raise ScanError(f"{self.module.name} chain {chain} holds no scan flop")
                return {"length": length, "inversions": inversions, "flops": flops}
            if target in visited:
                raise ScanError(f"{self.module.name} chain {chain} loops at {target}")
            visited.add(target)
            if kind == "flop":
                cell = self.module.instances[target][0]
                pin, inverting = self.cells[cell].scan
                net = self.net_of(target, pin)
                length += 1
                inversions += inverting
                flops.append(target)
                if net is None:
                    raise ScanError(f"{self.module.name} chain {chain} stops at {target}, whose {pin} is open")
            else:
                instance, pin = target
                child = self.children[self.module.instances[instance][0]]
                index = int(pin[len("scan_in["):-1])
                inner = child.chains[index]
                length += inner["length"]
                inversions += inner["inversions"]
                flops += [f"{instance}/{flop}" for flop in inner["flops"]]
                net = self.net_of(instance, f"scan_out[{index}]")
                if net is None:
                    raise ScanError(f"{self.module.name} chain {chain} stops at {instance}, whose scan_out[{index}] is open")
            where = target if kind == "flop" else f"{target[0]}/{target[1]}"

    def trace_all(self):
        if "scan_in" not in self.module.ranges and "scan_in" not in self.module.ports:
            raise ScanError(f"{self.module.name} has no scan_in port")
        count = len(self.module.bits("scan_in"))
        self.chains = [self.trace(chain) for chain in range(count)]

        # Every scan flop on exactly one chain
        on_chain = set()
        for chain in self.chains:
            on_chain.update(chain["flops"])
        expected = set()
        for name, (cell, _) in self.module.instances.items():
            if cell in self.children:
                expected.update(f"{name}/{flop}" for flop in self.children[cell].all_flops)
            elif self.cells[cell].scan:
                expected.add(name)
        self.all_flops = expected
        if on_chain != expected:
            missing = sorted(expected - on_chain)
            raise ScanError(f"{self.module.name}: {len(missing)} scan flops on no chain, first {missing[:3]}")
        return self.chains


# Simulation

def write_wrapper(path, module, chains):
    clocks = [port for port, direction in module.ports.items() if direction == "input" and re.fullmatch(r"(\w+_)?clk", port)]
    if not clocks:
        raise ScanError(f"{module.name} has no clock input")
    lines = [f"// Generated by scripts/scan_shift.py: scan shift wrapper of {module.name}", "",
             "module scan_dut (", "  input clock,", "  input scan_en,", "  input test_mode,",
             f"  input [{chains - 1}:0] scan_in,", f"  output [{chains - 1}:0] scan_out", ");", "",
             f"  {module.name} u_design ("]
    connections = []
    for port, direction in module.ports.items():
        if port in clocks:
            value = "clock"
        elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        else:
            width = len(module.bits(port))
            value = f"{{{width}{{1'b1}}}}" if port.endswith("rst_n") else f"{width}'d0"
        connections.append(f"    .{port}({value})")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return clocks


def write_models(path, sources, names, log):
    script = [f"read_liberty -ignore_miss_func {library}" for library in sources]
    script += [f"select {' '.join(sorted(names))}", f"write_verilog -noattr -selected {path}"]
    script_path = Path(path).with_suffix(".ys")
    script_path.write_text("\n".join(script) + "\n")
    seconds = run(["yosys", "-q", "-s", str(script_path)], log, 600)
    written = set(re.findall(r"^module (\w+)", Path(path).read_text(), flags=re.M))
    if written != set(names):
        raise ScanError("yosys wrote no model for " + " ".join(sorted(set(names) - written)))
    Path(path).write_text(f"// Generated by scripts/scan_shift.py with yosys read_liberty\n" + Path(path).read_text())
    return seconds


def make_stimulus(chains, longest, seed):
    length = longest + 64
    generator = random.Random(seed)
    first = [[generator.randint(0, 1) for _ in range(length)] for _ in range(chains)]
    second = [[1 - bit for bit in pattern] for pattern in first]
    flush = [[0] * (longest + 1) for _ in range(chains)]
    return [first[chain] + second[chain] + flush[chain] for chain in range(chains)], length


def compare(streams, responses, traced, pattern_length):
    failures = []
    compared = 2 * pattern_length
    for chain, info in enumerate(traced):
        length = info["length"]
        parity = info["inversions"] % 2
        wrong = []
        for cycle in range(length, length + compared):
            expected = streams[chain][cycle - length] ^ parity
            seen = responses[cycle][chain]
            if seen != str(expected):
                wrong.append((cycle, expected, seen))
        if wrong:
            cycle, expected, seen = wrong[0]
            status = f"{len(wrong)} bits wrong, first at cycle {cycle} (expected {expected}, saw {seen})"
            failures.append(chain)
        else:
            status = "ok"
        say(f"chain {chain}: {length} flops, {info['inversions']} inversions, {compared} bits compared, {status}")
    return failures


def simulate(args, out, sources, traced, chains):
    longest = max(info["length"] for info in traced)
    streams, pattern_length = make_stimulus(chains, longest, args.seed)
    cycles = len(streams[0])
    with open(out / "stimulus.txt", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    say(f"shifting {cycles} cycles at {SHIFT_PERIOD_PS} ps: a {pattern_length}-bit random pattern per chain, "
        f"its complement and a flush")

    testbench = ROOT / "tests/scan/scan_tb.sv"
    plusargs = [f"+stimulus={out / 'stimulus.txt'}", f"+response={out / 'response.txt'}"]
    response = out / "response.txt"
    if response.exists():
        response.unlink()
    if args.simulator == "icarus":
        binary = out / "scan.vvp"
        seconds = run(["iverilog", "-g2012", "-s", "scan_tb", f"-Pscan_tb.CHAINS={chains}", f"-Pscan_tb.CYCLES={cycles}",
                       f"-Pscan_tb.PERIOD={SHIFT_PERIOD_PS}", "-o", str(binary), str(testbench)] + [str(path) for path in sources],
                      out / "compile.log", 1800)
        say(f"compiled with iverilog in {seconds:.1f} s")
        seconds = run(["vvp", "-n", str(binary)] + plusargs, out / "simulate.log", 1800)
    else:
        build = out / "verilator"
        seconds = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--top-module", "scan_tb", f"-GCHAINS={chains}", f"-GCYCLES={cycles}", f"-GPERIOD={SHIFT_PERIOD_PS}",
                       "--Mdir", str(build), "-o", "scan_sim", str(testbench)] + [str(path) for path in sources],
                      out / "compile.log", 3600, env=dict(os.environ, MAKEFLAGS="-j4"))
        say(f"compiled with verilator in {seconds:.1f} s")
        seconds = run([str(build / "scan_sim")] + plusargs, out / "simulate.log", 1800)
    say(f"simulated in {seconds:.1f} s")

    if not response.exists():
        raise ScanError(f"the simulation wrote no {response}")
    responses = [line.strip()[::-1] for line in response.read_text().splitlines()]
    if len(responses) != cycles or any(len(line) != chains for line in responses):
        raise ScanError(f"{response} holds {len(responses)} lines, {cycles} of {chains} bits expected")
    return compare(streams, responses, traced, pattern_length)


# Flow

def latest_database(results):
    for stage in STAGES:
        path = Path(results) / f"{stage}.odb"
        if path.exists():
            return path
    raise ScanError(f"no placed database ({', '.join(STAGES)}) in {results}")


def write_netlist(database, netlist, log):
    seconds = run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/scan_shift.tcl")], log, 600,
                  env=dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist)))
    say(f"wrote {netlist.name} from {database} in {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a placed level")
    parser.add_argument("--level", required=True, choices=(PARTITION, "firefinch_dfa"))
    parser.add_argument("--results", required=True, help="the level's flow results folder")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--work-home", required=True, help="the level's flow work folder")
    parser.add_argument("--flow-variable", action="append", default=[], metavar="NAME=VALUE",
                        help="setting for the flow when it lists its liberty files")
    parser.add_argument("--partition-results", help="the partition's flow results folder, for the top")
    parser.add_argument("--netlist", help="simulate this netlist instead of the level's latest database")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Netlists of the level and the partition under it
    netlists = {}
    if args.netlist:
        netlists[args.level] = Path(args.netlist)
        say(f"using the netlist {args.netlist}")
    else:
        netlists[args.level] = out / f"{args.level}.v"
        write_netlist(latest_database(args.results), netlists[args.level], out / f"{args.level}_netlist.log")
    if args.level != PARTITION:
        if args.partition_netlist:
            netlists[PARTITION] = Path(args.partition_netlist)
        elif args.partition_results:
            netlists[PARTITION] = out / f"{PARTITION}.v"
            write_netlist(latest_database(args.partition_results), netlists[PARTITION], out / f"{PARTITION}_netlist.log")
        else:
            raise ScanError("the top needs --partition-results or --partition-netlist")

    modules = {}
    for level, path in netlists.items():
        parsed = read_netlist(path)
        if level not in parsed:
            raise ScanError(f"{path} defines no module {level}")
        modules[level] = parsed[level]
        say(f"read {path.name}: {len(parsed[level].instances)} instances")

    # Cells used and their liberty
    models = {path.stem for path in (ROOT / "models").glob("*.sv")}
    used = set()
    for module in modules.values():
        used.update(cell for cell, _ in module.instances.values())
    used -= set(modules)
    liberty = flow_liberty(Path(args.config).resolve(), Path(args.work_home).resolve(), args.flow_variable)
    cells, sources = read_cells(liberty, used - models)
    cells.update((name, Cell(name, "")) for name in used & models)
    unknown = sorted(used - set(cells))
    if unknown:
        raise ScanError("no liberty cell for " + " ".join(unknown[:5]))
    gates = sorted(name for name in used if cells[name].gate)
    unmodelled = [name for name in gates if name not in ("ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L")]
    if unmodelled:
        raise ScanError("no clock gate model for " + " ".join(unmodelled))
    macros = sorted(name for name in used if name in models)
    standard = sorted(used - set(macros) - set(gates))
    say(f"{len(standard)} standard cells from {len(sources)} liberty files, {len(gates)} clock gates, "
        f"macros {' '.join(macros) or 'none'}")

    # Chains from scan_in to scan_out
    levels = {}
    if PARTITION in modules:
        levels[PARTITION] = Level(modules[PARTITION], cells, {})
        levels[PARTITION].trace_all()
    if args.level != PARTITION:
        levels[args.level] = Level(modules[args.level], cells, {PARTITION: levels[PARTITION]})
        levels[args.level].trace_all()
    traced = levels[args.level].chains
    for name, level in levels.items():
        say(f"{name}: {len(level.chains)} chains, {len(level.all_flops)} scan flops in all")
        for index, chain in enumerate(level.chains):
            say(f"{name} chain {index}: {chain['length']} flops, {chain['inversions']} inversions, "
                f"first {chain['flops'][0]}, last {chain['flops'][-1]}")

    # Models, wrapper and simulation
    model_path = out / "cells.v"
    library_files = [path for path in sources if any(cell in standard for cell in sources[path])]
    seconds = write_models(model_path, library_files, standard, out / "models.log")
    say(f"wrote {len(standard)} cell models in {seconds:.1f} s")
    write_wrapper(out / "scan_dut.v", modules[args.level], len(traced))
    simulation_sources = [out / "scan_dut.v", model_path, ROOT / "tests/scan/icg_model.v"]
    simulation_sources += [ROOT / "models" / f"{name}.sv" for name in macros]
    simulation_sources += list(netlists.values())
    failures = simulate(args, out, simulation_sources, traced, len(traced))

    elapsed = time.time() - started
    if failures:
        listed = " ".join(str(chain) for chain in failures)
        say(f"FAIL: {args.level} lost the pattern on chain {listed} ({elapsed:.0f} s)")
        return 1
    say(f"PASS: {args.level}, {len(traced)} chains shifted both patterns ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        say(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
