#!/usr/bin/env python3
"""Scan shift simulation through every chain of one level's final netlist."""
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2"
PARTITION = "chan_group"
TOP = "snowbell"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = PDK / "sg13g2_sram/verilog"
HAND_MODELS = [ROOT / "tests/models/sg13g2_slgcp_1.v", ROOT / "tests/models/sg13g2_dllrq_1.v"]
THREADS = 2
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600
EXTRA_CYCLES = 256
SEED = 1

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
CLOCKS = {"clk", "pclk"}
RESETS = {"rst_n", "presetn"}
HELD_HIGH = {"scan_en", "test_mode"}


class ScanError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def tokenize(text):
    tokens = []
    for comment, escaped, word, symbol in TOKEN.findall(text):
        if comment:
            continue
        if escaped:
            tokens.append(escaped if PLAIN_NAME.match(escaped) else "\\" + escaped)
        else:
            tokens.append(word or symbol)
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ScanError(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    def expression(self, module):
        token = self.next()
        if token == "{":
            if self.tokens[self.position + 1] == "{":
                count = int(self.next())
                self.expect("{")
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise ScanError(f"netlist: bad concatenation near '{token}'")
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return module.bits(token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = self.next()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise ScanError(f"netlist: bad declaration of {name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.next()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances[name] = (cell, pins)

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            token = self.next()
            if token != "module":
                raise ScanError(f"netlist: expected a module, found '{token}'")
            module = Module(self.next())
            if self.peek() == "(":
                self.next()
                while True:
                    token = self.next()
                    if token == ")":
                        break
                    if token != ",":
                        module.ports.append(token)
            self.expect(";")
            while True:
                token = self.next()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    self.declaration(module, token)
                elif token == "assign":
                    left = self.expression(module)
                    self.expect("=")
                    right = self.expression(module)
                    self.expect(";")
                    if len(left) != len(right):
                        raise ScanError(f"netlist: assign of {len(right)} bits to {len(left)}")
                    module.assigns += zip(left, right)
                else:
                    self.instance(module, token)
            found[module.name] = module
        return found


def read_netlist(path):
    if not Path(path).is_file():
        raise ScanError(f"no netlist {path}")
    return Reader(tokenize(Path(path).read_text())).modules()


def cell_directions(model_files):
    directions = {}
    current = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")
    for path in model_files:
        for line in Path(path).read_text().splitlines():
            header = re.match(r"\s*module\s+(\w+)", line)
            if header:
                current = directions.setdefault(header.group(1), {})
                continue
            match = declaration.match(line)
            if match and current is not None:
                names = re.sub(r"\[[^]]*\]", "", match.group(2))
                for name in names.split(","):
                    current[name.strip()] = match.group(1)
    return directions


# Connectivity of one module

class Graph:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.forward = {}
        self.backward = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if cell in modules:
                    sub = modules[cell]
                    port_bits = sub.bits(pin)
                    if len(port_bits) != len(bits):
                        raise ScanError(f"{name}: {len(bits)} bits on {cell} port {pin} of {len(port_bits)}")
                    direction = sub.direction.get(pin)
                else:
                    port_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                    direction = cells.get(cell, {}).get(pin)
                for net, port_bit in zip(bits, port_bits):
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, port_bit))
                    elif direction == "output":
                        self.drivers[net] = (name, port_bit)
        for left, right in module.assigns:
            self.forward.setdefault(right, []).append(left)
            self.backward[left] = right

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def sinks(self, net, outputs):
        """Chain inputs reached from a net through buffers, inverters and assigns."""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            here, polarity = queue.pop()
            if here in outputs:
                found.append(("port", here, polarity))
            following = [(left, polarity) for left in self.forward.get(here, [])]
            for instance, pin in self.loads.get(here, []):
                cell = self.module.instances[instance][0]
                if BUFFER.match(cell) and pin == "A":
                    following.append((self.pin_net(instance, "X"), polarity))
                elif INVERTER.match(cell) and pin == "A":
                    following.append((self.pin_net(instance, "Y"), polarity ^ 1))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, polarity))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, polarity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), polarity))
            for next_net, next_polarity in following:
                if next_net is not None and next_net not in seen:
                    seen.add(next_net)
                    queue.append((next_net, next_polarity))
        return found

    def source(self, net):
        """Input port behind a net through buffers and inverters, with its inversion."""
        polarity = 0
        for _ in range(100):
            if net is None:
                return None, polarity
            if self.module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                return net, polarity
            if net in self.backward:
                net = self.backward[net]
                continue
            if net not in self.drivers:
                return None, polarity
            instance, pin = self.drivers[net]
            cell = self.module.instances[instance][0]
            if INVERTER.match(cell):
                polarity ^= 1
            elif not BUFFER.match(cell):
                return f"{cell} {instance}", polarity
            net = self.pin_net(instance, "A")
        return None, polarity


