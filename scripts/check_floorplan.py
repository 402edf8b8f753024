#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design and flow settings against the floorplan
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DUMP = os.path.join(ROOT, "scripts", "check_floorplan.tcl")

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_UM = 60.0
HALO_UM = 10.0
TOP_RATIO = 1.6
RATIO_TOLERANCE = 0.01
TOP_LAYER = 5
PARTITION_CHAINS = 4
TOP_CHAINS = 4
GRID = 0.005

TOP_SIDES = {
    "west": ["ingest_*", "raw_in_*", "clk_ingest", "rst_ingest_n", "scan_in*", "scan_en", "test_mode"],
    "east": ["voxel_*", "partial_*", "raw_out_*", "scan_out*"],
    "north": ["apb_*", "irq", "clk_apb", "clk_core", "rst_core_n", "rst_apb_n"],
}


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, item, detail):
        if ok:
            self.passed += 1
            print(f"PASS {item}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {item}: {detail}")
        return ok


def whole(value, step):
    count = round(value / step)
    return abs(count * step - value) < GRID / 2


def metal_index(name):
    match = re.fullmatch(r"Metal(\d)", name)
    if match:
        return int(match.group(1))
    return 10 if name.startswith("Top") else 0


def read_text(check, path, item):
    if not os.path.isfile(path):
        check.result(False, item, f"{path} is missing")
        return None
    with open(path) as handle:
        return handle.read()


def dump(check, database, item):
    if not os.path.isfile(database):
        check.result(False, item, f"{database} is missing")
        return None
    with tempfile.TemporaryDirectory(prefix="check_floorplan.") as scratch:
        output = os.path.join(scratch, "facts.json")
        env = dict(os.environ, CHECK_ODB=database, CHECK_JSON=output)
        run = subprocess.run(["openroad", "-no_init", "-exit", DUMP], env=env,
                             capture_output=True, text=True, timeout=1800)
        if run.returncode != 0 or not os.path.isfile(output):
            tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
            check.result(False, item, f"could not read {database}: {' | '.join(tail)}")
            return None
        with open(output) as handle:
            return json.load(handle)


def union_area(boxes, clip):
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3]))
             for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        low = high = None
        for y0, y1 in spans:
            if high is None or y0 > high:
                if high is not None:
                    covered += high - low
                low, high = y0, y1
            else:
                high = max(high, y1)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area


