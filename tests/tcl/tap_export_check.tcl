# Tap moves against the database

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "  FAIL $message"
    incr failures
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

set mode [setting QSKEW_TAP_CHECK]
if {$mode ni {none flag offered}} {
    error "QSKEW_TAP_CHECK must be none, flag or offered, not '$mode'"
}
set radius [setting QSKEW_TAP_RADIUS 0]
if {![string is double -strict $radius] || ($mode ne "none" && !($radius > 0 && $radius < 1e6))} {
    error "QSKEW_TAP_RADIUS '$radius' is not a distance above zero"
}

# Rules that the offered taps must show, each by changing some sink's taps
set rule_text {
    sink "each net offered to its nearest sink alone"
    four "four taps a sink at most, nearest first"
    parent "never the parent of an SRAM's or clock gate's net"
    load "never a net with a single load"
    flagged "never a dont-touch or fixed net"
    polarity "the same polarity"
    branch "the same root, gate, mux or divider"
    far "within the radius"
}
set rules [expr {[info exists ::env(QSKEW_TAP_RULES)] ? $::env(QSKEW_TAP_RULES) : {}}]
foreach rule $rules {
    if {![dict exists $rule_text $rule]} {
        error "QSKEW_TAP_RULES names '$rule', not one of [join [dict keys $rule_text] {, }]"
    }
}

# Distances within this of each other, or of the radius, may go either way
set tolerance 0.001

# Load the Liberty and the database
foreach file [setting QSKEW_LIBERTY] {
    read_liberty $file
}
read_db [setting QSKEW_ODB]
set block [ord::get_db_block]

# Buffer, inverter or other, by the Liberty function of a master
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![info exists cell_kinds($name)]} {
        set kind other
        set cell [get_lib_cells -quiet */$name]
        if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
            set kind buffer
        } elseif {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
            set kind inverter
        }
        set cell_kinds($name) $kind
    }
    return $cell_kinds($name)
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Net above a net's chain of buffers and inverters, with the inverters on the way modulo two
proc chain_top {net} {
    set inversions 0
    set chain [list [$net getName]]
    while {1} {
        set inst [driver $net]
        if {$inst eq "NULL" || [set kind [cell_kind [$inst getMaster]]] eq "other"} {
            break
        }
        if {$kind eq "inverter"} {
            incr inversions
        }
        set above [input_net $inst]
        if {$above eq "NULL"} {
            break
        }
        set net $above
        if {[$net getName] in $chain} {
            error "buffers loop through [$net getName]"
        }
        lappend chain [$net getName]
    }
    return [list [$net getName] [expr {$inversions % 2}] $chain]
}

# The net that feeds the buffer or inverter driving a net, or none
proc parent_net {net} {
    set inst [driver $net]
    if {$inst eq "NULL" || [cell_kind [$inst getMaster]] eq "other"} {
        return ""
    }
    set above [input_net $inst]
    return [expr {$above eq "NULL" ? "" : [$above getName]}]
}