# Chain tracing

class Segment:
    """The part of a chain inside one module, from a scan input to a scan output port."""

    def __init__(self, start, end, steps, polarity):
        self.start = start
        self.end = end
        self.steps = steps
        self.polarity = polarity

    def flops(self, prefix=""):
        for kind, name, inner in self.steps:
            if kind == "flop":
                yield prefix + name
            elif kind == "partition":
                yield from inner.flops(f"{prefix}{name}/")

    def length(self):
        return sum(1 for _ in self.flops())

    def route(self):
        parts = []
        count = 0
        for kind, name, inner in self.steps:
            if kind == "flop":
                count += 1
                continue
            if count:
                parts.append(str(count))
                count = 0
            parts.append("latch" if kind == "latch" else f"{name} {inner.length()}")
        if count:
            parts.append(str(count))
        return " > ".join(parts) if parts else "empty"


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.graphs = {}
        self.segments = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.cells)
        return self.graphs[name]

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.segments:
            return self.segments[key]
        graph = self.graph(module_name)
        module = graph.module
        outputs = set(module.bits("scan_out"))
        steps = []
        seen = set()
        polarity = 0
        net = start
        while True:
            where = f"{module_name} from {start} after {sum(kind == 'flop' for kind, _, _ in steps)} flops"
            found = graph.sinks(net, outputs)
            if not found:
                raise ScanError(f"{where}: net {net} reaches no scan input or scan_out")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4])
                raise ScanError(f"{where}: net {net} forks to {names}")
            kind, name, step_polarity = found[0]
            polarity ^= step_polarity
            if kind == "port":
                segment = Segment(start, name, steps, polarity)
                self.segments[key] = segment
                return segment
            if kind == "partition":
                instance, pin = name
                cell = module.instances[instance][0]
                inner = self.trace(cell, pin)
                polarity ^= inner.polarity
                steps.append(("partition", instance, inner))
                port = inner.end.split("[")[0]
                net = module.instances[instance][1][port][self.modules[cell].bits(port).index(inner.end)]
                if instance in seen:
                    raise ScanError(f"{where}: {instance} entered twice")
                seen.add(instance)
                continue
            if name in seen:
                raise ScanError(f"{where}: loop at {name}")
            seen.add(name)
            steps.append((kind, name, None))
            net = graph.pin_net(name, "Q")
            if net is None:
                raise ScanError(f"{where}: {name} has no Q net")


def flop_counts(modules, name, prefix=""):
    """Scan flops, plain flops and latches in the hierarchy under a module."""
    scan, plain, latches = [], [], []
    for instance, (cell, _) in modules[name].instances.items():
        if SCAN_FLOP.match(cell):
            scan.append(prefix + instance)
        elif PLAIN_FLOP.match(cell):
            plain.append(prefix + instance)
        elif LATCH.match(cell):
            latches.append(prefix + instance)
        elif cell in modules:
            inner = flop_counts(modules, cell, f"{prefix}{instance}/")
            scan += inner[0]
            plain += inner[1]
            latches += inner[2]
    return scan, plain, latches


