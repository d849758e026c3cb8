#!/bin/bash
# Skew passes on a block
#
# usage: scripts/qskew_pass.sh DESIGN [tree|flow|route|measure|all]
#
# The tree pass edits the base variant's tree database into the tool variant,
# the stock flow then routes it, and the route pass edits the routed tool
# variant into tool_route. measure writes the bar figures of base, tool and
# tool_route. Settings come from flow/DESIGN/qskew.env.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
what=${2:-all}
cores=${NUM_CORES:-$(nproc)}
engine=${QSKEW_ENGINE:-$root/build/engine/qskew}
config=$root/flow/$design/config.mk
results=$root/build/$design/results/asap7/$design
work=$root/build/$design/qskew
mkdir -p "$work"

source "$root/flow/$design/qskew.env"
[ -x "$engine" ] || { echo "qskew_pass.sh: no engine at $engine (make engine)" >&2; exit 1; }

elapsed() { echo $(( $(date +%s) - $1 )); }
say() { echo "qskew_pass.sh: $design: $*"; }

# Ask the flow for a setting of this design
flow_setting() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
    WORK_HOME="$root/build/$design" PROJECT_ROOT="$root" "print-$1" | sed -n "s/^$1: //p"
}

macro_libs=$(flow_setting ADDITIONAL_LIBS)
slow_libs=$(flow_setting SLOW_LIB_FILES)
fast_libs=$(flow_setting FAST_LIB_FILES)
typical_libs="$(flow_setting TC_NLDM_LIB_FILES) $macro_libs"
rcx_rules=$(flow_setting RCX_RULES)
export PLATFORM_DIR=$(flow_setting PLATFORM_DIR)
export QSKEW_SDC=$root/$QSKEW_SDC_FILE
export QSKEW_RC=$root/$QSKEW_RC_FILE
export QSKEW_HALO QSKEW_BUFFERS

scenes=()
for mode in $QSKEW_MODES; do
  scenes+=("${mode}_slow $mode slow slow" "${mode}_fast $mode fast fast")
done
first_mode=${QSKEW_MODES%% *}
scenes+=("${first_mode}_typical $first_mode typical typical")

corner_libs() {
  case $1 in
    slow) echo "$slow_libs" ;;
    fast) echo "$fast_libs" ;;
    *) echo "$typical_libs" ;;
  esac
}

# Export every scene of a database side by side, then merge
export_all() {
  local pass=$1 odb=$2 spef=$3 dir=$4 limits=$5
  local scene name files=()
  mkdir -p "$dir"
  for scene in "${scenes[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$cores" ]; do wait -n || true; done
    set -- $scene
    name=$1
    ( QSKEW_PASS=$pass QSKEW_ODB=$odb QSKEW_SCENE="$scene" QSKEW_LIBERTY="$(corner_libs "$3")" \
        QSKEW_SPEF=$spef QSKEW_OUT=$dir/$name.snap QSKEW_LIMITS="$limits" \
        openroad -exit -no_init "$root/scripts/qskew_export.tcl" > "$dir/export.$name.log" 2>&1 \
        && echo 0 > "$dir/export.$name.rc" || echo 1 > "$dir/export.$name.rc" ) &
  done
  wait
  for scene in "${scenes[@]}"; do
    set -- $scene
    if [ "$(cat "$dir/export.$1.rc" 2>/dev/null)" != 0 ] || [ ! -s "$dir/$1.snap" ]; then
      say "export of $1 failed:"; tail -n 8 "$dir/export.$1.log" >&2
      return 1
    fi
    files+=("$dir/$1.snap")
  done
  tclsh "$root/scripts/qskew_call.tcl" qskew::merge -out "$dir/snapshot" "${files[@]}"
}

