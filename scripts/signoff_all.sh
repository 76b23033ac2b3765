#!/usr/bin/env bash
# Whole sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/signoff_all
MAKE_CMD=${MAKE:-make}
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.status
start=$(date +%s)

# Run one step in the background: its make targets, log and status file.
launch() {
    local name=$1
    shift
    echo "signoff_all: $name: start $(date +%H:%M:%S)"
    (
        if "$MAKE_CMD" --no-print-directory "$@" > "$LOGS/$name.log" 2>&1; then
            echo pass > "$LOGS/$name.status"
        else
            echo fail > "$LOGS/$name.status"
        fi
        echo "signoff_all: $name: $(cat "$LOGS/$name.status") $(date +%H:%M:%S)"
    ) &
}

# Mark a step that could not start because one it needs failed.
skip() {
    echo "not run: $2 failed" > "$LOGS/$1.log"
    echo fail > "$LOGS/$1.status"
    echo "signoff_all: $1: not run, $2 failed"
}

passed() {
    [ "$(cat "$LOGS/$1.status" 2>/dev/null)" = pass ]
}

# Build the tile to GDS and its views first, since the top's synthesis reads its Liberty.
launch tile_layout tile-views
wait

# Sign the tile off while the top is built from its views.
if passed tile_layout; then
    launch tile_signoff signoff-tile
    launch top_layout top-views
else
    skip tile_signoff tile_layout
    skip top_layout tile_layout
fi
wait

# Sign the top off, and run the scan, four-state and target checks beside it.
if passed top_layout; then
    launch top_signoff signoff-top
    launch scan_shift check-scan-tile check-scan-top
    launch four_state check-four-state
    launch targets check-targets check-targets-faults
    launch formal_mutants formal-mutants
else
    for name in top_signoff scan_shift four_state targets formal_mutants; do
        skip $name top_layout
    done
fi
wait

# Flat timing and the drop at 1.25 times peak read both levels' sign-off runs.
if passed tile_signoff && passed top_signoff; then
    launch flat_timing flat-timing-top
    launch ir_drop ir-report
else
    skip flat_timing "a level's sign-off"
    skip ir_drop "a level's sign-off"
fi
wait

# Summary
minutes=$(( ($(date +%s) - start) / 60 ))
failed=0
echo "signoff_all: summary after $minutes minutes"
for name in tile_signoff top_signoff; do
    verdict=$(grep -h -E "^SIGNOFF (PASS|FAIL)" "$LOGS/$name.log" 2>/dev/null | tail -n 1)
    passed $name || failed=$((failed + 1))
    echo "  $name: ${verdict:-no verdict ($(cat "$LOGS/$name.status"))}"
done
for name in tile_layout top_layout scan_shift four_state targets formal_mutants flat_timing ir_drop; do
    passed $name || failed=$((failed + 1))
    echo "  $name: $(cat "$LOGS/$name.status"), last line: $(grep -v '^\s*$' "$LOGS/$name.log" | tail -n 1)"
done
if [ $failed -ne 0 ]; then
    echo "signoff_all: FAIL, $failed steps failed; logs in $LOGS"
    exit 1
fi
echo "signoff_all: PASS; logs in $LOGS"
