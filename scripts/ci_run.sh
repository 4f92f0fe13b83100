#!/usr/bin/env bash
# ============================================================================
# ci_run.sh : run the CI steps and count them
# ============================================================================
# scripts/ci_run.sh "STEP .." ..  runs each quoted group of make targets in
# the background, the steps of a group in order, and goes on after a failed
# step so that one run reports every failure. Logs go to build/ci.
set -uo pipefail

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

run_group() {
  local step start
  for step in $1; do
    start=$SECONDS
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
      echo "passed $((SECONDS - start))" > "$log_dir/$step.result"
    else
      echo "FAILED $((SECONDS - start))" > "$log_dir/$step.result"
    fi
  done
}

# Groups share no build folder, so they run side by side
for group in "$@"; do
  run_group "$group" &
done
wait

passed=0
failed=0
failures=()
for step in $*; do
  read -r verdict seconds < "$log_dir/$step.result"
  echo "=== $step"
  cat "$log_dir/$step.log"
  echo "=== $step: $verdict in $seconds s"
  if [[ $verdict == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done

if (( failed > 0 )); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