def keepout(block):
    box, halo = block["box"], block["halo"] or [0, 0, 0, 0]
    return (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def check_settings(check):
    common = read_text(check, os.path.join(ROOT, "flow", "pnr", "common.tcl"), "settings")
    floorplan = read_text(check, os.path.join(ROOT, "flow", "pnr", "floorplan.tcl"), "settings")
    if common is None or floorplan is None:
        return

    def number(text, name, item):
        match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", text, re.M)
        if not match:
            check.result(False, item, f"no 'set {name}' found")
            return None
        return float(match.group(1))

    target = number(common, "utilization_target", "settings:utilization")
    if target is not None:
        check.result(abs(100 * target - UTILIZATION_PCT) < 1e-6, "settings:utilization",
                     f"target {100 * target:.1f} %, planned {UTILIZATION_PCT:.1f} %")
    halo = number(common, "macro_halo", "settings:halo")
    if halo is not None:
        check.result(halo >= HALO_UM, "settings:halo", f"{halo} um, at least {HALO_UM} um")
    channel = number(floorplan, "channel", "settings:channel")
    if channel is not None:
        check.result(0 < channel <= CHANNEL_UM, "settings:channel", f"{channel} um, at most {CHANNEL_UM} um")

    layers = re.findall(r"set_routing_layers\s+(.*)", common)
    tops = re.findall(r"-(?:signal|clock)\s+Metal\d-(\w+)", " ".join(layers))
    check.result(bool(tops) and all(metal_index(layer) <= TOP_LAYER for layer in tops),
                 "settings:routing_layers",
                 f"highest routing layers {tops or 'not found'}, Metal{TOP_LAYER} at most")
    # The stages take their thread count from the make variable, which must be
    # a fixed number of four or eight.
    stages = read_text(check, os.path.join(ROOT, "flow", "pnr.mk"), "settings")
    threads = re.search(r"^export PNR_THREADS\s*:=\s*(\d+)\s*$", stages, re.M)
    used = re.search(r"^\s*set_thread_count\s+\$threads\s*$", common, re.M)
    check.result(bool(threads) and int(threads.group(1)) in (4, 8) and bool(used), "settings:threads",
                 f"PNR_THREADS {threads.group(1) if threads else 'not found'}, "
                 f"set_thread_count {'reads it' if used else 'does not read it'}")


# ----------------------------------------------------------------------------
# Shared design checks
# ----------------------------------------------------------------------------

def check_outline(check, facts, level):
    die, core = facts["die"], facts["core"]
    site_width, row_height = facts["site"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.result(die[0] == 0 and die[1] == 0 and whole(width, site_width) and whole(height, row_height),
                 f"{level}:outline",
                 f"{width:.2f} x {height:.2f} um, {width / site_width:.2f} sites by {height / row_height:.2f} rows")
    inset = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    check.result(all(abs(value - limit) < 1e-3 for value, limit in zip(inset, [site_width, row_height] * 2)),
                 f"{level}:core", f"core {core} against die {die}, one site and one row inside")
    return width, height


def check_halos(check, facts, level):
    missing = [b["name"] for b in facts["blocks"] if not b["halo"] or min(b["halo"]) < HALO_UM]
    check.result(not missing and facts["blocks"], f"{level}:halos",
                 f"{len(facts['blocks'])} blocks, {HALO_UM} um keep-out"
                 + (f", missing on {', '.join(missing)}" if missing else ""))
    check.result(facts["cells_in_keepout"] == 0, f"{level}:keepout_clear",
                 f"{facts['cells_in_keepout']} cells inside a block or its halo")


def check_pin_tracks(check, facts, level):
    off = []
    for pin in facts["pins"]:
        if pin["kind"] in ("POWER", "GROUND"):
            continue
        layer = facts["layers"].get(pin["layer"])
        tracks = facts["tracks"].get(pin["layer"])
        if layer is None or tracks is None:
            off.append(f"{pin['name']} on {pin['layer']} without tracks")
            continue
        box = pin["box"]
        if layer["direction"] == "VERTICAL":
            centre, first, step = (box[0] + box[2]) / 2, tracks["x_first"], tracks["x_step"]
        else:
            centre, first, step = (box[1] + box[3]) / 2, tracks["y_first"], tracks["y_step"]
        if step <= 0 or not whole(centre - first, step):
            off.append(f"{pin['name']} at {centre:.3f} on {pin['layer']}")
    signals = [p for p in facts["pins"] if p["kind"] not in ("POWER", "GROUND")]
    check.result(bool(signals) and not off, f"{level}:pins_on_tracks",
                 f"{len(signals)} pin shapes" + (f", off track: {'; '.join(off[:5])}" if off else ""))

    high = sorted({p["layer"] for p in signals if metal_index(p["layer"]) > TOP_LAYER})
    check.result(not high, f"{level}:pin_layers", f"signal pins above Metal{TOP_LAYER}: {high or 'none'}")
    supply = sorted({p["layer"] for p in facts["pins"] if p["kind"] in ("POWER", "GROUND")})
    check.result(supply == ["TopMetal1"], f"{level}:supply_pins", f"supply pin layers {supply or 'none'}")


def check_scan(check, facts, level, own_chains):
    check.result(facts["flops"] == 0, f"{level}:scan_flops",
                 f"{facts['scan_flops']} scan flops, {facts['flops']} flops left unreplaced")
    chains = [c for c in facts["chains"] if c["length"] > 0]
    bad = []
    for chain in chains:
        index = chain["input"][len("scan_in"):]
        if chain["problem"]:
            bad.append(f"{chain['input']} {chain['problem']}")
        elif f"scan_out{index}" not in chain["output"].split():
            bad.append(f"{chain['input']} ends at '{chain['output'] or 'nothing'}'")
        elif len(chain["clocks"]) != 1 or not chain["clocks"][0]:
            bad.append(f"{chain['input']} mixes clocks {chain['clocks']}")
    detail = ", ".join(f"{c['input']} {c['length']} on {'/'.join(c['clocks'])}" for c in chains)
    check.result(len(chains) == own_chains and not bad, f"{level}:scan_chains",
                 f"{len(chains)} chains of {own_chains}: {detail or 'none'}"
                 + (f"; {'; '.join(bad)}" if bad else ""))
    check.result(facts["chained_flops"] == facts["scan_flops"], f"{level}:scan_coverage",
                 f"{facts['chained_flops']} of {facts['scan_flops']} scan flops on a chain")


def check_reports(check, level_dir, level):
    for name in ("global_place.timing.rpt", "place.timing.rpt"):
        text = read_text(check, os.path.join(level_dir, "reports", name), f"{level}:{name}")
        if text is None:
            continue
        slack = re.search(r"^worst slack max\s+(-?[0-9.]+)", text, re.M)
        tns = re.search(r"^tns max\s+(-?[0-9.]+)", text, re.M)
        paths = text.count("Startpoint:")
        check.result(bool(slack and tns and paths), f"{level}:{name}",
                     f"worst slack {slack.group(1) if slack else '?'} ns, tns {tns.group(1) if tns else '?'} ns, "
                     f"{paths} paths" if slack and tns else "report could not be parsed")


def utilization(check, level_dir, level, judge):
    facts = dump(check, os.path.join(level_dir, "global_place.odb"), f"{level}:utilization")
    if facts is None:
        return
    core = facts["core"]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area([keepout(b) for b in facts["blocks"]], core)
    measured = 100.0 * facts["cell_area"] / free
    text = read_text(check, os.path.join(level_dir, "reports", "global_place.util"), f"{level}:utilization_report")
    if text is not None:
        match = re.search(r"^utilization\s+([0-9.]+)", text, re.M)
        check.result(bool(match) and abs(float(match.group(1)) - measured) < 0.05,
                     f"{level}:utilization_report",
                     f"stage reports {match.group(1) if match else 'nothing parsable'} %, measured {measured:.2f} %")
    detail = f"{facts['cell_area']:.0f} um2 of cells over {free:.0f} um2 free, {measured:.2f} %"
    if judge:
        check.result(abs(measured - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, f"{level}:utilization",
                     f"{detail}, target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE}")
    else:
        check.result(True, f"{level}:utilization", f"{detail} (reported only)")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def check_partition(check, build):
    level = "vbf_partition"
    level_dir = os.path.join(build, level)
    utilization(check, level_dir, level, judge=True)
    facts = dump(check, os.path.join(level_dir, "place.odb"), f"{level}:place")
    if facts is None:
        return
    width, height = check_outline(check, facts, level)
    die = facts["die"]

    banks = facts["blocks"]
    wrong = []
    for bank in banks:
        box = bank["box"]
        lower = box[1] == die[1]
        upper = box[3] == die[3]
        cornered = (box[0] == die[0] or box[2] == die[2]) and (lower or upper)
        planned = "MX" if lower else "R0"
        if not cornered or bank["orient"] != planned:
            wrong.append(f"{bank['name']} {bank['orient']} at {box[0]:.2f},{box[1]:.2f}")
    check.result(len(banks) in (3, 4) and not wrong, f"{level}:banks",
                 f"{len(banks)} banks in the corners, lower MX and upper R0"
                 + (f"; misplaced {'; '.join(wrong)}" if wrong else ""))
    check_halos(check, facts, level)

    lower = [b for b in banks if b["box"][1] == die[1]]
    left = max([keepout(b)[2] for b in lower if b["box"][0] == die[0]], default=die[0])
    right = min([keepout(b)[0] for b in lower if b["box"][2] == die[2]], default=die[2])
    outside = [p["name"] for p in facts["pins"] if p["kind"] not in ("POWER", "GROUND")
               and not (p["box"][1] == die[1] and left - GRID <= (p["box"][0] + p["box"][2]) / 2 <= right + GRID)]
    check.result(not outside, f"{level}:pin_sides",
                 f"south edge within the column, {left:.2f} to {right:.2f} um"
                 + (f"; outside: {', '.join(outside[:8])}" if outside else ""))
    check_pin_tracks(check, facts, level)
    check_scan(check, facts, level, PARTITION_CHAINS)
    check_reports(check, level_dir, level)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(check, build, stage):
    level = "vbf_top"
    level_dir = os.path.join(build, level)
    placed = stage == "place"
    if placed:
        utilization(check, level_dir, level, judge=False)
    facts = dump(check, os.path.join(level_dir, f"{stage}.odb"), f"{level}:{stage}")
    if facts is None:
        return
    width, height = check_outline(check, facts, level)
    die = facts["die"]
    check.result(abs(width / height - TOP_RATIO) <= RATIO_TOLERANCE, f"{level}:ratio",
                 f"{width / height:.4f}, planned {TOP_RATIO}")

    parts = [b for b in facts["blocks"] if b["master"] == "vbf_partition"]
    tables = [b for b in facts["blocks"] if b["master"] != "vbf_partition"]
    wrong = []
    for part in parts:
        box = part["box"]
        north = box[3] == die[3]
        south = box[1] == die[1]
        west = box[0] == die[0]
        quadrant = ("n" if north else "s" if south else "?") + ("w" if west else "e")
        planned = "R0" if north else "MX"
        if not (north or south) or part["orient"] != planned or not part["name"].endswith(quadrant):
            wrong.append(f"{part['name']} {part['orient']} in {quadrant}")
    check.result(len(parts) == 4 and not wrong, f"{level}:partitions",
                 f"{len(parts)} partitions, north R0 and south MX" + (f"; {'; '.join(wrong)}" if wrong else ""))

    west = [p for p in parts if p["box"][0] == die[0]]
    east = [p for p in parts if p["box"][0] != die[0]]
    if west and east:
        gap = min(p["box"][0] for p in east) - max(p["box"][2] for p in west)
        check.result(0 < gap <= CHANNEL_UM, f"{level}:channel", f"{gap:.2f} um, at most {CHANNEL_UM} um")
        pitches = {name: facts["layers"][name]["pitch"] for name in ("Metal2", "Metal4")}
        offsets = sorted({p["box"][0] for p in east})
        check.result(all(whole(x, pitch) for x in offsets for pitch in pitches.values()),
                     f"{level}:east_offset",
                     f"{offsets} um against pitches {pitches}")
    else:
        check.result(False, f"{level}:channel", "no west and east partitions found")

    south_top = max((p["box"][3] for p in parts if p["box"][1] == die[1]), default=die[1])
    north_bottom = min((p["box"][1] for p in parts if p["box"][3] == die[3]), default=die[3])
    # The table lies in the middle of the spine with its pin edge (the south
    # edge of the R0 macro) facing into the spine: R0 in the spine's north
    # half, MX in its south half.
    ok_table = len(tables) == 1
    if ok_table:
        box = tables[0]["box"]
        centre = (box[0] + box[2]) / 2
        spine_middle = (south_top + north_bottom) / 2
        facing = "MX" if (box[1] + box[3]) / 2 < spine_middle else "R0"
        ok_table = (tables[0]["orient"] == facing and box[1] >= south_top and box[3] <= north_bottom
                    and abs(centre - width / 2) <= 0.05 * width)
    check.result(ok_table, f"{level}:geometry_table",
                 ", ".join(f"{t['name']} {t['orient']} at {t['box'][0]:.2f},{t['box'][1]:.2f}" for t in tables)
                 + f", spine {south_top:.2f} to {north_bottom:.2f} um")
    check_halos(check, facts, level)

    channel_low = max((p["box"][2] for p in west), default=0)
    channel_high = min((p["box"][0] for p in east), default=0)
    misplaced = []
    for pin in facts["pins"]:
        if pin["kind"] in ("POWER", "GROUND"):
            continue
        sides = [side for side, patterns in TOP_SIDES.items()
                 if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        box = pin["box"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if sides == ["west"]:
            ok = box[0] == die[0] and south_top + HALO_UM - GRID <= y <= north_bottom - HALO_UM + GRID
        elif sides == ["east"]:
            ok = box[2] == die[2] and south_top + HALO_UM - GRID <= y <= north_bottom - HALO_UM + GRID
        elif sides == ["north"]:
            ok = box[3] == die[3] and channel_low + HALO_UM - GRID <= x <= channel_high - HALO_UM + GRID
        else:
            ok = False
        if not ok:
            misplaced.append(f"{pin['name']} ({'/'.join(sides) or 'no interface'})")
    check.result(not misplaced, f"{level}:pin_sides",
                 "west and east within the spine, north within the channel mouth, clear of the partition halos"
                 + (f"; misplaced: {', '.join(misplaced[:8])}" if misplaced else ""))
    check_pin_tracks(check, facts, level)
    if placed:
        check_scan(check, facts, level, TOP_CHAINS)
        check_reports(check, level_dir, level)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "pnr"))
    parser.add_argument("--level", action="append", choices=["vbf_partition", "vbf_top"])
    parser.add_argument("--top-stage", default="place", choices=["pdn", "place"],
                        help="the top's grid stage holds its floorplan without the placement items")
    args = parser.parse_args()
    levels = args.level or ["vbf_partition", "vbf_top"]

    check = Checker()
    check_settings(check)
    if "vbf_partition" in levels:
        check_partition(check, args.build)
    if "vbf_top" in levels:
        check_top(check, args.build, args.top_stage)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
