# quinag-skew clock-net mending

namespace eval qskew::mend {}

# Write a change list of buffer insertions that clear the clock network's slew and capacitance violations
proc qskew::mend_clock_nets {args} {
    set options [parse_options qskew::mend_clock_nets $args \
        {-out -buffers -max_displacement -halo -max_clock_slew -prior -snapshot} {-out}]
    set out [dict get $options -out]
    set reach [expr {[dict exists $options -max_displacement] ? [dict get $options -max_displacement] : 5}]
    if {![string is double -strict $reach] || $reach <= 0} {
        error "qskew::mend_clock_nets: -max_displacement is a distance in um, not '$reach'"
    }
    set halo [expr {[dict exists $options -halo] ? [dict get $options -halo] : {0 0}}]
    if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
        error "qskew::mend_clock_nets: -halo is {X Y} in um, got '$halo'"
    }
    set pin_limit [expr {[dict exists $options -max_clock_slew] ? [dict get $options -max_clock_slew] : ""}]
    if {$pin_limit ne "" && (![string is double -strict $pin_limit] || $pin_limit <= 0)} {
        error "qskew::mend_clock_nets: -max_clock_slew is a slew in ps, not '$pin_limit'"
    }
    file delete -force $out $out.tmp

    # Check the session
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "qskew::mend_clock_nets: no database is loaded"
    }
    set loaded [get_scenes]
    if {[llength $loaded] != 1} {
        error "qskew::mend_clock_nets: the session has [llength $loaded] timing corners ([join $loaded {, }]); load exactly one"
    }

    # Reset the state of any earlier run in this session
    if {[namespace exists ::qskew::mend_data]} {
        namespace delete ::qskew::mend_data
    }
    namespace eval ::qskew::mend_data {}
    upvar #0 ::qskew::mend_data::state state
    set state [dict create block $block reach $reach count 0 kept {} claimed {} pin_limit $pin_limit clock_pins {}]

    # Take the checksum before the first trial edit
    set checksum [checksum $block]
    set prior [dict create groups {} nets {} comments {}]
    if {[dict exists $options -prior]} {
        set prior [mend::read_prior [dict get $options -prior] $checksum]
    }
    if {[dict exists $options -snapshot]} {
        mend::read_timing [dict get $options -snapshot] $checksum
    }
    mend::choose_buffers [expr {[dict exists $options -buffers] ? [dict get $options -buffers] : ""}]
    mend::read_rows $halo
    if {$pin_limit ne ""} {
        foreach entry [clock_pin_slews] {
            dict set state clock_pins [lindex $entry 0] 1
        }
    }

    # Find the violations on the loaded parasitics, away from the nets that the prior list edits
    set touched [dict get $prior nets]
    set violators {}
    set checked [dict create]
    set before [dict create]
    foreach violator [mend::violators] {
        set name [mend::pin_net $block [lindex $violator 1]]
        if {$name in $touched} {
            continue
        }
        lappend violators $violator

        # Read the net's checks and its loads' arrivals before the estimate replaces the loaded parasitics
        if {![dict exists $checked $name]} {
            dict set checked $name 1
            set before [dict merge $before [mend::net_checks $name]]
            mend::record_offsets $name
        }
    }
    foreach name $touched {
        if {[$block findNet $name] ne "NULL"} {
            mend::record_offsets $name
        }
    }

    # Make the prior list's edits, then read the nets they touch on the estimate
    # The extracted figures of those nets belong to the nets as they were, so their violations are found again.
    set baseline [dict create]
    if {[llength $violators] || [llength $touched]} {
        if {![est::have_estimated_parasitics]} {
            mend::progress "estimating parasitics from placement for the trials"
            estimate_parasitics -placement
        }
        foreach group [dict get $prior groups] {
            mend::keep $group
        }
        dict set state settled $touched
        foreach violator [mend::violators] {
            dict set baseline [lrange $violator 0 1] 1
            if {[mend::pin_net $block [lindex $violator 1]] in $touched} {
                lappend violators $violator
            }
        }
    }
    dict set state baseline $baseline
    mend::choose_prefix
    if {[llength [dict get $prior groups]]} {
        mend::progress "made the edits of [dict get $options -prior] first, [llength [dict get $prior groups]] buffers"
    }

    set groups [dict create]
    foreach violator $violators {
        lassign $violator kind pin value limit
        dict lappend groups [mend::pin_net $block $pin] $violator
    }
    mend::progress "[llength $violators] clock-network violations on [dict size $groups] nets"

    # Mend one net at a time, keeping each accepted edit in the session for the next
    set records {}
    set unmended {}
    foreach name [lsort [dict keys $groups]] {
        set factors [mend::factors $before [mend::net_checks $name]]
        mend::progress "$name: estimates scaled by [format %.3f [dict get $factors slew]] for slew and [format %.3f [dict get $factors capacitance]] for capacitance"
        set result [mend::mend_net $name $factors]
        if {[dict get $result records] ne ""} {
            lappend records {*}[dict get $result records]
            mend::progress "mended $name with [dict get $result summary]"
            continue
        }
        foreach violator [dict get $groups $name] {
            lassign $violator kind pin value limit
            lappend unmended $violator
            puts "qskew::mend_clock_nets: unmended $pin $kind [mend::format_value $kind $value], limit\
                [mend::format_value $kind $limit]: [dict get $result reason]"
        }
    }

    # Undo every kept edit
    foreach undo [lreverse [dict get $state kept]] {
        mend::undo $undo
    }
    mend::pool_clear

    # Write the prior list's records and comments ahead of this scene's own
    set channel [open $out.tmp w]
    puts $channel [join [list qskew-changes 1 [$block getName] $checksum]]
    foreach group [dict get $prior groups] {
        foreach record $group {
            puts $channel [join $record]
        }
    }
    foreach record $records {
        puts $channel [join $record]
    }
    foreach line [dict get $prior comments] {
        puts $channel $line
    }
    foreach violator $unmended {
        lassign $violator kind pin value limit
        puts $channel "# unmended $pin [expr {$kind eq "slew" ? "slew" : "cap"}] [format %.3f $value] [format %.3f $limit]"
    }
    close $channel
    file rename -force $out.tmp $out
    mend::progress "wrote $out: [llength $records] records, [llength $unmended] violations unmended"
    return [dict create records [llength $records] mended [expr {[llength $violators] - [llength $unmended]}] \
        unmended [llength $unmended]]
}

