#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "model-test"
  "cases-check"
  "unit-test"
  "elaborate"
  "elaborate-fails"
  "unit-test-fails"
  "doc-check"
  "doc-check-fails"
  "signoff-verdict-fails"
  "signoff-quick-port"
  "signoff-quick-tile"
  "signoff-quick-port-la2"
  "signoff-quick-tile-la2"
  "signoff-quick-tile-fast"
  "throttle-checks"
  "rate-check"
  "rate-input-fails"
  "rate-landed-fails"
  "rule-released-fails"
  "rule-request-fails"
  "eco-ro-write-src-fails"
  "eco-ro-write-bench"
  "eco-ro-write-released-fails"
  "ci-port"
  "port-check-spares-fails"
  "ci-tile-early"
)

passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "${steps[@]}"; do
  start=$(date +%s)
  echo "ci: step $step"
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    tail -n 60 "build/ci/$step.log"
    echo "ci: $step FAILED in $(( $(date +%s) - start )) s, log in build/ci/$step.log"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
