#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"

source scripts/steps.sh

# Function on the sources, each level in the background. The IHP levels
# add coverage and mutants, and the reference runs its bench alone. The
# top's mutants take longest, so the top gets the most jobs.
check model python3 -m pytest -q tests/test_model.py tests/test_handoff.py
check function_vbf_top signoff run signoff/vbf_top.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function_vbf_top -j 5 &
check function_vbf_partition signoff run signoff/vbf_partition.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function_vbf_partition -j 3 &
check bench_vbf_sky130 signoff run signoff/vbf_sky130.toml --only lock,design,bench \
  --out build/signoff/ci_bench_vbf_sky130 -j 2 &

# Synthesis, macros, the partition through placement and the top's
# floorplan on the partition's global-route views
check synth make -j3 synth NUM_CORES=3
check macros make check-macros
check place make place-partition
check floorplan_top make floorplan-top
check floorplan make check-floorplan-ci
check antenna_cases make antenna-strict-cases
check signoff_inputs make check-signoff-inputs
check signoff_inputs_cases make check-signoff-inputs-cases

# Early sign-off of every level
check early_vbf_partition signoff run signoff/vbf_partition.toml \
  --early build/pnr/vbf_partition/place.odb --out build/signoff/ci_early_vbf_partition
check early_vbf_top signoff run signoff/vbf_top.toml \
  --early build/synth/vbf_top/netlist.v --out build/signoff/ci_early_vbf_top
check early_vbf_sky130 signoff run signoff/vbf_sky130.toml \
  --early build/synth/vbf_sky130/netlist.v --out build/signoff/ci_early_vbf_sky130
wait

# Summary
summary ci 15