proc qskew::mend::progress {message} {
    puts "qskew::mend_clock_nets: $message"
}

# Violations of the loaded scene: the clock network's limits, and the clock-pin slew limit where one is given
proc qskew::mend::violators {} {
    upvar #0 ::qskew::mend_data::state state
    set found [dict create]
    foreach violator [qskew::clock_network_violators] {
        dict set found [lrange $violator 0 1] $violator
    }
    if {[dict get $state pin_limit] ne ""} {
        foreach violator [qskew::clock_pin_slew_violators [dict get $state pin_limit]] {
            set key [lrange $violator 0 1]
            if {![dict exists $found $key] || [lindex $violator 3] < [lindex [dict get $found $key] 3]} {
                dict set found $key $violator
            }
        }
    }
    return [dict values $found]
}

# Buffers of a list that the mend wrote from the same database, each an insert with its moves
proc qskew::mend::read_prior {path checksum} {
    set records [qskew::read_records $path]
    qskew::check_records $path $records $qskew::change_fields qskew-changes
    set header [lindex $records 0 2]
    if {[lindex $header 2] ne $checksum} {
        error "qskew::mend_clock_nets: $path was made from a database with checksum [lindex $header 2], not this one's $checksum"
    }
    set groups {}
    set nets {}
    foreach record [lrange $records 1 end] {
        lassign $record line kind fields
        if {$kind eq "insert"} {
            lappend groups [list [list insert {*}$fields]]
            lappend nets [lindex $fields 3] [lindex $fields 4]
        } elseif {$kind eq "move" && [llength $groups] && [lindex $fields 2] eq [lindex $groups end 0 5]} {
            lset groups end end+1 [list move {*}$fields]
        } else {
            error "qskew::mend_clock_nets: $path:$line: a mend list holds inserts, each followed by the moves to its net, not this $kind record"
        }
    }

    # Keep the comments on what it left unmended
    set channel [open $path r]
    set comments [lsearch -all -inline -regexp [split [read $channel] \n] {^#\s*unmended\s}]
    close $channel
    return [dict create groups $groups nets [lsort -unique $nets] comments $comments]
}

# Make one buffer's records in the session and keep them, with its site claimed
proc qskew::mend::keep {records} {
    upvar #0 ::qskew::mend_data::state state
    set block [dict get $state block]
    lassign [lindex $records 0] kind name cell load from new x y
    if {[$block findInst $name] ne "NULL" || [$block findNet $new] ne "NULL" || [$block findNet $from] eq "NULL"} {
        error "qskew::mend_clock_nets: the insert of $name from net $from to net $new does not fit this database"
    }
    set undo [trial $records 0]
    dict lappend state kept $undo
    dict lappend state claimed [list [qskew::um_to_dbu $block $y] [qskew::um_to_dbu $block $x] \
        [expr {[qskew::um_to_dbu $block $x] + [[[ord::get_db] findMaster $cell] getWidth]}]]
    return $undo
}

proc qskew::mend::format_value {kind value} {
    return "[format %.3f $value] [expr {$kind eq "slew" ? "ps" : "fF"}]"
}

# Net of a pin named as OpenDB names it
proc qskew::mend::pin_net {block pin} {
    set iterm [qskew::find_iterm $block $pin]
    set object [expr {$iterm ne "NULL" ? $iterm : [$block findBTerm $pin]}]
    if {$object eq "NULL" || [$object getNet] eq "NULL"} {
        error "qskew::mend_clock_nets: violating pin $pin is on no net"
    }
    return [[$object getNet] getName]
}

# Clock buffers to insert, smallest area first
# Without a list the buffers that already drive the clock network are used.
proc qskew::mend::choose_buffers {given} {
    upvar #0 ::qskew::mend_data::state state
    set block [dict get $state block]
    set db [ord::get_db]
    if {![llength $given] && [info exists ::env(QSKEW_BUFFERS)]} {
        set given $::env(QSKEW_BUFFERS)
    }
    if {![llength $given]} {
        foreach name [qskew::clock_network_nets] {
            set driver [[$block findNet $name] getFirstOutput]
            if {$driver ne "NULL" && [get_property [sta::find_instance [[$driver getInst] getName]] is_buffer]} {
                lappend given [[[$driver getInst] getMaster] getName]
            }
        }
    }
    set cells {}
    foreach name [lsort -unique $given] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "qskew::mend_clock_nets: clock buffer $name is not a master in the database"
        }
        set lib_cell [get_lib_cells -quiet */$name]
        if {![llength $lib_cell] || ![get_property [lindex $lib_cell 0] is_buffer]} {
            error "qskew::mend_clock_nets: clock buffer $name is not a buffer in the loaded Liberty"
        }
        qskew::apply_buffer_terms qskew::mend_clock_nets $master
        set area [expr {[qskew::dbu_to_um $block [$master getWidth]] * [qskew::dbu_to_um $block [$master getHeight]]}]
        lappend cells [list $name $area]
    }
    if {![llength $cells]} {
        error "qskew::mend_clock_nets: no clock buffer cells; give -buffers"
    }
    dict set state buffers [lsort -real -index 1 [lsort -index 0 $cells]]
}

