#!/bin/bash
# Test block layouts
set -u

# Run the flow's make serially even under a parallel make
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
cores=${NUM_CORES:-4}

# Build one block to a flow target unless its layouts exist
build() {
    local name=$1 target=$2 work=$3 results=$4 start log
    shift 4
    local missing=0 layout
    for layout in "$@"; do
        [ -f "$results/$layout" ] || missing=1
    done
    if [ "$missing" = 0 ]; then
        echo "$name block: layouts in $results"
        return 0
    fi
    start=$(date +%s)
    log=$work/build_blocks.log
    mkdir -p "$work"
    echo "$name block: running the flow to $target"
    if ! make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/tests/cases/$name/config.mk" \
            WORK_HOME="$work" NUM_CORES="$cores" "$target" >"$log" 2>&1; then
        echo "FAIL  $name block flow, see $log"
        return 1
    fi
    echo "$name block: flow done in $(( $(date +%s) - start )) s"
}

# Build the blocks side by side
tiny_work=${QSKEW_TINY_WORK:-$root/build/tiny}
mux_work=${QSKEW_MUX_PORT_WORK:-$root/build/mux_port}
build tiny finish "$tiny_work" "$tiny_work/results/asap7/qskew_tiny/base" 4_cts.odb 6_final.odb 6_final.spef &
tiny_job=$!
build mux_port cts "$mux_work" "$mux_work/results/asap7/qskew_mux_port/base" 4_cts.odb &
mux_job=$!
ihp_work=${QSKEW_TINY_IHP_WORK:-$root/build/tiny_ihp}
build tiny_ihp finish "$ihp_work" "$ihp_work/results/ihp-sg13g2/qskew_tiny_ihp/base" 4_cts.odb 6_final.odb &
ihp_job=$!
status=0
wait $tiny_job || status=1
wait $mux_job || status=1
wait $ihp_job || status=1
exit $status