# Bar figures of one database, one fresh session per scene
measure_all() {
  local odb=$1 spef=$2 dir=$3 scene
  mkdir -p "$dir"
  for scene in "${scenes[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$cores" ]; do wait -n || true; done
    set -- $scene
    ( QSKEW_ODB=$odb QSKEW_SPEF=$spef QSKEW_SCENE="$scene" QSKEW_LIBERTY="$(corner_libs "$3")" \
        QSKEW_OUT=$dir/$1.figures QSKEW_TARGETS=$dir/$1.targets \
        openroad -exit -no_init "$root/scripts/qskew_measure.tcl" > "$dir/measure.$1.log" 2>&1 \
        && echo 0 > "$dir/measure.$1.rc" || echo 1 > "$dir/measure.$1.rc" ) &
  done
  wait
  for scene in "${scenes[@]}"; do
    set -- $scene
    if [ "$(cat "$dir/measure.$1.rc" 2>/dev/null)" != 0 ] || [ ! -s "$dir/$1.figures" ]; then
      say "measure of $1 failed:"; tail -n 8 "$dir/measure.$1.log" >&2
      return 1
    fi
  done
}

# Extract parasitics of a routed database
extract() {
  local odb=$1 spef=$2
  QSKEW_ODB=$odb QSKEW_SPEF=$spef QSKEW_RCX_RULES=$rcx_rules QSKEW_THREADS=$cores \
    openroad -exit -no_init "$root/scripts/qskew_extract.tcl" > "$spef.log" 2>&1 || {
      say "extraction of $odb failed"; tail -n 8 "$spef.log" >&2; return 1; }
}

# Figure of a measured scene
figure() { awk -v key="$2" '$1 == key { print $2 }' "$1"; }

limits() {
  local pass=$1 baseline_wns=$2 area_budget=$3 allowance=$4
  echo "hold_guard $QSKEW_HOLD_GUARD setup_guard $QSKEW_SETUP_GUARD baseline_wns $baseline_wns" \
       "area_budget $area_budget max_clock_slew $QSKEW_MAX_CLOCK_SLEW max_clock_cap $QSKEW_MAX_CLOCK_CAP" \
       "port_skew $QSKEW_PORT_SKEW mean_shift $QSKEW_MEAN_SHIFT hold_step_allowance $allowance" \
       "hold_pad_area $QSKEW_HOLD_PAD_AREA arc_cutoff $QSKEW_ARC_CUTOFF"
}

# Worst setup slack and cell area over the measured scenes
worst_setup() {
  local dir=$1 scene worst=""
  for scene in "${scenes[@]}"; do
    set -- $scene
    [ "$4" = typical ] && continue
    value=$(figure "$dir/$1.figures" setup_wns)
    if [ -z "$worst" ] || awk -v a="$value" -v b="$worst" 'BEGIN { exit !(a < b) }'; then worst=$value; fi
  done
  echo "$worst"
}

solve() {
  local dir=$1
  tclsh "$root/scripts/qskew_call.tcl" qskew::write_reference "$dir/snapshot" "$dir/reference" > /dev/null
  "$engine" solve --snapshot "$dir/snapshot" --reference "$dir/reference" \
    --changes "$dir/changes" --predict "$dir/predict" --report "$dir/report" 2> "$dir/solve.log"
  cat "$dir/solve.log"
  say "$(grep -c -v '^qskew-changes' "$dir/changes") change records, $(grep -c '^unfixed' "$dir/report") endpoints left below their bar"
}