# Pick a name prefix that no instance or net uses yet
proc qskew::mend::choose_prefix {} {
    upvar #0 ::qskew::mend_data::state state
    set block [dict get $state block]
    set used {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regexp {^qskew_mend(\d+)_} [$object getName] -> number]} {
            dict set used $number 1
        }
    }
    set number 1
    while {[dict exists $used $number]} {
        incr number
    }
    dict set state prefix qskew_mend${number}_
}

# Occupied stretches of every row level, and the free site nearest a point
proc qskew::mend::read_rows {halo} {
    upvar #0 ::qskew::mend_data::state state
    set occupancy [qskew::row_occupancy [dict get $state block] $halo qskew::mend_clock_nets]
    dict set state levels [dict get $occupancy levels]
    dict set state busy [dict get $occupancy busy]
}

proc qskew::mend::free_site {cell x y} {
    upvar #0 ::qskew::mend_data::state state
    return [qskew::free_site [dict get $state block] [dict create levels [dict get $state levels] busy [dict get $state busy]] \
        [dict get $state claimed] $cell $x $y [dict get $state reach]]
}

# Limit checks of one net's pins, as a dict from {KIND PIN} to {VALUE LIMIT} in ps and fF
# A register clock pin is held to the clock-pin slew limit where that is the tighter one.
proc qskew::mend::net_checks {name} {
    upvar #0 ::qskew::mend_data::state state
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
        error "qskew::mend_clock_nets: the timer has no net $name"
    }
    sta::redirect_string_begin
    report_check_types -net $net -max_slew -max_capacitance -max_count 1000000 -no_line_splits -digits 4
    set text [sta::redirect_string_end]
    set checks [dict create]
    foreach row [qskew::check_report_rows $text] {
        lassign $row kind pin limit value
        dict set checks [list $kind $pin] [list [qskew::check_units $kind $value] [qskew::check_units $kind $limit]]
    }

    set limit [dict get $state pin_limit]
    if {$limit ne ""} {
        foreach iterm [[[dict get $state block] findNet $name] getITerms] {
            set db_name [qskew::iterm_name $iterm]
            if {![dict exists $state clock_pins $db_name]} {
                continue
            }
            set pin [sta::find_pin $db_name]
            set key [list slew [get_full_name $pin]]
            if {[dict exists $checks $key] && [lindex [dict get $checks $key] 1] <= $limit} {
                continue
            }
            dict set checks $key [list [qskew::pin_slew $pin] $limit]
        }
    }
    return $checks
}

# How far the estimate reads under the loaded parasitics on a net, for each kind of check
# A trial is seen through the placement estimate, which on a routed block can read a long net well under
# its extracted figure, so every estimate on the net is scaled up by the worst such ratio.
proc qskew::mend::factors {loaded estimated} {
    set factors [dict create slew 1.0 capacitance 1.0]
    dict for {key figures} $loaded {
        if {![dict exists $estimated $key]} {
            continue
        }
        set kind [lindex $key 0]
        set value [lindex $figures 0]
        set estimate [lindex [dict get $estimated $key] 0]
        if {$estimate > 0 && $value / $estimate > [dict get $factors $kind]} {
            dict set factors $kind [expr {$value / $estimate}]
        }
    }
    return $factors
}

# Worst scaled figure over limit on the given nets, with the pin and kind where it lies
proc qskew::mend::worst {names factors} {
    set worst [list 0.0 - - -]
    foreach name $names {
        dict for {key figures} [net_checks $name] {
            lassign $key kind pin
            lassign $figures value limit
            set ratio [expr {$value * [dict get $factors $kind] / $limit}]
            if {$ratio > [lindex $worst 0]} {
                set worst [list $ratio $name $pin $kind]
            }
        }
    }
    return $worst
}

