#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing.sh    Flat timing of both modes at the SS and FF corners
# ----------------------------------------------------------------------

# flat_timing.sh signoff|routed|placed, with the sources of
# scripts/flat_timing_views.sh. JOBS sessions run at a time.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kind=${1:-}
work=${FLAT_WORK:-$root/build/checks/flat_timing/$kind}
jobs=${JOBS:-2}
limit=${TIMEOUT:-1800}

fail() {
    echo "flat_timing: $1"
    echo "flat_timing: FAIL"
    exit 1
}

for tool in sta openroad timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
case "$kind" in
signoff|routed|placed) ;;
*) fail "give signoff, routed or placed" ;;
esac
mkdir -p "$work"
"$root/scripts/flat_timing_views.sh" "$kind" "$work/views" || fail "no views to time"

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# One sta session for each mode and corner
run_session() {
    local mode=$1 corner=$2
    CORNER=$corner MODE=$mode REPORTS=$work/reports SOURCE=$kind \
        TOP_NETLIST=$work/views/stp_top.v PARTITION_NETLIST=$work/views/stp_engine.v \
        TOP_SPEF=$work/views/stp_top_$corner.spef PARTITION_SPEF=$work/views/stp_engine_$corner.spef \
        PROPAGATED=$(cat "$work/views/propagated") \
        timeout "$limit" sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" \
        >"$work/${mode}_$corner.log" 2>&1
}

sessions=(func:SS func:FF shift:SS shift:FF)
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

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

failed=0
echo "Flat timing of stp_top with four stp_engine, parasitics: $(cat "$work/views/kind")"
printf '%-6s %-6s %12s %12s  %s\n' mode corner "setup (ps)" "hold (ps)" result
for session in "${sessions[@]}"; do
    mode=${session%%:*}
    corner=${session##*:}
    log=$work/${mode}_$corner.log
    line=$(grep -E "^flat_timing $mode $corner: " "$log" || true)
    if [[ $line =~ setup\ (-?[0-9.]+)\ ps,\ hold\ (-?[0-9.]+)\ ps,.*,\ (PASS|FAIL)$ ]]; then
        printf '%-6s %-6s %12s %12s  %s\n' "$mode" "$corner" "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" "${BASH_REMATCH[3]}"
        [ "${BASH_REMATCH[3]}" = PASS ] || failed=1
    else
        printf '%-6s %-6s %12s %12s  %s\n' "$mode" "$corner" - - "no result"
        failed=1
    fi
done
for session in "${sessions[@]}"; do
    log=$work/${session%%:*}_${session##*:}.log
    grep -E '^(FAIL  |flat_timing: )' "$log" || true
    if ! grep -qE "^flat_timing ${session%%:*} ${session##*:}: " "$log"; then
        tail -n 3 "$log"
    fi
done

if [ $failed -ne 0 ]; then
    echo "flat_timing: FAIL"
    exit 1
fi
echo "flat_timing: PASS"
