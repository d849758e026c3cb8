#!/bin/bash
# Route pass apply on the routed tiny block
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
out=${QSKEW_TEST_OUT:-$work/route-apply-tests}
logs=$out/logs
mkdir -p "$logs"

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "$passed passed, $failed failed"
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
        echo "FAIL  $name ($(elapsed "$start") s), from $logs/$name.log:"
        if grep -q "^  FAIL" "$logs/$name.log"; then
            grep "^  FAIL" "$logs/$name.log" | sed 's/^  /      /'
        else
            tail -n 8 "$logs/$name.log" | sed 's/^/      /'
        fi
        failed=$((failed + 1))
    fi
}

# Run one check that must fail, with every given pattern in its log
check_refused() {
    local name=$1
    shift
    local patterns=()
    while [ "$1" != "--" ]; do
        patterns+=("$1")
        shift
    done
    shift
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "FAIL  $name: accepted, but must be refused"
        failed=$((failed + 1))
        return
    fi
    local pattern
    for pattern in "${patterns[@]}"; do
        if ! grep -q -- "$pattern" "$logs/$name.log"; then
            echo "FAIL  $name: refused without '$pattern', last lines of $logs/$name.log:"
            tail -n 5 "$logs/$name.log" | sed 's/^/      /'
            failed=$((failed + 1))
            return
        fi
    done
    echo "pass  $name (refused: $(grep -m1 -- "${patterns[0]}" "$logs/$name.log" | cut -c1-110))"
    passed=$((passed + 1))
}

flow_make() {
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$tiny/config.mk" \
        WORK_HOME="$work" NUM_CORES="$cores" "$@"
}
flow_variable() { flow_make "print-$1" | sed -n "s/^$1: //p"; }

# Build the tiny block up to its final layout when it is missing
echo "tiny block in $work, results in $out"
if [ ! -f "$results/6_final.odb" ]; then
    start=$(date +%s)
    echo "running the flow on the tiny block"
    if ! flow_make finish >"$logs/flow.log" 2>&1; then
        echo "FAIL  flow, see $logs/flow.log"
        failed=$((failed + 1))
        finish
    fi
    echo "flow done in $(elapsed "$start") s"
fi

# Take the platform settings from the flow
export QSKEW_GRT_TCL=$(flow_variable FASTROUTE_TCL)
export QSKEW_MIN_ROUTING_LAYER=$(flow_variable MIN_ROUTING_LAYER)
export QSKEW_MAX_ROUTING_LAYER=$(flow_variable MAX_ROUTING_LAYER)
export QSKEW_MIN_CLK_ROUTING_LAYER=$(flow_variable MIN_CLK_ROUTING_LAYER)
export QSKEW_FILL_CELLS=$(flow_variable FILL_CELLS)
export QSKEW_THREADS=$cores
end_iteration=$(flow_variable DETAILED_ROUTE_END_ITERATION)
drt_arguments="-droute_end_iter $end_iteration -verbose 1"

# Build the clock buffer list that apply holds inserts to, as the pass does
export QSKEW_BUFFERS=$(QSKEW_ODB=$results/6_final.odb QSKEW_LIBERTY="$(flow_variable TC_NLDM_LIB_FILES)" \
    QSKEW_DONT_USE="$(flow_variable DONT_USE_CELLS)" openroad -exit -no_init "$root/scripts/qskew_buffers.tcl" 2>"$logs/buffers.log" \
    | sed -n 's/^buffers //p')
for variable in QSKEW_GRT_TCL QSKEW_MIN_ROUTING_LAYER QSKEW_MAX_ROUTING_LAYER QSKEW_MIN_CLK_ROUTING_LAYER \
    QSKEW_FILL_CELLS QSKEW_BUFFERS end_iteration; do
    if [ -z "${!variable}" ]; then
        echo "FAIL  the flow gave no value for $variable"
        failed=$((failed + 1))
        finish
    fi
done
echo "routing $QSKEW_MIN_ROUTING_LAYER-$QSKEW_MAX_ROUTING_LAYER, clock from $QSKEW_MIN_CLK_ROUTING_LAYER, $QSKEW_THREADS threads"

# Work on a copy, so that a rerun of the flow cannot change the input during the test
input=$out/input.odb
cp "$results/6_final.odb" "$input"
before=$(md5sum "$input" | cut -d' ' -f1)

# Write the change lists
cat >"$out/lists.tcl" <<'EOF'
source [file join $env(QSKEW_ROOT) tcl qskew qskew.tcl]
read_db $env(QSKEW_INPUT)
set block [ord::get_db_block]
set work $env(QSKEW_TEST_OUT)
set clock_nets [lmap net [qskew::clock_nets $block] {$net getName}]

