#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the pass and fail counts.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

step "lock" signoff lock
step "function, tile" make --no-print-directory ci-function-tile THREADS="$threads"
step "function, top" make --no-print-directory ci-function-top THREADS="$threads"
step "tile through global placement" make --no-print-directory ci-tile-place THREADS="$threads"
step "early, tile" make --no-print-directory early-tile THREADS="$threads"
step "early, top" make --no-print-directory early-top THREADS="$threads"
step "floorplan and scan targets" make --no-print-directory check-floorplan THREADS="$threads"
step "floorplan check on a bad input" make --no-print-directory check-floorplan-negative THREADS="$threads"
step "four-state run, tile RTL" make --no-print-directory fourstate-tile-rtl
step "four-state run, engine RTL" make --no-print-directory fourstate-engine-rtl
step "four-state check on a bad input" make --no-print-directory fourstate-negative
step "lock-step RTL comparison" make --no-print-directory lockstep
step "lock-step check on a bad input" make --no-print-directory lockstep-negative
step "chain check on a bad input" make --no-print-directory check-scan-negative
step "Vt share check on a bad input" make --no-print-directory check-vt-share-negative
step "shift edge check on a bad input" make --no-print-directory check-shift-edges-negative
step "sign-off freshness check on a bad input" make --no-print-directory signoff-current-negative
step "bank pin gap check on a bad input" make --no-print-directory check-bank-pin-gaps-negative

if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
