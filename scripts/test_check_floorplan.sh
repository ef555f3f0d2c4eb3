#!/usr/bin/env bash
# ----------------------------------------------------------------------
# test_check_floorplan.sh    Floorplan check on the placed engine and bad copies
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/check_floorplan_test
placed=$root/build/flow/stp_engine/place.odb
failures=0

if [ ! -f "$placed" ]; then
    echo "test_check_floorplan: no placed engine at ${placed#"$root"/}; run make -C flow stp_engine_place" >&2
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# expect OUTCOME LABEL ITEM ROOT [DB]
# ITEM is the check that must fail on a bad input.
expect() {
    local outcome=$1 label=$2 item=$3 base=$4 database=${5:-$placed}
    local log=$work/$label.log
    if (cd "$base" && LEVEL=stp_engine DB=$database \
            openroad -no_init -no_splash -exit scripts/check_floorplan.tcl) >"$log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    if [ "$result" != "$outcome" ]; then
        echo "FAIL  $label: the check gave $result, expected $outcome (see ${log#"$root"/})"
        failures=$((failures + 1))
    elif [ -n "$item" ] && ! grep -q "^FAIL  $item " "$log"; then
        echo "FAIL  $label: failed, but not on $item (see ${log#"$root"/})"
        failures=$((failures + 1))
    else
        echo "PASS  $label: $result${item:+ on $item}"
    fi
}

# Placed engine as built
expect pass placed "" "$root"

# A pin moved to the north edge
cat >"$work/move_pin.tcl" <<EOF
read_db $placed
set block [ord::get_db_block]
set die [\$block getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {double([\$die xMax] + [\$die xMin]) / 2 / \$units}]
set y [expr {double([\$die yMax]) / \$units - 0.06}]
place_pin -pin_name grp_valid -layer M5 -location [list \$x \$y] -pin_size {0.024 0.12} -force_to_die_boundary
write_db $work/north_pin.odb
EOF
openroad -no_init -no_splash -exit "$work/move_pin.tcl" >"$work/move_pin.log" 2>&1
expect fail north_pin pins/sides "$root" "$work/north_pin.odb"

# Utilization target changed in a copy of the flow's settings
copy=$work/copy
mkdir -p "$copy/scripts" "$copy/flow/stp_engine" "$copy/signoff"
cp "$root/scripts/check_floorplan.tcl" "$copy/scripts/"
cp "$root/flow/Makefile" "$root/flow/common.tcl" "$copy/flow/"
cp "$root/signoff/stp_engine.limits.toml" "$copy/signoff/"
sed 's/^set utilization .*/set utilization 0.60/' "$root/flow/stp_engine/floorplan.tcl" >"$copy/flow/stp_engine/floorplan.tcl"
expect fail utilization settings/utilization "$copy"

if [ $failures -ne 0 ]; then
    echo "test_check_floorplan: $failures failure(s)"
    exit 1
fi
echo "test_check_floorplan: PASS"
