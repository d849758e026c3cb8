#!/bin/bash
# Clock-pin slew at typical on the tiny block
set -u

# Run the flow's make serially even under a parallel make, whose job server
# would otherwise run the flow's ordered steps at once
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
tiny=$root/tests/cases/tiny
work=${QSKEW_TINY_WORK:-$root/build/tiny}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
results=$work/results/asap7/qskew_tiny/base
out=${QSKEW_CLOCK_PIN_OUT:-$work/clock-pin-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

# Settings a caller may have exported for another check
unset QSKEW_SPEF QSKEW_SDC_VARS QSKEW_TARGETS QSKEW_MAX_DISPLACEMENT QSKEW_PRIOR QSKEW_MAX_CLOCK_SLEW

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "clock-pin slew: $passed passed, $failed failed"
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

# Run one check that must fail, with a message matching a pattern
check_refused() {
    local name=$1 pattern=$2
    shift 2
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "FAIL  $name: accepted, but must be refused"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$logs/$name.log"; then
        echo "pass  $name (refused: $(grep -m1 -- "$pattern" "$logs/$name.log" | cut -c1-110))"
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

echo "clock-pin slew on the tiny block in $work, results in $out"
if [ ! -f "$results/4_cts.odb" ]; then
    echo "FAIL  no tree database $results/4_cts.odb (run tests/tcl/run.sh first)"
    failed=$((failed + 1))
    finish
fi
slow_libs=$(flow_make print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
typical_libs="$(flow_make print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x21.lib"
if [ -z "$slow_libs" ] || [ "$typical_libs" = "${typical_libs#* }" ]; then
    echo "FAIL  no Liberty lists from the flow"
    failed=$((failed + 1))
    finish
fi

export QSKEW_SDC=$tiny/constraint.sdc
export QSKEW_RC=$flow_home/platforms/asap7/setRC.tcl
export QSKEW_HALO="2 2"
export QSKEW_BUFFERS="BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R"
limit=60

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
read -r _ weak_net weak_driver _ _ weak_pins weak_input <"$out/weakened.txt"

# List the slew of every register clock pin in a plain timer session, with
# signoff's population: the timer's register clock pins that a clock
# reaches, less those of macros and pads
cat >"$out/listing.tcl" <<'EOF'
if {[catch {
  define_corners typical
  foreach file $env(QSKEW_LIBERTY) { read_liberty -corner typical $file }
  read_db $env(QSKEW_ODB)
  source $env(QSKEW_RC)
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  set env(SIGNOFF_MODE) func
  read_sdc $env(QSKEW_SDC)
  set_propagated_clock [all_clocks]

  set file [open $env(QSKEW_OUT) w]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad] || ![llength [get_property $pin clocks]]} continue
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
    puts $file [list pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.3f $slew] [[$iterm getNet] getName]]
  }
  close $file
} message]} {
  puts "listing: $message"
  exit 1
}
EOF

listing() {
    local odb=$1 name=$2
    QSKEW_ODB=$odb QSKEW_LIBERTY=$typical_libs QSKEW_OUT=$out/$name.listing \
        openroad -exit -no_init "$out/listing.tcl" >"$logs/listing.$name.log" 2>&1 && [ -s "$out/$name.listing" ]
}

# Measure the typical and the slow scene of a database side by side
measure() {
    local odb=$1 dir=$2 scene
    mkdir -p "$dir"
    for scene in "func_typical func typical typical" "func_slow func slow slow"; do
        set -- $scene
        local libs=$slow_libs
        [ "$3" = typical ] && libs=$typical_libs
        ( QSKEW_ODB=$odb QSKEW_SCENE="$scene" QSKEW_LIBERTY=$libs QSKEW_OUT=$dir/$1.figures QSKEW_MAX_CLOCK_SLEW=$limit \
            openroad -exit -no_init "$root/scripts/qskew_measure.tcl" >"$dir/measure.$1.log" 2>&1
          echo $? >"$dir/$1.rc" ) &
    done
    wait
}

measured() {
    local dir=$1 scene=$2
    [ "$(cat "$dir/$scene.rc" 2>/dev/null)" = 0 ] && [ -s "$dir/$scene.figures" ] || {
        tail -n 8 "$dir/measure.$scene.log"
        echo "measure of $scene exited with $(cat "$dir/$scene.rc" 2>/dev/null) and wrote no figures"
        return 1
    }
    grep "qskew::measure:" "$dir/measure.$scene.log"
}

