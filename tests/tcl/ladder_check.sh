#!/bin/bash
# Clock buffer list and sink ladders on the tiny blocks
set -u

# Run the flow's make serially even under a parallel make
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tcl
work=${QSKEW_TINY_WORK:-$root/build/tiny}
ihp_work=${QSKEW_TINY_IHP_WORK:-$root/build/tiny_ihp}
cores=${NUM_CORES:-4}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
out=${QSKEW_LADDER_OUT:-$work/ladder-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

# Settings a caller may have exported for another check
unset QSKEW_TAP_RADIUS QSKEW_SPEF QSKEW_SDC_VARS QSKEW_DERATES QSKEW_MAX_CLOCK_FANOUT QSKEW_MAX_DISPLACEMENT
unset QSKEW_MAX_SINK_EDITS QSKEW_BUFFERS QSKEW_CONTROL QSKEW_EXPECT

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "ladders: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

count() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# Run one check, counting its result
check() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "pass  $name ($(elapsed "$start") s): $(tail -n 1 "$logs/$name.log" | cut -c1-110)"
        count pass
    else
        echo "FAIL  $name ($(elapsed "$start") s), last lines of $logs/$name.log:"
        tail -n 8 "$logs/$name.log" | sed 's/^/      /'
        count fail
    fi
}

# Run one check that must fail, with a message matching a pattern
check_refused() {
    local name=$1 pattern=$2
    shift 2
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "FAIL  $name: accepted, but must be refused"
        count fail
    elif grep -q -- "$pattern" "$logs/$name.log"; then
        echo "pass  $name (refused: $(grep -m1 -- "$pattern" "$logs/$name.log" | cut -c1-110))"
        count pass
    else
        echo "FAIL  $name: refused without '$pattern', last lines of $logs/$name.log:"
        tail -n 5 "$logs/$name.log" | sed 's/^/      /'
        count fail
    fi
}

# Count the verdict lines of a ladder_check run, which must end with its summary
ladder() {
    local name=$1
    shift
    local status summary=0
    env "$@" openroad -exit -no_init "$here/ladder_check.tcl" >"$logs/$name.log" 2>&1
    status=$?
    while IFS= read -r line; do
        case $line in
            "pass "*) echo "$line" | cut -c1-160; count pass ;;
            "FAIL "*) echo "$line" | cut -c1-200; count fail ;;
            "      "*) echo "$line" | cut -c1-200 ;;
            "ladder_check failures "*) summary=1 ;;
        esac
    done <"$logs/$name.log"
    if [ "$status" != 0 ] || [ "$summary" = 0 ]; then
        echo "FAIL  $name: the check stopped with status $status, last lines of $logs/$name.log:"
        tail -n 6 "$logs/$name.log" | sed 's/^/      /'
        count fail
    fi
}

flow_setting() {
    local block=$1 block_work=$2 name=$3
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/tests/cases/$block/config.mk" \
        WORK_HOME="$block_work" "print-$name" | sed -n "s/^$name: //p"
}

echo "ladders, results in $out"

# Kit settings of each tiny block
declare -A odb slow_libs typical_libs dont_use sdc rc
odb[asap7]=$work/results/asap7/qskew_tiny/base/4_cts.odb
odb[ihp]=$ihp_work/results/ihp-sg13g2/qskew_tiny_ihp/base/4_cts.odb
for kit in asap7 ihp; do
    if [ ! -f "${odb[$kit]}" ]; then
        echo "FAIL  no tree database ${odb[$kit]} (run tests/tcl/build_blocks.sh first)"
        count fail
        finish
    fi