# Mend one net with up to four buffers, each chosen by trial
proc qskew::mend::mend_net {name factors} {
    upvar #0 ::qskew::mend_data::state state
    set block [dict get $state block]
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
        return [dict create records {} reason "the net is dont_touch"]
    }

    set nets [list $name]
    set kept {}
    set records {}
    set summary {}
    set current [worst $nets $factors]
    set tried 0
    set breaks [list 0 0.0 ""]
    for {set round 0} {$round < 4 && ([lindex $current 0] > 1.0 || [lindex $breaks 0] > 0)} {incr round} {
        # Clear the worst pin first; once the net is clear, try each net of the mend for the broken arcs
        set repair [expr {[lindex $current 0] <= 1.0}]
        set best {}
        set choices {}
        foreach target [expr {$repair ? $nets : [list [lindex $current 1]]}] {
            foreach candidate [candidates $target $repair] {
                lappend choices [list $target $candidate]
            }
        }
        foreach choice $choices {
            lassign $choice target candidate
            lassign $candidate cell loads x y
            set trial [records $cell $loads $target $x $y [dict get $state count]]
            incr tried
            set undo [trial $trial 1]
            set result [worst [concat $nets [list [dict get $undo new]]] $factors]
            set area [lindex [lsearch -inline -index 0 [dict get $state buffers] $cell] 1]
            set pass [expr {[lindex $result 0] <= 1.0}]
            set trial_breaks [expr {$pass ? [timing_breaks [concat $nets [list [dict get $undo new]]]] : [list 0 0.0 ""]}]
            undo $undo

            # Prefer a candidate that clears every pin, then one that keeps the timing arcs of the sinks it
            # shifts (or breaks them least), then the smallest buffer, then the widest margin. A further
            # buffer for broken arcs is ranked by how many it leaves broken first.
            set count [lindex $trial_breaks 0]
            set broken [expr {$repair ? $count : $count > 0}]
            set key [list [expr {!$pass}] $broken [expr {-[lindex $trial_breaks 1]}] [expr {$pass ? $area : 0}] [lindex $result 0]]
            if {$best eq "" || [compare_keys $key [lindex $best 0]] < 0} {
                set best [list $key $trial $candidate $trial_breaks]
            }
        }
        if {$best eq ""} {
            break
        }
        if {$repair} {
            # A buffer for broken arcs must keep the net clear and break fewer of them, or as many less deeply
            lassign [lindex $best 3] count low
            if {[lindex $best 0 0] || $count > [lindex $breaks 0] || ($count == [lindex $breaks 0] && $low <= [lindex $breaks 1])} {
                break
            }
        } elseif {[lindex $best 0 4] >= [lindex $current 0]} {
            break
        }

        # Keep the chosen edit under its own names
        lassign $best key trial candidate breaks
        set undo [keep $trial]
        lappend kept $undo
        dict incr state count
        lassign $candidate cell loads x y
        lappend records {*}$trial
        lappend nets [dict get $undo new]
        set current [worst $nets $factors]
        set timing_note ""
        if {[dict exists $state timing]} {
            set timing_note [expr {[lindex $breaks 0] ? ", breaking [lindex $breaks 0] timing arcs by up to\
                [format %.3f [expr {-[lindex $breaks 1]}]] ps ([lindex $breaks 2])" : ", every timing arc of the shifted sinks kept"}]
        }
        lappend summary "$cell at ([format %.3f $x], [format %.3f $y]) taking [llength $loads] of its loads,\
            worst pin then at [format %.0f [expr {100 * [lindex $current 0]}]]% of its limit$timing_note"
    }

    # Accept the edits only if they clear the net and break nothing else on the network
    set reason ""
    if {![llength $kept] && [lindex $current 0] <= 1.0} {
        set reason "no pin of the net breaks its limit in the trial estimate"
    } elseif {[lindex $current 0] > 1.0} {
        if {!$tried} {
            set reason "no buffer fits, for want of a single driver, a movable load or a free site within reach"
        } else {
            set reason "no trial edit clears it, the best leaves [lindex $current 2] at [format %.0f [expr {100 * [lindex $current 0]}]]% of its limit"
        }
    } elseif {[llength $kept]} {
        set new {}
        foreach violator [violators] {
            if {![dict exists [dict get $state baseline] [lrange $violator 0 1]]} {
                lappend new "[lindex $violator 1] [lindex $violator 0]"
            }
        }
        if {[llength $new] > 4} {
            set reason "the edit leaves [llength $new] new violations, at [join [lrange $new 0 3] {, }] and others"
        } elseif {[llength $new]} {
            set reason "the edit leaves new violations at [join $new {, }]"
        }
    }
    if {$reason ne ""} {
        foreach undo [lreverse $kept] {
            undo $undo
            dict set state kept [lrange [dict get $state kept] 0 end-1]
            dict set state claimed [lrange [dict get $state claimed] 0 end-1]
        }
        return [dict create records {} reason $reason]
    }
    dict lappend state settled {*}$nets
    return [dict create records $records summary [join $summary {; }]]
}

