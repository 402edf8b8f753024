#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PDK_ROOT  = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR  = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SRAM_DIR  = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
BENCH     = os.path.join(ROOT, "tests", "scan", "scan_tb.v")

PARTITION_INSTANCES = ["u_part_nw", "u_part_ne", "u_part_sw", "u_part_se"]
PARTITION_CLOCKS    = ["clk_core", "clk_core", "clk_core", "clk_ingest"]
TOP_CLOCKS          = {16: "clk_apb", 17: "clk_core", 18: "clk_core", 19: "clk_ingest"}

# Two-flop reset synchronizers of each level, which test_mode bypasses and
# which must therefore shift like any other flop
SYNCHRONIZERS = {
    "vbf_partition": ["u_core_reset", "u_ingest_reset"],
    "vbf_top":       ["u_core_reset", "u_ingest_reset", "u_apb_reset", "u_seed_reset"],
}
SYNCHRONIZER_FLOPS = 2

# Bits shifted after the longest chain has filled, and the transitions that
# the compared bits of every chain must hold
TAIL_BITS       = 256
MIN_TRANSITIONS = 8
SIM_TIMEOUT_S   = 1800

# Patterned head of every input, no longer than the tail so that every flop
# sees it whole, and the rising and falling edges that each flop must see.
# The head alone gives 72 of each.
HEAD_BITS       = 192
MIN_EDGES       = 32

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
BUFFER      = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER    = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE  = re.compile(r"^sg13g2_s?lgcp_\d+$")
SCAN_FLOP   = re.compile(r"^sg13g2_sdf\w+$")
FLOP        = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+)$")

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\(\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)", re.S)


