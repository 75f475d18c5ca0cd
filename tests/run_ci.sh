#!/usr/bin/env bash
# CI steps, each counted; a step that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=${WORK:-build/portlandite}
RESULTS=$WORK/results/ihp-sg13g2/portlandite/base
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ok: $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAILED: $name (log $LOGS/$name.log)"
        tail -n 20 "$LOGS/$name.log"
    fi
}


# model, cases and own checks
step model-tests python3 -m pytest -q model
step check-cases make --no-print-directory check-cases
step check-banned-fault make --no-print-directory check-banned-fault WORK=$WORK
step check-xprop make --no-print-directory check-xprop WORK=$WORK
step check-xprop-fault make --no-print-directory check-xprop-fault WORK=$WORK

# sign-off of sources and testbench
step signoff-function signoff run signoff/portlandite.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# flow through global placement
step ci-flow make --no-print-directory ci-flow WORK=$WORK
step check-banned make --no-print-directory check-banned WORK=$WORK
step check-floorplan make --no-print-directory check-floorplan WORK=$WORK
step check-floorplan-fault make --no-print-directory check-floorplan-fault WORK=$WORK
step signoff-early signoff run signoff/portlandite.toml --early "$RESULTS/3_3_place_gp.odb" -j 8 --out build/signoff/ci-early

echo
for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