# Find the clock pin of an SRAM, or else of a clock gate
set sink NULL
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getName] in $clock_nets} {
            set sink $iterm
            break
        }
    }
    if {$sink ne "NULL" && [$master isBlock]} {
        break
    }
}
if {$sink eq "NULL"} {
    error "no SRAM or clock-gate clock pin on a clock net"
}
set pin [qskew::iterm_name $sink]
set net [$sink getNet]

# Copy the clock buffer that drives it, and place the new one on top of it for the legalizer to resolve
set driver NULL
foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "NULL"} {
    error "$pin is not driven by a cell"
}
set cell [[$driver getMaster] getName]
qskew::apply_buffer_terms $pin [$driver getMaster]
lassign [$driver getLocation] x y
set x [qskew::format_length [qskew::dbu_to_um $block $x]]
set y [qskew::format_length [qskew::dbu_to_um $block $y]]
set other [lindex [lsearch -all -inline -not -exact $clock_nets [$net getName]] 0]

set header "qskew-changes 1 [$block getName] [qskew::checksum $block]"
set insert [list insert qskew_test_buf $cell $pin [$net getName] qskew_test_net $x $y]

# A second insert at the clock pin of a gate or SRAM on another clock net, the farthest from the first
set first [$sink getBBox]
set far NULL
set distance -1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set other_net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $other_net eq "NULL" || $other_net eq $net || [$other_net getName] ni $clock_nets} {
            continue
        }
        set box [$iterm getBBox]
        set length [expr {abs([$box xMin] - [$first xMin]) + abs([$box yMin] - [$first yMin])}]
        if {$length > $distance} {
            set far $iterm
            set distance $length
        }
    }
}
if {$far eq "NULL"} {
    error "no second gate or SRAM clock pin on another clock net"
}
foreach iterm [[$far getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set far_driver [$iterm getInst]
    }
}
qskew::apply_buffer_terms [qskew::iterm_name $far] [$far_driver getMaster]
lassign [$far_driver getLocation] far_x far_y
set second [list insert qskew_test_buf2 [[$far_driver getMaster] getName] [qskew::iterm_name $far] [[$far getNet] getName] qskew_test_net2 \
    [qskew::format_length [qskew::dbu_to_um $block $far_x]] [qskew::format_length [qskew::dbu_to_um $block $far_y]]]

