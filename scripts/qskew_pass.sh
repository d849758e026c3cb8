#!/bin/bash
# Skew passes on a block
#
# usage: scripts/qskew_pass.sh DESIGN [tree|flow|route|rerun|measure|baseline|noise|check|all]
#
# The tree pass edits the base variant's tree database into the tool variant,
# the stock flow then routes it, and the route pass edits the routed tool
# variant into tool_route. measure writes the bar figures of base, tool and
# tool_route. check fails unless tool_route cuts the target TNS of base and
# breaks no other bar. Settings come from flow/DESIGN/qskew.env.
set -euo pipefail

# Run the flow's make serially even under a parallel make, whose job server
# would otherwise run the flow's ordered steps at once
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
what=${2:-all}
cores=${NUM_CORES:-$(nproc)}
engine=${QSKEW_ENGINE:-$root/build/engine/qskew}
config=$root/flow/$design/config.mk
work=$root/build/$design/qskew

elapsed() { echo $(( $(date +%s) - $1 )); }
say() { echo "qskew_pass.sh: $design: $*"; }
pass_error() { echo "qskew_pass.sh: $design: $*" >&2; exit 1; }

# Check the block's files and settings before anything is written
[ -f "$config" ] || pass_error "no flow settings $config"
[ -f "$root/flow/$design/qskew.env" ] || pass_error "no tool settings flow/$design/qskew.env"
source "$root/flow/$design/qskew.env"
[ -x "$engine" ] || pass_error "no engine at $engine (make engine)"
for name in QSKEW_MODES QSKEW_SDC_FILE QSKEW_HALO; do
  [ -n "${!name:-}" ] || pass_error "flow/$design/qskew.env sets no $name"
done
for name in QSKEW_MAX_DISPLACEMENT QSKEW_HOLD_GUARD QSKEW_SETUP_GUARD QSKEW_MAX_CLOCK_SLEW QSKEW_MAX_CLOCK_CAP \
    QSKEW_PORT_SKEW QSKEW_MEAN_SHIFT QSKEW_HOLD_STEP_ALLOWANCE QSKEW_HOLD_PAD_AREA QSKEW_ARC_CUTOFF \
    QSKEW_TREE_AREA_PCT QSKEW_AREA_PCT QSKEW_MEND_TNS_LOSS_PCT; do
  [[ ${!name:-} =~ ^[0-9]+(\.[0-9]+)?$ ]] || pass_error "flow/$design/qskew.env: $name is '${!name:-}', not a number at or above 0"
done
[[ ${QSKEW_ROUTE_ROUNDS:-} =~ ^[1-9][0-9]*$ ]] || pass_error "flow/$design/qskew.env: QSKEW_ROUTE_ROUNDS is '${QSKEW_ROUTE_ROUNDS:-}', not a whole number at or above 1"
[[ $QSKEW_HALO =~ ^[0-9]+(\.[0-9]+)?\ +[0-9]+(\.[0-9]+)?$ ]] || pass_error "flow/$design/qskew.env: QSKEW_HALO is '$QSKEW_HALO', not two distances in um"
[[ ${QSKEW_MAX_CLOCK_FANOUT:-0} =~ ^[0-9]+$ ]] || pass_error "flow/$design/qskew.env: QSKEW_MAX_CLOCK_FANOUT is '$QSKEW_MAX_CLOCK_FANOUT', not a whole number"
[[ ${QSKEW_MAX_SINK_EDITS:-0} =~ ^[0-9]+$ ]] || pass_error "flow/$design/qskew.env: QSKEW_MAX_SINK_EDITS is '$QSKEW_MAX_SINK_EDITS', not a whole number"
[[ ${QSKEW_PORT_ROUTE_ALLOWANCE:-0} =~ ^[0-9]+(\.[0-9]+)?$ ]] \
  || pass_error "flow/$design/qskew.env: QSKEW_PORT_ROUTE_ALLOWANCE is '$QSKEW_PORT_ROUTE_ALLOWANCE', not a number at or above 0"
QSKEW_TREE_APPLY_TRIES=${QSKEW_TREE_APPLY_TRIES:-3}
[[ $QSKEW_TREE_APPLY_TRIES =~ ^[1-9][0-9]*$ ]] \
  || pass_error "flow/$design/qskew.env: QSKEW_TREE_APPLY_TRIES is '$QSKEW_TREE_APPLY_TRIES', not a whole number at or above 1"
[[ ${QSKEW_NODES:-0} =~ ^[01]$ ]] || pass_error "flow/$design/qskew.env: QSKEW_NODES is '$QSKEW_NODES', not 0 or 1"
rc_scale_pattern='^ *((slow|fast|typical) +[0-9]+(\.[0-9]+)?( +|$))*$'
[[ ${QSKEW_RC_SCALE:-} =~ $rc_scale_pattern ]] \
  || pass_error "flow/$design/qskew.env: QSKEW_RC_SCALE is '$QSKEW_RC_SCALE', not pairs of a corner (slow, fast or typical) and a factor"

# Ask the flow for a setting of this design, with the settings that the stage
# runner puts on make's command line
flow_query() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
    WORK_HOME="$root/build/$design" PROJECT_ROOT="$root" "$@"
}
read -r -a flow_overrides <<< "$(flow_query print-FLOW_OVERRIDES | sed -n 's/^FLOW_OVERRIDES: //p')"
flow_setting() {
  flow_query "${flow_overrides[@]}" "print-$1" | sed -n "s/^$1: //p"
}

platform=$(flow_setting PLATFORM)
[ -n "$platform" ] || pass_error "$config sets no PLATFORM"
results=$root/build/$design/results/$platform/$design

# Take the typical libraries by whichever name the platform gives them, and
# the macros' views once
macro_libs=$(flow_setting ADDITIONAL_LIBS)
slow_libs=$(flow_setting SLOW_LIB_FILES)
fast_libs=$(flow_setting FAST_LIB_FILES)
typical_libs=$(flow_setting TYP_LIB_FILES)
[ -n "$typical_libs" ] || typical_libs=$(flow_setting TC_NLDM_LIB_FILES)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] && [ -n "$typical_libs" ] \
  || pass_error "the flow of $platform names no slow, fast or typical Liberty (SLOW_LIB_FILES, FAST_LIB_FILES, TYP_LIB_FILES or TC_NLDM_LIB_FILES)"
typical_libs=$(printf '%s\n' $typical_libs $macro_libs | awk '!seen[$0]++' | paste -sd ' ')
for file in $slow_libs $fast_libs $typical_libs; do
  [ -f "$file" ] || pass_error "the flow names the Liberty $file, which does not exist"
done
rcx_rules=$(flow_setting RCX_RULES)
export PLATFORM_DIR=$(flow_setting PLATFORM_DIR)
export QSKEW_SDC=$root/$QSKEW_SDC_FILE
[ -f "$QSKEW_SDC" ] || pass_error "no constraints $QSKEW_SDC_FILE (QSKEW_SDC_FILE)"

# Wire RC for estimates: the block's own script, else the one the flow's
# stages read
if [ -n "${QSKEW_RC_FILE:-}" ]; then
  export QSKEW_RC=$root/$QSKEW_RC_FILE
else
  export QSKEW_RC=$(flow_setting LAYER_PARASITICS_FILE)
  [ -n "$QSKEW_RC" ] || QSKEW_RC=$PLATFORM_DIR/setRC.tcl
