#!/bin/bash
# Route pass decisions on the mend and later rounds
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
pass_script=${1:-$root/scripts/qskew_pass.sh}
design=pktbuf
out=${QSKEW_CARRY_OUT:-$(mktemp -d "${TMPDIR:-/tmp}/carry.XXXXXX")}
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
for wanted in judge_round timing_only tns_only fewer_clock_violations mend_decision; do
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
    echo "carry: $passed passed, $failed failed"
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
echo "carry cases in $out, scenes $(cut -d' ' -f1 <<<"$scene_names" | tr '\n' ' ')"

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

# Make a case folder laid out as the route pass's: the start, the measured
# results of the mend and of round 1, and the base figures that set the area
# limit. Every SIDE/SCENE:KEY=VALUE argument sets one figure, where SIDE is
# start, edited (the mend), round1 or base, and SIDE and SCENE may be
# patterns.
make_case() {
    local name=$1
    shift
    local dir=$out/$name side folder scene role setting file
    for side in start edited round1 base; do
        case $side in
            start) folder=$dir/start ;;
            edited) folder=$dir/mend/edited ;;
            round1) folder=$dir/round1/edited ;;
            base) folder=$dir/work/measure/base ;;
        esac
        mkdir -p "$folder"
        while read -r scene role; do
            file=$folder/$scene.figures
            write_figures "$file" "$scene" "$role"
            [ "$side" = base ] && sed -i 's/^cell_area .*/cell_area 4098.1200/' "$file"
            for setting in "$@"; do
                [[ $side/$scene == ${setting%%:*} ]] || continue
                setting=${setting#*:}
                if ! grep -q "^${setting%%=*} " "$file"; then
                    echo "carry_check.sh: case $name sets ${setting%%=*}, which $file does not hold" >&2
                    exit 2
                fi
                sed -i "s|^${setting%%=*} .*|${setting%%=*} ${setting#*=}|" "$file"
            done
        done <<<"$scene_names"
    done
}

# Write a case's verdicts.txt, one line an argument
write_verdicts() {
    local name=$1
    shift
    mkdir -p "$out/$name"
    printf '%s\n' "$@" >"$out/$name/verdicts.txt"
}

# Join the reasons of a rejection as the judge does
reject() {
    local round=$1 line
    line="$round reject: $2"
    shift 2
    for reason in "$@"; do
        line="$line; $reason"
    done
    echo "$line"
}

# Decide on the mend round with the pass's own decision
decide() {
    mend_decision "$1"
    echo "decision $mend_verdict"
}

# Call a function of the pass in the condition of an if, inside a strict
# shell as the pass runs, and keep its status, output and messages
run_case() {
    local name=$1
    shift
    mkdir -p "$out/$name"
    (
        set -euo pipefail
        design=$design
        root=$root
        work=$out/$name/work
        source "$root/flow/$design/qskew.env"
        source "$out/scenes.sh"
        source "$out/functions.sh"
        if "$@"; then
            echo "outcome true"
        else
            echo "outcome false $?"
        fi
    ) >"$out/$name/stdout" 2>"$out/$name/stderr"
    echo $? >"$out/$name/status"
}

# Tell true, false or a stop of the shell from a case's output
outcome() {
    local dir=$out/$1
    if grep -qx "outcome true" "$dir/stdout"; then
        echo true
    elif grep -q "^outcome false" "$dir/stdout"; then
        echo false
    else
        echo "stopped with exit $(cat "$dir/status"): $(tail -n 1 "$dir/stderr" | cut -c1-90)"
    fi
}

# Compare a case's outcome with the expected one, where not-true accepts
# false or a stop
expect() {
    local check=$1 name=$2 expected=$3 got
    got=$(outcome "$name")
    if [ "$expected" = not-true ] && [ "$got" != true ]; then
        pass "$check" "$got"
    elif [ "$got" = "$expected" ]; then
        pass "$check" "$got"
    else
        fail "$check" "$got, expected $expected"
    fi
}

