#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Text views, checks and manifest of the hand-off package
# ============================================================================

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_cells import NetlistError, count  # noqa: E402
from memory_mapping import MAPPING, rst_table  # noqa: E402
import scan_shift  # noqa: E402
from compare_builds import undated  # noqa: E402

LEVELS  = ("vbf_partition", "vbf_top")
CORNERS = ("slow", "typ", "fast")
MODES   = ("func", "shift")

# Capacitance of each corner against the nominal extraction, as sign-off
# scales it
CAP_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}


class HandoffError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise HandoffError(f"{path}: cannot read ({error.strerror})")


def banner(name, description):
    rule = "# " + "=" * 76
    return [rule, f"# {name}", f"# {description}", rule]


# ============================================================================
# Parasitics
# ============================================================================

def scale_spef(source, target, corner):
    """Nominal SPEF with its capacitance unit scaled to the corner."""
    unit = f"*C_UNIT {CAP_SCALE[corner]} PF\n"
    found = 0
    try:
        with open(source, encoding="utf-8") as reader, open(target, "w", encoding="utf-8") as writer:
            for line in reader:
                if line.startswith("*C_UNIT"):
                    if line.strip() != "*C_UNIT 1 PF":
                        raise HandoffError(f"{source}: '{line.strip()}' is not the nominal '*C_UNIT 1 PF'")
                    line = unit
                    found += 1
                elif line.startswith("*DATE "):
                    line = '*DATE ""\n'
                writer.write(line)
    except OSError as error:
        raise HandoffError(f"{error.filename}: {error.strerror}")
    if found != 1:
        raise HandoffError(f"{source}: {found} '*C_UNIT' lines, one expected")


# ============================================================================
# Constraints
# ============================================================================

SOURCE_LINE  = re.compile(r"^\s*source\s+(\S+)\s*$")
EDGE_LINE    = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
LOOP_LINE    = re.compile(r"^(\s*)foreach\s+(\w+)\s+\[list((?:\s+\$\w+)+)\]\s*\{\s*$")
DELAY_LINE   = re.compile(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s.*)$")
BOUND        = re.compile(r"(-max|-min)(\s+)(-?\d+(?:\.\d+)?)")
DRIVER_LINE  = re.compile(r"^\s*set_driving_cell\s")
VARIABLE_SET = re.compile(r"^\s*(?:set|lappend)\s+(\w+)\s|^\s*foreach\s+(\w+)\s")
VARIABLE_USE = re.compile(r"\$(?:\{([^}]+)\}|(:{0,2}\w+(?:::\w+)*))")