def check_lockup_latches(tracer, top, chains):
    """A latch open while clk is low, with its reset held off, follows every partition on a chain
    and stands in front of every partition that a chain does not enter from its scan input."""
    graph = tracer.graph(top)
    problems = []
    for segment in chains:
        steps = segment.steps
        for index, (kind, name, _) in enumerate(steps):
            if kind != "partition":
                continue
            if index > 0 and steps[index - 1][0] != "latch":
                problems.append(f"{segment.start}: no lockup latch in front of {name}")
            if index + 1 >= len(steps) or steps[index + 1][0] != "latch":
                problems.append(f"{segment.start}: no lockup latch after {name}")
    for segment in chains:
        for kind, name, _ in segment.steps:
            if kind != "latch":
                continue
            cell = graph.module.instances[name][0]
            if cell != "sg13g2_dllrq_1":
                problems.append(f"{name}: lockup latch is {cell}")
                continue
            source, polarity = graph.source(graph.pin_net(name, "GATE_N"))
            if source != "clk" or polarity:
                problems.append(f"{name}: GATE_N from {source}{' inverted' if polarity else ''}, not clk")
            reset = graph.pin_net(name, "RESET_B")
            driver = graph.drivers.get(reset, (None, None))[0]
            driver_cell = graph.module.instances[driver][0] if driver else None
            if reset != "1'b1" and driver_cell != "sg13g2_tiehi":
                problems.append(f"{name}: RESET_B not tied high")
    return problems


# Simulation

def write_models(build):
    models = build / "cells.v"
    hand = " ".join(path.stem for path in HAND_MODELS)
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func {LIBERTY}; delete {hand}; write_verilog -noattr {models}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode or not models.is_file():
        raise ScanError(f"yosys could not write cell models: {result.stderr.strip()[-400:]}")
    return models


def write_testbench(path, module, chains, cycles):
    connections = []
    for port in module.ports:
        if port in ("scan_in", "scan_out"):
            value = port
        elif module.direction.get(port) == "output":
            value = ""
        elif port in CLOCKS:
            value = "clock"
        elif port in RESETS:
            value = "reset_n"
        elif port in HELD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    last = chains - 1
    text = f"""// Made by scripts/scan_shift.py
module scan_tb;
  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic [{last}:0] scan_in = '0;
  wire [{last}:0] scan_out;
  logic [{last}:0] pattern [{cycles}];
  integer samples;
  string samples_file;

  {module.name} dut (
{(',' + chr(10)).join(connections)}
  );

  // Inputs change at the falling edge, outputs are read 1 ns before the rising edge
  initial begin
    if ($test$plusargs("reset_asserted")) reset_n = 1'b0;
    if (!$value$plusargs("samples=%s", samples_file)) samples_file = "samples.hex";
    $readmemh("pattern.hex", pattern);
    samples = $fopen(samples_file, "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #19;
      $fwrite(samples, "%h\\n", scan_out);
      #1 clock = 1'b1;
      #20 clock = 1'b0;
    end
    $fclose(samples);
    $finish;
  end
endmodule
"""
    path.write_text(text)


