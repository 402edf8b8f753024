#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py
# Equivalence proofs of mutants under legal inputs
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PROOFS    = os.path.join(ROOT, "tests", "proofs")
MAX_STEPS = 24
TIMEOUT_S = 900

LEG_FRACTION = ["rtl/common/vbf_pkg.sv", "rtl/partition/vbf_leg_fraction.sv"]
SEQUENCER    = ["rtl/common/vbf_pkg.sv", "rtl/common/vbf_sync.sv", "rtl/top/vbf_sequencer.sv"]
SEED_ENGINE  = ["tests/proofs/RM_IHPSG13_1P_64x64_c2_bm_bist.sv", "rtl/common/vbf_pkg.sv",
                "rtl/common/vbf_sync.sv", "rtl/ihp/vbf_geometry_table.sv", "rtl/top/vbf_table_port.sv",
                "rtl/top/vbf_isqrt.sv", "rtl/top/vbf_seed_multiplier.sv", "rtl/top/vbf_seed_bus.sv",
                "rtl/top/vbf_seed_engine.sv"]
TABLE_READ   = ["tests/proofs/vbf_table_array.sv", "tests/proofs/RM_IHPSG13_1P_64x64_c2_bm_bist_read.sv"] \
             + SEED_ENGINE[1:]
TOP          = ["tests/proofs/RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
                "tests/proofs/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv", "tests/proofs/sg13g2_slgcp_1.sv",
                "rtl/common/vbf_pkg.sv", "rtl/common/vbf_sync.sv", "rtl/common/vbf_reset_sync.sv",
                "rtl/ihp/vbf_clock_gate.sv", "rtl/ihp/vbf_trace_bank.sv", "rtl/ihp/vbf_geometry_table.sv",
                "rtl/partition/vbf_channel.sv", "rtl/partition/vbf_channel_sum.sv",
                "rtl/partition/vbf_interpolator.sv", "rtl/partition/vbf_leg.sv",
                "rtl/partition/vbf_leg_fraction.sv", "rtl/partition/vbf_partition.sv",
                "rtl/partition/vbf_seed_receiver.sv", "rtl/partition/vbf_weight.sv",
                "rtl/partition/vbf_word_builder.sv", "rtl/top/vbf_apb_regs.sv", "rtl/top/vbf_cross_sum.sv",
                "rtl/top/vbf_fifo.sv", "rtl/top/vbf_ingest.sv", "rtl/top/vbf_isqrt.sv",
                "rtl/top/vbf_raw_pipe.sv", "rtl/top/vbf_seed_bus.sv", "rtl/top/vbf_seed_engine.sv",
                "rtl/top/vbf_seed_multiplier.sv", "rtl/top/vbf_sequencer.sv", "rtl/top/vbf_table_port.sv",
                "rtl/top/vbf_top.sv"]

# Blocks of the top that a partition's sum valid does not reach, cut in the
# top's cases. Every partition takes the same voxel control from the cut
# sequencer, and the pair channels are cut, so their contributions are
# shared.
TOP_CUT      = ["vbf_channel", "vbf_seed_receiver", "vbf_word_builder", "vbf_sequencer", "vbf_seed_engine",
                "vbf_seed_bus", "vbf_apb_regs", "vbf_ingest", "vbf_raw_pipe"]

# Signals that follow one partition's sum valid and sum, up to the voxel FIFO
def sum_path(part):
    return [f"{part}.stage_valid", f"{part}.sum_valid", f"{part}.sum_data", f"{part}.u_channel_sum.valid",
            f"{part}.u_channel_sum.sum_data", "sum_valid", "sum_data", "u_cross_sum.sum_data",
            "u_cross_sum.sum_valid", "u_cross_sum.west", "u_cross_sum.east", "u_cross_sum.voxel_data",
            "sum_out_data", "u_voxel_fifo.push_data"]

# Reset synchronizers and valid pipelines that the partition lemmas compare
PARTITION_VALID = {
    "nw_reset":        "gold.u_part_nw.u_core_reset.stage",
    "se_reset":        "gold.u_part_se.u_core_reset.stage",
    "nw_valid":        "gold.u_part_nw.stage_valid",
    "se_valid":        "gold.u_part_se.stage_valid",
    "se_valid_mutant": "gate.u_part_se.stage_valid",
}