# Word the reasons as the judge does
tns="target TNS over alt_slow, func_slow -301.400 -> -355.210"
setup_wns="func_slow setup_wns -18.250 -> -24.600"
hold_wns="alt_fast hold_wns -0.120 -> -2.310"
hold_count="func_fast hold_violations 0 -> 4"
setup_count="alt_slow setup_violations 37 -> 41"
clock_pin="func_typical clock_pin_slew_violations 3 -> 4"
clock_slew="alt_slow clock_slew_violations 0 -> 1"
clock_cap="func_fast clock_capacitance_violations 1 -> 2"
max_slew="func_slow max_slew_violations 0 -> 2"
max_cap="alt_fast max_capacitance_violations 0 -> 1"
max_fanout="func_slow max_fanout_violations 0 -> 1"
area="cell_area 4190.0000 over 4180.0824"

# Carry a rejection on timing figures alone
write_verdicts only_tns "$(reject mend "$tns")"
run_case only_tns timing_only "$out/only_tns" mend
expect only.tns only_tns true

write_verdicts only_hold "$(reject mend "$hold_wns" "$hold_count")"
run_case only_hold timing_only "$out/only_hold" mend
expect only.hold only_hold true

write_verdicts only_setup "$(reject mend "$setup_count" "$setup_wns")"
run_case only_setup timing_only "$out/only_setup" mend
expect only.setup only_setup true

write_verdicts only_all "$(reject mend "$tns" "$setup_wns" "$hold_wns" "$hold_count" "$setup_count")"
run_case only_all timing_only "$out/only_all" mend
expect only.all only_all true

# Refuse a clock, limit or area reason beside a timing one
for reason in clock_pin clock_slew clock_cap max_slew max_cap max_fanout area; do
    name=other_$reason
    write_verdicts "$name" "$(reject mend "$tns" "$hold_count" "${!reason}")"
    run_case "$name" timing_only "$out/$name" mend
    expect "other.$reason" "$name" false
done

# Refuse a clock-pin reason alone
write_verdicts other_alone "$(reject mend "$clock_pin")"
run_case other_alone timing_only "$out/other_alone" mend
expect other.alone other_alone false

# Refuse a kept round
write_verdicts kept "mend keep: target TNS -301.400 -> -212.880"
run_case kept timing_only "$out/kept" mend
expect kept kept false

# Refuse a round without a verdict
write_verdicts absent_round "$(reject round1 "$tns")"
run_case absent_round timing_only "$out/absent_round" mend
expect absent.round absent_round false

mkdir -p "$out/absent_file"
run_case absent_file timing_only "$out/absent_file" mend
expect absent.file absent_file not-true

write_verdicts absent_note "$(reject round1 "$tns")" "round2 left out for time"
run_case absent_note timing_only "$out/absent_note" round2
expect absent.note absent_note false

# Read only the asked round's line
write_verdicts own_mend "$(reject mend "$tns" "$hold_count")" "$(reject round1 "$tns" "$clock_pin")"
run_case own_mend timing_only "$out/own_mend" mend
expect own.mend own_mend true
cp -r "$out/own_mend" "$out/own_round1"
run_case own_round1 timing_only "$out/own_round1" round1
expect own.round1 own_round1 false

# Take the last of two lines for one round
write_verdicts twice_timing "$(reject mend "$tns" "$area")" "$(reject mend "$tns")"
run_case twice_timing timing_only "$out/twice_timing" mend
expect twice.timing twice_timing true

write_verdicts twice_area "$(reject mend "$tns")" "$(reject mend "$tns" "$area")"
run_case twice_area timing_only "$out/twice_area" mend
expect twice.area twice_area false

# Take a rejection on target TNS alone
write_verdicts tns_alone "$(reject mend "$tns")"
run_case tns_alone tns_only "$out/tns_alone" mend
expect tns.alone tns_alone true

# Refuse target TNS with any other reason beside it
for reason in setup_wns hold_wns setup_count hold_count clock_pin clock_slew clock_cap max_slew max_cap max_fanout area; do
    name=tns_$reason
    write_verdicts "$name" "$(reject mend "$tns" "${!reason}")"
    run_case "$name" tns_only "$out/$name" mend
    expect "tns.$reason" "$name" false
