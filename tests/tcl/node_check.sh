#!/bin/bash
# Node sinks, the gate list and node resizes on the tiny blocks
set -u

# Run the flow's make serially even under a parallel make
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tcl
work=${QSKEW_TINY_WORK:-$root/build/tiny}
ihp_work=${QSKEW_TINY_IHP_WORK:-$root/build/tiny_ihp}
cores=${NUM_CORES:-4}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
out=${QSKEW_NODE_OUT:-$work/node-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

# Settings a caller may have exported for another check
unset QSKEW_TAP_RADIUS QSKEW_SPEF QSKEW_SDC_VARS QSKEW_DERATES QSKEW_MAX_CLOCK_FANOUT QSKEW_MAX_DISPLACEMENT
unset QSKEW_MAX_SINK_EDITS QSKEW_BUFFERS QSKEW_GATES QSKEW_NODES

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "nodes: $passed passed, $failed failed"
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

# Count the verdict lines of a node_check run, which must end with its summary
verdicts() {
    local name=$1
    shift
    local status summary=0
    env "$@" >"$logs/$name.log" 2>&1
    status=$?
    while IFS= read -r line; do
        case $line in
            "pass "*) echo "$line" | cut -c1-170; count pass ;;
            "FAIL "*) echo "$line" | cut -c1-220; count fail ;;
            "      "*) echo "$line" | cut -c1-220 ;;
            "node_check failures "*) summary=1 ;;
        esac
    done <"$logs/$name.log"
    if [ "$summary" = 0 ] || { [ "$status" != 0 ] && ! grep -q "^FAIL " "$logs/$name.log"; }; then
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

echo "node sinks, results in $out"

# Merge of node resizes, which needs no layout
echo "merge of node resizes"
verdicts merge QSKEW_NODE_CHECK=merge QSKEW_OUT="$out/merge" tclsh "$here/node_check.tcl"

# Kit settings of each tiny block
declare -A odb slow_libs typical_libs dont_use sdc rc gates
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
for kit in asap7 ihp; do
    if [ -z "${slow_libs[$kit]}" ] || [ -z "${typical_libs[$kit]// /}" ] || [ -z "${dont_use[$kit]}" ]; then
        echo "FAIL  no Liberty or dont-use list from the flow of the $kit block"
        count fail
        finish
    fi
done

# The pass's lists, as the pass builds them from the typical Liberty and the dont-use cells
lists() {
    local kit=$1
    QSKEW_ODB=${odb[$kit]} QSKEW_LIBERTY="${typical_libs[$kit]}" QSKEW_DONT_USE="${dont_use[$kit]}" \
        openroad -exit -no_init "$root/scripts/qskew_buffers.tcl" >"$out/$kit.lists" 2>&1 || { cat "$out/$kit.lists"; return 1; }
    grep -q '^buffers ' "$out/$kit.lists" || { echo "no buffers line"; cat "$out/$kit.lists"; return 1; }
    grep -q '^gates' "$out/$kit.lists" || { echo "no gates line"; cat "$out/$kit.lists"; return 1; }
    grep '^gates' "$out/$kit.lists"
}
for kit in asap7 ihp; do
    echo "gate list of the $kit block"
    check "lists.$kit" lists "$kit"
    gates[$kit]=$(sed -n 's/^gates *//p' "$out/$kit.lists" 2>/dev/null)
    verdicts "gates.$kit" QSKEW_NODE_CHECK=gates QSKEW_KIT=$kit QSKEW_ODB="${odb[$kit]}" QSKEW_LIBERTY="${typical_libs[$kit]}" \
        QSKEW_DONT_USE="${dont_use[$kit]}" QSKEW_GATE_LIST="${gates[$kit]}" openroad -exit -no_init "$here/node_check.tcl"