# Signals that carry the table macro's read data
TABLE_DATA   = ["u_table_port.u_table.u_macro.A_REN", "u_table_port.u_table.u_macro.data_out",
                "u_table_port.u_table.u_macro.A_DOUT", "u_table_port.u_table.rdata",
                "u_table_port.seed_rdata", "table_word"]

# Each case builds the module from the RTL as the original and as a copy
# with one mutation, and proves from a start of zeros that the two stay
# equal. A case that expects "differs" is a control and must end in a
# counterexample.
#
# Methods:
#   miter   k-induction on a miter of the outputs and of every register that
#           neither the mutation nor the case's "differ" list names.
#   equiv   the equivalence passes of Yosys, for modules too large for the
#           miter: every signal of the two copies is matched by name, save
#           those of the "differ" list, and all of them are proved equal by
#           induction over a window of cycles, with a bounded run of that
#           length from zeros as the base case.
#
# Options of both methods:
#   env       a module of tests/proofs on the proof's signals. Its assume
#             statements state the legal inputs, and its assert statements
#             are invariants of the original that are proved with the rest.
#             Its ports are the module's inputs, by the same names, and for
#             the miter the original's outputs and the "observe" signals.
#   observe   environment ports on internal signals of the miter's copies
#             ("gold." for the original, "gate." for the mutant).
#   cut       instances of these cells are removed, their inputs compared
#             and their outputs shared, so that a macro or a block returns
#             the same data to both copies.
#   boxes     modules read as black boxes, so that RTL blocks can be cut.
#   memories  arrays mapped to flops before the copies are compared.
#
# Mutations, as the draw describes them:
#   stuck   a register bit's output held at 0 or 1
#   reset   a register that is never reset (its asynchronous load held off)
#   cell    one output bit of the cell at a source range held at 0 or 1
CASES = [
    {
        "name":     "fraction_remainder_17",
        "survivor": "vbf_top --seed 2, survivor 8: remainder_a[17] stuck at 0",
        "method":   "miter",
        "module":   "vbf_leg_fraction",
        "files":    LEG_FRACTION,
        "mutation": ("stuck", "remainder_a", 17, 0),
        "env":      "vbf_leg_fraction_env",
        "expect":   "equivalent",
    },
    {
        "name":     "fraction_remainder_15",
        "survivor": "control: remainder_a[15] stuck at 0, a bit that a legal leg state sets",
        "method":   "miter",
        "module":   "vbf_leg_fraction",
        "files":    LEG_FRACTION,
        "mutation": ("stuck", "remainder_a", 15, 0),
        "env":      "vbf_leg_fraction_env",
        "expect":   "differs",
    },
    {
        "name":     "fraction_remainder_17_free",
        "survivor": "control: survivor 8 with any leg state",
        "method":   "miter",
        "module":   "vbf_leg_fraction",
        "files":    LEG_FRACTION,
        "mutation": ("stuck", "remainder_a", 17, 0),
        "env":      None,
        "expect":   "differs",
    },
    {
        "name":     "request_sync_reset",
        "survivor": "vbf_top --seed 2, survivor 19: u_request_sync.stage never reset",
        "method":   "miter",
        "module":   "vbf_sequencer",
        "files":    SEQUENCER,
        "mutation": ("reset", "u_request_sync.stage"),
        "env":      None,
        "expect":   "equivalent",
    },
    {
        "name":     "request_seen_high",
        "survivor": "control: u_request_sync.stage[1] stuck at 1, a START seen that was never written",
        "method":   "miter",
        "module":   "vbf_sequencer",
        "files":    SEQUENCER,
        "mutation": ("stuck", "u_request_sync.stage", 1, 1),
        "env":      None,
        "expect":   "differs",
    },
    {
        "name":     "load_used_set",
        "survivor": "vbf_top --seed 2, survivor 94: load_used never set, as its register held at 0",
        "method":   "miter",
        "module":   "vbf_sequencer",
        "files":    SEQUENCER,
        "mutation": ("stuck", "load_used", 0, 0),
        "env":      "vbf_sequencer_env",
        "observe":  {"load_used": "gold.load_used"},
        "expect":   "equivalent",
    },
    {
        "name":     "loaded_seen_high",
        "survivor": "control: u_loaded_sync.stage[1] stuck at 1, a load seen that was never complete",
        "method":   "miter",
        "module":   "vbf_sequencer",
        "files":    SEQUENCER,
        "mutation": ("stuck", "u_loaded_sync.stage", 1, 1),
        "env":      "vbf_sequencer_env",
        "observe":  {"load_used": "gold.load_used"},
        "expect":   "differs",
    },
    {
        "name":     "frame_end_sign",
        "survivor": "vbf_top, survivor 99: '~lead_time_q[TIME_BITS-1]' stuck at 1 in frame_end",
        "method":   "equiv",
        "module":   "vbf_seed_engine",
        "files":    SEED_ENGINE,
        "mutation": ("cell", "rtl/top/vbf_seed_engine.sv:146.32-146.57", "Y", 0, 1),
        "differ":   ["frame_end", "r8_hold_q", "c0_ring_q"],
        "cut":      ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
        "window":   16,
        "expect":   "equivalent",
    },
    {
        "name":     "element_r8_bit",
        "survivor": "control: r8_q[0] stuck at 1, the lowest bit of R of every leg",
        "method":   "equiv",
        "module":   "vbf_seed_engine",
        "files":    SEED_ENGINE,
        "mutation": ("stuck", "r8_q", 0, 1),
        "differ":   ["frame_end", "r8_hold_q", "c0_ring_q"],
        "cut":      ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
        "window":   16,
        "expect":   "differs",
    },
    {
        "name":     "table_write_read",
        "survivor": "vbf_top, survivor 15: write stuck at 0 in '~write' of A_REN, so writes also read",
        "method":   "equiv",
        "module":   "vbf_seed_engine",
        "files":    TABLE_READ,
        "mutation": ("cell", "rtl/ihp/vbf_geometry_table.sv:20.28-20.34", "Y", 0, 1),
        "differ":   TABLE_DATA,
        "cut":      ["vbf_table_array"],
        "env":      "vbf_table_access_env",
        "window":   16,
        "expect":   "equivalent",
    },
    {
        "name":     "table_write_read_free",
        "survivor": "control: survivor 15 with access words that change while a request is served",
        "method":   "equiv",
        "module":   "vbf_seed_engine",
        "files":    TABLE_READ,
        "mutation": ("cell", "rtl/ihp/vbf_geometry_table.sv:20.28-20.34", "Y", 0, 1),
        "differ":   TABLE_DATA,
        "cut":      ["vbf_table_array"],
        "window":   16,
        "expect":   "differs",
    },
    {
        "name":     "table_read_held",
        "survivor": "control: A_REN held at 0, so no read reaches A_DOUT",
        "method":   "equiv",
        "module":   "vbf_seed_engine",
        "files":    TABLE_READ,
        "mutation": ("cell", "rtl/ihp/vbf_geometry_table.sv:20.19-20.34", "Y", 0, 0),
        "differ":   TABLE_DATA,
        "cut":      ["vbf_table_array"],
        "env":      "vbf_table_access_env",
        "window":   16,
        "expect":   "differs",
    },
    {
        "name":     "partition_se_valid",
        "survivor": "vbf_top, survivor 3: u_part_se.stage_valid[8] stuck at 1",
        "method":   "miter",
        "module":   "vbf_top",
        "files":    TOP,
        "boxes":    TOP_CUT,
        "cut":      TOP_CUT,
        "memories": True,
        "mutation": ("stuck", "u_part_se.stage_valid", 6, 1),
        "differ":   sum_path("u_part_se"),
        "env":      "vbf_partition_valid_env",
        "observe":  PARTITION_VALID,
        "expect":   "equivalent",
    },
    {
        "name":     "partition_nw_valid",
        "survivor": "control: u_part_nw.stage_valid[8] stuck at 1, the partition whose sum valid the cross sum reads",
        "method":   "miter",
        "module":   "vbf_top",
        "files":    TOP,
        "boxes":    TOP_CUT,
        "cut":      TOP_CUT,
        "memories": True,
        "mutation": ("stuck", "u_part_nw.stage_valid", 6, 1),
        "differ":   sum_path("u_part_nw"),
        "env":      "vbf_partition_valid_env",
        "observe":  PARTITION_VALID,
        "expect":   "differs",
    },
]


