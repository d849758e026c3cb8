#!/bin/bash
# Timing weighing of the clock-net mend on the tiny block
set -u

# Run the flow's make serially even under a parallel make, whose job server
# would otherwise run the flow's ordered steps at once
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
tiny=$root/tests/cases/tiny
work=${QSKEW_TINY_WORK:-$root/build/tiny}
cores=${NUM_CORES:-4}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
results=$work/results/asap7/qskew_tiny/base
out=${QSKEW_MEND_TIMING_OUT:-$work/mend-timing-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

# Settings a caller may have exported for another check
unset QSKEW_SPEF QSKEW_SDC_VARS QSKEW_TARGETS QSKEW_MAX_DISPLACEMENT QSKEW_PRIOR QSKEW_MAX_CLOCK_SLEW \
    QSKEW_SNAPSHOT QSKEW_TAP_RADIUS QSKEW_DERATES QSKEW_LIMITS

passed=0
failed=0
missed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "mend timing: $passed passed, $failed failed, $missed known misses"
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
        echo "pass  $name ($(elapsed "$start") s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($(elapsed "$start") s), last lines of $logs/$name.log:"
        tail -n 8 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# Run a check that fails for a listed reason; it counts as a miss while it
# fails and as a failure once it passes, so that the listing is revisited
known_miss() {
    local name=$1 reason=$2
    shift 2
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "FAIL  $name: listed as a known miss ($reason) but passes; take it off the list"
        failed=$((failed + 1))
    else
        echo "miss  $name (known: $reason), last lines of $logs/$name.log:"
        tail -n 3 "$logs/$name.log" | sed 's/^/      /'
        missed=$((missed + 1))
    fi
}

# Run one check that must fail, with a message matching a pattern
check_refused() {
    local name=$1 pattern=$2
    shift 2
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "FAIL  $name: accepted, but must be refused"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$logs/$name.log"; then
        echo "pass  $name (refused: $(grep -m1 -- "$pattern" "$logs/$name.log" | sed "s|$out/||g" | cut -c1-110))"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: refused without '$pattern', last lines of $logs/$name.log:"
        tail -n 5 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

flow_make() {
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$tiny/config.mk" WORK_HOME="$work" "$@"
}

echo "mend timing on the tiny block in $work, results in $out"
if [ ! -f "$results/4_cts.odb" ]; then
    echo "FAIL  no tree database $results/4_cts.odb (run tests/tcl/run.sh first)"
    failed=$((failed + 1))
    finish
fi
slow_libs=$(flow_make print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
fast_libs=$(flow_make print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
typical_libs="$(flow_make print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x21.lib"
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ] || [ "$typical_libs" = "${typical_libs#* }" ]; then
    echo "FAIL  no Liberty lists from the flow"
    failed=$((failed + 1))
    finish
fi

corner_libs() {
    case $1 in
        slow) echo "$slow_libs" ;;
        fast) echo "$fast_libs" ;;
        *) echo "$typical_libs" ;;
    esac
}

export QSKEW_SDC=$tiny/constraint.sdc
export QSKEW_RC=$flow_home/platforms/asap7/setRC.tcl
export QSKEW_HALO="2 2"
export QSKEW_BUFFERS="BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R"
limit=60
slow_scene="func_slow func slow slow"
typical_scene="func_typical func typical typical"

# Run a command in the background, at most one per core, keeping its log and exit status
background() {
    local name=$1
    shift
    while [ "$(jobs -r | wc -l)" -ge "$cores" ]; do
        wait -n
    done
    ( "$@" >"$logs/$name.log" 2>&1; echo $? >"$out/$name.rc" ) &
}

finished() {
    local name=$1 file=$2
    [ "$(cat "$out/$name.rc" 2>/dev/null)" = 0 ] && [ -s "$file" ] || {
        tail -n 8 "$logs/$name.log"
        echo "$name exited with '$(cat "$out/$name.rc" 2>/dev/null)' and left no $file"
        return 1
    }
    grep "^qskew" "$logs/$name.log" | tail -n 2
}

# Work on a copy, so that a rerun of the flow cannot change the input during the test
input=$out/input.odb
cp "$results/4_cts.odb" "$input"