def read_measure(path):
    """References {clock: (pin, early, late, mean)} and slacks {port: (max, min, kind of path)}."""
    references = {}
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 6:
            clock, pin = fields[1], fields[2]
            if clock in references:
                raise HandoffError(f"{path}:{number}: {clock} has two reference registers")
            references[clock] = (pin, float(fields[3]), float(fields[4]), float(fields[5]))
        elif fields[0] == "slack" and len(fields) == 5:
            slacks[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        else:
            raise HandoffError(f"{path}:{number}: unparsed line '{line}'")
    if not slacks:
        raise HandoffError(f"{path}: no port slack")
    return references, slacks


def shifted(command, bound, value, reference):
    """A port budget counted from the reference register, as a delay from the clock port.

    The timer takes the reference's late arrival for -max and its early one
    for -min, on inputs and outputs alike. An input delay adds it, and an
    output delay takes it off."""
    _, early, late, _ = reference
    arrival = late if bound == "-max" else early
    return value + arrival if command == "set_input_delay" else value - arrival


def numeric_sdc(source, measure, level, mode, corner, drivers=True):
    references, _ = read_measure(measure)
    lines = read_text(source).splitlines()
    edges = {}
    written = []
    index = 0

    def delay(line, number):
        match = DELAY_LINE.match(line)
        indent, command, space, name, rest = match.groups()
        if name not in edges:
            raise HandoffError(f"{source}:{number}: ${name} is no clock reference")
        clock = edges[name]
        found = BOUND.search(rest)
        if not found or BOUND.search(rest[found.end():]):
            raise HandoffError(f"{source}:{number}: a delay needs exactly one -max or -min: '{line.strip()}'")
        bound, gap, value = found.groups()
        if clock in references:
            value = f"{shifted(command, bound, float(value), references[clock]):.4f}"
        rest = rest[:found.start()] + f"{bound}{gap}{value} " + rest[found.end():].lstrip()
        return f"{indent}{command}{space}-clock {clock}{rest}"

    while index < len(lines):
        line = lines[index]
        number = index + 1
        index += 1

        if SOURCE_LINE.match(line):
            if not SOURCE_LINE.match(line).group(1).endswith("/sdc.tcl"):
                raise HandoffError(f"{source}:{number}: sources {line.split()[1]}, which the package leaves out")
            if written and written[-1].startswith("#"):
                written.append("")
            written += [
                "# Each budget counts from the clock's arrival at a reference register",
                "# near the mean of its registers, at this corner. The arrival is added",
                "# to every input delay and taken off every output delay below, so",
                "# each delay counts from the clock port, and the clocks are",
                "# propagated through the built tree.",
                "set_propagated_clock [all_clocks]",
            ]
            continue

        match = EDGE_LINE.match(line)
        if match:
            name, clock = match.groups()
            edges[name] = clock
            if len(edges) == 1:
                written.append(f"# Reference registers at the {corner} corner (arrival, ns)")
            if clock in references:
                pin, early, late, mean = references[clock]
                written.append(f"#   {clock:<11} {pin}  early {early:.4f}  late {late:.4f}  mean of all {mean:.4f}")
            else:
                written.append(f"#   {clock:<11} no built tree, so no arrival is added")
            continue

        match = LOOP_LINE.match(line)
        if match and all(word[1:] in edges for word in match.group(3).split()):
            indent, loop, listed = match.group(1), match.group(2), match.group(3).split()
            body = []
            while index < len(lines) and lines[index].strip() != "}":
                body.append((index + 1, lines[index]))
                index += 1
            if index == len(lines):
                raise HandoffError(f"{source}:{number}: loop without its closing brace")
            index += 1
            for word in listed:
                written.append(f"{indent}# {edges[word[1:]]}")
                for inner, text in body:
                    text = text.replace("{*}$" + loop, "{*}" + word)
                    text = re.sub(r"^" + re.escape(indent) + r"  ", indent, text)
                    written.append(delay(text, inner) if DELAY_LINE.match(text) else text)
            continue

        if DELAY_LINE.match(line):
            written.append(delay(line, number))
            continue

        if not drivers and DRIVER_LINE.match(line):
            continue
        written.append(line)

    # Whatever the flow's helper defined must be gone, and every variable
    # must be set in the file itself.
    text = "\n".join(written)
    for word in ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "{*}$", "::env", "clock_tree_built"):
        if word in text:
            raise HandoffError(f"{source}: '{word}' is left in the written constraints")
    own = set()
    for number, line in enumerate(written, 1):
        if line.lstrip().startswith("#"):
            continue
        for name in (name for pair in VARIABLE_USE.findall(line) for name in pair if name):
            if name not in own:
                raise HandoffError(f"{source}: ${name} is used in the written constraints before it is set")
        match = VARIABLE_SET.match(line)
        if match:
            own.add(match.group(1) or match.group(2))

    # The source's banner gives way to the written file's own
    if len(written) > 4 and written[0].startswith("# ====") and written[3].startswith("# ===="):
        written = written[4:]
    title = f"{level}.{mode}.{corner}.sdc"
    kind = {"func": "functional mode", "shift": "scan shift mode"}[mode]
    head = banner(title, f"{'Top-level' if level == 'vbf_top' else 'Partition'} constraints, {kind}, {corner} corner")
    head += ["", f"# Written by scripts/handoff.py from flow/constraints/{level}.{mode}.sdc"]
    if not drivers:
        head += ["# The inputs carry no driving cell, since the timing model is written", "# from these.", ""]
    return "\n".join(head + written).rstrip("\n") + "\n"