proc qskew::mend::compare_keys {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return -1
        }
        if {$x > $y} {
            return 1
        }
    }
    return 0
}

# Candidate edits of a net: {CELL LOADS X Y}
# The buffer takes every load, or either half of them split across their wider spread, and sits at
# one of five points on the way from the driver to those loads, nearest the driver first.
proc qskew::mend::candidates {name {pins_alone 0}} {
    upvar #0 ::qskew::mend_data::state state
    set block [dict get $state block]
    set net [$block findNet $name]

    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers [pin_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            lappend drivers [list [qskew::dbu_to_um $block [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [qskew::dbu_to_um $block [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    if {[llength $drivers] != 1} {
        return {}
    }
    lassign [lindex $drivers 0] driver_x driver_y

    # Loads that may move, never those of a dont_touch instance
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![[$iterm getInst] isDoNotTouch]} {
            lappend loads [list [qskew::iterm_name $iterm] {*}[pin_point $iterm]]
        }
    }
    if {![llength $loads]} {
        return {}
    }
    set groups [list $loads]

    # Where buffers share the net with clock pins, a further buffer for broken arcs may take the clock
    # pins alone
    set pins {}
    if {$pins_alone} {
        foreach load $loads {
            set inst [sta::find_instance [file dirname [lindex $load 0]]]
            if {$inst ne "NULL" && ![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
                lappend pins $load
            }
        }
    }
    if {[llength $pins] && [llength $pins] < [llength $loads]} {
        lappend groups $pins
    }
    if {[llength $loads] > 1} {
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }

    set candidates {}
    foreach group $groups {
        set center_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set center_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set pins [lmap load $group {lindex $load 0}]
        foreach buffer [dict get $state buffers] {
            set cell [lindex $buffer 0]
            set seen {}
            foreach fraction {0.0 0.25 0.5 0.75 1.0} {
                set site [free_site $cell [expr {$driver_x + $fraction * ($center_x - $driver_x)}] \
                    [expr {$driver_y + $fraction * ($center_y - $driver_y)}]]
                if {$site ne "" && $site ni $seen} {
                    lappend seen $site
                    lappend candidates [list $cell $pins {*}$site]
                }
            }
        }
    }
    return $candidates
}

proc qskew::mend::pin_point {iterm} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [qskew::dbu_to_um $block $x] [qskew::dbu_to_um $block $y]]
}

# Change records of one buffer on a net: an insert for its first load and a move for each other one
proc qskew::mend::records {cell loads from x y number} {
    upvar #0 ::qskew::mend_data::state state
    set prefix [dict get $state prefix]
    set buffer ${prefix}buf_[expr {$number + 1}]
    set net ${prefix}net_[expr {$number + 1}]
    set records [list [list insert $buffer $cell [lindex $loads 0] $from $net \
        [qskew::format_length $x] [qskew::format_length $y]]]
    foreach load [lrange $loads 1 end] {
        lappend records [list move $load $from $net]
    }
    return $records
}

# Make the records' edits in the session, returning how to undo them
# A trial borrows a buffer from a pool, because every new instance makes the timer levelize the whole
# graph again. A kept edit creates its buffer under the record's own name.
proc qskew::mend::trial {records borrow} {
    upvar #0 ::qskew::mend_data::state state
    set block [dict get $state block]
    set db [ord::get_db]
    lassign [lindex $records 0] kind name cell load from_name new_name x y
    set master [$db findMaster $cell]
    if {$borrow} {
        set inst [pool_take $cell]
    } else {
        set inst [odb::dbInst_create $block $master $name]
        $inst setPlacementStatus PLACED
    }
    $inst setLocation [qskew::um_to_dbu $block $x] [qskew::um_to_dbu $block $y]
    lassign [qskew::apply_buffer_terms qskew::mend_clock_nets $master] input output
    set from [$block findNet $from_name]
    set new [odb::dbNet_create $block $new_name]
    $new setSigType CLOCK
    [$inst findITerm $input] connect $from
    [$inst findITerm $output] connect $new
    set moved {}
    foreach record $records {
        set pin [expr {[lindex $record 0] eq "insert" ? [lindex $record 3] : [lindex $record 1]}]
        set iterm [qskew::find_iterm $block $pin]
        $iterm disconnect
        $iterm connect $new
        lappend moved $iterm
    }
    qskew::snap::estimate_nets [list $from_name $new_name]
    return [dict create inst $inst borrowed $borrow from $from new $new_name moved $moved]
}

proc qskew::mend::undo {undo} {
    set block [ord::get_db_block]
    set from [dict get $undo from]
    foreach iterm [dict get $undo moved] {
        $iterm disconnect
        $iterm connect $from
    }
    set inst [dict get $undo inst]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
            $term disconnect
        }
    }
    odb::dbNet_destroy [$block findNet [dict get $undo new]]
    if {[dict get $undo borrowed]} {
        pool_return $inst
    } else {
        odb::dbInst_destroy $inst
    }
    qskew::snap::estimate_nets [list [$from getName]]
}

proc qskew::mend::pool_take {cell} {
    upvar #0 ::qskew::mend_data::state state
    upvar #0 ::qskew::mend_data::pool pool
    if {[info exists pool($cell)] && [llength $pool($cell)]} {
        set inst [lindex $pool($cell) end]
        set pool($cell) [lrange $pool($cell) 0 end-1]
        return $inst
    }
    dict incr state pool_count
    set inst [odb::dbInst_create [dict get $state block] [[ord::get_db] findMaster $cell] \
        [dict get $state prefix]trial_[dict get $state pool_count]]
    $inst setPlacementStatus PLACED
    dict lappend state pool_all $inst
    return $inst
}

proc qskew::mend::pool_return {inst} {
    upvar #0 ::qskew::mend_data::pool pool
    lappend pool([[$inst getMaster] getName]) $inst
}

proc qskew::mend::pool_clear {} {
    upvar #0 ::qskew::mend_data::state state
    upvar #0 ::qskew::mend_data::pool pool
    array unset pool
    if {[dict exists $state pool_all]} {
        foreach inst [dict get $state pool_all] {
            odb::dbInst_destroy $inst
        }
        dict unset state pool_all
    }
}

# Timing of the sinks that a mend may shift, from a merged snapshot of the same database
# The snapshot's arcs give each sink's room: how far its clock may move, alone or with the other end of
# each of its arcs, before the arc falls below min(guard, start). The mend then prefers, among the edits
# that clear a net, one that keeps every arc of the sinks it shifts at or above that bound, and where its
# edit breaks arcs it tries more buffers on the nets it made until none is broken.
proc qskew::mend::read_timing {path checksum} {
    upvar #0 ::qskew::mend_data::state state
    namespace eval ::qskew::snap_data {}
    set channel [open $path r]
    set header [regexp -all -inline {\S+} [gets $channel]]
    if {[lindex $header 0] ne "qskew-snapshot" || [lindex $header 1] ne "1" || [llength $header] != 5} {
        close $channel
        error "qskew::mend_clock_nets: $path:1: not a version 1 snapshot"
    }
    if {[lindex $header 3] ne $checksum} {
        close $channel
        error "qskew::mend_clock_nets: $path was exported from a database with checksum [lindex $header 3], not this one's $checksum"
    }
    set limits [dict create]
    set scenes [dict create]
    set sink_id [dict create]
    set sink_net [dict create]
    set sink_clock [dict create]
    set driven [dict create]
    set children [dict create]
    set arrival [dict create]
    set capture [dict create]
    set target [dict create]
    set means [dict create]
    set arcs {}
    set by_sink [dict create]
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            limits {
                dict set limits [lindex $fields 1] [lindex $fields 2]
            }
            scene {
                dict set scenes [lindex $fields 1] [list [lindex $fields 3] [lindex $fields 4]]
            }
            net {
                lassign $fields - id name kind driver parent
                if {$kind ne "port"} {
                    dict set driven $driver $id
                }
                if {$parent ne "-"} {
                    dict lappend children $parent $id
                }
            }
            sink {
                lassign $fields - id pin kind net clock
                # A node shares its pin with its gate and carries no timing
                if {$kind eq "node"} {
                    continue
                }
                dict set sink_id $pin $id
                dict set sink_net $id $net
                dict set sink_clock $id $clock
            }
            arrival {
                dict set arrival [list [lindex $fields 1] [lindex $fields 2]] [lindex $fields 3]
            }
            endpoint {
                lassign $fields - id pin kind sink is_target
                dict set capture $id $sink
                dict set target $id $is_target
            }
            mean {
                lassign $fields - clock corner sink
                dict set means [list $clock $corner] $sink
            }
            arc {
                if {[llength $fields] != 8} {
                    close $channel
                    error "qskew::mend_clock_nets: $path:$number: bad arc record"
                }
                lassign $fields - scene check launch endpoint slack
                if {![dict exists $capture $endpoint]} {
                    close $channel
                    error "qskew::mend_clock_nets: $path:$number: arc names undeclared endpoint $endpoint"
                }
                if {$launch ne "port" && ![dict exists $sink_net $launch]} {
                    close $channel
                    error "qskew::mend_clock_nets: $path:$number: arc names undeclared launch sink $launch"
                }
                foreach key {hold_guard setup_guard} {
                    if {![dict exists $limits $key]} {
                        close $channel
                        error "qskew::mend_clock_nets: $path:$number: arc before a $key limit, which the snapshot must give first"
                    }
                }
                set into [dict get $capture $endpoint]
                # A failing setup check, target or not, may not fall further, since the route pass's judge
                # holds target TNS and the failing count to its start
                set bound [expr {min([dict get $limits [expr {$check eq "hold" ? "hold_guard" : "setup_guard"}]], $slack)}]
                set index [llength $arcs]
                lappend arcs [list $scene $check $launch $into $slack $bound]
                foreach end [lsort -unique [list $launch $into]] {
                    if {$end ni {port -}} {
                        dict lappend by_sink $end $index
                    }
                }
            }
        }
    }
    close $channel
    foreach key {hold_guard setup_guard} {
        if {![dict exists $limits $key]} {
            error "qskew::mend_clock_nets: $path has no $key limit"
        }
    }
    # Scale shifts from the scene of the session's own corner
    set corner [lindex [get_scenes] 0]
    set measured ""
    dict for {name entry} $scenes {
        if {[lindex $entry 0] eq $corner} {
            set measured $name
            break
        }
    }
    if {$measured eq ""} {
        error "qskew::mend_clock_nets: $path has no scene at the $corner corner to scale the mend's shifts from"
    }
    dict set state timing [dict create path $path scenes $scenes measured $measured sink_id $sink_id \
        sink_net $sink_net sink_clock $sink_clock driven $driven children $children arrival $arrival \
        means $means arcs $arcs by_sink $by_sink]
    progress "timing of [dict size $sink_id] sinks and [llength $arcs] arcs from $path"
}