done

write_verdicts tns_hold_first "$(reject mend "$hold_wns" "$tns")"
run_case tns_hold_first tns_only "$out/tns_hold_first" mend
expect tns.hold_first tns_hold_first false

# Refuse timing reasons without target TNS
write_verdicts tns_hold_alone "$(reject mend "$hold_wns" "$hold_count")"
run_case tns_hold_alone tns_only "$out/tns_hold_alone" mend
expect tns.hold_alone tns_hold_alone false

# Refuse a kept round, a round without a line and a missing file
write_verdicts tns_kept "mend keep: target TNS -301.400 -> -212.880"
run_case tns_kept tns_only "$out/tns_kept" mend
expect tns.kept tns_kept false

write_verdicts tns_absent_round "$(reject round1 "$tns")"
run_case tns_absent_round tns_only "$out/tns_absent_round" mend
expect tns.absent.round tns_absent_round false

mkdir -p "$out/tns_absent_file"
run_case tns_absent_file tns_only "$out/tns_absent_file" mend
expect tns.absent.file tns_absent_file not-true

# Read past the pass's own note on the mend
write_verdicts tns_note "$(reject mend "$tns")" "mend kept for the clock network"
run_case tns_note tns_only "$out/tns_note" mend
expect tns.note tns_note true

# Read only the asked round's line
write_verdicts tns_own_mend "$(reject mend "$tns" "$hold_count")" "$(reject round1 "$tns")"
run_case tns_own_mend tns_only "$out/tns_own_mend" mend
expect tns.own.mend tns_own_mend false
cp -r "$out/tns_own_mend" "$out/tns_own_round1"
run_case tns_own_round1 tns_only "$out/tns_own_round1" round1
expect tns.own.round1 tns_own_round1 true

# Take the last of two lines for one round
write_verdicts tns_twice_alone "$(reject mend "$tns" "$hold_wns")" "$(reject mend "$tns")"
run_case tns_twice_alone tns_only "$out/tns_twice_alone" mend
expect tns.twice.alone tns_twice_alone true

write_verdicts tns_twice_hold "$(reject mend "$tns")" "$(reject mend "$tns" "$hold_wns")"
run_case tns_twice_hold tns_only "$out/tns_twice_hold" mend
expect tns.twice.hold tns_twice_hold false

write_verdicts tns_twice_kept "$(reject mend "$tns")" "mend keep: target TNS -301.400 -> -290.100"
run_case tns_twice_kept tns_only "$out/tns_twice_kept" mend
expect tns.twice.kept tns_twice_kept false

# Count clock-net and clock-pin violations over every scene
make_case fewer_both "start/func_slow:clock_slew_violations=2" "start/func_slow:clock_capacitance_violations=1" \
    "start/func_typical:clock_pin_slew_violations=3"
run_case fewer_both fewer_clock_violations "$out/fewer_both/start" "$out/fewer_both/mend/edited"
expect fewer.both fewer_both true

make_case fewer_pin "start/alt_typical:clock_pin_slew_violations=2" "edited/alt_typical:clock_pin_slew_violations=1"
run_case fewer_pin fewer_clock_violations "$out/fewer_pin/start" "$out/fewer_pin/mend/edited"
expect fewer.pin fewer_pin true

make_case fewer_fast "start/alt_fast:clock_slew_violations=1"
run_case fewer_fast fewer_clock_violations "$out/fewer_fast/start" "$out/fewer_fast/mend/edited"
expect fewer.fast fewer_fast true

make_case fewer_cap "start/func_slow:clock_capacitance_violations=2" "edited/func_slow:clock_capacitance_violations=1"
run_case fewer_cap fewer_clock_violations "$out/fewer_cap/start" "$out/fewer_cap/mend/edited"
expect fewer.capacitance fewer_cap true

# Sum the counts, so that more clock pins can be traded for fewer nets
make_case fewer_traded "start/func_slow:clock_slew_violations=3" "start/func_typical:clock_pin_slew_violations=1" \
    "edited/func_typical:clock_pin_slew_violations=3"
