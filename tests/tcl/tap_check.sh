#!/bin/bash
# Tap moves of the export and the merge
set -u

# Run the flow's make serially even under a parallel make
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tcl
tiny=$root/tests/cases/tiny
work=${QSKEW_TINY_WORK:-$root/build/tiny}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
results=$work/results/asap7/qskew_tiny/base
out=${QSKEW_TAP_OUT:-$work/tap-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

# Settings a caller may have exported for another check
unset QSKEW_TAP_RADIUS QSKEW_SPEF QSKEW_SDC_VARS QSKEW_DERATES

# Tap radius of the export cases, in um. On the tiny block one lane gate then
# owns five taps and one SRAM a single tap, with a second one beyond it, and
# the lane gates' parent net lies within it of the other SRAM.
radius=15

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "tap moves: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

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

# Merge cases on scenes written by hand
echo "tap moves, results in $out"
status=""
while IFS= read -r line; do
    case $line in
        "pass "*) echo "$line"; passed=$((passed + 1)) ;;
        "FAIL "*) echo "$line"; failed=$((failed + 1)) ;;
        "tap_merge_check exit "*) status=${line##* } ;;
        *) echo "$line" >>"$logs/merge.log" ;;
    esac
done < <(tclsh "$here/tap_merge_check.tcl" "$out/merge" 2>&1; echo "tap_merge_check exit $?")
if [ "$status" != 0 ] && [ "$failed" -eq 0 ]; then
    echo "FAIL  merge: the case script stopped with exit '$status', see $logs/merge.log"
    failed=$((failed + 1))
fi

if [ ! -f "$results/4_cts.odb" ]; then
    echo "FAIL  no tree database $results/4_cts.odb (run tests/tcl/run.sh first)"
    failed=$((failed + 1))
    finish
fi
slow_libs=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$tiny/config.mk" WORK_HOME="$work" \
    print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
if [ -z "$slow_libs" ]; then
    echo "FAIL  no Liberty list from the flow"
    failed=$((failed + 1))
    finish
fi

export QSKEW_SDC=$tiny/constraint.sdc
export QSKEW_RC=$flow_home/platforms/asap7/setRC.tcl
export QSKEW_HALO="2 2"
export QSKEW_BUFFERS="BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R"
limits="hold_guard 10 setup_guard 20 baseline_wns -60 area_budget 2.5 max_clock_slew 60 max_clock_cap 50"
export QSKEW_LIMITS="$limits port_skew 30 mean_shift 20 hold_step_allowance 25 hold_pad_area 0.0729 arc_cutoff 0.5"

# Work on a copy, so that a rerun of the flow cannot change the input during the test
input=$out/input.odb
cp "$results/4_cts.odb" "$input"

# Export the slow scene with a given radius, or with the setting unset where it is empty
export_scene() {
    local name=$1 odb=$2 radius=$3
    local setting=(-u QSKEW_TAP_RADIUS)
    [ -z "$radius" ] || setting=("QSKEW_TAP_RADIUS=$radius")
    rm -f "$out/$name.snap" "$out/$name.rc"
    env "${setting[@]}" QSKEW_PASS=tree QSKEW_ODB="$odb" QSKEW_SCENE="func_slow func slow slow" \
        QSKEW_LIBERTY="$slow_libs" QSKEW_OUT="$out/$name.snap" \
        openroad -exit -no_init "$root/scripts/qskew_export.tcl" >"$logs/$name.export.log" 2>&1
    echo $? >"$out/$name.rc"
}

exported() {
    local name=$1
    [ "$(cat "$out/$name.rc" 2>/dev/null)" = 0 ] && [ -s "$out/$name.snap" ] || {
        tail -n 8 "$logs/$name.export.log"
        return 1
    }
    grep "qskew::export: .* edits$" "$logs/$name.export.log"
}

# An export that must stop with a message matching a pattern and write nothing
refused() {
    local name=$1 pattern=$2
    [ "$(cat "$out/$name.rc" 2>/dev/null)" != 0 ] || { echo "the export took the radius"; return 1; }
    grep -iE -- "$pattern" "$logs/$name.export.log" || {
        echo "no message matching '$pattern'"
        tail -n 5 "$logs/$name.export.log"
        return 1
    }
    [ ! -e "$out/$name.snap" ] || { echo "the refused export wrote $out/$name.snap"; return 1; }
}

# Check the taps of an export against the database, where each named rule must decide
taps() {
    local mode=$1 snapshot=$2 odb=$3 radius=${4:-} rules=${5:-}
    QSKEW_TAP_CHECK=$mode QSKEW_SNAPSHOT=$snapshot QSKEW_ODB=$odb QSKEW_LIBERTY="$slow_libs" \
        QSKEW_TAP_RADIUS=$radius QSKEW_TAP_RULES=$rules QSKEW_OUT=$out openroad -exit -no_init "$here/tap_export_check.tcl"
}

# Export every radius side by side, and the copy with marked taps once it is written
start=$(date +%s)
echo "exporting the slow scene with radii unset, 0, -5, 12um, nan, inf and $radius um"
export_scene negative "$input" -5 &
export_scene text "$input" 12um &
export_scene nan "$input" nan &
export_scene infinite "$input" inf &
export_scene zero "$input" 0 &
export_scene radius "$input" $radius &
export_scene unset "$input" ""
check export.unset exported unset
check flag taps flag "$out/unset.snap" "$input" $radius
grep "^marked " "$logs/flag.log" | sed 's/^/      /'
export_scene flagged "$out/flagged.odb" $radius
wait
echo "exports done in $(elapsed "$start") s"

# Negative, non-numeric and non-finite radii
check export.negative refused negative "tap_radius.*-5"
check export.text refused text "tap_radius.*12um"
check export.nan refused nan "tap_radius.*\bnan\b"
check export.inf refused infinite "tap_radius.*\binf\b"

# No tap move unless the radius is above zero
check taps.unset taps none "$out/unset.snap" "$input"
check export.zero exported zero
check taps.zero taps none "$out/zero.snap" "$input"

# Every offered tap move, first on the unmarked copy
check export.radius exported radius
check taps.radius taps offered "$out/radius.snap" "$input" $radius "sink four parent load branch far"
grep "owns\|decides" "$logs/taps.radius.log" | cut -c1-160 | sed 's/^ */      /'

# Then on the copy with marked taps
check export.flagged exported flagged
check taps.flagged taps offered "$out/flagged.snap" "$out/flagged.odb" $radius "flagged polarity"
grep "decides" "$logs/taps.flagged.log" | cut -c1-160 | sed 's/^ */      /'

finish
