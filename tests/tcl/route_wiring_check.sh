#!/bin/bash
# Route pass rounds and what each starts from
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
pass_script=${1:-$root/scripts/qskew_pass.sh}
design=pktbuf
out=${QSKEW_WIRING_OUT:-$(mktemp -d "${TMPDIR:-/tmp}/route_wiring.XXXXXX")}
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

pass() {
    echo "pass  $1 ($2)"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL  $1 ($2)"
    failed=$((failed + 1))
}

# Take the shell functions and the scene lists from the pass script.
# Heredoc bodies are copied whole, because Tcl lines in them may start
# with a closing brace.
awk '
    tag != "" { print; if ($0 == tag) tag = ""; next }
    /^[a-z_]+\(\) \{.*\}$/ && !inside { print; next }
    /^[a-z_]+\(\) \{/ { inside = 1 }
    inside {
        print
        if (match($0, /<<-?[\047"]?[A-Za-z_]+/)) {
            tag = substr($0, RSTART, RLENGTH)
            sub(/^<<-?[\047"]?/, "", tag)
        }
    }
    inside && /^\}/ { inside = 0 }
' "$pass_script" >"$out/functions.sh"
sed -n '/^scenes=()/,/^corner_libs() {/p' "$pass_script" | sed '$d' >"$out/scenes.sh"

# Check the extracted text before any case uses it
problem=""
for wanted in route_pass route_round judge_round rejection_reasons timing_only tns_only fewer_clock_violations \
    clock_violation_count mend_loss_within mend_decision step_time elapsed say; do
    if ! grep -q "^$wanted() {" "$out/functions.sh"; then
        problem="no $wanted in $pass_script"
        break
    fi
done
if [ -z "$problem" ] && ! bash -n "$out/functions.sh" 2>"$out/functions.err"; then
    problem="the extracted functions do not parse: $(head -n 1 "$out/functions.err")"
elif [ -z "$problem" ] && ! grep -q '^check_scenes=' "$out/scenes.sh"; then
    problem="no scene list in $pass_script"
fi
if [ -n "$problem" ]; then
    fail extract "$problem"
    # Stop the pass, writing no result, when a step of a round cannot run
stopped_case() {
    local name=$1 wanted=$2 status
    status=$(cat "$out/$name/status")
    if [ "$status" != 0 ] && [ ! -f "$out/$name/results/tool_route/6_final.odb" ] \
            && grep -q -- "$wanted" "$out/$name/stdout" "$out/$name/stderr"; then
        pass "$name.stopped" "exit $status: $wanted"
    else
        fail "$name.stopped" "exit $status, tool_route $( [ -f "$out/$name/results/tool_route/6_final.odb" ] && echo written || echo absent), no '$wanted'"
    fi
}

make_case fail_mend_measure "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000"
fail_measure=mend/edited run_pass fail_mend_measure real 30
stopped_case fail_mend_measure "stub measure_all: measure of .*mend/edited failed"

make_case fail_round_measure "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000"
fail_measure=round1/edited run_pass fail_round_measure real 30
stopped_case fail_round_measure "stub measure_all: measure of .*round1/edited failed"

make_case fail_engine "round1/func_slow:target_tns=-145.000"
fail_solve=1 run_pass fail_engine real 30 mend=none
stopped_case fail_engine "the engine wrote no change list"

echo "route wiring: $passed passed, $failed failed"
    exit 1
fi
pass extract "$(grep -c '() {' "$out/functions.sh") functions, scene list of $(wc -l <"$out/scenes.sh") lines"

# List every scene that the route pass measures
scene_names=$(
    source "$root/flow/$design/qskew.env"
    source "$out/scenes.sh"
    for scene in "${check_scenes[@]}"; do
        set -- $scene
        echo "$1 $4"
    done
)
echo "route wiring cases in $out, scenes $(cut -d' ' -f1 <<<"$scene_names" | tr '\n' ' ')"

# Stand-ins for every step that runs openroad, the engine or the flow. Each
# one logs its arguments to the case's calls.log and writes small files where
# the pass reads them. The clock is a file that a round moves on by its
# planned minutes, so that the time checks do not depend on the machine.
cat >"$out/stubs.sh" <<'EOF'
record() { echo "$*" >>"$case_dir/calls.log"; }

date() {
    if [ "$*" = +%s ]; then
        cat "$case_dir/clock"
    else
        command date "$@"
    fi
}

advance() {
    local minutes
    minutes=$(awk -v round="$1" '$1 == round { print $3 }' "$case_dir/plan")
    echo $(( $(cat "$case_dir/clock") + ${minutes:-1} * 60 )) >"$case_dir/clock"
}

has_edits() { [ "$(awk -v round="$1" '$1 == round { print $2 }' "$case_dir/plan")" != none ]; }

# Take a measured folder's figures from the case's prepared sides
measure_all() {
    local side
    record measure_all "$@"
    if [ -n "${fail_measure:-}" ] && [[ $3 == *"$fail_measure" ]]; then
        echo "stub measure_all: measure of $3 failed" >&2
        return 1
    fi
    case $3 in
        */route/start) side=start ;;
        */route/*/edited) side=$(basename "$(dirname "$3")") ;;
        *) echo "stub measure_all: no figures for $3" >&2; return 1 ;;
    esac
    mkdir -p "$3"
    cp "$case_dir/prepared/$side/"*.figures "$3/"
}

extract() {
    record extract "$@"
    echo "parasitics of $1" >"$2"
}

route_limits() {
    record route_limits "$@"
    echo "hold_guard 5 setup_guard 5 mean_shift 3"
}

export_all() {
    record export_all "$1" "$2" "$3" "$4"
    mkdir -p "$4"
    echo "snapshot of $2" >"$4/snapshot"
}

stream() { record stream "$@"; }
frozen_config() { record frozen_config "$@"; }

# Let the judge run, and stand in for the engine's other Tcl calls
tclsh() {
    case ${2:-} in
        qskew::judge)
            record judge "$3" "$4"
            command tclsh "$@"
            ;;
        qskew::write_reference)
            record write_reference "$3" "$4"
            echo "reference from $3" >"$4"
            ;;
        qskew::compare_predict)
            record compare_predict "$3"
            echo "prediction compared"
            ;;
        *)
            record tclsh "$@"
            command tclsh "$@"
            ;;
    esac
}

write_changes() {
    local file=$1 round=$2
    echo "qskew-changes 1 $design 0" >"$file"
    has_edits "$round" && echo "insert u_${round}_buf BUFx4_ASAP7_75t_R" >>"$file"
    return 0
}

mend_clock_nets() {
    record mend_clock_nets "$@"
    write_changes "$3/mend.changes" "$(basename "$3")"
}

solve() {
    record solve "$@"
    if [ -n "${fail_solve:-}" ]; then
        echo "stub solve: engine failed" >"$1/solve.log"
        return 0
    fi
    write_changes "$1/changes" "$(basename "$1")"
    : >"$1/predict"
    echo "# unfixed endpoints of pktbuf: 0" >"$1/report"
}

route_apply() {
    local round
    round=$(basename "$4")
    record route_apply "$@"
    advance "$round"
    echo "database of $round" >"$3"
    echo "u_${round}_buf" >"$4/edited.list"
    echo "qskew_route_apply: routed" >"$4/route_apply.log"
}
EOF

# A round in one piece: log what it starts from, and write its routed
# result, or return 1 when its plan has no edits
cat >"$out/round_stub.sh" <<'EOF'
route_round() {
    local dir=$2 round
    round=$(basename "$dir")
    record route_round "$round" "$3" "$4" "$5" "$6"
    advance "$round"
    has_edits "$round" || return 1
    mkdir -p "$dir/edited"
    cp "$case_dir/prepared/$round/"*.figures "$dir/edited/"
    echo "database of $round" >"$dir/edited.odb"
    echo "parasitics of $round" >"$dir/edited.spef"
    echo "u_${round}_buf" >"$dir/edited.list"
}
EOF

# Write one scene's figures, with the clock-pin count in a typical scene
write_figures() {
    local file=$1 scene=$2 role=$3
    cat >"$file" <<EOF
scene $scene
target_tns -150.700
target_failing 12
setup_wns -18.250
setup_tns -412.800
hold_wns 0.310
setup_violations 37
hold_violations 0
cell_area 4120.5500
clock_slew_violations 0
clock_capacitance_violations 0
max_slew_violations 0
max_capacitance_violations 0
max_fanout_violations 0
EOF
    if [ "$role" = typical ]; then
        cat >>"$file" <<EOF
clock_pin_slew_limit 60
clock_pin_slew_pins 412
clock_pin_slew_violations 0
clock_pin_slew_worst 48.300
clock_pin_slew_worst_pin u_sched.u_arb/grant_q_reg_3_/CLK
EOF
    fi
}

# Make a case folder with the pass's input files and a prepared figures
# folder for the start and for each round's routed result. Every
# SIDE/SCENE:KEY=VALUE argument sets one figure, where SIDE is start, mend,
# round1, round2 or base, and SIDE and SCENE may be patterns. The start has
# two clock-net slew violations at func_slow, which the mend clears unless a
# setting puts them back.
make_case() {
    local name=$1
    shift
    local dir=$out/$name side folder scene role setting file
    rm -rf "$dir"
    for side in start mend round1 round2 base; do
        folder=$dir/prepared/$side
        [ "$side" = base ] && folder=$dir/work/measure/base
        mkdir -p "$folder"
        while read -r scene role; do
            file=$folder/$scene.figures
            write_figures "$file" "$scene" "$role"
            [ "$side" = base ] && sed -i 's/^cell_area .*/cell_area 4098.1200/' "$file"
            [ "$side/$scene" = start/func_slow ] && sed -i 's/^clock_slew_violations .*/clock_slew_violations 2/' "$file"
            for setting in "$@"; do
                [[ $side/$scene == ${setting%%:*} ]] || continue
                setting=${setting#*:}
                if ! grep -q "^${setting%%=*} " "$file"; then
                    echo "route_wiring_check.sh: case $name sets ${setting%%=*}, which $file does not hold" >&2
                    exit 2
                fi
                sed -i "s|^${setting%%=*} .*|${setting%%=*} ${setting#*=}|" "$file"
            done
        done <<<"$scene_names"
    done
    mkdir -p "$dir/results/tool"
    echo "database of the start" >"$dir/results/tool/6_final.odb"
    echo "constraints of the start" >"$dir/results/tool/6_final.sdc"
    echo "u_tree_buf" >"$dir/work/tool.edited"
}

# Run the real route_pass on a case in a strict shell, as the route step
# runs it. MODE is stub for a round in one piece or real for the pass's own
# route_round over stubbed steps. Each ROUND=none or ROUND=MINUTES argument
# plans one round, which otherwise has edits and takes a minute.
run_pass() {
    local name=$1 mode=$2 minutes=$3
    shift 3
    local dir=$out/$name round entry
    : >"$dir/plan"
    for round in mend round1 round2; do
        entry="$round edits 1"
        for setting in "$@"; do
            [ "${setting%%=*}" = "$round" ] || continue
            case ${setting#*=} in
                none) entry="$round none 1" ;;
                *) entry="$round edits ${setting#*=}" ;;
            esac
        done
        echo "$entry" >>"$dir/plan"
    done
    echo 1000000 >"$dir/clock"
    : >"$dir/calls.log"

    # Choose the round stand-in outside the subshell, because the scene
    # list's loop variable is also called mode
    local round_file=$out/round_stub.sh
    [ "$mode" = real ] && round_file=/dev/null
    (
        set -euo pipefail
        design=$design
        root=$root
        case_dir=$dir
        results=$dir/results
        work=$dir/work
        cores=1
        source "$root/flow/$design/qskew.env"
        QSKEW_ROUTE_MINUTES=$minutes
        source "$out/scenes.sh"
        measure_scenes=("${check_scenes[@]}")
        source "$out/functions.sh"
        source "$out/stubs.sh"
        source "$round_file"
        route_pass
        echo "route pass returned"
    ) >"$dir/stdout" 2>"$dir/stderr"
    echo $? >"$dir/status"
}

# Log lines of one kind with the case's paths cut short: the pass's input
# becomes input.odb and paths under work/route lose that prefix
calls() {
    local name=$1 kind=$2
    awk -v kind="$kind" '$1 == kind' "$out/$name/calls.log" | cut -d' ' -f2- |
        sed -e "s|$out/$name/results/tool/6_final.odb|input.odb|g" -e "s|$out/$name/work/route/||g" \
            -e "s|$out/$name/||g" | paste -sd'|'
}

# Compare a value with the expected one
expect() {
    local check=$1 got=$2 expected=$3
    if [ "$got" = "$expected" ]; then
        pass "$check" "${got:-nothing}"
    else
        fail "$check" "got '${got:-nothing}', expected '$expected'"
    fi
}

# Every check on a case's run, given the expected rounds with their inputs,
# the folders each round is judged against, the verdict lines, and the kept
# rounds, the last of which supplies the final database
check_pass() {
    local name=$1 rounds=$2 against=$3 verdicts=$4 kept=$5
    local dir=$out/$name route=$out/$name/work/route expected_odb got round expected_list

    if [ "$(cat "$dir/status")" = 0 ] && grep -qx "route pass returned" "$dir/stdout"; then
        pass "$name.status" "exit 0"
    else
        fail "$name.status" "exit $(cat "$dir/status"): $(tail -n 1 "$dir/stderr" | cut -c1-100)"
    fi

    [ "$rounds" = - ] || expect "$name.from" "$(calls "$name" route_round)" "$rounds"
    expect "$name.against" "$(calls "$name" judge)" "$against"

    got=$(sed -E 's/^((mend|round1|round2) (keep|reject):).*/\1/' "$route/verdicts.txt" 2>/dev/null | paste -sd'|')
    expect "$name.verdicts" "$got" "$verdicts"

    got=$(paste -sd' ' "$route/kept.txt" 2>/dev/null)
    [ -f "$route/kept.txt" ] || got="no kept.txt"
    expect "$name.kept" "$got" "$kept"

    expected_list=""
    for round in $kept; do
        expected_list="$expected_list u_${round}_buf"
    done
    got=$(sort "$dir/work/route.edited" 2>/dev/null | paste -sd' ')
    [ -f "$dir/work/route.edited" ] || got="no route.edited"
    expect "$name.edited" "$got" "$(tr ' ' '\n' <<<"${expected_list# }" | sort | paste -sd' ')"

    expected_odb=$dir/results/tool/6_final.odb
    [ -n "$kept" ] && expected_odb=$route/${kept##* }/edited.odb
    if [ ! -f "$dir/results/tool_route/6_final.odb" ]; then
        fail "$name.final" "no results/tool_route/6_final.odb"
    elif [ -f "$expected_odb" ] && cmp -s "$expected_odb" "$dir/results/tool_route/6_final.odb"; then
        pass "$name.final" "$(cat "$dir/results/tool_route/6_final.odb")"
    else
        fail "$name.final" "holds '$(cat "$dir/results/tool_route/6_final.odb")', expected a copy of ${expected_odb#$out/$name/}"
    fi

    got="$(calls "$name" stream) / $(calls "$name" frozen_config)"
    expect "$name.written" "$got" "tool_route / tool_route tool/6_final.odb route.edited"
}

# Inputs of each round as calls() prints them
from_start="input.odb start.spef start"
from_mend="mend/edited.odb mend/edited.spef mend/edited"
from_round1="round1/edited.odb round1/edited.spef round1/edited"
mend_round="mend $from_start mend"
start_round1="round1 $from_start engine"
mend_round1="round1 $from_mend engine"
round2="round2 $from_round1 engine"

# Folders each round is judged against, as start|result
mend_judged="start mend/edited"
round1_by_start="start round1/edited"
round1_by_mend="mend/edited round1/edited"
round2_by_start="start round2/edited"
round2_by_mend="mend/edited round2/edited"

source "$root/flow/$design/qskew.env"
echo "route wiring with QSKEW_ROUTE_MINUTES=$QSKEW_ROUTE_MINUTES, QSKEW_MEND_TNS_LOSS_PCT=$QSKEW_MEND_TNS_LOSS_PCT"

# Mends of each kind. The start's target TNS is -301.400 over alt_slow and
# func_slow, and 1% of the baseline's is 3.014 ps.
mend_kept=("mend/func_slow:target_tns=-140.000")
mend_clock=("mend/func_slow:target_tns=-152.700")
mend_carried=("mend/func_slow:target_tns=-190.200")
mend_dropped=("mend/func_slow:target_tns=-140.000" "mend/alt_fast:max_fanout_violations=1")

# Kept mend at -140 ps. Round 1 at -120 ps beats it, and at -145 ps loses
# to it but beats the start.
make_case kept_round1 "${mend_kept[@]}" "round1/func_slow:target_tns=-120.000"
run_pass kept_round1 stub 30
check_pass kept_round1 "$mend_round|$mend_round1" "$mend_judged|$round1_by_mend" \
    "mend keep:|round1 keep:" "mend round1"

make_case kept_round2 "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-130.000"
run_pass kept_round2 stub 30
check_pass kept_round2 "$mend_round|$mend_round1|$round2" "$mend_judged|$round1_by_mend|$round2_by_mend" \
    "mend keep:|round1 reject:|round2 keep:" "mend round1 round2"

make_case kept_rejected "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-148.000"
run_pass kept_rejected stub 30
check_pass kept_rejected "$mend_round|$mend_round1|$round2" "$mend_judged|$round1_by_mend|$round2_by_mend" \
    "mend keep:|round1 reject:|round2 reject:" "mend"

make_case kept_time "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-130.000"
run_pass kept_time stub 0
check_pass kept_time "$mend_round|$mend_round1" "$mend_judged|$round1_by_mend" \
    "mend keep:|round1 reject:|round2 left out for time" "mend"

make_case kept_no_edits "${mend_kept[@]}"
run_pass kept_no_edits stub 30 round1=none
check_pass kept_no_edits "$mend_round|$mend_round1" "$mend_judged" "mend keep:" "mend"

# Mend kept for the clock network: round 1 at -151.7 ps beats the mend's
# -303.400 total but not the start's -301.400
make_case clock_round1 "${mend_clock[@]}" "round1/func_slow:target_tns=-151.700"
run_pass clock_round1 stub 30
check_pass clock_round1 "$mend_round|$mend_round1" "$mend_judged|$round1_by_mend" \
    "mend reject:|mend kept for the clock network|round1 keep:" "mend round1"

make_case clock_round2 "${mend_clock[@]}" "round1/func_slow:target_tns=-153.700" "round2/func_slow:target_tns=-151.700"
run_pass clock_round2 stub 30
check_pass clock_round2 "$mend_round|$mend_round1|$round2" "$mend_judged|$round1_by_mend|$round2_by_mend" \
    "mend reject:|mend kept for the clock network|round1 reject:|round2 keep:" "mend round1 round2"

make_case clock_time "${mend_clock[@]}" "round1/func_slow:target_tns=-153.700"
run_pass clock_time stub 0
check_pass clock_time "$mend_round|$mend_round1" "$mend_judged|$round1_by_mend" \
    "mend reject:|mend kept for the clock network|round1 reject:|round2 left out for time" "mend"

# Carried mend: round 1 with one clock-net violation back beats the start
# but not the mend, and one at -170 ps beats the mend but not the start
make_case carried_round1 "${mend_carried[@]}" "round1/func_slow:target_tns=-140.000" \
    "round1/func_slow:clock_slew_violations=1"
run_pass carried_round1 stub 30
check_pass carried_round1 "$mend_round|$mend_round1" "$mend_judged|$round1_by_start" \
    "mend reject:|mend carried into round 1|round1 keep:" "mend round1"

make_case carried_round2 "${mend_carried[@]}" "round1/func_slow:target_tns=-170.000" \
    "round2/func_slow:target_tns=-140.000" "round2/func_slow:clock_slew_violations=1"
run_pass carried_round2 stub 30
check_pass carried_round2 "$mend_round|$mend_round1|$round2" "$mend_judged|$round1_by_start|$round2_by_start" \
    "mend reject:|mend carried into round 1|round1 reject:|round2 keep:" "mend round1 round2"

make_case carried_rejected "${mend_carried[@]}" "round1/func_slow:target_tns=-170.000" "round2/func_slow:target_tns=-165.000"
run_pass carried_rejected stub 30
check_pass carried_rejected "$mend_round|$mend_round1|$round2" "$mend_judged|$round1_by_start|$round2_by_start" \
    "mend reject:|mend carried into round 1|round1 reject:|round2 reject:" ""

make_case carried_time "${mend_carried[@]}" "round1/func_slow:target_tns=-170.000"
run_pass carried_time stub 0
check_pass carried_time "$mend_round|$mend_round1" "$mend_judged|$round1_by_start" \
    "mend reject:|mend carried into round 1|round1 reject:|round2 left out for time" ""

make_case carried_hold "mend/func_fast:hold_wns=-1.450" "mend/func_fast:hold_violations=3" \
    "round1/func_slow:target_tns=-140.000" "round1/func_slow:clock_slew_violations=1"
run_pass carried_hold stub 30
check_pass carried_hold "$mend_round|$mend_round1" "$mend_judged|$round1_by_start" \
    "mend reject:|mend carried into round 1|round1 keep:" "mend round1"

make_case carried_no_edits "${mend_carried[@]}"
run_pass carried_no_edits stub 30 round1=none
check_pass carried_no_edits "$mend_round|$mend_round1" "$mend_judged" "mend reject:|mend carried into round 1" ""

# Dropped mend at -140 ps with a fanout violation. Round 1 at -145 ps
# beats the start but not the mend.
make_case dropped_round1 "${mend_dropped[@]}" "round1/func_slow:target_tns=-145.000"
run_pass dropped_round1 stub 30
check_pass dropped_round1 "$mend_round|$start_round1" "$mend_judged|$round1_by_start" \
    "mend reject:|round1 keep:" "round1"

make_case dropped_round2 "${mend_dropped[@]}" "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-145.000"
run_pass dropped_round2 stub 30
check_pass dropped_round2 "$mend_round|$start_round1|$round2" "$mend_judged|$round1_by_start|$round2_by_start" \
    "mend reject:|round1 reject:|round2 keep:" "round1 round2"

make_case dropped_time "${mend_dropped[@]}" "round1/func_slow:target_tns=-160.000"
run_pass dropped_time stub 0
check_pass dropped_time "$mend_round|$start_round1" "$mend_judged|$round1_by_start" \
    "mend reject:|round1 reject:|round2 left out for time" ""

# A mend that clears nothing and loses target TNS is dropped too
make_case dropped_clean "mend/func_slow:clock_slew_violations=2" "mend/func_slow:target_tns=-151.700" \
    "round1/func_slow:target_tns=-145.000"
run_pass dropped_clean stub 30
check_pass dropped_clean "$mend_round|$start_round1" "$mend_judged|$round1_by_start" \
    "mend reject:|round1 keep:" "round1"

# No mend edits: no mend verdict, and round 1 from the start
make_case none_round1 "round1/func_slow:target_tns=-145.000"
run_pass none_round1 stub 30 mend=none
check_pass none_round1 "$mend_round|$start_round1" "$round1_by_start" "round1 keep:" "round1"

make_case none_round2 "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-145.000"
run_pass none_round2 stub 30 mend=none
check_pass none_round2 "$mend_round|$start_round1|$round2" "$round1_by_start|$round2_by_start" \
    "round1 reject:|round2 keep:" "round1 round2"

make_case none_time "round1/func_slow:target_tns=-160.000"
run_pass none_time stub 0 mend=none
check_pass none_time "$mend_round|$start_round1" "$round1_by_start" "round1 reject:|round2 left out for time" ""

make_case none_no_edits
run_pass none_no_edits stub 30 mend=none round1=none
check_pass none_no_edits "$mend_round|$start_round1" "" "" ""

# Time left for round 2. The pass has used 35 minutes of 30 in the first
# case. In the second, round 1 ends at 25 minutes but took 20, so a round
# like it cannot end within 30. In the third, round 1 ends at 20 minutes of
# 45 after 10, which leaves room.
make_case time_spent "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-130.000"
run_pass time_spent stub 30 mend=20 round1=15
check_pass time_spent "$mend_round|$mend_round1" "$mend_judged|$round1_by_mend" \
    "mend keep:|round1 reject:|round2 left out for time" "mend"

make_case time_long_round "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-130.000"
run_pass time_long_round stub 30 mend=5 round1=20
check_pass time_long_round "$mend_round|$mend_round1" "$mend_judged|$round1_by_mend" \
    "mend keep:|round1 reject:|round2 left out for time" "mend"

make_case time_room "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-130.000"
run_pass time_room stub 45 mend=10 round1=10
check_pass time_room "$mend_round|$mend_round1|$round2" "$mend_judged|$round1_by_mend|$round2_by_mend" \
    "mend keep:|round1 reject:|round2 keep:" "mend round1 round2"

# Start of the pass: extracted, measured and exported once, with the
# reference written from that export
expect start.steps \
    "$(for kind in extract measure_all route_limits export_all write_reference; do echo "$kind $(calls kept_round2 "$kind")"; done | paste -sd';')" \
    "extract input.odb start.spef;measure_all input.odb start.spef start;route_limits start;export_all route input.odb start.spef start_export;write_reference start_export/snapshot reference"

# The pass's own route_round over stubbed steps. A round on the mended
# result exports it, a round on the start solves on the start's export, and
# every solve uses the one reference.
make_case real_kept "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-130.000"
run_pass real_kept real 30
check_pass real_kept - "$mend_judged|$round1_by_mend|$round2_by_mend" \
    "mend keep:|round1 reject:|round2 keep:" "mend round1 round2"
expect real_kept.mend "$(calls real_kept mend_clock_nets)" "input.odb start.spef mend start_export/snapshot"
expect real_kept.exports "$(calls real_kept export_all)" \
    "route input.odb start.spef start_export|route mend/edited.odb mend/edited.spef round1|route round1/edited.odb round1/edited.spef round2"
expect real_kept.limits "$(calls real_kept route_limits)" "start|mend/edited|round1/edited"
expect real_kept.solves "$(calls real_kept solve)" "round1 reference|round2 reference"
expect real_kept.applies "$(calls real_kept route_apply | sed 's/ [^ |]*\.changes / /g')" \
    "input.odb mend/edited.odb mend|mend/edited.odb round1/edited.odb round1|round1/edited.odb round2/edited.odb round2"
expect real_kept.reference "$(calls real_kept write_reference)" "start_export/snapshot reference"

make_case real_carried "${mend_carried[@]}" "round1/func_slow:target_tns=-140.000" "round1/func_slow:clock_slew_violations=1"
run_pass real_carried real 30
check_pass real_carried - "$mend_judged|$round1_by_start" \
    "mend reject:|mend carried into round 1|round1 keep:" "mend round1"
expect real_carried.exports "$(calls real_carried export_all)" \
    "route input.odb start.spef start_export|route mend/edited.odb mend/edited.spef round1"
expect real_carried.applies "$(calls real_carried route_apply | sed 's/ [^ |]*\.changes / /g')" \
    "input.odb mend/edited.odb mend|mend/edited.odb round1/edited.odb round1"

make_case real_dropped "${mend_dropped[@]}" "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-145.000"
run_pass real_dropped real 30
check_pass real_dropped - "$mend_judged|$round1_by_start|$round2_by_start" \
    "mend reject:|round1 reject:|round2 keep:" "round1 round2"
expect real_dropped.exports "$(calls real_dropped export_all)" \
    "route input.odb start.spef start_export|route round1/edited.odb round1/edited.spef round2"
if cmp -s "$out/real_dropped/work/route/start_export/snapshot" "$out/real_dropped/work/route/round1/snapshot"; then
    pass real_dropped.snapshot "round1 solves on the start's export"
else
    fail real_dropped.snapshot "round1/snapshot is not the start's export"
fi
expect real_dropped.solves "$(calls real_dropped solve)" "round1 reference|round2 reference"

make_case real_none "round1/func_slow:target_tns=-145.000"
run_pass real_none real 30 mend=none
check_pass real_none - "$round1_by_start" "round1 keep:" "round1"
expect real_none.exports "$(calls real_none export_all)" "route input.odb start.spef start_export"
expect real_none.applies "$(calls real_none route_apply | sed 's/ [^ |]*\.changes / /g')" \
    "input.odb round1/edited.odb round1"

# Stop the pass, writing no result, when a step of a round cannot run
stopped_case() {
    local name=$1 wanted=$2 status
    status=$(cat "$out/$name/status")
    if [ "$status" != 0 ] && [ ! -f "$out/$name/results/tool_route/6_final.odb" ] \
            && grep -q -- "$wanted" "$out/$name/stdout" "$out/$name/stderr"; then
        pass "$name.stopped" "exit $status: $wanted"
    else
        fail "$name.stopped" "exit $status, tool_route $( [ -f "$out/$name/results/tool_route/6_final.odb" ] && echo written || echo absent), no '$wanted'"
    fi
}

make_case fail_mend_measure "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000"
fail_measure=mend/edited run_pass fail_mend_measure real 30
stopped_case fail_mend_measure "stub measure_all: measure of .*mend/edited failed"

make_case fail_round_measure "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000"
fail_measure=round1/edited run_pass fail_round_measure real 30
stopped_case fail_round_measure "stub measure_all: measure of .*round1/edited failed"

make_case fail_engine "round1/func_slow:target_tns=-145.000"
fail_solve=1 run_pass fail_engine real 30 mend=none
stopped_case fail_engine "the engine wrote no change list"

echo "route wiring: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