tree_pass() {
  local dir=$work/${QSKEW_TREE_NAME:-tree} start begin
  local input=$results/${QSKEW_TREE_FROM:-base}/4_cts.odb
  [ -f "$input" ] || { say "no $input (make the baseline first)"; return 1; }
  rm -rf "$dir"; mkdir -p "$dir"
  begin=$(date +%s)

  # Size the budget on the tree database
  start=$(date +%s)
  measure_all "$input" "" "$dir/start"
  local area wns
  area=$(figure "$dir/start/${first_mode}_slow.figures" cell_area)
  wns=$(worst_setup "$dir/start")
  say "start measured in $(elapsed "$start") s: cell area $area, worst setup $wns"

  start=$(date +%s)
  export_all tree "$input" "" "$dir" \
    "$(limits tree "$wns" "$(awk -v a="$area" -v p="$QSKEW_TREE_AREA_PCT" 'BEGIN { printf "%.3f", a * p / 100 }')" "$QSKEW_HOLD_STEP_ALLOWANCE")"
  say "tree export in $(elapsed "$start") s"

  start=$(date +%s)
  solve "$dir"
  say "tree solve in $(elapsed "$start") s"

  # Apply into the tool variant and let the stock flow route it
  start=$(date +%s)
  local variant=$results/${QSKEW_TREE_TO:-tool}
  mkdir -p "$variant"
  rm -f "$variant"/*.odb "$variant"/*.sdc
  QSKEW_ODB=$input QSKEW_CHANGES=$dir/changes QSKEW_OUT=$variant/4_cts.odb QSKEW_MAX_DISPLACEMENT=$QSKEW_MAX_DISPLACEMENT \
    openroad -exit -no_init "$root/scripts/qskew_apply.tcl" > "$dir/apply.log" 2>&1 || {
      say "apply failed, the tool variant keeps no database:"; tail -n 8 "$dir/apply.log" >&2; return 1; }
  cp "$results/${QSKEW_TREE_FROM:-base}/4_cts.sdc" "$variant/4_cts.sdc"
  say "tree apply in $(elapsed "$start") s"

  # Re-time the edited tree against the prediction
  start=$(date +%s)
  measure_all "$variant/4_cts.odb" "" "$dir/after"
  say "tree re-timed in $(elapsed "$start") s; tree pass took $(elapsed "$begin") s"
  say "$(tclsh "$root/scripts/qskew_call.tcl" qskew::compare_predict "$dir/predict" "${first_mode}_slow" "$dir/after/${first_mode}_slow.targets")"
  seed=$(cat "$variant/4_cts.odb" "$dir/changes" | sha256sum | cut -d' ' -f1)
  FLOW_SEED_STAGE=cts FLOW_SEED_HASH=$seed FLOW_WRITE_SEED=1 "$root/scripts/flow.sh" "$design" "${QSKEW_TREE_TO:-tool}" cts
  echo "$seed" > "$work/${QSKEW_TREE_TO:-tool}.seed"
}

tool_flow() {
  local seed
  seed=$(cat "$work/tool.seed")
  FLOW_SEED_STAGE=cts FLOW_SEED_HASH=$seed NUM_CORES=$cores "$root/scripts/flow.sh" "$design" tool final
}

route_pass() {
  local dir=$work/route start begin
  local input=$results/tool/6_final.odb
  [ -f "$input" ] || { say "no $input (run the tree pass and the flow first)"; return 1; }
  rm -rf "$dir"; mkdir -p "$dir"
  begin=$(date +%s)

  start=$(date +%s)
  extract "$input" "$dir/start.spef"
  measure_all "$input" "$dir/start.spef" "$dir/start"
  say "start extracted and measured in $(elapsed "$start") s"

  local area wns budget base_area
  area=$(figure "$dir/start/${first_mode}_slow.figures" cell_area)
  base_area=$(figure "$work/measure/base/${first_mode}_slow.figures" cell_area)
  wns=$(worst_setup "$dir/start")
  budget=$(awk -v a="$area" -v b="$base_area" -v p="$QSKEW_AREA_PCT" 'BEGIN { v = b * p / 100 - (a - b); printf "%.3f", (v > 0 ? v : 0) }')

  start=$(date +%s)
  export_all route "$input" "$dir/start.spef" "$dir" "$(limits route "$wns" "$budget" 0)"
  say "route export in $(elapsed "$start") s"

  start=$(date +%s)
  solve "$dir"
  say "route solve in $(elapsed "$start") s"

  start=$(date +%s)
  local variant=$results/tool_route
  mkdir -p "$variant"
  rm -f "$variant"/*.odb "$variant"/*.sdc

  # Keep the start when there is nothing to apply; an ECO route of no edit
  # would only reroute the clock trunks
  if [ "$(grep -c -v '^qskew-changes' "$dir/changes")" = 0 ]; then
    say "no edits, the result is the pass's start"
    cp "$input" "$variant/6_final.odb"; cp "$results/tool/6_final.sdc" "$variant/6_final.sdc"
    return 0
  fi

  QSKEW_ODB=$input QSKEW_CHANGES=$dir/changes QSKEW_OUT=$dir/edited.odb QSKEW_THREADS=$cores \
    QSKEW_MAX_DISPLACEMENT=$QSKEW_MAX_DISPLACEMENT \
    QSKEW_GRT_TCL=$(flow_setting FASTROUTE_TCL) QSKEW_FILL_CELLS="$(flow_setting FILL_CELLS)" \
    QSKEW_MIN_ROUTING_LAYER=$(flow_setting MIN_ROUTING_LAYER) QSKEW_MAX_ROUTING_LAYER=$(flow_setting MAX_ROUTING_LAYER) \
    QSKEW_MIN_CLK_ROUTING_LAYER=$(flow_setting MIN_CLK_ROUTING_LAYER) PLATFORM_DIR=$(flow_setting PLATFORM_DIR) \
    openroad -exit -no_init "$root/scripts/qskew_route_apply.tcl" > "$dir/route_apply.log" 2>&1 || {
      say "route apply failed, the result stays the pass's start:"; tail -n 8 "$dir/route_apply.log" >&2
      cp "$input" "$variant/6_final.odb"; cp "$results/tool/6_final.sdc" "$variant/6_final.sdc"
      return 0; }
  say "route apply in $(elapsed "$start") s"

  # Judge the extracted result on the bars, else keep the start
  start=$(date +%s)
  extract "$dir/edited.odb" "$dir/edited.spef"
  measure_all "$dir/edited.odb" "$dir/edited.spef" "$dir/edited"
  local verdict
  say "$(tclsh "$root/scripts/qskew_call.tcl" qskew::compare_predict "$dir/predict" "${first_mode}_slow" "$dir/edited/${first_mode}_slow.targets")"
  verdict=$(tclsh "$root/scripts/qskew_call.tcl" qskew::judge "$dir/start" "$dir/edited")
  say "route result: $verdict (judged in $(elapsed "$start") s)"
  if [[ $verdict == keep* ]]; then
    cp "$dir/edited.odb" "$variant/6_final.odb"
  else
    cp "$input" "$variant/6_final.odb"
  fi
  cp "$results/tool/6_final.sdc" "$variant/6_final.sdc"
  say "route pass took $(elapsed "$begin") s"
}

measure_results() {
  local variant odb spef
  for variant in base tool tool_route; do
    odb=$results/$variant/6_final.odb
    [ -f "$odb" ] || { say "no $odb"; return 1; }
    spef=$work/measure/$variant.spef
    mkdir -p "$work/measure"
    extract "$odb" "$spef"
    measure_all "$odb" "$spef" "$work/measure/$variant"
    say "measured $variant"
  done
  tclsh "$root/scripts/qskew_call.tcl" qskew::bar_table "$work/measure" "$work/bars.txt"
  cat "$work/bars.txt"
}

measure_base() {
  local odb=$results/base/6_final.odb
  mkdir -p "$work/measure"
  extract "$odb" "$work/measure/base.spef"
  measure_all "$odb" "$work/measure/base.spef" "$work/measure/base"
}

case $what in
  tree) tree_pass ;;
  flow) tool_flow ;;
  route) measure_base; route_pass ;;
  measure) measure_results ;;
  all) tree_pass; tool_flow; measure_base; route_pass; measure_results ;;
  *) echo "usage: scripts/qskew_pass.sh DESIGN [tree|flow|route|measure|all]" >&2; exit 1 ;;
esac