# The measured count, pin population and worst pin must agree with the listing
cat >"$out/compare.tcl" <<'EOF'
lassign $argv figures_path listing_path limit net
proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}
if {[catch {
  set figures [dict create]
  foreach line [read_lines $figures_path] {
    if {[llength $line] != 2} { error "$figures_path: unparsed line '$line'" }
    dict set figures {*}$line
  }
  foreach key {clock_pin_slew_limit clock_pin_slew_pins clock_pin_slew_violations clock_pin_slew_worst clock_pin_slew_worst_pin} {
    if {![dict exists $figures $key]} { error "$figures_path has no $key" }
  }
  set listed [dict create]
  set over [dict create]
  foreach line [read_lines $listing_path] {
    if {[lindex $line 0] ne "pin" || [llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
      error "$listing_path: unparsed line '$line'"
    }
    dict set listed [lindex $line 1] [lrange $line 2 3]
    if {[lindex $line 2] > $limit} { dict set over [lindex $line 1] [lrange $line 2 3] }
  }
  set pins [dict size $listed]
  if {!$pins} { error "$listing_path lists no clock pin" }
  set count [dict get $figures clock_pin_slew_violations]
  puts "measured $count of [dict get $figures clock_pin_slew_pins] pins over [dict get $figures clock_pin_slew_limit] ps,\
    worst [dict get $figures clock_pin_slew_worst] ps at [dict get $figures clock_pin_slew_worst_pin]; listed [dict size $over] of $pins"
  if {[dict get $figures clock_pin_slew_limit] != $limit} { error "the limit is [dict get $figures clock_pin_slew_limit], not $limit" }
  if {[dict get $figures clock_pin_slew_pins] != $pins} { error "measured [dict get $figures clock_pin_slew_pins] pins, listed $pins" }
  if {$count != [dict size $over]} { error "measured $count pins over the limit, listed [dict size $over]" }

  # Check the worst pin
  set worst [tcl::mathfunc::max {*}[lmap entry [dict values $listed] {lindex $entry 0}]]
  set pin [dict get $figures clock_pin_slew_worst_pin]
  if {abs([dict get $figures clock_pin_slew_worst] - $worst) > 0.01} { error "worst [dict get $figures clock_pin_slew_worst] ps, listed $worst ps" }
  if {![dict exists $listed $pin] || abs([lindex [dict get $listed $pin] 0] - $worst) > 0.01} { error "the worst pin $pin is not listed at $worst ps" }

  # Every pin over the limit must be on the given net
  if {$net ne ""} {
    if {![dict size $over]} { error "no pin is over the limit on $net" }
    dict for {pin entry} $over {
      if {[lindex $entry 1] ne $net} { error "$pin is over the limit on [lindex $entry 1], not on $net" }
    }
  }
} message]} {
  puts "compare: $message"
  exit 1
}
EOF

compare() {
    local dir=$1 name=$2 net=${3:-}
    measured "$dir" func_typical || return 1
    listing "$4" "$name" || { tail -n 5 "$logs/listing.$name.log"; return 1; }
    tclsh "$out/compare.tcl" "$dir/func_typical.figures" "$out/$name.listing" "$limit" "$net"
}

figure() { awk -v key="$2" '$1 == key { print $2 }' "$1"; }

start=$(date +%s)
echo "measuring the tree database and its weakened copy"
measure "$input" "$out/input" &
measure "$weak" "$out/weak" &
wait
echo "measured in $(elapsed "$start") s"
check measure.input.slow measured "$out/input" func_slow
check measure.weak.slow measured "$out/weak" func_slow
check count.input compare "$out/input" input "" "$input"
check count.weak compare "$out/weak" weak "$weak_net" "$weak"
check_refused count.refused "measured .* pins over the limit, listed" \
    tclsh "$out/compare.tcl" "$out/weak/func_typical.figures" "$out/input.listing" "$limit" ""
input_count=$(figure "$out/input/func_typical.figures" clock_pin_slew_violations)
weak_count=$(figure "$out/weak/func_typical.figures" clock_pin_slew_violations)
echo "      clock pins over $limit ps: $input_count in the tree database, $weak_count with $weak_driver weakened ($weak_pins clock pins on $weak_net)"

# A typical scene without the limit must stop the measurement
no_limit() {
    QSKEW_ODB=$input QSKEW_SCENE="func_typical func typical typical" QSKEW_LIBERTY=$typical_libs \
        QSKEW_OUT=$out/no_limit.figures openroad -exit -no_init "$root/scripts/qskew_measure.tcl"
}
check_refused measure.no_limit "needs the clock-pin slew limit" no_limit

# The judge must reject the weakened result for its clock pins
judged() {
    local start_dir=$1 edited_dir=$2 verdict
    verdict=$(tclsh "$root/scripts/qskew_call.tcl" qskew::judge "$start_dir" "$edited_dir") || return 1
    echo "$verdict"
    case $3 in
        reject) [[ $verdict == reject:* && $verdict == *"func_typical clock_pin_slew_violations $4 -> $5"* ]] ;;
        clear) [[ $verdict != *clock_pin_slew* ]] ;;
    esac
}
check judge.weak judged "$out/input" "$out/weak" reject "$input_count" "$weak_count"
check_refused judge.refused "^keep:\|^reject:" judged "$out/weak" "$out/input" reject "$weak_count" "$input_count"

