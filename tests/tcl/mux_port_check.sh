#!/bin/bash
# Clock-network violations on the clock mux block
set -u

# Run the flow's make serially even under a parallel make, whose job server
# would otherwise run the flow's ordered steps at once
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
block=$root/tests/cases/mux_port
work=${QSKEW_MUX_PORT_WORK:-$root/build/mux_port}
cores=${NUM_CORES:-4}
flow_home=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}
results=$work/results/asap7/qskew_mux_port/base
out=${QSKEW_MUX_PORT_OUT:-$work/mux-port-tests}
logs=$out/logs
mkdir -p "$logs"

# Settings a caller may have exported for another block
unset QSKEW_SPEF QSKEW_HALO QSKEW_SDC_VARS QSKEW_TARGETS QSKEW_MAX_DISPLACEMENT

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "clock mux block: $passed passed, $failed failed"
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
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$block/config.mk" \
        WORK_HOME="$work" NUM_CORES="$cores" "$@"
}

# Build the block up to its clock tree when it is missing
echo "clock mux block in $work, results in $out"
if [ ! -f "$results/4_cts.odb" ]; then
    start=$(date +%s)
    echo "running the flow on the clock mux block to the tree"
    if ! flow_make cts >"$logs/flow.log" 2>&1; then
        echo "FAIL  flow, see $logs/flow.log"
        failed=$((failed + 1))
        finish
    fi
    echo "flow done in $(elapsed "$start") s"
fi

