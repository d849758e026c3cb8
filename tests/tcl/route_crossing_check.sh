#!/bin/bash
# Route pass apply under a crossing wire on IHP SG13G2
set -u

# Run the flow's make serially even under a parallel make
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
block=$root/tests/cases/tiny_ihp
work=${QSKEW_TINY_IHP_WORK:-$root/build/tiny_ihp}
cores=${NUM_CORES:-4}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
results=$work/results/ihp-sg13g2/qskew_tiny_ihp/base
out=${QSKEW_CROSSING_OUT:-$work/route-crossing-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "route crossing: $passed passed, $failed failed"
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
        echo "pass  $name ($(elapsed "$start") s): $(tail -n 1 "$logs/$name.log" | cut -c1-110)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($(elapsed "$start") s), last lines of $logs/$name.log:"
        tail -n 8 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

flow_make() {
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$block/config.mk" \
        WORK_HOME="$work" NUM_CORES="$cores" "$@"
}
flow_variable() { flow_make "print-$1" | sed -n "s/^$1: //p"; }

# Lay the block out to its final layout when it is missing
echo "route crossing on the tiny IHP SG13G2 block in $work, results in $out"
if [ ! -f "$results/6_final.odb" ]; then
    start=$(date +%s)
    echo "running the flow on the tiny IHP SG13G2 block"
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

# Build the clock buffer list that apply holds inserts to, as the pass does
typical=$(flow_variable TYP_LIB_FILES)
[ -n "$typical" ] || typical=$(flow_variable TC_NLDM_LIB_FILES)
export QSKEW_BUFFERS=$(QSKEW_ODB=$results/6_final.odb QSKEW_LIBERTY="$typical" \
    QSKEW_DONT_USE="$(flow_variable DONT_USE_CELLS)" openroad -exit -no_init "$root/scripts/qskew_buffers.tcl" 2>"$logs/buffers.log" \
    | sed -n 's/^buffers //p')
for variable in QSKEW_GRT_TCL QSKEW_MIN_ROUTING_LAYER QSKEW_MAX_ROUTING_LAYER QSKEW_FILL_CELLS QSKEW_BUFFERS end_iteration; do
    if [ -z "${!variable}" ]; then
        echo "FAIL  the flow gave no value for $variable"
        failed=$((failed + 1))
        finish
    fi
done

input=$out/input.odb
cp "$results/6_final.odb" "$input"
export QSKEW_ROOT=$root QSKEW_INPUT=$input QSKEW_TEST_OUT=$out

# Plant an inserted buffer on free sites whose input pin has every Metal2 track over it taken by untouched wires
# The buffer is the block's most common one, so that the route apply finds it a twin and copies its pin access.
cat >"$out/plant.tcl" <<'EOF'
source [file join $env(QSKEW_ROOT) tcl qskew qskew.tcl]
read_db $env(QSKEW_INPUT)
set block [ord::get_db_block]
set work $env(QSKEW_TEST_OUT)
set header "qskew-changes 1 [$block getName] [qskew::checksum $block]"
set clock_nets [lmap net [qskew::clock_nets $block] {$net getName}]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
remove_fillers

# Collect the Metal2 wires of every signal net
set wires {}
set shape [odb::dbWirePathShape]
set path [odb::dbWirePath]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set rect [$shape cget -shape]
            if {![$rect isVia] && [$shape cget -layer] eq $metal2} {
                lappend wires [list [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}
puts "[llength $wires] Metal2 wires"
set tracks [lsort -integer -unique [[$block findTrackGrid $metal2] getGridX]]

# Find free sites for the buffer whose input pin lies under them
set input_box [[$master findMTerm A] getBBox]
set height [$master getHeight]
set spot {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend taken [list [$cell xMin] [$cell xMax]]
        }
    }
    for {set x $row_x} {$x + [$master getWidth] <= [$box xMax] && $spot eq ""} {incr x $site} {
        set right [expr {$x + [$master getWidth]}]
        set free 1
        foreach span $taken {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        set x0 [expr {$x + [$input_box xMin]}]
        set x1 [expr {$x + [$input_box xMax]}]
        if {[$row getOrient] eq "MX"} {
            set y0 [expr {$row_y + $height - [$input_box yMax]}]
            set y1 [expr {$row_y + $height - [$input_box yMin]}]
        } else {
            set y0 [expr {$row_y + [$input_box yMin]}]
            set y1 [expr {$row_y + [$input_box yMax]}]
        }
        set crossing {}
        set open 0
        foreach track $tracks {
            if {$track < $x0 || $track > $x1} {
                continue
            }
            set cover ""
            foreach wire $wires {
                lassign $wire name wx0 wy0 wx1 wy1
                if {$wx0 < $track && $wx1 > $track && $wy0 <= $y0 && $wy1 >= $y1} {
                    set cover $name
                    break
                }
            }
            if {$cover eq ""} {
                set open 1
                break
            }
            lappend crossing $cover
        }
        if {!$open && [llength $crossing]} {
            set spot [list $x $row_y [lsort -unique $crossing]]
        }
    }
    if {$spot ne ""} {
        break
    }
}
if {$spot eq ""} {
    error "no free sites for [$master getName] whose input pin has every Metal2 track taken"
}
lassign $spot x y crossing

# Take the nearest register clock pin as the buffer's load
set load NULL
set distance -1
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getName] ni $clock_nets || [$net getName] in $crossing} {
            continue
        }
        set box [$iterm getBBox]
        set length [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$load eq "NULL" || $length < $distance} {
            set load $iterm
            set distance $length
        }
    }
}
if {$load eq "NULL"} {
    error "no register clock pin on a clock net"
}
set x_um [qskew::format_length [qskew::dbu_to_um $block $x]]
set y_um [qskew::format_length [qskew::dbu_to_um $block $y]]
set record [list insert qskew_cross_buf [$master getName] [qskew::iterm_name $load] [[$load getNet] getName] qskew_cross_net $x_um $y_um]
set channel [open [file join $work crossing.changes] w]
puts $channel [join [list $header [join $record]] \n]
close $channel
set channel [open [file join $work plant.txt] w]
puts $channel [join [list qskew_cross_buf $x $y {*}$crossing]]
close $channel
puts "planted qskew_cross_buf at $x_um $y_um um under [join $crossing {, }], in front of [qskew::iterm_name $load]"
EOF
check plant openroad -exit -no_init "$out/plant.tcl"
if [ ! -s "$out/plant.txt" ]; then
    finish
