#!/bin/bash
# Clock fanout limit and free-site inserts of the export
set -u

# Run the flow's make serially even under a parallel make
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tcl
tiny=$root/tests/cases/tiny
work=${QSKEW_TINY_WORK:-$root/build/tiny}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
results=$work/results/asap7/qskew_tiny/base
out=${QSKEW_LIMITS_OUT:-$work/limit-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

# Settings a caller may have exported for another check
unset QSKEW_TAP_RADIUS QSKEW_SPEF QSKEW_SDC_VARS QSKEW_DERATES QSKEW_MAX_CLOCK_FANOUT QSKEW_MAX_DISPLACEMENT

# Displacement limit of the free-site cases (um), and the half width of the
# square around each insert that is filled with fixed cells. Legalization then
# cannot keep a buffer within the limit of its place, and the nearest free
# site lies within ten times the limit.
displacement=1
span=2.5
crowd_cell=INVx1_ASAP7_75t_R

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "export limits: $passed passed, $failed failed"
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

echo "export limits, results in $out"
if [ ! -f "$results/4_cts.odb" ]; then
    echo "FAIL  no tree database $results/4_cts.odb (run tests/tcl/build_blocks.sh first)"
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

# Export the slow scene with extra settings given as NAME=VALUE
export_scene() {
    local name=$1 odb=$2
    shift 2
    rm -f "$out/$name.snap" "$out/$name.rc"
    env "$@" QSKEW_PASS=tree QSKEW_ODB="$odb" QSKEW_SCENE="func_slow func slow slow" \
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

limit_check() {
    local step=$1 odb=$2
    shift 2
    env "$@" QSKEW_LIMIT_CHECK="$step" QSKEW_ODB="$odb" QSKEW_CROWD_CELL=$crowd_cell \
        openroad -exit -no_init "$here/export_limits_check.tcl"
}

identical() {
    local first=$1 second=$2
    grep '^edit ' "$out/$first.snap" >"$out/$first.edits"
    grep '^edit ' "$out/$second.snap" >"$out/$second.edits"
    cmp "$out/$first.edits" "$out/$second.edits" && echo "$(wc -l <"$out/$first.edits") edit records alike"
}

# Exports without a limit, and with the fanout limit at 0, which means none
start=$(date +%s)
echo "exporting the slow scene without limits, with a fanout limit of 0 and with a displacement limit of $displacement um"
export_scene free "$input" &
export_scene zero "$input" QSKEW_MAX_CLOCK_FANOUT=0 &
export_scene plain_sites "$input" QSKEW_MAX_DISPLACEMENT=$displacement &
wait
echo "exports done in $(elapsed "$start") s"
check export.free exported free
check export.zero exported zero
check export.plain_sites exported plain_sites
check fanout.zero identical free zero

# Fanout limits taken from the unlimited export's load and move counts
check fanout.plan limit_check plan "$input" QSKEW_FREE="$out/free.snap"
sed -n 's/^net /      net /p' "$logs/fanout.plan.log"
read -r roomy tight < <(sed -n 's/^limits //p' "$logs/fanout.plan.log")
if [ -z "${tight:-}" ]; then
    echo "FAIL  fanout: no limits to try"
    failed=$((failed + 1))
    finish
fi

# Crowd the insert places in a copy for the free-site cases
check sites.crowd limit_check crowd "$input" QSKEW_FREE="$out/free.snap" QSKEW_OUT="$out/crowded.odb" QSKEW_SPAN=$span

start=$(date +%s)
echo "exporting with fanout limits $roomy and $tight, and the crowded copy with and without the displacement limit"
export_scene roomy "$input" QSKEW_MAX_CLOCK_FANOUT="$roomy" &
export_scene tight "$input" QSKEW_MAX_CLOCK_FANOUT="$tight" &
export_scene crowded_free "$out/crowded.odb" &
export_scene crowded_sites "$out/crowded.odb" QSKEW_MAX_DISPLACEMENT=$displacement
wait
echo "exports done in $(elapsed "$start") s"

# A limit that every net meets changes nothing, one below it drops the moves onto the fullest nets
check export.roomy exported roomy
check fanout.roomy limit_check fanout "$input" QSKEW_FREE="$out/free.snap" QSKEW_LIMITED="$out/roomy.snap" QSKEW_FANOUT="$roomy"
check export.tight exported tight
check fanout.tight limit_check fanout "$input" QSKEW_FREE="$out/free.snap" QSKEW_LIMITED="$out/tight.snap" QSKEW_FANOUT="$tight"
check fanout.dropped grep -E "limit $tight: [0-9]+ moves kept, [1-9][0-9]* left out" "$logs/fanout.tight.log"

# Inserts on the tree database as it is, and on the crowded copy
check sites.plain limit_check sites "$input" QSKEW_FREE="$out/free.snap" QSKEW_LIMITED="$out/plain_sites.snap" \
    QSKEW_DISPLACEMENT=$displacement QSKEW_HALO="$QSKEW_HALO"
check export.crowded_free exported crowded_free
check export.crowded_sites exported crowded_sites
check sites.crowded limit_check sites "$out/crowded.odb" QSKEW_FREE="$out/crowded_free.snap" \
    QSKEW_LIMITED="$out/crowded_sites.snap" QSKEW_DISPLACEMENT=$displacement QSKEW_HALO="$QSKEW_HALO" QSKEW_EXPECT_MOVED=1
grep "moved .* to the nearest" "$logs/sites.crowded.log" | head -n 4 | cut -c1-110 | sed 's/^/      /'

# Apply every sink's longest insert at once: the offered places must legalize
# within the limit, and the places without the rule must not
apply_inserts() {
    local name=$1 snapshot=$2
    limit_check changes "$out/crowded.odb" QSKEW_LIMITED="$snapshot" QSKEW_OUT="$out/$name.changes" || return 1
    rm -f "$out/$name.odb"
    QSKEW_ODB="$out/crowded.odb" QSKEW_CHANGES="$out/$name.changes" QSKEW_OUT="$out/$name.odb" \
        QSKEW_MAX_DISPLACEMENT=$displacement openroad -exit -no_init "$root/scripts/qskew_apply.tcl" \
        >"$logs/$name.apply.log" 2>&1
    local status=$?
    grep "qskew::apply\|qskew_apply" "$logs/$name.apply.log"
    return $status
}
applied() {
    local name=$1
    apply_inserts "$name" "$out/crowded_sites.snap" || return 1
    ! grep -E "DPL-0036|legalization failed" "$logs/$name.apply.log" || return 1
    limit_check placed "$out/$name.odb" QSKEW_CHANGES="$out/$name.changes" QSKEW_DISPLACEMENT=$displacement
}
unplaceable() {
    local name=$1
    if apply_inserts "$name" "$out/crowded_free.snap"; then
        echo "the crowded places legalized within $displacement um, so the case shows nothing"
        return 1
    fi
    grep -m1 -E "legalization failed|DPL-0036" "$logs/$name.apply.log"
}
check apply.sites applied apply_sites
check apply.crowded_places unplaceable apply_crowded

finish
