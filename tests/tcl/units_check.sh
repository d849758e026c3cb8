#!/bin/bash
# Written times in ps on IHP SG13G2
set -u

# Run the flow's make serially even under a parallel make
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tcl
block=$root/tests/cases/tiny_ihp
work=${QSKEW_TINY_IHP_WORK:-$root/build/tiny_ihp}
cores=${NUM_CORES:-4}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
results=$work/results/ihp-sg13g2/qskew_tiny_ihp/base
out=${QSKEW_UNITS_OUT:-$work/units-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "units: $passed passed, $failed failed"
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
        echo "pass  $name ($(elapsed "$start") s): $(tail -n 1 "$logs/$name.log" | cut -c1-110)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($(elapsed "$start") s), last lines of $logs/$name.log:"
        tail -n 8 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

flow_make() {
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$block/config.mk" \
        WORK_HOME="$work" NUM_CORES="$cores" "$@"
}

# Lay the block out to its tree when the database is missing
echo "units on the tiny IHP SG13G2 block in $work, results in $out"
if [ ! -f "$results/4_cts.odb" ]; then
    start=$(date +%s)
    echo "running the flow on the tiny IHP SG13G2 block to its tree"
    if ! flow_make cts >"$logs/flow.log" 2>&1; then
        echo "FAIL  flow, see $logs/flow.log"
        failed=$((failed + 1))
        finish
    fi
    echo "flow done in $(elapsed "$start") s"
fi

lib_list() { flow_make "print-$1" | sed -n "s/^$1: //p"; }
slow_libs=$(lib_list SLOW_LIB_FILES)
typical_libs=$(lib_list TYP_LIB_FILES)
if [ -z "$slow_libs" ] || [ -z "$typical_libs" ]; then
    echo "FAIL  no Liberty lists from the flow"
    failed=$((failed + 1))
    finish
fi

export QSKEW_SDC=$block/constraint.sdc
export QSKEW_RC=$flow_home/platforms/ihp-sg13g2/setRC.tcl
input=$out/input.odb
cp "$results/4_cts.odb" "$input"

# Measure a scene, then compare its figures with the timer in a session of its own
measure() {
    local name=$1 libs=$2
    QSKEW_ODB=$input QSKEW_SCENE="$name func ${name#func_} ${name#func_}" QSKEW_LIBERTY="$libs" \
        QSKEW_OUT=$out/$name.figures QSKEW_TARGETS=$out/$name.targets QSKEW_MAX_CLOCK_SLEW=150 \
        openroad -exit -no_init "$root/scripts/qskew_measure.tcl" || return 1
    grep -m1 "qskew::measure" "$out/$name.figures" >/dev/null && return 1
    [ -s "$out/$name.figures" ] && [ -s "$out/$name.targets" ]
}
units() {
    local step=$1 name=$2 libs=$3
    shift 3
    env "$@" QSKEW_UNITS_CHECK="$step" QSKEW_ODB="$input" QSKEW_SCENE="$name func ${name#func_} ${name#func_}" \
        QSKEW_LIBERTY="$libs" openroad -exit -no_init "$here/units_check.tcl"
}

check measure.slow measure func_slow "$slow_libs"
check measure.typical measure func_typical "$typical_libs"
check units.slow units figures func_slow "$slow_libs" QSKEW_FIGURES="$out/func_slow.figures" \
    QSKEW_TARGETS="$out/func_slow.targets"
grep -E "^(setup|hold|target)_" "$logs/units.slow.log" | sed 's/^/      /'
check units.typical units figures func_typical "$typical_libs" QSKEW_FIGURES="$out/func_typical.figures" \
    QSKEW_TARGETS="$out/func_typical.targets"
grep "^clock_pin_slew_worst" "$logs/units.typical.log" | sed 's/^/      /'

# The noise step reads parasitics from SPEF, so the placement estimate is written as one
noise() {
    units spef func_slow "$slow_libs" QSKEW_OUT="$out/estimate.spef" || return 1
    QSKEW_ODB=$input QSKEW_SPEF=$out/estimate.spef QSKEW_SCENE="func_slow func slow slow" QSKEW_LIBERTY="$slow_libs" \
        QSKEW_OUT=$out/func_slow.noise openroad -exit -no_init "$root/scripts/qskew_noise.tcl" || return 1
    units noise func_slow "$slow_libs" QSKEW_SPEF="$out/estimate.spef" QSKEW_NOISE="$out/func_slow.noise"
}
check units.noise noise

finish