# Weaken the leaf with the most register clock pins to a hold buffer, whose
# slew at those pins is far over the limit at typical
weak=$out/weak.odb
weaken() {
    QSKEW_ODB=$input QSKEW_CELL=HB1xp67_ASAP7_75t_R QSKEW_OUT=$weak openroad -exit -no_init "$root/tests/tcl/weaken_leaf.tcl" \
        | grep "^weakened " >"$out/weakened.txt"
    [ -s "$weak" ] && [ -s "$out/weakened.txt" ] || { echo "no weakened database"; return 1; }
    cat "$out/weakened.txt"
}
check weaken weaken
[ -s "$out/weakened.txt" ] || finish
read -r _ weak_net weak_driver _ _ weak_pins _ <"$out/weakened.txt"
weak_sum=$(md5sum "$weak" | cut -d' ' -f1)
echo "      $weak_driver on $weak_net ($weak_pins clock pins) is now a hold buffer"

# Export the weakened copy and the tree database as the route pass exports its
# start, and measure their clock pins at typical
limits="hold_guard 10 setup_guard 20 baseline_wns -60 area_budget 2.5 max_clock_slew $limit max_clock_cap 50"
limits="$limits port_skew 30 mean_shift 20 hold_step_allowance 0 hold_pad_area 0.0729 arc_cutoff 0.5"
scenes=("$slow_scene" "func_fast func fast fast" "$typical_scene")
export_scene() {
    local odb=$1 scene=$2 file=$3
    set -- $scene
    QSKEW_PASS=route QSKEW_ODB=$odb QSKEW_SCENE="$scene" QSKEW_LIBERTY="$(corner_libs "$3")" QSKEW_LIMITS="$limits" \
        QSKEW_OUT=$file openroad -exit -no_init "$root/scripts/qskew_export.tcl"
}
measure_typical() {
    QSKEW_ODB=$1 QSKEW_SCENE="$typical_scene" QSKEW_LIBERTY="$typical_libs" QSKEW_OUT=$2 QSKEW_MAX_CLOCK_SLEW=$limit \
        openroad -exit -no_init "$root/scripts/qskew_measure.tcl"
}

start=$(date +%s)
echo "exporting ${#scenes[@]} scenes of the weakened copy and of the tree database, $cores at a time"
for copy in weak input; do
    for scene in "${scenes[@]}"; do
        background "export.$copy.${scene%% *}" export_scene "$out/$copy.odb" "$scene" "$out/$copy.${scene%% *}.snap"
    done
    background "measure.$copy" measure_typical "$out/$copy.odb" "$out/$copy.figures"
done
wait
echo "exported and measured in $(elapsed "$start") s"

weak_files=()
other_files=()
for scene in "${scenes[@]}"; do
    name=${scene%% *}
    check "exported.weak.$name" finished "export.weak.$name" "$out/weak.$name.snap"
    check "exported.input.$name" finished "export.input.$name" "$out/input.$name.snap"
    weak_files+=("$out/weak.$name.snap")
    other_files+=("$out/input.$name.snap")
done
check merge.weak tclsh "$root/tests/tcl/call.tcl" qskew::merge -out "$out/weak.snap" "${weak_files[@]}"
check merge.input tclsh "$root/tests/tcl/call.tcl" qskew::merge -out "$out/other.snap" "${other_files[@]}"
snapshot=$out/weak.snap

has_typical() {
    grep -E "^scene [^ ]+ [^ ]+ [^ ]+ typical " "$1" || { echo "$1 has no typical scene"; return 1; }
}
check snapshot.typical has_typical "$snapshot"

figure() { awk -v key="$2" '$1 == key { print $2 }' "$1"; }
check measure.input finished measure.input "$out/input.figures"
check measure.weak finished measure.weak "$out/weak.figures"
input_count=$(figure "$out/input.figures" clock_pin_slew_violations 2>/dev/null)
weak_count=$(figure "$out/weak.figures" clock_pin_slew_violations 2>/dev/null)
weakened() {
    [ -n "$input_count" ] && [ -n "$weak_count" ] && [ "$weak_count" -gt "$input_count" ] || {
        echo "clock pins over $limit ps: '$weak_count' in the weakened copy, '$input_count' in the tree database"
        return 1
    }
    echo "clock pins over $limit ps: $weak_count in the weakened copy, $input_count in the tree database"
}
check weak.violations weakened