proc center {inst} {
    global block
    set box [$inst getBBox]
    return [list [qskew::dbu_to_um $block [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [qskew::dbu_to_um $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Read the snapshot's sinks, movable sinks and edits
set snapshot [setting QSKEW_SNAPSHOT]
set sink_pins {}
set exported_sinks {}
set movable {}
set edits {}
foreach record [qskew::read_records $snapshot] {
    lassign $record line kind fields
    switch $kind {
        sink {
            dict set sink_pins [lindex $fields 0] [lindex $fields 1]
            if {[lindex $fields 2] in {sram gate}} {
                lappend exported_sinks [lindex $fields 1]
            }
        }
        movable {
            lappend movable [lindex $fields 0]
        }
        edit {
            lappend edits $fields
        }
    }
}
if {![llength $edits] || ![llength $movable]} {
    error "$snapshot has [llength $movable] movable sinks and [llength $edits] edits"
}
puts "read [llength $movable] movable sinks and [llength $edits] edits from $snapshot"

# Clock pin of every SRAM and clock gate in the database, with its net and place
set sink_info {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "NULL" || [get_property $sta_inst liberty_cell] eq "" || ![get_property $sta_inst is_clock_gate]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [qskew::iterm_name $iterm]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "clock pin $pin has no pin shape"
        }
        set net [$iterm getNet]
        dict set sink_info $pin [dict create net [$net getName] parent [parent_net $net] \
            x [qskew::dbu_to_um $block $x] y [qskew::dbu_to_um $block $y] top [chain_top $net]]
    }
}
if {[lsort [dict keys $sink_info]] ne [lsort $exported_sinks]} {
    fail "the database has SRAM and clock-gate clock pins '[lsort [dict keys $sink_info]]', the snapshot '[lsort $exported_sinks]'"
}
puts "[dict size $sink_info] SRAM and clock-gate clock pins in the database"

# Movable sinks by pin
set movable_pins {}
foreach id $movable {
    set pin [dict get $sink_pins $id]
    if {![dict exists $sink_info $pin]} {
        error "movable sink $pin is not an SRAM or clock-gate clock pin of the database"
    }
    dict set movable_pins $id $pin
}

# The change records of an edit's arguments
proc change_records {arguments} {
    return [lmap record [split $arguments \;] {split $record :}]
}

# Moves that are not tap moves take the sink to the parent of its present net
set parent_moves 0
foreach edit $edits {
    lassign $edit id sink steps kind area slew cap arguments
    if {$kind ne "move" || $steps == 0} {
        continue
    }
    set records [change_records $arguments]
    lassign [lindex $records 0] change pin from to
    if {![dict exists $movable_pins $sink]} {
        fail "move $id is on sink $sink, which is not movable"
        continue
    }
    set info [dict get $sink_info [dict get $movable_pins $sink]]
    if {[llength $records] != 1 || $change ne "move" || $pin ne [dict get $movable_pins $sink] || $from ne [dict get $info net]} {
        fail "move $id is '$arguments', not one move of [dict get $movable_pins $sink] from [dict get $info net]"
    } elseif {$to ne [dict get $info parent]} {
        fail "move $id of $steps steps goes to $to, not to the parent net '[dict get $info parent]' of [dict get $info net]"
    }
    incr parent_moves
}
puts "$parent_moves moves of a whole step checked against the parent net"

# A single scene leaves only tap moves and resizes at a step count of 0, and every resize there
set unsigned {}
foreach edit $edits {
    lassign $edit id sink steps kind
    if {$steps == 0} {
        dict lappend unsigned $kind $id
    } elseif {$kind eq "resize"} {
        fail "resize $id has a step count of $steps in the export of one scene"
    }
}
dict for {kind ids} $unsigned {
    if {$kind ni {move resize}} {
        fail "[llength $ids] ${kind}s have a step count of 0 (first [lindex $ids 0])"
    }
}
puts "step count of 0: [expr {[dict size $unsigned] ? [join [lmap {kind ids} $unsigned {format "%d %ss" [llength $ids] $kind}] {, }] : {none}}]"

# With no radius, no tap move
if {$mode eq "none"} {
    if {[dict exists $unsigned move]} {
        set zero [dict get $unsigned move]
        fail "[llength $zero] moves have a step count of 0 (first [lindex $zero 0]) with no tap radius"
    }
    puts "[llength $edits] edits, no tap move"
    if {$failures} {
        exit 1
    }
    exit 0
}

# Every net driven by a buffer or inverter, with its chain top, polarity, place, flags and loads
set taps {}
foreach net [$block getNets] {
    set inst [driver $net]
    if {$inst eq "NULL" || [cell_kind [$inst getMaster]] eq "other"} {
        continue
    }
    set flagged [expr {[$net isDoNotTouch] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [expr {[$iterm getIoType] eq "INPUT"}]
    }
    foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    lassign [chain_top $net] top parity
    dict set taps [$net getName] [dict create top $top parity $parity place [center $inst] flagged $flagged loads $loads]
}

# Parent nets of every SRAM and clock gate
set parents {}
dict for {pin info} $sink_info {
    if {[dict get $info parent] ne ""} {
        dict set parents [dict get $info parent] $pin
    }
}

proc distance {pin name} {
    global sink_info taps
    lassign [dict get $taps $name place] x y
    return [expr {abs($x - [dict get $sink_info $pin x]) + abs($y - [dict get $sink_info $pin y])}]
}

# Why a net is no tap of a sink, the radius aside, or empty where it can be one
proc excluded {pin name {dropped {}}} {
    global sink_info taps parents
    set info [dict get $sink_info $pin]
    set tap [dict get $taps $name]
    lassign [dict get $info top] top parity
    if {$name eq [dict get $info net]} {
        return "the present net"
    }
    if {"branch" ni $dropped && [dict get $tap top] ne $top} {
        return "below [dict get $tap top], not $top"
    }
    if {"polarity" ni $dropped && [dict get $tap parity] != $parity} {
        return "of the other polarity"
    }
    if {$name eq [dict get $info parent]} {
        return "the parent net"
    }
    if {"parent" ni $dropped && [dict exists $parents $name]} {
        return "the parent of the net of [dict get $parents $name]"
    }
    if {"flagged" ni $dropped && [dict get $tap flagged]} {
        return "dont-touch or fixed"
    }
    if {"load" ni $dropped && [dict get $tap loads] < 2} {
        return "a net with [dict get $tap loads] load"
    }
    return ""
}

# Taps that each movable sink gets with some rules dropped, nearest first
proc assign {{dropped {}}} {
    global sink_info taps radius movable_pins
    set owned {}
    dict for {name tap} $taps {
        set best ""
        foreach pin [lsort [dict keys $sink_info]] {
            if {[excluded $pin $name $dropped] ne ""} {
                continue
            }
            set distance [distance $pin $name]
            if {"far" ni $dropped && $distance > $radius} {
                continue
            }
            if {"sink" in $dropped} {
                dict lappend owned $pin [list $name $distance]
            } elseif {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $pin $distance]
            }
        }
        if {$best ne ""} {
            dict lappend owned [lindex $best 0] [list $name [lindex $best 1]]
        }
    }
    set offers {}
    foreach pin [lsort [dict values $movable_pins]] {
        set entries [expr {[dict exists $owned $pin] ? [lsort -real -index 1 [lsort -index 0 [dict get $owned $pin]]] : {}}]
        if {"four" ni $dropped} {
            set entries [lrange $entries 0 3]
        }
        dict set offers $pin [lmap entry $entries {lindex $entry 0}]
    }
    return $offers
}

# Mark offered taps in a copy of the database, which the export must then pass over
if {$mode eq "flag"} {
    set out [setting QSKEW_OUT]
    set protected {}
    dict for {pin info} $sink_info {
        lappend protected {*}[lindex [dict get $info top] 2] [dict get $info parent]
    }
    set feeding {}
    foreach name [dict keys $taps] {
        lappend feeding [parent_net [$block findNet $name]]
    }
    set offers [assign]

    # Take each sink in turn and mark its nearest offered tap. The inverter goes on a
    # tap that feeds no other, so that the polarity of one net alone changes.
    set picked {}
    set order [dict keys $offers]
    set turn 0
    foreach change {dont_touch FIRM LOCKED inverter} {
        set chosen ""
        for {set tries 0} {$tries < [llength $order] && $chosen eq ""} {incr tries} {
            set pin [lindex $order [expr {$turn % [llength $order]}]]
            incr turn
            foreach name [dict get $offers $pin] {
                if {$name ni $protected && ![dict exists $picked $name] && ($change ne "inverter" || $name ni $feeding)} {
                    set chosen $name
                    break
                }
            }
        }
        if {$chosen eq ""} {
            error "no offered tap within $radius um left to mark $change"
        }
        dict set picked $chosen $change
    }
    set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
    dict for {name change} $picked {
        set net [$block findNet $name]
        set inst [driver $net]
        switch $change {
            dont_touch {
                $net setDoNotTouch 1
            }
            FIRM - LOCKED {
                $inst setPlacementStatus $change
            }
            inverter {
                if {$inverter eq "NULL" || ![$inst swapMaster $inverter]} {
                    error "cannot swap [$inst getName] to an inverter"
                }
            }
        }
        puts "marked $name ([$inst getName]) $change"
    }
    write_db [file join $out flagged.odb]
    exit 0
}

# Sinks that may own each net, and the one that surely does
set possible {}
set sure {}
dict for {name tap} $taps {
    set candidates {}
    foreach pin [dict keys $sink_info] {
        if {[excluded $pin $name] eq "" && [set distance [distance $pin $name]] <= $radius + $tolerance} {
            lappend candidates [list $pin $distance]
        }
    }
    foreach candidate $candidates {
        lassign $candidate pin distance
        set beaten 0
        set alone [expr {$distance <= $radius - $tolerance}]
        foreach other $candidates {
            lassign $other other_pin other_distance
            if {$other_pin eq $pin} {
                continue
            }
            if {$other_distance < $distance - $tolerance && $other_distance <= $radius - $tolerance} {
                set beaten 1
            }
            if {$other_distance <= $distance + $tolerance} {
                set alone 0
            }
        }
        if {!$beaten} {
            dict lappend possible $pin [list $name $distance]
        }
        if {$alone} {
            dict lappend sure $pin [list $name $distance]
        }
    }
}

# Why a sink may not take a net
proc refusal {pin name} {
    global taps sink_info radius tolerance
    if {![dict exists $taps $name]} {
        return "not driven by a buffer or inverter"
    }
    set reason [excluded $pin $name]
    if {$reason ne ""} {
        return $reason
    }
    set distance [distance $pin $name]
    if {$distance > $radius + $tolerance} {
        return "[format %.4f $distance] um away"
    }
    foreach other [dict keys $sink_info] {
        if {$other ne $pin && [excluded $other $name] eq ""} {
            set other_distance [distance $other $name]
            if {$other_distance < $distance - $tolerance && $other_distance <= $radius - $tolerance} {
                return "[format %.4f $other_distance] um from $other, nearer than [format %.4f $distance] um"
            }
        }
    }
    return ""
}

# Tap moves of each movable sink
set tap_edits {}
foreach edit $edits {
    lassign $edit id sink steps kind area slew cap arguments
    if {$steps != 0 || $kind ne "move"} {
        continue
    }
    if {![dict exists $movable_pins $sink]} {
        fail "tap move $id is on sink $sink, which is not movable"
    } else {
        dict lappend tap_edits [dict get $movable_pins $sink] $edit
    }
}

# Check every tap move against the nets the sink may own
set taken {}
set offered_total 0
foreach pin [lsort [dict values $movable_pins]] {
    set info [dict get $sink_info $pin]
    set sure_list [expr {[dict exists $sure $pin] ? [lsort -real -index 1 [dict get $sure $pin]] : {}}]
    set possible_list [expr {[dict exists $possible $pin] ? [dict get $possible $pin] : {}}]
    set offered {}
    set previous -1
    foreach edit [expr {[dict exists $tap_edits $pin] ? [dict get $tap_edits $pin] : {}}] {
        lassign $edit edit_id sink steps kind area slew cap arguments
        set records [change_records $arguments]
        lassign [lindex $records 0] change move_pin from to
        if {[llength $records] != 1 || $change ne "move" || $move_pin ne $pin} {
            fail "tap move $edit_id is '$arguments', not one move of $pin"
            continue
        }
        if {$from ne [dict get $info net]} {
            fail "tap move $edit_id takes $pin from $from, but the pin is on [dict get $info net]"
        }
        if {$to in $offered} {
            fail "tap move $edit_id repeats the move of $pin to $to"
            continue
        }
        lappend offered $to
        dict lappend taken $to $pin
        set reason [refusal $pin $to]
        if {$reason ne ""} {
            fail "tap move $edit_id takes $pin to $to, which is $reason"
            continue
        }
        set distance [distance $pin $to]
        if {$distance < $previous - $tolerance} {
            fail "tap move $edit_id to $to at [format %.4f $distance] um comes after one at [format %.4f $previous] um"
        }
        set previous [expr {max($previous, $distance)}]
    }

    # Count and passed-over taps
    set least [expr {min(4, [llength $sure_list])}]
    set most [expr {min(4, [llength $possible_list])}]
    if {[llength $offered] < $least || [llength $offered] > $most} {
        fail "$pin has [llength $offered] tap moves, but owns [llength $sure_list] taps for certain and [llength $possible_list] at most"
    }
    foreach entry $sure_list {
        lassign $entry name distance
        if {$name ni $offered && ($distance < $previous - $tolerance || [llength $offered] < 4)} {
            fail "$pin passes over $name at [format %.4f $distance] um, with taps up to [format %.4f $previous] um"
        }
    }
    incr offered_total [llength $offered]
    set shown [lmap name $offered {
        expr {[dict exists $taps $name] ? [format "%s (%.2f um)" $name [distance $pin $name]] : "$name (not a tap)"}
    }]
    set owned [expr {[llength $sure_list] ? "[llength $sure_list] taps at [join [lmap entry $sure_list {format %.2f [lindex $entry 1]}] {, }] um" : "no tap"}]
    puts "  $pin on [dict get $info net]: owns $owned, offered [expr {[llength $shown] ? [join $shown {, }] : {none}}]"
}

# No net goes to two sinks
dict for {name pins} $taken {
    if {[llength $pins] > 1} {
        fail "$name is offered to [join $pins { and }]"
    }
}
if {!$offered_total} {
    fail "no tap move offered"
}
puts "$offered_total tap moves checked on [dict size $movable_pins] sinks"

# Each named rule must change some sink's taps, or the run shows nothing about it
set expected [assign]
foreach rule $rules {
    set loose [assign [list $rule]]
    set changed {}
    dict for {pin names} $expected {
        set other [dict get $loose $pin]
        if {$other ne $names} {
            lappend changed "$pin would get [expr {[llength $other] ? [join $other {, }] : {none}}] for [expr {[llength $names] ? [join $names {, }] : {none}}]"
        }
    }
    if {[llength $changed]} {
        puts "rule '[dict get $rule_text $rule]' decides: without it [join $changed {; }]"
    } else {
        fail "rule '[dict get $rule_text $rule]' changes no sink's taps here, so it goes unchecked"
    }
}
if {$failures} {
    exit 1
}
