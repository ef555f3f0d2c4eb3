#!/usr/bin/env bash
# ----------------------------------------------------------------------
# test_scan_shift.sh    Scan shift simulation on the partition and bad copies
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan_shift_test
failures=0

rm -rf "$work"
mkdir -p "$work"

# judge OUTCOME LABEL PATTERN
# PATTERN is a line that a failing run must print.
judge() {
    local outcome=$1 label=$2 pattern=$3 log=$work/$2.log result=pass
    grep -q "^scan_shift stp_engine: PASS$" "$log" || result=fail
    if [ "$result" != "$outcome" ]; then
        echo "FAIL  $label: the check gave $result, expected $outcome (see ${log#"$root"/})"
        failures=$((failures + 1))
    elif [ -n "$pattern" ] && ! grep -Eq "$pattern" "$log"; then
        echo "FAIL  $label: failed, but not with '$pattern' (see ${log#"$root"/})"
        failures=$((failures + 1))
    else
        echo "PASS  $label: $result"
    fi
}

# shift LABEL [ARGUMENTS]
shift_run() {
    local label=$1
    shift
    python3 "$root/scripts/scan_shift.py" stp_engine --work "$work/$label" "$@" >"$work/$label.log" 2>&1 || true
}

# Placed partition as built
shift_run placed
judge pass placed ""
netlist=$work/placed/stp_engine.v
if [ ! -s "$netlist" ]; then
    echo "test_scan_shift: no netlist written from the placed partition"
    exit 1
fi

# Bad copies
# One scan input cut open, which the trace already sees, and one scan
# enable tied low, which only the simulation sees: that flop takes its
# functional input, which is unknown or differs from the pattern.
sed '0,/\.SI(\\/s/\.SI([^)]*)/.SI()/' "$netlist" >"$work/cut.v"
sed "0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/" "$netlist" >"$work/enable.v"
for copy in cut enable; do
    if cmp -s "$netlist" "$work/$copy.v"; then
        echo "FAIL  $copy: the copy equals the netlist"
        failures=$((failures + 1))
    fi
done

shift_run cut --netlist "$work/cut.v" &
shift_run enable --netlist "$work/enable.v" &
wait
judge fail cut "^FAIL  chain .* forks or stops"
judge fail enable "^FAIL  chain .*(bits wrong|first known)"
if grep -q "forks or stops" "$work/enable.log"; then
    echo "FAIL  enable: the trace, not the simulation, found the fault"
    failures=$((failures + 1))
fi

# No database
shift_run missing --db "$work/none.odb"
judge fail missing "no database"

if [ $failures -ne 0 ]; then
    echo "test_scan_shift: $failures failure(s)"
    exit 1
fi
echo "test_scan_shift: PASS"
