#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py
# Equivalence proofs of mutants under legal inputs
# ============================================================================

import argparse
import concurrent.futures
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

# Time-outs of cases that set their own, by case folder
LIMITS    = {}

LEG_FRACTION = ["rtl/common/vbf_pkg.sv", "rtl/partition/vbf_leg_fraction.sv"]
LEG          = ["rtl/common/vbf_pkg.sv", "rtl/partition/vbf_leg.sv"]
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

PARTITION    = ["tests/proofs/RM_IHPSG13_2P_1024x32_c2_bm_bist_read.sv", "tests/proofs/vbf_trace_array.sv",
                "tests/proofs/sg13g2_slgcp_1.sv", "rtl/common/vbf_pkg.sv", "rtl/common/vbf_reset_sync.sv",
                "rtl/ihp/vbf_clock_gate.sv", "rtl/ihp/vbf_trace_bank.sv", "rtl/partition/vbf_channel.sv",
                "rtl/partition/vbf_channel_sum.sv", "rtl/partition/vbf_interpolator.sv", "rtl/partition/vbf_leg.sv",
                "rtl/partition/vbf_leg_fraction.sv", "rtl/partition/vbf_partition.sv",
                "rtl/partition/vbf_seed_receiver.sv", "rtl/partition/vbf_weight.sv",
                "rtl/partition/vbf_word_builder.sv"]

# Blocks of the top that a partition's sum valid does not reach, cut in the
# top's cases. Every partition takes the same voxel control from the cut
# sequencer, and the pair channels are cut, so their contributions are
# shared.
TOP_CUT      = ["vbf_channel", "vbf_seed_receiver", "vbf_word_builder", "vbf_sequencer", "vbf_seed_engine",
                "vbf_seed_bus", "vbf_apb_regs", "vbf_ingest", "vbf_raw_pipe"]

# Blocks of the top that neither order nor time the leg seeds, cut in the
# seed cases
SEED_CUT     = ["vbf_channel", "vbf_word_builder", "vbf_apb_regs", "vbf_ingest", "vbf_raw_pipe", "vbf_fifo",
                "vbf_cross_sum", "vbf_seed_multiplier", "vbf_table_port"]

# Signals that follow one partition's sum valid and sum, up to the voxel FIFO
def sum_path(part):
    return [f"{part}.stage_valid", f"{part}.sum_valid", f"{part}.sum_data", f"{part}.u_channel_sum.valid",
            f"{part}.u_channel_sum.sum_data", "sum_valid", "sum_data", "u_cross_sum.sum_data",
            "u_cross_sum.sum_valid", "u_cross_sum.west", "u_cross_sum.east", "u_cross_sum.voxel_data",
            "sum_out_data", "u_voxel_fifo.push_data"]

# Registers of a pair channel that its environment compares, in groups that
# become one port of each copy
def channel_registers(channel):
    unit = f"g_channel[{channel}].u_channel"
    legs = [f"{unit}.g_leg[{leg}]" for leg in (0, 1)]
    return {
        "settings":          [f"{unit}.active", f"{unit}.weight", f"{unit}.offset_rounded"],
        "transmit_shadow":   [f"{legs[0]}.u_leg.shadow_{name}" for name in ("distance", "residual", "difference")],
        "receive_shadow":    [f"{legs[1]}.u_leg.shadow_{name}" for name in ("distance", "residual", "difference")],
        "legs":              [f"{leg}.u_leg.{name}" for leg in legs
                              for name in ("distance", "residual", "difference", "fraction_carry", "term_upper")],
        "stage_4":           [f"{leg}.u_fraction.{name}" for leg in legs for name in ("root_a", "remainder_a", "bits_a")],
        "stage_5":           [f"{leg}.u_fraction.{name}" for leg in legs for name in ("root_b", "remainder_b", "bits_b")],
        "stage_6":           [f"{leg}.u_fraction.distance_fine" for leg in legs],
        "stage_7":           [f"{unit}.fraction_read", f"{unit}.in_range_read"],
        "stage_7_word":      [f"{unit}.u_bank.u_macro.data_out"],
        "stage_8":           [f"{unit}.fraction_captured", f"{unit}.in_range_captured"],
        "stage_8_word":      [f"{unit}.word_captured"],
        "stage_9":           [f"{unit}.u_interpolator.fraction_q", f"{unit}.u_interpolator.in_range_q"],
        "stage_9_terms":     [f"{unit}.u_interpolator.base", f"{unit}.u_interpolator.slope"],
        "stage_10":          [f"{unit}.u_interpolator.value_in_range"],
        "stage_10_value":    [f"{unit}.u_interpolator.value"],
        "stage_11":          [f"{unit}.u_weight.in_range_q"],
        "stage_11_partials": [f"{unit}.u_weight.partial_low", f"{unit}.u_weight.partial_high"],
        "stage_12":          [f"{unit}.u_weight.contribution"],
        "enable":            [f"{unit}.u_clock_gate.u_cell.enable"],
        "read":              [f"{unit}.u_bank.rd_enable"],
        "address":           [f"{unit}.u_bank.rd_addr"],
    }


# Voxel control of a pair channel in the original, and the groups of its
# registers in both copies
def channel_observe(channel, groups):
    unit = f"g_channel[{channel}].u_channel"
    registers = channel_registers(channel)
    observe = {"stage_valid": "gold.stage_valid", "run": "gold.run_q", "pair_load": f"gold.{unit}.pair_load",
               "shadow_load": f"gold.{unit}.shadow_load", "ray_start": "gold.ray_start", "step": "gold.step",
               "active": f"gold.{unit}.active"}
    for group in groups:
        observe.update({f"{copy}_{group}": [f"{copy}.{wire}" for wire in registers[group]] for copy in ("gold", "gate")})
    return observe


# Registers of pair channel 1 and their other names, which the clock gate's
# cases let differ. Its environment compares them where they must agree.
GATED_CHANNEL = ["g_channel[1].u_channel.*", "active", "contribution", "u_channel_sum.active",
                 "u_channel_sum.contribution"]

