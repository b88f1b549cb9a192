#!/usr/bin/env bash
# CI steps
set -uo pipefail

steps=("$@")
passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "${steps[@]}"; do
  echo "ci: running make $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "ci: $step FAILED in $(( $(date +%s) - start )) s, last lines of build/ci/$step.log:"
    tail -n 40 "build/ci/$step.log"
  fi
done

# Print the closing line that CI reads
[ ${#failures[@]} -gt 0 ] && echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
