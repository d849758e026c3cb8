#!/bin/bash
# Pass driver settings checks
set -u

# Run the flow's make serially even under a parallel make
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
pass_script=${1:-$root/scripts/qskew_pass.sh}
engine=${QSKEW_ENGINE:-$root/build/engine/qskew}
out=${QSKEW_SETTINGS_OUT:-$root/build/settings-tests}
design=settings_block
tiny_results=${QSKEW_TINY_WORK:-$root/build/tiny}/results/asap7/qskew_tiny/base
rm -rf "$out"
mkdir -p "$out/logs"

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

finish() {
    echo "settings checks: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

echo "settings checks of $pass_script, results in $out"
if [ ! -f "$pass_script" ] || [ ! -x "$engine" ]; then
    fail setup "no pass script $pass_script or no engine at $engine (make engine)"
    finish
fi

# Settings of the packet buffer's column of the user guide, on the tiny block's
# constraints
good_settings() {
    cat <<'EOF'
QSKEW_MODES="func alt"
QSKEW_SDC_FILE=tests/cases/tiny/constraint.sdc
QSKEW_BUFFERS="BUFx4_ASAP7_75t_R BUFx24_ASAP7_75t_R"
QSKEW_HALO="4 4"
QSKEW_MAX_DISPLACEMENT=10
QSKEW_HOLD_GUARD=5
QSKEW_SETUP_GUARD=5
QSKEW_MAX_CLOCK_SLEW=60
QSKEW_MAX_CLOCK_CAP=40
QSKEW_MAX_CLOCK_FANOUT=8
QSKEW_PORT_SKEW=30
QSKEW_MEAN_SHIFT=3
QSKEW_HOLD_STEP_ALLOWANCE=15
QSKEW_HOLD_PAD_AREA=0.0729
QSKEW_ARC_CUTOFF=0.5
QSKEW_TREE_AREA_PCT=1
QSKEW_AREA_PCT=2
QSKEW_ROUTE_ROUNDS=3
QSKEW_MEND_TNS_LOSS_PCT=1
EOF
}

# Make a throwaway checkout for one case: the scripts and Tcl layer linked
# from this one, and a design folder of its own whose flow settings are the
# tiny block's. The pass finds the design under its own script's parent, so
# the case never writes into this checkout's flow or build folders.
make_tree() {
    local tree=$1 file
    mkdir -p "$tree/scripts" "$tree/flow/$design"
    for file in "$root"/scripts/*; do
        ln -s "$file" "$tree/scripts/$(basename "$file")"
    done
    rm "$tree/scripts/qskew_pass.sh"
    ln -s "$(cd "$(dirname "$pass_script")" && pwd)/$(basename "$pass_script")" "$tree/scripts/qskew_pass.sh"
    ln -s "$root/tcl" "$tree/tcl"
    ln -s "$root/tests" "$tree/tests"
    echo 'include $(PROJECT_ROOT)/tests/cases/tiny/config.mk' >"$tree/flow/$design/config.mk"
    good_settings >"$tree/flow/$design/qskew.env"
}

# Replace one setting in a case's qskew.env
set_setting() {
    local tree=$1 name=$2 value=$3
    grep -v "^$name=" "$tree/flow/$design/qskew.env" >"$tree/qskew.env.new"
    echo "$name=$value" >>"$tree/qskew.env.new"
    mv "$tree/qskew.env.new" "$tree/flow/$design/qskew.env"
}

# Files of a case's tree, symbolic links left unfollowed
tree_files() { (cd "$1" && find . | sort); }

# Run the pass on a bad setting: it must stop with a non-zero status and a
# message that names the setting, and write nothing at all
refused() {
    local name=$1 pattern=$2 tree=$out/$1 status
    local log=$out/logs/$1.log
    tree_files "$tree" >"$out/$name.before"
    QSKEW_ENGINE=$engine NUM_CORES=1 "$tree/scripts/qskew_pass.sh" "$design" tree >"$log" 2>&1
    status=$?
    tree_files "$tree" >"$out/$name.after"
    if [ "$status" = 0 ]; then
        fail "$name" "accepted with status 0"
    elif ! grep -q -- "$pattern" "$log"; then
        fail "$name" "status $status without '$pattern': $(tail -n 1 "$log" | cut -c1-120)"
    elif [ -e "$tree/build/$design/qskew" ]; then
        fail "$name" "refused with '$(grep -m1 -- "$pattern" "$log" | cut -c1-100)', but build/$design/qskew was created"
    elif ! cmp -s "$out/$name.before" "$out/$name.after"; then
        fail "$name" "refused, but wrote $(diff "$out/$name.before" "$out/$name.after" | sed -n 's/^> //p' | head -n 3 | paste -sd ' ')"
    else
        pass "$name" "status $status: $(grep -m1 -- "$pattern" "$log" | cut -c1-110)"
    fi
}

# Run the pass on good settings, which must pass every check and reach the
# step, which then fails for want of measured figures after it made its folder
accepted() {
    local name=$1 tree=$out/$1 status
    local log=$out/logs/$1.log
    QSKEW_ENGINE=$engine NUM_CORES=1 "$tree/scripts/qskew_pass.sh" "$design" check >"$log" 2>&1
    status=$?
    if [ "$status" = 0 ]; then
        fail "$name" "the check step passed with no measured figures"
    elif grep -q -e 'qskew\.env' -e 'no constraints' "$log"; then
        fail "$name" "good settings refused: $(grep -m1 -e 'qskew\.env' -e 'no constraints' "$log" | cut -c1-110)"
    elif [ ! -d "$tree/build/$design/qskew" ]; then
        fail "$name" "the pass stopped before its folder: $(tail -n 1 "$log" | cut -c1-110)"
    else
        pass "$name" "settings accepted, build/$design/qskew made, then: $(tail -n 1 "$log" | cut -c1-80)"
    fi
}

# Control cases with the packet buffer's settings, alone and with every
# corner's capacitance scaled
make_tree "$out/good"
accepted good
make_tree "$out/rc_scale_good"
set_setting "$out/rc_scale_good" QSKEW_RC_SCALE '"slow 1.12 fast 0.88 typical 1.0"'
accepted rc_scale_good
make_tree "$out/port_route_allowance_good"
set_setting "$out/port_route_allowance_good" QSKEW_PORT_ROUTE_ALLOWANCE 1.5
accepted port_route_allowance_good

# Bad values, one setting at a time
bad_cases=(
    "hold_guard_text|QSKEW_HOLD_GUARD|five|QSKEW_HOLD_GUARD"
    "setup_guard_unit|QSKEW_SETUP_GUARD|5ps|QSKEW_SETUP_GUARD"
    "displacement_unit|QSKEW_MAX_DISPLACEMENT|10um|QSKEW_MAX_DISPLACEMENT"
    "halo_one|QSKEW_HALO|4|QSKEW_HALO"
    "halo_text|QSKEW_HALO|\"4 four\"|QSKEW_HALO"
    "fanout_fraction|QSKEW_MAX_CLOCK_FANOUT|8.5|QSKEW_MAX_CLOCK_FANOUT"
    "fanout_text|QSKEW_MAX_CLOCK_FANOUT|eight|QSKEW_MAX_CLOCK_FANOUT"
    "sdc_missing|QSKEW_SDC_FILE|tests/cases/tiny/missing.sdc|missing.sdc"
    "rc_scale_corner|QSKEW_RC_SCALE|\"slow 1.12 medium 1.05\"|QSKEW_RC_SCALE"
    "rc_scale_missing|QSKEW_RC_SCALE|\"slow 1.12 fast\"|QSKEW_RC_SCALE"
    "rc_scale_text|QSKEW_RC_SCALE|\"slow high\"|QSKEW_RC_SCALE"
    "rc_scale_order|QSKEW_RC_SCALE|\"1.12 slow\"|QSKEW_RC_SCALE"
    "rc_scale_joined|QSKEW_RC_SCALE|\"slow 1.12fast 0.88\"|QSKEW_RC_SCALE"
    "port_route_allowance_text|QSKEW_PORT_ROUTE_ALLOWANCE|two|QSKEW_PORT_ROUTE_ALLOWANCE"
    "port_route_allowance_negative|QSKEW_PORT_ROUTE_ALLOWANCE|-1|QSKEW_PORT_ROUTE_ALLOWANCE"
    "port_route_allowance_unit|QSKEW_PORT_ROUTE_ALLOWANCE|1ps|QSKEW_PORT_ROUTE_ALLOWANCE"
)
for entry in "${bad_cases[@]}"; do
    IFS='|' read -r name setting value pattern <<<"$entry"
    make_tree "$out/$name"
    set_setting "$out/$name" "$setting" "$value"
    refused "$name" "$pattern"
done

# No qskew.env at all
make_tree "$out/env_missing"
rm "$out/env_missing/flow/$design/qskew.env"
refused env_missing "qskew.env"

# Run the tree pass on the tiny block's tree database up to its solve, where
# a stand-in engine stops it, and read the mean's shift limit from its line
# and from the merged snapshot. QSKEW_MEAN_SHIFT is 3 ps, so an allowance of
# 1.25 ps must give 1.75 ps and one of 5 ps must give 0.
stand_in=$out/stand_in_engine
printf '#!/bin/bash\necho "stand-in engine: $*" >&2\nexit 1\n' >"$stand_in"
chmod +x "$stand_in"

tree_limit_run() {
    local name=$1 allowance=$2 tree=$out/$1
    local base=$tree/build/$design/results/asap7/$design/base
    make_tree "$tree"
    ln -s "$root/src" "$tree/src"
    ln -s "$root/CMakeLists.txt" "$tree/CMakeLists.txt"
    set_setting "$tree" QSKEW_PORT_ROUTE_ALLOWANCE "$allowance"
    mkdir -p "$base"
    cp "$tiny_results/4_cts.odb" "$tiny_results/4_cts.sdc" "$base/"
    (cd "$tree" && QSKEW_ENGINE=$stand_in NUM_CORES=1 nice -n 10 scripts/qskew_pass.sh "$design" tree) >"$out/logs/$name.log" 2>&1
}

tree_limit() {
    local name=$1 expected=$2 tree=$out/$1 log=$out/logs/$1.log
    local snapshot=$tree/build/$design/qskew/tree/snapshot line printed recorded
    line=$(grep -m1 "tree pass mean shift limit" "$log")
    printed=$(sed -n 's/.*tree pass mean shift limit \([-0-9.]*\) *ps.*/\1/p' <<<"$line")
    recorded=$(awk '$1 == "limits" && $2 == "mean_shift" { print $3 }' "$snapshot" 2>/dev/null | head -n 1)
    if ! grep -q "stand-in engine: solve" "$tree/build/$design/qskew/tree/solve.log" 2>/dev/null; then
        fail "$name" "the pass did not reach its solve: $(tail -n 1 "$log" | cut -c1-110)"
    elif [ -z "$line" ]; then
        fail "$name" "no line 'tree pass mean shift limit N ps' in $log"
    elif [ -z "$printed" ]; then
        fail "$name" "the line gives no limit: '${line#*: }', and the snapshot records ${recorded:-no} mean_shift"
    elif [ -z "$recorded" ]; then
        fail "$name" "no 'limits mean_shift' record in $snapshot"
    elif ! awk -v a="$printed" -v b="$recorded" -v e="$expected" \
            'BEGIN { exit !(a - e < 0.0005 && e - a < 0.0005 && b - e < 0.0005 && e - b < 0.0005) }'; then
        fail "$name" "expected $expected ps, the pass printed $printed ps and the snapshot records $recorded ps"
    else
        pass "$name" "limit $printed ps printed, $recorded ps in the snapshot: $(cut -c1-70 <<<"${line#*limit }")"
    fi
}

if [ ! -f "$tiny_results/4_cts.odb" ] || [ ! -f "$tiny_results/4_cts.sdc" ]; then
    fail tree_limit "no tree database of the tiny block in $tiny_results (make test-blocks)"
else
    echo "tree passes on the tiny block up to the solve"
    tree_limit_run tree_limit_below 1.25 &
    below_job=$!
    tree_limit_run tree_limit_floor 5 &
    floor_job=$!
    wait $below_job
    wait $floor_job
    tree_limit tree_limit_below 1.750
    tree_limit tree_limit_floor 0
fi

finish