fi
[ -f "$QSKEW_RC" ] || pass_error "no wire RC script $QSKEW_RC (QSKEW_RC_FILE, the flow's LAYER_PARASITICS_FILE or the platform's setRC.tcl)"
export QSKEW_HALO QSKEW_TAP_RADIUS QSKEW_MAX_CLOCK_FANOUT QSKEW_MAX_SINK_EDITS QSKEW_NODES
mkdir -p "$work"

# Clock buffers for inserts, resizes and the mend, and clock-gate cells for
# gate resizes, which apply holds every record to: the cells of the typical
# Liberty less the flow's dont-use cells, narrowed to QSKEW_BUFFERS and
# QSKEW_GATES where the block's settings give them
narrow_buffers=${QSKEW_BUFFERS:-}
narrow_gates=${QSKEW_GATES:-}
dont_use=$(flow_setting DONT_USE_CELLS)
clock_buffers() {
  local odb=$1
  [ -f "$odb" ] || { say "no $odb to read the clock buffers from"; return 1; }
  QSKEW_ODB=$odb QSKEW_LIBERTY="$typical_libs" QSKEW_DONT_USE="$dont_use" QSKEW_BUFFERS="$narrow_buffers" \
      QSKEW_GATES="$narrow_gates" openroad -exit -no_init "$root/scripts/qskew_buffers.tcl" \
      > "$work/buffers.txt" 2> "$work/buffers.log" \
    && QSKEW_BUFFERS=$(sed -n 's/^buffers //p' "$work/buffers.txt") && [ -n "$QSKEW_BUFFERS" ] \
    && grep -q '^gates' "$work/buffers.txt" \
    || { say "no clock buffer list:"; tail -n 8 "$work/buffers.log" >&2; return 1; }
  QSKEW_GATES=$(sed -n 's/^gates *//p' "$work/buffers.txt")
  export QSKEW_BUFFERS QSKEW_GATES
  say "clock buffers: $QSKEW_BUFFERS"
  say "clock-gate cells: ${QSKEW_GATES:-none}"
}

scenes=()
for mode in $QSKEW_MODES; do
  scenes+=("${mode}_slow $mode slow slow" "${mode}_fast $mode fast fast")
done
first_mode=${QSKEW_MODES%% *}
scenes+=("${first_mode}_typical $first_mode typical typical")

# The route pass and the bars measure every mode at typical, where signoff
# checks the clock-pin slew; the tree pass and the exports keep the first
# mode's typical scene alone
measure_scenes=("${scenes[@]}")
check_scenes=("${scenes[@]}")
for mode in ${QSKEW_MODES#$first_mode}; do
  check_scenes+=("${mode}_typical $mode typical typical")
done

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
        QSKEW_SPEF=$(corner_spef "$spef" "$3") QSKEW_OUT=$dir/$name.snap QSKEW_LIMITS="$limits" QSKEW_MAX_DISPLACEMENT=$QSKEW_MAX_DISPLACEMENT \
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
  for scene in "${measure_scenes[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$cores" ]; do wait -n || true; done
    set -- $scene
    ( QSKEW_ODB=$odb QSKEW_SPEF=$(corner_spef "$spef" "$3") QSKEW_SCENE="$scene" QSKEW_LIBERTY="$(corner_libs "$3")" \
        QSKEW_OUT=$dir/$1.figures QSKEW_TARGETS=$dir/$1.targets QSKEW_MAX_CLOCK_SLEW=$QSKEW_MAX_CLOCK_SLEW \
        openroad -exit -no_init "$root/scripts/qskew_measure.tcl" > "$dir/measure.$1.log" 2>&1 \
        && echo 0 > "$dir/measure.$1.rc" || echo 1 > "$dir/measure.$1.rc" ) &
  done
  wait
  for scene in "${measure_scenes[@]}"; do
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

  # Scale the capacitance of each corner named in QSKEW_RC_SCALE
  local corner factor
  set -- ${QSKEW_RC_SCALE:-}
  while [ $# -ge 2 ]; do
    corner=$1 factor=$2
    shift 2
    awk '/^\*C_UNIT 1 PF/ { found = 1; exit } NR > 40 { exit } END { exit !found }' "$spef" \
      || { say "$spef has no '*C_UNIT 1 PF' line to scale"; return 1; }
    sed "1,/^\*C_UNIT/ s/^\*C_UNIT 1 PF/*C_UNIT $factor PF/" "$spef" > "$spef.$corner.tmp"
    mv "$spef.$corner.tmp" "$spef.$corner"
  done
}

# Parasitics of a corner, scaled where QSKEW_RC_SCALE names it. A scaled
# file that is missing is named all the same, so that reading it fails.
corner_spef() {
  local spef=$1 corner=$2
  if [ -n "$spef" ] && [[ " ${QSKEW_RC_SCALE:-} " == *" $corner "* ]]; then
    echo "$spef.$corner"
  else
    echo "$spef"
  fi
}

# Figure of a measured scene
figure() { awk -v key="$2" '$1 == key { print $2 }' "$1"; }

limits() {
  local pass=$1 baseline_wns=$2 area_budget=$3 allowance=$4 mean_shift=${5:-$QSKEW_MEAN_SHIFT}
  echo "hold_guard $QSKEW_HOLD_GUARD setup_guard $QSKEW_SETUP_GUARD baseline_wns $baseline_wns" \
       "area_budget $area_budget max_clock_slew $QSKEW_MAX_CLOCK_SLEW max_clock_cap $QSKEW_MAX_CLOCK_CAP" \
       "port_skew $QSKEW_PORT_SKEW mean_shift $mean_shift hold_step_allowance $allowance" \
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
  local dir=$1 reference=${2:-$1/reference} exclusions=()
  [ -n "${2:-}" ] || tclsh "$root/scripts/qskew_call.tcl" qskew::write_reference "$dir/snapshot" "$reference" > /dev/null
  [ -z "${3:-}" ] || exclusions=(--exclude "$3")
  "$engine" solve --snapshot "$dir/snapshot" --reference "$reference" \
    --changes "$dir/changes" --predict "$dir/predict" --report "$dir/report" "${exclusions[@]}" 2> "$dir/solve.log"
  cat "$dir/solve.log"
  say "$(grep -c -v '^qskew-changes' "$dir/changes") change records, $(grep -c '^unfixed' "$dir/report") endpoints left below their bar"
}

# Record a step's time in the pass's table
step_time() {
  local dir=$1 name=$2 since=$3
  printf '%-28s %6d s\n' "$name" "$(elapsed "$since")" >> "$dir/times.txt"
  say "$name in $(elapsed "$since") s"
}

# Mend clock-network slew and capacitance violations of a database: write
# DIR/mend.changes from the first mode's slow scene, and then from each
# measured typical scene in turn, each taking the list before it and adding
# the clock pins over QSKEW_MAX_CLOCK_SLEW. Given a merged snapshot of the
# same database, the mend prefers edits that keep the timing arcs of the
# sinks they shift.
mend_clock_nets() {
  local odb=$1 spef=$2 dir=$3 snapshot=${4:-} prior="" scene typical=()
  for scene in "${measure_scenes[@]}"; do
    [ "${scene##* }" = typical ] && typical+=("$scene")
  done
  for scene in "${scenes[0]}" "${typical[@]}"; do
    set -- $scene
    QSKEW_ODB=$odb QSKEW_SPEF=$(corner_spef "$spef" "$3") QSKEW_SCENE="$scene" QSKEW_LIBERTY="$(corner_libs "$3")" \
      QSKEW_PRIOR=$prior QSKEW_SNAPSHOT=$snapshot QSKEW_MAX_DISPLACEMENT=$QSKEW_MAX_DISPLACEMENT \
      QSKEW_MAX_CLOCK_SLEW=$QSKEW_MAX_CLOCK_SLEW QSKEW_OUT=$dir/mend.$1.changes \
      openroad -exit -no_init "$root/scripts/qskew_mend.tcl" > "$dir/mend.$1.log" 2>&1 || {
        say "clock-net mend at $1 failed:"; tail -n 8 "$dir/mend.$1.log" >&2; return 1; }
    prior=$dir/mend.$1.changes
  done
  cp "$prior" "$dir/mend.changes"
  say "clock-net mend: $(grep -c -v -e '^qskew-changes' -e '^#' "$dir/mend.changes" || true) records, $(grep -c '^# unmended' "$dir/mend.changes" || true) violations left"
  grep '^# unmended' "$dir/mend.changes" >&2 || true
}

