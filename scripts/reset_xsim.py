#!/usr/bin/env python3
# ============================================================================
# reset_xsim.py
# Four-state reset simulation of the synthesized top
# ============================================================================

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import SimError, cell_models, compile_sources, run, sram_models  # noqa: E402

ROOT          = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH         = os.path.join(ROOT, "tests", "reset", "reset_tb.v")

# Specified minimum length of every reset, the default length of the bench
RESET_NS      = 200
SIM_TIMEOUT_S = 900

# Every output of vbf_top, with what the bench asks of it
PORTS = {
    "ingest_tready":  ("control",                 "ready of the ingest stream"),
    "raw_out_valid":  ("control",                 "valid of the raw-capture bus"),
    "raw_out_data":   ("while raw_out_valid",     "data flops without reset, qualified by their valid"),
    "partial_tready": ("control",                 "ready of the partial voxel stream"),
    "voxel_tvalid":   ("control",                 "valid of the voxel stream"),
    "voxel_tlast":    ("control",                 "last of the voxel stream"),
    "voxel_tdata":    ("while voxel_tvalid",      "FIFO head without reset, qualified by its valid"),
    "apb_pready":     ("control",                 "APB completion"),
    "apb_pslverr":    ("control",                 "APB error"),
    "apb_prdata":     ("while apb_pready",        "APB read data, sampled only with pready"),
    "irq":            ("control",                 "interrupt"),
    "scan_out":       ("control",                 "test outputs, no qualifier"),
}


def top_outputs(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r"^module\s+vbf_top\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        raise SimError(f"{path}: no module vbf_top")
    return set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?\\?(\S+)\s*;", match.group(0), re.M))


def tie_reset(path, flop, out):
    """Netlist copy with the reset pin of one flop tied inactive."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    found = []
    for module in re.finditer(r"^module\s+\\?(\S+?)\s*\(.*?^endmodule", text, re.M | re.S):
        scope = module.group(1).partition("$vbf_top.")[2].replace(".", "/")
        for instance in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", module.group(0), re.M | re.S):
            name = f"{scope}/{instance.group(2)}" if scope else instance.group(2)
            if name.startswith(flop) and ".RESET_B(" in instance.group(3):
                found.append((name, module.start() + instance.start(3), module.start() + instance.end(3)))
    if len(found) != 1:
        listed = ", ".join(name for name, _, _ in found[:5])
        raise SimError(f"{len(found)} flops with a reset match '{flop}'" + (f": {listed}" if listed else ""))
    name, start, end = found[0]
    pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start:end])
    target = os.path.join(out, "top_tied.v")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text[:start] + pins + text[end:])
    return target, name


def main():
    parser = argparse.ArgumentParser(description="Reset vbf_top in four-state logic and look for X on its outputs.")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", "synth", "vbf_top", "netlist.v"))
    parser.add_argument("--partition-netlist", default=os.path.join(ROOT, "build", "synth", "vbf_partition", "netlist.v"))
    parser.add_argument("--reset-ns", type=float, default=RESET_NS, help="length of every reset")
    parser.add_argument("--tie-reset", metavar="FLOP", help="tie off the reset of the one flop whose path starts so")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sim", "reset", "vbf_top"))
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        # Copies, because synthesis may rewrite its netlists during the run
        inputs = os.path.join(arguments.out, "inputs")
        os.makedirs(inputs, exist_ok=True)
        netlists = []
        for role, path in (("top", arguments.top_netlist), ("partition", arguments.partition_netlist)):
            if not os.path.isfile(path):
                raise SimError(f"no {role} netlist {path}")
            copy = os.path.join(inputs, f"{role}.v")
            shutil.copyfile(path, copy)
            netlists.append(copy)
            print(f"reset_xsim: {role} netlist {path}")

        outputs = top_outputs(netlists[0])
        if outputs != set(PORTS):
            raise SimError(f"outputs of vbf_top without a treatment: {sorted(outputs - set(PORTS)) or 'none'},"
                           f" treated but absent: {sorted(set(PORTS) - outputs) or 'none'}")

        if arguments.tie_reset:
            netlists[0], name = tie_reset(netlists[0], arguments.tie_reset, arguments.out)
            print(f"reset_xsim: simulating a copy with the reset of {name} tied off")

        image = os.path.join(arguments.out, "reset.vvp")
        command = ["iverilog", "-g2012", "-o", image, f"-DRESET_NS={arguments.reset_ns}", BENCH, *netlists,
                   *cell_models(os.path.join(arguments.out, "cells")), *sram_models(netlists)]
        compile_s = compile_sources(command, os.path.join(arguments.out, "compile.log"))
        log = os.path.join(arguments.out, "sim.log")
        sim_s = run(["vvp", "-n", image], log, SIM_TIMEOUT_S)
        os.remove(image)
        with open(log, encoding="utf-8") as handle:
            text = handle.read()
    except SimError as error:
        print(f"reset_xsim: FAIL: {error}", file=sys.stderr)
        return 1

    results = {name: (int(unknown), int(qualified), float(first)) for name, unknown, qualified, first in
               re.findall(r"^reset_tb: port (\S+) unknown (\d+) qualified (\d+) first (-?[\d.]+)$", text, re.M)}
    done = re.search(r"^reset_tb: done after (\d+) samples$", text, re.M)
    faults = []
    if not done or int(done.group(1)) == 0:
        faults.append(f"bench did not finish with samples, log {log}")
    if set(results) != set(PORTS):
        faults.append(f"bench reports {sorted(results)}, expected {sorted(PORTS)}")

    print(f"reset_xsim: resets of {arguments.reset_ns:g} ns, compile {compile_s:.1f} s, simulation {sim_s:.1f} s,"
          f" {done.group(1) if done else 'no'} samples")
    if arguments.reset_ns < RESET_NS:
        print(f"reset_xsim: the resets are shorter than the specified minimum of {RESET_NS} ns")
    for dropped in re.findall(r"^reset_tb: .* APB access to \S+ dropped.*$", text, re.M):
        print(f"  {dropped[len('reset_tb: '):]}")
        faults.append(dropped[len("reset_tb: "):])
    print(f"  {'port':<16} {'checked':<20} {'samples':>8} {'unknown':>8}  {'first':<10}  reason")
    for name, (treatment, reason) in PORTS.items():
        unknown, qualified, first = results.get(name, (None, None, None))
        if unknown is None:
            print(f"  {name:<16} {treatment:<20} {'-':>8} {'-':>8}  {'-':<10}  {reason}")
            continue
        when = f"{first:.2f} ns" if unknown else "-"
        print(f"  {name:<16} {treatment:<20} {qualified:>8} {unknown:>8}  {when:<10}  {reason}")
        if unknown:
            faults.append(f"{name} unknown at {unknown} samples, first at {first:.2f} ns")

    if faults:
        for fault in faults:
            print(f"reset_xsim: FAIL: {fault}", file=sys.stderr)
        return 1
    print(f"reset_xsim: PASS in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