class SimError(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================

class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}
        self.loads = defaultdict(list)
        self.drivers = {}

    def root(self, net):
        path = []
        while net in self.parent and self.parent[net] != net:
            path.append(net)
            net = self.parent[net]
        for item in path:
            self.parent[item] = net
        return net

    def alias(self, left, right):
        a, b = self.root(left), self.root(right)
        if a != b:
            self.parent[a] = b

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, sized, number, mark = match.groups()
        if match.group(0)[:2] in ("//", "/*", "(*"):
            continue
        if escaped is not None:
            yield "id", escaped, match.span()
        elif word is not None:
            yield "id", word, match.span()
        elif sized is not None or number is not None:
            yield "num", sized or number, match.span()
        else:
            yield "mark", mark, match.span()


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8") as handle:
                self.text = handle.read()
        except OSError as error:
            raise SimError(f"{path}: cannot read ({error.strerror})")
        self.stream = tokens(self.text)
        self.current = next(self.stream, ("end", None, (len(self.text),) * 2))
        self.last_end = 0

    def peek(self):
        return self.current

    def take(self, value=None):
        token = self.current
        if token[0] == "end" or (value is not None and token[1] != value):
            line = self.text.count("\n", 0, token[2][0]) + 1
            raise SimError(f"{self.path}:{line}: expected '{value}', found '{token[1]}'")
        self.last_end = token[2][1]
        self.current = next(self.stream, ("end", None, (len(self.text),) * 2))
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def bounds(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first, with its span."""
        start = self.peek()[2][0]
        if self.peek()[1] == ")":
            return [], (start, start)
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)[0]
                if self.take()[1] == "}":
                    break
            return bits, (start, self.last_end)
        kind, value, _ = self.take()
        if kind == "num":
            width, _, digits = value.partition("'")
            return [f"'{digits}"] * max(1, int(width) if digits else 1), (start, self.last_end)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            bits = [f"{value}[{index}]" for index in range(high, low + step, step)]
        else:
            bits = module.bits(value)
        return bits, (start, self.last_end)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take()[1])
            self.skip_to(";")
            self.body(module)
            found[module.name] = module
        if not found:
            raise SimError(f"{self.path}: no module found")
        return found

    def body(self, module):
        while True:
            kind, value, span = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bounds = self.bounds() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if value in ("input", "output", "inout"):
                        for bit in module.bits(name):
                            module.ports[bit] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)[0]
                self.take("=")
                right = self.expression(module)[0]
                self.take(";")
                if len(left) != len(right):
                    raise SimError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                for a, b in zip(left, right):
                    module.alias(a, b)
            elif kind == "id":
                if self.peek()[1] == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take()[1], 0)
                instance = Instance(value, self.take()[1])
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits, where = self.expression(module)
                    self.take(")")
                    instance.spans[pin] = where
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance
            else:
                line = self.text.count("\n", 0, span[0]) + 1
                raise SimError(f"{self.path}:{line}: unexpected '{value}' in {module.name}")


def read_level(path, name, known=None):
    modules = Parser(path).modules()
    if name not in modules:
        raise SimError(f"{path}: no module {name} (found {', '.join(sorted(modules))})")
    module = modules[name]
    blocks = dict(known or {})
    blocks.update({other: modules[other] for other in modules if other != name})
    for instance in module.instances.values():
        for pin, net in instance.pins.items():
            if net.startswith("'"):
                continue
            root = module.root(net)
            base = pin.split("[")[0]
            output = base in OUTPUT_PINS
            if instance.cell in blocks:
                output = blocks[instance.cell].ports.get(pin) == "output"
            if output:
                module.drivers[root] = (instance, pin)
            else:
                module.loads[root].append((instance, pin))
    module.port_of = defaultdict(list)
    for port in module.ports:
        module.port_of[module.root(port)].append(port)
    return module


# ============================================================================
# Chain trace
# ============================================================================

class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.clocks = set()
        self.flops = []
        self.entries = {}


def clock_port(module, net, cache):
    """Port behind a clock net, through buffers, inverters and clock gates."""
    root = module.root(net)
    if root in cache:
        return cache[root]
    seen = []
    port = None
    while root not in seen:
        seen.append(root)
        inputs = [p for p in module.port_of.get(root, []) if module.ports[p] == "input"]
        if inputs:
            port = inputs[0]
            break
        if root in cache:
            port = cache[root]
            break
        driver = module.drivers.get(root)
        if driver is None:
            break
        instance, _ = driver
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            root = module.root(instance.pins.get("A", ""))
        elif CLOCK_GATE.match(instance.cell):
            root = module.root(instance.pins.get("CLK", ""))
        else:
            break
    for item in seen:
        cache[item] = port
    return port


def successors(module, net, inner):
    """Chain elements fed by a net, through buffers."""
    found = []
    stack = [module.root(net)]
    visited = set()
    while stack:
        root = stack.pop()
        if root in visited:
            continue
        visited.add(root)
        for port in module.port_of.get(root, []):
            if module.ports[port] == "output" and port.startswith("scan_out["):
                found.append(("port", port))
        for instance, pin in module.loads.get(root, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SCD":
                found.append(("flop", instance))
            elif instance.cell in inner and pin.startswith("scan_in["):
                found.append(("block", (instance, pin)))
            elif BUFFER.match(instance.cell) and pin == "A" and "X" in instance.pins:
                stack.append(module.root(instance.pins["X"]))
    return found


def describe(kind, item):
    if kind == "port":
        return item
    if kind == "flop":
        return item.name
    return f"{item[0].name}.{item[1]}"


def trace(module, inner=None):
    """Every chain from a scan_in bit of the module to a scan_out bit."""
    inner = inner or {}
    clocks = {}
    chains = {}
    problems = []
    on_chain = set()

    starts = sorted((p for p in module.ports if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    if not starts:
        raise SimError(f"{module.name}: no scan_in port")
    for start in starts:
        chain = Chain(start)
        chains[int(start[8:-1])] = chain
        net = start
        while True:
            found = successors(module, net, inner)
            if len(found) != 1:
                names = ", ".join(describe(kind, item) for kind, item in found)
                problems.append(f"chain from {start} meets {len(found)} successors after {chain.length} flops"
                                f" at net {module.root(net)}" + (f": {names}" if names else ""))
                break
            kind, item = found[0]
            if kind == "port":
                chain.end = item
                break
            if kind == "flop":
                if item.name in on_chain:
                    problems.append(f"chain from {start} meets {item.name} a second time")
                    break
                on_chain.add(item.name)
                chain.flops.append(item)
                chain.length += 1
                chain.clocks.add(clock_port(module, item.pins.get("CLK", ""), clocks))
                net = item.pins.get("Q", "")
                continue

            # A block's chain counts with the length traced inside it
            instance, pin = item
            block = inner[instance.cell].get(int(pin[8:-1]))
            if block is None or block.end is None:
                problems.append(f"chain from {start} enters {instance.name}.{pin}, which has no complete chain")
                break
            chain.length += block.length
            chain.entries[instance.name] = int(pin[8:-1])
            for port in block.clocks:
                chain.clocks.add(clock_port(module, instance.pins.get(port, ""), clocks))
            chain.flops.append(instance)
            net = instance.pins.get(block.end, "")

    # Flops off every chain, and scan enables
    for instance in module.instances.values():
        if FLOP.match(instance.cell) and instance.name not in on_chain:
            problems.append(f"{instance.cell} {instance.name} is on no chain")
        if SCAN_FLOP.match(instance.cell):
            if scan_enable(module, instance.pins.get("SCE", "")) != "scan_en":
                problems.append(f"SCE of {instance.name} is not driven from scan_en")
    return chains, problems


def scan_enable(module, net):
    root = module.root(net)
    for _ in range(64):
        inputs = [p for p in module.port_of.get(root, []) if module.ports[p] == "input"]
        if inputs:
            return inputs[0]
        driver = module.drivers.get(root)
        if driver is None or not BUFFER.match(driver[0].cell):
            return None
        root = module.root(driver[0].pins.get("A", ""))
    return None


# ============================================================================
# Chain report
# ============================================================================

REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+(scan_in\[\d+\])\s+->\s+(scan_out\[\d+\])\s*$")


def read_report(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SimError(f"{path}: cannot read ({error.strerror})")
    listed = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise SimError(f"{path}:{number}: unparsed line '{line}'")
        _, clock, length, start, end = match.groups()
        listed[start] = (clock, int(length), end)
    if not listed:
        raise SimError(f"{path}: no chain listed")
    return listed


def cross_check(level, chains, listed, expected_clocks, through=None):
    """Traced chains against the report and the specified clocks."""
    faults = []
    rows = []
    for index, chain in sorted(chains.items()):
        clock = expected_clocks.get(index)
        traced = "/".join(sorted(str(c) for c in chain.clocks)) or "none"
        if through and index in through:
            source = through[index]
        else:
            source = listed.get(chain.start)
        if source is None:
            faults.append(f"{level}: {chain.start} is not in the chain report")
            continue
        listed_clock, listed_length, listed_end = source
        rows.append((index, traced, chain.length, listed_length, chain.end))
        if chain.end != f"scan_out[{index}]" or chain.end != listed_end:
            faults.append(f"{level}: {chain.start} ends at {chain.end}, listed {listed_end}")
        if chain.length != listed_length:
            faults.append(f"{level}: {chain.start} holds {chain.length} flops, listed {listed_length}")
        if chain.clocks != {listed_clock} or listed_clock != clock:
            faults.append(f"{level}: {chain.start} clocked by {traced}, listed {listed_clock}, specified {clock}")
    for start in listed:
        if int(start[8:-1]) not in chains:
            faults.append(f"{level}: listed {start} is not a port")
    return rows, faults


# ============================================================================
# Simulation
# ============================================================================

def cell_models(out):
    """Kit cell models with a 0.1 ns clock-to-Q, in the run folder."""
    # Zero-delay flops race the clock tree in Icarus, where a flop behind a
    # clock buffer or gate samples its neighbour's new Q. A Q delay far below
    # the shift period removes the race and leaves the logic as it is.
    source = os.path.join(CELL_DIR, "sg13g2_stdcell.v")
    try:
        with open(source, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise SimError(f"{source}: cannot read ({error.strerror})")
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N),", r"\1buf #(0.1) (\2,", text, flags=re.M)
    if count == 0:
        raise SimError(f"{source}: no flop output found to delay")
    os.makedirs(out, exist_ok=True)
    target = os.path.join(out, "sg13g2_stdcell.v")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    return [target, os.path.join(CELL_DIR, "sg13g2_udp.v")]


def sram_models(netlists):
    """Kit SRAM models for every macro the netlists instantiate."""
    names = set()
    for path in netlists:
        with open(path, encoding="utf-8") as handle:
            names |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), flags=re.M))
    files = []
    for name in sorted(names):
        path = os.path.join(SRAM_DIR, f"{name}.v")
        if not os.path.exists(path):
            raise SimError(f"no model {path}")
        files.append(path)
        with open(path, encoding="utf-8") as handle:
            cores = set(re.findall(r"^\s*(SRAM_\w+)\s*#", handle.read(), flags=re.M))
        for core in cores:
            matches = []
            for candidate in sorted(os.listdir(SRAM_DIR)):
                with open(os.path.join(SRAM_DIR, candidate), encoding="utf-8") as handle:
                    if re.search(rf"^module\s+{core}\b", handle.read(), re.M):
                        matches.append(os.path.join(SRAM_DIR, candidate))
            if len(matches) != 1:
                raise SimError(f"{core}: {len(matches)} model files in {SRAM_DIR}")
            files.append(matches[0])
    return sorted(set(files), key=files.index)


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w", encoding="utf-8") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimError(f"{command[0]} timed out after {timeout} s, log {log}")
        except FileNotFoundError:
            raise SimError(f"{command[0]} not found")
    if result.returncode != 0:
        raise SimError(f"{command[0]} exited with {result.returncode}, log {log}")
    return time.monotonic() - start


# Icarus reports every conditional edge path of the kit's specify blocks and
# leaves it out. Timing is not simulated, so only these lines are allowed.
KNOWN_COMPILE = re.compile(r"^\S+:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")


def compile_sources(command, log):
    seconds = run(command, log, SIM_TIMEOUT_S)
    with open(log, encoding="utf-8") as handle:
        unexpected = [line.rstrip() for line in handle if line.strip() and not KNOWN_COMPILE.match(line.rstrip())]
    if unexpected:
        raise SimError(f"{len(unexpected)} compiler messages in {log}, first: {unexpected[0]}")
    return seconds


def chain_flops(chains, inner=None):
    """Hierarchical name and chain of every flop, in chain order."""
    flops = []
    for index, chain in sorted(chains.items()):
        for element in chain.flops:
            if SCAN_FLOP.match(element.cell):
                flops.append((index, [element.name]))
                continue
            block = (inner or {}).get(element.cell)
            if block is None:
                raise SimError(f"chain {index} holds {element.name}, which is neither a scan flop nor a block")
            for flop in block[chain.entries[element.name]].flops:
                flops.append((index, [element.name, flop.name]))
    return flops


def write_monitors(out, flops):
    """Edge monitor of the Q pin of every flop, for the bench to include."""
    path = os.path.join(out, "monitors.v")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n\n")
        handle.write("initial begin\n")
        for number, (index, _) in enumerate(flops):
            handle.write(f"  chain_of[{number}] = {index};\n")
        handle.write("end\n\n")
        for number, (_, names) in enumerate(flops):
            pin = "dut." + ".".join(f"\\{name} " for name in names) + ".Q"
            handle.write(f"always @({pin}) edge_seen({number}, {pin});\n")
    return path


def simulate(level, netlists, lengths, out, seed, flops):
    os.makedirs(out, exist_ok=True)
    lengths_file = os.path.join(out, "lengths.mem")
    with open(lengths_file, "w", encoding="utf-8") as handle:
        for index in range(len(lengths)):
            handle.write(f"{lengths[index]:x}\n")
    cycles = max(lengths.values()) + TAIL_BITS
    monitors = write_monitors(out, flops)

    image = os.path.join(out, "scan.vvp")
    command = ["iverilog", "-g2012", "-o", image, f"-DCYCLES={cycles}", f"-DSEED={seed}",
               f'-DLENGTHS="{lengths_file}"', f"-DHEAD_BITS={HEAD_BITS}", f"-DFLOPS={len(flops)}",
               f'-DMONITORS="{monitors}"']
    if level == "vbf_top":
        command.append("-DLEVEL_TOP")
    command += [BENCH, *netlists, *cell_models(os.path.join(out, "cells")), *sram_models(netlists)]
    compile_s = compile_sources(command, os.path.join(out, "compile.log"))

    log = os.path.join(out, "sim.log")
    sim_s = run(["vvp", "-n", image], log, SIM_TIMEOUT_S)
    os.remove(image)
    with open(log, encoding="utf-8") as handle:
        text = handle.read()

    results = {}
    for match in re.finditer(r"^scan_tb: chain (\d+) length (\d+) compared (\d+) transitions (\d+)"
                             r" mismatches (\d+) first (-?\d+)$", text, re.M):
        index, length, compared, transitions, mismatches, first = map(int, match.groups())
        results[index] = (length, compared, transitions, mismatches, first)
    edges = {}
    for match in re.finditer(r"^scan_tb: chain (\d+) fewest rises (-?\d+) at (-?\d+)"
                             r" fewest falls (-?\d+) at (-?\d+)$", text, re.M):
        index, rises, rise_at, falls, fall_at = map(int, match.groups())
        edges[index] = (rises, rise_at, falls, fall_at)
    done = re.search(r"^scan_tb: done after (\d+) cycles$", text, re.M)
    faults = []
    if not done:
        faults.append(f"{level}: bench did not finish, log {log}")
    for index, length in sorted(lengths.items()):
        if index not in results:
            faults.append(f"{level}: chain {index} has no result")
            continue
        got_length, compared, transitions, mismatches, first = results[index]
        if got_length != length or compared != cycles - length:
            faults.append(f"{level}: chain {index}: bench compared {compared} bits of a {got_length}-flop chain")
        elif mismatches:
            faults.append(f"{level}: chain {index} of {length} flops: {mismatches} of {compared} bits wrong,"
                          f" first at shift {first}")
        elif transitions < MIN_TRANSITIONS:
            faults.append(f"{level}: chain {index}: only {transitions} transitions among the compared bits,"
                          f" which decides nothing")
        if index not in edges or min(edges[index]) < 0:
            faults.append(f"{level}: chain {index} has no edge count")
            continue
        rises, rise_at, falls, fall_at = edges[index]
        if rises < MIN_EDGES:
            faults.append(f"{level}: chain {index}: flop {'.'.join(flops[rise_at][1])} rose {rises} times,"
                          f" fewer than {MIN_EDGES}")
        if falls < MIN_EDGES:
            faults.append(f"{level}: chain {index}: flop {'.'.join(flops[fall_at][1])} fell {falls} times,"
                          f" fewer than {MIN_EDGES}")
    return results, edges, faults, cycles, compile_s, sim_s


# ============================================================================
# Broken copy
# ============================================================================

def break_chain(path, chain, mode, out):
    """Netlist copy with one scan connection cut or two swapped."""
    flops = [f for f in chain.flops if SCAN_FLOP.match(f.cell)]
    if len(flops) < 3:
        raise SimError(f"{chain.start}: too few flops of this level to break")
    middle = len(flops) // 2
    first, second = flops[middle], flops[middle + 1]
    with open(path, encoding="utf-8") as handle:
        text = handle.read()

    # A cut ties one SCD low. A swap feeds the first flop its own Q and the
    # second the first's input, so the chain is one flop short.
    edits = []
    if mode == "cut":
        edits.append((first.spans["SCD"], "1'b0"))
        detail = f"SCD of {first.name} tied low"
    else:
        # An escaped name ends at white space, which the span leaves out.
        def connection(flop):
            value = text[slice(*flop.spans["SCD"])]
            return value + " " if value.startswith("\\") else value
        edits.append((first.spans["SCD"], connection(second)))
        edits.append((second.spans["SCD"], connection(first)))
        detail = f"SCD of {first.name} and {second.name} swapped"
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    os.makedirs(out, exist_ok=True)
    target = os.path.join(out, os.path.basename(path).replace(".v", f"_{mode}.v"))
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    return target, detail


# ============================================================================
# Levels
# ============================================================================

def snapshot(out, paths):
    """Copies of the inputs, which the layout flow may rewrite during a run."""
    inputs = os.path.join(out, "inputs")
    os.makedirs(inputs, exist_ok=True)
    copies = {}
    for role, path in paths.items():
        if not os.path.isfile(path):
            raise SimError(f"no {role} {path}")
        copies[role] = os.path.join(inputs, role.replace(" ", "_") + os.path.splitext(path)[1])
        shutil.copyfile(path, copies[role])
        print(f"scan_shift: {role} {path}")
    return copies


def check_partition(netlist, report):
    partition = read_level(netlist, "vbf_partition")
    chains, faults = trace(partition)
    rows, more = cross_check("vbf_partition", chains, read_report(report), dict(enumerate(PARTITION_CLOCKS)))
    return partition, chains, rows, faults + more


def check_top(netlist, report, partition, part_chains):
    top = read_level(netlist, "vbf_top", {"vbf_partition": partition})
    chains, faults = trace(top, {"vbf_partition": part_chains})

    # Chain 4p+c of the top is chain c of partition p and nothing else
    expected = dict(TOP_CLOCKS)
    through = {}
    width = len(PARTITION_CLOCKS)
    for position, name in enumerate(PARTITION_INSTANCES):
        for inner, clock in enumerate(PARTITION_CLOCKS):
            index = position * width + inner
            expected[index] = clock
            part = part_chains.get(inner)
            if part is None or index not in chains:
                faults.append(f"vbf_top: no chain {index} through {name}")
                continue
            through[index] = ("/".join(sorted(map(str, part.clocks))), part.length, f"scan_out[{index}]")
            entered = [element.name for element in chains[index].flops]
            if entered != [name]:
                faults.append(f"vbf_top: scan_in[{index}] passes {', '.join(entered) or 'nothing'}, not {name} alone")
    rows, more = cross_check("vbf_top", chains, read_report(report), expected, through)
    return top, chains, rows, faults + more


def print_faults(faults, shown=20):
    for fault in faults[:shown]:
        print(f"scan_shift: FAIL: {fault}", file=sys.stderr)
    if len(faults) > shown:
        print(f"scan_shift: FAIL: {len(faults) - shown} more faults", file=sys.stderr)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them.")
    parser.add_argument("--level", required=True, choices=["vbf_partition", "vbf_top"])
    parser.add_argument("--netlist", help="netlist with chains (default: placed netlist of the level)")
    parser.add_argument("--chains", help="chain report of the layout flow")
    parser.add_argument("--partition-netlist", help="partition netlist linked into the top")
    parser.add_argument("--partition-chains", help="chain report of the partition")
    parser.add_argument("--out", help="run folder (default: build/sim/scan/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="break_mode", choices=["cut", "swap"],
                        help="simulate a copy with one chain broken")
    parser.add_argument("--break-chain", type=int, help="chain to break (default: first chain of the level)")
    parser.add_argument("--trace-only", action="store_true", help="trace and cross-check without simulating")
    arguments = parser.parse_args()

    level = arguments.level
    pnr = os.path.join(ROOT, "build", "pnr")
    out = arguments.out or os.path.join(ROOT, "build", "sim", "scan", level)
    paths = {
        "netlist": arguments.netlist or os.path.join(pnr, level, "place.v"),
        "chains":  arguments.chains or os.path.join(pnr, level, "reports", "scan_chains.txt"),
    }
    if level == "vbf_top":
        paths["partition netlist"] = arguments.partition_netlist or os.path.join(pnr, "vbf_partition", "place.v")
        paths["partition chains"] = arguments.partition_chains or \
            os.path.join(pnr, "vbf_partition", "reports", "scan_chains.txt")
    started = time.monotonic()

    try:
        copies = snapshot(out, paths)
        if level == "vbf_partition":
            _, chains, rows, faults = check_partition(copies["netlist"], copies["chains"])
            netlists = [copies["netlist"]]
            own = sorted(chains)
        else:
            partition, part_chains, _, faults = check_partition(copies["partition netlist"],
                                                                copies["partition chains"])
            _, chains, rows, more = check_top(copies["netlist"], copies["chains"], partition, part_chains)
            faults += more
            netlists = [copies["netlist"], copies["partition netlist"]]
            own = sorted(TOP_CLOCKS)

        print(f"scan_shift: {level}: {len(chains)} chains traced in {time.monotonic() - started:.1f} s")
        print(f"  {'chain':>5}  {'clock':<12} {'traced':>7} {'listed':>7}  end")
        for index, clock, length, listed_length, end in rows:
            print(f"  {index:>5}  {clock:<12} {length:>7} {listed_length:>7}  {end}")
        for name in SYNCHRONIZERS[level]:
            found = [index for index in own for flop in chains[index].flops if flop.name.startswith(f"{name}/")]
            print(f"  reset synchronizer {name}: {len(found)} flops on chains {sorted(set(found))}")
            if len(found) != SYNCHRONIZER_FLOPS:
                faults.append(f"{level}: {len(found)} flops of {name} on chains, {SYNCHRONIZER_FLOPS} expected")

        if faults:
            print_faults(faults)
            return 1
        if arguments.trace_only:
            print(f"scan_shift: {level}: trace PASS")
            return 0

        if arguments.break_mode:
            index = own[0] if arguments.break_chain is None else arguments.break_chain
            if index not in own:
                raise SimError(f"chain {index} is not a chain of {level}'s own netlist")
            netlists[0], detail = break_chain(netlists[0], chains[index], arguments.break_mode, out)
            print(f"scan_shift: simulating a copy with chain {index} broken: {detail}")

        lengths = {index: chain.length for index, chain in chains.items()}
        flops = chain_flops(chains, {"vbf_partition": part_chains} if level == "vbf_top" else None)
        for index, chain in chains.items():
            counted = sum(1 for number, _ in flops if number == index)
            if counted != chain.length:
                raise SimError(f"chain {index}: {counted} flops named for a {chain.length}-flop chain")
        results, edges, faults, cycles, compile_s, sim_s = simulate(level, netlists, lengths, out,
                                                                    arguments.seed, flops)
    except SimError as error:
        print(f"scan_shift: FAIL: {level}: {error}", file=sys.stderr)
        return 1

    print(f"scan_shift: {level}: {cycles} shift cycles, {HEAD_BITS} of them patterned,"
          f" compile {compile_s:.1f} s, simulation {sim_s:.1f} s")
    print(f"  fewest edges of any flop of a chain, {MIN_EDGES} of each required")
    for index, (length, compared, transitions, mismatches, first) in sorted(results.items()):
        rises, _, falls, _ = edges.get(index, (-1, -1, -1, -1))
        print(f"  chain {index:>2}: {length:>5} flops, {compared:>5} bits compared,"
              f" {transitions:>4} transitions, {mismatches} wrong, fewest rises {rises:>4}, fewest falls {falls:>4}")
    if faults:
        print_faults(faults)
        return 1
    print(f"scan_shift: {level}: PASS in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