done
# QSKEW_GATES narrows the gate list, and a cell outside the list stops the pass
narrow_list() {
    local patterns=$1 narrow=$2 want=$3 got
    QSKEW_ODB=${odb[asap7]} QSKEW_LIBERTY="${typical_libs[asap7]}" QSKEW_DONT_USE="$patterns" QSKEW_GATES="$narrow" \
        openroad -exit -no_init "$root/scripts/qskew_buffers.tcl" >"$out/narrow.lists" 2>&1
    local status=$?
    if [ -z "$want" ]; then
        [ "$status" != 0 ] || { echo "QSKEW_GATES '$narrow' was accepted"; return 1; }
        ! grep -q '^gates' "$out/narrow.lists" || { echo "a gate list was written all the same"; return 1; }
        grep -q -- "$narrow" "$out/narrow.lists" || { echo "the message does not name $narrow"; tail -n 3 "$out/narrow.lists"; return 1; }
        echo "refused: $(grep -m1 -- "$narrow" "$out/narrow.lists" | cut -c1-100)"
        return 0
    fi
    [ "$status" = 0 ] || { tail -n 5 "$out/narrow.lists"; return 1; }
    got=$(sed -n 's/^gates *//p' "$out/narrow.lists" | tr ' ' '\n' | sed '/^$/d' | sort | paste -sd ' ')
    [ "$got" = "$want" ] || { echo "QSKEW_GATES '$narrow' gives '$got'"; return 1; }
    echo "narrowed to $got"
}
check lists.asap7.narrow_refused narrow_list "${dont_use[asap7]}" ICGx1_ASAP7_75t_R ""
check lists.asap7.narrow narrow_list "${dont_use[asap7]/ICG\*/}" "ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_R" \
    "ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R"

buffers=$(sed -n 's/^buffers //p' "$out/asap7.lists" 2>/dev/null)
if [ -z "$buffers" ]; then
    echo "FAIL  no clock buffer list for the ASAP7 block"
    count fail
    finish
fi

# Export one scene of the ASAP7 block with a given gate list
export_scene() {
    local name=$1 scene=$2 gate_list=$3 cap=$4 nodes=${5:-1}
    local libs=${slow_libs[asap7]}
    [ "${scene##* }" = typical ] && libs=${typical_libs[asap7]}
    rm -f "$out/$name.snap" "$out/$name.rc"
    QSKEW_PASS=tree QSKEW_ODB="${odb[asap7]}" QSKEW_SCENE="$scene" QSKEW_LIBERTY="$libs" \
        QSKEW_SDC="${sdc[asap7]}" QSKEW_RC="${rc[asap7]}" QSKEW_BUFFERS="$buffers" QSKEW_GATES="$gate_list" \
        QSKEW_MAX_SINK_EDITS="$cap" QSKEW_NODES="$nodes" QSKEW_OUT="$out/$name.snap" openroad -exit -no_init "$root/scripts/qskew_export.tcl" >"$logs/$name.export.log" 2>&1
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

# The control takes the gate list that the dont-use cells would leave without ICG*
control_gates="ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R"
jobs_list=(
    "slow|func_slow func slow slow|${gates[asap7]}"
    "typical|func_typical func typical typical|${gates[asap7]}"
    "control|func_slow func slow slow|$control_gates"
    "capped|func_slow func slow slow|${gates[asap7]}|2"
    "off|func_slow func slow slow|$control_gates||0"
)
start=$(date +%s)
echo "exporting ${#jobs_list[@]} scenes of the ASAP7 block, $cores at a time"
for job in "${jobs_list[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$cores" ]; do
        wait -n
    done
    IFS='|' read -r name scene gate_list cap nodes <<<"$job"
    export_scene "$name" "$scene" "$gate_list" "$cap" "$nodes" &
done
wait
echo "exports done in $(elapsed "$start") s"
for job in "${jobs_list[@]}"; do
    check "export.${job%%|*}" exported "${job%%|*}"
done
check merge.asap7 tclsh "$here/call.tcl" qskew::merge -out "$out/merged.snap" "$out/slow.snap" "$out/typical.snap"
check read.merged tclsh "$here/snapshot_check.tcl" "$out/merged.snap"

# Nodes of each snapshot against the database
for name in slow merged; do
    echo "nodes of the $name snapshot"
    verdicts "nodes.$name" QSKEW_NODE_CHECK=export QSKEW_ODB="${odb[asap7]}" QSKEW_LIBERTY="${slow_libs[asap7]}" \
        QSKEW_SNAPSHOT="$out/$name.snap" QSKEW_GATE_LIST="${gates[asap7]}" openroad -exit -no_init "$here/node_check.tcl"