def compare_slacks(measured, checked, tolerance):
    """Port slacks of the flow's constraints against the written ones.

    A set_max_delay with -ignore_clock_latency drops the reference register's
    arrival of a port delay with the rest of the clock latency, while the
    written number keeps it. Where such a bound sets a port's worst setup
    path, the written slack may therefore be larger, by at most the latest
    reference arrival, and the difference is listed apart."""
    references, before = read_measure(measured)
    _, after = read_measure(checked)
    if set(before) != set(after):
        raise HandoffError(f"{checked}: ports differ from {measured}")
    latest = max((late for _, _, late, _ in references.values()), default=0.0)
    rows = []
    for port in sorted(before):
        kind = before[port][2]
        for side, old, new in zip(("max", "min"), before[port][:2], after[port][:2]):
            if math.isinf(old) and math.isinf(new):
                continue
            difference = math.inf if math.isinf(old) != math.isinf(new) else abs(new - old)
            bounded = side == "max" and kind == "bound" and old < new <= old + latest + tolerance
            rows.append((difference, port, side, old, new, bounded))
    rows.sort(reverse=True)
    return rows, [row for row in rows if row[0] > tolerance and not row[5]]


# ============================================================================
# Abstracts
# ============================================================================

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")


def lef_parts(path):
    """Macro name, size, pins {name: [(layer, rect)]} and obstructions {layer: [rect]}."""
    macro = size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins.setdefault(pin, [])
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.setdefault(layer, [])
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] in ("RECT", "POLYGON"):
            if words[0] == "RECT":
                match = RECT.match(line)
                if not match:
                    raise HandoffError(f"{path}:{number}: unparsed line '{line.strip()}'")
                shape = tuple(float(value) for value in match.groups())
            else:
                shape = tuple(words[1:])
            if in_obs:
                obstructions[layer].append(shape)
            elif pin:
                pins[pin].append((layer, shape))
            else:
                raise HandoffError(f"{path}:{number}: shape outside a pin or the obstructions")
    if macro is None or size is None:
        raise HandoffError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


def filter_lef(raw, output, dropped):
    """The raw abstract without the obstructions of the dropped layers."""
    kept = []
    in_obs = False
    skip = False
    for line in read_text(raw).splitlines():
        words = line.split()
        word = words[0] if words else ""
        if word == "OBS":
            in_obs = True
        elif in_obs and word == "END":
            in_obs = False
            skip = False
        elif in_obs and word == "LAYER":
            skip = words[1] in dropped
        if not skip:
            kept.append(line)
    Path(output).write_text("\n".join(kept) + "\n", encoding="utf-8")


def netlist_ports(path, module):
    modules = scan_shift.Parser(path).modules()
    if module not in modules:
        raise HandoffError(f"{path}: no module {module}")
    return set(modules[module].ports)