# List the sinks in the subtree of the weakened net, and count the arcs they launch or capture
subtree() {
    NET=$weak_net awk '
        $1 == "net" && ($3 == ENVIRON["NET"] || ($6 in below)) { below[$2] = 1 }
        $1 == "sink" && ($5 in below) { print $3 }' "$1"
}
subtree "$snapshot" >"$out/net.sinks" 2>/dev/null
net_arcs() {
    NET=$weak_net awk '
        $1 == "net" && ($3 == ENVIRON["NET"] || ($6 in below)) { below[$2] = 1 }
        $1 == "sink" && ($5 in below) { on[$2] = 1 }
        $1 == "endpoint" { capture[$2] = $5 }
        $1 == "arc" && (($4 in on) || (capture[$5] in on)) { count++ }
        END { print count + 0 }' "$1"
}
net_arc_count=$(net_arcs "$snapshot" 2>/dev/null)
echo "      $(wc -l <"$out/net.sinks") sinks below $weak_net, launching or capturing $net_arc_count arcs of the snapshot"

# Mend one scene of the weakened copy, with VAR=VALUE settings after the snapshot
mend_scene() {
    local name=$1 scene=$2 prior=$3 snapshot=$4
    shift 4
    local libs=$slow_libs
    [ "${scene##* }" = typical ] && libs=$typical_libs
    rm -f "$out/$name.changes"
    env QSKEW_ODB="$weak" QSKEW_SCENE="$scene" QSKEW_LIBERTY="$libs" QSKEW_OUT="$out/$name.changes" \
        QSKEW_PRIOR="$prior" QSKEW_SNAPSHOT="$snapshot" QSKEW_MAX_CLOCK_SLEW=$limit "$@" \
        openroad -exit -no_init "$root/scripts/qskew_mend.tcl" >"$logs/mend.$name.log" 2>&1
    local status=$?
    grep "^qskew" "$logs/mend.$name.log"
    return $status
}

# Mend at the slow scene and then at typical from the slow list, as the route pass does
mend_pair() {
    local name=$1 snapshot=$2
    shift 2
    mend_scene "$name.slow" "$slow_scene" "" "$snapshot" "$@" || { echo "the slow mend failed"; return 1; }
    mend_scene "$name" "$typical_scene" "$out/$name.slow.changes" "$snapshot" "$@" || { echo "the typical mend failed"; return 1; }
    [ -s "$out/$name.changes" ] || { echo "no change list written"; return 1; }
}

# The mend's line for the weakened net, which ends with the outcome of its last buffer
net_line() { grep -F "mended $weak_net with " "$logs/mend.$1.log" | tail -n 1; }

# Check the timing outcome that the line for the net reports
outcome() {
    local name=$1 expect=$2 line count
    line=$(net_line "$name")
    [ -n "$line" ] || { echo "no line for $weak_net in $logs/mend.$name.log"; return 1; }
    echo "$line"
    count=$(sed -n 's/.*, breaking \([0-9][0-9]*\) timing arcs by up to [0-9.]* ps (.*)$/\1/p' <<<"$line")
    case $expect in
        kept) [[ $line == *", every timing arc of the shifted sinks kept" ]] || { echo "the line does not keep every arc"; return 1; } ;;
        broken) [ -n "$count" ] && [ "$count" -ge 1 ] || { echo "the line names no broken arc"; return 1; } ;;
        either) [[ $line == *", every timing arc of the shifted sinks kept" ]] || [ -n "$count" ] \
            || { echo "the line gives no timing outcome"; return 1; } ;;
        none) [[ $line != *"timing arc"* ]] || { echo "a mend without a snapshot weighed timing arcs"; return 1; } ;;
        further)
            # The first buffer must break arcs, and the net ends either still broken or
            # kept only after a further buffer
            local first=${line%%; *}
            [[ $first == *", breaking "*" timing arcs by up to "* ]] || { echo "the first buffer breaks no arc"; return 1; }
            [ -n "$count" ] || [[ $line == *"; "*", every timing arc of the shifted sinks kept" ]] \
                || { echo "the line neither names a broken arc nor keeps every arc after a further buffer"; return 1; } ;;
        *) echo "unknown outcome $expect"; return 1 ;;
    esac
}