# Read data registers of pair channel 2 and their other names, which the read
# enable's cases let differ
READ_DATA = [f"g_channel[2].u_channel.{name}" for name in (
                "u_bank.*", "bank_word", "word_captured", "u_interpolator.word", "u_interpolator.base",
                "u_interpolator.slope", "u_interpolator.value", "value", "u_weight.value", "u_weight.partial_*",
                "u_weight.contribution", "contribution")] \
           + ["contribution", "u_channel_sum.contribution"]

READ_OBSERVE = channel_observe(2, ["stage_7_word", "stage_8_word", "stage_9_terms", "stage_10_value",
                                   "stage_11_partials", "stage_12", "enable", "read", "address"])
READ_OBSERVE.update({
    "range_7":  "gold.g_channel[2].u_channel.in_range_read",
    "range_8":  "gold.g_channel[2].u_channel.in_range_captured",
    "range_9":  "gold.g_channel[2].u_channel.u_interpolator.in_range_q",
    "range_10": "gold.g_channel[2].u_channel.u_interpolator.value_in_range",
    "range_11": "gold.g_channel[2].u_channel.u_weight.in_range_q",
})

# Reset synchronizers and valid pipelines that the partition lemmas compare
PARTITION_VALID = {
    "nw_reset":        "gold.u_part_nw.u_core_reset.stage",
    "se_reset":        "gold.u_part_se.u_core_reset.stage",
    "nw_valid":        "gold.u_part_nw.stage_valid",
    "se_valid":        "gold.u_part_se.stage_valid",
    "se_valid_mutant": "gate.u_part_se.stage_valid",
}

# A leg's state, and the signals that its reach lemmas compare
LEG_STATE    = ["distance", "residual", "difference", "fraction_carry", "term_upper"]
LEG_REACH    = {"shadow_distance": "gold.shadow_distance"}
LEG_REACH.update({name: f"gold.{name}" for name in LEG_STATE})
LEG_REACH.update({f"{name}_mutant": f"gate.{name}" for name in LEG_STATE})

# The adders of the upper term bits, one for each term
TERM_ADDER   = "rtl/partition/vbf_leg.sv:138.27-138.56"

# The receive-shadow load decode of the seed receiver
SHADOW_DECODE = "rtl/partition/vbf_seed_receiver.sv:55.32-55.96"

# Signals that order the seeds of u_part_nw against its ray starts
SEED_ORDER   = {
    "seed_reset":         "gold.u_seed_reset.stage",
    "core_reset":         "gold.u_core_reset.stage",
    "partition_reset":    "gold.u_part_nw.u_core_reset.stage",
    "state":              "gold.u_sequencer.state",
    "seeds_ready":        "gold.u_sequencer.seeds_ready",
    "seed_start":         "gold.seed_start",
    "check_start":        "gold.check_start",
    "last_issued":        "gold.u_sequencer.last_issued",
    "drain_count":        "gold.u_sequencer.drain_count",
    "voxel_k":            "gold.u_sequencer.voxel_k",
    "ray_last":           "gold.u_sequencer.ray_last",
    "ctl_valid":          "gold.ctl_valid",
    "ctl_ray_start":      "gold.ctl_ray_start",
    "mode":               "gold.u_seed_engine.mode_q",
    "lead_time":          "gold.u_seed_engine.lead_time_q",
    "word_leg":           "gold.u_seed_engine.word_leg_q",
    "last_word":          "gold.u_seed_engine.last_word_q",
    "seed_done":          "gold.seed_done",
    "tag_issue":          "gold.u_seed_engine.tag_issue_q",
    "tag_operand":        "gold.u_seed_engine.tag_operand_q",
    "tag_partial":        "gold.u_seed_engine.tag_partial_q",
    "tag_product":        "gold.u_seed_engine.tag_product_q",
    "c0_fresh":           "gold.u_seed_engine.c0_fresh_q",
    "word_valid":         "gold.seed_word_valid",
    "word_kind":          "gold.seed_word_kind",
    "word_leg_out":       "gold.seed_word_leg",
    "bus_valid":          "gold.seed_valid",
    "bus_kind":           "gold.seed_kind",
    "bus_channel":        "gold.seed_channel",
    "bus_leg":            "gold.seed_leg",
    "receiver_valid":     "gold.u_part_nw.u_seed_receiver.valid_q",
    "receiver_kind":      "gold.u_part_nw.u_seed_receiver.kind_q",
    "receiver_channel":   "gold.u_part_nw.u_seed_receiver.channel_q",
    "receiver_leg":       "gold.u_part_nw.u_seed_receiver.leg_q",
    "shadow_load":        "gold.u_part_nw.u_seed_receiver.shadow_load",
    "shadow_load_mutant": "gate.u_part_nw.u_seed_receiver.shadow_load",
    "ray_start":          "gold.u_part_nw.ray_start",
    "ctl_run":            "gold.ctl_run",
    "run":                "gold.u_part_nw.run_q",
}
SEED_ORDER.update({f"root_{stage}": f"gold.u_seed_engine.u_isqrt.g_stage[{stage}].valid_q" for stage in range(6)})

# Signals that carry the table macro's read data
TABLE_DATA   = ["u_table_port.u_table.u_macro.A_REN", "u_table_port.u_table.u_macro.data_out",
                "u_table_port.u_table.u_macro.A_DOUT", "u_table_port.u_table.rdata",
                "u_table_port.seed_rdata", "table_word"]