# The clock input of a net's driver, whose arrival no edit on the net changes, or "" for a port
proc qskew::mend::anchor {name} {
    set net [[dict get $::qskew::mend_data::state block] findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inputs {}
        foreach term [[$iterm getInst] getITerms] {
            if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                lappend inputs $term
            }
        }
        foreach term $inputs {
            if {[[$term getNet] getSigType] eq "CLOCK"} {
                return [qskew::iterm_name $term]
            }
        }
        if {[llength $inputs]} {
            return [qskew::iterm_name [lindex $inputs 0]]
        }
    }
    return ""
}

# Clock arrival of a pin's active edge in ps, midway between early and late, or "" where none arrives
proc qskew::mend::arrival_of {pin} {
    if {$pin eq ""} {
        return 0.0
    }
    set sta_pin [sta::find_pin $pin]
    set edge [qskew::snap::active_edge $pin]
    set late [get_property $sta_pin arrival_max_$edge]
    set early [get_property $sta_pin arrival_min_$edge]
    if {abs($late) > 1e20 || abs($early) > 1e20} {
        return ""
    }
    return [expr {($late + $early) / 2.0 * [sta::time_ui_sta 1.0] * 1e12}]
}

# Each load's clock arrival behind its net's driver input on the loaded parasitics, before any edit
proc qskew::mend::record_offsets {name} {
    upvar #0 ::qskew::mend_data::state state
    if {![dict exists $state timing] || [dict exists $state anchored $name]} {
        return
    }
    # Propagate data arrivals once, since the violation checks time the clock network alone
    if {![dict exists $state searched]} {
        sta::redirect_string_begin
        report_worst_slack -max
        sta::redirect_string_end
        dict set state searched 1
    }
    set anchor [anchor $name]
    set base [arrival_of $anchor]
    dict set state anchored $name $anchor
    if {$base eq ""} {
        return
    }
    foreach iterm [[[dict get $state block] findNet $name] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [qskew::iterm_name $iterm]
        set value [arrival_of $pin]
        if {$value eq ""} {
            continue
        }
        set launch [launch_of $iterm]
        if {$launch eq ""} {
            set launch [list $value $value]
        }
        lassign $launch early late
        dict set state offsets $pin [list $anchor [expr {$value - $base}] [expr {$early - $base}] [expr {$late - $base}]]
    }
}

