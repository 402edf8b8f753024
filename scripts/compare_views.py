#!/usr/bin/env python3
# ============================================================================
# compare_views.py
# The largest differences between two Liberty views of one block
# ============================================================================
"""Compares every timing table of two Liberty views that write_timing_model
wrote for the same block, and prints the tables whose values differ most.
It fails when a view has no timing table or the two hold different tables,
since the comparison would then say nothing."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
TOKEN = re.compile(
    r'(?:pin|bus)\s*\(\s*"?(?P<pin>[^")]+)"?\s*\)'
    r'|related_pin\s*:\s*"?(?P<related>[^";]+)"?\s*;'
    r'|timing_type\s*:\s*"?(?P<type>[^";]+)"?\s*;'
    r'|(?P<table>' + "|".join(TABLES) + r')\s*\('
    r'|values\s*\((?P<values>[^;]*)\)\s*;'
    r'|(?P<timing>timing\s*\(\s*\))')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE]-?\d+)?')


def tables(path):
    """{(pin, related pin, timing type, table): [values]}"""
    found = {}
    pin = related = kind = table = None
    with open(path) as handle:
        text = handle.read()
    for match in TOKEN.finditer(text):
        if match.group("pin"):
            pin = match.group("pin")
        elif match.group("related"):
            related = match.group("related")
        elif match.group("type"):
            kind = match.group("type")
        elif match.group("table"):
            table = match.group("table")
        elif match.group("timing"):
            related = kind = None
        elif match.group("values") is not None and table:
            key = (pin, related, kind, table)
            if key in found:
                sys.exit(f"compare_views: {path} holds the table {key} twice")
            found[key] = [float(value) for value in NUMBER.findall(match.group("values"))]
            table = None
    if not found:
        sys.exit(f"compare_views: {path} has no timing table")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the view as the flow writes it")
    parser.add_argument("probe", help="the view to compare it with")
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--tolerance", type=float, help="fail where an entry differs by more (ns)")
    args = parser.parse_args()

    flow = tables(args.flow)
    probe = tables(args.probe)
    if flow.keys() != probe.keys():
        only = sorted(set(flow) ^ set(probe))
        sys.exit(f"compare_views: the views hold different tables, such as {only[0]}")
    rows = []
    for key, values in flow.items():
        other = probe[key]
        if len(values) != len(other):
            sys.exit(f"compare_views: the table {key} has {len(values)} and {len(other)} values")
        worst = max(range(len(values)), key=lambda index: abs(other[index] - values[index]))
        rows.append((other[worst] - values[worst], values[worst], other[worst], key))
    rows.sort(key=lambda row: -abs(row[0]))

    print(f"{len(rows)} tables compared; largest differences of one entry (probe - flow, ns)")
    print(f"{'pin':<16} {'related':<11} {'type':<16} {'table':<16} {'flow':>8} {'probe':>8} {'diff':>8}")
    for difference, value, other, (pin, related, kind, table) in rows[:args.rows]:
        print(f"{pin:<16} {str(related):<11} {str(kind):<16} {table:<16} {value:8.4f} {other:8.4f} {difference:+8.4f}")
    if args.tolerance is not None:
        if abs(rows[0][0]) > args.tolerance:
            print(f"FAIL: an entry differs by {rows[0][0]:+.4f} ns, more than {args.tolerance} ns")
            return 1
        print(f"PASS: every entry within {args.tolerance} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