# Place the bad insert in the middle of a macro, or else far outside the core
set core [$block getCoreArea]
set middle [list [expr {[qskew::dbu_to_um $block [$core xMax]] + 50}] [expr {[qskew::dbu_to_um $block [$core yMax]] + 50}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set middle [list [qskew::dbu_to_um $block [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [qskew::dbu_to_um $block [expr {([$box yMin] + [$box yMax]) / 2}]]]
        break
    }
}

foreach {name lines} [list \
    good [list $header [join $insert]] \
    two [list $header [join $insert] [join $second]] \
    bad_record [list $header [join [lreplace $insert 4 4 $other]]] \
    bad_legal [list $header [join [lreplace $insert 6 7 {*}$middle]]] \
    bad_checksum [list "qskew-changes 1 [$block getName] [string repeat 0 32]" [join $insert]]] {
    set channel [open [file join $work $name.changes] w]
    puts $channel [join $lines \n]
    close $channel
}
set channel [open [file join $work sink.txt] w]
puts $channel "$pin qskew_test_buf [$net getName]"
close $channel
puts "sink $pin on [$net getName], driven by [$driver getName] ($cell) at $x $y"
EOF
export QSKEW_ROOT=$root QSKEW_TEST_OUT=$out
rm -f "$out"/*.changes "$out/sink.txt"
check lists env QSKEW_INPUT="$input" openroad -exit -no_init "$out/lists.tcl"
if [ ! -s "$out/sink.txt" ]; then
    finish
fi
read -r sink buffer from_net <"$out/sink.txt"
echo "$(grep '^sink' "$logs/lists.log")"

# Check a result database
cat >"$out/verify.tcl" <<'EOF'
source [file join $env(QSKEW_ROOT) tcl qskew qskew.tcl]
set failures 0
proc fail {message} {
    global failures
    puts "  FAIL $message"
    incr failures
}

set input_db [odb::read_db [odb::dbDatabase_create] $env(QSKEW_INPUT)]
set input_fillers 0
foreach inst [[[$input_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr input_fillers
    }
}
read_db $env(QSKEW_RESULT)
set block [ord::get_db_block]
set_thread_count $env(QSKEW_THREADS)

# Sink on the new buffer, the buffer on the old net
set buffer [$block findInst $env(QSKEW_BUFFER)]
set iterm [qskew::find_iterm $block $env(QSKEW_SINK)]
set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
if {$buffer eq "NULL" || $net eq "NULL"} {
    fail "no buffer $env(QSKEW_BUFFER), or $env(QSKEW_SINK) is on no net"
} else {
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend drivers [[$term getInst] getName]
        }
    }
    if {$drivers ne [list $env(QSKEW_BUFFER)]} {
        fail "$env(QSKEW_SINK) is driven by '$drivers', not by $env(QSKEW_BUFFER)"
    }
    foreach term [$buffer getITerms] {
        set type [[$term getMTerm] getSigType]
        set name [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
        if {$type in {POWER GROUND} && $name eq ""} {
            fail "supply pin [[$term getMTerm] getName] of $env(QSKEW_BUFFER) is not connected"
        }
        if {[$term getIoType] eq "INPUT" && $type eq "SIGNAL" && $name ne $env(QSKEW_FROM_NET)} {
            fail "$env(QSKEW_BUFFER) input is on '$name', not on $env(QSKEW_FROM_NET)"
        }
    }
    puts "  $env(QSKEW_SINK) on [$net getName], driven by $drivers"
}

# Placement and fill
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fillers
    }
}
puts "  $fillers filler cells, $input_fillers in the input"
if {$fillers < 0.95 * $input_fillers} {
    fail "only $fillers filler cells against $input_fillers in the input"
}

# Routing
if {![design_is_routed -verbose]} {
    fail "unrouted nets"
}
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    fail "no router DRC markers in the database"
} elseif {[$category getMarkerCount] != 0} {
    fail "[$category getMarkerCount] router DRC markers"
}

# Check DRC afresh against the input's own check
# The router's markers miss some rules that the standalone check reports (end-of-line keep-out among them), so only violations absent from the input count.
proc drc_entries {path} {
    set entries {}
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            set type $line
        } elseif {[string match "bbox*" $line]} {
            lappend entries "$type $line"
        }
    }
    close $channel
    return $entries
}
drt::check_drc_cmd $env(QSKEW_DRC_OUT) 0 0 0 0 qskew_check
set known [drc_entries $env(QSKEW_INPUT_DRC)]
set found [drc_entries $env(QSKEW_DRC_OUT)]
set new 0
foreach entry $found {
    if {$entry ni $known} {
        incr new
    }
}
puts "  fresh DRC check: [llength $found] violations, [llength $known] in the input, $new new"
if {$new != 0} {
    fail "the fresh DRC check finds $new violations that the input does not have"
}

puts "  $failures failures"
exit [expr {$failures != 0}]
EOF

verify() {
    env QSKEW_INPUT="$input" QSKEW_RESULT="$1" QSKEW_SINK="$sink" QSKEW_BUFFER="$buffer" \
        QSKEW_FROM_NET="$from_net" QSKEW_DRC_OUT="$1.drc.rpt" QSKEW_INPUT_DRC="$input.drc.rpt" \
        openroad -exit -no_init "$out/verify.tcl"
}

# Check the input's DRC once, for the results to be judged against
cat >"$out/drc.tcl" <<'EOF'
set_thread_count $env(QSKEW_THREADS)
read_db $env(QSKEW_INPUT)
drt::check_drc_cmd $env(QSKEW_DRC_OUT) 0 0 0 0 qskew_check
puts "  [[[ord::get_db_block] findMarkerCategory qskew_check] getMarkerCount] violations in the input"
EOF
rm -f "$input.drc.rpt"
check input.drc env QSKEW_INPUT="$input" QSKEW_DRC_OUT="$input.drc.rpt" openroad -exit -no_init "$out/drc.tcl"
grep "violations in the input" "$logs/input.drc.log"

route_apply() {
    local name=$1
    shift
    rm -f "$out/$name.odb"
    env QSKEW_ODB="$input" QSKEW_CHANGES="$out/$name.changes" QSKEW_OUT="$out/$name.odb" \
        QSKEW_DRT_ARGS="$drt_arguments" "$@" openroad -exit -no_init "$root/scripts/qskew_route_apply.tcl"
}

# No scratch file may remain, and the input must be as it was
clean() {
    local name=$1 file
    for file in "$out/$name.odb.tmp" "$out/$name.odb.placed" "$out/$name.odb.unfilled.changes"; do
        [ ! -e "$file" ] || { echo "$name left $file"; return 1; }
    done
    [ "$(md5sum "$input" | cut -d' ' -f1)" = "$before" ] || { echo "$name changed the input database"; return 1; }
}

# A failed run must leave no output either
untouched() {
    [ ! -e "$out/$1.odb" ] || { echo "$1 left $out/$1.odb"; return 1; }
    clean "$1"
}

# Good list: one buffer in front of the sink
check route.good route_apply good
grep "qskew_route_apply: " "$logs/route.good.log" | sed 's/^qskew_route_apply: /      /'
check route.good.result verify "$out/good.odb"
check route.good.clean clean good

# Two inserts far apart, on two clock nets, routed in one window
check route.two route_apply two
grep "qskew_route_apply: routing" "$logs/route.two.log" | sed 's/^qskew_route_apply: /      /'
check route.two.result verify "$out/two.odb"
check route.two.clean clean two

# The checks of a result must fail on the unedited input and on a broken copy of the result
check_refused verify.input "no buffer" -- verify "$input"
cat >"$out/break.tcl" <<'EOF'
read_db $env(QSKEW_RESULT)
set block [ord::get_db_block]
set buffer [$block findInst $env(QSKEW_BUFFER)]

# Pull the buffer onto its driver, unroute its input net and cut its supply
foreach term [[$block findNet $env(QSKEW_FROM_NET)] getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
        $buffer setLocation {*}[[$term getInst] getLocation]
    }
}
odb::dbWire_destroy [[$block findNet $env(QSKEW_FROM_NET)] getWire]
foreach term [$buffer getITerms] {
    if {[[$term getMTerm] getSigType] eq "GROUND" || [$term getIoType] eq "INPUT"} {
        $term disconnect
    }
}

# Hand the sink back to its old net
set sink [[$block findInst [file dirname $env(QSKEW_SINK)]] findITerm [file tail $env(QSKEW_SINK)]]
$sink disconnect
$sink connect [$block findNet $env(QSKEW_FROM_NET)]

# Strip the fill and leave one router marker
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}
odb::dbMarker_create [$block findMarkerCategory DRC]
write_db $env(QSKEW_BROKEN)
EOF
check break env QSKEW_RESULT="$out/good.odb" QSKEW_BUFFER="$buffer" QSKEW_SINK="$sink" QSKEW_FROM_NET="$from_net" \
    QSKEW_BROKEN="$out/broken.odb" openroad -exit -no_init "$out/break.tcl"
check_refused verify.broken "is driven by" "input is on" "check_placement" "supply pin" "filler cells against" "unrouted nets" \
    "router DRC markers" "that the input does not have" -- verify "$out/broken.odb"

# Bad lists: each must fail and leave nothing behind
check_refused route.bad_record "is on net" -- route_apply bad_record
check route.bad_record.untouched untouched bad_record
check_refused route.bad_legal "legalization failed" -- route_apply bad_legal QSKEW_MAX_DISPLACEMENT=1
check route.bad_legal.untouched untouched bad_legal
check_refused route.bad_checksum "does not match the database" -- route_apply bad_checksum
check route.bad_checksum.untouched untouched bad_checksum

# A route that cannot be finished leaves violations, which must stop the apply
# Obstructions on every routing layer around the moved clock pin keep the
# router from reaching it. They change no instance or clock net, so the
# change list's checksum still matches.
cat >"$out/obstruct.tcl" <<'EOF'
read_db $env(QSKEW_INPUT)
set block [ord::get_db_block]
set box [[[$block findInst [file dirname $env(QSKEW_SINK)]] findITerm [file tail $env(QSKEW_SINK)]] getBBox]
set margin [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
foreach layer {M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
write_db $env(QSKEW_BLOCKED)
EOF
blocked=$out/blocked.odb
check obstruct env QSKEW_INPUT="$input" QSKEW_SINK="$sink" QSKEW_BLOCKED="$blocked" openroad -exit -no_init "$out/obstruct.tcl"
blocked_before=$(md5sum "$blocked" | cut -d' ' -f1)
cp "$out/good.changes" "$out/blocked_route.changes"
check_refused route.blocked_route "detailed_route left .* violations" -- \
    env QSKEW_ODB="$blocked" QSKEW_CHANGES="$out/blocked_route.changes" QSKEW_OUT="$out/blocked_route.odb" \
    QSKEW_DRT_ARGS="$drt_arguments" openroad -exit -no_init "$root/scripts/qskew_route_apply.tcl"
check route.blocked_route.untouched untouched blocked_route
same_file() {
    [ "$(md5sum "$1" | cut -d' ' -f1)" = "$2" ] || { echo "$1 changed"; return 1; }
}
check route.blocked_route.input same_file "$blocked" "$blocked_before"

finish
