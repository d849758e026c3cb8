#!/bin/bash
# Route pass limits from measured figures
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
pass_script=${1:-$root/scripts/qskew_pass.sh}
design=pktbuf
out=${QSKEW_ROUTE_LIMITS_OUT:-$(mktemp -d "${TMPDIR:-/tmp}/route_limits.XXXXXX")}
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
if ! grep -q '^route_limits() {' "$out/functions.sh"; then
    problem="no route_limits in $pass_script"
elif ! bash -n "$out/functions.sh" 2>"$out/functions.err"; then
    problem="the extracted functions do not parse: $(head -n 1 "$out/functions.err")"
elif ! grep -q '^first_mode=' "$out/scenes.sh"; then
    problem="no scene list in $pass_script"
fi
if [ -n "$problem" ]; then
    fail extract "$problem"
    echo "route limits: $passed passed, $failed failed"
    exit 1
fi
pass extract "$(grep -c '() {' "$out/functions.sh") functions, scene list of $(wc -l <"$out/scenes.sh") lines"

# List every scene that the pass measures, typical ones included
scene_names=$(
    source "$root/flow/$design/qskew.env"
    source "$out/scenes.sh"
    for scene in "${check_scenes[@]}"; do
        set -- $scene
        echo "$1 $4"
    done
)

# Write one scene's figures, with the four clk_core port slacks given
write_figures() {
    local file=$1 input_setup=$2 input_hold=$3 output_setup=$4 output_hold=$5
    cat >"$file" <<EOF
setup_wns -18.250
setup_tns -412.800
hold_wns 1.120
setup_violations 37
hold_violations 0
target_tns -301.400
cell_area 4120.5500
clock_slew_violations 0
clock_capacitance_violations 0
port_reference_clk_core 402.100
port_reference_late_clk_core 410.300
port_reference_early_clk_core 393.900
port_reference_offset_clk_core 0.000
port_input_setup_clk_core $input_setup
port_input_hold_clk_core $input_hold
port_output_setup_clk_core $output_setup
port_output_hold_clk_core $output_hold
port_reference_clk_io 388.000
port_reference_late_clk_io 395.000
port_reference_early_clk_io 381.000
port_reference_offset_clk_io 0.000
port_input_setup_clk_io -
port_input_hold_clk_io -
port_output_setup_clk_io -
port_output_hold_clk_io -
EOF
}

# Make a case folder: every scene gets SLACKS, and each
# SCENE=SETUP_IN,HOLD_IN,SETUP_OUT,HOLD_OUT argument overrides one scene
make_case() {
    local name=$1 slacks=$2
    shift 2
    local dir=$out/$name scene role values override
    mkdir -p "$dir/start" "$dir/work/measure/base"
    while read -r scene role; do
        values=$slacks
        for override in "$@"; do
            [ "${override%%=*}" = "$scene" ] && values=${override#*=}
        done
        write_figures "$dir/start/$scene.figures" ${values//,/ }
        write_figures "$dir/work/measure/base/$scene.figures" 60 30 60 30
        sed -i 's/^cell_area .*/cell_area 4098.1200/; s/^setup_wns .*/setup_wns -22.600/' \
            "$dir/work/measure/base/$scene.figures"
    done <<<"$scene_names"
}

# Set one figure of a case's start in every scene that matches PATTERN
set_figure() {
    local name=$1 pattern=$2 key=$3 value=$4 scene role file count=0
    while read -r scene role; do
        case $scene in
            $pattern) ;;
            *) continue ;;
        esac
        file=$out/$name/start/$scene.figures
        grep -q "^$key " "$file" || continue
        sed -i "s/^$key .*/$key $value/" "$file"
        count=$((count + 1))
    done <<<"$scene_names"
    [ "$count" -gt 0 ] || fail "$name.figures" "no scene matching '$pattern' has $key"
}

# Give clk_io the port slacks SETUP_IN,HOLD_IN,SETUP_OUT,HOLD_OUT
set_io_slacks() {
    local name=$1 pattern=$2 input_setup input_hold output_setup output_hold
    IFS=, read -r input_setup input_hold output_setup output_hold <<<"$3"
    set_figure "$name" "$pattern" port_input_setup_clk_io "$input_setup"
    set_figure "$name" "$pattern" port_input_hold_clk_io "$input_hold"
    set_figure "$name" "$pattern" port_output_setup_clk_io "$output_setup"
    set_figure "$name" "$pattern" port_output_hold_clk_io "$output_hold"
}