done
slow_libs[asap7]=$(flow_setting tiny "$work" SLOW_LIB_FILES)
typical_libs[asap7]="$(flow_setting tiny "$work" TC_NLDM_LIB_FILES) $(flow_setting tiny "$work" ADDITIONAL_LIBS)"
dont_use[asap7]=$(flow_setting tiny "$work" DONT_USE_CELLS)
sdc[asap7]=$root/tests/cases/tiny/constraint.sdc
rc[asap7]=$flow_home/platforms/asap7/setRC.tcl
slow_libs[ihp]=$(flow_setting tiny_ihp "$ihp_work" SLOW_LIB_FILES)
typical_libs[ihp]=$(flow_setting tiny_ihp "$ihp_work" TYP_LIB_FILES)
dont_use[ihp]=$(flow_setting tiny_ihp "$ihp_work" DONT_USE_CELLS)
sdc[ihp]=$root/tests/cases/tiny_ihp/constraint.sdc
rc[ihp]=$flow_home/platforms/ihp-sg13g2/setRC.tcl
for kit in asap7 ihp; do
    if [ -z "${slow_libs[$kit]}" ] || [ -z "${typical_libs[$kit]// /}" ] || [ -z "${dont_use[$kit]}" ]; then
        echo "FAIL  no Liberty or dont-use list from the flow of the $kit block"
        count fail
        finish
    fi
done

# Cells outside each list: a hold or delay cell, another threshold voltage, a name no library has
declare -A outside
outside[asap7]="HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_L NO_SUCH_CELL"
outside[ihp]="sg13g2_dlygate4sd1_1 sg13g2_buf_2_lvt NO_SUCH_CELL"

# The pass's clock buffer list, from the typical Liberty and the flow's dont-use cells
pass_list() {
    local kit=$1 patterns=$2 narrow=$3
    QSKEW_ODB=${odb[$kit]} QSKEW_LIBERTY="${typical_libs[$kit]}" QSKEW_DONT_USE="$patterns" QSKEW_BUFFERS="$narrow" \
        openroad -exit -no_init "$root/scripts/qskew_buffers.tcl"
}
listed() {
    sed -n 's/^buffers //p' "$1" | tr ' ' '\n' | sed '/^$/d' | sort | paste -sd ' '
}
derived() {
    local kit=$1 patterns=$2
    QSKEW_LADDER_CHECK=list QSKEW_ODB=${odb[$kit]} QSKEW_LIBERTY="${typical_libs[$kit]}" QSKEW_DONT_USE="$patterns" \
        openroad -exit -no_init "$here/ladder_check.tcl" | sed -n 's/^derived //p' | tr ' ' '\n' | sed '/^$/d' | sort | paste -sd ' '
}
same_list() {
    local kit=$1 patterns=$2 name=$3 want
    pass_list "$kit" "$patterns" "" >"$out/$name.list" 2>&1 || { cat "$out/$name.list"; return 1; }
    want=$(derived "$kit" "$patterns")
    [ -n "$want" ] || { echo "no buffer derived from the Liberty"; return 1; }
    [ "$(listed "$out/$name.list")" = "$want" ] || {
        echo "the pass lists '$(listed "$out/$name.list")', the Liberty gives '$want'"
        return 1
    }
    echo "$(echo "$want" | wc -w) cells: $want"
}
narrowed() {
    local kit=$1 narrow=$2
    pass_list "$kit" "${dont_use[$kit]}" "$narrow" >"$out/$kit.narrow.list" 2>&1 || { cat "$out/$kit.narrow.list"; return 1; }
    [ "$(listed "$out/$kit.narrow.list")" = "$(echo $narrow | tr ' ' '\n' | sort | paste -sd ' ')" ] || {
        echo "QSKEW_BUFFERS '$narrow' gives '$(listed "$out/$kit.narrow.list")'"
        return 1
    }
    echo "narrowed to $narrow"
}
refused_list() {
    local kit=$1 patterns=$2 narrow=$3
    if pass_list "$kit" "$patterns" "$narrow" >"$out/refused.list" 2>&1; then
        cat "$out/refused.list"
        return 0
    fi
    cat "$out/refused.list"
    ! grep -q '^buffers ' "$out/refused.list" || { echo "a list was written all the same"; return 0; }
    return 1
}

