#!/usr/bin/env bash
# ----------------------------------------------------------------------
# test_flat_timing.sh    Flat timing on the placed levels and bad copies
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/flat_timing_test
views=$work/views
failures=0

rm -rf "$work"
mkdir -p "$work"
if ! "$root/scripts/flat_timing_views.sh" placed "$views" >"$work/views.log" 2>&1; then
    echo "test_flat_timing: no placed views (see ${work#"$root"/}/views.log)"
    exit 1
fi

# session LABEL MODE [NAME=VALUE...]
# Runs one func or shift session at SS on the placed views, with the
# given files replaced.
session() {
    local label=$1 mode=$2
    shift 2
    (export CORNER=SS MODE=$mode REPORTS=$work/$label SOURCE=test PROPAGATED=0 \
        TOP_NETLIST=$views/stp_top.v PARTITION_NETLIST=$views/stp_engine.v \
        TOP_SPEF=$views/stp_top_SS.spef PARTITION_SPEF=$views/stp_engine_SS.spef "$@"
     sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl") >"$work/$label.log" 2>&1 || true
}

# expect LABEL PATTERN...
# Each PATTERN is a line that the session must print.
expect() {
    local label=$1 log=$work/$1.log
    shift
    for pattern in "$@"; do
        if ! grep -Eq "$pattern" "$log"; then
            echo "FAIL  $label: no line '$pattern' (see ${log#"$root"/})"
            failures=$((failures + 1))
            return
        fi
    done
    echo "PASS  $label: $(grep -E '^flat_timing' "$log" | tail -n 1)"
}

setup_slack() {
    sed -nE 's/^flat_timing .*: setup (-?[0-9.]+) ps.*/\1/p' "$work/$1.log"
}

# ----------------------------------------------------------------------
# Bad copies of the partition's parasitics
# ----------------------------------------------------------------------

# The first net from a flop output with two loads or more: one copy
# loses its whole section, the other gets 1 pF on one of its nodes.
python3 - "$views/stp_engine_SS.spef" "$work" <<'EOF'
import re
import sys

source, work = sys.argv[1], sys.argv[2]
text = open(source).read()
sections = re.finditer(r"^\*D_NET (\S+) [^\n]*\n(.*?)^\*END\n", text, re.S | re.M)
for section in sections:
    body = section.group(2)
    if ":QN O " in body and len(re.findall(r"^\*I .* I ", body, re.M)) >= 2:
        break
else:
    sys.exit("no flop net with two loads")
name = section.group(1)
start, end = section.span()
open(work + "/cut.spef", "w").write(text[:start] + text[end:])
heavy = re.sub(r"^(\d+ \S+:\d+) \S+$", r"\1 1000", section.group(0), count=1, flags=re.M)
open(work + "/heavy.spef", "w").write(text[:start] + heavy + text[end:])
open(work + "/net.txt", "w").write(name + "\n")
EOF
echo "bad copies of the partition's parasitics on net $(cat "$work/net.txt")"

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

session func func &
session shift shift &
wait
session cut func PARTITION_SPEF="$work/cut.spef" &
session heavy func PARTITION_SPEF="$work/heavy.spef" &
wait
session missing func TOP_SPEF="$work/none.spef"

expect func "^PASS  annotation/func/SS " "^PASS  constrained/func/SS "
expect shift "^PASS  annotation/shift/SS " "^PASS  constrained/shift/SS "
expect cut "^FAIL  annotation/func/SS " "FAIL$"
expect missing "cannot read .*none.spef" "^flat_timing: FAIL"

reference=$(setup_slack func)
heavy=$(setup_slack heavy)
if [ -n "$reference" ] && [ -n "$heavy" ] && awk -v a="$heavy" -v b="$reference" 'BEGIN { exit !(a < b - 500) }'; then
    expect heavy "^FAIL  setup/func/SS " "FAIL$"
else
    echo "FAIL  heavy: setup slack ${heavy:-none} ps, not 500 ps below ${reference:-none} ps (see ${work#"$root"/}/heavy.log)"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "test_flat_timing: $failures failure(s)"
    exit 1
fi
echo "test_flat_timing: PASS"
