#!/bin/bash
# Tcl layer tests on the tiny block
set -u

# Run the flow's make serially even under a parallel make, whose job server
# would otherwise run the flow's ordered steps at once
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tcl
tiny=$root/tests/cases/tiny
work=${QSKEW_TINY_WORK:-$root/build/tiny}
cores=${NUM_CORES:-4}
engine=${QSKEW_ENGINE:-$root/build/qskew}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
results=$work/results/asap7/qskew_tiny/base
out=${QSKEW_TEST_OUT:-$work/qskew-tests}
logs=$out/logs
mkdir -p "$logs"

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

# Run one check, counting its result
check() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "pass  $name ($(elapsed "$start") s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($(elapsed "$start") s), last lines of $logs/$name.log:"
        tail -n 8 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# Run one check that must fail, with a message matching a pattern
check_refused() {
    local name=$1 pattern=$2
    shift 2
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "FAIL  $name: accepted, but must be refused"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$logs/$name.log"; then
        echo "pass  $name (refused: $(grep -m1 -- "$pattern" "$logs/$name.log" | cut -c1-110))"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: refused without '$pattern', last lines of $logs/$name.log:"
        tail -n 5 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

flow_make() {
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$tiny/config.mk" \
        WORK_HOME="$work" NUM_CORES="$cores" "$@"
}

# Judge and port budget cases, which need no layout
status=""
: >"$logs/figures.log"
while IFS= read -r line; do
    case $line in
        "pass "*) echo "$line"; passed=$((passed + 1)) ;;
        "FAIL "*) echo "$line"; failed=$((failed + 1)) ;;
        "figures_check exit "*) status=${line##* } ;;
        *) echo "$line" >>"$logs/figures.log" ;;
    esac
done < <(tclsh "$here/figures_check.tcl" "$out/figures" 2>&1; echo "figures_check exit $?")
if [ "$status" != 0 ] && [ "$failed" -eq 0 ]; then
    echo "FAIL  figures: the case script stopped with exit '$status', see $logs/figures.log"
    failed=$((failed + 1))
fi

# Route pass limits from crafted figures, which need no layout either
QSKEW_ROUTE_LIMITS_OUT=$out/route-limits "$here/route_limits_check.sh" || failed=$((failed + 1))

# Decide on carrying a rejected mend, from crafted verdicts and figures
QSKEW_CARRY_OUT=$out/carry "$here/carry_check.sh" || failed=$((failed + 1))

# Wire the route pass's rounds together over stubbed steps
QSKEW_WIRING_OUT=$out/route-wiring "$here/route_wiring_check.sh" || failed=$((failed + 1))

# Compare a kept start with the database of the variant it started from
QSKEW_FROZEN_ROUTE_OUT=$out/frozen-route "$here/frozen_route_check.sh" || failed=$((failed + 1))

# Scale the extracted capacitance of each named corner
QSKEW_RC_SCALE_OUT=$out/rc-scale "$here/rc_scale_check.sh" || failed=$((failed + 1))

# Build the tiny block up to its final layout when it is missing
echo "tiny block in $work"
if [ ! -f "$results/6_final.odb" ] || [ ! -f "$results/4_cts.odb" ]; then
    start=$(date +%s)
    echo "running the flow on the tiny block"
    if ! flow_make finish >"$logs/flow.log" 2>&1; then
        echo "FAIL  flow, see $logs/flow.log"
        echo "$passed passed, $((failed + 1)) failed"
        exit 1
    fi
    echo "flow done in $(elapsed "$start") s"
fi

lib_list() { flow_make "print-$1" | sed -n "s/^$1: //p"; }
slow_libs=$(lib_list SLOW_LIB_FILES)
fast_libs=$(lib_list FAST_LIB_FILES)
typical_libs="$(lib_list TC_NLDM_LIB_FILES) $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x21.lib"
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ]; then
    echo "FAIL  no Liberty lists from the flow"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

export QSKEW_SDC=$tiny/constraint.sdc
export QSKEW_RC=$flow_home/platforms/asap7/setRC.tcl
export QSKEW_HALO="2 2"
export QSKEW_BUFFERS="BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R"
limits="hold_guard 10 setup_guard 20 baseline_wns -60 area_budget 2.5 max_clock_slew 60 max_clock_cap 50"
limits="$limits port_skew 30 mean_shift 20 hold_step_allowance 25 hold_pad_area 0.0729 arc_cutoff 0.5"
export QSKEW_LIMITS=$limits