# signoff configuration whose [frozen] check holds the clock tree of a
# result to its start database (the baseline's tree by default), but for the
# instances that the change lists edited. With a database other than the
# variant's final one it reads the design's settings but not its files.
frozen_config() {
  # Declare the variant first, since one local statement expands every value
  # before it sets any, and the tree pass's own variant would be read instead
  local variant=$1
  local start=${2:-${QSKEW_TREE_FROM:-base}/4_cts.odb} list=${3:-$1.edited} odb=${4:-} names
  local out=$work/frozen-$variant.toml
  if [ ! -f "$root/signoff/$design.toml" ]; then
    rm -f "$out"
    say "no signoff/$design.toml, so no frozen check of $variant is written"
    return 0
  fi
  names=$(awk '{ gsub(/\\/, "", $2) } !seen[$2]++ { printf "%s\"%s\"", (count++ ? ", " : ""), $2 }' "$work/$list")
  {
    echo "# Written by scripts/qskew_pass.sh from $list"
    if [ -z "$odb" ]; then
      echo "include = [\"signoff/$design.toml\"]"
    else
      # Copy the design's keys and tables but its name, variables and files
      awk '/^\[/ { exit } /^(name = |#)/ { next } { print }' "$root/signoff/$design.toml"
      echo "name = \"$design-\$variant-frozen\""
      echo
      echo "[vars]"
      echo "variant = \"$variant\""
      echo
      echo "[files]"
      echo "odb = \"build/$design/results/$platform/$design/$odb\""
      awk '/^\[/ { table = 1; skip = ($0 == "[vars]" || $0 == "[files]") } table && !skip' "$root/signoff/$design.toml"
    fi
    echo
    echo "[frozen]"
    echo "start = \"build/$design/results/$platform/$design/$start\""
    echo "keep = [\"clock_tree\"]"
    if [ -n "$names" ]; then
      echo "except = [$names]"
      echo "reason = \"added, removed, resized or given a new clock driver by the change lists\""
    fi
  } > "$out"
  say "frozen check of $variant: signoff run ${out#$root/} -D variant=$variant --only frozen"
}

# Content stamp of a tree pass: its input database, the engine's sources, the
# Tcl layer, the block's settings and constraints, and the shell functions the
# pass runs
tree_stamp() {
  local input=$1
  {
    sha256sum "$input" | cut -d' ' -f1
    (cd "$root" && find CMakeLists.txt src/engine tcl/qskew scripts/qskew_export.tcl scripts/qskew_apply.tcl \
      scripts/qskew_measure.tcl scripts/qskew_mend.tcl scripts/qskew_call.tcl -type f -print0 | sort -z | xargs -0 sha256sum)
    cat "$root/flow/$design/qskew.env" "$QSKEW_SDC" "$QSKEW_RC"
    # Count the settings files that the block's own settings source
    sed -n 's|^ *source "\$root/\(flow/[^"]*\)".*|\1|p' "$root/flow/$design/qskew.env" | while read -r sourced; do
      cat "$root/$sourced"
    done
    echo "tap radius ${QSKEW_TAP_RADIUS:-0}"
    echo "nodes ${QSKEW_NODES:-0}"
    echo "clock buffers $QSKEW_BUFFERS"
    echo "clock-gate cells ${QSKEW_GATES:-}"
    declare -f tree_pass export_all measure_all mend_clock_nets solve limits worst_setup frozen_config corner_libs
    printf '%s\n' "${scenes[@]}" "${QSKEW_TREE_FROM:-base}" "${QSKEW_TREE_TO:-tool}" "$macro_libs $slow_libs $fast_libs $typical_libs"
  } | sha256sum | cut -d' ' -f1
}

