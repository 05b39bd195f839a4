#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
open=0
missed=""

# Run each step and count it
# A step that fails while tb/pending lists it under its own key (a row
# that starts with the step's name and no colon) is counted as open, so a
# known miss stays visible without stopping the landing.
for step in function model units flow lec eco1 grade spares eco2 lp lanes4; do
  echo "ci: step $step"
  start=$(date +%s)
  if make --no-print-directory "ci-$step"; then
    passed=$((passed + 1))
    echo "ci: step $step passed in $(( $(date +%s) - start )) s"
  elif grep -q "^$step[[:space:]]" tb/pending 2>/dev/null; then
    open=$((open + 1))
    echo "ci: step $step failed after $(( $(date +%s) - start )) s and is open: $(grep "^$step[[:space:]]" tb/pending)"
  else
    failed=$((failed + 1))
    missed="$missed $step"
    echo "ci: step $step FAILED after $(( $(date +%s) - start )) s"
  fi
done

# Report the count
[ -n "$missed" ] && echo "ci: failed steps:$missed"
[ "$open" -gt 0 ] && echo "ci: $open step(s) open, listed in tb/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
