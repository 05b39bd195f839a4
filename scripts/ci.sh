#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=""

# Run each step and count it
for step in function model units flow; do
  echo "ci: step $step"
  start=$(date +%s)
  if make --no-print-directory "ci-$step"; then
    passed=$((passed + 1))
    echo "ci: step $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    missed="$missed $step"
    echo "ci: step $step FAILED after $(( $(date +%s) - start )) s"
  fi
done

# Report the count
[ -n "$missed" ] && echo "ci: failed steps:$missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