tree_pass() {
  local dir=$work/${QSKEW_TREE_NAME:-tree} start begin
  local input=$results/${QSKEW_TREE_FROM:-base}/4_cts.odb
  local to=${QSKEW_TREE_TO:-tool} stamp
  [ -f "$input" ] || { say "no $input (make the baseline first)"; return 1; }

  # Keep a tree pass whose inputs are unchanged, since the stock routing of
  # its result is seeded by the result's own hash
  stamp=$(tree_stamp "$input")
  if [ "$(cat "$dir/stamp" 2>/dev/null)" = "$stamp" ] && [ -s "$results/$to/4_cts.odb" ] \
      && [ -s "$work/$to.seed" ] && [ -f "$work/$to.edited" ] \
      && { [ ! -f "$root/signoff/$design.toml" ] || [ -s "$work/frozen-$to.toml" ]; }; then
    say "tree pass is current (stamp $stamp), kept"
    return 0
  fi
  rm -rf "$dir"; mkdir -p "$dir"
  begin=$(date +%s)

  # Size the budget on the tree database
  start=$(date +%s)
  measure_all "$input" "" "$dir/start"
  local area wns
  area=$(figure "$dir/start/${first_mode}_slow.figures" cell_area)
  wns=$(worst_setup "$dir/start")
  step_time "$dir" "start measure" "$start"
  say "start: cell area $area, worst setup $wns"

  # Mend the clock network first, so that the export sees the mended tree
  start=$(date +%s)
  mend_clock_nets "$input" "" "$dir"
  if [ "$(grep -c -v -e '^qskew-changes' -e '^#' "$dir/mend.changes" || true)" != 0 ]; then
    QSKEW_ODB=$input QSKEW_CHANGES=$dir/mend.changes QSKEW_OUT=$dir/mended.odb QSKEW_MAX_DISPLACEMENT=$QSKEW_MAX_DISPLACEMENT \
      QSKEW_EDITED=$dir/mend.list openroad -exit -no_init "$root/scripts/qskew_apply.tcl" > "$dir/mend_apply.log" 2>&1 || {
        say "applying the clock-net mend failed:"; tail -n 8 "$dir/mend_apply.log" >&2; return 1; }
    input=$dir/mended.odb
  fi
  step_time "$dir" "clock-net mend" "$start"

  # Hold the mean's shift below the port-path bound by the routing allowance,
  # because the stock routing after the tree pass moves port paths as well
  local mean_shift
  mean_shift=$(awk -v bound="$QSKEW_MEAN_SHIFT" -v allowance="${QSKEW_PORT_ROUTE_ALLOWANCE:-0}" \
    'BEGIN { d = bound - allowance; printf "%.3f", (d > 0 ? d : 0) }')
  say "tree pass mean shift limit $mean_shift ps (bound $QSKEW_MEAN_SHIFT ps less routing allowance ${QSKEW_PORT_ROUTE_ALLOWANCE:-0} ps)"

  start=$(date +%s)
  export_all tree "$input" "" "$dir" \
    "$(limits tree "$wns" "$(awk -v a="$area" -v p="$QSKEW_TREE_AREA_PCT" 'BEGIN { printf "%.3f", a * p / 100 }')" "$QSKEW_HOLD_STEP_ALLOWANCE" "$mean_shift")"
  step_time "$dir" "export" "$start"

  # Solve and apply into the tool variant, which the stock flow then routes.
  # Records that the apply rejects, as where legalization moves an insert
  # too far, are excluded and the engine solves again, a few times at most.
  local variant=$results/${QSKEW_TREE_TO:-tool} attempt names
  mkdir -p "$variant"
  rm -f "$dir/exclude"
  for (( attempt = 1; ; attempt++ )); do
    start=$(date +%s)
    local exclusions=""
    [ ! -f "$dir/exclude" ] || exclusions=$dir/exclude
    solve "$dir" "" $exclusions
    step_time "$dir" "solve" "$start"

    start=$(date +%s)
    rm -f "$variant/4_cts.odb" "$variant/4_cts.sdc"
    if QSKEW_ODB=$input QSKEW_CHANGES=$dir/changes QSKEW_OUT=$variant/4_cts.odb QSKEW_MAX_DISPLACEMENT=$QSKEW_MAX_DISPLACEMENT \
        QSKEW_EDITED=$dir/edited.list QSKEW_REJECTED=$dir/rejected \
        openroad -exit -no_init "$root/scripts/qskew_apply.tcl" > "$dir/apply.log" 2>&1; then
      step_time "$dir" "apply" "$start"
      break
    fi
    say "apply failed:"; tail -n 8 "$dir/apply.log" >&2
    if [ "$attempt" -ge "$QSKEW_TREE_APPLY_TRIES" ] || ! grep -q '^exclude ' "$dir/rejected" 2>/dev/null; then
      say "the tool variant keeps no database (attempt $attempt of $QSKEW_TREE_APPLY_TRIES)"
      return 1
    fi
    [ -f "$dir/exclude" ] || awk 'NR == 1 { print "qskew-exclude 1 " $3 }' "$dir/changes" > "$dir/exclude"
    grep '^exclude ' "$dir/rejected" >> "$dir/exclude"
    names=$(grep '^exclude ' "$dir/rejected" | awk '{ print $2 }' | paste -sd' ')
    say "excluded from the next solve: $names"
    cp "$dir/changes" "$dir/changes.attempt$attempt"
  done
  cp "$results/${QSKEW_TREE_FROM:-base}/4_cts.sdc" "$variant/4_cts.sdc"

  # Re-time the edited tree against the prediction
  start=$(date +%s)
  measure_all "$variant/4_cts.odb" "" "$dir/after"
  step_time "$dir" "re-time" "$start"
  step_time "$dir" "tree pass" "$begin"
  say "$(tclsh "$root/scripts/qskew_call.tcl" qskew::compare_predict "$dir/predict" "${first_mode}_slow" "$dir/start/${first_mode}_slow.targets" "$dir/after/${first_mode}_slow.targets")"
  seed=$(cat "$variant/4_cts.odb" "$dir/changes" | sha256sum | cut -d' ' -f1)

  # Drop the routed databases of an earlier, different tree; the same tree
  # keeps them, since the flow's stamps chain from the seed
  if [ "$seed" != "$(cat "$work/${QSKEW_TREE_TO:-tool}.seed" 2>/dev/null)" ]; then
    rm -f "$variant"/[56]_*
  fi
  FLOW_SEED_STAGE=cts FLOW_SEED_HASH=$seed FLOW_WRITE_SEED=1 "$root/scripts/flow.sh" "$design" "${QSKEW_TREE_TO:-tool}" cts
  echo "$seed" > "$work/${QSKEW_TREE_TO:-tool}.seed"
  touch "$dir/mend.list"
  sort -u "$dir/mend.list" "$dir/edited.list" > "$work/${QSKEW_TREE_TO:-tool}.edited"
  # The stock flow's routing moves clock gates that no edit touched, in the
  # baseline as well, so the check reads the tree pass's own result
  frozen_config "${QSKEW_TREE_TO:-tool}" "" "" "${QSKEW_TREE_TO:-tool}/4_cts.odb"
  echo "$stamp" > "$dir/stamp"
}

tool_flow() {
  local seed
  seed=$(cat "$work/tool.seed")
  FLOW_SEED_STAGE=cts FLOW_SEED_HASH=$seed NUM_CORES=$cores "$root/scripts/flow.sh" "$design" tool "${QSKEW_FLOW_LAST:-final}"
}

# Write the DEF and stream the GDS of a variant that the tool wrote, as the
# flow's own gds stage does for the others
stream() {
  local variant=$1
  local dir=$results/$variant
  cat > "$dir/write_def.tcl" <<EOF
read_db $dir/6_final.odb
write_def $dir/6_final.def
EOF
  openroad -exit -no_init "$dir/write_def.tcl" > "$dir/write_def.log" 2>&1 || {
    say "cannot write the DEF of $variant:"; tail -n 8 "$dir/write_def.log" >&2; return 1; }
  rm -f "$dir/6_final.gds"
  mkdir -p "$root/build/$design/logs/$platform/$design/$variant" "$root/build/$design/reports/$platform/$design/$variant"
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$root/build/$design" \
    FLOW_VARIANT="$variant" PROJECT_ROOT="$root" "${flow_overrides[@]}" do-gds > "$dir/gds.log" 2>&1 && [ -s "$dir/6_final.gds" ] || {
      say "cannot stream the GDS of $variant:"; tail -n 8 "$dir/gds.log" >&2; return 1; }
}

# Apply a change list to a routed database and route what it touched:
# route_apply INPUT CHANGES OUTPUT DIR, with the log, the list of edited
# instances and the records that a failed apply names in DIR
route_apply() {
  local input=$1 changes=$2 output=$3 dir=$4
  QSKEW_ODB=$input QSKEW_CHANGES=$changes QSKEW_OUT=$output QSKEW_THREADS=$cores \
    QSKEW_EDITED=$dir/edited.list QSKEW_REJECTED=$dir/rejected QSKEW_MAX_DISPLACEMENT=$QSKEW_MAX_DISPLACEMENT \
    QSKEW_GRT_TCL=$(flow_setting FASTROUTE_TCL) QSKEW_FILL_CELLS="$(flow_setting FILL_CELLS)" \
    QSKEW_MIN_ROUTING_LAYER=$(flow_setting MIN_ROUTING_LAYER) QSKEW_MAX_ROUTING_LAYER=$(flow_setting MAX_ROUTING_LAYER) \
    QSKEW_MIN_CLK_ROUTING_LAYER=$(flow_setting MIN_CLK_ROUTING_LAYER) PLATFORM_DIR=$(flow_setting PLATFORM_DIR) \
    openroad -exit -no_init "$root/scripts/qskew_route_apply.tcl" > "$dir/route_apply.log" 2>&1
}