# Blocks of the partition that neither clock nor reset of the write side
# reaches, cut in the bank cases together with the clock gates. The bank
# macro is read as a black box as well, so that its write pins are cut in
# place of the shared read word of the other partition cases.
BANK_BOXES   = ["vbf_leg", "vbf_leg_fraction", "vbf_interpolator", "vbf_weight", "vbf_seed_receiver",
                "vbf_channel_sum", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
BANK_CUT     = BANK_BOXES + ["sg13g2_slgcp_1"]

# Write registers of the word builder that an unreset synchronizer lets run on
WORD_BUILDER = ["u_word_builder.enable_q", "u_word_builder.bank_write", "u_word_builder.previous",
                "u_word_builder.bank_data", "bank_write", "bank_data", "g_channel*.u_channel.bank_write",
                "g_channel*.u_channel.bank_data"]


def macro(channel, pin=None):
    cell = f"g_channel[{channel}].u_channel.u_bank.u_macro"
    return f"{cell}.{pin}" if pin else cell


def bank_pins(channel):
    """Write pins of one bank in each copy and the original's read enable, for the ownership environment."""
    pins = {f"{copy}_{name}": f"{copy}.{macro(channel, pin)}" for copy in ("gold", "gate")
            for name, pin in (("clk", "A_CLK"), ("men", "A_MEN"), ("wen", "A_WEN"), ("addr", "A_ADDR"),
                              ("din", "A_DIN"))}
    pins["gold_read"] = f"gold.{macro(channel, 'B_MEN')}"
    pins.update({"stage_valid": "gold.stage_valid", "sync_stage": "gold.u_ingest_reset.stage",
                 "sync_stage_mutant": "gate.u_ingest_reset.stage",
                 "index_q": "gold.u_word_builder.index_q", "address": "gold.u_word_builder.bank_address"})
    pins.update({f"{copy}_{name}": f"{copy}.u_word_builder.{wire}" for copy in ("gold", "gate")
                 for name, wire in (("enable", "enable_q"), ("write", "bank_write"), ("previous", "previous"),
                                    ("data", "bank_data"))})
    return pins


def bank_case(name, survivor, mutation, unchecked, channel, expect, ownership=True):
    """A partition case whose banks are modelled at one watched word of one channel."""
    return {
        "name":           name,
        "survivor":       survivor,
        "method":         "miter",
        "clocks":         True,
        "module":         "vbf_partition",
        "files":          PARTITION,
        "boxes":          BANK_BOXES,
        "cut":            BANK_CUT,
        "mutation":       mutation,
        "differ":         WORD_BUILDER if mutation[1] == STAGE_RESET[1] else [],
        "unchecked":      unchecked,
        "env":            "vbf_bank_ownership_env",
        "env_parameters": {"CHANNEL": channel, "OWNERSHIP": int(ownership)},
        "observe":        bank_pins(channel),
        "free":           {"watch": 10, "pass": 1},
        "reach":          "read_seen",
        "expect":         expect,
    }


# Mutations of the bank cases
STAGE_RESET  = ("reset", "u_ingest_reset.stage")
WRITE_PINS   = [macro(channel, pin) for channel in range(3) for pin in ("A_MEN", "A_WEN", "A_DIN")]
CLOCK_INVERT = ("invert", macro(1), "A_CLK", 0)

# Each case builds the module from the RTL as the original and as a copy
# with one mutation, and proves from a start of zeros that the two stay
# equal. A case that expects "differs" is a control and must end in a
# counterexample.
#
# Methods:
#   miter   k-induction on a miter of the outputs and of every register that
#           neither the mutation nor the case's "differ" list names. An
#           output that the "differ" list names is left out as well, and an
#           environment then states what the two copies share.
#   equiv   the equivalence passes of Yosys, for modules too large for the
#           miter: every signal of the two copies is matched by name, save
#           those of the "differ" list, and all of them are proved equal by
#           induction over a window of cycles, with a bounded run of that
#           length from zeros as the base case.
#
# Options of both methods:
#   timeout   the case's time-out in seconds, in place of TIMEOUT_S, for
#             controls whose counterexample takes long beside other cases.
#   env       a module of tests/proofs on the proof's signals. Its assume
#             statements state the legal inputs, and its assert statements
#             are invariants of the original that are proved with the rest.
#             Its ports are the module's inputs, by the same names, and for
#             the miter the original's outputs and the "observe" signals.
#   env_parameters
#             parameter values of the environment's instance.
#   observe   environment ports on internal signals of the miter's copies
#             ("gold." for the original, "gate." for the mutant). A port
#             given a list takes its signals concatenated, the first at the
#             top. Every port must match the width of what it takes, and
#             every signal must name exactly one wire.
#   cut       instances of these cells are removed, their inputs compared
#             and their outputs shared, so that a macro or a block returns
#             the same data to both copies.
#   boxes     modules read as black boxes, so that RTL blocks can be cut.
#   inline    a module and the one instance of it that is kept. The other
#             instances become black boxes of MODULE_box, for the case to cut.
#   gated     clock gates are modelled at the cycle level: each register
#             behind a gate takes its edge when the gate's GATE or SCE was
#             high in that cycle. Without it a clock gate is an error,
#             save in a case with clocks that cuts it.
#   memories  arrays mapped to flops before the copies are compared.
#
# Options of the miter:
#   abstract  cells of these types are replaced, in both copies, by free
#             values that are equal whenever the two cells' inputs are. A
#             cell that only one copy keeps gives a free value.
#   bmc       a bounded run of this many cycles from zeros in place of the
#             induction, for a control that must end in a counterexample.
#             A run without one is undecided.
#   clocks    every clock is a free input, and every edge and asynchronous
#             reset takes effect in the step in which it occurs
#             (clk2fflogic), in place of one step a cycle for all clocks.
#   unchecked input pins of cut cells that the miter leaves out, for an
#             environment that models the cell on both copies' pins.
#   free      environment ports that are free inputs of the proof, by
#             width, such as a watched address held for the whole run.
#   reach     a flag of the environment that a run of MAX_STEPS under the
#             assumptions must set, or the proof is reported vacuous.
#
# The trace bank's array (vbf_trace_array) returns one free word that both
# copies share, which stands for the array only while the two read the same
# address whenever both read. A case that cuts it asserts that in its
# environment.
#
# Mutations, as the draw describes them:
#   stuck   a register bit's output held at 0 or 1
#   reset   a register that is never reset (its asynchronous load held off)
#   cell    one bit of a pin of the cell at a source range held at 0 or 1,
#           an output or the cell's own view of an input. Where several
#           cells share the range, the name of the cell or of an instance
#           that holds it may follow, or a wire bit on one of its pins.
#   invert  one bit of an input pin of a named cell inverted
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
        "name":     "leg_term_bit_12",
        "survivor": "vbf_partition, survivor 93: bit 6 of T1's upper adder stuck at 0, T1 bit 12 lost on a carry",
        "method":   "miter",
        "module":   "vbf_leg",
        "files":    LEG,
        "mutation": ("cell", TERM_ADDER, "Y", 6, 0, ("g_term_next[1].term_high_up", 6)),
        "differ":   LEG_STATE,
        "env":      "vbf_leg_reach_env",
        "observe":  LEG_REACH,
        "expect":   "equivalent",
    },
    {
        "name":     "leg_term_bit_11",
        "survivor": "control: bit 5 of the same adder stuck at 0, which acts from a distance of 1,024 units",
        "method":   "miter",
        "module":   "vbf_leg",
        "files":    LEG,
        "mutation": ("cell", TERM_ADDER, "Y", 5, 0, ("g_term_next[1].term_high_up", 5)),
        "differ":   LEG_STATE,
        "env":      "vbf_leg_reach_env",
        "observe":  LEG_REACH,
        "expect":   "differs",
    },
    {
        "name":     "leg_term_bit_12_free",
        "survivor": "control: survivor 93 with any seed distance and ray length",
        "method":   "miter",
        "module":   "vbf_leg",
        "files":    LEG,
        "mutation": ("cell", TERM_ADDER, "Y", 6, 0, ("g_term_next[1].term_high_up", 6)),
        "differ":   LEG_STATE,
        "env":      "vbf_leg_reach_env",
        "env_parameters": {"LEGAL": 0},
        "observe":  LEG_REACH,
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
        "name":     "receive_shadow_leg",
        "survivor": "vbf_top, survivor 29: leg_q stuck at 1 in the receive-shadow load of u_part_nw, channel 1",
        "method":   "miter",
        "module":   "vbf_top",
        "files":    TOP,
        "boxes":    SEED_CUT,
        "cut":      SEED_CUT,
        "mutation": ("cell", SHADOW_DECODE, "B", 0, 1, ("u_part_nw.shadow_load", 3)),
        "differ":   ["u_part_nw.g_channel[1].u_channel.shadow_load"],
        "env":      "vbf_seed_order_env",
        "observe":  SEED_ORDER,
        "expect":   "equivalent",
    },
    {
        "name":     "receive_shadow_leg_free",
        "survivor": "control: survivor 29 in the partition alone, with seeds and ray starts in any order",
        "method":   "miter",
        "module":   "vbf_partition",
        "files":    PARTITION,
        "boxes":    ["vbf_channel", "vbf_word_builder"],
        "cut":      ["vbf_channel", "vbf_word_builder"],
        "mutation": ("cell", SHADOW_DECODE, "B", 0, 1, ("shadow_load", 3)),
        "differ":   ["g_channel[1].u_channel.shadow_load"],
        "env":      "vbf_receive_shadow_env",
        "observe":  {"shadow_load":        "gold.u_seed_receiver.shadow_load",
                     "shadow_load_mutant": "gate.u_seed_receiver.shadow_load",
                     "ray_start":          "gold.ray_start"},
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
    {
        "name":     "channel_gate_open",
        "survivor": "vbf_top, survivor 22: the clock gate of u_part_sw channel 1 held open",
        "method":   "miter",
        "module":   "vbf_partition",
        "files":    PARTITION,
        "inline":   ("vbf_channel", "g_channel[1].u_channel"),
        "gated":    True,
        "cut":      ["vbf_channel_box", "vbf_trace_array"],
        "abstract": ["$mul"],
        "mutation": ("cell", "rtl/ihp/vbf_clock_gate.sv:13.18", "GATE", 0, 1, "g_channel[1].u_channel"),
        "differ":   GATED_CHANNEL,
        "env":      "vbf_channel_gate_env",
        "observe":  channel_observe(1, channel_registers(1)),
        "expect":   "equivalent",
    },
    {
        "name":     "channel_gate_shut",
        "survivor": "control: the same clock gate held shut",
        "method":   "miter",
        "module":   "vbf_partition",
        "files":    PARTITION,
        "inline":   ("vbf_channel", "g_channel[1].u_channel"),
        "gated":    True,
        "cut":      ["vbf_channel_box", "vbf_trace_array"],
        "abstract": ["$mul"],
        "mutation": ("cell", "rtl/ihp/vbf_clock_gate.sv:13.18", "GATE", 0, 0, "g_channel[1].u_channel"),
        "differ":   GATED_CHANNEL,
        "env":      "vbf_channel_gate_env",
        "observe":  channel_observe(1, channel_registers(1)),
        "bmc":      8,
        "expect":   "differs",
    },
    {
        "name":     "channel_contribution_bit",
        "survivor": "control: bit 0 of the same channel's contribution held at 1",
        "method":   "miter",
        "module":   "vbf_partition",
        "files":    PARTITION,
        "inline":   ("vbf_channel", "g_channel[1].u_channel"),
        "gated":    True,
        "cut":      ["vbf_channel_box", "vbf_trace_array"],
        "abstract": ["$mul"],
        "mutation": ("cell", "rtl/partition/vbf_weight.sv:42.3", "Q", 0, 1,
                     "g_channel[1].u_channel.$driver$u_weight.contribution"),
        "differ":   GATED_CHANNEL,
        "env":      "vbf_channel_gate_env",
        "observe":  channel_observe(1, channel_registers(1)),
        "bmc":      16,
        "timeout":  1800,
        "expect":   "differs",
    },
    {
        "name":     "channel_gate_open_free",
        "survivor": "control: survivor 22 with any voxel control",
        "method":   "miter",
        "module":   "vbf_partition",
        "files":    PARTITION,
        "inline":   ("vbf_channel", "g_channel[1].u_channel"),
        "gated":    True,
        "cut":      ["vbf_channel_box", "vbf_trace_array"],
        "mutation": ("cell", "rtl/ihp/vbf_clock_gate.sv:13.18", "GATE", 0, 1, "g_channel[1].u_channel"),
        "differ":   GATED_CHANNEL,
        "bmc":      14,
        "env":      None,
        "expect":   "differs",
    },
    {
        "name":     "channel_read_enable",
        "survivor": "vbf_top, survivor 93: the bank read enable of u_part_sw channel 2 tied to in_range",
        "method":   "miter",
        "module":   "vbf_partition",
        "files":    PARTITION,
        "inline":   ("vbf_channel", "g_channel[2].u_channel"),
        "gated":    True,
        "cut":      ["vbf_channel_box", "vbf_trace_array"],
        "abstract": ["$mul"],
        "mutation": ("cell", "rtl/partition/vbf_channel.sv:132.17-132.39", "A", 0, 1, "g_channel[2].u_channel"),
        "differ":   READ_DATA,
        "env":      "vbf_channel_read_env",
        "observe":  READ_OBSERVE,
        "expect":   "equivalent",
    },
    {
        "name":     "channel_read_held",
        "survivor": "control: the same bank read enable held at 0",
        "method":   "miter",
        "module":   "vbf_partition",
        "files":    PARTITION,
        "inline":   ("vbf_channel", "g_channel[2].u_channel"),
        "gated":    True,
        "cut":      ["vbf_channel_box", "vbf_trace_array"],
        "abstract": ["$mul"],
        "mutation": ("cell", "rtl/partition/vbf_channel.sv:132.17-132.39", "Y", 0, 0, "g_channel[2].u_channel"),
        "differ":   READ_DATA,
        "env":      "vbf_channel_read_env",
        "observe":  READ_OBSERVE,
        "bmc":      10,
        "timeout":  1800,
        "expect":   "differs",
    },
    {
        "name":     "channel_read_enable_free",
        "survivor": "control: survivor 93 with any voxel control",
        "method":   "miter",
        "module":   "vbf_partition",
        "files":    PARTITION,
        "inline":   ("vbf_channel", "g_channel[2].u_channel"),
        "gated":    True,
        "cut":      ["vbf_channel_box", "vbf_trace_array"],
        "mutation": ("cell", "rtl/partition/vbf_channel.sv:132.17-132.39", "A", 0, 1, "g_channel[2].u_channel"),
        "differ":   READ_DATA,
        "bmc":      14,
        "env":      None,
        "timeout":  1800,
        "expect":   "differs",
    },
    *[bank_case(f"ingest_reset_stage_{channel}",
                f"vbf_partition, survivor 101: u_ingest_reset.stage never reset, bank of channel {channel}",
                STAGE_RESET, WRITE_PINS, channel, "equivalent") for channel in range(3)],
    bank_case("ingest_reset_stage_unowned",
              "control: survivor 101 with passes that may read a load that an ingest reset discarded",
              STAGE_RESET, WRITE_PINS, 0, "differs", ownership=False),
    bank_case("bank_write_clock",
              "vbf_top --seed 2, survivor 25: A_CLK of u_part_ne channel 1's bank inverted",
              CLOCK_INVERT, [macro(1, "A_CLK")], 1, "equivalent"),
    bank_case("bank_write_clock_unowned",
              "control: survivor 25 with passes that may read a load that is not yet complete",
              CLOCK_INVERT, [macro(1, "A_CLK")], 1, "differs", ownership=False),
    bank_case("bank_write_data",
              "control: A_DIN[0] of the same bank inverted, a word written wrong",
              ("invert", macro(1), "A_DIN", 0), [macro(1, "A_DIN")], 1, "differs"),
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
                                  timeout=LIMITS.get(folder, TIMEOUT_S)).returncode
        except subprocess.TimeoutExpired:
            code = 124
        except FileNotFoundError:
            handle.write("yosys not found\n")
            code = 127
    with open(log, encoding="utf-8", errors="replace") as handle:
        return code, handle.read()