# Export one scene in its own process
export_scene() {
    local pass=$1 odb=$2 name=$3 mode=$4 corner=$5 role=$6 libs=$7 spef=${8:-}
    QSKEW_PASS=$pass QSKEW_ODB=$odb QSKEW_SCENE="$name $mode $corner $role" QSKEW_LIBERTY="$libs" \
        QSKEW_SPEF=$spef QSKEW_OUT=$out/$pass.$name.snap \
        openroad -exit -no_init "$root/scripts/qskew_export.tcl" >"$logs/export.$pass.$name.log" 2>&1
    echo $? >"$out/$pass.$name.rc"
}

# Run exports side by side, at most one per core
export_all() {
    local pass=$1 odb=$2 spef=$3
    shift 3
    local scene
    for scene in "$@"; do
        while [ "$(jobs -r | wc -l)" -ge "$cores" ]; do
            wait -n
        done
        set -- $scene
        case $3 in
            slow) libs=$slow_libs ;;
            fast) libs=$fast_libs ;;
            *) libs=$typical_libs ;;
        esac
        rm -f "$out/$pass.$1.snap" "$out/$pass.$1.rc"
        export_scene "$pass" "$odb" "$1" "$2" "$3" "$4" "$libs" "$spef" &
    done
    wait
}

exported() {
    local pass=$1 name=$2
    [ "$(cat "$out/$pass.$name.rc" 2>/dev/null)" = 0 ] && [ -s "$out/$pass.$name.snap" ] || {
        tail -n 8 "$logs/export.$pass.$name.log"
        return 1
    }
    grep "qskew::export: .* wrote" "$logs/export.$pass.$name.log"
}

tree_scenes=("func_slow func slow slow" "func_fast func fast fast" "alt_slow alt slow slow"
    "alt_fast alt fast fast" "func_typical func typical typical")

# Tree pass: export every scene, then merge
start=$(date +%s)
echo "exporting ${#tree_scenes[@]} scenes of the tree pass, $cores at a time"
export_all tree "$results/4_cts.odb" "" "${tree_scenes[@]}"
echo "exports done in $(elapsed "$start") s"
tree_files=()
for scene in "${tree_scenes[@]}"; do
    set -- $scene
    check "exported.tree.$1" exported tree "$1"
    tree_files+=("$out/tree.$1.snap")
done

check merge.tree tclsh "$here/call.tcl" qskew::merge -out "$out/tree.snap" "${tree_files[@]}"
check read.tree tclsh "$here/snapshot_check.tcl" "$out/tree.snap" tiny
check merge.refusals tclsh "$here/merge_check.tcl" "$out" "${tree_files[@]}"

# The reader must refuse a snapshot with a field missing
sed '0,/^sink /s/^\(sink [0-9]* [^ ]*\) [^ ]*/\1/' "$out/tree.snap" >"$out/broken.snap"
check_refused read.broken "sink has 5 fields" tclsh "$here/snapshot_check.tcl" "$out/broken.snap"

# Trials must agree with a full estimate and leave the timing as it was
check trials env QSKEW_PASS=tree QSKEW_ODB="$results/4_cts.odb" QSKEW_SCENE="func_slow func slow slow" \
    QSKEW_LIBERTY="$slow_libs" QSKEW_OUT="$out/trial.snap" \
    openroad -exit -no_init "$here/trial_check.tcl"

# Side shifts, against database pins and against a full estimate
side_check() {
    env QSKEW_SIDE_CHECK="$1" QSKEW_ODB="$results/4_cts.odb" QSKEW_SCENE="func_slow func slow slow" \
        QSKEW_LIBERTY="$slow_libs" QSKEW_OUT="$out/side.$1.snap" openroad -exit -no_init "$here/side_check.tcl"
}
check sides.own side_check own
check sides.retimed side_check retimed

# Engine on the merged snapshot
solve() {
    [ -x "$engine" ] || { echo "no engine at $engine"; return 1; }
    tclsh "$root/scripts/qskew_call.tcl" qskew::write_reference "$out/tree.snap" "$out/tree.reference" || return 1
    "$engine" solve --snapshot "$out/tree.snap" --reference "$out/tree.reference" \
        --changes "$out/tree.changes" --predict "$out/tree.predict" --report "$out/tree.report" || return 1
    head -n 1 "$out/tree.changes"
    [ "$(awk 'NR == 1 { print $4 }' "$out/tree.changes")" = "$(awk 'NR == 1 { print $4 }' "$out/tree.snap")" ] || {
        echo "change list checksum differs from the snapshot's"
        return 1
    }
    grep -c . "$out/tree.changes"
}
check solve solve