declare -A full
for kit in asap7 ihp; do
    echo "clock buffer list of the $kit block"
    check "cells.$kit.list" same_list "$kit" "${dont_use[$kit]}" "$kit.full"
    full[$kit]=$(listed "$out/$kit.full.list")
    set -- ${full[$kit]}
    if [ $# -lt 3 ]; then
        echo "FAIL  cells.$kit: $# cells in the list, three are needed"
        count fail
        finish
    fi
    last=${!#}
    check "cells.$kit.dont_use" same_list "$kit" "${dont_use[$kit]} $last" "$kit.dont_use"
    if listed "$out/$kit.dont_use.list" | grep -qw -- "$last"; then
        echo "FAIL  cells.$kit.dont_use.applied: $last stays in the list with a dont-use pattern for it"
        count fail
    fi
    check "cells.$kit.narrow" narrowed "$kit" "$1 $2"
    for cell in ${outside[$kit]}; do
        check_refused "cells.$kit.outside.$cell" "$cell" refused_list "$kit" "${dont_use[$kit]}" "$1 $cell"
    done
    check_refused "cells.$kit.outside.dont_use" "$last" refused_list "$kit" "${dont_use[$kit]} $last" "$1 $last"
done

# Export one scene of a kit's block with a given buffer list
export_scene() {
    local name=$1 kit=$2 odb_file=$3 scene=$4 buffers=$5
    shift 5
    local libs=${slow_libs[$kit]}
    [ "${scene##* }" = typical ] && libs=${typical_libs[$kit]}
    rm -f "$out/$name.snap" "$out/$name.rc"
    env "$@" QSKEW_PASS=tree QSKEW_ODB="$odb_file" QSKEW_SCENE="$scene" QSKEW_LIBERTY="$libs" \
        QSKEW_SDC="${sdc[$kit]}" QSKEW_RC="${rc[$kit]}" QSKEW_BUFFERS="$buffers" QSKEW_OUT="$out/$name.snap" \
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

export QSKEW_HALO="2 2"
limits="hold_guard 10 setup_guard 20 baseline_wns -60 area_budget 2.5 max_clock_slew 60 max_clock_cap 50"
export QSKEW_LIMITS="$limits port_skew 30 mean_shift 20 hold_step_allowance 25 hold_pad_area 0.0729 arc_cutoff 0.5"
narrow="BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R"
slow="func_slow func slow slow"
typical="func_typical func typical typical"

# Marked copies of the ASAP7 tree database
plain=$out/plain.odb
cp "${odb[asap7]}" "$plain"
for mark in dont_touch dont_touch_cell fixed boxed inverted; do
    check "mark.$mark" env QSKEW_LADDER_CHECK=mark QSKEW_MARK=$mark QSKEW_ODB="$plain" QSKEW_LIBERTY="${slow_libs[asap7]}" \
        QSKEW_OUT="$out/$mark.odb" openroad -exit -no_init "$here/ladder_check.tcl"
    grep "^marked\|^boxed\|^swapped" "$logs/mark.$mark.log" | cut -c1-150 | sed 's/^/      /'
done

# Exports, at most one per core
jobs_list=(
    "plain_slow|asap7|$plain|$slow|${full[asap7]}"
    "plain_typical|asap7|$plain|$typical|${full[asap7]}"
    "ihp_slow|ihp|${odb[ihp]}|$slow|${full[ihp]}"
    "ihp_typical|ihp|${odb[ihp]}|$typical|${full[ihp]}"
    "dont_touch|asap7|$out/dont_touch.odb|$slow|$narrow"
    "dont_touch_cell|asap7|$out/dont_touch_cell.odb|$slow|$narrow"
    "fixed|asap7|$out/fixed.odb|$slow|$narrow"
    "boxed|asap7|$out/boxed.odb|$slow|$narrow"
    "inverted|asap7|$out/inverted.odb|$slow|$narrow"
)
start=$(date +%s)
echo "exporting ${#jobs_list[@]} scenes, $cores at a time"
for job in "${jobs_list[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$cores" ]; do
        wait -n
    done
    IFS='|' read -r name kit odb_file scene buffers <<<"$job"
    export_scene "$name" "$kit" "$odb_file" "$scene" "$buffers" &
done
wait
echo "exports done in $(elapsed "$start") s"
for job in "${jobs_list[@]}"; do
    check "export.${job%%|*}" exported "${job%%|*}"
done
check merge.plain tclsh "$here/call.tcl" qskew::merge -out "$out/plain.snap" "$out/plain_slow.snap" "$out/plain_typical.snap"
check merge.ihp tclsh "$here/call.tcl" qskew::merge -out "$out/ihp.snap" "$out/ihp_slow.snap" "$out/ihp_typical.snap"
check read.plain tclsh "$here/snapshot_check.tcl" "$out/plain.snap"
check read.ihp tclsh "$here/snapshot_check.tcl" "$out/ihp.snap"

# Ladders of the unmarked blocks: every cell of the list, resizes both ways, loads
echo "ladders of the ASAP7 block"
ladder ladder.asap7 QSKEW_LADDER_CHECK=edits QSKEW_ODB="$plain" QSKEW_LIBERTY="${slow_libs[asap7]}" \
    QSKEW_SNAPSHOT="$out/plain_slow.snap" QSKEW_BUFFERS="${full[asap7]}" QSKEW_BOTH_WAYS=1
echo "loads of the ASAP7 block, typical scene and merged"
ladder loads.asap7.typical QSKEW_LADDER_CHECK=edits QSKEW_ODB="$plain" QSKEW_LIBERTY="${slow_libs[asap7]}" \
    QSKEW_SNAPSHOT="$out/plain_typical.snap" QSKEW_BUFFERS="${full[asap7]}" QSKEW_PARTS="inserts resizes dont_touch parity loads"
ladder loads.asap7.merged QSKEW_LADDER_CHECK=edits QSKEW_ODB="$plain" QSKEW_LIBERTY="${slow_libs[asap7]}" \
    QSKEW_SNAPSHOT="$out/plain.snap" QSKEW_BUFFERS="${full[asap7]}" QSKEW_PARTS="resizes dont_touch parity loads"
echo "ladders of the IHP SG13G2 block"
ladder ladder.ihp QSKEW_LADDER_CHECK=edits QSKEW_ODB="${odb[ihp]}" QSKEW_LIBERTY="${slow_libs[ihp]}" \
    QSKEW_SNAPSHOT="$out/ihp_slow.snap" QSKEW_BUFFERS="${full[ihp]}"
ladder loads.ihp QSKEW_LADDER_CHECK=edits QSKEW_ODB="${odb[ihp]}" QSKEW_LIBERTY="${slow_libs[ihp]}" \
    QSKEW_SNAPSHOT="$out/ihp.snap" QSKEW_BUFFERS="${full[ihp]}" QSKEW_PARTS="resizes dont_touch parity loads"

# Marked copies, each against the unmarked block as its control
for mark in dont_touch dont_touch_cell fixed boxed inverted; do
    echo "ladders of the $mark copy"
    ladder "case.$mark" QSKEW_LADDER_CHECK=edits QSKEW_ODB="$out/$mark.odb" QSKEW_LIBERTY="${slow_libs[asap7]}" \
        QSKEW_SNAPSHOT="$out/$mark.snap" QSKEW_BUFFERS="$narrow" QSKEW_EXPECT="$out/$mark.odb.expect" QSKEW_CASE="case.$mark"
    ladder "control.$mark" QSKEW_LADDER_CHECK=edits QSKEW_ODB="$plain" QSKEW_LIBERTY="${slow_libs[asap7]}" \
        QSKEW_SNAPSHOT="$out/plain_slow.snap" QSKEW_BUFFERS="${full[asap7]}" QSKEW_EXPECT="$out/$mark.odb.expect" \
        QSKEW_CASE="control.$mark" QSKEW_CONTROL=1 QSKEW_PARTS=none
done

# Apply: the cell list and the dont-touch nets
outside_cell=""
for cell in ${full[asap7]}; do
    case " $narrow " in
        *" $cell "*) ;;
        *) outside_cell=$cell ;;
    esac
