#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Every level to GDS, sign-off and the project's checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/signoff_logs
rm -rf "$log"
mkdir -p "$log"

source scripts/steps.sh

# Layout of both levels, the partition's views and every level's synthesized
# netlist. Two stages run side by side, so that the top starts on the
# partition's global-route views while the partition is routed in detail.
check layout make -j 2 signoff-inputs

# The hand-off package, whose text views each level's [[rebuilt]] entries
# compare with the committed ones. Its copies go to the build, so that the
# committed views stay as they are for that comparison.
check handoff make handoff HANDOFF_DIR=build/handoff_views

# The partition first, since the top's levels check reads its verdict
check signoff_vbf_partition signoff run signoff/vbf_partition.toml
check signoff_vbf_top signoff run signoff/vbf_top.toml
check signoff_vbf_sky130 signoff run signoff/vbf_sky130.toml --only lock,design,bench,gatesim
check signoff_vbf_top_mend signoff run signoff/vbf_top.mend.toml --only frozen --out build/signoff/vbf_top.mend

# Checks the command does not make
check check_floorplan make check-floorplan
check check_outline make check-outline
check antenna_strict make antenna-strict
check mend_frozen make mend-frozen
check mend_frozen_cases make mend-frozen-cases
check views_check make views-check
check scan_sim make scan-sim SCAN_PARTITION_NETLIST=build/pnr/vbf_partition/final.v SCAN_TOP_NETLIST=build/pnr/vbf_top/final.v
check reset_sim make reset-sim
check mutant_proofs make mutant-proofs
check macros make check-macros
check flat_timing make flat-timing
check port_clocks make port-clocks PORT_LEVELS="vbf_partition vbf_top"
check clock_reference make clock-reference

# Summary
summary signoff 5