run_case fewer_traded fewer_clock_violations "$out/fewer_traded/start" "$out/fewer_traded/mend/edited"
expect fewer.traded fewer_traded true

# Refuse as many or more
make_case same "*/func_slow:clock_slew_violations=1" "*/func_typical:clock_pin_slew_violations=2"
run_case same fewer_clock_violations "$out/same/start" "$out/same/mend/edited"
expect same same false

make_case moved "start/func_slow:clock_slew_violations=2" "edited/alt_fast:clock_slew_violations=1" \
    "edited/func_typical:clock_pin_slew_violations=1"
run_case moved fewer_clock_violations "$out/moved/start" "$out/moved/mend/edited"
expect moved moved false

make_case more "*/func_slow:clock_slew_violations=1" "edited/alt_typical:clock_pin_slew_violations=1"
run_case more fewer_clock_violations "$out/more/start" "$out/more/mend/edited"
expect more more false

make_case zero
run_case zero fewer_clock_violations "$out/zero/start" "$out/zero/mend/edited"
expect zero zero false

# Leave other violation counts out of the sum
make_case other_counts "*/func_slow:clock_slew_violations=1" "start/func_slow:setup_violations=40" \
    "start/func_slow:max_slew_violations=3" "start/func_fast:hold_violations=2" "start/alt_slow:max_fanout_violations=2" \
    "edited/func_slow:setup_violations=10"
run_case other_counts fewer_clock_violations "$out/other_counts/start" "$out/other_counts/mend/edited"
expect same.other other_counts false

# Never take missing figures for fewer violations
missing_start=("start/func_slow:clock_slew_violations=2" "start/alt_typical:clock_pin_slew_violations=2")

make_case missing_folder "${missing_start[@]}"
rm -r "$out/missing_folder/mend/edited"
run_case missing_folder fewer_clock_violations "$out/missing_folder/start" "$out/missing_folder/mend/edited"
expect missing.folder missing_folder not-true

make_case missing_empty "${missing_start[@]}"
rm "$out/missing_empty/mend/edited/"*.figures
run_case missing_empty fewer_clock_violations "$out/missing_empty/start" "$out/missing_empty/mend/edited"
expect missing.empty missing_empty not-true

for scene in func_slow alt_typical; do
    name=missing_$scene
    make_case "$name" "${missing_start[@]}" "edited/$scene:clock_slew_violations=2" \
        "edited/alt_typical:clock_pin_slew_violations=2"
    rm "$out/$name/mend/edited/$scene.figures"
    run_case "$name" fewer_clock_violations "$out/$name/start" "$out/$name/mend/edited"
    expect "missing.$scene" "$name" not-true
done

for key in clock_slew_violations clock_pin_slew_violations; do
    name=missing_$key
    make_case "$name" "*/func_slow:clock_slew_violations=2" "*/alt_typical:clock_pin_slew_violations=2"
    sed -i "/^$key /d" "$out/$name/mend/edited/func_slow.figures" "$out/$name/mend/edited/alt_typical.figures"
    run_case "$name" fewer_clock_violations "$out/$name/start" "$out/$name/mend/edited"
    expect "missing.$key" "$name" not-true
done

# Judge the mend with the real judge, then decide as the route pass does
judge_case() {
    local check=$1 name=$2 expected=$3 reason line decision
    shift 3
    run_case "$name" decide "$out/$name"
    line=$(grep '^mend ' "$out/$name/verdicts.txt" 2>/dev/null | head -n 1)
    decision=$(sed -n 's/^decision //p' "$out/$name/stdout")
    for reason in "$@"; do
        if ! grep -qF -- "$reason" <<<"$line"; then
            fail "$check" "the judge's line '${line:-none}' does not name '$reason': $(tail -n 1 "$out/$name/stderr")"
            return
        fi
    done
    [[ $line == *:* ]] || line="$line(judge: $(tail -n 1 "$out/$name/stderr" | cut -c1-80))"
    if [ "$decision" = "$expected" ]; then
        pass "$check" "$decision: $(cut -c1-110 <<<"$line")"
    else
        fail "$check" "${decision:-no decision, $(outcome "$name")}, expected $expected: $(cut -c1-90 <<<"$line")"
    fi
}