# Call route_limits as the pass does, inside a command substitution of a
# strict shell, and keep its status, output and messages
run_limits() {
    local name=$1
    local dir=$out/$name
    (
        set -euo pipefail
        design=$design
        root=$root
        work=$dir/work
        cores=1
        source "$root/flow/$design/qskew.env"
        source "$out/scenes.sh"
        source "$out/functions.sh"
        line=$(route_limits "$dir/start")
        printf '%s\n' "$line"
    ) >"$dir/stdout" 2>"$dir/stderr"
    echo $? >"$dir/status"
}

limit_of() {
    awk -v key="$2" '{ for (i = 1; i < NF; i++) if ($i == key) print $(i + 1) }' "$out/$1/stdout"
}

# Compare the mean_shift limit of a case with the expected value
expect_mean_shift() {
    local check=$1 name=$2 expected=$3 value
    value=$(limit_of "$name" mean_shift)
    if [ "$(cat "$out/$name/status")" != 0 ]; then
        fail "$check" "route_limits exited $(cat "$out/$name/status"): $(tail -n 1 "$out/$name/stderr")"
    elif [ -z "$value" ]; then
        fail "$check" "no mean_shift in '$(head -c 200 "$out/$name/stdout")'"
    elif [ "$expected" = 0 ] && { [ "${value#-}" != "$value" ] || ! awk -v a="$value" 'BEGIN { exit !(a == 0) }'; }; then
        fail "$check" "mean_shift $value, expected exactly 0"
    elif awk -v a="$value" -v b="$expected" 'BEGIN { exit !(a - b <= 0.001 && b - a <= 0.001) }'; then
        pass "$check" "mean_shift $value"
    else
        fail "$check" "mean_shift $value, expected $expected"
    fi
}

source "$root/flow/$design/qskew.env"
echo "route limits in $out, QSKEW_MEAN_SHIFT=$QSKEW_MEAN_SHIFT"

# Halve the smallest passing port slack, here 2.6 ps at alt_fast
make_case half 40.5,12.0,30.2,9.1 \
    func_fast=80.0,4.4,60.0,7.0 alt_slow=35.0,8.0,22.0,6.5 alt_fast=70.0,3.9,55.0,2.6
run_limits half
expect_mean_shift mean.half half 1.3

# Count the slow scenes as well, here 1.1 ps at func_slow
make_case half_slow 40.5,12.0,30.2,9.1 func_slow=40.5,12.0,30.2,1.1 alt_fast=70.0,3.9,55.0,2.6
run_limits half_slow
expect_mean_shift mean.slow half_slow 0.55

# Ignore the typical scenes, where port slack is not judged
make_case typical 40.5,12.0,30.2,9.1 \
    alt_fast=70.0,3.9,55.0,2.6 func_typical=30.0,0.4,20.0,0.8 alt_typical=30.0,0.2,20.0,0.8
run_limits typical
expect_mean_shift mean.typical typical 1.3

# Ignore failing port slacks
make_case negative 40.5,12.0,30.2,9.1 \
    func_slow=-12.0,12.0,30.2,9.1 func_fast=80.0,-0.5,60.0,7.0 alt_fast=70.0,3.9,55.0,2.6
run_limits negative
expect_mean_shift mean.negative negative 1.3

# A port slack of exactly zero passes and leaves the mean no room
make_case zero 40.5,12.0,30.2,9.1 func_fast=80.0,4.4,60.0,0.0
run_limits zero
expect_mean_shift mean.zero zero 0

# Cap at QSKEW_MEAN_SHIFT when every port slack is large
make_case cap 40.5,12.0,30.2,9.1 func_fast=80.0,6.2,60.0,7.0
run_limits cap
expect_mean_shift mean.cap cap "$QSKEW_MEAN_SHIFT"

# Fall back to QSKEW_MEAN_SHIFT when no port slack passes
make_case none -4.0,-1.5,-,- func_slow=-,-,-,- alt_fast=-0.2,-3.0,-,-
run_limits none
expect_mean_shift mean.none none "$QSKEW_MEAN_SHIFT"

# Stop on a missing figures file rather than take a default, whether it
# is the first scene read or the last
for scene in func_slow alt_fast; do
    name=missing_$scene
    make_case "$name" 40.5,12.0,30.2,9.1 alt_fast=70.0,3.9,55.0,2.6
    rm "$out/$name/start/$scene.figures"
    run_limits "$name"
    status=$(cat "$out/$name/status")
    value=$(limit_of "$name" mean_shift)
    if [ "$status" != 0 ] && [ -z "$value" ]; then
        pass "missing.$scene" "exit $status: $(tail -n 1 "$out/$name/stderr" | cut -c1-100)"
    else
        fail "missing.$scene" "exit $status, mean_shift '$value' without $scene.figures"
    fi
done