# Limits of a route-pass export from a measured database: the area left is
# 2% of the baseline's less what is already added, and every target must stay
# at or above the baseline's worst setup slack
route_limits() {
  local figures=$1 area base_area wns budget mean_shift scene
  for scene in "${scenes[@]}"; do
    set -- $scene
    [ -s "$figures/$1.figures" ] || { say "no figures of $1 in $figures" >&2; return 1; }
  done
  [ -s "$work/measure/base/${first_mode}_slow.figures" ] || { say "no figures of the baseline in $work/measure/base" >&2; return 1; }
  area=$(figure "$figures/${first_mode}_slow.figures" cell_area)
  base_area=$(figure "$work/measure/base/${first_mode}_slow.figures" cell_area)
  wns=$(worst_setup "$work/measure/base")
  budget=$(awk -v a="$area" -v b="$base_area" -v p="$QSKEW_AREA_PCT" 'BEGIN { v = b * p / 100 - (a - b); printf "%.3f", (v > 0 ? v : 0) }')

  # Port budgets follow the register nearest each clock's mean arrival, which
  # a fresh session picks again. With the mean moved by d, the new pick can
  # sit up to 2 (offset + d) from the old one, where offset is the old pick's
  # distance from the mean, so d may reach half the smallest port-path slack
  # that still passes, less that offset.
  mean_shift=$QSKEW_MEAN_SHIFT
  for scene in "${scenes[@]}"; do
    set -- $scene
    [ "$4" = typical ] && continue
    mean_shift=$(awk -v limit="$mean_shift" -v file="$figures/$1.figures" '
      $1 ~ /^port_reference_offset_/ {
        if ($2 !~ /^[0-9]+(\.[0-9]+)?$/) { print "qskew_pass.sh: " file ": " $1 " " $2 " is not a distance" > "/dev/stderr"; exit 1 }
        offset[substr($1, 23)] = $2 }
      $1 ~ /^port_(input|output)_(setup|hold)_/ && $2 >= 0 {
        clock = $1; sub(/^port_(input|output)_(setup|hold)_/, "", clock); slack[$1] = $2; of[$1] = clock }
      END {
        for (key in slack) {
          if (!(of[key] in offset)) { print "qskew_pass.sh: " file " has " key " but no port_reference_offset_" of[key] > "/dev/stderr"; exit 1 }
          room = slack[key] / 2 - offset[of[key]]
          if (room < limit) limit = room
        }
        # Round down to the 0.001 ps of the figures, so that the limit never
        # exceeds the room, with a margin for binary fractions
        printf "%.3f", (limit > 0 ? int(limit * 1000 + 1e-6) / 1000 : 0)
      }' "$figures/$1.figures") || return 1
  done
  say "route pass mean shift limit $mean_shift ps" >&2
  limits route "$wns" "$budget" 0 "$mean_shift"
}

# One round of the route pass from FROM_ODB and its parasitics: the clock-net
# mend alone (KIND mend) or an engine solve against the pass's reference (KIND
# engine) on SNAPSHOT, or on a fresh export where none is given, applied and
# routed into DIR/edited.odb, extracted and measured. Returns 1 when the round
# has no edits, 2 when its apply or ECO route failed, and 3 when an earlier
# round routed the same list on the same database.
route_round() {
  local pass_dir=$1 dir=$2 from_odb=$3 from_spef=$4 from_figures=$5 kind=$6 snapshot=${7:-} start
  local records name earlier exclusions=""
  name=$(basename "$dir")
  mkdir -p "$dir"
  echo "$from_odb" > "$dir/from"

  # A step of a round that cannot run stops the pass, since the rounds run
  # inside conditions that would otherwise pass over the failure
  if [ "$kind" = mend ]; then
    start=$(date +%s)
    mend_clock_nets "$from_odb" "$from_spef" "$dir" "$pass_dir/start_export/snapshot" || { say "$name: mend failed"; exit 1; }
    cp "$dir/mend.changes" "$dir/all.changes"
    step_time "$pass_dir" "$name mend" "$start"
  elif [ -n "$snapshot" ]; then
    # A database that the pass has exported already is not exported again
    cp "$snapshot" "$dir/snapshot"
  else
    start=$(date +%s)
    local round_limits
    round_limits=$(route_limits "$from_figures") || exit 1
    export_all route "$from_odb" "$from_spef" "$dir" "$round_limits" || { say "$name: export failed"; exit 1; }
    step_time "$pass_dir" "$name export" "$start"
  fi
  if [ "$kind" != mend ]; then
    # Floors come from the pass's one reference, never from a later export
    start=$(date +%s)
    [ -f "$pass_dir/reference" ] || tclsh "$root/scripts/qskew_call.tcl" qskew::write_reference "$dir/snapshot" "$pass_dir/reference" > /dev/null
    [ ! -f "$pass_dir/exclude" ] || exclusions=$pass_dir/exclude
    solve "$dir" "$pass_dir/reference" ${exclusions:+"$exclusions"}
    # The engine writes nothing when it fails
    [ -f "$dir/changes" ] && [ -f "$dir/report" ] || { say "$name: the engine wrote no change list:"; tail -n 8 "$dir/solve.log" >&2; exit 1; }
    cp "$dir/changes" "$dir/all.changes"
    step_time "$pass_dir" "$name solve" "$start"
  fi
  records=$(grep -c -v -e '^qskew-changes' -e '^#' "$dir/all.changes" || true)
  if [ "$records" = 0 ]; then
    say "$name: no edits"
    return 1
  fi

  # Route no list twice on one database, since it would give the same result
  for earlier in "$pass_dir"/mend "$pass_dir"/round*; do
    [ "$earlier" != "$dir" ] && [ "$(cat "$earlier/from" 2>/dev/null)" = "$from_odb" ] \
      && cmp -s "$earlier/all.changes" "$dir/all.changes" || continue
    say "$name: the same change list as $(basename "$earlier") on the same database, so it is not routed again"
    echo "$name rejected: the same change list as $(basename "$earlier") on the same database" >> "$pass_dir/verdicts.txt"
    return 3
  done

  start=$(date +%s)
  if ! route_apply "$from_odb" "$dir/all.changes" "$dir/edited.odb" "$dir"; then
    say "$name: route apply failed:"; tail -n 8 "$dir/route_apply.log" >&2
    exclude_rejected "$pass_dir" "$dir"
    step_time "$pass_dir" "$name apply and route" "$start"
    return 2
  fi
  grep '^qskew_route_apply: ' "$dir/route_apply.log" | sed "s/^qskew_route_apply: /  /" >> "$pass_dir/times.txt"
  step_time "$pass_dir" "$name apply and route" "$start"

  start=$(date +%s)
  extract "$dir/edited.odb" "$dir/edited.spef" || exit 1
  measure_all "$dir/edited.odb" "$dir/edited.spef" "$dir/edited" || exit 1
  step_time "$pass_dir" "$name extract and measure" "$start"
  [ "$kind" = mend ] || say "$(tclsh "$root/scripts/qskew_call.tcl" qskew::compare_predict "$dir/predict" "${first_mode}_slow" "$from_figures/${first_mode}_slow.targets" "$dir/edited/${first_mode}_slow.targets")"
}

# Add the records that a failed apply named to the pass's exclusion file, or
# every insert and resize of the list where it named none, as after a crash
# of the router
exclude_rejected() {
  local pass_dir=$1 dir=$2 name cause names
  name=$(basename "$dir")
  grep '^exclude ' "$dir/rejected" > "$dir/excluded" 2>/dev/null || true
  if [ ! -s "$dir/excluded" ]; then
    cause=$(tail -n 1 "$dir/route_apply.log" 2>/dev/null | tr -s '[:space:]' ' ' | sed 's/ $//')
    awk -v reason="$name failed without naming a record: ${cause:-no log}" \
      '$1 == "insert" || $1 == "resize" { print "exclude " $2 " " reason }' "$dir/all.changes" > "$dir/excluded"
  fi
  [ -f "$pass_dir/exclude" ] || awk 'NR == 1 { print "qskew-exclude 1 " $3 }' "$dir/all.changes" > "$pass_dir/exclude"
  cat "$dir/excluded" >> "$pass_dir/exclude"
  names=$(awk '{ print $2 }' "$dir/excluded" | paste -sd' ')
  say "$name: excluded from later solves: ${names:-nothing, the list has no insert or resize}"
  echo "$name apply failed: excluded ${names:-nothing}" >> "$pass_dir/verdicts.txt"
}

# Hard constraints that a measured result breaks against the pass's start,
# one a line, from the worst slack of each slow and fast scene: hold below the
# smaller of the hold guard and the start's, and setup below the smallest of
# the setup guard, the start's and the baseline's worst setup slack
broken_hard_constraints() {
  local start=$1 result=$2 baseline scene
  baseline=$(worst_setup "$work/measure/base")
  for scene in "${scenes[@]}"; do
    set -- $scene
    [ "$4" = typical ] && continue
    awk -v scene="$1" -v hold_guard="$QSKEW_HOLD_GUARD" -v setup_guard="$QSKEW_SETUP_GUARD" -v baseline="$baseline" '
      FNR == 1 { side++; file[side] = FILENAME }
      $1 == "setup_wns" || $1 == "hold_wns" { value[side, $1] = $2 }
      END {
        number = "^-?[0-9]+(\\.[0-9]+)?$"
        if (baseline !~ number) { print "qskew_pass.sh: no worst setup slack of the baseline" > "/dev/stderr"; exit 1 }
        for (s = 1; s <= 2; s++) {
          if (!((s, "setup_wns") in value) || value[s, "setup_wns"] !~ number || !((s, "hold_wns") in value) || value[s, "hold_wns"] !~ number) {
            print "qskew_pass.sh: " (s in file ? file[s] : "a figures file of " scene) " has no setup_wns or hold_wns" > "/dev/stderr"; exit 1
          }
        }
        bound = value[1, "hold_wns"] < hold_guard ? value[1, "hold_wns"] : hold_guard
        if (value[2, "hold_wns"] < bound) print scene " hold_wns " value[2, "hold_wns"] " below " bound
        bound = value[1, "setup_wns"] < setup_guard ? value[1, "setup_wns"] : setup_guard
        if (baseline < bound) bound = baseline
        if (value[2, "setup_wns"] < bound) print scene " setup_wns " value[2, "setup_wns"] " below " bound
      }' "$start/$1.figures" "$result/$1.figures" || return 1
  done
}

# Judge a round against the result it would replace (the pass's start or a
# kept round)
judge_round() {
  local dir=$1 round=$2 against=$3 verdict limit
  limit=$(awk -v b="$(figure "$work/measure/base/${first_mode}_slow.figures" cell_area)" -v p="$QSKEW_AREA_PCT" \
    'BEGIN { printf "%.4f", b * (1 + p / 100) }')
  # A judge that cannot read the figures stops the pass
  verdict=$(tclsh "$root/scripts/qskew_call.tcl" qskew::judge "$against" "$dir/$round/edited" "$limit") \
    || { say "$round: the judge could not run"; exit 1; }
  say "$round result: $verdict"
  echo "$round $verdict" >> "$dir/verdicts.txt"
  [[ $verdict == keep* ]]
}

# The reasons of the last rejection of a round, one a line; nothing for a
# kept round, and a failure when the round has no verdict
rejection_reasons() {
  local verdict
  verdict=$(awk -v round="$2" '$1 == round && ($2 == "reject:" || $2 == "keep:")' "$1/verdicts.txt" | tail -n 1)
  [ -n "$verdict" ] || return 1
  [[ $verdict == "$2 reject: "* ]] || return 0
  echo "${verdict#"$2 reject: "}" | tr ';' '\n' | sed 's/^ *//'
}

# Whether the judge rejected a round on timing figures alone (target TNS,
# setup and hold WNS and violation counts)
timing_only() {
  local reasons
  reasons=$(rejection_reasons "$1" "$2") || return 1
  [ -n "$reasons" ] || return 1
  echo "$reasons" | grep -v -E '^(target TNS|[a-z0-9_]+ (setup|hold)_(wns|violations)) ' | grep -q . && return 1
  return 0
}

# Whether the judge rejected a round on target TNS alone
tns_only() {
  local reasons
  reasons=$(rejection_reasons "$1" "$2") || return 1
  [ -n "$reasons" ] || return 1
  echo "$reasons" | grep -v -E '^target TNS ' | grep -q . && return 1
  return 0
}

# Whether the mend's loss of target TNS is within QSKEW_MEND_TNS_LOSS_PCT of
# the baseline's target TNS, all summed over the slow scenes
mend_loss_within() {
  local dir=$1 folder file
  local -A total
  for folder in "$dir/start" "$dir/mend/edited" "$work/measure/base"; do
    total[$folder]=$(awk -v folder="$folder" '
      FNR == 1 { files++ }
      $1 == "target_tns" { if ($2 ~ /^-?[0-9]+(\.[0-9]+)?$/) { sum += $2; found++ } else { bad = 1 } }
      END {
        if (bad || files == 0 || found != files) { print "qskew_pass.sh: no target TNS in every slow scene of " folder > "/dev/stderr"; exit 1 }
        printf "%.3f", sum
      }' "$folder"/*_slow.figures) || return 1
  done
  awk -v start="${total[$dir/start]}" -v mended="${total[$dir/mend/edited]}" -v base="${total[$work/measure/base]}" \
    -v pct="$QSKEW_MEND_TNS_LOSS_PCT" 'BEGIN {
      loss = start - mended
      allowed = (base < 0 ? -base : base) * pct / 100
      exit !(loss <= allowed + 0.0005) }'
}

# Decide on the mend round into mend_verdict: kept, kept for the clock
# network, carried into round 1, or dropped. Clock-network violations fail
# signoff outright, so a mend that clears some of them and costs a little
# target TNS alone is kept, as the stock flow repairs slew and capacitance
# before timing. A larger loss is carried, for round 1 to win back.
mend_decision() {
  local dir=$1
  if judge_round "$dir" mend "$dir/start"; then
    mend_verdict=kept
  elif tns_only "$dir" mend && fewer_clock_violations "$dir/start" "$dir/mend/edited" && mend_loss_within "$dir"; then
    mend_verdict=clock
  elif timing_only "$dir" mend && fewer_clock_violations "$dir/start" "$dir/mend/edited"; then
    mend_verdict=carried
  else
    mend_verdict=dropped
  fi
}

# Whether a result has fewer clock-net and clock-pin violations over its
# scenes than the start
fewer_clock_violations() {
  local file scene before=0 after=0 count
  for file in "$1"/*.figures; do
    [ -f "$file" ] || { say "no figures in $1"; return 1; }
    scene=${file##*/}
    [ -f "$2/$scene" ] || { say "no $2/$scene"; return 1; }
    count=$(clock_violation_count "$file") || return 1
    before=$((before + count))
    count=$(clock_violation_count "$2/$scene") || return 1
    after=$((after + count))
  done
  [ "$after" -lt "$before" ]
}

