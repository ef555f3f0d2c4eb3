#!/usr/bin/env bash
# ----------------------------------------------------------------------
# test_cell_mix.sh    Cell mix check on the placed partition and bad copies
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/cell_mix_test
placed=$root/build/flow/stp_engine/place.odb
failures=0

if [ ! -f "$placed" ]; then
    echo "test_cell_mix: no placed partition at ${placed#"$root"/}"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# expect OUTCOME LABEL PATTERN DB
# PATTERN is a line that the run must print.
expect() {
    local outcome=$1 label=$2 pattern=$3 database=$4 log=$work/$2.log result
    if (cd "$root" && LEVEL=stp_engine DB=$database openroad -no_init -no_splash -exit scripts/cell_mix.tcl) >"$log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    if [ "$result" != "$outcome" ]; then
        echo "FAIL  $label: the check gave $result, expected $outcome (see ${log#"$root"/})"
        failures=$((failures + 1))
    elif ! grep -Eq "$pattern" "$log"; then
        echo "FAIL  $label: no line '$pattern' (see ${log#"$root"/})"
        failures=$((failures + 1))
    else
        echo "PASS  $label: $result, $(grep -E '^cell_mix ' "$log" | tail -n 1)"
    fi
}

# Placed partition as built
expect pass placed "^PASS  slvt" "$placed"

# Four cells in ten swapped to SLVT, which keeps every footprint
cat >"$work/swap.tcl" <<EOF
read_db $placed
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[\$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(L|R)\$} \$name -> base]} continue
    if {[incr count] % 10 >= 4} continue
    set master [\$db findMaster \${base}_ASAP7_75t_SL]
    if {\$master ne "NULL"} {
        \$inst swapMaster \$master
        incr swapped
    }
}
puts "swapped \$swapped cells"
write_db $work/slvt.odb
EOF
openroad -no_init -no_splash -exit "$work/swap.tcl" >"$work/swap.log" 2>&1 || true
if [ -f "$work/slvt.odb" ]; then
    expect fail slvt "^FAIL  slvt" "$work/slvt.odb"
else
    echo "FAIL  slvt: no copy written (see ${work#"$root"/}/swap.log)"
    failures=$((failures + 1))
fi

# No database
expect fail missing "no database" "$work/none.odb"

if [ $failures -ne 0 ]; then
    echo "test_cell_mix: $failures failure(s)"
    exit 1
fi
echo "test_cell_mix: PASS"
