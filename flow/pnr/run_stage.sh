#!/usr/bin/env bash
# ============================================================================
# run_stage.sh
# One OpenROAD layout stage with its log
# ============================================================================

set -euo pipefail

level=$1
stage=$2
log=$3
shift 3

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PNR_BUILD:-$root/build/pnr}
mkdir -p "$build/$level/logs"

export PNR_LEVEL=$level
export PNR_DIR=$build/$level
export PLATFORM_DIR=${PNR_PLATFORM:-$root/build/platform/ihp-sg13g2}
export SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
export NETLIST=$root/build/synth/$level/netlist.v
export SDC_FUNC=$root/flow/constraints/$level.func.sdc
export SDC_SHIFT=$root/flow/constraints/$level.shift.sdc
export QT_QPA_PLATFORM=offscreen
for setting in "$@"; do
    export "${setting?}"
done

echo "pnr: $level $log"
start=$(date +%s)
# A stage is a Tcl script, or a Python one for the odb's own interface.
if [[ -f "$root/flow/pnr/$stage.py" ]]; then
    command=(openroad -python -no_init "$root/flow/pnr/$stage.py")
else
    command=(openroad -no_init -exit "$root/flow/pnr/$stage.tcl")
fi
if "${command[@]}" > "$build/$level/logs/$log.log" 2>&1; then
    echo "pnr: $level $log done in $(( $(date +%s) - start )) s"
else
    tail -n 30 "$build/$level/logs/$log.log"
    echo "pnr: $level $log failed, log in $build/$level/logs/$log.log" >&2
    exit 1
fi