# Clock-net and clock-pin violations of one figures file; a count the
# measurement writes for the scene must be there
clock_violation_count() {
  local keys="clock_slew_violations clock_capacitance_violations"
  [[ $1 == *_typical.figures ]] && keys="$keys clock_pin_slew_violations"
  awk -v keys="$keys" -v file="$1" '
    BEGIN { n = split(keys, wanted); for (i = 1; i <= n; i++) need[wanted[i]] = 1 }
    ($1 in need) && $2 ~ /^[0-9]+$/ { total += $2; seen[$1] = 1 }
    END {
      for (key in need) if (!(key in seen)) { print "qskew_pass.sh: " file " has no count " key > "/dev/stderr"; exit 1 }
      print total
    }' "$1"
}

route_pass() {
  local dir=$work/route start begin
  local input=$results/tool/6_final.odb
  [ -f "$input" ] || { say "no $input (run the tree pass and the flow first)"; return 1; }
  [ -f "$work/tool.edited" ] || { say "no $work/tool.edited, the tree pass's list of edited instances (run the tree pass again)"; return 1; }
  rm -rf "$dir"; mkdir -p "$dir"
  begin=$(date +%s)

  start=$(date +%s)
  extract "$input" "$dir/start.spef"
  measure_all "$input" "$dir/start.spef" "$dir/start"
  step_time "$dir" "start extract and measure" "$start"

  # Start from the routed baseline instead when the stock routing of the tree
  # pass's result breaks a bar other than target TNS. That routing reroutes
  # every net, and a data path it slows is out of a clock edit's reach.
  local start_variant=tool breaks
  breaks=$(tclsh "$root/scripts/qskew_call.tcl" qskew::broken_bars "$work/measure/base" "$dir/start") \
    || { say "the bars of the tool variant cannot be read against the baseline"; return 1; }
  if [ -n "$breaks" ]; then
    say "the tool variant breaks bars that the baseline meets, so the route pass starts from the baseline:"
    echo "$breaks" | sed 's/^/  /'
    echo "$breaks" > "$dir/tool_breaks.txt"
    start_variant=base
    input=$results/base/6_final.odb
    rm -rf "$dir/start" "$dir"/start.spef*
    cp -r "$work/measure/base" "$dir/start"
    for spef in "$work/measure/base.spef"*; do
      cp "$spef" "$dir/start.spef${spef#"$work/measure/base.spef"}"
    done
  fi
  echo "$start_variant" > "$dir/start_variant"

  # Export the start once: the mend keeps the timing arcs it gives, round 1
  # solves on it when the mend is not kept, and the pass's floors come from it
  start=$(date +%s)
  local start_limits
  start_limits=$(route_limits "$dir/start") || return 1
  export_all route "$input" "$dir/start.spef" "$dir/start_export" "$start_limits" || return 1
  tclsh "$root/scripts/qskew_call.tcl" qskew::write_reference "$dir/start_export/snapshot" "$dir/reference" > /dev/null
  step_time "$dir" "start export" "$start"

  # The kept result with its parasitics, figures, export and the rounds it
  # took, and the result that the next round solves on with the rounds that
  # it carries
  local result=$input result_spef=$dir/start.spef result_figures=$dir/start
  local kept=()
  local odb=$input spef=$dir/start.spef figures=$dir/start snapshot=$dir/start_export/snapshot carried=()

  # Mend the clock network in a round of its own first, so that the engine
  # solves on the mended tree. A mend that clears clock-network violations
  # and loses timing elsewhere is carried into round 1, which solves on it
  # and is judged with it. Each later round is judged against the result it
  # would replace.
  local against=$dir/start mend_verdict="" round_begin
  round_begin=$(date +%s)
  if route_round "$dir" "$dir/mend" "$odb" "$spef" "$figures" mend; then
    mend_decision "$dir"
    case $mend_verdict in
      kept|clock)
        [ "$mend_verdict" = clock ] && {
          say "mend kept: it clears clock-network violations and loses target TNS alone"
          echo "mend kept for the clock network" >> "$dir/verdicts.txt"; }
        result=$dir/mend/edited.odb result_spef=$dir/mend/edited.spef result_figures=$dir/mend/edited
        kept+=(mend) against=$dir/mend/edited
        odb=$result spef=$result_spef figures=$result_figures snapshot="" ;;
      carried)
        say "mend carried into round 1: it clears clock-network violations and breaks timing bars alone"
        echo "mend carried into round 1" >> "$dir/verdicts.txt"
        odb=$dir/mend/edited.odb spef=$dir/mend/edited.spef figures=$dir/mend/edited snapshot="" carried=(mend) ;;
    esac
  fi
  step_time "$dir" "mend round" "$round_begin"

  # Engine rounds. A kept round becomes the input of the next. A rejected
  # round is carried instead: the next round solves on its routed result,
  # which shows what its edits really did, and is judged against the last
  # kept result, so when kept it keeps the carried edits with its own.
  # Rounds go on after a rejected round, and after a kept one while the kept
  # result breaks a hard constraint.
  local number status outcome breaks round
  for (( number = 1; number <= QSKEW_ROUTE_ROUNDS; number++ )); do
    round=round$number
    round_begin=$(date +%s)
    status=0
    route_round "$dir" "$dir/$round" "$odb" "$spef" "$figures" engine "$snapshot" || status=$?
    if [ "$status" = 0 ] && judge_round "$dir" "$round" "$against"; then
      outcome=kept
      result=$dir/$round/edited.odb result_spef=$dir/$round/edited.spef result_figures=$dir/$round/edited
      kept+=("${carried[@]}" "$round") against=$dir/$round/edited
      odb=$result spef=$result_spef figures=$result_figures snapshot="" carried=()
    elif [ "$status" = 0 ]; then
      outcome=rejected
      say "$round carried into the next round, which solves on its result"
      echo "$round carried into the next round" >> "$dir/verdicts.txt"
      odb=$dir/$round/edited.odb spef=$dir/$round/edited.spef figures=$dir/$round/edited snapshot=""
      carried+=("$round")
    else
      # Nothing routed, so the next round solves on the same export
      outcome=rejected
      [ "$status" = 1 ] && outcome=empty
      [ -f "$dir/$round/snapshot" ] && snapshot=$dir/$round/snapshot
    fi
    step_time "$dir" "$round" "$round_begin"
    [ "$number" -lt "$QSKEW_ROUTE_ROUNDS" ] || break
    [ "$outcome" = rejected ] && continue

    breaks=$(broken_hard_constraints "$dir/start" "$result_figures") \
      || { say "the hard constraints of $result_figures cannot be read"; exit 1; }
    if [ -z "$breaks" ]; then
      say "no round after $round: the kept result (${kept[*]:-the start}) breaks no hard constraint"
      break
    fi
    say "the kept result (${kept[*]:-the start}) breaks hard constraints:"
    echo "$breaks" | sed 's/^/  /'
  done
  odb=$result

  local variant=$results/tool_route round
  mkdir -p "$variant"
  rm -f "$variant"/*.odb "$variant"/*.sdc
  cp "$odb" "$variant/6_final.odb"
  cp "$results/$start_variant/6_final.sdc" "$variant/6_final.sdc"
  : > "$work/route.edited"
  for round in "${kept[@]}"; do
    cat "$dir/$round/edited.list" >> "$work/route.edited"
  done
  if [ "$start_variant" = tool ]; then
    cat "$work/tool.edited" "$work/route.edited" > "$work/tool_route.edited"
  else
    cp "$work/route.edited" "$work/tool_route.edited"
  fi
  printf '%s\n' "${kept[@]}" | sed '/^$/d' > "$dir/kept.txt"
  say "route pass keeps ${kept[*]:-its start} ($odb)"
  stream tool_route
  sort -u -o "$work/tool_route.edited" "$work/tool_route.edited"

  # The stock flow's routing moves clock gates of the tree too, in the
  # baseline as well, so the route pass is held to its own start and edits
  frozen_config tool_route "$start_variant/6_final.odb" route.edited
  step_time "$dir" "route pass" "$begin"
}

# The no-edit rerun: the routed baseline through the route pass's apply and
# ECO route with an empty change list. Its figures are the reference for the
# counts that must not get worse, and its difference from the baseline is
# the rerouting noise of a pass that edits nothing.
rerun() {
  local dir=$work/rerun start
  local input=$results/base/6_final.odb
  [ -f "$input" ] || { say "no $input (make the baseline first)"; return 1; }
  rm -rf "$dir"; mkdir -p "$dir"
  start=$(date +%s)
  # Write an empty change list for the baseline's checksum
  cat > "$dir/checksum.tcl" <<EOF
source $root/tcl/qskew/qskew.tcl
read_db $input
puts "qskew-changes 1 [[ord::get_db_block] getName] [qskew::checksum [ord::get_db_block]]"
EOF
  openroad -exit -no_init "$dir/checksum.tcl" 2> "$dir/checksum.log" | grep '^qskew-changes' > "$dir/changes" || {
    say "cannot read the baseline's checksum"; tail -n 8 "$dir/checksum.log" >&2; return 1; }
  mkdir -p "$results/rerun"
  route_apply "$input" "$dir/changes" "$results/rerun/6_final.odb" "$dir" || {
      say "no-edit rerun failed:"; tail -n 8 "$dir/route_apply.log" >&2; return 1; }
  cp "$results/base/6_final.sdc" "$results/rerun/6_final.sdc"
  stream rerun
  grep '^qskew_route_apply: ' "$dir/route_apply.log" | sed "s/^qskew_route_apply: /  /" > "$dir/times.txt"
  extract "$results/rerun/6_final.odb" "$work/measure/rerun.spef"
  measure_all "$results/rerun/6_final.odb" "$work/measure/rerun.spef" "$work/measure/rerun"
  step_time "$dir" "no-edit rerun" "$start"
}

# Rerouting noise of the route pass: slack of every endpoint whose path no
# kept edit reaches, at the pass's start and in its result, per slow and fast
# scene
noise() {
  local dir=$work/noise pass=$work/route scene name round rounds changes spef
  local start_odb result_odb=$results/tool_route/6_final.odb
  [ -f "$pass/start.spef" ] && [ -f "$result_odb" ] && [ -s "$pass/start_variant" ] \
    || { say "no route pass to measure (run the route pass first)"; return 1; }
  start_odb=$results/$(cat "$pass/start_variant")/6_final.odb
  rm -rf "$dir"; mkdir -p "$dir"

  # Gather the kept rounds' records under one header
  changes=$dir/kept.changes
  : > "$changes"
  if [ -f "$pass/kept.txt" ]; then
    rounds=$(cat "$pass/kept.txt")
  else
    rounds=$(awk '$2 == "keep:" { print $1; if ($1 == "round2") print "round1" }' "$pass/verdicts.txt" | sort)
  fi
  for round in $rounds; do
    [ -s "$changes" ] || head -n 1 "$pass/$round/all.changes" > "$changes"
    grep -v -e '^qskew-changes' -e '^#' "$pass/$round/all.changes" >> "$changes" || true
    spef=$pass/$round/edited.spef
  done
  [ -s "$changes" ] || { say "the route pass kept no round, so it rerouted nothing"; return 1; }

  for scene in "${scenes[@]}"; do
    set -- $scene
    name=$1
    [ "$3" = typical ] && continue
    while [ "$(jobs -r | wc -l)" -ge "$(( (cores + 1) / 2 ))" ]; do wait -n || true; done

    # Each scene's start, then its result against it, beside the other scenes
    ( QSKEW_ODB=$start_odb QSKEW_SPEF=$(corner_spef "$pass/start.spef" "$3") QSKEW_SCENE="$scene" QSKEW_LIBERTY="$(corner_libs "$3")" \
        QSKEW_CHANGES=$changes QSKEW_OUT=$dir/$name.start \
        openroad -exit -no_init "$root/scripts/qskew_noise.tcl" > "$dir/$name.start.log" 2>&1 \
      && QSKEW_ODB=$result_odb QSKEW_SPEF=$(corner_spef "$spef" "$3") QSKEW_SCENE="$scene" QSKEW_LIBERTY="$(corner_libs "$3")" \
        QSKEW_CHANGES=$changes QSKEW_REFERENCE=$dir/$name.start QSKEW_OUT=$dir/$name.result \
        openroad -exit -no_init "$root/scripts/qskew_noise.tcl" > "$dir/$name.result.log" 2>&1 \
      && echo 0 > "$dir/$name.rc" || echo 1 > "$dir/$name.rc" ) &
  done
  wait
  for scene in "${scenes[@]}"; do
    set -- $scene
    name=$1
    [ "$3" = typical ] && continue
    if [ "$(cat "$dir/$name.rc" 2>/dev/null)" != 0 ]; then
      say "noise of $name failed:"; tail -n 8 "$dir/$name.start.log" "$dir/$name.result.log" >&2
      return 1
    fi
    say "$name: $(grep -E 'endpoints compared|mean change' "$dir/$name.result.log" | sed 's/^qskew_noise: //' | paste -sd ' ')"
  done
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
  tclsh "$root/scripts/qskew_call.tcl" qskew::bar_table "$work/measure" "$work/bars.txt" "$QSKEW_MEAN_SHIFT"
  cat "$work/bars.txt"
}

# Start figures (the tree database on placement estimates) and routed
# figures of the baseline, for its record before any tool run
baseline_figures() {
  local scene
  measure_all "$results/base/4_cts.odb" "" "$work/baseline/start"
  measure_base
  rm -rf "$work/baseline/routed"
  cp -r "$work/measure/base" "$work/baseline/routed"
  for scene in "${measure_scenes[@]}"; do
    set -- $scene
    awk -v scene="$1" 'FILENAME ~ /start/ { start[$1] = $2; next } { printf "%-14s %-30s %14s %14s\n", scene, $1, start[$1], $2 }' \
      "$work/baseline/start/$1.figures" "$work/baseline/routed/$1.figures"
  done | tee "$work/baseline/figures.txt"
}

measure_base() {
  local odb=$results/base/6_final.odb
  mkdir -p "$work/measure"
  extract "$odb" "$work/measure/base.spef"
  measure_all "$odb" "$work/measure/base.spef" "$work/measure/base"
}

# Every step after the tree pass measures every mode at typical
case $what in tree|flow|all) ;; *) measure_scenes=("${check_scenes[@]}") ;; esac

case $what in
  tree) clock_buffers "$results/${QSKEW_TREE_FROM:-base}/4_cts.odb"; tree_pass ;;
  flow) tool_flow ;;
  route) measure_base; clock_buffers "$results/tool/6_final.odb"; route_pass ;;
  rerun) measure_base; rerun ;;
  measure) measure_results ;;
  baseline) baseline_figures ;;
  noise) noise ;;
  check) tclsh "$root/scripts/qskew_call.tcl" qskew::check_result "$work/measure/base" "$work/measure/tool_route" ;;
  all) clock_buffers "$results/${QSKEW_TREE_FROM:-base}/4_cts.odb"; tree_pass; tool_flow; measure_scenes=("${check_scenes[@]}")
    measure_base; route_pass; measure_results ;;
  *) echo "usage: scripts/qskew_pass.sh DESIGN [tree|flow|route|rerun|measure|baseline|noise|check|all]" >&2; exit 1 ;;
esac