# Only arcs that a sink below the net launches or captures can break, and
# the worst one named must be such an arc
broken_arcs() {
    local name=$1 line count arc
    line=$(net_line "$name")
    count=$(sed -n 's/.*, breaking \([0-9][0-9]*\) timing arcs by up to [0-9.]* ps (.*)$/\1/p' <<<"$line")
    arc=$(sed -n 's/.* ps (\(.*\))$/\1/p' <<<"$line")
    [ -n "$count" ] && [ -n "$arc" ] || { echo "no broken arcs in: $line"; return 1; }
    echo "$count broken arcs, at most $net_arc_count possible, worst $arc"
    [ "$count" -le "$net_arc_count" ] || { echo "more broken arcs than the sinks below $weak_net have"; return 1; }
    read -r scene kind launch word capture rest <<<"$arc"
    [ "$word" = to ] && [ -z "$rest" ] && [[ $kind == setup || $kind == hold ]] || { echo "unparsed arc '$arc'"; return 1; }
    grep -q "^scene $scene " "$snapshot" || { echo "the worst arc's scene $scene is not in the snapshot"; return 1; }
    grep -qxF -e "$launch" -e "$capture" "$out/net.sinks" || { echo "neither $launch nor $capture is below $weak_net"; return 1; }
}

# Every insert and move must take loads off the weakened net, or off a net that
# an earlier insert of the list made, and no violation may be left
series() {
    NET=$weak_net awk '
        NR == 1 { net = ENVIRON["NET"]; next }
        /^#/ { print "left: " $0; bad = 1; next }
        $1 == "insert" { if (!($5 in made) && $5 != net) { print "insert " $2 " is driven from " $5; bad = 1 } made[$6] = 1; inserts++; next }
        $1 == "move" { if (!($3 in made) && $3 != net) { print "move of " $2 " from " $3; bad = 1 } next }
        { print "not an insert or move record: " $0; bad = 1 }
        END { if (!inserts) { print "no insert record"; bad = 1 } print inserts + 0 " inserts"; exit bad }' "$1"
}

# Apply a list to the weakened copy, and count its clock pins over the limit at typical
cleared() {
    local name=$1 count
    series "$out/$name.changes" || return 1
    rm -f "$out/$name.odb"
    QSKEW_ODB=$weak QSKEW_CHANGES=$out/$name.changes QSKEW_OUT=$out/$name.odb \
        openroad -exit -no_init "$root/scripts/qskew_apply.tcl" >"$logs/apply.$name.log" 2>&1 \
        || { tail -n 5 "$logs/apply.$name.log"; echo "qskew_apply failed"; return 1; }
    measure_typical "$out/$name.odb" "$out/$name.figures" >"$logs/measure.$name.log" 2>&1 \
        || { tail -n 5 "$logs/measure.$name.log"; echo "qskew_measure failed"; return 1; }
    count=$(figure "$out/$name.figures" clock_pin_slew_violations)
    echo "clock pins over $limit ps: $count after the mend, $input_count in the tree database"
    [ -n "$count" ] && [ "$count" -le "$input_count" ]
}

same_list() {
    diff "$out/$1.changes" "$out/$2.changes" && echo "$1 and $2 give the same $(grep -c . "$out/$1.changes") lines"
}

echo "mending the weakened copy with the snapshot"
check mend.timed mend_pair timed "$snapshot"
check mend.timed.outcome outcome timed either
check mend.timed.cleared cleared timed

# Put arcs at their bound, min(guard, start), in a copy of a snapshot: the
# arcs of every sink below a net, of one sink alone, or of every other sink
tighten() {
    local which=$1 result=$2 pin=${3:-} net=${4:-$weak_net} source=${5:-$snapshot}
    NET=$net WHICH=$which PIN=$pin awk '
        $1 == "limits" && $2 == "hold_guard" { guard["hold"] = $3 }
        $1 == "limits" && $2 == "setup_guard" { guard["setup"] = $3 }
        $1 == "net" && ($3 == ENVIRON["NET"] || ($6 in below)) { below[$2] = 1 }
        $1 == "sink" && ($5 in below) { on[$2] = 1 }
        $1 == "sink" && $3 == ENVIRON["PIN"] { picked[$2] = 1 }
        $1 == "endpoint" { capture[$2] = $5 }
        $1 == "arc" {
            if (ENVIRON["WHICH"] == "net") chosen = ($4 in on) || (capture[$5] in on)
            else if (ENVIRON["WHICH"] == "sink") chosen = ($4 in picked) || (capture[$5] in picked)
            else chosen = !(($4 in on) || (capture[$5] in on))
            if (chosen) total++
            if (chosen && $6 > guard[$3]) { $6 = sprintf("%.3f", guard[$3]); lowered++ }
        }
        { print }
        END {
            printf "%d arcs chosen, %d of them lowered to their guard\n", total, lowered > "/dev/stderr"
            exit !total
        }' "$source" >"$result"
}