done
check apply.lists tclsh "$here/ladder_lists.tcl" "$out/plain_slow.snap" "$out/dont_touch.odb.expect" "$outside_cell" "$out"
apply_list() {
    local name=$1 odb_file=$2
    shift 2
    rm -f "$out/$name.odb"
    env QSKEW_ODB="$odb_file" QSKEW_CHANGES="$out/$name.changes" QSKEW_OUT="$out/$name.odb" QSKEW_BUFFERS="$narrow" "$@" \
        openroad -exit -no_init "$root/scripts/qskew_apply.tcl"
}
untouched() {
    local name=$1 odb_file=$2 before=$3
    [ ! -e "$out/$name.odb" ] || { echo "$name left an output database"; return 1; }
    [ "$(md5sum "$odb_file" | cut -d' ' -f1)" = "$before" ] || { echo "$name changed its input database"; return 1; }
    echo "no output, input unchanged"
}
refused_at_line() {
    local name=$1 odb_file=$2 text
    shift 2
    if text=$(apply_list "$name" "$odb_file" "$@" 2>&1); then
        echo "$text"
        echo "applied, but must be refused"
        return 1
    fi
    echo "$text"
    grep -E -- "$out/$name.changes(:| line )2\b" <<<"$text" || { echo "no message names $out/$name.changes and line 2"; return 1; }
}