# Clear the clock network and lose hold and target TNS
mended=("start/func_slow:clock_slew_violations=2" "start/func_typical:clock_pin_slew_violations=3"
    "edited/func_slow:target_tns=-190.200" "edited/func_fast:hold_violations=3" "edited/func_fast:hold_wns=-1.450")

make_case judge_carry "${mended[@]}"
judge_case judge.carry judge_carry carried "mend reject: target TNS" "func_fast hold_wns 0.310 -> -1.450" \
    "func_fast hold_violations 0 -> 3"

make_case judge_fanout "${mended[@]}" "edited/alt_fast:max_fanout_violations=1"
judge_case judge.fanout judge_fanout dropped "alt_fast max_fanout_violations 0 -> 1"

make_case judge_pin "${mended[@]}" "edited/alt_typical:clock_pin_slew_violations=1"
judge_case judge.clock_pin judge_pin dropped "alt_typical clock_pin_slew_violations 0 -> 1"

make_case judge_area "${mended[@]}" "edited/*:cell_area=4190.0000"
judge_case judge.area judge_area dropped "cell_area 4190.0000 over 4180.0824"

make_case judge_keep "start/func_slow:clock_slew_violations=2" "edited/func_slow:target_tns=-120.400"
judge_case judge.keep judge_keep kept "mend keep: target TNS -301.400 -> -271.100"

make_case judge_same "*/func_slow:clock_slew_violations=2" "edited/func_slow:target_tns=-190.200"
judge_case judge.same judge_same dropped "mend reject: target TNS"

# Stop the pass when the judge cannot read the mend's result
make_case judge_missing "${mended[@]}"
rm "$out/judge_missing/mend/edited/func_typical.figures"
run_case judge_missing decide "$out/judge_missing"
if [ "$(outcome judge_missing)" != true ] && ! grep -q "^decision" "$out/judge_missing/stdout" \
        && grep -q "the judge could not run" "$out/judge_missing/stdout" "$out/judge_missing/stderr"; then
    pass judge.missing "stopped: $(grep -h "could not run" "$out/judge_missing/stdout" "$out/judge_missing/stderr" | head -n 1)"
else
    fail judge.missing "$(outcome judge_missing), decision '$(sed -n 's/^decision //p' "$out/judge_missing/stdout")', expected a stop naming the judge"
fi

# Keep a mend that clears the clock network at a cost in target TNS alone
cleared=("start/func_slow:clock_slew_violations=2" "start/func_typical:clock_pin_slew_violations=3"
    "edited/func_slow:target_tns=-152.700")
tns_lost="mend reject: target TNS over alt_slow, func_slow -301.400 -> -303.400"

make_case judge_clock "${cleared[@]}"
judge_case judge.clock judge_clock clock "$tns_lost"

make_case judge_clock_pins "start/alt_typical:clock_pin_slew_violations=2" "edited/alt_typical:clock_pin_slew_violations=1" \
    "edited/func_slow:target_tns=-152.700"
judge_case judge.clock.pins judge_clock_pins clock "$tns_lost"

make_case judge_clock_cap "start/alt_fast:clock_capacitance_violations=1" "edited/func_slow:target_tns=-152.700"
judge_case judge.clock.capacitance judge_clock_cap clock "$tns_lost"

# Carry a loss over QSKEW_MEND_TNS_LOSS_PCT of the baseline's target TNS
# (1% of -301.4 ps is 3.014 ps), keep one exactly at it
make_case judge_clock_over "${cleared[@]}" "edited/func_slow:target_tns=-190.200"
judge_case judge.clock.over judge_clock_over carried "mend reject: target TNS over alt_slow, func_slow -301.400 -> -340.900"

make_case judge_clock_at "${cleared[@]}" "edited/func_slow:target_tns=-153.714"
judge_case judge.clock.at judge_clock_at clock "mend reject: target TNS over alt_slow, func_slow -301.400 -> -304.414"