# Pick the sink below the net whose arcs break on a shift either way (a
# capture's hold or a launch's setup on a later clock, a capture's setup or
# a launch's hold on an earlier one), the one with the most arcs
pick_sink() {
    NET=$weak_net awk '
        $1 == "net" && ($3 == ENVIRON["NET"] || ($6 in below)) { below[$2] = 1 }
        $1 == "sink" && ($5 in below) { pin[$2] = $3 }
        $1 == "endpoint" { capture[$2] = $5 }
        $1 == "arc" && ($4 in pin) { arcs[$4]++; if ($3 == "setup") later[$4] = 1; else earlier[$4] = 1 }
        $1 == "arc" && (capture[$5] in pin) { arcs[capture[$5]]++; if ($3 == "hold") later[capture[$5]] = 1; else earlier[capture[$5]] = 1 }
        END {
            for (sink in arcs) if ((sink in later) && (sink in earlier) && (arcs[sink] > most || (arcs[sink] == most && pin[sink] < best))) {
                most = arcs[sink]
                best = pin[sink]
            }
            if (best == "") { print "no sink below the net has arcs that break either way" > "/dev/stderr"; exit 1 }
            print best, most
        }' "$snapshot" >"$out/sink.txt" && cat "$out/sink.txt"
}

echo "mending with arcs at their bound"
check tighten.net tighten net "$out/tight.snap"
check mend.tight mend_pair tight "$out/tight.snap"

# Every trial that clears the net shifts each sink on it, and some of them
# have arcs at their bound on both sides, so no trial can keep every arc
check mend.tight.outcome outcome tight broken
check mend.tight.arcs broken_arcs tight
check mend.tight.cleared cleared tight

# Worst slack of the arcs between two sinks, named by their pins, in one scene
worst_slack() {
    local scene kind launch capture
    read -r scene kind launch _ capture <<<"$2"
    SCENE=$scene CHECK=$kind LAUNCH=$launch CAPTURE=$capture awk '
        $1 == "sink" { pin[$2] = $3 }
        $1 == "endpoint" { capture[$2] = ($5 == "-") ? $3 : pin[$5] }
        $1 == "arc" && $2 == ENVIRON["SCENE"] && $3 == ENVIRON["CHECK"] && capture[$5] == ENVIRON["CAPTURE"] \
            && (($4 == "port") ? "port" : pin[$4]) == ENVIRON["LAUNCH"] { if (worst == "" || $6 < worst) worst = $6 }
        END { print worst }' "$1"
}

# The arc named as worst broken must lose slack in the timer as well, after
# the list is applied
retimed() {
    local name=$1 odb=$2 arc scene kind launch capture before after
    arc=$(net_line "$name" | sed -n 's/.* ps (\(.*\))$/\1/p')
    read -r scene kind launch _ capture <<<"$arc"
    [ -n "${capture:-}" ] || { echo "no arc named by the mend of $name"; return 1; }
    local match=""
    for item in "${scenes[@]}"; do
        [ "${item%% *}" = "$scene" ] && match=$item
    done
    [ -n "$match" ] || { echo "no scene $scene"; return 1; }
    rm -f "$out/$name.retimed.snap"
    export_scene "$odb" "$match" "$out/$name.retimed.snap" >"$logs/export.$name.retimed.log" 2>&1 \
        || { tail -n 5 "$logs/export.$name.retimed.log"; echo "the export of $odb failed"; return 1; }
    before=$(worst_slack "$snapshot" "$arc")
    after=$(worst_slack "$out/$name.retimed.snap" "$arc")
    echo "$arc: $before ps before the mend, $after ps after it"
    echo "the mend predicted a loss of $(net_line "$name" | sed -n 's/.* by up to \([0-9.]*\) ps (.*/\1/p') ps"
    [ -n "$before" ] && [ -n "$after" ] || { echo "the arc is missing from an export"; return 1; }
    awk -v before="$before" -v after="$after" 'BEGIN { exit !(after < before) }' || { echo "the arc lost no slack"; return 1; }
}
known_miss mend.tight.retimed "a register's hold time falls with its clock slew, which the mend does not model" \
    retimed tight "$out/tight.odb"