fi

# Check the input's DRC once, for the result to be judged against
cat >"$out/drc.tcl" <<'EOF'
set_thread_count $env(QSKEW_THREADS)
read_db $env(QSKEW_DRC_INPUT)
drt::check_drc_cmd $env(QSKEW_DRC_OUT) 0 0 0 0 qskew_check
puts "[[[ord::get_db_block] findMarkerCategory qskew_check] getMarkerCount] violations in $env(QSKEW_DRC_INPUT)"
EOF
drc() { env QSKEW_DRC_INPUT="$1" QSKEW_DRC_OUT="$1.drc.rpt" openroad -exit -no_init "$out/drc.tcl"; }
check input.drc drc "$input"

# Route the planted insert
route() {
    rm -f "$out/crossing.odb"
    env QSKEW_ODB="$input" QSKEW_CHANGES="$out/crossing.changes" QSKEW_OUT="$out/crossing.odb" \
        QSKEW_DRC_REPORT="$out/crossing.router.rpt" QSKEW_DRT_ARGS="-droute_end_iter $end_iteration -verbose 1" \
        openroad -exit -no_init "$root/scripts/qskew_route_apply.tcl"
}
echo "routing the planted insert"
check route route
grep -E "^qskew_route_apply: (.*cross pins|.*cells new|no twin|routing)" "$logs/route.log" | sed 's/^qskew_route_apply: /      /'
if [ ! -s "$out/crossing.odb" ]; then
    finish
fi

# The buffer must stay where it was planted, and the crossing net must have been routed again
cat >"$out/verify.tcl" <<'EOF'
read_db $env(QSKEW_RESULT)
set block [ord::get_db_block]
set channel [open $env(QSKEW_PLANT)]
set crossing [lassign [split [string trim [read $channel]]] name x y]
close $channel
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "no instance $name in the result"
}
if {[$inst getLocation] ne [list $x $y]} {
    error "$name lies at [$inst getLocation], not at the planted $x $y"
}
foreach name $crossing {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "the crossing net $name has no wires in the result"
    }
}
if {![design_is_routed -verbose]} {
    error "the result has unrouted nets"
}
puts "[$inst getName] at $x $y under [join $crossing {, }], every net routed"
EOF
verify() {
    local crossing
    for crossing in $(cut -d' ' -f4- "$out/plant.txt"); do
        grep "cross pins of new or changed cells" "$logs/route.log" | grep -F -q -- "$crossing" || {
            echo "the route apply did not route $crossing again"
            return 1
        }
    done
    env QSKEW_RESULT="$out/crossing.odb" QSKEW_PLANT="$out/plant.txt" openroad -exit -no_init "$out/verify.tcl"
}
check result verify

# Compare a fresh DRC check of the result with the input's
fresh() {
    drc "$out/crossing.odb" || return 1
    local new
    new=$(comm -13 <(grep -E "violation type|bbox" "$input.drc.rpt" | paste - - | sort -u) \
        <(grep -E "violation type|bbox" "$out/crossing.odb.drc.rpt" | paste - - | sort -u) | wc -l)
    echo "$(grep -c "violation type" "$out/crossing.odb.drc.rpt") violations in the result," \
        "$(grep -c "violation type" "$input.drc.rpt") in the input, $new new"
    [ "$new" -eq 0 ]
}
check result.drc fresh

finish
