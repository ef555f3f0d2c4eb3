#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clock_report.sh    Clock report of both levels at the SS and FF corners
# ----------------------------------------------------------------------

# clock_report.sh signoff|routed|placed, with the sources of
# scripts/flat_timing_views.sh. The top is timed flat with its four
# partitions. LEVELS limits the levels reported, and JOBS sessions run at
# a time.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kind=${1:-}
work=${CLOCK_WORK:-$root/build/checks/clock_report/$kind}
jobs=${JOBS:-2}
limit=${TIMEOUT:-1800}

fail() {
    echo "clock_report: $1"
    echo "clock_report: FAIL"
    exit 1
}

for tool in sta openroad timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
case "$kind" in
signoff|routed|placed) ;;
*) fail "give signoff, routed or placed" ;;
esac
levels=${LEVELS:-stp_engine stp_top}
for level in $levels; do
    case $level in stp_engine|stp_top) ;; *) fail "no level $level" ;; esac
done
views=stp_engine
[[ " $levels " == *" stp_top "* ]] && views="stp_top stp_engine"
mkdir -p "$work"
LEVELS=$views "$root/scripts/flat_timing_views.sh" "$kind" "$work/views" || fail "no views to report"

# One sta session for each level and corner
run_session() {
    local level=$1 corner=$2 views=$work/views
    LEVEL=$level CORNER=$corner SOURCE=$kind NETLIST=$views/$level.v SPEF=$views/${level}_$corner.spef \
        PARTITION_NETLIST=$views/stp_engine.v PARTITION_SPEF=$views/stp_engine_$corner.spef \
        timeout "$limit" sta -no_init -no_splash -exit "$root/scripts/clock_report.tcl" \
        >"$work/${level}_$corner.log" 2>&1
}

sessions=()
for level in $levels; do
    sessions+=("$level:SS" "$level:FF")
done
running=0
for session in "${sessions[@]}"; do
    rm -f "$work/${session%%:*}_${session##*:}.log"
    run_session "${session%%:*}" "${session##*:}" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait || true

# Verdict
failed=0
echo "Parasitics: $(cat "$work/views/kind")"
for session in "${sessions[@]}"; do
    log=$work/${session%%:*}_${session##*:}.log
    echo
    sed -n '/^Clock latency of/,$p' "$log" | grep -v '^clock_report ' || true
    if ! grep -q "^clock_report ${session%%:*} ${session##*:}: PASS" "$log"; then
        grep -E '^clock_report' "$log" || tail -n 3 "$log"
        failed=1
    fi
done

echo
if [ $failed -ne 0 ]; then
    echo "clock_report: FAIL"
    exit 1
fi
echo "clock_report: PASS"