# Put the arcs of one sink alone at their bound
check pick.sink pick_sink
sink=""
sink_arcs=0
[ -s "$out/sink.txt" ] && read -r sink sink_arcs <"$out/sink.txt"
echo "      $sink has $sink_arcs arcs on both sides"
check tighten.sink tighten sink "$out/sink.snap" "$sink"
check mend.sink mend_pair sink "$out/sink.snap"

# Any single buffer shifts the sink, so the first one breaks its arcs, and
# only a further buffer can restore them
check mend.sink.outcome outcome sink further

# Arcs that no sink below the net launches or captures are never weighed
check tighten.elsewhere tighten elsewhere "$out/elsewhere.snap"
check mend.elsewhere mend_pair elsewhere "$out/elsewhere.snap"
check mend.elsewhere.same same_list timed elsewhere
same_line() {
    local line
    line=$(net_line "$1")
    echo "$1: $line"
    echo "$2: $(net_line "$2")"
    [ -n "$line" ] && [ "$line" = "$(net_line "$2")" ]
}
check mend.elsewhere.line same_line elsewhere timed

# Without a snapshot the mend keeps the smallest buffer that clears every
# pin, and the first of the buffers is the smallest. Where that buffer alone
# clears the net with one insert, both lists must agree.
echo "mending without a snapshot"
check mend.plain mend_pair plain ""
check mend.plain.outcome outcome plain none
check mend.smallest mend_pair smallest "" QSKEW_BUFFERS="${QSKEW_BUFFERS%% *}"
single() {
    series "$out/$1.changes" | tail -n 1
    [ "$(grep -c '^insert ' "$out/$1.changes")" = 1 ] && ! grep -q '^#' "$out/$1.changes"
}
check mend.smallest.single single smallest
check mend.plain.smallest same_list smallest plain

# Where no trial can break an arc the snapshot must not change the choice
loosen() { awk '$1 == "arc" { $6 = sprintf("%.3f", $6 + 1000) } { print }' "$1" >"$2"; }
loosen "$snapshot" "$out/loose.snap"
check mend.loose mend_pair loose "$out/loose.snap"
check mend.loose.outcome outcome loose kept
check mend.loose.same same_list plain loose

# Put part of the weakened net's loads behind the plain mend's buffer, so that
# the net drives a buffer as well as register clock pins, and export that copy
mixed_copy() {
    head -n 9 "$out/plain.changes" >"$out/half.changes"
    [ "$(grep -c '^insert ' "$out/half.changes")" = 1 ] && [ "$(grep -c '^move ' "$out/half.changes")" = 7 ] \
        || { echo "no insert with 7 moves at the head of the plain list"; return 1; }
    rm -f "$out/mixed.odb"
    QSKEW_ODB=$weak QSKEW_CHANGES=$out/half.changes QSKEW_OUT=$out/mixed.odb \
        openroad -exit -no_init "$root/scripts/qskew_apply.tcl" >"$logs/apply.mixed.log" 2>&1 \
        || { tail -n 5 "$logs/apply.mixed.log"; echo "qskew_apply failed"; return 1; }
    local scene files=()
    for scene in "${scenes[@]}"; do
        background "export.mixed.${scene%% *}" export_scene "$out/mixed.odb" "$scene" "$out/mixed.${scene%% *}.snap"
        files+=("$out/mixed.${scene%% *}.snap")
    done
    wait
    for scene in "${scenes[@]}"; do
        finished "export.mixed.${scene%% *}" "$out/mixed.${scene%% *}.snap" || return 1
    done
    tclsh "$root/tests/tcl/call.tcl" qskew::merge -out "$out/mixed.snap" "${files[@]}" || return 1
    NET=$weak_net awk '
        $1 == "net" && $3 == ENVIRON["NET"] { id = $2 }
        $1 == "net" && id != "" && $6 == id { buffers++ }
        $1 == "sink" && id != "" && $5 == id { pins++ }
        END { printf "%s drives %d clock pins and %d buffers\n", ENVIRON["NET"], pins, buffers; exit !(pins && buffers) }' "$out/mixed.snap"
}
check mixed.copy mixed_copy