def check_lef(lef, raw, outline, netlist, level, layers, dropped):
    """Faults of an abstract against the one write_abstract_lef wrote unclipped."""
    faults = []
    macro, size, pins, obstructions = lef_parts(lef)
    _, _, raw_pins, raw_obstructions = lef_parts(raw)
    left, bottom, right, top = (float(value) for value in read_text(outline).split())
    if macro != level:
        faults.append(f"macro {macro}, not {level}")
    if abs(size[0] - (right - left)) > 0.001 or abs(size[1] - (top - bottom)) > 0.001:
        faults.append(f"size {size[0]} x {size[1]} against the outline {right - left:.3f} x {top - bottom:.3f}")

    ports = netlist_ports(netlist, level)
    missing = sorted(ports - set(pins))
    extra = sorted(set(pins) - ports - {"VDD", "VSS"})
    if missing:
        faults.append(f"{len(missing)} ports without a pin, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins that are no port, first {extra[0]}")
    bare = sorted(name for name, shapes in pins.items() if not shapes)
    if bare:
        faults.append(f"{len(bare)} pins without a shape, first {bare[0]}")
    if pins != raw_pins:
        faults.append("pin shapes differ from the unclipped abstract")

    if sorted(obstructions) != sorted(layers):
        faults.append(f"obstructions on {', '.join(sorted(obstructions)) or 'no layer'}, "
                      f"{', '.join(sorted(layers))} expected")
    for layer in sorted(obstructions):
        if layer in dropped:
            faults.append(f"obstruction on {layer}, which stays free")
            continue
        if sorted(obstructions[layer]) != sorted(raw_obstructions.get(layer, [])):
            changed = set(obstructions[layer]) - set(raw_obstructions.get(layer, []))
            inside = all(left <= x0 and bottom <= y0 and x1 <= right and y1 <= top
                         for x0, y0, x1, y1 in changed)
            faults.append(f"{layer}: {len(changed)} of {len(obstructions[layer])} obstruction shapes are not "
                          f"as write_abstract_lef wrote them" + (", and lie inside the outline (clipped)" if inside else ""))
    return faults


# ============================================================================
# Scan chains
# ============================================================================

CLOCK_LINE = re.compile(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]")
CASE_LINE  = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]")


def mode_settings(path):
    clocks = {}
    cases = {}
    for line in read_text(path).splitlines():
        match = CLOCK_LINE.match(line)
        if match:
            clocks[match.group(3)] = float(match.group(2))
        match = CASE_LINE.match(line)
        if match:
            cases[match.group(2)] = int(match.group(1))
    if not clocks or not cases:
        raise HandoffError(f"{path}: no clock or no case analysis found")
    return clocks, cases


def scan_description(top_netlist, top_chains, partition_netlist, partition_chains, func_sdc, shift_sdc):
    partition, part_chains, _, faults = scan_shift.check_partition(partition_netlist, partition_chains)
    _, chains, _, more = scan_shift.check_top(top_netlist, top_chains, partition, part_chains)
    faults += more
    if faults:
        raise HandoffError(f"{len(faults)} scan faults, first: {faults[0]}")

    shift_clocks, shift_cases = mode_settings(shift_sdc)
    func_clocks, func_cases = mode_settings(func_sdc)
    # A chain through a partition names its flops in the partition's netlist,
    # below the partition instance.
    rows = []
    width = len(scan_shift.PARTITION_CLOCKS)
    for index, chain in sorted(chains.items()):
        hops = [element for element in chain.flops if element.cell == "vbf_partition"]
        if hops and len(chain.flops) != 1:
            raise HandoffError(f"chain {index} mixes a partition with flops of the top")
        if hops:
            flops = [flop.name for flop in part_chains[index % width].flops]
            place = {"netlist": "vbf_partition/vbf_partition.v", "instance": hops[0].name,
                     "partition_chain": index % width}
        else:
            flops = [flop.name for flop in chain.flops]
            place = {"netlist": "vbf_top/vbf_top.v", "instance": None, "partition_chain": None}
        if len(flops) != chain.length or len(chain.clocks) != 1:
            raise HandoffError(f"chain {index}: {len(flops)} flops listed against {chain.length} traced")
        rows.append({
            "chain": index,
            "clock": next(iter(chain.clocks)),
            "length": chain.length,
            "scan_in": chain.start,
            "scan_out": chain.end,
            **place,
            "flops": flops,
        })
    return {
        "design": "vbf_top",
        "order": "flops from scan_in to scan_out",
        "shift": {
            "clock_period_ns": shift_clocks,
            "ports": {**shift_cases, "rst_core_n": 1, "rst_ingest_n": 1, "rst_apb_n": 1},
            "note": "scan_en selects every scan input and forces the channel clock gates on; "
                    "test_mode replaces each reset synchronizer's output by its raw reset port, "
                    "which the tester holds inactive",
        },
        "functional": {"clock_period_ns": func_clocks, "ports": func_cases},
        "chains": rows,
    }