def read_commands(case):
    """The read of the case's files, with its black boxes and the one instance it keeps."""
    files = " ".join(os.path.join(ROOT, path) for path in case["files"])
    boxes = "".join(f" --blackboxed-module {name}" for name in case.get("boxes", []))
    if "inline" not in case:
        return [f"read_slang {files} --top {case['module']}{boxes}"]
    module, instance = case["inline"]
    return [
        f"read_slang {files} --top {case['module']}{boxes} --blackboxed-module {module}",
        f"rename {module} {module}_box",
        f"chtype -map {module} {module}_box",
        f"read_slang {files} --top {module}",
        f"chtype -set {module} {case['module']}/c:{pattern(instance)}",
        f"select -assert-count 1 {case['module']}/t:{module}",
    ]


def copies(case, folder):
    """Commands that read the module and leave the original and the mutant."""
    lines = read_commands(case) + [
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
    elif kind == "invert":
        _, cell, port, bit = case["mutation"]
        lines += [f"select -assert-count 1 c:{pattern(cell)}",
                  f"mutate -mode inv -module gate -cell {cell} -port {port} -portbit {bit}"]
    else:
        lines.append(cell_mutation(case, folder))
    return lines + ["cd"]


def cell_mutation(case, folder):
    """The mutate command for the one cell at a source range, narrowed by a name or a wire bit if given."""
    _, source, port, bit, value, *narrow = case["mutation"]
    listing = os.path.join(folder, "cells.txt")
    code, log = yosys(read_commands(case) + ["proc", "flatten", "memory_map" if case.get("memories") else "",
                       "opt_clean", f"mutate -list 1000000 -mode const{value} -o {listing}"], folder, "cells")
    if code != 0:
        raise ProofError(f"cells not listed, log {os.path.join(folder, 'cells.log')}")
    found = []
    wires = {}
    with open(listing, encoding="utf-8") as handle:
        for line in handle:
            match = re.search(r"-cell (\S+) -port (\S+) -portbit (\d+) (?:-wire (\S+) -wirebit (\d+) )?"
                              r"(?:-src \S+ )*-src (\S+)$", line.strip())
            if not match or not match.group(6).endswith(source):
                continue
            cell, pin, pin_bit, wire, wire_bit = match.group(1, 2, 3, 4, 5)
            if wire:
                wires.setdefault(cell, set()).add((wire, int(wire_bit)))
            if pin == port and int(pin_bit) == bit:
                found.append(cell)

    # A wire bit on one of the cell's pins, or the cell or an instance that holds it
    if narrow and isinstance(narrow[0], tuple):
        found = [cell for cell in found if narrow[0] in wires.get(cell, set())]
    elif narrow:
        found = [cell for cell in found
                 if re.sub(r"^\$flatten\\", "", cell) == narrow[0] or f"{narrow[0]}." in cell]
    if len(found) != 1:
        raise ProofError(f"{len(found)} cells have {port}[{bit}] at {source}" + (f" on {narrow[0]}" if narrow else ""))
    return f"mutate -mode const{value} -module gate -cell {found[0]} -port {port} -portbit {bit}"


# ============================================================================
# Clock gates
# ============================================================================

def netlist(case, folder):
    """Commands that leave the original and the mutant, with their clock gates at the cycle level."""
    lines = copies(case, folder)
    if not case.get("gated"):
        if case.get("clocks") and "sg13g2_slgcp_1" in case.get("cut", []):
            return lines
        return lines + ["select -assert-none t:sg13g2_slgcp_1"]
    source = os.path.join(folder, "copies.json")
    code, _ = yosys(lines + [f"write_json {source}"], folder, "copies")
    if code != 0:
        raise ProofError(f"copies not built, log {os.path.join(folder, 'copies.log')}")
    with open(source, encoding="utf-8") as handle:
        design = json.load(handle)
    for name in ("gold", "gate"):
        gate_clocks(design["modules"][name], name)
    target = os.path.join(folder, "gated.json")
    with open(target, "w", encoding="utf-8") as handle:
        json.dump(design, handle)
    return [f"read_json {target}", "select -assert-none t:sg13g2_slgcp_1"]


def gate_clocks(module, name):
    """Replace each clock gate by an enable on the registers behind it.

    The gate's latch holds GATE or SCE through the high phase, so a register
    behind it takes the edge that ends a cycle exactly when the enable was
    high in that cycle. Any other load on the gated clock is an error.
    """
    cells = module["cells"]
    gates = [cell for cell, value in cells.items() if value["type"] == "sg13g2_slgcp_1"]
    if not gates:
        raise ProofError(f"{name}: no sg13g2_slgcp_1 to model")
    used = [bit for value in cells.values() for bits in value["connections"].values() for bit in bits]
    used += [bit for value in module["netnames"].values() for bit in value["bits"]]
    free = 1 + max(bit for bit in used if isinstance(bit, int))
    ports = {bit for value in module["ports"].values() for bit in value["bits"]}

    def number(value):
        return format(value, "032b")

    for gate in gates:
        pins = cells.pop(gate)["connections"]
        clock, enable = pins["GCLK"][0], [free]
        free += 1
        module["netnames"][f"{gate}.enable"] = {"hide_name": 0, "bits": enable, "attributes": {}}
        cells[f"{gate}.enable_or"] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": number(0), "B_SIGNED": number(0), "A_WIDTH": number(1),
                           "B_WIDTH": number(1), "Y_WIDTH": number(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": enable},
        }
        if clock in ports:
            raise ProofError(f"{name}: the gated clock of {gate} is a port")
        loads = 0
        for cell, value in cells.items():
            for port, bits in list(value["connections"].items()):
                if clock not in bits:
                    continue
                if value["type"] not in ("$dff", "$adff") or port != "CLK" \
                        or int(value["parameters"]["CLK_POLARITY"], 2) != 1:
                    raise ProofError(f"{name}: the gated clock of {gate} reaches {port} of {cell} ({value['type']})")
                value["type"] += "e"
                value["parameters"]["EN_POLARITY"] = number(1)
                value["port_directions"]["EN"] = "input"
                value["connections"]["CLK"] = pins["CLK"]
                value["connections"]["EN"] = enable
                loads += 1
        if not loads:
            raise ProofError(f"{name}: the gated clock of {gate} has no registers")


# ============================================================================
# Miter method
# ============================================================================

def miter_case(case, folder):
    named = [case["mutation"][1]] if case["mutation"][0] != "cell" else []
    hidden = [pattern(name) for name in named + case.get("differ", [])]
    exposed = " ".join(f"{copy}/w:*" + "".join(f" {copy}/w:{name} %d" for name in hidden) for copy in ("gold", "gate"))
    cut = " ".join(f"gold/t:{cell} gate/t:{cell}" for cell in case.get("cut", []))

    # Outputs take the "differ" names without pattern(), so a name with
    # brackets matches only itself and a pattern over a kept channel leaves
    # the inputs of its cut trace array compared.
    unported = " ".join(f"{copy}/o:{name}" for copy in ("gold", "gate") for name in case.get("differ", []))

    # Cut pins that the environment models in place of the miter
    unchecked = []
    for name in case.get("unchecked", []):
        unchecked += [f"select -assert-count 1 {copy}/w:{pattern(name)}" for copy in ("gold", "gate")]
        unchecked.append(f"delete -port gold/w:{pattern(name)} gate/w:{pattern(name)}")
        unchecked.append(f"setattr -set keep 1 gold/w:{pattern(name)} gate/w:{pattern(name)}")

    # Observed wires, one each
    observed_wires = []
    for wire in (wire for wires in observed(case).values() for wire in wires):
        observed_wires += [f"select -assert-count 1 miter/w:{wire}", f"expose miter/w:{wire}"]

    code, _ = yosys(netlist(case, folder) + [
        f"select -assert-min 1 {cut}" if cut else "",
        f"expose -evert {cut}" if cut else "",
        f"select -assert-none {cut}" if cut else "",
        f"setattr -set keep 1 {unported}" if unported else "",
        f"delete -port {unported}" if unported else "",
    ] + unchecked + [
        f"expose -dff {exposed}",
        "clk2fflogic" if case.get("clocks") else "async2sync",
        "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
        "hierarchy -top miter",
    ] + observed_wires + [
        f"write_rtlil {os.path.join(folder, 'miter.il')}",
        f"write_json {os.path.join(folder, 'miter.json')}",
    ], folder, "miter")
    if code != 0:
        raise ProofError(f"miter not built, log {os.path.join(folder, 'miter.log')}")

    ports = os.path.join(folder, "miter.json")
    read = f"read_rtlil {os.path.join(folder, 'miter.il')}"
    if case.get("abstract"):
        ports = abstract_functions(case, folder)
        read = f"read_json {ports}"
    sources = [wrapper(case, folder, ports)]
    if case["env"]:
        sources.insert(0, os.path.join(PROOFS, f"{case['env']}.sv"))
    lines = [
        read,
        f"read_verilog -sv -formal {' '.join(sources)}",
        f"hierarchy -top {case['name']}_proof",
        "proc",
        "flatten",
        "chformal -lower",
        "clk2fflogic" if case.get("clocks") else "async2sync",
        "opt -fast",
    ]
    code, log = yosys(lines + [
        f"sat -seq {case['bmc']} -prove-asserts -set-assumes -set-init-zero -show-inputs" if case.get("bmc") else
        f"sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps {MAX_STEPS} -show-inputs",
    ], folder, "proof")
    if case.get("bmc"):
        if "SAT proof finished - model found: FAIL!" in log:
            return "differs", f"counterexample within {case['bmc']} steps"
        if "SAT proof finished - no model found: SUCCESS!" in log and code == 0:
            return "undecided", f"no counterexample within {case['bmc']} steps"
        return undecided(code, log, "proof", folder)
    if "Induction step proven: SUCCESS!" in log and code == 0:
        steps = re.findall(r"Trying induction with length (\d+)", log)
        if case.get("reach") and not reached(case, folder, lines):
            return "vacuous", f"u_env.{case['reach']} not reached in {MAX_STEPS} steps"
        return "equivalent", f"induction of length {steps[-1] if steps else '?'}"
    if "model found for base case: FAIL!" in log:
        steps = re.findall(r"Setting up time step (\d+)", log)
        return "differs", f"counterexample in {steps[-1] if steps else '?'} steps"
    return undecided(code, log, "proof", folder)


def reached(case, folder, lines):
    """Whether a run under the assumptions sets the environment's witness, so that the proof is not vacuous."""
    code, log = yosys(lines + [
        f"sat -seq {MAX_STEPS} -set-assumes -set-init-zero -set-at {MAX_STEPS} u_env.{case['reach']} 1 -show-inputs",
    ], folder, "reach")
    return code == 0 and "SAT solving finished - model found" in log


def abstract_functions(case, folder):
    """Replace each pair of the case's arithmetic cells by free outputs that agree on equal inputs.

    The two copies' cells of one name then compute the same function at each
    step, which is all that an equivalence needs of them, and the solver no
    longer works through a multiplier to see it.
    """
    with open(os.path.join(folder, "miter.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    module = design["modules"]["miter"]
    cells = module["cells"]
    used = [bit for value in cells.values() for bits in value["connections"].values() for bit in bits]
    used += [bit for value in module["netnames"].values() for bit in value["bits"]]
    free = 1 + max(bit for bit in used if isinstance(bit, int))

    def number(value):
        return format(value, "032b")

    def add(kind, name, inputs, width):
        nonlocal free
        output = list(range(free, free + width))
        free += width
        parameters = {f"{port}_WIDTH": number(len(bits)) for port, bits in inputs.items()}
        parameters.update({f"{port}_SIGNED": number(0) for port in inputs})
        parameters["Y_WIDTH"] = number(width)
        cells[name] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                       "port_directions": dict({port: "input" for port in inputs}, Y="output"),
                       "connections": dict(inputs, Y=output)}
        return output

    chosen = sorted(name for name, value in cells.items() if value["type"] in case["abstract"])
    if not chosen:
        raise ProofError(f"no cells of {', '.join(case['abstract'])} to abstract")

    # A cell that the other copy swept as unused becomes a free value
    pairs = []
    for name in chosen:
        other = name.replace("gold.", "gate.", 1) if "gold." in name else name.replace("gate.", "gold.", 1)
        if other in chosen and cells[other]["parameters"] == cells[name]["parameters"]:
            if "gold." in name:
                pairs.append(name)
        else:
            module["ports"][f"in_function_{len(module['ports'])}"] = \
                {"direction": "input", "bits": cells.pop(name)["connections"]["Y"]}

    for index, gold in enumerate(pairs):
        gate = gold.replace("gold.", "gate.", 1)
        copies = {"gold": cells.pop(gold)["connections"], "gate": cells.pop(gate)["connections"]}
        for copy, pins in copies.items():
            module["ports"][f"in_function_{index}_{copy}"] = {"direction": "input", "bits": pins["Y"]}
        same = [add("$eq", f"$function_{index}_{port}", {"A": copies["gold"][port], "B": copies["gate"][port]}, 1)
                for port in ("A", "B", "Y")]
        inputs = add("$logic_and", f"$function_{index}_inputs", {"A": same[0], "B": same[1]}, 1)
        differ = add("$logic_not", f"$function_{index}_differ", {"A": inputs}, 1)
        holds = add("$logic_or", f"$function_{index}_holds", {"A": differ, "B": same[2]}, 1)
        cells[f"$function_{index}_assume"] = {"hide_name": 1, "type": "$assume", "attributes": {}, "parameters": {},
                                              "port_directions": {"A": "input", "EN": "input"},
                                              "connections": {"A": holds, "EN": ["1"]}}
    target = os.path.join(folder, "functions.json")
    with open(target, "w", encoding="utf-8") as handle:
        json.dump(design, handle)
    return target


def pattern(name):
    """A select pattern for a wire name, whose brackets would read as a character class."""
    return re.sub(r"[\[\]]", "?", name)


def env_ports(case):
    """The environment's input ports, each with its range as written."""
    env = os.path.join(PROOFS, f"{case['env']}.sv")
    with open(env, encoding="utf-8") as handle:
        header = re.search(rf"module\s+{case['env']}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", handle.read(), re.S)
    if not header:
        raise ProofError(f"{env}: no module {case['env']}")
    return re.findall(r"input\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header.group(1))


def env_parameters(case):
    """The parameter list of the environment's instance."""
    values = case.get("env_parameters", {})
    return " #(" + ", ".join(f".{name}({value})" for name, value in values.items()) + ")" if values else ""


def escaped(name):
    """A Verilog identifier for a port name, escaped where flattening put dots in it."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def observed(case):
    """Environment ports on internal signals, each with its list of wires, concatenated."""
    return {port: [wires] if isinstance(wires, str) else wires for port, wires in case.get("observe", {}).items()}


def wrapper(case, folder, netlist):
    """Top of the proof: the miter and the environment on its ports."""
    with open(netlist, encoding="utf-8") as handle:
        ports = json.load(handle)["modules"]["miter"]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == "output"}
    free = [(f"free_{name}", width) for name, width in case.get("free", {}).items()]
    widths = dict(inputs + free, **outputs)
    signals = {name[3:]: [name] for name, _ in inputs}
    signals.update({name[5:]: [name] for name in outputs if name.startswith("gold_")})
    unseen = [wire for wires in observed(case).values() for wire in wires if wire not in outputs]
    if unseen:
        raise ProofError(f"observed signals {', '.join(unseen)} are not in the miter")
    signals.update(observed(case))
    signals.update({name: [f"free_{name}"] for name in case.get("free", {})})
    names = []
    if case["env"]:
        declared = env_ports(case)
        names = [name for _, name in declared]
        missing = [name for name in names if name not in signals]
        if missing:
            raise ProofError(f"{case['env']}: ports {', '.join(missing)} are neither inputs nor outputs")

        # A port must take its signals at their full width, since a
        # connection would pad or cut them silently
        for bounds, name in declared:
            given = sum(widths[wire] for wire in signals[name])
            match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", bounds) if bounds else None
            width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match else 1 if not bounds else None
            if width != given:
                raise ProofError(f"{case['env']}: port {name} {bounds or '1 bit'} takes {given} bits")

    # Outputs that the environment reads, under identifiers of their own
    read = {}
    for name in names:
        for wire in signals[name]:
            if wire in outputs and wire not in read:
                read[wire] = f"seen_{len(read)}"
    lines = [f"module {case['name']}_proof ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {escaped(name)}" for name, width in inputs + free))
    lines += [");", "", "  logic trigger;"]
    lines += [f"  logic [{outputs[port] - 1}:0] {wire};" for port, wire in read.items()]
    lines.append("")
    connections = [f".{escaped(name)}({escaped(name)})" for name, _ in inputs] + [".trigger(trigger)"]
    connections += [f".{escaped(port)}({wire})" for port, wire in read.items()]
    lines.append("  miter u_miter (" + ", ".join(connections) + ");")
    if case["env"]:
        sources = {name: ", ".join(read.get(wire, escaped(wire)) for wire in signals[name]) for name in names}
        lines.append(f"  {case['env']}{env_parameters(case)} u_env ("
                     + ", ".join(f".{name}({{{sources[name]}}})" for name in names) + ");")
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
    common = netlist(case, folder) + [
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
        return undecided(code, log, "base", folder)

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
    return undecided(code, log, "induct", folder)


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
    names = [name for _, name in env_ports(case)]
    missing = [port for port in names if port not in {port for port, _ in inputs}]
    if missing:
        raise ProofError(f"{case['env']}: ports {', '.join(missing)} are not inputs of {case['module']}")

    top = f"{case['name']}_{module}"
    text = [f"module {top} ("]
    text.append(",\n".join(f"  input logic [{width - 1}:0] {escaped(port)}" for port, width in inputs))
    text += [");", ""]
    text.append(f"  {module} u_{module} ("
                + ", ".join(f".{escaped(port)}({escaped(port)})" for port, _ in inputs) + ");")
    text.append(f"  {case['env']}{env_parameters(case)} u_env ("
                + ", ".join(f".{port}({port})" for port in names) + ");")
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


def undecided(code, log, name, folder):
    if code == 124:
        return "undecided", f"{name}: time-out after {LIMITS.get(folder, TIMEOUT_S)} s"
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
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side")
    arguments = parser.parse_args()

    cases = [case for case in CASES if not arguments.case or case["name"] in arguments.case]
    if not cases:
        print("mutant_proof: FAIL: no case selected", file=sys.stderr)
        return 1

    def run(case):
        started = time.monotonic()
        folder = os.path.join(arguments.out, case["name"])
        os.makedirs(folder, exist_ok=True)
        LIMITS[folder] = case.get("timeout", TIMEOUT_S)
        try:
            result, detail = (miter_case if case["method"] == "miter" else equiv_case)(case, folder)
        except ProofError as error:
            result, detail = "error", str(error)
        return folder, result, detail, time.monotonic() - started

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(run, cases))

    faults = []
    print(f"  {'case':<28} {'method':<7} {'expected':<11} {'result':<11} detail")
    for case, (folder, result, detail, seconds) in zip(cases, outcomes):
        print(f"  {case['name']:<28} {case['method']:<7} {case['expect']:<11} {result:<11} {detail},"
              f" {seconds:.1f} s")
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
