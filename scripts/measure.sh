#!/bin/bash
set -u

usage="usage: scripts/measure.sh floorplan|place|cts|grt|route|final [DEF]"
stage=${1:?$usage}
root=$(cd "$(dirname "$0")/.." && pwd)
# the level's own flow build: the grades have their own, and the ECO levels stand on release 1.0's floorplan
grade=${MFP_GRADE:-${MFP_LEVEL:-mfp}}
case $grade in
  mfp_fast|mfp_compact) build=${MFP_BUILD:-$root/build/${grade#mfp_}} ;;
  *) build=${MFP_BUILD:-$root/build} ;;
esac
flow_build=${MFP_FLOW_BUILD:-$build/flow}
flow_results=$flow_build/results/asap7/mfp/base
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

spef=""
case $stage in
  floorplan) layout=$flow_build/floorplan/mfp_floorplan.def ;;
  place) layout=$flow_build/place/mfp_placed.def ;;
  cts) layout=$flow_build/cts/mfp_cts.def ;;
  grt) layout=$flow_build/grt/mfp_grt.def ;;
  route) layout=$flow_build/route/mfp_routed.def ;;
  final)
    layout=$flow_build/final/6_final.def
    [ -f "$flow_results/6_final.spef" ] && spef=$flow_results/6_final.spef ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

# a layout given by hand is measured apart from the stage's own results
out=$build/measure/$stage
if [ $# -ge 2 ]; then
  layout=$(realpath "$2")
  spef=""
  out=$build/measure/$stage-$(basename "$2" .def)
fi
out=${MFP_MEASURE_OUT:-$out}
mkdir -p "$out"
rm -rf "$out/inputs" "$out"/*.log "$out"/*.status "$out/settings.txt" "$out/figures.txt"
mkdir -p "$out/inputs"

# the flow may rewrite its results while this runs, so every script reads one copy
start=${MFP_MEASURE_START:-$flow_build/floorplan/mfp_floorplan.def}
for file in "$start" "$layout" $spef; do
  if [ ! -f "$file" ]; then
    echo "TARGET inputs fail $file is missing" | tee "$out/figures.txt"
    exit 1
  fi
done
# the SPEF lies beside the flow's own copy of the final DEF, which must be the same run's
if [ -n "$spef" ] && ! cmp -s "$layout" "$flow_results/6_final.def"; then
  echo "TARGET inputs fail $spef is not from the run that wrote $layout" | tee "$out/figures.txt"
  exit 1
fi
cp "$start" "$out/inputs/start.def"
cp "$layout" "$out/inputs/layout.def"
[ -n "$spef" ] && cp "$spef" "$out/inputs/layout.spef"
sha256sum "$start" "$layout" $spef > "$out/inputs/sources.sha256"

# libraries and rules as the flow's settings give them
settings="TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL RCX_RULES"
if ! make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
     WORK_HOME="$out/flow" $(printf 'print-%s ' $settings) > "$out/settings.txt" 2>&1; then
  echo "TARGET inputs fail the flow settings could not be read (see $out/settings.txt)" | tee "$out/figures.txt"
  exit 1
fi
for name in $settings; do
  value=$(sed -n "s/^$name: *//p" "$out/settings.txt")
  if [ -z "$value" ]; then
    echo "TARGET inputs fail the flow settings give no $name" | tee "$out/figures.txt"
    exit 1
  fi
  export "$name=$value"
done
export MFP_MACRO_MASTER=${MFP_MACRO_MASTER:-fakeregfile_128x64}
export MFP_GRADE=$grade
export MFP_MEASURE_SDC=${MFP_MEASURE_SDC:-$root/constraints/mfp_func.sdc}

# scripts by stage: chains exist from placement on, the clock tree from cts on
jobs=(utilization_start)
case $stage in
  floorplan) ;;
  place) jobs+=(utilization_layout scan) ;;
  *) jobs+=(utilization_layout scan clock_slow clock_fast) ;;
esac

# one thread each, four at most at a time
run() {
  local job=$1
  local script=measure_${job%%_*}.tcl
  local def=$out/inputs/layout.def
  [ "$job" = utilization_start ] && def=$out/inputs/start.def
  MFP_MEASURE_DEF=$def \
  MFP_MEASURE_SPEF=$([ -n "$spef" ] && echo "$out/inputs/layout.spef") \
  MFP_MEASURE_CORNER=${job#clock_} \
  MFP_UTILIZATION_ROLE=${job#utilization_} \
    openroad -threads 1 -no_init -no_splash -exit "$root/scripts/$script" > "$out/$job.log" 2>&1
  echo $? > "$out/$job.status"
}
for job in "${jobs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  run "$job" &
done
wait

failed=0
: > "$out/figures.txt"
for job in "${jobs[@]}"; do
  status=$(cat "$out/$job.status" 2>/dev/null || echo missing)
  grep -E '^(FIGURE|TARGET|NOTE) ' "$out/$job.log" >> "$out/figures.txt"
  if [ "$status" != 0 ]; then
    failed=1
    if ! grep -q '^TARGET .* fail' "$out/$job.log"; then
      echo "TARGET $job fail the script ended with status $status (see $out/$job.log)" >> "$out/figures.txt"
    fi
  elif ! grep -q '^FIGURE ' "$out/$job.log" || grep -q '^TARGET .* fail' "$out/$job.log"; then
    failed=1
    echo "TARGET $job fail the script ended with status 0 but without figures or with a failed target (see $out/$job.log)" >> "$out/figures.txt"
  fi
done
if [ "$stage" = floorplan ] || [ "$stage" = place ]; then
  echo "NOTE clock skew and insertion delay are measured from cts on, once the tree is built" >> "$out/figures.txt"
fi
cat "$out/figures.txt"
exit $failed
