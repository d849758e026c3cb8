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
for wanted in route_pass route_round route_apply solve exclude_rejected broken_hard_constraints worst_setup figure \
    judge_round rejection_reasons timing_only tns_only fewer_clock_violations clock_violation_count \
    mend_loss_within mend_decision step_time elapsed say; do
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

# Change list of a round, from the case's lists folder or one insert named
# after the round, with no record when the plan gives the round no edits.
# The engine stand-in and the mend stand-in both write through it.
cat >"$out/lists.sh" <<'EOF'
write_changes() {
    local file=$1 round=$2
    echo "qskew-changes 1 $design 0" >"$file"
    [ "$(awk -v round="$round" '$1 == round { print $2 }' "$case_dir/plan")" != none ] || return 0
    if [ -f "$case_dir/lists/$round" ]; then
        cat "$case_dir/lists/$round" >>"$file"
    else
        echo "insert u_${round}_buf BUFx4_ASAP7_75t_R u_${round}_ram/clk clknet_0 qskew_net_$round 10.0 20.0" >>"$file"
    fi
}
EOF

# Stand-in for the engine. It logs the snapshot it was given (by the
# database that was exported), its reference, its exclusion file and the
# names that file held at the time, and writes the round's list.
cat >"$out/engine" <<'EOF'
#!/bin/bash
set -u
source "$(dirname "$0")/lists.sh"
[ "${1:-}" = solve ] || { echo "stub engine: no solve command" >&2; exit 2; }
shift
snapshot="" reference="" changes="" predict="" report="" exclude=""
while [ $# -gt 0 ]; do
    case $1 in
        --snapshot) snapshot=$2 ;;
        --reference) reference=$2 ;;
        --changes) changes=$2 ;;
        --predict) predict=$2 ;;
        --report) report=$2 ;;
        --exclude) exclude=$2 ;;
        *) echo "stub engine: unknown argument $1" >&2; exit 2 ;;
    esac
    shift 2
done
round=$(basename "$(dirname "$changes")")
echo "engine $round snapshot=$(sed 's/^snapshot of //' "$snapshot") reference=$reference exclude=${exclude:--}" >>"$case_dir/calls.log"
if [ -n "$exclude" ]; then
    echo "excluded $round $(awk 'NR > 1 { print $2 }' "$exclude" | sort | paste -sd' ')" >>"$case_dir/calls.log"
fi
if [ -n "${fail_solve:-}" ]; then
    echo "$snapshot:1: stub engine refuses the snapshot" >&2
    exit 1
fi
write_changes "$changes" "$round"
: >"$predict"
echo "# unfixed endpoints of $design: 0" >"$report"
EOF
chmod +x "$out/engine"

# Stand-ins for every other step that runs openroad or the flow. Each one
# logs its arguments to the case's calls.log and writes small files where
# the pass reads them. The clock moves on by the case's tick at every
# reading, so that a fast and a slow machine can be played.
cat >"$out/stubs.sh" <<'EOF'
source "$out/lists.sh"

record() { echo "$*" >>"$case_dir/calls.log"; }

date() {
    if [ "$*" = +%s ]; then
        local now
        now=$(cat "$case_dir/clock")
        echo $((now + tick)) >"$case_dir/clock"
        echo "$now"
    else
        command date "$@"
    fi
}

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

# Write a scaled copy for each corner that QSKEW_RC_SCALE names, as the
# pass's extraction does
extract() {
    local corner
    record extract "$@"
    echo "parasitics of $1" >"$2"
    for corner in ${QSKEW_RC_SCALE:-}; do
        [[ $corner =~ ^[a-z]+$ ]] && echo "parasitics of $1 at $corner" >"$2.$corner"
    done
    return 0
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
flow_setting() { echo "stub_$1"; }

# Let the judge run, and stand in for the other Tcl calls. The round
# cases' start has the clock-net violations that the mend clears, which the
# start choice never leaves in a tool variant, so there the choice is
# replaced by one that keeps the tool variant. The start_* cases run the
# real one.
tclsh() {
    case ${2:-} in
        qskew::broken_bars)
            record broken_bars "$3" "$4"
            [ -z "${real_bars:-}" ] || command tclsh "$@"
            ;;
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

mend_clock_nets() {
    record mend_clock_nets "$@"
    write_changes "$3/mend.changes" "$(basename "$3")"
}

# The route apply script, as the pass's own route_apply calls it. The case's
# apply plan gives each round's outcome: ok, named:NAME,NAME (the apply
# names those records in QSKEW_REJECTED), none (a router crash that names
# nothing) or empty (a rejected file with no record).
openroad() {
    local script=${!#} dir round outcome name
    if [[ $script != */qskew_route_apply.tcl ]]; then
        echo "stub openroad: no stand-in for $script" >&2
        return 1
    fi
    dir=$(dirname "$QSKEW_OUT")
    round=$(basename "$dir")
    record route_apply "$QSKEW_ODB" "$QSKEW_OUT" "$round"
    outcome=$(awk -v round="$round" '$1 == round { print $2 }' "$case_dir/apply")
    case ${outcome:-ok} in
        ok)
            echo "database of $round" >"$QSKEW_OUT"
            awk '$1 == "insert" || $1 == "resize" || $1 == "remove" { print $2 }' "$QSKEW_CHANGES" >"$QSKEW_EDITED"
            echo "qskew_route_apply: routed"
            ;;
        named:*)
            [ -n "${QSKEW_REJECTED:-}" ] || { echo "stub openroad: no QSKEW_REJECTED"; return 1; }
            for name in $(tr ',' ' ' <<<"${outcome#named:}"); do
                echo "exclude $name line $(grep -n " $name " "$QSKEW_CHANGES" | cut -d: -f1 | head -n 1): qskew::apply: legalization failed: $name cannot be placed within 10 um" >>"$QSKEW_REJECTED"
            done
            echo "qskew_route_apply: qskew::apply: legalization failed"
            return 1
            ;;
        empty)
            [ -z "${QSKEW_REJECTED:-}" ] || : >"$QSKEW_REJECTED"
            echo "[ERROR DRT-0218] stub router stopped"
            return 1
            ;;
        none)
            echo "[ERROR DRT-1231] stub router stopped on a pin"
            return 1
            ;;
    esac
}
EOF