before_plain=$(md5sum "$plain" | cut -d' ' -f1)
before_marked=$(md5sum "$out/dont_touch.odb" | cut -d' ' -f1)
check apply.inside_insert apply_list inside_insert "$plain"
check apply.inside_resize apply_list inside_resize "$plain"
check apply.outside_insert refused_at_line outside_insert "$plain"
check apply.outside_insert.untouched untouched outside_insert "$plain" "$before_plain"
check apply.outside_resize refused_at_line outside_resize "$plain"
check apply.outside_resize.untouched untouched outside_resize "$plain" "$before_plain"
check apply.no_list refused_at_line inside_insert "$plain" QSKEW_BUFFERS=
check apply.no_list.untouched untouched inside_insert "$plain" "$before_plain"
for list in dont_touch_remove dont_touch_resize dont_touch_move dont_touch_insert; do
    check "apply.$list.unmarked" apply_list "$list" "$plain"
    rm -f "$out/$list.odb"
    check "apply.$list" refused_at_line "$list" "$out/dont_touch.odb"
    check "apply.$list.untouched" untouched "$list" "$out/dont_touch.odb" "$before_marked"
done

# A refused record is named for the next round's exclusions
rejected() {
    rm -f "$out/rejected.odb" "$out/rejected.txt"
    if QSKEW_ODB="$out/dont_touch.odb" QSKEW_CHANGES="$out/dont_touch_remove.changes" QSKEW_OUT="$out/rejected.odb" \
            QSKEW_BUFFERS="$narrow" QSKEW_REJECTED="$out/rejected.txt" openroad -exit -no_init "$here/apply_rejected.tcl"; then
        echo "applied, but must be refused"
        return 1
    fi
    local instance
    instance=$(awk 'NR == 2 { print $2 }' "$out/dont_touch_remove.changes")
    grep -E "^exclude $(printf '%s' "$instance" | sed 's/[][\\.]/\\&/g') .*\b2\b" "$out/rejected.txt" || {
        echo "no exclude record of $instance with line 2 in $out/rejected.txt"
        return 1
    }
}
check apply.rejected rejected

finish