# Earliest and latest data arrival at the outputs of a clock pin's register or SRAM, in ps, or "" for
# another cell: a launch moves with its clock-to-output delay, which the clock pin's slew changes as well
proc qskew::mend::launch_of {iterm} {
    set timing [dict get $::qskew::mend_data::state timing]
    if {![dict exists $timing sink_id [qskew::iterm_name $iterm]]} {
        return ""
    }
    set scale [expr {[sta::time_ui_sta 1.0] * 1e12}]
    set early ""
    set late ""
    foreach term [[$iterm getInst] getITerms] {
        if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set sta_pin [sta::find_pin [qskew::iterm_name $term]]
        if {$sta_pin eq "NULL"} {
            continue
        }
        foreach edge {rise fall} {
            set low [get_property $sta_pin arrival_min_$edge]
            set high [get_property $sta_pin arrival_max_$edge]
            if {abs($low) < 1e20 && ($early eq "" || $low * $scale < $early)} {
                set early [expr {$low * $scale}]
            }
            if {abs($high) < 1e20 && ($late eq "" || $high * $scale > $late)} {
                set late [expr {$high * $scale}]
            }
        }
    }
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [list $early $late]
}

# Sinks at and below a load pin, each an ID of the snapshot
proc qskew::mend::sinks_below {timing pin} {
    upvar #0 ::qskew::mend_data::below cache
    if {[info exists cache($pin)]} {
        return $cache($pin)
    }
    set cache($pin) [find_sinks_below $timing $pin]
    return $cache($pin)
}

