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

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" >"$log/$name.log" 2>&1; then
    echo pass >"$log/$name.result"
  else
    echo fail >"$log/$name.result"
  fi
}

# Layout of both levels, and the partition's views
step layout make layout views-partition

# The partition first, since the top's levels check reads its verdict
step signoff_vbf_partition signoff run signoff/vbf_partition.toml
step signoff_vbf_top signoff run signoff/vbf_top.toml
step signoff_vbf_sky130 signoff run signoff/vbf_sky130.toml --only lock,design,bench,gatesim

# Checks the command does not make
step check_floorplan make check-floorplan
step scan_sim make scan-sim
step reset_sim make reset-sim
step flat_timing make flat-timing
step port_clocks make port-clocks PORT_LEVELS="vbf_partition vbf_top"

# Summary
passed=0
failed=0
for result in "$log"/*.result; do
  name=$(basename "$result" .result)
  if [ "$(cat "$result")" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 5 "$log/$name.log" | sed 's/^/     /'
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
