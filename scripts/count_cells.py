#!/usr/bin/env python3
# ============================================================================
# count_cells.py
# Cell, flop and macro counts of a synthesized netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE_LINE = re.compile(rf"^\s*module\s+({IDENTIFIER})")
INSTANCE_LINE = re.compile(rf"^\s*({IDENTIFIER})\s+(?:#\(.*\)\s*)?({IDENTIFIER})\s*\(")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "parameter", "localparam", "always", "initial",
    "function", "task", "generate", "endgenerate", "tri", "logic", "defparam",
}

# Cell classes by name, for both kits
CELL_CLASSES = [
    ("macro",      re.compile(r"^(RM_IHPSG13_|sky130_sram_)")),
    ("clock_gate", re.compile(r"^(sg13g2_s?lgcp_|sky130_fd_sc_hd__s?dlclkp_)")),
    ("buffer",     re.compile(r"^(sg13g2_(buf|dlygate)\w*|sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)\w*)$")),
    ("tie",        re.compile(r"^(sg13g2_tie(hi|lo)|sky130_fd_sc_hd__conb_\d+)$")),
    ("flop",       re.compile(r"^(sg13g2_s?df\w*|sky130_fd_sc_hd__(s?df|e?dfx|s?edf)\w*)$")),
    ("latch",      re.compile(r"^(sg13g2_dl\w*|sky130_fd_sc_hd__dl[^y]\w*)$")),
    ("filler",     re.compile(r"^(sg13g2_(fill|decap)\w*|sky130_fd_sc_hd__(fill|decap|tap)\w*)$")),
    ("logic",      re.compile(r"^(sg13g2_|sky130_fd_sc_hd__)")),
]


class NetlistError(Exception):
    pass


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules of a structural netlist: {module: [(cell type, instance)]}."""
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            lines = handle.readlines()
    except FileNotFoundError:
        raise NetlistError(f"{path}: no such file")
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path}: cannot read ({error})")

    modules = {}
    current = None
    for number, line in enumerate(lines, 1):
        match = MODULE_LINE.match(line)
        if match:
            if current is not None:
                raise NetlistError(f"{path}:{number}: module inside module {current}")
            current = strip_escape(match.group(1))
            modules[current] = []
            continue
        if line.strip().startswith("endmodule"):
            if current is None:
                raise NetlistError(f"{path}:{number}: endmodule without module")
            current = None
            continue
        if current is None:
            continue
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in KEYWORDS:
            modules[current].append((strip_escape(match.group(1)), strip_escape(match.group(2))))

    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def find_top(modules, top=None):
    if top is not None:
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        return top
    used = {cell for instances in modules.values() for cell, _ in instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(roots)}")
    return roots[0]


def flatten(modules, top):
    """Leaf cells under top: Counter of cell types, and the flop instance paths."""
    cells = Counter()
    flops = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise NetlistError(f"hierarchy under {top} is recursive")
        for cell, instance in modules[module]:
            path = prefix + instance
            if cell in modules:
                walk(cell, path + "/", depth + 1)
                continue
            cells[cell] += 1
            if classify(cell) == "flop":
                flops.append(path)

    walk(top, "", 0)
    return cells, flops


def classify(cell):
    for name, pattern in CELL_CLASSES:
        if pattern.match(cell):
            return name
    return "black_box"


def summarize(cells):
    classes = Counter()
    macros = Counter()
    black_boxes = Counter()
    for cell, count in cells.items():
        kind = classify(cell)
        classes[kind] += count
        if kind == "macro":
            macros[cell] += count
        elif kind == "black_box":
            black_boxes[cell] += count

    # Buffers, ties, fill and whole blocks are left out of the cell count
    counted = sum(classes[kind] for kind in ("logic", "flop", "latch", "clock_gate"))
    return {
        "cells": counted,
        "flops": classes["flop"],
        "latches": classes["latch"],
        "clock_gates": classes["clock_gate"],
        "buffers": classes["buffer"],
        "ties": classes["tie"],
        "instances": sum(cells.values()),
        "macros": dict(sorted(macros.items())),
        "black_boxes": dict(sorted(black_boxes.items())),
        "cell_types": dict(sorted(cells.items())),
    }


def count(path, top=None):
    modules = read_netlist(path)
    top = find_top(modules, top)
    cells, flops = flatten(modules, top)
    result = summarize(cells)
    result["top"] = top
    result["netlist"] = str(path)
    return result, flops


def main():
    parser = argparse.ArgumentParser(description="Count the cells of synthesized netlists.")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--json", help="write the counts to this file")
    arguments = parser.parse_args()

    results = {}
    for item in arguments.netlists:
        level, _, path = item.rpartition("=")
        level = level or path
        try:
            results[level], _ = count(path)
        except NetlistError as error:
            print(f"count_cells: {error}", file=sys.stderr)
            return 1

    width = max(len(level) for level in results)
    header = f"{'level':<{width}}  {'cells':>8}  {'flops':>7}  {'gates':>5}  {'buffers':>7}  {'ties':>5}  macros and blocks"
    print(header)
    print("-" * len(header))
    for level, result in results.items():
        blocks = {**result["macros"], **result["black_boxes"]}
        listed = ", ".join(f"{number} x {name}" for name, number in blocks.items()) or "none"
        print(f"{level:<{width}}  {result['cells']:>8,}  {result['flops']:>7,}  {result['clock_gates']:>5}"
              f"  {result['buffers']:>7,}  {result['ties']:>5}  {listed}")

    if arguments.json:
        with open(arguments.json, "w", encoding="utf-8") as handle:
            json.dump(results, handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