proc qskew::mend::find_sinks_below {timing pin} {
    # A clock gate or divider moves as a sink and carries the sinks below it along
    set found {}
    if {[dict exists $timing sink_id $pin]} {
        lappend found [dict get $timing sink_id $pin]
    }
    set inst [file dirname $pin]
    if {![dict exists $timing driven $inst]} {
        return $found
    }
    set nets [list [dict get $timing driven $inst]]
    set below {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        lappend below $net
        if {[dict exists $timing children $net]} {
            lappend nets {*}[dict get $timing children $net]
        }
    }
    set wanted [dict create]
    foreach net $below {
        dict set wanted $net 1
    }
    dict for {sink net} [dict get $timing sink_net] {
        if {[dict exists $wanted $net]} {
            lappend found $sink
        }
    }
    return $found
}

# Arcs that a trial's shifts break: the loads of the given nets, each shifted by its arrival now against
# its recorded offset, moved with every sink below it, and each arc checked with the shift as measured and
# as scaled to the arc's scene by the sink's own ratio of arrivals. Returns {COUNT WORST DESCRIPTION}.
proc qskew::mend::timing_breaks {names} {
    upvar #0 ::qskew::mend_data::state state
    if {![dict exists $state timing]} {
        return [list 0 0.0 ""]
    }
    set timing [dict get $state timing]
    set block [dict get $state block]
    set shift [dict create]

    # Count the shifts of the edits already kept on other nets, from earlier runs as well
    if {[dict exists $state settled]} {
        set names [lsort -unique [concat $names [dict get $state settled]]]
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [qskew::iterm_name $iterm]
            if {![dict exists $state offsets $pin]} {
                continue
            }
            lassign [dict get $state offsets $pin] anchor offset early_offset late_offset
            set base [arrival_of $anchor]
            set value [arrival_of $pin]
            if {$base eq "" || $value eq ""} {
                continue
            }
            set delta [expr {$value - $base - $offset}]
            set launch [launch_of $iterm]
            if {$launch eq ""} {
                set deltas [list $delta $delta $delta]
            } else {
                lassign $launch early late
                set deltas [list $delta [expr {$early - $base - $early_offset}] [expr {$late - $base - $late_offset}]]
            }
            foreach sink [sinks_below $timing $pin] {
                dict set shift $sink $deltas
            }
        }
    }
    set measured [dict get $timing measured]
    set count 0
    set worst 0.0
    set where ""
    set seen [dict create]
    dict for {sink delta} $shift {
        if {![dict exists $timing by_sink $sink]} {
            continue
        }
        foreach index [dict get $timing by_sink $sink] {
            if {[dict exists $seen $index]} {
                continue
            }
            dict set seen $index 1
            lassign [lindex [dict get $timing arcs] $index] scene check launch into slack bound

            # A port end stays where it is, and moves with the mean register that its budget follows
            set budget ""
            if {($launch eq "port") != ($into eq "-")} {
                set inner [expr {$launch eq "port" ? $into : $launch}]
                set key [list [dict get $timing sink_clock $inner] [lindex [dict get $timing scenes $scene] 0]]
                if {[dict exists $timing means $key] && [dict exists $shift [dict get $timing means $key]]} {
                    set budget [dict get $timing means $key]
                }
            }
            set broken 0
            set low 0.0
            foreach scaled {0 1} {
                foreach outer [lsort -unique [list "" $budget]] {
                    # A launch moves with its earliest output for hold and its latest for setup
                    set moves {}
                    foreach end [list $launch $into] which [list [expr {$check eq "hold" ? 1 : 2}] 0] {
                        set value 0.0
                        if {$end in {port -}} {
                            set end $outer
                            set which 0
                        }
                        if {[dict exists $shift $end]} {
                            set value [lindex [dict get $shift $end] $which]
                            if {$scaled} {
                                set value [expr {$value * [ratio $timing $end $scene $measured]}]
                            }
                        }
                        lappend moves $value
                    }
                    lassign $moves launched captured
                    set after [expr {$check eq "hold" ? $slack - $captured + $launched : $slack + $captured - $launched}]
                    if {$after < $bound - 0.0005} {
                        set broken 1
                        set low [expr {min($low, $after - $bound)}]
                    }
                }
            }
            if {$broken} {
                incr count
                if {$low < $worst} {
                    set worst $low
                    set where "$scene $check [expr {$launch in {port -} ? "port" : [pin_of $timing $launch]}] to [pin_of $timing $into]"
                }
            }
        }
    }
    return [list $count $worst $where]
}

proc qskew::mend::ratio {timing sink scene measured} {
    set arrivals [dict get $timing arrival]
    if {![dict exists $arrivals [list $sink $scene]] || ![dict exists $arrivals [list $sink $measured]]} {
        return 1.0
    }
    set reference [dict get $arrivals [list $sink $measured]]
    if {$reference <= 0} {
        return 1.0
    }
    return [expr {[dict get $arrivals [list $sink $scene]] / $reference}]
}

proc qskew::mend::pin_of {timing sink} {
    if {$sink in {port -}} {
        return port
    }
    dict for {pin id} [dict get $timing sink_id] {
        if {$id == $sink} {
            return $pin
        }
    }
    return $sink
}
