#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Kit antenna deck without driver or diode credit beyond each layer
# ============================================================================
#
# The kit's deck credits a gate with every contacted diffusion of its net,
# the driver's too, even where only a higher metal joins them, and sign-off
# reads the same result. The copy made here evaluates each layer with the
# diffusion that the layers up to it join, so a gate whose protection
# arrives on a higher metal is judged unprotected while the lower layers
# are etched. Ratios up to 220 stand against the deck's 200.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 220.0

# Each edit of the kit's deck, with the count of places it must change
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(kit_deck, path):
    with open(kit_deck, encoding="utf-8") as handle:
        text = handle.read()
    for pattern, replacement, count in EDITS:
        text, found = re.subn(pattern, lambda _match, r=replacement: r, text)
        if found != count:
            sys.exit(f"antenna: '{pattern}' found {found} times in {kit_deck}, expected {count}")
    text, found = re.subn(r"(?m)^ *script_dir = .*$",
                          f"script_dir = '{os.path.dirname(kit_deck)}'", text)
    if found != 1:
        sys.exit(f"antenna: no single script_dir line in {kit_deck}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


# Each marker's rule, place and ratio: the cumulative sum where the rule
# gives one, else the largest single ratio
def read_markers(report):
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna: {report} has no items section")
    markers = []
    for item in items:
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        shape = next((value for value in values if value.startswith(("polygon:", "box:"))), "")
        place = re.search(r"\(([-\d.]+),([-\d.]+)", shape)
        sums = []
        ratios = []
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if not found or found.group(1) == "has_diode":
                continue
            (sums if found.group(1).startswith("sum") else ratios).append(float(found.group(2)))
        if not place:
            sys.exit(f"antenna: marker of {rule} in {report} not understood: {values}")
        # A rule that gives no ratio counts as broken at any ratio
        ratio = max(sums or ratios) if sums or ratios else float("inf")
        markers.append((rule, float(place.group(1)), float(place.group(2)), ratio))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                            "drc", "rule_decks", "antenna.drc")
    # The deck takes a relative report path from the GDS's folder
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict.drc")
    report = os.path.join(out, f"{arguments.top}.lyrdb")
    log = os.path.join(out, f"{arguments.top}.log")
    write_deck(kit_deck, deck)
    if not os.path.exists(arguments.gds):
        sys.exit(f"antenna: {arguments.gds} is missing")
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
               "-rd", f"threads={arguments.threads}"]
    with open(log, "w", encoding="utf-8") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"antenna: klayout ended with {result.returncode} (log {log})")

    # A gate appears once for each layer from the one that breaks the rule
    markers = read_markers(report)
    gates = {}
    for rule, x, y, ratio in markers:
        key = (round(x, 3), round(y, 3))
        if key not in gates or ratio > gates[key][1]:
            gates[key] = (rule, ratio)
    over = sorted(((ratio, rule, key) for key, (rule, ratio) in gates.items() if ratio > LIMIT), reverse=True)
    print(f"antenna: {arguments.top}: {len(markers)} markers on {len(gates)} gate shapes, "
          f"{len(over)} over {LIMIT:.0f}")
    for ratio, rule, (x, y) in over[:40]:
        print(f"antenna:   {rule:18s} ({x:10.3f}, {y:10.3f})  ratio {ratio:8.1f}")
    for key, (rule, ratio) in sorted(gates.items()):
        if ratio <= LIMIT:
            print(f"antenna:   {rule:18s} ({key[0]:10.3f}, {key[1]:10.3f})  ratio {ratio:8.1f}, stands")
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
