# ============================================================================
# steps.sh
# Step runner and summary for the CI and sign-off scripts
# ============================================================================

# One step: its log goes to $log, its verdict to $log/NAME.result
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log/$name.log" 2>&1; then
    echo pass >"$log/$name.result"
  else
    echo fail >"$log/$name.result"
  fi
  echo "$((SECONDS - start))" >"$log/$name.seconds"
}

# Every step's verdict with the tail of each failed log; fails if one failed
#   summary LABEL TAIL_LINES
summary() {
  local passed=0
  local failed=0
  for result in "$log"/*.result; do
    local name
    name=$(basename "$result" .result)
    local seconds
    seconds=$(cat "$log/$name.seconds")
    if [ "$(cat "$result")" = pass ]; then
      passed=$((passed + 1))
      echo "PASS $name ($seconds s)"
    else
      failed=$((failed + 1))
      echo "FAIL $name ($seconds s)"
      tail -n "$2" "$log/$name.log" | sed 's/^/     /'
    fi
  done
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