make_case judge_clock_base "${cleared[@]}" "edited/func_slow:target_tns=-190.200" "base/*_slow:target_tns=-3000.000"
judge_case judge.clock.base judge_clock_base clock "mend reject: target TNS over alt_slow, func_slow -301.400 -> -340.900"

# Never take missing baseline figures for a loss within the share
make_case judge_clock_nobase "${cleared[@]}"
sed -i '/^target_tns /d' "$out/judge_clock_nobase/work/measure/base/alt_slow.figures"
judge_case judge.clock.no_base judge_clock_nobase carried "$tns_lost"
if grep -q "no target TNS in every slow scene of .*/work/measure/base" "$out/judge_clock_nobase/stderr"; then
    pass judge.clock.no_base.message "$(grep -m1 "no target TNS" "$out/judge_clock_nobase/stderr" | rev | cut -c1-60 | rev)"
else
    fail judge.clock.no_base.message "no message naming the baseline's figures: $(tail -n 1 "$out/judge_clock_nobase/stderr")"
fi

# Keep it when a positive hold WNS falls
make_case judge_clock_positive "${cleared[@]}" "edited/func_fast:hold_wns=0.050"
judge_case judge.clock.positive judge_clock_positive clock "$tns_lost"

# Drop a loss of target TNS alone that clears nothing
make_case judge_tns_clean "edited/func_slow:target_tns=-152.700"
judge_case judge.tns.clean judge_tns_clean dropped "$tns_lost"

make_case judge_tns_moved "start/func_slow:clock_slew_violations=2" "edited/func_typical:clock_slew_violations=2" \
    "edited/func_slow:target_tns=-152.700"
judge_case judge.tns.moved judge_tns_moved dropped "$tns_lost"

# Drop it when another count or the area rises
make_case judge_tns_area "${cleared[@]}" "edited/*:cell_area=4190.0000"
judge_case judge.tns.area judge_tns_area dropped "cell_area 4190.0000 over 4180.0824"

make_case judge_tns_slew "${cleared[@]}" "edited/alt_slow:max_slew_violations=1"
judge_case judge.tns.max_slew judge_tns_slew dropped "alt_slow max_slew_violations 0 -> 1"

make_case judge_tns_pin "${cleared[@]}" "edited/alt_typical:clock_pin_slew_violations=1"
judge_case judge.tns.clock_pin judge_tns_pin dropped "alt_typical clock_pin_slew_violations 0 -> 1"

make_case judge_tns_net "${cleared[@]}" "edited/alt_fast:clock_slew_violations=1"
judge_case judge.tns.clock_slew judge_tns_net dropped "alt_fast clock_slew_violations 0 -> 1"

# Carry a mend that also breaks a setup or hold bar
make_case judge_setup_wns "${cleared[@]}" "edited/func_slow:setup_wns=-24.600"
judge_case judge.setup_wns judge_setup_wns carried "$tns_lost" "func_slow setup_wns -18.250 -> -24.600"

make_case judge_setup_count "${cleared[@]}" "edited/alt_slow:setup_violations=41"
judge_case judge.setup_count judge_setup_count carried "$tns_lost" "alt_slow setup_violations 37 -> 41"

make_case judge_hold_alone "start/func_slow:clock_slew_violations=2" "edited/alt_fast:hold_violations=2" \
    "edited/alt_fast:hold_wns=-0.800"
judge_case judge.hold_alone judge_hold_alone carried "mend reject: alt_fast hold_wns 0.310 -> -0.800" \
    "alt_fast hold_violations 0 -> 2"

# Keep what the judge keeps
make_case judge_keep_equal "start/func_slow:clock_slew_violations=2"
judge_case judge.keep.equal judge_keep_equal kept "mend keep: target TNS -301.400 -> -301.400"

make_case judge_keep_clean "edited/func_slow:target_tns=-140.000"
judge_case judge.keep.clean judge_keep_clean kept "mend keep: target TNS -301.400 -> -290.700"