class ProofError(Exception):
    pass


# ============================================================================
# Yosys
# ============================================================================

def yosys(lines, folder, name):
    """Run a script in the case folder, return its exit code and log."""
    script = os.path.join(folder, f"{name}.ys")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w", encoding="utf-8") as handle:
        try:
            code = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = 124
        except FileNotFoundError:
            handle.write("yosys not found\n")
            code = 127
    with open(log, encoding="utf-8", errors="replace") as handle:
        return code, handle.read()


def read_command(case):
    """The read of the case's files, with its black boxes."""
    files = " ".join(os.path.join(ROOT, path) for path in case["files"])
    boxes = "".join(f" --blackboxed-module {name}" for name in case.get("boxes", []))
    return f"read_slang {files} --top {case['module']}{boxes}"


def copies(case, folder):
    """Commands that read the module and leave the original and the mutant."""
    lines = [
        read_command(case),
        "proc",
        "flatten",
        "memory_map" if case.get("memories") else "",
        "opt_clean",
        f"rename {case['module']} gold",
        "copy gold gate",
        "cd gate",
    ]
    kind = case["mutation"][0]
    if kind == "stuck":
        _, wire, bit, value = case["mutation"]
        driver = f"$driver${wire}"
        lines += [f"select -assert-count 1 c:{driver}",
                  f"mutate -mode const{value} -module gate -cell {driver} -port Q -portbit {bit}"]
    elif kind == "reset":
        _, wire = case["mutation"]
        driver = f"$driver${wire}"
        lines += [f"select -assert-count 1 c:{driver}",
                  f"setparam -set ALOAD_POLARITY 1 c:{driver}",
                  f"connect -port {driver} \\ALOAD 1'0",
                  "opt_dff"]
    else:
        lines.append(cell_mutation(case, folder))
    return lines + ["cd"]