# Take the offset from half the slack, here 2.6 / 2 - 0.4 at alt_fast
make_case offset_part 40.5,12.0,30.2,9.1 \
    func_fast=80.0,4.4,60.0,7.0 alt_slow=35.0,8.0,22.0,6.5 alt_fast=70.0,3.9,55.0,2.6
set_figure offset_part '*' port_reference_offset_clk_core 0.400
run_limits offset_part
expect_mean_shift offset.part offset_part 0.9

# Leave the mean no room when the offset is half the slack
make_case offset_half 40.5,12.0,30.2,9.1 func_fast=80.0,4.4,60.0,7.0 alt_fast=70.0,3.9,55.0,2.6
set_figure offset_half alt_fast port_reference_offset_clk_core 1.300
run_limits offset_half
expect_mean_shift offset.half offset_half 0

# Clamp at zero when the offset is over half the slack. The scene is the
# first one read, so the larger room of later scenes must not lift it.
make_case offset_over 40.5,12.0,30.2,9.1 func_slow=40.5,12.0,30.2,2.6 alt_fast=70.0,3.9,55.0,2.6
set_figure offset_over func_slow port_reference_offset_clk_core 2.000
run_limits offset_over
expect_mean_shift offset.over offset_over 0

# Apply each offset to its own clock only. clk_core gives 2.6 / 2 - 0.3
# at alt_fast and clk_io 14.0 / 2 - 5.0 everywhere, so clk_core binds.
make_case offset_own 40.5,12.0,30.2,9.1 \
    func_fast=80.0,4.4,60.0,7.0 alt_slow=35.0,8.0,22.0,6.5 alt_fast=70.0,3.9,55.0,2.6
set_figure offset_own '*' port_reference_offset_clk_core 0.300
set_figure offset_own '*' port_reference_offset_clk_io 5.000
set_io_slacks offset_own '*' 20.0,14.0,25.0,16.0
run_limits offset_own
expect_mean_shift offset.own offset_own 1.0

# Let another clock bind through its offset in the same scene, at alt_fast
# 2.6 / 2 - 0 for clk_core and 3.0 / 2 - 1.0 for clk_io. The user guide can
# also be read as taking the offset of the clock with the smallest slack.
# This case takes the smallest room over the clocks instead, because each
# clock's new pick must stay within that clock's own slack.
make_case offset_other 40.5,12.0,30.2,9.1 alt_fast=70.0,3.9,55.0,2.6
set_figure offset_other alt_fast port_reference_offset_clk_io 1.000
set_io_slacks offset_other alt_fast -,3.0,-,8.0
run_limits offset_other
expect_mean_shift offset.other offset_other 0.5

# Count a fast scene's offset against a smaller slack at a slow scene:
# 2.0 / 2 at func_slow, 3.0 / 2 - 1.2 at alt_fast
make_case offset_fast 40.5,12.0,30.2,9.1 func_slow=40.5,12.0,30.2,2.0 alt_fast=70.0,3.0,55.0,4.0
set_figure offset_fast alt_fast port_reference_offset_clk_core 1.200
run_limits offset_fast
expect_mean_shift offset.fast offset_fast 0.3

# Count a slow scene's offset against a smaller slack at a fast scene:
# 2.0 / 2 at func_fast, 4.0 / 2 - 1.6 at alt_slow
make_case offset_slow 40.5,12.0,30.2,9.1 func_fast=80.0,2.0,60.0,7.0 alt_slow=35.0,4.0,22.0,6.5
set_figure offset_slow alt_slow port_reference_offset_clk_core 1.600
run_limits offset_slow
expect_mean_shift offset.slow offset_slow 0.4

# Ignore the offsets of the typical scenes
make_case offset_typical 40.5,12.0,30.2,9.1 \
    alt_fast=70.0,3.9,55.0,2.6 func_typical=30.0,2.0,20.0,0.8 alt_typical=30.0,2.0,20.0,0.8
set_figure offset_typical '*_typical' port_reference_offset_clk_core 3.000
run_limits offset_typical
expect_mean_shift offset.typical offset_typical 1.3

# Ignore failing and untimed port slacks with offsets present. clk_io has
# no passing slack, so its large offset must not count.
make_case offset_negative 40.5,12.0,30.2,9.1 \
    func_slow=-12.0,12.0,30.2,9.1 func_fast=80.0,-0.5,60.0,7.0 \
    alt_slow=-,8.0,-,6.5 alt_fast=70.0,3.9,55.0,2.6
set_figure offset_negative '*' port_reference_offset_clk_core 0.400
set_figure offset_negative '*' port_reference_offset_clk_io 2.000
set_io_slacks offset_negative alt_fast -1.5,-,-0.2,-
set_io_slacks offset_negative func_fast -,-3.0,-,-
run_limits offset_negative
expect_mean_shift offset.negative offset_negative 0.9

