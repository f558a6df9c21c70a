#!/usr/bin/env bash
# ==============================================================================
# run_steps.sh : run named make steps, count passes and failures
# ==============================================================================
# Each argument is one make target. Every step runs even after a failure, so
# one run shows every miss, and the exit status is 1 if any step failed.

set -u

passed=0
failed=0
missed=()

for step in "$@"; do
  echo "==== step $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "==== step $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    missed+=("$step")
    echo "==== step $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
