#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing_views.sh    Netlists and parasitics of both levels for sta
# ----------------------------------------------------------------------

# flat_timing_views.sh signoff|routed|placed OUT
#
# signoff  each level's sign-off layout netlist and extracted SPEF of
#          each corner (TOP_OUT and PARTITION_OUT name other folders)
# routed   netlists of the flow's routed databases, extracted by OpenRCX
# placed   netlists of the placed databases, wires estimated from
#          placement, clocks ideal
#
# TOP_DB and PARTITION_DB name other databases, and LEVELS limits the
# levels (both by default). OUT receives LEVEL.v, LEVEL_CORNER.spef for SS
# and FF, and the files propagated and kind.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kind=${1:-}
out=${2:-}
limit=${TIMEOUT:-1800}
levels=${LEVELS:-stp_top stp_engine}

fail() {
    echo "flat_timing_views: $1"
    exit 1
}

[ -n "$out" ] || fail "give signoff, routed or placed, and a folder"
for level in $levels; do
    case $level in stp_top|stp_engine) ;; *) fail "no level $level" ;; esac
done
mkdir -p "$out"
rm -f "$out"/*.v "$out"/*.spef "$out/propagated" "$out/kind"

case "$kind" in
signoff)
    for level in $levels; do
        if [ $level = stp_top ]; then folder=${TOP_OUT:-$root/build/signoff/stp_top}; else folder=${PARTITION_OUT:-$root/build/signoff/stp_engine}; fi
        [ -f "$folder/layout/final.v" ] || fail "no netlist $folder/layout/final.v"
        ln -s "$folder/layout/final.v" "$out/$level.v"
        for corner in SS FF; do
            case $corner in SS) names="slow SS" ;; FF) names="fast FF" ;; esac
            found=""
            for name in $names; do
                if [ -f "$folder/parasitics/$name.spef" ]; then
                    found=$folder/parasitics/$name.spef
                    break
                fi
            done
            [ -n "$found" ] || fail "no $corner parasitics under $folder/parasitics"
            ln -s "$found" "$out/${level}_$corner.spef"
        done
    done
    echo 1 >"$out/propagated"
    echo "sign-off extraction" >"$out/kind"
    ;;
routed|placed)
    stage=place
    [ "$kind" = routed ] && stage=final
    pids=()
    for level in $levels; do
        if [ $level = stp_top ]; then database=${TOP_DB:-$root/build/flow/stp_top/$stage.odb}; else database=${PARTITION_DB:-$root/build/flow/stp_engine/$stage.odb}; fi
        [ -f "$database" ] || fail "no database $database"
        (cd "$root" && LEVEL=$level DB=$database OUT=$out timeout "$limit" \
            openroad -no_init -no_splash -exit scripts/flat_timing_parasitics.tcl >"$out/parasitics_$level.log" 2>&1) &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || fail "netlist or parasitics failed (see $out/parasitics_*.log)"
    done
    expected=estimated
    [ "$kind" = routed ] && expected=extracted
    for level in $levels; do
        written=$(cat "$out/$level.kind")
        [ "$written" = "$expected" ] || fail "$level has $written parasitics, a $kind database should give $expected ones"
        for corner in SS FF; do
            ln -s "$level.spef" "$out/${level}_$corner.spef"
        done
    done
    if [ "$kind" = routed ]; then
        echo 1 >"$out/propagated"
        echo "OpenRCX extraction of the routed databases" >"$out/kind"
    else
        echo 0 >"$out/propagated"
        echo "estimates from placement, ideal clocks" >"$out/kind"
    fi
    ;;
*)
    fail "give signoff, routed or placed"
    ;;
esac