# Cap at QSKEW_MEAN_SHIFT when the room left by the offset is larger:
# 7.4 / 2 - 0.5 at func_fast
make_case offset_cap 40.5,12.0,30.2,9.1 func_fast=80.0,7.4,60.0,9.0
set_figure offset_cap '*' port_reference_offset_clk_core 0.500
run_limits offset_cap
expect_mean_shift offset.cap offset_cap "$QSKEW_MEAN_SHIFT"

# Keep the whole QSKEW_MEAN_SHIFT when no port slack passes
make_case offset_none -4.0,-1.5,-,- func_slow=-,-,-,- alt_fast=-0.2,-3.0,-,-
set_figure offset_none '*' port_reference_offset_clk_core 2.000
run_limits offset_none
expect_mean_shift offset.none offset_none "$QSKEW_MEAN_SHIFT"

# Stop when a clock with a passing port slack has no offset, in the first
# scene read for clk_core and at alt_fast for clk_io
for missing in func_slow:clk_core alt_fast:clk_io; do
    scene=${missing%%:*}
    clock=${missing#*:}
    name=offset_missing_$clock
    make_case "$name" 40.5,12.0,30.2,9.1 alt_fast=70.0,3.9,55.0,2.6
    set_io_slacks "$name" alt_fast -,5.0,-,-
    sed -i "/^port_reference_offset_$clock /d" "$out/$name/start/$scene.figures"
    run_limits "$name"
    status=$(cat "$out/$name/status")
    value=$(limit_of "$name" mean_shift)
    if [ "$status" != 0 ] && [ -z "$value" ] && grep -q "port_reference_offset_$clock" "$out/$name/stderr"; then
        pass "offset.missing.$clock" "exit $status: ...$(tail -n 1 "$out/$name/stderr" | rev | cut -c1-80 | rev)"
    else
        fail "offset.missing.$clock" "exit $status, mean_shift '$value' without port_reference_offset_$clock at $scene"
    fi
done

# Stop on an offset that is not a distance
for value in - -0.400 nan; do
    name=offset_bad_${value//[^a-z0-9]/_}
    make_case "$name" 40.5,12.0,30.2,9.1
    set_figure "$name" func_slow port_reference_offset_clk_core "$value"
    run_limits "$name"
    status=$(cat "$out/$name/status")
    limit=$(limit_of "$name" mean_shift)
    if [ "$status" != 0 ] && [ -z "$limit" ] && grep -q "is not a distance" "$out/$name/stderr"; then
        pass "offset.bad.$value" "exit $status"
    else
        fail "offset.bad.$value" "exit $status, mean_shift '$limit' with offset '$value'"
    fi
done

# Keep the progress message out of the limits line
words=$(wc -w <"$out/half/stdout")
lines=$(grep -c . "$out/half/stdout")
bad_pairs=$(awk '{ for (i = 1; i <= NF; i += 2) if ($i !~ /^[a-z_]+$/ || $(i + 1) !~ /^-?[0-9]+(\.[0-9]+)?$/) print $i }' \
    "$out/half/stdout" | tr '\n' ' ')
missing_keys=""
for key in hold_guard setup_guard baseline_wns area_budget max_clock_slew max_clock_cap \
    port_skew mean_shift hold_step_allowance hold_pad_area; do
    [ -n "$(limit_of half $key)" ] || missing_keys="$missing_keys $key"
done
if [ "$lines" = 1 ] && [ $((words % 2)) = 0 ] && [ -z "$bad_pairs" ] && [ -z "$missing_keys" ]; then
    pass limits.line "$words words of key and value pairs"
else
    fail limits.line "$lines lines, $words words, bad keys or values:$bad_pairs, missing:$missing_keys"
fi
if [ -s "$out/half/stderr" ]; then
    pass message.stderr "$(head -n 1 "$out/half/stderr" | cut -c1-100)"
else
    fail message.stderr "route_limits wrote no message to stderr"
fi

# Take the guards from the settings and no hold allowance
allowance=$(limit_of half hold_step_allowance)
hold_guard=$(limit_of half hold_guard)
setup_guard=$(limit_of half setup_guard)
if [ "$allowance" = 0 ] && [ "$hold_guard" = "$QSKEW_HOLD_GUARD" ] && [ "$setup_guard" = "$QSKEW_SETUP_GUARD" ]; then
    pass limits.guards "hold_guard $hold_guard setup_guard $setup_guard hold_step_allowance $allowance"
else
    fail limits.guards "hold_guard '$hold_guard' setup_guard '$setup_guard' hold_step_allowance '$allowance'"
fi

echo "route limits: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
