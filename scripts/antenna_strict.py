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
# are etched. The limit is the kit's own cumulative ratio (Ant_b).

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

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


# The kit's antenna rule values (Ant_a to Ant_g), read from the file that
# the deck reads them from, by rule name (Ant.b)
def kit_limits(deck_dir):
    rules = os.path.join(deck_dir, "sg13g2_tech_default.json")
    try:
        with open(rules, encoding="utf-8") as handle:
            values = json.load(handle)["drc_rules"]
        limits = {f"Ant.{name[4:]}": float(value) for name, value in values.items() if name.startswith("Ant_")}
    except (OSError, KeyError, TypeError, ValueError, AttributeError) as error:
        sys.exit(f"antenna: antenna rules of {rules} not read ({error})")
    if "Ant.b" not in limits:
        sys.exit(f"antenna: no Ant_b ratio in {rules}")
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                            "drc", "rule_decks", "antenna.drc")
    limits = kit_limits(os.path.dirname(kit_deck))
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

    # A gate appears once for each layer from the one that breaks a rule.
    # Each marker is held to its own rule's value, and a marker of a rule
    # without a ratio (Ant.g, the diode's least area) or of no known rule
    # fails outright.
    markers = read_markers(report)
    gates = {}
    for rule, x, y, ratio in markers:
        name = re.search(r"Ant\.[a-g]", rule)
        limit = limits.get(name.group(0)) if name and name.group(0) != "Ant.g" else None
        broken = limit is None or ratio > limit
        key = (round(x, 3), round(y, 3))
        if key not in gates or (broken, ratio) > (gates[key][0], gates[key][1]):
            gates[key] = (broken, ratio, limit, rule)
    over = sorted(((ratio, limit, rule, key) for key, (broken, ratio, limit, rule) in gates.items() if broken),
                  key=lambda item: -item[0])
    print(f"antenna: {arguments.top}: {len(markers)} markers on {len(gates)} gate shapes, "
          f"{len(over)} over the kit's values (Ant.b {limits['Ant.b']:g})")
    for ratio, limit, rule, (x, y) in over[:40]:
        against = f"{limit:g}" if limit is not None else "any"
        print(f"antenna:   {rule:18s} ({x:10.3f}, {y:10.3f})  ratio {ratio:8.1f} against {against}")
    for (x, y), (broken, ratio, limit, rule) in sorted(gates.items()):
        if not broken:
            print(f"antenna:   {rule:18s} ({x:10.3f}, {y:10.3f})  ratio {ratio:8.1f}, within {limit:g}")
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