# Judge a round against the folder given, as the route pass judges round 1
# and round 2, and compare the line it adds to verdicts.txt
against_case() {
    local check=$1 name=$2 round=$3 against=$4 expected=$5 wanted=$6 got line
    run_case "$name" judge_round "$out/$name" "$round" "$against"
    got=$(outcome "$name")
    line=$(tail -n 1 "$out/$name/verdicts.txt" 2>/dev/null)
    if [ "$got" != "$expected" ]; then
        fail "$check" "$got, expected $expected: ${line:-no line}"
    elif [ "$line" != "$wanted" ]; then
        fail "$check" "the line is '${line:-none}', expected '$wanted'"
    else
        pass "$check" "$got: $(cut -c1-110 <<<"$line")"
    fi
}

# Hold round 1 to a kept mend that gained target TNS
make_case against_mend "edited/func_slow:target_tns=-80.000" "round1/func_slow:target_tns=-110.000"
write_verdicts against_mend "mend keep: target TNS -301.400 -> -230.700"
cp -r "$out/against_mend" "$out/against_start"
cp -r "$out/against_mend" "$out/against_round2"
cp -r "$out/against_round2/round1" "$out/against_round2/round2"

against_case against.mend against_mend round1 "$out/against_mend/mend/edited" false \
    "round1 reject: target TNS over alt_slow, func_slow -230.700 -> -260.700"
against_case against.start against_start round1 "$out/against_start/start" true \
    "round1 keep: target TNS -301.400 -> -260.700"
against_case against.round2 against_round2 round2 "$out/against_round2/mend/edited" false \
    "round2 reject: target TNS over alt_slow, func_slow -230.700 -> -260.700"

# Append the line after the mend's
lines=$(cat "$out/against_mend/verdicts.txt")
if [ "$lines" = "mend keep: target TNS -301.400 -> -230.700
round1 reject: target TNS over alt_slow, func_slow -230.700 -> -260.700" ]; then
    pass against.appended "$(wc -l <"$out/against_mend/verdicts.txt") lines"
else
    fail against.appended "verdicts.txt holds '$(tr '\n' '|' <<<"$lines")'"
fi

# Hold round 1 to a mend kept for the clock network
make_case against_clock "${cleared[@]}" "round1/func_slow:target_tns=-151.700"
write_verdicts against_clock "$tns_lost" "mend kept for the clock network"
cp -r "$out/against_clock" "$out/against_clock_start"

against_case against.clock against_clock round1 "$out/against_clock/mend/edited" true \
    "round1 keep: target TNS -303.400 -> -302.400"
against_case against.clock.start against_clock_start round1 "$out/against_clock_start/start" false \
    "round1 reject: target TNS over alt_slow, func_slow -301.400 -> -302.400"

make_case against_raised "${cleared[@]}" "round1/func_slow:clock_slew_violations=1" "round1/func_slow:target_tns=-151.700"
write_verdicts against_raised "$tns_lost" "mend kept for the clock network"
against_case against.raised against_raised round1 "$out/against_raised/mend/edited" false \
    "round1 reject: func_slow clock_slew_violations 0 -> 1"

# Never keep a round judged against figures that are not there
for kind in missing empty; do
    name=against_$kind
    make_case "$name" "edited/func_slow:target_tns=-80.000" "round1/func_slow:target_tns=-110.000"
    against=$out/$name/mend/edited
    if [ "$kind" = missing ]; then
        against=$out/$name/mend/kept
    else
        rm "$against/"*.figures
    fi
    run_case "$name" judge_round "$out/$name" round1 "$against"
    got=$(outcome "$name")
    if [ "$got" = true ] || grep -q '^round1 keep' "$out/$name/verdicts.txt" 2>/dev/null; then
        fail "against.$kind" "$got, and verdicts.txt holds '$(tr '\n' '|' <"$out/$name/verdicts.txt" 2>/dev/null)'"
    else
        pass "against.$kind" "$got: $(tail -n 1 "$out/$name/stderr" | cut -c1-100)"
    fi
done

echo "carry: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
