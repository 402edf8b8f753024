#!/usr/bin/env python3
# ============================================================================
# check_macros.py
# Macro and register-array check of a synthesized netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_cells import NetlistError, count  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "common" / "vbf_pkg.sv"

# The table holds 64 words, so a register array of that depth or more is a
# memory that missed its macro. The FIFOs (32 entries) stay below it.
ARRAY_WORDS = 64
ARRAY_NAME = re.compile(r"^(?P<base>.*)\[(?P<word>\d+)\]\[\d+\]\$")


def package_value(name):
    text = PACKAGE.read_text(encoding="utf-8")
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise NetlistError(f"{PACKAGE}: no value for {name}")
    return int(match.group(1))


def expectations(level):
    """Expected macros, black boxes and the flop bound of each level."""
    channels = package_value("PAIR_CHANNELS")
    partitions = package_value("PARTITIONS")
    banks = channels * partitions

    # Each bound lies about three times above the flops that the level's
    # logic needs, and below that count plus one bank (or, at the top, the
    # table) in flops. Smaller arrays are found by their names.
    if level == "vbf_partition":
        return {"RM_IHPSG13_2P_1024x32_c2_bm_bist": channels}, {}, 16384
    if level == "vbf_top":
        return {"RM_IHPSG13_1P_64x64_c2_bm_bist": 1}, {"vbf_partition": partitions}, 8192
    if level == "vbf_sky130":
        macros = {
            "sky130_sram_2kbyte_1rw1r_32x512_8": 2 * banks,
            "sky130_sram_1kbyte_1rw1r_32x256_8": 2,
        }
        return macros, {}, 32768
    raise NetlistError(f"unknown level {level}")


def register_arrays(flops):
    words = defaultdict(set)
    for path in flops:
        match = ARRAY_NAME.match(path)
        if match:
            words[match.group("base")].add(int(match.group("word")))
    return {base: len(found) for base, found in words.items() if len(found) >= ARRAY_WORDS}


def check(level, netlist):
    expected_macros, expected_boxes, flop_bound = expectations(level)
    result, flops = count(netlist)
    faults = []

    for kind, expected, found in (("macro", expected_macros, result["macros"]),
                                  ("block", expected_boxes, result["black_boxes"])):
        for name in sorted(set(expected) | set(found)):
            want = expected.get(name, 0)
            have = found.get(name, 0)
            if want != have:
                faults.append(f"{kind} {name}: {have} found, {want} expected")

    if result["flops"] >= flop_bound:
        faults.append(f"{result['flops']} flops, at or above the bound of {flop_bound}")

    for base, words in sorted(register_arrays(flops).items()):
        faults.append(f"register array {base} of {words} words in flops")

    return result, faults


def main():
    parser = argparse.ArgumentParser(description="Check the macros of a synthesized netlist.")
    parser.add_argument("level", choices=["vbf_partition", "vbf_top", "vbf_sky130"])
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        result, faults = check(arguments.level, arguments.netlist)
    except NetlistError as error:
        print(f"check_macros: {arguments.level}: FAIL: {error}", file=sys.stderr)
        return 1

    blocks = {**result["macros"], **result["black_boxes"]}
    listed = ", ".join(f"{number} x {name}" for name, number in blocks.items()) or "no macros"
    summary = f"{arguments.level}: {listed}, {result['flops']:,} flops"
    if faults:
        print(f"check_macros: {summary}", file=sys.stderr)
        for fault in faults:
            print(f"check_macros: {arguments.level}: FAIL: {fault}", file=sys.stderr)
        return 1
    print(f"check_macros: {summary}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
