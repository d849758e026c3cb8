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