# Mend that copy without a snapshot and with its arcs raised
loosen "$out/mixed.snap" "$out/mixed.loose.snap"
check mend.mixed.plain mend_pair mixed.plain "" QSKEW_ODB="$out/mixed.odb"
check mend.mixed.loose mend_pair mixed.loose "$out/mixed.loose.snap" QSKEW_ODB="$out/mixed.odb"
check mend.mixed.outcome outcome mixed.loose kept
check mend.mixed.same same_list mixed.plain mixed.loose

# A shift of the buffer's input moves every sink below it, whose arcs are now at their bound
below=$(awk '$1 == "insert" { print $6 }' "$out/half.changes" 2>/dev/null)
check tighten.below tighten net "$out/mixed.below.snap" "" "$below" "$out/mixed.snap"
check mend.mixed.below mend_pair mixed.below "$out/mixed.below.snap" QSKEW_ODB="$out/mixed.odb"
check mend.mixed.below.outcome outcome mixed.below broken

# Spoil a copy of the snapshot in one place each
echo "mending with bad snapshots"
arc_line=$(grep -n -m1 '^arc ' "$snapshot" | cut -d: -f1)
last_endpoint=$(awk '$1 == "endpoint" && $2 > last { last = $2 } END { print last + 0 }' "$snapshot")
awk '{ for (i = 2; i <= NF; i++) if ($i == "func_typical") next } { print }' "$snapshot" >"$out/no_typical.snap"
sed '1s/^qskew-snapshot 1 /qskew-snapshot 2 /' "$snapshot" >"$out/version.snap"
sed "${arc_line}s/ [^ ]*\$//" "$snapshot" >"$out/arc_fields.snap"
awk -v line="$arc_line" -v id=$((last_endpoint + 1)) 'NR == line { $5 = id } { print }' "$snapshot" >"$out/arc_endpoint.snap"
last_sink=$(awk '$1 == "sink" && $2 > last { last = $2 } END { print last + 0 }' "$snapshot")
awk -v line="$arc_line" -v id=$((last_sink + 1)) 'NR == line { $4 = id } { print }' "$snapshot" >"$out/arc_launch.snap"
grep -v '^limits hold_guard ' "$snapshot" >"$out/no_hold_guard.snap"
grep -v '^limits setup_guard ' "$snapshot" >"$out/no_setup_guard.snap"
spoiled() {
    local name status=0
    for name in no_typical version arc_fields arc_endpoint arc_launch no_hold_guard no_setup_guard; do
        if cmp -s "$snapshot" "$out/$name.snap"; then
            echo "$name.snap equals the snapshot"
            status=1
        else
            echo "$name.snap: $(diff "$snapshot" "$out/$name.snap" | grep -c '^[<>]') lines differ"
        fi
    done
    return $status
}
check spoiled spoiled

no_list() {
    [ ! -e "$1" ] || { echo "$1 was written"; return 1; }
    echo "no $1"
}

# Mend with a bad snapshot, which must stop with a message and write no list
refused() {
    local name=$1 pattern=$2 file=$3 scene=${4:-$typical_scene}
    check_refused "refused.$name" "$pattern" mend_scene "refused.$name" "$scene" "" "$file"
    check "refused.$name.no_list" no_list "$out/refused.$name.changes"
}
refused other "other.snap.*checksum" "$out/other.snap"
refused other.slow "other.snap.*checksum" "$out/other.snap" "$slow_scene"
refused no_typical "no_typical.snap.*typical" "$out/no_typical.snap"
refused version "version.snap:1:.*version 1" "$out/version.snap"
refused changes "plain.changes:1:.*snapshot" "$out/plain.changes"
refused arc_fields "arc_fields.snap:$arc_line:.*arc" "$out/arc_fields.snap"
refused arc_endpoint "arc_endpoint.snap:$arc_line:.*endpoint" "$out/arc_endpoint.snap"
refused arc_launch "arc_launch.snap:$arc_line:" "$out/arc_launch.snap"
refused no_hold_guard "no_hold_guard.snap.*hold_guard" "$out/no_hold_guard.snap"
refused no_setup_guard "no_setup_guard.snap.*setup_guard" "$out/no_setup_guard.snap"
refused missing "missing.snap" "$out/missing.snap"

untouched() {
    [ "$(md5sum "$weak" | cut -d' ' -f1)" = "$weak_sum" ] || { echo "a mend changed $weak"; return 1; }
    echo "$weak unchanged"
}
check weak.untouched untouched

finish