# Apply: good and bad change lists
input=$results/4_cts.odb
before=$(md5sum "$input" | cut -d' ' -f1)
check apply.lists tclsh "$here/apply_lists.tcl" "$out/tree.snap" "$out"

apply_list() {
    local name=$1
    shift
    rm -f "$out/$name.odb"
    env QSKEW_ODB="$input" QSKEW_CHANGES="$out/$name.changes" QSKEW_OUT="$out/$name.odb" "$@" \
        openroad -exit -no_init "$root/scripts/qskew_apply.tcl"
}
untouched() {
    local name=$1
    [ ! -e "$out/$name.odb" ] || { echo "$name left an output database"; return 1; }
    [ "$(md5sum "$input" | cut -d' ' -f1)" = "$before" ] || { echo "$name changed the input database"; return 1; }
}

check apply.good apply_list good
check apply.good.result env QSKEW_INPUT="$input" QSKEW_OUTPUT="$out/good.odb" QSKEW_CHANGES="$out/good.changes" \
    openroad -exit -no_init "$here/apply_verify.tcl"
check apply.move apply_list move
check apply.move.result env QSKEW_INPUT="$input" QSKEW_OUTPUT="$out/move.odb" QSKEW_CHANGES="$out/move.changes" \
    openroad -exit -no_init "$here/apply_verify.tcl"
check apply.mixed apply_list mixed
check apply.mixed.result env QSKEW_INPUT="$input" QSKEW_OUTPUT="$out/mixed.odb" QSKEW_CHANGES="$out/mixed.changes" \
    openroad -exit -no_init "$here/apply_verify.tcl"
check apply.solved apply_list tree
check_refused apply.bad_last "is on net" apply_list bad_last
check apply.bad_last.untouched untouched bad_last
check_refused apply.bad_legal "legalization failed" apply_list bad_legal QSKEW_MAX_DISPLACEMENT=2
check apply.bad_legal.untouched untouched bad_legal
check_refused apply.bad_checksum "does not match the database" apply_list bad_checksum
check apply.bad_checksum.untouched untouched bad_checksum
check_refused apply.bad_cell "is not in the database's libraries" apply_list bad_cell
check apply.bad_cell.untouched untouched bad_cell

# Records that a failed apply names, on hand-written lists
QSKEW_TINY_WORK=$work "$here/apply_rejected_check.sh" || failed=$((failed + 1))

# Records that a rise in antenna violations names
QSKEW_TINY_WORK=$work QSKEW_ANTENNA_OUT=$out/antenna-records "$here/antenna_records_check.sh" || failed=$((failed + 1))

# Route pass on extracted parasitics
start=$(date +%s)
route_scenes=("func_slow func slow slow" "func_typical func typical typical")
export_all route "$results/6_final.odb" "$results/6_final.spef" "${route_scenes[@]}"
echo "route pass exports done in $(elapsed "$start") s"
check exported.route.func_slow exported route func_slow
check exported.route.func_typical exported route func_typical
check merge.route tclsh "$here/call.tcl" qskew::merge -out "$out/route.snap" \
    "$out/route.func_slow.snap" "$out/route.func_typical.snap"
check read.route tclsh "$here/snapshot_check.tcl" "$out/route.snap"
check spef.read grep -q "parasitics from" "$logs/export.route.func_slow.log"
"$here/mux_port_check.sh" || failed=$((failed + 1))
QSKEW_TINY_WORK=$work "$here/clock_pin_check.sh" || failed=$((failed + 1))
QSKEW_TINY_WORK=$work "$here/mend_timing_check.sh" || failed=$((failed + 1))
QSKEW_TINY_WORK=$work "$here/unloaded_check.sh" || failed=$((failed + 1))
QSKEW_TINY_WORK=$work "$here/tap_check.sh" || failed=$((failed + 1))
QSKEW_TINY_WORK=$work "$here/export_limits_check.sh" || failed=$((failed + 1))
QSKEW_TINY_WORK=$work "$here/settings_check.sh" || failed=$((failed + 1))
"$here/frozen_tool_check.sh" || failed=$((failed + 1))
"$here/bars_verdict_check.sh" || failed=$((failed + 1))
"$here/known_miss_check.sh" || failed=$((failed + 1))
"$here/units_check.sh" || failed=$((failed + 1))
QSKEW_TINY_WORK=$work "$here/node_check.sh" || failed=$((failed + 1))
QSKEW_TINY_WORK=$work "$here/ladder_check.sh" || failed=$((failed + 1))

echo "tree snapshot: $(wc -l <"$out/tree.snap") lines, $(wc -c <"$out/tree.snap") bytes"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
