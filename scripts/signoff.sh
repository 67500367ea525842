#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh           Whole sign-off run and the project's checks
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

LOG=build/signoff-run
mkdir -p "$LOG"
: > "$LOG/summary.txt"

record() {
    printf '%-22s %-6s %s\n' "$1" "$2" "$3" | tee -a "$LOG/summary.txt"
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

start=$(date +%s)
if ! make gds 2>&1 | tee "$LOG/flow.log"; then
    record flow FAIL "the flow stopped before GDS (see $LOG/flow.log)"
    exit 1
fi
record flow PASS "GDS in $(( ($(date +%s) - start) / 60 )) min"

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# The project's checks read only the flow's databases, so they run beside the sign-off command, one
# after another, each extracting its own parasitics.
project_checks() {
    for check in scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad reset-xcheck-synth \
                 random-start random-start-bad clock-report clock-report-bad utilization utilization-bad idle-power idle-power-bad \
                 idle-breakdown idle-breakdown-bad; do
        local begin=$(date +%s)
        if make "$check" > "$LOG/$check.log" 2>&1; then
            printf '%-22s %-6s %s\n' "$check" PASS "$(( $(date +%s) - begin )) s"
        else
            printf '%-22s %-6s %s\n' "$check" FAIL "$(( $(date +%s) - begin )) s, see $LOG/$check.log"
        fi
    done > "$LOG/checks.txt"
}
project_checks &
checks_pid=$!

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

# The run records its main figures in runs/signoff.csv, which is committed with the run. OPEN leaves
# the exit status at 0, so the verdict is read from the last line.
start=$(date +%s)
signoff run signoff/cdm.toml --record 2>&1 | tee "$LOG/signoff.log"
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$LOG/signoff.log" | tail -n 1)
failed=0
case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) record signoff PASS "$verdict in $(( ($(date +%s) - start) / 60 )) min" ;;
    "") record signoff FAIL "no verdict line"; failed=1 ;;
    *) record signoff FAIL "$verdict"; failed=1 ;;
esac

# ------------------------------------------------------------------------------
# Flight revision and hand-off views
# ------------------------------------------------------------------------------

# The ECO's routes are bounded (eco/flight.tcl, eco/flight_clean.tcl), and the flight build as a whole
# is bounded too. Run 046a's took 3 h 19 min at 8 threads, with the second post-route round.
start=$(date +%s)
if timeout 240m make flight-gds > "$LOG/flight.log" 2>&1; then
    record flight PASS "ECO and GDS in $(( ($(date +%s) - start) / 60 )) min"
    start=$(date +%s)
    signoff run signoff/cdm_flight.toml --record 2>&1 | tee "$LOG/signoff_flight.log"
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$LOG/signoff_flight.log" | tail -n 1)
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*) record signoff_flight PASS "$verdict in $(( ($(date +%s) - start) / 60 )) min" ;;
        "") record signoff_flight FAIL "no verdict line"; failed=1 ;;
        *) record signoff_flight FAIL "$verdict"; failed=1 ;;
    esac
    for check in flight-checks views views-bad; do
        if make "$check" > "$LOG/$check.log" 2>&1; then
            record "$check" PASS ""
        else
            record "$check" FAIL "see $LOG/$check.log"; failed=1
        fi
    done
else
    record flight FAIL "the ECO stopped or passed 240 min (see $LOG/flight.log)"; failed=1
    if make views-base > "$LOG/views-base.log" 2>&1; then
        record views-base PASS "base revision only"
    else
        record views-base FAIL "see $LOG/views-base.log"; failed=1
    fi
fi

wait "$checks_pid"
tee -a "$LOG/summary.txt" < "$LOG/checks.txt"
grep -q ' FAIL ' "$LOG/checks.txt" && failed=1
[ "$(wc -l < "$LOG/checks.txt")" -eq 15 ] || { record checks FAIL "not every check reported"; failed=1; }

echo
cat "$LOG/summary.txt"
exit $failed
