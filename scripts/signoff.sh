#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh           Whole sign-off run and the project's checks
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

LOG=build/signoff-run
mkdir -p "$LOG"
: > "$LOG/summary.txt"
failed=0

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
# Sign-off command
# ------------------------------------------------------------------------------

# The run records its main figures in runs/signoff.csv, which is committed with the run. OPEN leaves
# the exit status at 0, so the verdict is read from the last line.
start=$(date +%s)
signoff run signoff/cdm.toml --record 2>&1 | tee "$LOG/signoff.log"
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$LOG/signoff.log" | tail -n 1)
case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) record signoff PASS "$verdict in $(( ($(date +%s) - start) / 60 )) min" ;;
    "") record signoff FAIL "no verdict line"; failed=1 ;;
    *) record signoff FAIL "$verdict"; failed=1 ;;
esac

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# The clock and power reports read the sign-off command's own extraction where it wrote one.
spef=build/signoff/cdm/parasitics/{corner}.spef
if [ -f "${spef/\{corner\}/ss_100C_1v60}" ] && [ -f "${spef/\{corner\}/tt_025C_1v80}" ] && \
   [ -f "${spef/\{corner\}/ff_n40C_1v95}" ]; then
    export SIGNOFF_SPEF=$spef
fi

for check in scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad reset-xcheck-synth \
             clock-report clock-report-bad utilization utilization-bad idle-power idle-power-bad; do
    start=$(date +%s)
    if make "$check" > "$LOG/$check.log" 2>&1; then
        record "$check" PASS "$(( $(date +%s) - start )) s"
    else
        record "$check" FAIL "$(( $(date +%s) - start )) s, see $LOG/$check.log"
        failed=1
    fi
done

echo
cat "$LOG/summary.txt"
exit $failed