def cell_mutation(case, folder):
    """The mutate command for the one cell whose source range is given."""
    _, source, port, bit, value = case["mutation"]
    listing = os.path.join(folder, "cells.txt")
    code, log = yosys([read_command(case), "proc", "flatten", "memory_map" if case.get("memories") else "",
                       "opt_clean", f"mutate -list 1000000 -mode const{value} -o {listing}"], folder, "cells")
    if code != 0:
        raise ProofError(f"cells not listed, log {os.path.join(folder, 'cells.log')}")
    found = []
    with open(listing, encoding="utf-8") as handle:
        for line in handle:
            match = re.search(r"-cell (\S+) -port (\S+) -portbit (\d+) .*-src (\S+)$", line.strip())
            if match and match.group(4).endswith(source) and match.group(2) == port \
                    and int(match.group(3)) == bit:
                found.append(match.group(1))
    if len(found) != 1:
        raise ProofError(f"{len(found)} cells drive {port}[{bit}] at {source}")
    return f"mutate -mode const{value} -module gate -cell {found[0]} -port {port} -portbit {bit}"


# ============================================================================
# Miter method
# ============================================================================

def miter_case(case, folder):
    hidden = [case["mutation"][1]] + case.get("differ", [])
    exposed = " ".join(f"{copy}/w:*" + "".join(f" {copy}/w:{name} %d" for name in hidden) for copy in ("gold", "gate"))
    cut = " ".join(f"gold/t:{cell} gate/t:{cell}" for cell in case.get("cut", []))
    code, _ = yosys(copies(case, folder) + [
        f"select -assert-min 1 {cut}" if cut else "",
        f"expose -evert {cut}" if cut else "",
        f"select -assert-none {cut}" if cut else "",
        f"expose -dff {exposed}",
        "async2sync",
        "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
        "hierarchy -top miter",
    ] + [f"expose miter/w:{name}" for name in case.get("observe", {}).values()] + [
        f"write_rtlil {os.path.join(folder, 'miter.il')}",
        f"write_json {os.path.join(folder, 'miter.json')}",
    ], folder, "miter")
    if code != 0:
        raise ProofError(f"miter not built, log {os.path.join(folder, 'miter.log')}")

    sources = [wrapper(case, folder)]
    if case["env"]:
        sources.insert(0, os.path.join(PROOFS, f"{case['env']}.sv"))
    code, log = yosys([
        f"read_rtlil {os.path.join(folder, 'miter.il')}",
        f"read_verilog -sv -formal {' '.join(sources)}",
        f"hierarchy -top {case['name']}_proof",
        "proc",
        "flatten",
        "chformal -lower",
        "async2sync",
        "opt -fast",
        f"sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps {MAX_STEPS} -show-inputs",
    ], folder, "proof")
    if "Induction step proven: SUCCESS!" in log and code == 0:
        steps = re.findall(r"Trying induction with length (\d+)", log)
        return "equivalent", f"induction of length {steps[-1] if steps else '?'}"
    if "model found for base case: FAIL!" in log:
        steps = re.findall(r"Setting up time step (\d+)", log)
        return "differs", f"counterexample in {steps[-1] if steps else '?'} steps"
    return undecided(code, log, "proof")