# ============================================================================
# Mapping table
# ============================================================================

MAPPING_HEADER = """\
==============================================================
Ribes-VBF volume beamformer: hand-off memory and clock mapping
==============================================================

This file is written by ``scripts/handoff.py`` (``make handoff``) from the
netlists of the signed-off build. Edits are lost when it is written again.

1 Mapping
=========

Every memory and clock cell of the design sits behind a wrapper with one
version for each kit. The next table maps each sky130 cell of the reference
to its IHP SG13G2 replacement, with the number of instances that each
synthesized netlist contains. The IHP figure counts the partition netlist
once for each of its {partitions} instances in the top.

"""

TOTALS_TEXT = """
2 Cell counts
=============

The next table gives the total of each netlist. Cells are logic, flops,
latches and clock gates, and leave out buffers, ties, fill, SRAMs and
partitions. Instances are every leaf instance of the netlist, fill and taps
included. The whole IHP design is the top with {partitions} partitions.

"""


def mapping_table(netlists):
    counted = {}
    for role, (path, _, _) in netlists.items():
        try:
            counted[role], _ = count(path)
        except NetlistError as error:
            raise HandoffError(str(error))
    partitions = counted["ihp_top"]["black_boxes"].get("vbf_partition", 0)
    if partitions == 0 or counted["final_top"]["black_boxes"].get("vbf_partition", 0) != partitions:
        raise HandoffError("the IHP tops do not hold the same number of vbf_partition, or none")

    rows = [("wrapper", "sky130 cell", "sky130 count", "IHP SG13G2 cell", "IHP count",
             "IHP per partition", "IHP in top")]
    for wrapper, sky130_cell, ihp_cell in MAPPING:
        per_partition = counted["ihp_partition"]["cell_types"].get(ihp_cell, 0)
        in_top = counted["ihp_top"]["cell_types"].get(ihp_cell, 0)
        rows.append((f"``{wrapper}``", f"``{sky130_cell}``",
                     str(counted["sky130"]["cell_types"].get(sky130_cell, 0)), f"``{ihp_cell}``",
                     str(partitions * per_partition + in_top), str(per_partition), str(in_top)))

    totals = [("netlist", "file", "cells", "instances")]
    for role, (_, label, shown) in netlists.items():
        totals.append((label, f"``{shown}``",
                       f"{counted[role]['cells']:,}", f"{counted[role]['instances']:,}"))
    for stage, top, part in (("synthesized", "ihp_top", "ihp_partition"), ("final", "final_top", "final_partition")):
        totals.append((f"IHP whole design, {stage}", "",
                       f"{counted[top]['cells'] + partitions * counted[part]['cells']:,}",
                       f"{counted[top]['instances'] + partitions * counted[part]['instances']:,}"))

    return (MAPPING_HEADER.format(partitions=partitions) + rst_table(rows)
            + TOTALS_TEXT.format(partitions=partitions) + rst_table(totals))


# ============================================================================
# Manifest
# ============================================================================

# The package's GDS and SPEF files carry no time of writing, so that a
# rebuild of the same layout gives the same bytes and the same manifest.
def write_undated(source, target):
    try:
        data = Path(source).read_bytes()
        Path(target).write_bytes(undated(str(target), data))
    except OSError as error:
        raise HandoffError(f"{error.filename}: {error.strerror}")