done
echo "nodes of the control export, with ICG cells in the gate list"
verdicts nodes.control QSKEW_NODE_CHECK=export QSKEW_ODB="${odb[asap7]}" QSKEW_LIBERTY="${slow_libs[asap7]}" \
    QSKEW_SNAPSHOT="$out/control.snap" QSKEW_GATE_LIST="$control_gates" openroad -exit -no_init "$here/node_check.tcl"
echo "nodes of the export with at most two edits a sink"
verdicts nodes.capped QSKEW_NODE_CHECK=export QSKEW_ODB="${odb[asap7]}" QSKEW_LIBERTY="${slow_libs[asap7]}" \
    QSKEW_SNAPSHOT="$out/capped.snap" QSKEW_GATE_LIST="${gates[asap7]}" QSKEW_EDIT_CAP=2 openroad -exit -no_init "$here/node_check.tcl"
echo "nodes of the export with QSKEW_NODES at 0 and ICG cells in the gate list"
verdicts nodes.off QSKEW_NODE_CHECK=export QSKEW_ODB="${odb[asap7]}" QSKEW_LIBERTY="${slow_libs[asap7]}" \
    QSKEW_SNAPSHOT="$out/off.snap" QSKEW_GATE_LIST="" QSKEW_NODES_OFF=1 openroad -exit -no_init "$here/node_check.tcl"

# Apply of a gate resize, within the gate list and outside it
master_of() {
    QSKEW_NODE_CHECK=master QSKEW_ODB=$1 QSKEW_INSTANCE=$2 openroad -exit -no_init "$here/node_check.tcl" 2>&1 \
        | sed -n 's/^master [^ ]* //p'
}
gate='lane\[0\].u_gate_bank'
input=${odb[asap7]}
before=$(md5sum "$input" | cut -d' ' -f1)
present=$(master_of "$input" "$gate")
header=$(head -n 1 "$out/slow.snap" | awk '{print "qskew-changes 1", $3, $4}')
write_list() {
    printf '%s\nresize %s %s %s\n' "$header" "$gate" "$present" "$1" >"$out/$2.changes"
}
apply_list() {
    local name=$1 gate_list=$2
    rm -f "$out/$name.odb"
    QSKEW_ODB="$input" QSKEW_CHANGES="$out/$name.changes" QSKEW_OUT="$out/$name.odb" QSKEW_BUFFERS="$buffers" \
        QSKEW_GATES="$gate_list" openroad -exit -no_init "$root/scripts/qskew_apply.tcl"
}
applied() {
    local name=$1 gate_list=$2 want=$3 got
    apply_list "$name" "$gate_list" || return 1
    got=$(master_of "$out/$name.odb" "$gate")
    [ "$got" = "$want" ] || { echo "$gate is '$got' after the apply, not $want"; return 1; }
    echo "$gate resized from $present to $got"
}
refused() {
    local name=$1 gate_list=$2 message
    if message=$(apply_list "$name" "$gate_list" 2>&1); then
        echo "the resize was applied, but must be refused"
        return 1
    fi
    echo "$message" | tail -n 3
    echo "$message" | grep -q "$name.changes:2" || { echo "the refusal names no line 2 of $name.changes"; return 1; }
    [ ! -e "$out/$name.odb" ] || { echo "an output database was written"; return 1; }
    [ "$(md5sum "$input" | cut -d' ' -f1)" = "$before" ] || { echo "the input database changed"; return 1; }
    echo "refused, input unchanged"
}
if [ -z "$present" ]; then
    echo "FAIL  apply: no master for $gate in $input"
    count fail
    finish
fi
echo "apply of a resize of $gate ($present)"
write_list ICGx2_ASAP7_75t_R gate_empty
check apply.gate.empty_list refused gate_empty "${gates[asap7]}"
write_list ICGx2_ASAP7_75t_R gate_listed
check apply.gate.listed applied gate_listed "$present ICGx2_ASAP7_75t_R" ICGx2_ASAP7_75t_R
write_list ICGx2_ASAP7_75t_R gate_outside
check apply.gate.outside refused gate_outside "$present"
write_list BUFx2_ASAP7_75t_R gate_buffer
check apply.gate.to_buffer refused gate_buffer "$present ICGx2_ASAP7_75t_R"
finish
