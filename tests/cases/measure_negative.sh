#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MFP_BUILD:-$root/build}
cases=$build/measure/cases
rm -rf "$cases"
mkdir -p "$cases"
misses=0

# expect NAME PATTERN COMMAND...: the command must fail and print the TARGET line that PATTERN matches
expect() {
  local name=$1
  local pattern=$2
  shift 2
  if "$@" > "$cases/$name.log" 2>&1; then
    echo "MISS $name: the measurement passed"
    misses=$((misses + 1))
  elif ! grep -E "^TARGET $pattern fail " "$cases/$name.log"; then
    echo "MISS $name: failed, but not on $pattern"
    misses=$((misses + 1))
  fi
}

# each level's start held to a bound it misses: release 1.0's to 60%, the speed grade's to a ceiling of 55%,
# the compact outline's to 70%
case "${MFP_GRADE:-mfp}" in
  mfp) utilization_setting=MFP_UTILIZATION_TARGET=0.60 ;;
  mfp_fast) utilization_setting=MFP_UTILIZATION_CEILING=0.55 ;;
  mfp_compact) utilization_setting=MFP_UTILIZATION_TARGET=0.70 ;;
  *) echo "MISS utilization_target: no case for level $MFP_GRADE"; exit 1 ;;
esac
expect utilization_target utilization_start \
  env $utilization_setting MFP_MEASURE_OUT="$cases/utilization_target" \
  "$root/scripts/measure.sh" floorplan

# 40 flops moved from chain 0 to chain 1 unbalance the chains
(
  make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$cases/flow" print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS > "$cases/settings.txt"
  eval "$(sed -n 's/^\([A-Z_]*\): *\(.*\)/export \1="\2"/p' "$cases/settings.txt")"
  MFP_CASE_DEF=$build/flow/place/mfp_placed.def MFP_CASE_OUT=$cases/scan_moved.def \
    openroad -threads 1 -no_init -no_splash -exit "$root/tests/cases/scan_move_segment.tcl"
) > "$cases/scan_move_segment.log" 2>&1
expect scan_moved scan_balance \
  env MFP_MEASURE_OUT="$cases/scan_moved" "$root/scripts/measure.sh" place "$cases/scan_moved.def"

# constraints without clocks
expect no_clocks 'port_skew_vclk_slow' \
  env MFP_MEASURE_SDC="$root/tests/cases/no_clocks.sdc" MFP_MEASURE_OUT="$cases/no_clocks" \
  "$root/scripts/measure.sh" cts

# limits below the measured skew and insertion delay
expect port_skew_limit port_skew_vclk_slow \
  env MFP_PORT_SKEW_LIMIT=5 MFP_MEASURE_OUT="$cases/port_skew_limit" "$root/scripts/measure.sh" cts
expect insertion_limit insertion_vclk_slow \
  env MFP_INSERTION_LIMIT=200 MFP_MEASURE_OUT="$cases/insertion_limit" "$root/scripts/measure.sh" cts

# the placed layout has no clock tree
expect no_tree 'insertion_vclk_slow' \
  env MFP_MEASURE_OUT="$cases/no_tree" "$root/scripts/measure.sh" cts "$build/flow/place/mfp_placed.def"

# a stage that has not been run
expect missing_layout inputs \
  env MFP_FLOW_BUILD="$cases/no_flow" MFP_MEASURE_OUT="$cases/missing_layout" "$root/scripts/measure.sh" cts

echo "measurement cases: $misses missed"
test $misses -eq 0