# A round in one piece: log what it starts from and the export it solves
# on, and write its routed result, or return 1 when its plan has no edits
cat >"$out/round_stub.sh" <<'EOF'
route_round() {
    local dir=$2 round given=fresh
    round=$(basename "$dir")
    mkdir -p "$dir"
    if [ -n "${7:-}" ]; then
        given=$(sed 's/^snapshot of //' "$7")
        cp "$7" "$dir/snapshot"
    elif [ "$6" = engine ]; then
        echo "snapshot of $3" >"$dir/snapshot"
    fi
    record route_round "$round" "$3" "$4" "$5" "$6" "export=$given"
    [ "$(awk -v round="$round" '$1 == round { print $2 }' "$case_dir/plan")" != none ] || return 1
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
# round1 to round5 or base, and SIDE and SCENE may be patterns. The start has
# two clock-net slew violations at func_slow, which the mend clears unless a
# setting puts them back.
make_case() {
    local name=$1
    shift
    local dir=$out/$name side folder scene role setting file corner
    rm -rf "$dir"
    for side in start mend round1 round2 round3 round4 round5 base; do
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
    mkdir -p "$dir/results/tool" "$dir/results/base" "$dir/lists"
    echo "database of the start" >"$dir/results/tool/6_final.odb"
    echo "constraints of the start" >"$dir/results/tool/6_final.sdc"
    echo "u_tree_buf" >"$dir/work/tool.edited"

    # Give the routed baseline its database, constraints and parasitics,
    # with a scaled copy for each corner as the measure step writes them
    echo "database of the baseline" >"$dir/results/base/6_final.odb"
    echo "constraints of the baseline" >"$dir/results/base/6_final.sdc"
    echo "parasitics of the baseline" >"$dir/work/measure/base.spef"
    for corner in slow fast typical; do
        echo "parasitics of the baseline at $corner" >"$dir/work/measure/base.spef.$corner"
    done
}

# Give a round of a case its own change list, one record an argument
write_list() {
    local name=$1 round=$2
    shift 2
    printf '%s\n' "$@" >"$out/$name/lists/$round"
}

# Run the real route_pass on a case in a strict shell, as the route step
# runs it. MODE is stub for a round in one piece or real for the pass's own
# route_round over stubbed steps. ROUND=none gives a round no edits,
# ROUND=apply:OUTCOME sets its apply's outcome, rounds=N sets
# QSKEW_ROUTE_ROUNDS (3 in the block's settings) and tick=S the seconds
# that each reading of the clock takes (1 by default). bars=real lets the
# real qskew::broken_bars choose the start, and rc_scale=SETTING sets
# QSKEW_RC_SCALE.
run_pass() {
    local name=$1 mode=$2
    shift 2
    local dir=$out/$name round setting rounds="" tick=1 real_bars="" rc_scale=""
    : >"$dir/plan"
    : >"$dir/apply"
    for setting in "$@"; do
        case $setting in
            rounds=*) rounds=${setting#rounds=} ;;
            tick=*) tick=${setting#tick=} ;;
            bars=real) real_bars=1 ;;
            rc_scale=*) rc_scale=${setting#rc_scale=} ;;
            *=none) echo "${setting%%=*} none" >>"$dir/plan" ;;
            *=apply:*) echo "${setting%%=*} ${setting#*=apply:}" >>"$dir/apply" ;;
            *) echo "route_wiring_check.sh: case $name has an unknown setting $setting" >&2; exit 2 ;;
        esac
    done
    echo 1000000 >"$dir/clock"
    : >"$dir/calls.log"

    # Choose the round stand-in outside the subshell, because the scene
    # list's loop variable is also called mode
    local round_file=$out/round_stub.sh
    [ "$mode" = real ] && round_file=/dev/null
    (
        set -euo pipefail
        export design case_dir=$dir tick real_bars
        export fail_solve=${fail_solve:-}
        root=$root
        results=$dir/results
        work=$dir/work
        cores=1
        source "$root/flow/$design/qskew.env"
        [ -z "$rounds" ] || QSKEW_ROUTE_ROUNDS=$rounds
        [ -z "$rc_scale" ] || QSKEW_RC_SCALE=$rc_scale
        source "$out/scenes.sh"
        measure_scenes=("${check_scenes[@]}")
        source "$out/functions.sh"
        source "$out/stubs.sh"
        source "$round_file"
        engine=$out/engine
        route_pass
        echo "route pass returned"
    ) >"$dir/stdout" 2>"$dir/stderr"
    echo $? >"$dir/status"
}

