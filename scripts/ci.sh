#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh                Run the CI steps and count their results
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# CI places without timing weights, as the flow does by default, since the placement checks need
# legality, constraints and supplies rather than slack.
export PLACE_TIMING_DRIVEN=0

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

step model      python3 -m pytest -q model/test_model.py
step lock       signoff lock
step function   signoff run signoff/cdm.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci-function
step xcheck     make reset-xcheck
step xcheck-bad make reset-xcheck-bad
step random-start make random-start
step random-start-bad make random-start-bad
step place      make place
step floorplan  make check-floorplan
step bad-input  make check-floorplan-bad
step antenna    make antenna-count
step antenna-bad make antenna-count-bad
step early      signoff run signoff/cdm.toml --early build/flow/3_place.odb --out build/signoff/ci-early

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
