#!/usr/bin/env bash
# ----------------------------------------------------------------------
# test_reset_xcheck.sh    Reset check on the RTL and on copies without a reset
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/reset_xcheck_test
failures=0

rm -rf "$work"
mkdir -p "$work"

# expect OUTCOME LABEL OUTPUT [FILE]
# OUTPUT is the signal that a failing run must name.
expect() {
    local outcome=$1 label=$2 output=$3 log=$work/$2.log
    shift 3
    if XCHECK_WORK=$work/$label.run "$root/scripts/reset_xcheck.sh" "$@" >"$log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    if [ "$result" != "$outcome" ]; then
        echo "FAIL  $label: the check gave $result, expected $outcome (see ${log#"$root"/})"
        failures=$((failures + 1))
    elif [ -n "$output" ] && ! grep -q "^XCHECK FAIL .*: $output is" "$log"; then
        echo "FAIL  $label: failed, but not on $output (see ${log#"$root"/})"
        failures=$((failures + 1))
    else
        echo "PASS  $label: $result${output:+ on $output}"
    fi
}

# remove_line FILE PATTERN COPY
# The copy must differ from the original, or the case tests nothing.
remove_line() {
    sed "/$2/d" "$root/rtl/$1" >"$3"
    if cmp -s "$root/rtl/$1" "$3"; then
        echo "FAIL  no line of rtl/$1 matches '$2'"
        failures=$((failures + 1))
        return 1
    fi
}

# RTL as written
expect pass rtl ""

# Pixel output valid without its reset
mkdir -p "$work/pixel"
if remove_line stp_mask_datapath.sv 'pix_out_valid *<= *1.b0;' "$work/pixel/stp_mask_datapath.sv"; then
    expect fail pixel_valid pix_out_valid "$work/pixel/stp_mask_datapath.sv"
fi

# Register acknowledge without its reset
mkdir -p "$work/register"
if remove_line stp_register_cdc.sv 'reg_ack   *<= *1.b0;' "$work/register/stp_register_cdc.sv"; then
    expect fail register_ack reg_ack "$work/register/stp_register_cdc.sv"
fi

if [ $failures -ne 0 ]; then
    echo "test_reset_xcheck: $failures failure(s)"
    exit 1
fi
echo "test_reset_xcheck: PASS"
