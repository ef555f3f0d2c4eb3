#!/usr/bin/env bash
# ----------------------------------------------------------------------
# test_clock_report.sh    Clock report on the partition and bad copies
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/clock_report_test
failures=0

# The partition's latest database: routed once the flow has built its
# tree, placed until then. A placed one has no tree, so only its sinks
# item is expected to pass.
database=$root/build/flow/stp_engine/final.odb
tree=PASS
if [ ! -f "$database" ]; then
    database=$root/build/flow/stp_engine/place.odb
    tree=FAIL
fi
if [ ! -f "$database" ]; then
    echo "test_clock_report: no database of the partition"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
if ! (cd "$root" && LEVEL=stp_engine DB=$database OUT=$work \
        openroad -no_init -no_splash -exit scripts/flat_timing_parasitics.tcl) >"$work/parasitics.log" 2>&1; then
    echo "test_clock_report: no netlist or parasitics (see ${work#"$root"/}/parasitics.log)"
    exit 1
fi

# expect LABEL NETLIST SPEF PATTERN...
# Each PATTERN is a line that the run must print.
expect() {
    local label=$1 netlist=$2 spef=$3 log=$work/$1.log
    shift 3
    (LEVEL=stp_engine NETLIST=$netlist SPEF=$spef SOURCE=test \
        sta -no_init -no_splash -exit "$root/scripts/clock_report.tcl") >"$log" 2>&1 || true
    for pattern in "$@"; do
        if ! grep -Eq "$pattern" "$log"; then
            echo "FAIL  $label: no line '$pattern' (see ${log#"$root"/})"
            failures=$((failures + 1))
            return
        fi
    done
    echo "PASS  $label: $(grep -E '^clock_report' "$log" | tail -n 1)"
}

netlist=$work/stp_engine.v
spef=$work/stp_engine.spef

# Bad copies: one SRAM and one flop without a clock
sed '0,/\.clk(clk_core)/s/\.clk(clk_core)/.clk()/' "$netlist" >"$work/sram.v"
sed '0,/\.CLK(clk_core)/s/\.CLK(clk_core)/.CLK()/' "$netlist" >"$work/flop.v"
for copy in sram flop; do
    if cmp -s "$netlist" "$work/$copy.v"; then
        echo "FAIL  $copy: the copy equals the netlist"
        failures=$((failures + 1))
    fi
done

expect database "$netlist" "$spef" "^PASS  sinks " "^$tree  tree "
expect sram "$work/sram.v" "$spef" "^FAIL  sinks .*/clk" "^clock_report stp_engine SS: FAIL"
expect flop "$work/flop.v" "$spef" "^FAIL  sinks .*/CLK" "^clock_report stp_engine SS: FAIL"
expect missing "$netlist" "$work/none.spef" "cannot read" "^clock_report: FAIL"

if [ $failures -ne 0 ]; then
    echo "test_clock_report: $failures failure(s)"
    exit 1
fi
echo "test_clock_report: PASS"