def package_files():
    """Every file of the package, relative to its folder, and whether it is committed."""
    files = []
    for level in LEVELS:
        files += [(f"{level}/{level}.gds", False), (f"{level}/{level}.lef", True),
                  (f"{level}/{level}.v", False), (f"{level}/{level}.supply.v", False)]
        for corner in CORNERS:
            files += [(f"{level}/{level}_{corner}.lib", True), (f"{level}/{level}_{corner}.spef", False)]
            files += [(f"{level}/{level}.{mode}.{corner}.sdc", True) for mode in MODES]
    files += [("vbf_top/vbf_top.scan.json", True), ("memory_mapping.rst", True)]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(package):
    lines = banner("manifest.tsv", "Files of the hand-off package") + [
        "",
        "# Written by scripts/handoff.py (make handoff). Paths are relative to",
        "# the package folder, build/handoff/package. The files marked committed",
        "# are also under handoff/ in the repository, at the same paths.",
        "",
        "\t".join(("path", "bytes", "sha256", "committed")),
    ]
    for name, committed in package_files():
        path = Path(package) / name
        if not path.is_file():
            raise HandoffError(f"{path}: missing from the package")
        size = path.stat().st_size
        if size == 0:
            raise HandoffError(f"{path}: empty")
        if path.suffix in (".gds", ".spef"):
            data = path.read_bytes()
            if undated(name, data) != data:
                raise HandoffError(f"{path}: holds its time of writing")
        lines.append("\t".join((name, str(size), sha256(path), "yes" if committed else "no")))
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write and check the hand-off package's text views.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("spef", help="scale the nominal SPEF to a corner")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("corner", choices=CORNERS)

    command = commands.add_parser("gds", help="copy of a GDS file with its dates blanked")
    command.add_argument("source")
    command.add_argument("target")

    command = commands.add_parser("sdc", help="constraints with the clock reference counted out")
    command.add_argument("--source", required=True)
    command.add_argument("--measure", required=True)
    command.add_argument("--level", required=True, choices=LEVELS)
    command.add_argument("--mode", required=True, choices=MODES)
    command.add_argument("--corner", required=True, choices=CORNERS)
    command.add_argument("--output", required=True)
    command.add_argument("--model", help="a copy without the driving cell, for the timing model")

    command = commands.add_parser("compare", help="port slacks of the flow's constraints and the written ones")
    command.add_argument("--tolerance", type=float, default=0.001)
    command.add_argument("pairs", nargs="+", metavar="MEASURED:CHECKED")

    command = commands.add_parser("lef", help="abstract without the free layers' obstructions, checked")
    command.add_argument("--raw", required=True)
    command.add_argument("--outline", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--level", required=True, choices=LEVELS)
    command.add_argument("--layers", required=True, help="obstruction layers, comma-separated")
    command.add_argument("--drop", required=True, help="layers left free, comma-separated")
    command.add_argument("--output", help="write the abstract here before the check")
    command.add_argument("--check", help="check this abstract instead")

    command = commands.add_parser("scan", help="scan description")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--top-chains", required=True)
    command.add_argument("--partition-netlist", required=True)
    command.add_argument("--partition-chains", required=True)
    command.add_argument("--func-sdc", required=True)
    command.add_argument("--shift-sdc", required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("mapping", help="memory and clock mapping table with cell counts")
    command.add_argument("--build", required=True, help="the signed-off build")
    command.add_argument("--package", required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("manifest", help="path, size and sha256 of every package file")
    command.add_argument("--package", required=True)
    command.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "spef":
            scale_spef(arguments.source, arguments.target, arguments.corner)
            print(f"handoff: {arguments.target} (capacitance x {CAP_SCALE[arguments.corner]})")

        elif arguments.command == "gds":
            write_undated(arguments.source, arguments.target)
            print(f"handoff: {arguments.target} (dates blanked)")

        elif arguments.command == "sdc":
            text = numeric_sdc(arguments.source, arguments.measure, arguments.level, arguments.mode,
                               arguments.corner)
            Path(arguments.output).write_text(text, encoding="utf-8")
            print(f"handoff: {arguments.output}")
            if arguments.model:
                text = numeric_sdc(arguments.source, arguments.measure, arguments.level, arguments.mode,
                                   arguments.corner, drivers=False)
                Path(arguments.model).write_text(text, encoding="utf-8")

        elif arguments.command == "compare":
            failed = False
            for pair in arguments.pairs:
                measured, _, checked = pair.partition(":")
                rows, over = compare_slacks(measured, checked, arguments.tolerance)
                checks = [row for row in rows if not row[5]]
                bounds = [row for row in rows if row[5] and row[0] > arguments.tolerance]
                largest = checks[0] if checks else (0.0, "-", "-")
                line = (f"handoff: {Path(checked).stem:<24} {len(rows):>4} port slacks, largest difference "
                        f"{largest[0]:.4f} ns ({largest[1]} {largest[2]})")
                if bounds:
                    line += (f"; {len(bounds)} setup slacks under a path delay larger by up to "
                             f"{bounds[0][0]:.4f} ns ({bounds[0][1]}, {bounds[0][3]:.3f} ns with the flow's)")
                print(line)
                for difference, port, side, old, new, _ in over[:5]:
                    print(f"handoff: FAIL: {port} {side} slack {old:.4f} ns with the flow's constraints, "
                          f"{new:.4f} ns with the written ones", file=sys.stderr)
                failed |= bool(over)
            if failed:
                return 1

        elif arguments.command == "lef":
            layers = arguments.layers.split(",")
            dropped = arguments.drop.split(",")
            lef = arguments.check or arguments.output
            if arguments.output:
                filter_lef(arguments.raw, arguments.output, dropped)
            faults = check_lef(lef, arguments.raw, arguments.outline, arguments.netlist, arguments.level,
                               layers, dropped)
            for fault in faults:
                print(f"handoff: FAIL: {lef}: {fault}", file=sys.stderr)
            if faults:
                return 1
            print(f"handoff: {lef}: pins and obstructions as written, unclipped, on {', '.join(layers)}")

        elif arguments.command == "scan":
            description = scan_description(arguments.top_netlist, arguments.top_chains,
                                           arguments.partition_netlist, arguments.partition_chains,
                                           arguments.func_sdc, arguments.shift_sdc)
            Path(arguments.output).write_text(json.dumps(description, indent=1) + "\n", encoding="utf-8")
            lengths = [row["length"] for row in description["chains"]]
            print(f"handoff: {arguments.output}: {len(lengths)} chains, {sum(lengths):,} flops, "
                  f"longest {max(lengths):,}")

        elif arguments.command == "mapping":
            build = Path(arguments.build)
            package = Path(arguments.package)
            netlists = {
                "sky130":          (build / "synth/vbf_sky130/netlist.v", "sky130 reference, synthesized",
                                    "build/synth/vbf_sky130/netlist.v"),
                "ihp_partition":   (build / "synth/vbf_partition/netlist.v", "IHP partition, synthesized",
                                    "build/synth/vbf_partition/netlist.v"),
                "ihp_top":         (build / "synth/vbf_top/netlist.v", "IHP top, synthesized",
                                    "build/synth/vbf_top/netlist.v"),
                "final_partition": (package / "vbf_partition/vbf_partition.v", "IHP partition, final",
                                    "vbf_partition/vbf_partition.v"),
                "final_top":       (package / "vbf_top/vbf_top.v", "IHP top, final", "vbf_top/vbf_top.v"),
            }
            Path(arguments.output).write_text(mapping_table(netlists), encoding="utf-8")
            print(f"handoff: {arguments.output}")

        elif arguments.command == "manifest":
            Path(arguments.output).write_text(manifest(arguments.package), encoding="utf-8")
            print(f"handoff: {arguments.output}: {len(package_files())} files")

    except (HandoffError, scan_shift.SimError) as error:
        print(f"handoff: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
