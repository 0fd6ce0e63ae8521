#!/bin/bash
# The floorplan check must fail on a placed fmt_port whose lane 1 table is
# turned, whose lane 3 table is mirrored, whose cells beside lane 0 crowd
# into its pin channel, whose ser_data[0] pin is moved and one of whose
# spare flops is renamed without the spare prefix, and name each miss.
# usage: check_floorplan_moved.sh PLACED_DEF [make arguments]
set -u
placed=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

awk -f "$here/check_floorplan_moved.awk" "$placed" > "$work/moved.def" || exit 1

make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/fmt_port/config.mk" \
  OPENROAD_EXE="$(command -v openroad)" WORK_HOME="$work" NUM_CORES=2 \
  SYNTH_NETLIST_FILES="$root/build/fmt_port/synth.v" \
  RUN_SCRIPT="$root/scripts/check_floorplan.tcl" LAYOUT="$work/moved.def" "$@" run > "$work/check.log" 2>&1
status=$?

grep '^FAIL' "$work/check.log"
# make turns the check's exit code into its own, so the verdict line tells
# a miss from a check that could not run
if [ $status -ne 0 ] && grep -q '^floorplan check: [0-9]* misses' "$work/check.log" \
    && grep -q '^FAIL  g_lane\\\[1\\\].u_table.u_sram back to back with no table' "$work/check.log" \
    && grep -q '^FAIL  g_lane\\\[1\\\].u_table.u_sram VDDARRAY! to VDD' "$work/check.log" \
    && grep -q '^FAIL  g_lane\\\[3\\\].u_table.u_sram MX' "$work/check.log" \
    && grep -q '^FAIL  cells fill [0-9]*% of the free area of the pin channels' "$work/check.log" \
    && grep -q '^FAIL  ser_data out of lane order' "$work/check.log" \
    && grep -q '^FAIL  scan enables driven from: .*spare_0_tielo_' "$work/check.log" \
    && grep -q '^FAIL  [0-9]* of [0-9]* scan flops on the chains, not: stray_0_sdfrbpq_1_0$' "$work/check.log"; then
  echo "floorplan check failed on the turned and mirrored tables, the crowded channel, the moved pin and the renamed spare flop, as it must"
  exit 0
fi
echo "floorplan check did not report the turned and mirrored tables, the crowded channel, the moved pin and the renamed spare flop (exit $status)"
exit 1