slow_libs=$(flow_make print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
if [ -z "$slow_libs" ]; then
    echo "FAIL  no slow Liberty list from the flow"
    failed=$((failed + 1))
    finish
fi

export QSKEW_LIBERTY=$slow_libs
export QSKEW_SDC=$block/constraint.sdc
export QSKEW_RC=$flow_home/platforms/asap7/setRC.tcl
export QSKEW_BUFFERS="BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R"

# Work on a copy, so that a rerun of the flow cannot change the input during the test
input=$out/input.odb
rm -f "$out"/*.odb
cp "$results/4_cts.odb" "$input"
before=$(md5sum "$input" | cut -d' ' -f1)

# List slew and capacitance violators in a plain timer session
cat >"$out/violators.tcl" <<'EOF'
if {[catch {
  define_corners slow
  foreach file $env(QSKEW_LIBERTY) { read_liberty -corner slow $file }
  read_db $env(QSKEW_ODB)
  source $env(QSKEW_RC)
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $env(MODE)
  set env(SIGNOFF_MODE) $env(MODE)
  read_sdc $env(QSKEW_SDC)
  set_propagated_clock [all_clocks]

  # Make sure both limits are checked, so that an empty list of violators means something
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance
  set worst [split [sta::redirect_string_end] \n]
  foreach section {"max slew" "max capacitance"} {
    if {$section ni $worst} { error "the timer checks no $section limit" }
  }

  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  puts $report

  # Read every line, so that a changed report cannot pass for an empty one
  set found {}
  set section ""
  foreach line [split $report \n] {
    if {[string trim $line] eq "" || [regexp {^Pin\s+Limit} $line] || [regexp {^-+$} $line]} continue
    if {$line in {"max slew" "max capacitance"}} {
      set section $line
      continue
    }
    if {$section eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin limit value]} {
      error "unparsed report line '$line'"
    }
    lappend found [list $section $pin $limit $value]
    set unit [expr {$section eq "max slew" ? "ps" : "fF"}]
    puts "$env(MODE): $section $pin [format %.1f $value] $unit over [format %.1f $limit] $unit"
  }

  # The port net must drive the mux input directly, or the violator is another pin
  set port_net [[[[ord::get_db_block] findInst u_clk_mux] findITerm B1] getNet]
  set ports {}
  foreach bterm [$port_net getBTerms] { lappend ports [$bterm getName] }
  puts "u_clk_mux/B1 is on net [$port_net getName] with ports $ports"

  if {$env(EXPECT) eq "port"} {
    if {[llength $found] != 1} {
      error "expected exactly u_clk_mux/B1 over the slew limit, found [llength $found] violators"
    }
    lassign [lindex $found 0] section pin limit value
    if {$section ne "max slew" || $pin ne "u_clk_mux/B1" || $limit != 320 || $value <= 320} {
      error "expected u_clk_mux/B1 over the 320 ps slew limit, found $section at $pin, $value against $limit"
    }
    if {$ports ne "clk_b"} {
      error "u_clk_mux/B1 is not on the net of port clk_b"
    }
  } elseif {[llength $found]} {
    error "expected no violators, found [llength $found]"
  }
} message]} {
  puts "violators: $message"
  exit 1
}
EOF

violators() {
    local odb=$1 mode=$2 expect=$3
    QSKEW_ODB=$odb MODE=$mode EXPECT=$expect openroad -exit -no_init "$out/violators.tcl"
}

check block.func violators "$input" func port
check block.alt violators "$input" alt port
grep -h "^func: \|^alt: " "$logs/block.func.log" "$logs/block.alt.log" | sed 's/^/      /'

# Read the clock network and count crafted reports in a loaded scene
cat >"$out/network.tcl" <<'EOF'
if {[catch {
  source [file join $env(QSKEW_ROOT) tcl qskew qskew.tcl]
  source [file join $env(QSKEW_ROOT) tcl qskew measure.tcl]
  qskew::load_scene -odb $env(QSKEW_ODB) -liberty $env(QSKEW_LIBERTY) -sdc $env(QSKEW_SDC) \
    -scene "$env(MODE)_slow $env(MODE) slow slow" -rc $env(QSKEW_RC) -pass tree

  # Write the network's nets
  set file [open $env(QSKEW_NETS) w]
  foreach name [qskew::clock_network_nets] { puts $file $name }
  close $file

  # Count a report with a clock pin over each limit and a data port over its capacitance limit
  set header "Pin                                    Limit    Slew   Slack\n------------------------------------------------------------"
  set report "max slew\n\n$header\nu_clk_mux/B1    320.0000  362.5000  -42.5000 (VIOLATED)\n\n"
  append report "max capacitance\n\n[string map {Slew {Cap }} $header]\nu_clk_mux/Y    23.0400  30.0000  -6.9600 (VIOLATED)\n"
  append report "out_valid    23.0400  25.0000  -1.9600 (VIOLATED)\n"

  # Split the slew row over two lines, as a report with line splits would
  if {$env(REPORT) eq "split"} {
    set report [string map {"u_clk_mux/B1    320.0000" "u_clk_mux/B1\n         320.0000"} $report]
  }
  set counts [qskew::clock_net_violations -report $report]
  puts "counted slew and capacitance violations: $counts"
  if {$counts ne {1 1}} { error "expected {1 1}, counted {$counts}" }
} message]} {
  puts "network: $message"
  exit 1
}
EOF

network() {
    local mode=$1 report=$2
    QSKEW_ROOT=$root QSKEW_ODB=$input QSKEW_NETS=$out/network.$mode.$report MODE=$mode REPORT=$report \
        openroad -exit -no_init "$out/network.tcl" || return 1
    echo "$(wc -l <"$out/network.$mode.$report") nets in the clock network"
}

# The network must be the same in both modes and hold both ports' nets, the mux output and the gated net
same_network() {
    local first=$1 second=$2
    diff "$first" "$second" || { echo "the modes see different clock networks"; return 1; }
    local pin net
    for pin in clk_a clk_b u_clk_mux/Y u_gate_history/GCLK; do
        net=$(awk -v pin="$pin" '$1 == "net" && $3 == pin { print $2 }' "$out/input.pins")
        grep -qxF "$net" "$first" || { echo "net $net of $pin is not in the clock network"; return 1; }
    done
}

cat >"$out/pins.tcl" <<'EOF'
read_db $env(QSKEW_ODB)
set block [ord::get_db_block]
foreach term {clk_a clk_b} { puts "net [[[$block findBTerm $term] getNet] getName] $term" }
foreach {inst term} {u_clk_mux Y u_gate_history GCLK} { puts "net [[[[$block findInst $inst] findITerm $term] getNet] getName] $inst/$term" }
EOF

check network.func network func good
check network.alt network alt good
QSKEW_ODB=$input openroad -exit -no_init "$out/pins.tcl" 2>/dev/null | grep "^net " >"$out/input.pins"
check network.same same_network "$out/network.func.good" "$out/network.alt.good"
grep -vxF "$(awk '$3 == "clk_b" { print $2 }' "$out/input.pins")" "$out/network.func.good" >"$out/network.short"
check_refused network.refused "not in the clock network" same_network "$out/network.short" "$out/network.short"
check_refused parser.refused "cannot read the check report line" network func split

# Measure both modes at the slow corner, side by side
measure() {
    local odb=$1 dir=$2
    mkdir -p "$dir"
    local mode
    for mode in func alt; do
        rm -f "$dir/${mode}_slow.figures" "$dir/$mode.rc"
        ( QSKEW_ODB=$odb QSKEW_SCENE="${mode}_slow $mode slow slow" QSKEW_OUT=$dir/${mode}_slow.figures \
            openroad -exit -no_init "$root/scripts/qskew_measure.tcl" >"$dir/measure.$mode.log" 2>&1
          echo $? >"$dir/$mode.rc" ) &
    done
    wait
}

measured() {
    local dir=$1 mode=$2
    [ "$(cat "$dir/$mode.rc" 2>/dev/null)" = 0 ] && [ -s "$dir/${mode}_slow.figures" ] || {
        tail -n 8 "$dir/measure.$mode.log"
        echo "measure of $mode exited with $(cat "$dir/$mode.rc" 2>/dev/null) and wrote no figures"
        return 1
    }
    grep "qskew::measure:" "$dir/measure.$mode.log"
}

figure_is() {
    local file=$1 key=$2 expected=$3
    [ -s "$file" ] || { echo "no figures in $file"; return 1; }
    local value
    value=$(awk -v key="$key" '$1 == key { print $2 }' "$file")
    [ -n "$value" ] || { echo "$file has no $key"; return 1; }
    echo "$key $value"
    [ "$value" = "$expected" ] || { echo "$key is $value, not $expected"; return 1; }
}

start=$(date +%s)
echo "measuring func and alt before mending"
measure "$input" "$out/before"
for mode in func alt; do
    check "measure.before.$mode" measured "$out/before" "$mode"
    check "before.$mode.slew" figure_is "$out/before/${mode}_slow.figures" clock_slew_violations 1
    check "before.$mode.capacitance" figure_is "$out/before/${mode}_slow.figures" clock_capacitance_violations 0
done
check_refused figures.refused "is 1, not 0" figure_is "$out/before/func_slow.figures" clock_slew_violations 0

# Mend in each mode, without writing the database
mend() {
    local mode=$1
    rm -f "$out/mend.$mode.changes"
    QSKEW_ODB=$input QSKEW_SCENE="${mode}_slow $mode slow slow" QSKEW_OUT=$out/mend.$mode.changes \
        openroad -exit -no_init "$root/scripts/qskew_mend.tcl" || { echo "qskew_mend exited with $?"; return 1; }
    [ -s "$out/mend.$mode.changes" ] || { echo "no change list written"; return 1; }
    cat "$out/mend.$mode.changes"
}

change_list() {
    local list=$1
    awk '
        NR == 1 && !($1 == "qskew-changes" && $2 == 1 && $3 == "qskew_mux_port" && NF == 4) {
            print "header is not a change list of qskew_mux_port: " $0; bad = 1
        }
        NR > 1 && /^#/ { next }
        NR > 1 && $1 == "insert" && NF == 8 { inserts++; next }
        NR > 1 && $1 == "move" && NF == 4 { next }
        NR > 1 && NF > 0 { print "not an insert or move record: " $0; bad = 1 }
        END {
            if (!inserts) { print "no insert record"; bad = 1 }
            print inserts + 0 " inserts"
            exit bad
        }' "$list"
}

no_unmended() {
    local list=$1
    ! grep "^# *unmended" "$list"
}

untouched() {
    [ "$(md5sum "$input" | cut -d' ' -f1)" = "$before" ] || { echo "the input database changed"; return 1; }
    local extra
    extra=$(find "$out" -maxdepth 1 -name '*.odb' ! -name input.odb)
    [ -z "$extra" ] || { echo "a database was written: $extra"; return 1; }
}

for mode in func alt; do
    echo "mending in $mode"
    check "mend.$mode" mend "$mode"
    check "mend.$mode.records" change_list "$out/mend.$mode.changes"
    check "mend.$mode.all_mended" no_unmended "$out/mend.$mode.changes"
done
check mend.untouched untouched

{ cat "$out/mend.func.changes"; echo "# unmended u_clk_mux/B1 slew 362.5 320.0"; } >"$out/unmended.changes"
check_refused unmended.refused "unmended" no_unmended "$out/unmended.changes"

# Apply the list made in func, then measure both modes again
apply_list() {
    local list=$1 result=$2
    rm -f "$result"
    QSKEW_ODB=$input QSKEW_CHANGES=$list QSKEW_OUT=$result openroad -exit -no_init "$root/scripts/qskew_apply.tcl" \
        || { echo "qskew_apply exited with $?"; return 1; }
    [ -s "$result" ] || { echo "no database written"; return 1; }
}

mended=$out/mended.odb
check apply apply_list "$out/mend.func.changes" "$mended"
echo "measuring func and alt after mending"
measure "$mended" "$out/after"
for mode in func alt; do
    check "measure.after.$mode" measured "$out/after" "$mode"
    check "after.$mode.slew" figure_is "$out/after/${mode}_slow.figures" clock_slew_violations 0
    check "after.$mode.capacitance" figure_is "$out/after/${mode}_slow.figures" clock_capacitance_violations 0
    check "after.$mode.plain" violators "$mended" "$mode" none
done
check_refused block.refused "expected exactly u_clk_mux/B1" violators "$mended" func port

# Compare the connections of every net before and after
cat >"$out/dump.tcl" <<'EOF'
read_db $env(QSKEW_ODB)
set block [ord::get_db_block]
set file [open $env(QSKEW_DUMP) w]
foreach inst [$block getInsts] {
  puts $file [list inst [$inst getName] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  puts $file [list net [$net getName] [lsort $pins]]
}
close $file
EOF

cat >"$out/connections.tcl" <<'EOF'
lassign $argv before_path after_path changes_path

proc load_dump {path} {
  set insts [dict create]
  set nets [dict create]
  set file [open $path r]
  while {[gets $file line] >= 0} {
    lassign $line kind name value
    dict set [expr {$kind eq "inst" ? "insts" : "nets"}] $name $value
  }
  close $file
  return [list $insts $nets]
}

if {[catch {
  lassign [load_dump $before_path] before_insts before_nets
  lassign [load_dump $after_path] after_insts after_nets

  # Read the inserted buffers and nets
  set inserted {}
  set new_nets {}
  set file [open $changes_path r]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "insert"} {
      lassign $fields kind name cell load from new x y
      lappend inserted $name
      lappend new_nets $new
    }
  }
  close $file

  # Find the net of port clk_b
  set port_net ""
  dict for {name pins} $before_nets {
    if {"clk_b" in $pins} { set port_net $name }
  }
  if {$port_net eq ""} { error "no net holds port clk_b" }

  # Check instances
  dict for {name master} $before_insts {
    if {![dict exists $after_insts $name]} { error "instance $name was removed" }
    if {[dict get $after_insts $name] ne $master} { error "instance $name changed from $master to [dict get $after_insts $name]" }
  }
  set added {}
  foreach name [dict keys $after_insts] {
    if {![dict exists $before_insts $name]} { lappend added $name }
  }
  if {[lsort $added] ne [lsort $inserted]} { error "instances added: [lsort $added], but the list inserts [lsort $inserted]" }

  # Check nets
  set same 0
  dict for {name pins} $before_nets {
    if {[dict exists $after_nets $name] && [dict get $after_nets $name] eq $pins} {
      incr same
      continue
    }
    if {$name ne $port_net} {
      error "net $name is not the mended net, but its pins changed: before {$pins}, after {[expr {[dict exists $after_nets $name] ? [dict get $after_nets $name] : "removed"}]}"
    }
  }
  set appeared {}
  foreach name [dict keys $after_nets] {
    if {![dict exists $before_nets $name]} { lappend appeared $name }
  }
  if {[lsort $appeared] ne [lsort $new_nets]} { error "nets added: [lsort $appeared], but the list creates [lsort $new_nets]" }
  if {[dict exists $after_nets $port_net] && [dict get $after_nets $port_net] eq [dict get $before_nets $port_net]} {
    error "the net of port clk_b, $port_net, was not mended"
  }

  # The pins of the mended net and the new nets, the buffers aside, must be those of the port net before
  set pins {}
  foreach name [concat [list $port_net] $new_nets] {
    foreach pin [dict get $after_nets $name] {
      if {[lindex [split $pin /] 0] ni $inserted} { lappend pins $pin }
    }
  }
  if {[lsort $pins] ne [dict get $before_nets $port_net]} {
    error "the mended net's pins moved: before {[dict get $before_nets $port_net]}, after {[lsort $pins]}"
  }
  puts "net $port_net mended with [llength $inserted] buffers ([join $inserted {, }]), [llength $new_nets] nets added, $same other nets unchanged"
} message]} {
  puts "connections: $message"
  exit 1
}
EOF

dump() {
    QSKEW_ODB=$1 QSKEW_DUMP=$2 openroad -exit -no_init "$out/dump.tcl" >/dev/null 2>&1 && [ -s "$2" ] || {
        echo "could not list the nets of $1"
        return 1
    }
}

connections() {
    local odb=$1 list=$2 name=$3
    dump "$input" "$out/input.nets" || return 1
    dump "$odb" "$out/$name.nets" || return 1
    tclsh "$out/connections.tcl" "$out/input.nets" "$out/$name.nets" "$list"
}

check connections connections "$mended" "$out/mend.func.changes" mended

# A list that also buffers a data net must be caught
cat >"$out/extra.tcl" <<'EOF'
read_db $env(QSKEW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match DFF* [[$inst getMaster] getName]]} break
}
set net [[$inst findITerm D] getNet]
lassign [$inst getLocation] x y
puts [format "insert test_extra_buffer BUFx2_ASAP7_75t_R %s/D %s test_extra_net %.3f %.3f" \
  [$inst getName] [$net getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
EOF

extra_list() {
    cp "$out/mend.func.changes" "$out/extra.changes"
    QSKEW_ODB=$input openroad -exit -no_init "$out/extra.tcl" | grep "^insert " >>"$out/extra.changes"
    grep -q "test_extra_buffer" "$out/extra.changes" || { echo "could not write the extra insert"; return 1; }
    apply_list "$out/extra.changes" "$out/extra.odb" || return 1
    connections "$out/extra.odb" "$out/extra.changes" extra
}
check_refused connections.refused "is not the mended net" extra_list

finish