# Log lines of one kind with the case's paths cut short: the pass's input
# becomes input.odb, the routed baseline base.odb, and paths under
# work/route lose that prefix
calls() {
    local name=$1 kind=$2
    awk -v kind="$kind" '$1 == kind' "$out/$name/calls.log" | cut -d' ' -f2- |
        sed -e "s|$out/$name/results/tool/6_final.odb|input.odb|g" -e "s|$out/$name/results/base/6_final.odb|base.odb|g" \
            -e "s|$out/$name/work/route/||g" \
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

# Verdict lines with the judge's reasons and the excluded names cut off
verdicts() {
    sed -E -e 's/^((mend|round[0-9]+) (keep|reject):).*/\1/' -e 's/^((mend|round[0-9]+) apply failed).*/\1/' \
        "$out/$1/work/route/verdicts.txt" 2>/dev/null | paste -sd'|'
}

# Every check on a case's run, given the expected rounds with their inputs,
# the folders each round is judged against, the verdict lines, and the kept
# rounds, the last of which supplies the final database. A - leaves the
# rounds or the verdicts to the case's own checks.
check_pass() {
    local name=$1 rounds=$2 against=$3 verdict_lines=$4 kept=$5
    local dir=$out/$name route=$out/$name/work/route expected_odb got round expected_list

    if [ "$(cat "$dir/status")" = 0 ] && grep -qx "route pass returned" "$dir/stdout"; then
        pass "$name.status" "exit 0"
    else
        fail "$name.status" "exit $(cat "$dir/status"): $(tail -n 1 "$dir/stderr" | cut -c1-100)"
    fi

    [ "$rounds" = - ] || expect "$name.from" "$(calls "$name" route_round)" "$rounds"
    expect "$name.against" "$(calls "$name" judge)" "$against"

    # Accept the carry note after a rejected last round or its absence,
    # because the user guide does not say whether a round with no next round
    # is noted as carried
    if [ "$verdict_lines" != - ]; then
        got=$(verdicts "$name")
        round=${verdict_lines##*|}
        if [[ $round =~ ^round[0-9]+\ reject:$ ]] && [ "$got" = "$verdict_lines|${round% reject:} carried into the next round" ]; then
            pass "$name.verdicts" "$got"
        else
            expect "$name.verdicts" "$got" "$verdict_lines"
        fi
    fi

    got=$(paste -sd' ' "$route/kept.txt" 2>/dev/null)
    [ -f "$route/kept.txt" ] || got="no kept.txt"
    expect "$name.kept" "$got" "$kept"

    expected_list=""
    for round in $kept; do
        if [ -f "$dir/lists/$round" ]; then
            expected_list="$expected_list $(awk '$1 == "insert" || $1 == "resize" || $1 == "remove" { print $2 }' "$dir/lists/$round" | paste -sd' ')"
        else
            expected_list="$expected_list u_${round}_buf"
        fi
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

# The exclusion file of a case holds a version 1 header for the block, and
# then one record with a reason for each expected name and no other
check_exclusions() {
    local name=$1 expected=$2 file=$out/$1/work/route/exclude problem="" got
    if [ ! -f "$file" ]; then
        problem="no exclusion file"
    elif [ "$(head -n 1 "$file")" != "qskew-exclude 1 $design" ]; then
        problem="first line '$(head -n 1 "$file")'"
    elif awk 'NR > 1 && !/^exclude [^ ]+ [^ ].*$/' "$file" | grep -q .; then
        problem="a record without a name and a reason: $(awk 'NR > 1 && !/^exclude [^ ]+ [^ ].*$/' "$file" | head -n 1)"
    fi
    if [ -n "$problem" ]; then
        fail "$name.exclude" "$problem"
        return
    fi
    got=$(awk 'NR > 1 { print $2 }' "$file" | sort -u | paste -sd' ')
    expect "$name.exclude" "$got" "$expected"
}

# Inputs of each round as calls() prints them: database, parasitics,
# figures, kind, and the database whose export it solves on (fresh for a
# new export of its own input)
from_start="input.odb start.spef start"
from_mend="mend/edited.odb mend/edited.spef mend/edited"
mend_round="mend $from_start mend export=fresh"
start_round1="round1 $from_start engine export=input.odb"
mend_round1="round1 $from_mend engine export=fresh"
carried_round1="round1 $from_mend engine export=fresh"
on_round() { echo "$1 $2/edited.odb $2/edited.spef $2/edited engine export=${3:-fresh}"; }

# Folders each round is judged against, as start|result
mend_judged="start mend/edited"
by_start() { echo "start $1/edited"; }
by_mend() { echo "mend/edited $1/edited"; }
by_round() { echo "$2/edited $1/edited"; }

# Verdict lines of a round that the judge rejects and the pass carries
carried() { echo "$1 reject:|$1 carried into the next round"; }

source "$root/flow/$design/qskew.env"
echo "route wiring with QSKEW_ROUTE_ROUNDS=$QSKEW_ROUTE_ROUNDS, QSKEW_MEND_TNS_LOSS_PCT=$QSKEW_MEND_TNS_LOSS_PCT"
if [ "$QSKEW_ROUTE_ROUNDS" = 3 ]; then
    pass settings "QSKEW_ROUTE_ROUNDS=3, as the cases assume"
else
    fail settings "the cases assume QSKEW_ROUTE_ROUNDS=3 in flow/$design/qskew.env, which sets $QSKEW_ROUTE_ROUNDS"
fi

# Mends of each kind. The start's target TNS is -301.400 over alt_slow and
# func_slow, and 1% of the baseline's is 3.014 ps.
mend_kept=("mend/func_slow:target_tns=-140.000")
mend_clock=("mend/func_slow:target_tns=-152.700")
mend_carried=("mend/func_slow:target_tns=-190.200")
mend_dropped=("mend/func_slow:target_tns=-140.000" "mend/alt_fast:max_fanout_violations=1")

# A kept result breaks a hard constraint when a slow or fast hold WNS falls
# below the smaller of the 5 ps guard and the start's 0.310 ps. The judge
# keeps a positive hold loss, so these rounds are kept and the pass goes on.
breaks_hold=0.200

# Kept mend at -140 ps. Round 1 at -120 ps beats it and breaks nothing, so
# the pass stops there with rounds to spare.
make_case kept_round1 "${mend_kept[@]}" "round1/func_slow:target_tns=-120.000"
run_pass kept_round1 stub
check_pass kept_round1 "$mend_round|$mend_round1" "$mend_judged|$(by_mend round1)" \
    "mend keep:|round1 keep:" "mend round1"

# Round 1 at -145 ps loses to the mend and is carried. Round 2 solves on a
# fresh export of round 1's result, is judged against the mend, and keeps
# round 1's edits with its own.
make_case kept_round2 "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-130.000"
run_pass kept_round2 stub
check_pass kept_round2 "$mend_round|$mend_round1|$(on_round round2 round1)" \
    "$mend_judged|$(by_mend round1)|$(by_mend round2)" "mend keep:|$(carried round1)|round2 keep:" "mend round1 round2"

make_case kept_rejected "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" \
    "round2/func_slow:target_tns=-148.000" "round3/func_slow:target_tns=-147.000" "round4/func_slow:target_tns=-120.000"
run_pass kept_rejected stub
check_pass kept_rejected "$mend_round|$mend_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$mend_judged|$(by_mend round1)|$(by_mend round2)|$(by_mend round3)" \
    "mend keep:|$(carried round1)|$(carried round2)|round3 reject:" "mend"

make_case kept_no_edits "${mend_kept[@]}"
run_pass kept_no_edits stub round1=none
check_pass kept_no_edits "$mend_round|$mend_round1" "$mend_judged" "mend keep:" "mend"

# A kept round 1 that breaks a hard constraint is followed by round 2 on
# its own export, and round 2 breaks none
make_case kept_break "${mend_kept[@]}" "round1/func_slow:target_tns=-130.000" "round1/func_fast:hold_wns=$breaks_hold" \
    "round2/func_slow:target_tns=-125.000"
run_pass kept_break stub
check_pass kept_break "$mend_round|$mend_round1|$(on_round round2 round1)" \
    "$mend_judged|$(by_mend round1)|$(by_round round2 round1)" "mend keep:|round1 keep:|round2 keep:" "mend round1 round2"

# Mend kept for the clock network: round 1 at -151.7 ps beats the mend's
# -303.400 total but not the start's -301.400
make_case clock_round1 "${mend_clock[@]}" "round1/func_slow:target_tns=-151.700"
run_pass clock_round1 stub
check_pass clock_round1 "$mend_round|$mend_round1" "$mend_judged|$(by_mend round1)" \
    "mend reject:|mend kept for the clock network|round1 keep:" "mend round1"

make_case clock_round2 "${mend_clock[@]}" "round1/func_slow:target_tns=-153.700" "round2/func_slow:target_tns=-151.700"
run_pass clock_round2 stub
check_pass clock_round2 "$mend_round|$mend_round1|$(on_round round2 round1)" "$mend_judged|$(by_mend round1)|$(by_mend round2)" \
    "mend reject:|mend kept for the clock network|$(carried round1)|round2 keep:" "mend round1 round2"

make_case clock_rejected "${mend_clock[@]}" "round1/func_slow:target_tns=-153.700" \
    "round2/func_slow:target_tns=-153.000" "round3/func_slow:target_tns=-154.000"
run_pass clock_rejected stub
check_pass clock_rejected "$mend_round|$mend_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$mend_judged|$(by_mend round1)|$(by_mend round2)|$(by_mend round3)" \
    "mend reject:|mend kept for the clock network|$(carried round1)|$(carried round2)|round3 reject:" "mend"

# Carried mend: round 1 with one clock-net violation back beats the start
# but not the mend. A rejected round 1 is carried too, so round 2 solves on
# round 1's result, which holds the mend's edits, and is judged against the
# start. Kept, it keeps the mend, round 1 and its own edits.
make_case carried_round1 "${mend_carried[@]}" "round1/func_slow:target_tns=-140.000" \
    "round1/func_slow:clock_slew_violations=1"
run_pass carried_round1 stub
check_pass carried_round1 "$mend_round|$carried_round1" "$mend_judged|$(by_start round1)" \
    "mend reject:|mend carried into round 1|round1 keep:" "mend round1"

make_case carried_round2 "${mend_carried[@]}" "round1/func_slow:target_tns=-170.000" \
    "round2/func_slow:target_tns=-140.000" "round2/func_slow:clock_slew_violations=1"
run_pass carried_round2 stub
check_pass carried_round2 "$mend_round|$carried_round1|$(on_round round2 round1)" \
    "$mend_judged|$(by_start round1)|$(by_start round2)" \
    "mend reject:|mend carried into round 1|$(carried round1)|round2 keep:" "mend round1 round2"

make_case carried_rejected "${mend_carried[@]}" "round1/func_slow:target_tns=-170.000" \
    "round2/func_slow:target_tns=-165.000" "round3/func_slow:target_tns=-160.000"
run_pass carried_rejected stub
check_pass carried_rejected "$mend_round|$carried_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$mend_judged|$(by_start round1)|$(by_start round2)|$(by_start round3)" \
    "mend reject:|mend carried into round 1|$(carried round1)|$(carried round2)|round3 reject:" ""

make_case carried_hold "mend/func_fast:hold_wns=-1.450" "mend/func_fast:hold_violations=3" \
    "round1/func_slow:target_tns=-140.000" "round1/func_slow:clock_slew_violations=1"
run_pass carried_hold stub
check_pass carried_hold "$mend_round|$carried_round1" "$mend_judged|$(by_start round1)" \
    "mend reject:|mend carried into round 1|round1 keep:" "mend round1"

make_case carried_no_edits "${mend_carried[@]}"
run_pass carried_no_edits stub round1=none
check_pass carried_no_edits "$mend_round|$carried_round1" "$mend_judged" "mend reject:|mend carried into round 1" ""

# Dropped mend at -140 ps with a fanout violation. Round 1 at -145 ps
# beats the start but not the mend.
make_case dropped_round1 "${mend_dropped[@]}" "round1/func_slow:target_tns=-145.000"
run_pass dropped_round1 stub
check_pass dropped_round1 "$mend_round|$start_round1" "$mend_judged|$(by_start round1)" \
    "mend reject:|round1 keep:" "round1"

make_case dropped_round2 "${mend_dropped[@]}" "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-145.000"
run_pass dropped_round2 stub
check_pass dropped_round2 "$mend_round|$start_round1|$(on_round round2 round1)" "$mend_judged|$(by_start round1)|$(by_start round2)" \
    "mend reject:|$(carried round1)|round2 keep:" "round1 round2"

make_case dropped_rejected "${mend_dropped[@]}" "round1/func_slow:target_tns=-160.000" \
    "round2/func_slow:target_tns=-155.000" "round3/func_slow:target_tns=-152.000"
run_pass dropped_rejected stub
check_pass dropped_rejected "$mend_round|$start_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$mend_judged|$(by_start round1)|$(by_start round2)|$(by_start round3)" \
    "mend reject:|$(carried round1)|$(carried round2)|round3 reject:" ""

# A mend that clears nothing and loses target TNS is dropped too
make_case dropped_clean "mend/func_slow:clock_slew_violations=2" "mend/func_slow:target_tns=-151.700" \
    "round1/func_slow:target_tns=-145.000"
run_pass dropped_clean stub
check_pass dropped_clean "$mend_round|$start_round1" "$mend_judged|$(by_start round1)" \
    "mend reject:|round1 keep:" "round1"

# No mend edits: no mend verdict, and round 1 from the start
make_case none_round1 "round1/func_slow:target_tns=-145.000"
run_pass none_round1 stub mend=none
check_pass none_round1 "$mend_round|$start_round1" "$(by_start round1)" "round1 keep:" "round1"

# Round 1 at -160 ps loses to the start and is carried. Round 2 solves on a
# fresh export of its result, is judged against the start, and keeps both
# rounds, with round 2's database as the result.
make_case none_round2 "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-145.000"
run_pass none_round2 stub mend=none
check_pass none_round2 "$mend_round|$start_round1|$(on_round round2 round1)" "$(by_start round1)|$(by_start round2)" \
    "$(carried round1)|round2 keep:" "round1 round2"

# Two carried rounds chain, and the third, judged against the start, keeps
# all three
make_case chain_kept "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-155.000" \
    "round3/func_slow:target_tns=-145.000"
run_pass chain_kept stub mend=none
check_pass chain_kept "$mend_round|$start_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$(by_start round1)|$(by_start round2)|$(by_start round3)" "$(carried round1)|$(carried round2)|round3 keep:" \
    "round1 round2 round3"

# A chain that runs out of rounds leaves the start, and none of its edits
make_case none_rejected "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-155.000" \
    "round3/func_slow:target_tns=-151.000"
run_pass none_rejected stub mend=none
check_pass none_rejected "$mend_round|$start_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$(by_start round1)|$(by_start round2)|$(by_start round3)" "$(carried round1)|$(carried round2)|round3 reject:" ""

# A round with no edits after a carried one ends the rounds, since the start
# breaks nothing, and the chain is dropped
make_case none_carried_empty "round1/func_slow:target_tns=-160.000"
run_pass none_carried_empty stub mend=none round2=none
check_pass none_carried_empty "$mend_round|$start_round1|$(on_round round2 round1)" "$(by_start round1)" \
    "$(carried round1)" ""

make_case none_no_edits
run_pass none_no_edits stub mend=none round1=none
check_pass none_no_edits "$mend_round|$start_round1" "" "" ""

# Every kept round breaks hold, so exactly three rounds run, each on the
# export of the one before
make_case none_break_all "round1/func_slow:target_tns=-145.000" "round1/func_fast:hold_wns=$breaks_hold" \
    "round2/func_slow:target_tns=-140.000" "round2/func_fast:hold_wns=$breaks_hold" \
    "round3/func_slow:target_tns=-135.000" "round3/func_fast:hold_wns=$breaks_hold" \
    "round4/func_slow:target_tns=-130.000"
run_pass none_break_all stub mend=none
check_pass none_break_all "$mend_round|$start_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$(by_start round1)|$(by_round round2 round1)|$(by_round round3 round2)" "round1 keep:|round2 keep:|round3 keep:" \
    "round1 round2 round3"

# A round with no edits after a kept round that breaks hold is neither kept
# nor rejected, and the pass goes on from the kept round's export
make_case none_empty_after_break "round1/func_slow:target_tns=-145.000" "round1/func_fast:hold_wns=$breaks_hold" \
    "round3/func_slow:target_tns=-140.000"
run_pass none_empty_after_break stub mend=none round2=none
check_pass none_empty_after_break \
    "$mend_round|$start_round1|$(on_round round2 round1)|$(on_round round3 round1 round1/edited.odb)" \
    "$(by_start round1)|$(by_round round3 round1)" "round1 keep:|round3 keep:" "round1 round3"

# A round rejected against a kept round 1 that breaks hold is carried, and
# round 3 on its result is judged against round 1, whether it is kept or
# rejected
make_case break_carried "round1/func_slow:target_tns=-145.000" "round1/func_fast:hold_wns=$breaks_hold" \
    "round2/func_slow:target_tns=-150.000" "round3/func_slow:target_tns=-140.000"
run_pass break_carried stub mend=none
check_pass break_carried "$mend_round|$start_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$(by_start round1)|$(by_round round2 round1)|$(by_round round3 round1)" "round1 keep:|$(carried round2)|round3 keep:" \
    "round1 round2 round3"

make_case break_carried_rejected "round1/func_slow:target_tns=-145.000" "round1/func_fast:hold_wns=$breaks_hold" \
    "round2/func_slow:target_tns=-150.000" "round3/func_slow:target_tns=-147.000"
run_pass break_carried_rejected stub mend=none
check_pass break_carried_rejected "$mend_round|$start_round1|$(on_round round2 round1)|$(on_round round3 round2)" \
    "$(by_start round1)|$(by_round round2 round1)|$(by_round round3 round1)" "round1 keep:|$(carried round2)|round3 reject:" \
    "round1"

# A round with no edits inside a chain leaves the carried database in place
# while round 1 breaks hold, so round 4 solves on round 2's result through
# round 3's export and keeps round 2 with its own edits
make_case break_carried_empty "round1/func_slow:target_tns=-145.000" "round1/func_fast:hold_wns=$breaks_hold" \
    "round2/func_slow:target_tns=-150.000" "round4/func_slow:target_tns=-140.000"
run_pass break_carried_empty stub mend=none round3=none rounds=4
check_pass break_carried_empty \
    "$mend_round|$start_round1|$(on_round round2 round1)|$(on_round round3 round2)|$(on_round round4 round2 round2/edited.odb)" \
    "$(by_start round1)|$(by_round round2 round1)|$(by_round round4 round1)" "round1 keep:|$(carried round2)|round4 keep:" \
    "round1 round2 round4"

# A setup WNS that stays positive but falls below the baseline's worst
# setup slack (4 ps here) breaks a hard constraint that the judge does not see
make_case setup_break "base/*:setup_wns=4.000" "start/func_fast:setup_wns=8.000" \
    "round1/func_slow:target_tns=-145.000" "round1/func_fast:setup_wns=3.500" \
    "round2/func_slow:target_tns=-140.000" "round2/func_fast:setup_wns=4.500"
run_pass setup_break stub mend=none
check_pass setup_break "$mend_round|$start_round1|$(on_round round2 round1)" \
    "$(by_start round1)|$(by_round round2 round1)" "round1 keep:|round2 keep:" "round1 round2"

# QSKEW_ROUTE_ROUNDS alone sets how many rounds may run
make_case rounds_one "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-145.000"
run_pass rounds_one stub mend=none rounds=1
check_pass rounds_one "$mend_round|$start_round1" "$(by_start round1)" "round1 reject:" ""

make_case rounds_one_break "round1/func_slow:target_tns=-145.000" "round1/func_fast:hold_wns=$breaks_hold" \
    "round2/func_slow:target_tns=-140.000"
run_pass rounds_one_break stub mend=none rounds=1
check_pass rounds_one_break "$mend_round|$start_round1" "$(by_start round1)" "round1 keep:" "round1"

make_case rounds_five "${mend_kept[@]}" "round[1-5]/func_slow:target_tns=-145.000"
run_pass rounds_five stub rounds=5
check_pass rounds_five \
    "$mend_round|$mend_round1|$(on_round round2 round1)|$(on_round round3 round2)|$(on_round round4 round3)|$(on_round round5 round4)" \
    "$mend_judged|$(by_mend round1)|$(by_mend round2)|$(by_mend round3)|$(by_mend round4)|$(by_mend round5)" \
    "mend keep:|$(carried round1)|$(carried round2)|$(carried round3)|$(carried round4)|round5 reject:" "mend"

# Start of the pass: extracted, measured and exported once, with the
# reference written from that export
expect start.steps \
    "$(for kind in extract measure_all route_limits export_all write_reference; do echo "$kind $(calls kept_round2 "$kind")"; done | paste -sd';')" \
    "extract input.odb start.spef;measure_all input.odb start.spef start;route_limits start;export_all route input.odb start.spef start_export;write_reference start_export/snapshot reference"

# The pass's own route_round over stubbed steps. A round on the mended
# result exports it, a round on the start solves on the start's export, a
# round after a rejected one exports the rejected round's routed result with
# its own parasitics and figures, and every solve uses the one reference.
make_case real_kept "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-130.000"
run_pass real_kept real
check_pass real_kept - "$mend_judged|$(by_mend round1)|$(by_mend round2)" \
    "mend keep:|$(carried round1)|round2 keep:" "mend round1 round2"
expect real_kept.mend "$(calls real_kept mend_clock_nets)" "input.odb start.spef mend start_export/snapshot"
expect real_kept.exports "$(calls real_kept export_all)" \
    "route input.odb start.spef start_export|route mend/edited.odb mend/edited.spef round1|route round1/edited.odb round1/edited.spef round2"
expect real_kept.limits "$(calls real_kept route_limits)" "start|mend/edited|round1/edited"
expect real_kept.solves "$(calls real_kept engine)" \
    "round1 snapshot=mend/edited.odb reference=reference exclude=-|round2 snapshot=round1/edited.odb reference=reference exclude=-"
expect real_kept.applies "$(calls real_kept route_apply)" \
    "input.odb mend/edited.odb mend|mend/edited.odb round1/edited.odb round1|round1/edited.odb round2/edited.odb round2"
expect real_kept.reference "$(calls real_kept write_reference)" "start_export/snapshot reference"

# Two rounds carried after a kept mend, each exported in turn, and a third
# that beats the mend keeps all three
make_case real_chain "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" "round2/func_slow:target_tns=-148.000" \
    "round3/func_slow:target_tns=-130.000"
run_pass real_chain real
check_pass real_chain - "$mend_judged|$(by_mend round1)|$(by_mend round2)|$(by_mend round3)" \
    "mend keep:|$(carried round1)|$(carried round2)|round3 keep:" "mend round1 round2 round3"
expect real_chain.exports "$(calls real_chain export_all)" \
    "route input.odb start.spef start_export|route mend/edited.odb mend/edited.spef round1|route round1/edited.odb round1/edited.spef round2|route round2/edited.odb round2/edited.spef round3"
expect real_chain.solves "$(calls real_chain engine)" \
    "round1 snapshot=mend/edited.odb reference=reference exclude=-|round2 snapshot=round1/edited.odb reference=reference exclude=-|round3 snapshot=round2/edited.odb reference=reference exclude=-"
expect real_chain.applies "$(calls real_chain route_apply)" \
    "input.odb mend/edited.odb mend|mend/edited.odb round1/edited.odb round1|round1/edited.odb round2/edited.odb round2|round2/edited.odb round3/edited.odb round3"
expect real_chain.reference "$(calls real_chain write_reference)" "start_export/snapshot reference"

make_case real_carried "${mend_carried[@]}" "round1/func_slow:target_tns=-140.000" "round1/func_slow:clock_slew_violations=1"
run_pass real_carried real
check_pass real_carried - "$mend_judged|$(by_start round1)" \
    "mend reject:|mend carried into round 1|round1 keep:" "mend round1"
expect real_carried.exports "$(calls real_carried export_all)" \
    "route input.odb start.spef start_export|route mend/edited.odb mend/edited.spef round1"
expect real_carried.applies "$(calls real_carried route_apply)" \
    "input.odb mend/edited.odb mend|mend/edited.odb round1/edited.odb round1"

make_case real_carried_round2 "${mend_carried[@]}" "round1/func_slow:target_tns=-170.000" \
    "round2/func_slow:target_tns=-140.000" "round2/func_slow:clock_slew_violations=1"
run_pass real_carried_round2 real
check_pass real_carried_round2 - "$mend_judged|$(by_start round1)|$(by_start round2)" \
    "mend reject:|mend carried into round 1|$(carried round1)|round2 keep:" "mend round1 round2"
expect real_carried_round2.exports "$(calls real_carried_round2 export_all)" \
    "route input.odb start.spef start_export|route mend/edited.odb mend/edited.spef round1|route round1/edited.odb round1/edited.spef round2"
expect real_carried_round2.applies "$(calls real_carried_round2 route_apply)" \
    "input.odb mend/edited.odb mend|mend/edited.odb round1/edited.odb round1|round1/edited.odb round2/edited.odb round2"

make_case real_dropped "${mend_dropped[@]}" "round1/func_slow:target_tns=-160.000" "round2/func_slow:target_tns=-145.000"
run_pass real_dropped real
check_pass real_dropped - "$mend_judged|$(by_start round1)|$(by_start round2)" \
    "mend reject:|$(carried round1)|round2 keep:" "round1 round2"
expect real_dropped.exports "$(calls real_dropped export_all)" \
    "route input.odb start.spef start_export|route round1/edited.odb round1/edited.spef round2"
expect real_dropped.limits "$(calls real_dropped route_limits)" "start|round1/edited"
expect real_dropped.solves "$(calls real_dropped engine)" \
    "round1 snapshot=input.odb reference=reference exclude=-|round2 snapshot=round1/edited.odb reference=reference exclude=-"
expect real_dropped.applies "$(calls real_dropped route_apply)" \
    "input.odb mend/edited.odb mend|input.odb round1/edited.odb round1|round1/edited.odb round2/edited.odb round2"
expect real_dropped.reference "$(calls real_dropped write_reference)" "start_export/snapshot reference"

# Three rejected rounds: the first two results are exported for the next
# round, and the start is the result
make_case real_rejected "round[1-3]/func_slow:target_tns=-160.000"
run_pass real_rejected real mend=none
check_pass real_rejected - "$(by_start round1)|$(by_start round2)|$(by_start round3)" \
    "$(carried round1)|$(carried round2)|round3 reject:" ""
expect real_rejected.exports "$(calls real_rejected export_all)" \
    "route input.odb start.spef start_export|route round1/edited.odb round1/edited.spef round2|route round2/edited.odb round2/edited.spef round3"
expect real_rejected.applies "$(calls real_rejected route_apply)" \
    "input.odb round1/edited.odb round1|round1/edited.odb round2/edited.odb round2|round2/edited.odb round3/edited.odb round3"

make_case real_none "round1/func_slow:target_tns=-145.000"
run_pass real_none real mend=none
check_pass real_none - "$(by_start round1)" "round1 keep:" "round1"
expect real_none.exports "$(calls real_none export_all)" "route input.odb start.spef start_export"
expect real_none.applies "$(calls real_none route_apply)" "input.odb round1/edited.odb round1"

make_case real_break "round1/func_slow:target_tns=-145.000" "round1/func_fast:hold_wns=$breaks_hold" \
    "round2/func_slow:target_tns=-140.000"
run_pass real_break real mend=none
check_pass real_break - "$(by_start round1)|$(by_round round2 round1)" "round1 keep:|round2 keep:" "round1 round2"
expect real_break.exports "$(calls real_break export_all)" \
    "route input.odb start.spef start_export|route round1/edited.odb round1/edited.spef round2"
expect real_break.limits "$(calls real_break route_limits)" "start|round1/edited"
expect real_break.solves "$(calls real_break engine)" \
    "round1 snapshot=input.odb reference=reference exclude=-|round2 snapshot=round1/edited.odb reference=reference exclude=-"

# An earlier round's change list on the same database is not routed again,
# and counts as a rejected round. The database stays the same only after a
# failed apply, and a failure that names nothing excludes nothing from a
# list without an insert or a resize, so the engine gives that list again.
make_case same_list "round[1-3]/func_slow:target_tns=-145.000"
for round in round1 round2 round3; do
    write_list same_list "$round" "remove u_same_old BUFx4_ASAP7_75t_R clknet_0 clknet_5" \
        "move u_same_gate/CLK clknet_0 clknet_1"
done
run_pass same_list real mend=none round1=apply:none
check_pass same_list - "" - ""
check_exclusions same_list ""
expect same_list.applies "$(calls same_list route_apply)" "input.odb round1/edited.odb round1"
expect same_list.solves "$(calls same_list engine)" \
    "round1 snapshot=input.odb reference=reference exclude=-|round2 snapshot=input.odb reference=reference exclude=exclude|round3 snapshot=input.odb reference=reference exclude=exclude"
expect same_list.exports "$(calls same_list export_all)" "route input.odb start.spef start_export"
got=$(verdicts same_list)
if [[ $got =~ ^"round1 apply failed|round2 rejected: the same change list as round1 on the same database|round3 rejected: the same change list as round"[12]" on the same database"$ ]]; then
    pass same_list.verdicts "$got"
else
    fail same_list.verdicts "got '$got', expected round 1's apply failed and rounds 2 and 3 refused as the same change list"
fi

# The same list on a carried result is on another database, so it is routed
make_case same_list_carried "round[1-3]/func_slow:target_tns=-160.000"
for round in round1 round2 round3; do
    write_list same_list_carried "$round" "insert u_same_buf BUFx4_ASAP7_75t_R u_ram/clk clknet_0 qskew_net_same 10.0 20.0"
done
run_pass same_list_carried real mend=none
check_pass same_list_carried - "$(by_start round1)|$(by_start round2)|$(by_start round3)" \
    "$(carried round1)|$(carried round2)|round3 reject:" ""
expect same_list_carried.applies "$(calls same_list_carried route_apply)" \
    "input.odb round1/edited.odb round1|round1/edited.odb round2/edited.odb round2|round2/edited.odb round3/edited.odb round3"

# A failed apply that names records: each name goes into the pass's
# exclusion file, whatever else the list held, and every solve after the
# first failure gets that file. Round 3 is kept from the start.
make_case exclude_named "round3/func_slow:target_tns=-145.000"
write_list exclude_named round1 "insert u_round1_buf BUFx4_ASAP7_75t_R u_round1_ram/clk clknet_0 qskew_net_1 10.0 20.0" \
    "resize u_round1_drv BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R"
write_list exclude_named round2 "insert u_round2_buf BUFx4_ASAP7_75t_R u_round2_ram/clk clknet_0 qskew_net_2 10.0 20.0" \
    "resize u_round2_drv BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R" "move u_round2_gate/CLK clknet_0 clknet_1"
run_pass exclude_named real mend=none round1=apply:named:u_round1_buf round2=apply:named:u_round2_drv
check_pass exclude_named - "$(by_start round3)" "round1 apply failed|round2 apply failed|round3 keep:" "round3"
check_exclusions exclude_named "u_round1_buf u_round2_drv"
expect exclude_named.solves "$(calls exclude_named engine)" \
    "round1 snapshot=input.odb reference=reference exclude=-|round2 snapshot=input.odb reference=reference exclude=exclude|round3 snapshot=input.odb reference=reference exclude=exclude"
expect exclude_named.excluded "$(calls exclude_named excluded)" "round2 u_round1_buf|round3 u_round1_buf u_round2_drv"
expect exclude_named.applies "$(calls exclude_named route_apply)" \
    "input.odb round1/edited.odb round1|input.odb round2/edited.odb round2|input.odb round3/edited.odb round3"
expect exclude_named.noted "$(grep -c -e '^round1 apply failed.*u_round1_buf' -e '^round2 apply failed.*u_round2_drv' \
    "$out/exclude_named/work/route/verdicts.txt" 2>/dev/null)" 2

# A failed apply that names no record, with no rejected file or an empty
# one, excludes every insert and resize of its list and nothing else
for outcome in none empty; do
    name=exclude_$outcome
    make_case "$name" "round2/func_slow:target_tns=-145.000"
    write_list "$name" round1 "insert u_round1_buf BUFx4_ASAP7_75t_R u_round1_ram/clk clknet_0 qskew_net_1 10.0 20.0" \
        "resize u_round1_drv BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R" "remove u_round1_old BUFx4_ASAP7_75t_R clknet_0 clknet_5" \
        "move u_round1_gate/CLK clknet_0 clknet_1"
    run_pass "$name" real mend=none round1=apply:$outcome
    check_pass "$name" - "$(by_start round2)" "round1 apply failed|round2 keep:" "round2"
    check_exclusions "$name" "u_round1_buf u_round1_drv"
    expect "$name.solves" "$(calls "$name" engine)" \
        "round1 snapshot=input.odb reference=reference exclude=-|round2 snapshot=input.odb reference=reference exclude=exclude"
    expect "$name.excluded" "$(calls "$name" excluded)" "round2 u_round1_buf u_round1_drv"
done

# A failed apply on a carried result leaves that result in place. Round 3
# solves on round 1's result again through round 2's export, without round
# 2's record, and when kept it keeps round 1 and not round 2.
make_case exclude_carried "round1/func_slow:target_tns=-160.000" "round3/func_slow:target_tns=-145.000"
run_pass exclude_carried real mend=none round2=apply:named:u_round2_buf
check_pass exclude_carried - "$(by_start round1)|$(by_start round3)" \
    "$(carried round1)|round2 apply failed|round3 keep:" "round1 round3"
check_exclusions exclude_carried "u_round2_buf"
expect exclude_carried.exports "$(calls exclude_carried export_all)" \
    "route input.odb start.spef start_export|route round1/edited.odb round1/edited.spef round2"
expect exclude_carried.solves "$(calls exclude_carried engine)" \
    "round1 snapshot=input.odb reference=reference exclude=-|round2 snapshot=round1/edited.odb reference=reference exclude=-|round3 snapshot=round1/edited.odb reference=reference exclude=exclude"
expect exclude_carried.excluded "$(calls exclude_carried excluded)" "round3 u_round2_buf"
expect exclude_carried.applies "$(calls exclude_carried route_apply)" \
    "input.odb round1/edited.odb round1|round1/edited.odb round2/edited.odb round2|round1/edited.odb round3/edited.odb round3"

# The same after a carried mend: round 2 solves on the mended result through
# round 1's export and keeps the mend with its own edits
make_case exclude_carried_mend "${mend_carried[@]}" "round2/func_slow:target_tns=-140.000" \
    "round2/func_slow:clock_slew_violations=1"
run_pass exclude_carried_mend real round1=apply:named:u_round1_buf
check_pass exclude_carried_mend - "$mend_judged|$(by_start round2)" \
    "mend reject:|mend carried into round 1|round1 apply failed|round2 keep:" "mend round2"
check_exclusions exclude_carried_mend "u_round1_buf"
expect exclude_carried_mend.exports "$(calls exclude_carried_mend export_all)" \
    "route input.odb start.spef start_export|route mend/edited.odb mend/edited.spef round1"
expect exclude_carried_mend.solves "$(calls exclude_carried_mend engine)" \
    "round1 snapshot=mend/edited.odb reference=reference exclude=-|round2 snapshot=mend/edited.odb reference=reference exclude=exclude"
expect exclude_carried_mend.applies "$(calls exclude_carried_mend route_apply)" \
    "input.odb mend/edited.odb mend|mend/edited.odb round1/edited.odb round1|mend/edited.odb round2/edited.odb round2"

# A mend whose apply fails is a rejected round as well, and round 1 solves
# without its records
make_case exclude_mend "round1/func_slow:target_tns=-145.000"
run_pass exclude_mend real mend=apply:named:u_mend_buf
check_pass exclude_mend - "$(by_start round1)" "mend apply failed|round1 keep:" "round1"
check_exclusions exclude_mend "u_mend_buf"
expect exclude_mend.solves "$(calls exclude_mend engine)" "round1 snapshot=input.odb reference=reference exclude=exclude"
expect exclude_mend.excluded "$(calls exclude_mend excluded)" "round1 u_mend_buf"

# Every apply fails: exactly QSKEW_ROUTE_ROUNDS rounds, each solving
# without every record named before it, and the start is kept
make_case exclude_every "round[1-4]/func_slow:target_tns=-145.000"
run_pass exclude_every real mend=none round1=apply:named:u_round1_buf round2=apply:named:u_round2_buf \
    round3=apply:named:u_round3_buf round4=apply:named:u_round4_buf
check_pass exclude_every - "" "round1 apply failed|round2 apply failed|round3 apply failed" ""
check_exclusions exclude_every "u_round1_buf u_round2_buf u_round3_buf"
expect exclude_every.excluded "$(calls exclude_every excluded)" "round2 u_round1_buf|round3 u_round1_buf u_round2_buf"

# Time never decides: a fast and a slow clock give the same rounds, the
# same verdicts and the same result, while the slow clock's round times
# show that the pass read it
time_case() {
    local name=$1
    shift
    local speed
    for speed in fast slow; do
        make_case "${name}_$speed" "$@"
    done
}
time_compare() {
    local name=$1 file differs="" seconds
    for file in calls.log work/route/verdicts.txt work/route/kept.txt work/route.edited results/tool_route/6_final.odb; do
        if [ ! -f "$out/${name}_fast/$file" ] || [ ! -f "$out/${name}_slow/$file" ]; then
            differs="$differs $file (missing)"
        elif ! cmp -s <(sed "s|$out/${name}_fast/||g" "$out/${name}_fast/$file") \
                <(sed "s|$out/${name}_slow/||g" "$out/${name}_slow/$file"); then
            differs="$differs $file"
        fi
    done
    if [ -z "$differs" ]; then
        pass "$name.clock" "same calls, verdicts, kept rounds and result with either clock"
    else
        fail "$name.clock" "the clocks differ in$differs"
    fi
    seconds=$(awk '$1 == "round1" && NF == 3 { print $2 }' "$out/${name}_slow/work/route/times.txt" 2>/dev/null)
    if [[ $seconds =~ ^[0-9]+$ ]] && [ "$seconds" -ge 7200 ]; then
        pass "$name.slow" "round1 took $seconds s on the slow clock"
    else
        fail "$name.slow" "round1 took '${seconds:-no time}' on the slow clock, not the 7200 s or more that it reads"
    fi
}

time_case time_kept "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000" \
    "round2/func_slow:target_tns=-135.000" "round2/func_fast:hold_wns=$breaks_hold" "round3/func_slow:target_tns=-130.000"
run_pass time_kept_fast real tick=1
run_pass time_kept_slow real tick=7200
check_pass time_kept_slow - "$mend_judged|$(by_mend round1)|$(by_mend round2)|$(by_round round3 round2)" \
    "mend keep:|$(carried round1)|round2 keep:|round3 keep:" "mend round1 round2 round3"
time_compare time_kept

time_case time_rejected "round[1-4]/func_slow:target_tns=-160.000"
run_pass time_rejected_fast real mend=none tick=1
run_pass time_rejected_slow real mend=none tick=7200
check_pass time_rejected_slow - "$(by_start round1)|$(by_start round2)|$(by_start round3)" \
    "$(carried round1)|$(carried round2)|round3 reject:" ""
time_compare time_rejected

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
fail_measure=mend/edited run_pass fail_mend_measure real
stopped_case fail_mend_measure "stub measure_all: measure of .*mend/edited failed"

make_case fail_round_measure "${mend_kept[@]}" "round1/func_slow:target_tns=-145.000"
fail_measure=round1/edited run_pass fail_round_measure real
stopped_case fail_round_measure "stub measure_all: measure of .*round1/edited failed"

make_case fail_engine "round1/func_slow:target_tns=-145.000"
fail_solve=1 run_pass fail_engine real mend=none
stopped_case fail_engine "the engine wrote no change list"

# Start choice. The real qskew::broken_bars compares the tool variant, whose
# figures are the case's prepared start, with the routed baseline in
# work/measure/base, which has 0.55% less cell area and otherwise the same
# figures. start_clean takes out the start's clock-net slew violations, so
# that a case's own settings alone decide the choice.
start_clean=("start/func_slow:clock_slew_violations=0")

# Lines of tool_breaks.txt against a comma list of SCENE/KEY bars (or
# cell_area), one line each and no other line
breaks_lines() {
    local file=$1 bars=$2 bar scene key pattern count lines
    [ -f "$file" ] || { echo "no tool_breaks.txt"; return; }
    lines=$(grep -c . "$file")
    for bar in ${bars//,/ }; do
        if [ "$bar" = cell_area ]; then
            pattern='cell[_ ]area'
        else
            scene=${bar%/*} key=${bar#*/}
            pattern="\\<$scene\\>.*\\<$key\\>"
        fi
        count=$(grep -Ec "$pattern" "$file")
        [ "$count" = 1 ] || { echo "$count lines name $bar"; return; }
    done
    [ "$lines" = "$(tr ',' '\n' <<<"$bars" | grep -c .)" ] || { echo "$lines lines for the bars $bars"; return; }
    echo "one line each for $bars"
}

# Every check of a start case: the variant it starts from, the bars listed
# as broken (- for no tool_breaks.txt), the kept rounds and what the result
# is written against
check_start() {
    local name=$1 variant=$2 bars=$3 kept=$4 edited=$5
    local dir=$out/$name route=$out/$name/work/route odb start_figures start_spef expected_odb got corner

    if [ "$(cat "$dir/status")" = 0 ] && grep -qx "route pass returned" "$dir/stdout"; then
        pass "$name.status" "exit 0"
    else
        fail "$name.status" "exit $(cat "$dir/status"): $(tail -n 1 "$dir/stderr" | cut -c1-100)"
    fi
    expect "$name.compared" "$(calls "$name" broken_bars)" "work/measure/base start"
    expect "$name.variant" "$(cat "$route/start_variant" 2>/dev/null || echo no start_variant)" "$variant"

    if [ "$bars" = - ]; then
        expect "$name.breaks" "$( [ -e "$route/tool_breaks.txt" ] && echo "tool_breaks.txt: $(paste -sd'|' "$route/tool_breaks.txt")")" ""
    else
        expect "$name.breaks" "$(breaks_lines "$route/tool_breaks.txt" "$bars")" "one line each for $bars"
    fi

    # The start's figures and parasitics are those of the chosen variant
    odb=input.odb start_figures=$dir/prepared/start start_spef="parasitics of $dir/results/tool/6_final.odb"
    if [ "$variant" = base ]; then
        odb=base.odb start_figures=$dir/work/measure/base start_spef=$(cat "$dir/work/measure/base.spef")
    fi
    if diff -r "$start_figures" "$route/start" >"$dir/start.diff" 2>&1; then
        pass "$name.start" "route/start holds the figures of ${start_figures#$dir/}"
    else
        fail "$name.start" "route/start differs from ${start_figures#$dir/}: $(head -n 1 "$dir/start.diff")"
    fi
    expect "$name.spef" "$(cat "$route/start.spef" 2>/dev/null)" "$start_spef"
    for corner in ${rc_corners:-}; do
        expect "$name.spef.$corner" "$(cat "$route/start.spef.$corner" 2>/dev/null)" \
            "$(sed -n "s|^parasitics of \(.*\)|parasitics of \1 at $corner|p" <<<"$start_spef")"
    done
    expect "$name.exported" "$(calls "$name" export_all)" "route $odb start.spef start_export"
    expect "$name.from" "$(calls "$name" route_round | tr '|' '\n' | cut -d' ' -f1-2 | paste -sd'|')" "$(
        printf 'mend %s|round1 %s' "$odb" "$odb")"

    got=$(paste -sd' ' "$route/kept.txt" 2>/dev/null)
    [ -f "$route/kept.txt" ] || got="no kept.txt"
    expect "$name.kept" "$got" "$kept"
    expected_odb=$dir/results/$variant/6_final.odb
    [ -z "$kept" ] || expected_odb=$route/${kept##* }/edited.odb
    if cmp -s "$expected_odb" "$dir/results/tool_route/6_final.odb"; then
        pass "$name.final" "$(cat "$dir/results/tool_route/6_final.odb")"
    else
        fail "$name.final" "expected a copy of ${expected_odb#$dir/}"
    fi
    if cmp -s "$dir/results/$variant/6_final.sdc" "$dir/results/tool_route/6_final.sdc"; then
        pass "$name.sdc" "$(cat "$dir/results/tool_route/6_final.sdc")"
    else
        fail "$name.sdc" "expected a copy of results/$variant/6_final.sdc"
    fi
    expect "$name.edited" "$(paste -sd' ' "$dir/work/tool_route.edited" 2>/dev/null || echo no tool_route.edited)" "$edited"
    expect "$name.written" "$(calls "$name" frozen_config)" "tool_route $variant/6_final.odb route.edited"
}

# A tool variant that meets every bar, also with a target TNS far worse than
# the baseline's and with cell area just within 2% (4180.0824 um2), is kept
# as the start, and its edits stay in tool_route
make_case start_tool "${start_clean[@]}" "round1/func_slow:target_tns=-145.000"
run_pass start_tool stub mend=none bars=real
check_start start_tool tool - round1 "u_round1_buf u_tree_buf"

make_case start_tool_target "${start_clean[@]}" "start/*_slow:target_tns=-400.000" "round1/func_slow:target_tns=-145.000"
run_pass start_tool_target stub mend=none bars=real
check_start start_tool_target tool - round1 "u_round1_buf u_tree_buf"

make_case start_tool_area "${start_clean[@]}" "start/*:cell_area=4180.0800" "round1/func_slow:target_tns=-145.000"
run_pass start_tool_area stub mend=none bars=real
check_start start_tool_area tool - round1 "u_round1_buf u_tree_buf"

# Clock-net and clock-pin violations are the mend's to clear, so a tool
# variant whose only broken bars are those is kept as the start
make_case start_tool_clock "start/alt_typical:clock_pin_slew_violations=3" "round1/func_slow:target_tns=-145.000"
run_pass start_tool_clock stub mend=none bars=real
check_start start_tool_clock tool - round1 "u_round1_buf u_tree_buf"

# A tool variant that breaks one bar hands the start to the baseline, whose
# figures, parasitics and database the rounds then take, and the tree
# pass's edits are left out
make_case start_base_hold "${start_clean[@]}" "start/func_fast:hold_violations=2" "round1/func_slow:target_tns=-145.000"
run_pass start_base_hold stub mend=none bars=real
check_start start_base_hold base func_fast/hold_violations round1 "u_round1_buf"

make_case start_base_area "${start_clean[@]}" "start/*:cell_area=4180.1000"
run_pass start_base_area stub mend=none round1=none bars=real
check_start start_base_area base cell_area "" ""

make_case start_base_several "start/alt_slow:setup_wns=-20.000" "start/alt_fast:max_fanout_violations=1" \
    "start/alt_typical:clock_pin_slew_violations=3" "round1/func_slow:target_tns=-145.000"
run_pass start_base_several stub mend=none bars=real
check_start start_base_several base \
    alt_slow/setup_wns,alt_fast/max_fanout_violations \
    round1 "u_round1_buf"

# With QSKEW_RC_SCALE the slow and fast scenes read the scaled copies of the
# start's parasitics, so those must be the baseline's too
make_case start_base_scaled "${start_clean[@]}" "start/func_fast:hold_violations=2" "round1/func_slow:target_tns=-145.000"
run_pass start_base_scaled stub mend=none bars=real "rc_scale=slow 1.12 fast 0.88"
rc_corners="slow fast" check_start start_base_scaled base func_fast/hold_violations round1 "u_round1_buf"

# Figures that the choice cannot read stop the pass before its export
make_case start_base_unreadable "${start_clean[@]}" "round1/func_slow:target_tns=-145.000"
sed -i '/^hold_violations /d' "$out/start_base_unreadable/work/measure/base/func_fast.figures"
run_pass start_base_unreadable stub mend=none bars=real
stopped_case start_base_unreadable "cannot be read against the baseline"
expect start_base_unreadable.no_export "$(calls start_base_unreadable export_all)" ""

make_case start_tool_missing_scene "${start_clean[@]}" "round1/func_slow:target_tns=-145.000"
rm "$out/start_tool_missing_scene/prepared/start/alt_fast.figures"
run_pass start_tool_missing_scene stub mend=none bars=real
stopped_case start_tool_missing_scene "cannot be read against the baseline"
expect start_tool_missing_scene.no_export "$(calls start_tool_missing_scene export_all)" ""

echo "route wiring: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