def escaped(name):
    """A Verilog identifier for a port name, escaped where flattening put dots in it."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def wrapper(case, folder):
    """Top of the proof: the miter and the environment on its ports."""
    with open(os.path.join(folder, "miter.json"), encoding="utf-8") as handle:
        ports = json.load(handle)["modules"]["miter"]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == "output"}
    signals = {name[3:]: name for name, _ in inputs}
    signals.update({name[5:]: name for name in outputs if name.startswith("gold_")})
    unseen = [wire for wire in case.get("observe", {}).values() if wire not in outputs]
    if unseen:
        raise ProofError(f"observed signals {', '.join(unseen)} are not in the miter")
    signals.update(case.get("observe", {}))
    names = []
    if case["env"]:
        env = os.path.join(PROOFS, f"{case['env']}.sv")
        with open(env, encoding="utf-8") as handle:
            header = re.search(rf"module\s+{case['env']}\s*\((.*?)\);", handle.read(), re.S)
        if not header:
            raise ProofError(f"{env}: no module {case['env']}")
        names = re.findall(r"input\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))
        missing = [name for name in names if name not in signals]
        if missing:
            raise ProofError(f"{case['env']}: ports {', '.join(missing)} are neither inputs nor outputs")

    # Outputs that the environment reads, under identifiers of their own
    read = {signals[name]: f"seen_{name}" for name in names if signals[name] in outputs}
    lines = [f"module {case['name']}_proof ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {escaped(name)}" for name, width in inputs))
    lines += [");", "", "  logic trigger;"]
    lines += [f"  logic [{outputs[port] - 1}:0] {wire};" for port, wire in read.items()]
    lines.append("")
    connections = [f".{escaped(name)}({escaped(name)})" for name, _ in inputs] + [".trigger(trigger)"]
    connections += [f".{escaped(port)}({wire})" for port, wire in read.items()]
    lines.append("  miter u_miter (" + ", ".join(connections) + ");")
    if case["env"]:
        lines.append(f"  {case['env']} u_env ("
                     + ", ".join(f".{name}({read.get(signals[name], escaped(signals[name]))})" for name in names)
                     + ");")
    lines.append("endmodule")
    path = os.path.join(folder, "proof.sv")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("// Generated by scripts/mutant_proof.py\n\n" + "\n".join(lines) + "\n")
    return path


# ============================================================================
# Equivalence passes
# ============================================================================

def equiv_case(case, folder):
    differ = os.path.join(folder, "differ.txt")
    with open(differ, "w", encoding="utf-8") as handle:
        handle.write("".join(f"{name}\n" for name in case["differ"]))
    cut = " ".join(f"gold/t:{cell} gate/t:{cell}" for cell in case["cut"])
    common = copies(case, folder) + [
        f"select -assert-min 1 {cut}" if cut else "",
        f"expose -evert {cut}" if cut else "",
        f"select -assert-none {cut}" if cut else "",
        "async2sync",
    ]
    window = case["window"]
    assumes = " -set-assumes" if case.get("env") else ""

    # Base case: every matched signal equal for the window, from zeros
    lines = common + [
        f"equiv_make -blacklist {differ} gold gate equiv",
        "hierarchy -top equiv",
        "equiv_miter -trigger -assert base equiv",
        "hierarchy -top base",
    ]
    if case.get("env"):
        lines = under_env(case, folder, lines, "base") + ["chformal -lower"]
    lines += ["flatten", "opt -fast"]
    code, log = yosys(lines + [f"sat -seq {window} -prove-asserts{assumes} -set-init-zero -show-inputs"],
                      folder, "base")
    if "SAT proof finished - model found: FAIL!" in log:
        return "differs", f"counterexample within {window} cycles from zeros"
    if not ("SAT proof finished - no model found: SUCCESS!" in log and code == 0):
        return undecided(code, log, "base")

    # Induction over the window
    lines = common + [f"equiv_make -blacklist {differ} gold gate equiv", "hierarchy -top equiv"]
    if case.get("env"):
        lines = under_env(case, folder, lines, "equiv") + ["chformal -lower"]
    code, log = yosys(lines + [
        f"equiv_simple -seq 4{assumes}",
        f"equiv_induct -seq {window}{assumes}",
        "equiv_status -assert",
    ], folder, "induct")
    total = re.findall(r"Found (\d+) \$equiv cells in \S+:", log)
    if code == 0 and re.search(r"Of those cells \d+ are proven and 0 are unproven", log):
        return "equivalent", f"{total[-1] if total else '?'} signals, base and induction over {window} cycles"
    unproven = re.findall(r"Of those cells \d+ are proven and (\d+) are unproven", log)
    if code != 124 and unproven:
        return "undecided", f"{unproven[-1]} signals unproven by induction over {window} cycles"
    return undecided(code, log, "induct")


def under_env(case, folder, lines, module):
    """Commands that read a built module again inside the case's environment."""
    rtlil = os.path.join(folder, f"{module}.il")
    ports = os.path.join(folder, f"{module}.json")
    code, _ = yosys(lines + [f"write_rtlil {rtlil}", f"write_json {ports}"], folder, f"{module}_build")
    if code != 0:
        raise ProofError(f"{module} not built, log {os.path.join(folder, module + '_build.log')}")

    with open(ports, encoding="utf-8") as handle:
        port_list = json.load(handle)["modules"][module]["ports"]
    inputs = [(port, len(value["bits"])) for port, value in port_list.items() if value["direction"] == "input"]
    env = os.path.join(PROOFS, f"{case['env']}.sv")
    with open(env, encoding="utf-8") as handle:
        header = re.search(rf"module\s+{case['env']}\s*\((.*?)\);", handle.read(), re.S)
    if not header:
        raise ProofError(f"{env}: no module {case['env']}")
    names = re.findall(r"input\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))
    missing = [port for port in names if port not in {port for port, _ in inputs}]
    if missing:
        raise ProofError(f"{case['env']}: ports {', '.join(missing)} are not inputs of {case['module']}")

    top = f"{case['name']}_{module}"
    text = [f"module {top} ("]
    text.append(",\n".join(f"  input logic [{width - 1}:0] {escaped(port)}" for port, width in inputs))
    text += [");", ""]
    text.append(f"  {module} u_{module} ("
                + ", ".join(f".{escaped(port)}({escaped(port)})" for port, _ in inputs) + ");")
    text.append(f"  {case['env']} u_env (" + ", ".join(f".{port}({port})" for port in names) + ");")
    text.append("endmodule")
    wrapper = os.path.join(folder, f"{top}.sv")
    with open(wrapper, "w", encoding="utf-8") as handle:
        handle.write("// Generated by scripts/mutant_proof.py\n\n" + "\n".join(text) + "\n")

    return [
        f"read_rtlil {rtlil}",
        f"read_verilog -sv -formal {env} {wrapper}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
    ]


def undecided(code, log, name):
    if code == 124:
        return "undecided", f"{name}: time-out after {TIMEOUT_S} s"
    if "Reached maximum number of time steps" in log:
        return "undecided", f"{name}: no induction within {MAX_STEPS} steps"
    return "error", f"{name}: yosys exited with {code}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Prove mutants equal to the original under legal inputs.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sim", "proofs"))
    parser.add_argument("--case", action="append", help="run only this case (repeatable)")
    arguments = parser.parse_args()

    cases = [case for case in CASES if not arguments.case or case["name"] in arguments.case]
    if not cases:
        print("mutant_proof: FAIL: no case selected", file=sys.stderr)
        return 1

    faults = []
    print(f"  {'case':<28} {'method':<7} {'expected':<11} {'result':<11} detail")
    for case in cases:
        started = time.monotonic()
        folder = os.path.join(arguments.out, case["name"])
        os.makedirs(folder, exist_ok=True)
        try:
            result, detail = (miter_case if case["method"] == "miter" else equiv_case)(case, folder)
        except ProofError as error:
            result, detail = "error", str(error)
        print(f"  {case['name']:<28} {case['method']:<7} {case['expect']:<11} {result:<11} {detail},"
              f" {time.monotonic() - started:.1f} s")
        print(f"  {'':<28} {case['survivor']}")
        if result != case["expect"]:
            faults.append(f"{case['name']}: {result}, expected {case['expect']} ({detail}, folder {folder})")

    for fault in faults:
        print(f"mutant_proof: FAIL: {fault}", file=sys.stderr)
    if faults:
        return 1
    print(f"mutant_proof: PASS, {len(cases)} cases as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