# Mend at the slow scene, then at the typical scene from the slow list, as the pass does
mend() {
    local odb=$1 scene=$2 list=$3 prior=${4:-} slew=${5-$limit}
    set -- $scene
    local libs=$slow_libs
    [ "$3" = typical ] && libs=$typical_libs
    rm -f "$list"
    QSKEW_ODB=$odb QSKEW_SCENE="$scene" QSKEW_LIBERTY=$libs QSKEW_OUT=$list QSKEW_PRIOR=$prior \
        QSKEW_MAX_CLOCK_SLEW=$slew openroad -exit -no_init "$root/scripts/qskew_mend.tcl" \
        || { echo "qskew_mend exited with $?"; return 1; }
    [ -s "$list" ] || { echo "no change list written"; return 1; }
    cat "$list"
}

# Every insert and move must take loads off the weakened net, or off a net that
# an earlier insert of the list made, so that no buffer runs beside the driver
series() {
    local list=$1
    NET=$weak_net awk '
        NR == 1 { net = ENVIRON["NET"]; next }
        /^#/ { print "left: " $0; bad = 1; next }
        $1 == "insert" { if (!($5 in made) && $5 != net) { print "insert " $2 " is driven from " $5; bad = 1 } made[$6] = 1; inserts++; next }
        $1 == "move" { if (!($3 in made) && $3 != net) { print "move of " $2 " from " $3; bad = 1 } next }
        { print "not an insert or move record: " $0; bad = 1 }
        END { if (!inserts) { print "no insert record"; bad = 1 } print inserts + 0 " inserts"; exit bad }' "$list"
}

echo "mending the weakened copy"
check mend.slow mend "$weak" "func_slow func slow slow" "$out/mend.slow.changes"
check mend.typical mend "$weak" "func_typical func typical typical" "$out/mend.changes" "$out/mend.slow.changes"
check mend.series series "$out/mend.changes"
NET=$weak_input awk '!done && $1 == "insert" { $5 = ENVIRON["NET"]; done = 1 } { print }' "$out/mend.changes" >"$out/parallel.changes"
check_refused mend.series.refused "is driven from" series "$out/parallel.changes"

# The typical mend must stop without its limit, and refuse a prior list of another database
check_refused mend.no_limit "QSKEW_MAX_CLOCK_SLEW is not set" \
    mend "$weak" "func_typical func typical typical" "$out/no_limit.changes" "" ""
check_refused mend.prior.refused "was made from a database with checksum" \
    mend "$input" "func_typical func typical typical" "$out/other.changes" "$out/mend.changes"

# Mending from its own list must find nothing more to do
same_records() {
    mend "$weak" "func_typical func typical typical" "$out/again.changes" "$out/mend.changes" >/dev/null || return 1
    diff "$out/mend.changes" "$out/again.changes" && echo "the list made again equals the prior list"
}
check mend.prior same_records

# Apply the list and measure again
apply_list() {
    rm -f "$out/mended.odb"
    QSKEW_ODB=$weak QSKEW_CHANGES=$out/mend.changes QSKEW_OUT=$out/mended.odb openroad -exit -no_init "$root/scripts/qskew_apply.tcl" \
        || { echo "qskew_apply exited with $?"; return 1; }
    [ -s "$out/mended.odb" ] || { echo "no database written"; return 1; }
}
check apply apply_list
echo "measuring the mended copy"
measure "$out/mended.odb" "$out/mended"
check measure.mended.slow measured "$out/mended" func_slow
check count.mended compare "$out/mended" mended "" "$out/mended.odb"
mended_count=$(figure "$out/mended/func_typical.figures" clock_pin_slew_violations)
echo "      clock pins over $limit ps after the mend: $mended_count"
no_more() {
    [ -n "$mended_count" ] && [ "$mended_count" -le "$input_count" ] || {
        echo "$mended_count pins over the limit after the mend, $input_count in the tree database"
        return 1
    }
}
check mend.cleared no_more
check judge.mended judged "$out/input" "$out/mended" clear

# The bar table must show the clock pins of each variant and judge the result's
bar_table() {
    local result=$1 count=$2 verdict=$3 dir=$out/bars.$1
    rm -rf "$dir"
    mkdir -p "$dir/base" "$dir/tool" "$dir/tool_route"
    cp "$out"/input/*.figures "$dir/base"
    cp "$out"/weak/*.figures "$dir/tool"
    cp "$out/$result"/*.figures "$dir/tool_route"
    tclsh "$root/scripts/qskew_call.tcl" qskew::bar_table "$dir" "$dir/bars.txt" || return 1
    cat "$dir/bars.txt"
    grep -Eq "^func_typical clock_pin_slew_violations +$input_count +$weak_count +$count\$" "$dir/bars.txt" \
        || { echo "no row of the clock pins over the limit with $input_count, $weak_count and $count"; return 1; }
    grep -q "^clock pins over the slew limit at typical in the result: $count (worst .*) $verdict\$" "$dir/bars.txt" \
        || { echo "no clock-pin line with $count pins and '$verdict'"; return 1; }
}
check bars.mended bar_table mended "$mended_count" met
check bars.weak bar_table weak "$weak_count" "NOT MET"
check_refused bars.refused "no clock-pin line" bar_table weak "$weak_count" met

finish
