#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_xcheck.sh    Four-state reset simulation of stp_top
# ----------------------------------------------------------------------
#
# Icarus cannot read the package's unpacked array parameters, so Yosys
# elaborates the RTL first (read_slang, proc, mux cells mapped to gates)
# and Icarus simulates that netlist with the project's SRAM and clock-gate
# models. Every flop starts at X.
#
# A file given as an argument replaces the RTL file of the same name, so
# that a copy with a reset removed can be checked. XCHECK_WORK names the
# work folder.

set -eo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/checks/reset_xcheck}
mkdir -p "$work"

for tool in yosys iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_xcheck: $tool not found"
    echo "XCHECK FAIL"
    exit 1
  fi
done

# RTL file list with replacements
declare -A replacement
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "reset_xcheck: $file not found"
    echo "XCHECK FAIL"
    exit 1
  fi
  replacement[$(basename "$file")]=$(cd "$(dirname "$file")" && pwd)/$(basename "$file")
done

sources=("$root/rtl/stp_pkg.sv")
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file")
  [ "$name" = "stp_pkg.sv" ] && continue
  sources+=("${replacement[$name]:-$file}")
  unset "replacement[$name]"
done
if [ ${#replacement[@]} -ne 0 ]; then
  echo "reset_xcheck: no RTL file to replace for ${!replacement[*]}"
  echo "XCHECK FAIL"
  exit 1
fi

# Elaboration
cat > "$work/elaborate.ys" << EOF
read_verilog -lib $root/model/fakeram_256x64.v $root/model/ICGx1_ASAP7_75t_R.v
read_slang ${sources[*]} --top stp_top
hierarchy -top stp_top
proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $work/stp_top_elaborated.v
EOF

if ! yosys -q -l "$work/yosys.log" "$work/elaborate.ys" > /dev/null 2>&1; then
  tail -20 "$work/yosys.log"
  echo "reset_xcheck: elaboration failed"
  echo "XCHECK FAIL"
  exit 1
fi

# Simulation
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s stp_top_xcheck_tb \
      "$root/tb/stp_top_xcheck_tb.sv" "$work/stp_top_elaborated.v" \
      "$root/model/fakeram_256x64.v" "$root/model/ICGx1_ASAP7_75t_R.v" > "$work/iverilog.log" 2>&1; then
  cat "$work/iverilog.log"
  echo "reset_xcheck: compilation failed"
  echo "XCHECK FAIL"
  exit 1
fi

# Scenarios
# Power-on with each reset alone afterwards, then each domain reset alone
# from the unknown state
failed=0
for scenario in power_on core_alone reg_alone; do
  log=$work/xcheck_$scenario.log
  if ! timeout 600 vvp -n "$work/xcheck.vvp" +scenario=$scenario > "$log" 2>&1; then
    echo "reset_xcheck: simulation of $scenario failed or timed out"
    failed=1
  fi
  grep -E '^XCHECK' "$log" | tail -21
  if ! grep -q "^XCHECK PASS $scenario:" "$log" || grep -q 'XCHECK FAIL' "$log"; then
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "XCHECK PASS"
  exit 0
fi
echo "XCHECK FAIL"
exit 1
