#!/bin/bash
# The floorplan check must fail on a placed squilla_fmt_1k whose upper bank
# of context 1 is turned to R0 and whose upper bank of context 2 is moved
# off its lower bank's bit positions, and name each miss.
# usage: check_floorplan_banks.sh PLACED_DEF [make arguments]
set -u
placed=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

awk -f "$here/check_floorplan_banks.awk" "$placed" > "$work/banks.def" || exit 1

make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/squilla_fmt_1k/config.mk" \
  OPENROAD_EXE="$(command -v openroad)" WORK_HOME="$work" NUM_CORES=2 \
  SYNTH_NETLIST_FILES="$root/build/squilla_fmt_1k/synth.v" \
  RUN_SCRIPT="$root/scripts/check_floorplan.tcl" LAYOUT="$work/banks.def" "$@" run > "$work/check.log" 2>&1
status=$?

grep '^FAIL' "$work/check.log"
if [ $status -ne 0 ] && grep -q '^floorplan check: [0-9]* misses' "$work/check.log" \
    && grep -q '^FAIL  g_context\\\[1\\\].u_mem.g_upper.u_sram R0, pins face south' "$work/check.log" \
    && grep -q '^FAIL  context 2: A_CLK and A_DOUT of both banks 10.00 um apart in x' "$work/check.log"; then
  echo "floorplan check failed on the turned and the moved upper bank, as it must"
  exit 0
fi
echo "floorplan check did not report the turned and the moved upper bank (exit $status)"
exit 1