def build_simulation(build, sources, module, chains, cycles, pattern):
    write_testbench(build / "scan_tb.sv", module, chains, cycles)
    digits = (chains + 3) // 4
    (build / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in pattern))
    # DFG optimisation takes two thirds of the build on a flat gate netlist (260 s against 90 s at
    # the top), so it is switched off.
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "-fno-dfg", "--top-module", "scan_tb",
               "-Mdir", str(build / "obj"), "-o", "scan_tb"]
    command += [str(path) for path in sources] + [str(build / "scan_tb.sv")]
    executable = build / "obj/scan_tb"
    if executable.exists():
        executable.unlink()
    with open(build / "build.log", "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise ScanError(f"Verilator build over {BUILD_TIMEOUT} s")
    if not executable.is_file():
        errors = [line for line in (build / "build.log").read_text().splitlines() if line.startswith("%Error")]
        raise ScanError(f"Verilator build failed, see {build / 'build.log'}: {' '.join(errors[:3])}")
    return executable


def simulate(build, executable, name, cycles, options):
    samples_file = build / f"{name}.hex"
    if samples_file.exists():
        samples_file.unlink()
    with open(build / f"{name}.log", "w") as log:
        try:
            subprocess.run([str(executable), f"+samples={samples_file.name}"] + options, cwd=build,
                           stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise ScanError(f"simulation over {RUN_TIMEOUT} s")
    if not samples_file.is_file():
        raise ScanError(f"simulation wrote no samples, see {build / (name + '.log')}")
    lines = samples_file.read_text().split()
    if len(lines) != cycles:
        raise ScanError(f"simulation wrote {len(lines)} samples of {cycles}")
    if any(re.search(r"[^0-9a-fA-F]", line) for line in lines):
        raise ScanError("scan_out carries unknown bits")
    return [int(line, 16) for line in lines]


def compare(pattern, samples, chain, length, polarity):
    sent = [(word >> chain) & 1 for word in pattern]
    seen = [(word >> chain) & 1 for word in samples]
    wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != sent[cycle - length] ^ polarity]
    if not wrong:
        return None
    message = f"{len(wrong)} of {len(seen) - length} bits wrong, first at cycle {wrong[0]}"
    for delay in range(len(seen) - 64):
        for flip in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ flip for cycle in range(delay, len(seen))):
                return f"{message}, output matches a delay of {delay}{' inverted' if flip else ''}"
    if len(set(seen[length:])) == 1:
        return f"{message}, output stuck at {seen[-1]}"
    return f"{message}, output matches no delay"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("--netlist", type=Path, help="the level's netlist (default: its 6_final.v)")
    parser.add_argument("--partition", type=Path, help="the partition's netlist, for the top")
    parser.add_argument("--build", type=Path, help="work folder (default: build/scan/LEVEL)")
    args = parser.parse_args()

    level = args.level
    netlist = args.netlist or RESULTS / level / "base/6_final.v"
    partition = args.partition or RESULTS / PARTITION / "base/6_final.v"
    build = (args.build or ROOT / "build/scan" / level).resolve()
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        passed = run(level, netlist, partition, build)
    except (ScanError, OSError, subprocess.SubprocessError) as error:
        print(f"scan_shift {level}: {error}")
        passed = False
    print(f"scan_shift {level}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.1f} s")
    return 0 if passed else 1


def run(level, netlist, partition, build):
    sources = [netlist]
    if level == TOP:
        sources = [partition, netlist]
        for model in ("RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"):
            sources.append(SRAM / model)
    for path in sources + HAND_MODELS:
        if not Path(path).is_file():
            raise ScanError(f"missing {path}")
    print(f"scan_shift {level}: {' '.join(str(path) for path in sources[:2])}")

    # Chains from the netlist
    start = time.time()
    models = write_models(build)
    cells = cell_directions([models] + HAND_MODELS)
    modules = {}
    for path in sources[:2]:
        modules.update(read_netlist(path))
    if level not in modules:
        raise ScanError(f"no module {level} in the netlist")
    top = modules[level]
    unknown = {cell for module in modules.values() for cell, _ in module.instances.values()
               if cell not in modules and cell not in cells and not cell.startswith("RM_IHPSG13")}
    if unknown:
        raise ScanError(f"cells without a model: {' '.join(sorted(unknown))}")
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise ScanError("the level has no scan_in or scan_out bus")

    tracer = Tracer(modules, cells)
    chain_inputs = list(reversed(top.bits("scan_in")))
    chains = []
    passed = True
    for index, start_bit in enumerate(chain_inputs):
        try:
            segment = tracer.trace(level, start_bit)
        except ScanError as error:
            print(f"chain {index}: FAIL trace: {error}")
            passed = False
            chains.append(None)
            continue
        if segment.end != f"scan_out[{index}]":
            print(f"chain {index}: FAIL trace: ends at {segment.end}")
            passed = False
        for kind, name, inner in segment.steps:
            if kind == "partition" and (inner.start, inner.end) != (f"scan_in[{index}]", f"scan_out[{index}]"):
                print(f"chain {index}: FAIL trace: runs through {name} from {inner.start} to {inner.end}")
                passed = False
        chains.append(segment)
        inverted = " inverted" if segment.polarity else ""
        print(f"chain {index}: {segment.length()} flops{inverted} ({segment.route()})")

    scan, plain, latches = flop_counts(modules, level)
    traced = [flop for segment in chains if segment for flop in segment.flops()]
    unique = set(traced)

    # Flop count of each module instance against the netlist
    def part(flop):
        return flop.split("/")[0] if "/" in flop else level

    for name in sorted({part(flop) for flop in scan}, key=lambda name: (name != level, name)):
        on_chains = sum(1 for flop in unique if part(flop) == name)
        in_netlist = sum(1 for flop in scan if part(flop) == name)
        verdict = "" if on_chains == in_netlist else "FAIL count: "
        print(f"{verdict}{name}: {on_chains} flops on chains of {in_netlist} scan flops")
    print(f"flops: {len(traced)} traced, {len(unique)} distinct, {len(scan)} scan flops, "
          f"{len(plain)} plain flops, {len(latches)} latches")
    if len(unique) != len(traced) or unique != set(scan):
        missing = sorted(set(scan) - unique)
        print(f"FAIL count: {len(missing)} scan flops on no chain{': ' + ', '.join(missing[:5]) if missing else ''}")
        passed = False
    if plain:
        print(f"FAIL count: plain flops {', '.join(plain[:5])}")
        passed = False
    if level == TOP:
        problems = check_lockup_latches(tracer, level, [segment for segment in chains if segment])
        lockups = sum(1 for segment in chains if segment for kind, _, _ in segment.steps if kind == "latch")
        print(f"lockup latches: {lockups} on chains, {len(latches)} in the netlist")
        for problem in problems:
            print(f"FAIL latch: {problem}")
        if problems or lockups != len(latches):
            passed = False
    print(f"trace: {time.time() - start:.1f} s")
    if not passed:
        return False

    # Shift
    lengths = [segment.length() for segment in chains]
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(SEED)
    pattern = [generator.getrandbits(len(chains)) for _ in range(cycles)]
    start = time.time()
    executable = build_simulation(build, [models] + HAND_MODELS + sources, top, len(chains), cycles, pattern)
    print(f"simulation build: {time.time() - start:.1f} s")

    # The top must also shift with both resets asserted, since test_mode holds them off there
    runs = [("resets_inactive", [])]
    if level == TOP:
        runs.append(("resets_asserted", ["+reset_asserted"]))
    for name, options in runs:
        start = time.time()
        samples = simulate(build, executable, name, cycles, options)
        print(f"simulation {name}: {cycles} cycles in {time.time() - start:.1f} s")
        failures = 0
        for index, segment in enumerate(chains):
            fault = compare(pattern, samples, index, segment.length(), segment.polarity)
            if fault:
                failures += 1
                print(f"chain {index}: FAIL shift, {name}: {fault}")
            else:
                checked = cycles - segment.length()
                print(f"chain {index}: PASS shift, {name}: {checked} bits through {segment.length()} flops")
        print(f"shift {name}: {len(chains) - failures} of {len(chains)} chains pass")
        passed = passed and failures == 0
    return passed

if __name__ == "__main__":
    sys.exit(main())
