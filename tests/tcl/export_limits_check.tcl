# Export limits against the database
#
# QSKEW_LIMIT_CHECK names the step, with QSKEW_ODB and the files of that step:
#   plan      QSKEW_FREE (snapshot without a limit): print the fanout limits to try
#   fanout    QSKEW_FREE, QSKEW_LIMITED, QSKEW_FANOUT: moves and other edits under the limit
#   crowd     QSKEW_FREE, QSKEW_OUT, QSKEW_SPAN: fill every free site around each insert
#   sites     QSKEW_FREE, QSKEW_LIMITED, QSKEW_DISPLACEMENT: where the inserts are offered
#   changes   QSKEW_LIMITED, QSKEW_OUT: a change list of the longest insert of every sink
#   placed    QSKEW_CHANGES, QSKEW_DISPLACEMENT: every buffer within reach of its record

proc fail {message} {
    puts "qskew-limit-check: $message"
    exit 1
}

# Fields of a record line, taken as words so that escaped names stay whole
proc fields {line} {
    return [regexp -all -inline {\S+} $line]
}

# Edits of a snapshot as {PIN STEPS KIND AREA SLEW CAP ARGUMENTS}, with the header's checksum
proc read_snapshot {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set header [fields [lindex $lines 0]]
    if {[lindex $header 0] ne "qskew-snapshot"} {
        fail "$path is not a snapshot"
    }
    set pins [dict create]
    set edits {}
    foreach line $lines {
        set words [fields $line]
        switch -- [lindex $words 0] {
            sink {
                dict set pins [lindex $words 1] [lindex $words 2]
            }
            edit {
                if {[llength $words] != 9} {
                    fail "$path: edit record with [llength $words] fields: $line"
                }
                lassign $words - id sink steps kind area slew cap arguments
                if {![dict exists $pins $sink]} {
                    fail "$path: edit $id names undeclared sink $sink"
                }
                lappend edits [list [dict get $pins $sink] $steps $kind $area $slew $cap $arguments]
            }
        }
    }
    return [dict create checksum [lindex $header 3] edits $edits]
}

# Records of one edit, each a list of its fields
proc edit_records {edit} {
    set records {}
    foreach text [split [lindex $edit 6] {;}] {
        lappend records [split $text :]
    }
    return $records
}

# Target net of every move record of a snapshot's edits
proc moves_of {edits} {
    set moves {}
    foreach edit $edits {
        if {[lindex $edit 2] ne "move"} {
            continue
        }
        foreach record [edit_records $edit] {
            if {[lindex $record 0] eq "move"} {
                lappend moves [list [lindex $edit 0] [lindex $record 3] $edit]
            }
        }
    }
    return $moves
}

# Input pins on a net, the loads that a fanout limit counts
proc load_count {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name of a move record is not in the database"
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {INPUT INOUT}} {
            incr count
        }
    }
    return $count
}

# Moves onto each net, and its load count plus those moves
proc demand {block moves} {
    set result [dict create]
    foreach move $moves {
        dict incr result [lindex $move 1]
    }
    set totals [dict create]
    dict for {name count} $result {
        dict set totals $name [list [load_count $block $name] $count [expr {[load_count $block $name] + $count}]]
    }
    return $totals
}

read_db $::env(QSKEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(QSKEW_LIMIT_CHECK)

# Fanout limits: at the largest total nothing may go, one below it the fullest nets lose their moves
if {$step eq "plan"} {
    set free [read_snapshot $::env(QSKEW_FREE)]
    set totals [demand $block [moves_of [dict get $free edits]]]
    if {![dict size $totals]} {
        fail "the export without a limit offers no move, so the limit cannot be seen"
    }
    set largest 0
    dict for {name figures} $totals {
        lassign $figures loads count total
        puts "net $name: $loads loads, $count moves offered onto it"
        set largest [expr {max($largest, $total)}]
    }
    puts "limits $largest [expr {$largest - 1}]"
    exit 0
}

if {$step eq "fanout"} {
    set limit $::env(QSKEW_FANOUT)
    set free [read_snapshot $::env(QSKEW_FREE)]
    set limited [read_snapshot $::env(QSKEW_LIMITED)]
    set totals [demand $block [moves_of [dict get $free edits]]]
    set errors 0

    # Moves onto a net without room must go, and every other move must stay
    set expected {}
    set dropped 0
    foreach move [moves_of [dict get $free edits]] {
        lassign $move pin to edit
        if {[lindex [dict get $totals $to] 2] > $limit} {
            incr dropped
        } else {
            lappend expected $edit
        }
    }
    set offered [lmap move [moves_of [dict get $limited edits]] {lindex $move 2}]
    foreach edit [lsort -unique $offered] {
        if {$edit ni $expected} {
            puts "offered move onto a net without room: $edit"
            incr errors
        }
    }
    foreach edit [lsort -unique $expected] {
        if {$edit ni $offered} {
            puts "move onto a net with room left out: $edit"
            incr errors
        }
    }

    # No net may end over the limit with every offered move taken
    dict for {name figures} [demand $block [moves_of [dict get $limited edits]]] {
        lassign $figures loads count total
        if {$total > $limit} {
            puts "net $name: $loads loads and $count moves offered onto it, over the limit of $limit"
            incr errors
        }
    }

    # Inserts, removals and resizes as without a limit
    set others_free [lsort [lmap edit [dict get $free edits] {expr {[lindex $edit 2] eq "move" ? [continue] : $edit}}]]
    set others_limited [lsort [lmap edit [dict get $limited edits] {expr {[lindex $edit 2] eq "move" ? [continue] : $edit}}]]
    if {$others_free ne $others_limited} {
        puts "inserts, removals or resizes differ: [llength $others_free] without the limit, [llength $others_limited] with it"
        incr errors
    }
    puts "limit $limit: [llength $expected] moves kept, $dropped left out, [llength $others_limited] other edits"
    if {$errors} {
        fail "$errors faults under the fanout limit of $limit"
    }
    exit 0
}

# Occupied stretches of each row, in database units
# Placed cells other than fillers, macros grown by their halo (or the given one) and blockages are occupied.
proc occupancy {block halo} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set grow 0
        if {[$master isBlock]} {
            set grow $halo
        }
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list $rows $boxes]
}

# Free site origins of a cell, as {X Y} in database units, in rows that lie within a box
proc free_sites {occupied width height x1 y1 x2 y2 {extra {}}} {
    lassign $occupied rows boxes
    set boxes [concat $boxes $extra]
    set sites {}
    foreach row $rows {
        lassign $row left bottom right top spacing
        if {$top - $bottom != $height || $top < $y1 || $bottom > $y2} {
            continue
        }
        set busy {}
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$by1 < $top && $by2 > $bottom} {
                lappend busy [list $bx1 $bx2]
            }
        }
        set first [expr {$left + max(0, ($x1 - $left) / $spacing) * $spacing}]
        for {set x $first} {$x + $width <= $right && $x <= $x2} {incr x $spacing} {
            set clear 1
            foreach stretch $busy {
                if {$x < [lindex $stretch 1] && $x + $width > [lindex $stretch 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend sites [list $x $bottom]
            }
        }
    }
    return $sites
}

# Manhattan distance in um between two cell origins
proc distance {a b} {
    global dbu
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# Nearest free site of a cell to an origin, as {DISTANCE X Y}, or {} when none lies within reach
proc nearest_site {occupied cell origin reach {extra {}}} {
    global dbu
    set master [[ord::get_db] findMaster $cell]
    set width [$master getWidth]
    set height [$master getHeight]
    set span [expr {int(ceil($reach * $dbu))}]
    lassign $origin x y
    set best {}
    foreach site [free_sites $occupied $width $height [expr {$x - $span}] [expr {$y - $span}] \
            [expr {$x + $span}] [expr {$y + $span}] $extra] {
        set gap [distance $origin $site]
        if {$gap <= $reach + 1e-6 && ($best eq "" || $gap < [lindex $best 0])} {
            set best [list $gap {*}$site]
        }
    }
    return $best
}

# Insert records of a snapshot, by instance and cell, as {CELL X Y PIN STEP} in database units
# Each clock buffer of the settings gets a chain of its own, so one instance name serves several cells.
proc inserts_of {edits} {
    global dbu
    set inserts [dict create]
    foreach edit $edits {
        if {[lindex $edit 2] ne "insert"} {
            continue
        }
        foreach record [edit_records $edit] {
            lassign $record kind instance cell pin from to x y
            if {$kind eq "insert" && [regexp {_(\d+)$} $instance -> step]} {
                dict set inserts [list $instance $cell] \
                    [list $cell [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $pin $step]
            }
        }
    }
    return $inserts
}

set halo [expr {round([lindex [expr {[info exists ::env(QSKEW_HALO)] ? $::env(QSKEW_HALO) : "0 0"}] 0] * $dbu)}]

# Crowd the places of the inserts with fixed cells, which legalization cannot move
if {$step eq "crowd"} {
    set span [expr {round($::env(QSKEW_SPAN) * $dbu)}]
    set inserts [inserts_of [dict get [read_snapshot $::env(QSKEW_FREE)] edits]]
    set filler_master [[ord::get_db] findMaster $::env(QSKEW_CROWD_CELL)]
    set width [$filler_master getWidth]
    set height [$filler_master getHeight]
    set orients [dict create]
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set added 0
    dict for {instance place} $inserts {
        lassign $place cell x y
        set ends [dict create]
        foreach site [free_sites [occupancy $block $halo] $width $height [expr {$x - $span}] [expr {$y - $span}] \
                [expr {$x + $span}] [expr {$y + $span}]] {
            lassign $site sx sy
            if {$sx < $x - $span || $sx + $width > $x + $span || $sy < $y - $span || $sy + $height > $y + $span} {
                continue
            }
            if {[dict exists $ends $sy] && $sx < [dict get $ends $sy]} {
                continue
            }
            dict set ends $sy [expr {$sx + $width}]
            set inst [odb::dbInst_create $block $filler_master crowd_[incr added]]
            $inst setOrient [dict get $orients $sy]
            $inst setLocation $sx $sy
            $inst setPlacementStatus FIRM
        }
    }
    if {!$added} {
        fail "no free site around the inserts to crowd"
    }
    write_db $::env(QSKEW_OUT)
    puts "crowded [dict size $inserts] insert places with $added fixed [$filler_master getName] cells"
    exit 0
}

# Inserts with a displacement limit: each at a place from which a free site lies within the limit,
# and a moved one at the nearest free site to its place without the limit, within ten times the limit
if {$step eq "sites"} {
    set reach $::env(QSKEW_DISPLACEMENT)
    set free [inserts_of [dict get [read_snapshot $::env(QSKEW_FREE)] edits]]
    set limited [inserts_of [dict get [read_snapshot $::env(QSKEW_LIMITED)] edits]]
    set occupied [occupancy $block $halo]
    set errors 0
    set moved 0
    set kept 0
    if {![dict size $limited]} {
        fail "the export with a displacement limit offers no insert"
    }

    # The place of a chain's first buffer is its place without the limit, and that of a later one lies
    # just right of the buffer before it, as offered. Only a first buffer is held to the nearest free
    # site, because the user guide does not say where a later one belongs.
    set reference [dict create]
    set chain [dict create]
    dict for {key place} $limited {
        lassign $place cell x y pin step
        dict set chain [list $pin $cell $step] $key
    }
    dict for {key place} $limited {
        lassign $place cell x y pin step
        if {$step == 1} {
            if {[dict exists $free $key]} {
                dict set reference $key [lrange [dict get $free $key] 1 2]
            }
        } elseif {[dict exists $chain [list $pin $cell [expr {$step - 1}]]]} {
            set before [dict get $limited [dict get $chain [list $pin $cell [expr {$step - 1}]]]]
            set master [[ord::get_db] findMaster $cell]
            dict set reference $key [list [expr {[lindex $before 1] + [$master getWidth]}] [lindex $before 2]]
        }
    }

    # Buffers of other sinks that were moved hold their sites, because the engine can choose them with
    # this one, and so do the earlier buffers of the same chain. The other cells' chains of the same sink
    # do not, because a sink takes one edit.
    set boxes [dict create]
    dict for {key place} $limited {
        lassign $place cell x y pin step
        set master [[ord::get_db] findMaster $cell]
        dict set boxes $key [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    }
    dict for {key place} $limited {
        lassign $place cell x y pin step
        if {![dict exists $reference $key]} {
            puts "$key: no place without the limit to compare with"
            incr errors
            continue
        }
        set here [nearest_site $occupied $cell [list $x $y] $reach]
        if {$here eq ""} {
            puts "$key: no free site within $reach um of its place ([format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]])"
            incr errors
        }
        set original [dict get $reference $key]
        if {$original eq [list $x $y]} {
            incr kept
            continue
        }
        incr moved
        set others {}
        dict for {other box} $boxes {
            lassign [dict get $limited $other] other_cell other_x other_y other_pin other_step
            if {$other_pin ne $pin ? [dict get $reference $other] ne [list $other_x $other_y]
                    : $other_cell eq $cell && $other_step < $step} {
                lappend others $box
            }
        }
        set gap [distance $original [list $x $y]]
        if {$step > 1} {
            if {$gap > 10 * $reach + 1e-6} {
                puts "$key: moved [format %.3f $gap] um from the buffer before it, more than ten times $reach um"
                incr errors
            }
            continue
        }
        set within [nearest_site $occupied $cell $original $reach $others]
        set nearest [nearest_site $occupied $cell $original [expr {10 * $reach}] $others]
        if {$within ne ""} {
            puts "$key: moved [format %.3f $gap] um, but a free site lies [format %.3f [lindex $within 0]] um from its place"
            incr errors
        } elseif {$gap > 10 * $reach + 1e-6} {
            puts "$key: moved [format %.3f $gap] um, more than ten times $reach um"
            incr errors
        } elseif {$nearest eq "" || $gap > [lindex $nearest 0] + 1e-3} {
            puts "$key: moved [format %.3f $gap] um, but the nearest free site lies [format %.3f [lindex $nearest 0]] um away"
            incr errors
        } else {
            puts "$key: moved [format %.3f $gap] um to the nearest free site"
        }
    }
    puts "$kept inserts kept at their place, $moved moved"
    if {!$moved && [info exists ::env(QSKEW_EXPECT_MOVED)]} {
        fail "no insert was moved, so the free-site rule was not exercised"
    }
    if {$errors} {
        fail "$errors inserts offered where legalization cannot keep them"
    }
    exit 0
}

# Change list of the longest insert of every sink, so that every sink's buffers are placed at once
if {$step eq "changes"} {
    set snapshot [read_snapshot $::env(QSKEW_LIMITED)]
    set longest [dict create]
    foreach edit [dict get $snapshot edits] {
        lassign $edit pin steps kind
        if {$kind eq "insert" && (![dict exists $longest $pin] || $steps > [lindex [dict get $longest $pin] 1])} {
            dict set longest $pin $edit
        }
    }
    set channel [open $::env(QSKEW_OUT) w]
    puts $channel "qskew-changes 1 [$block getName] [dict get $snapshot checksum]"
    set count 0
    dict for {pin edit} $longest {
        foreach record [edit_records $edit] {
            puts $channel [join $record " "]
            incr count
        }
    }
    close $channel
    puts "[dict size $longest] sinks, $count insert records"
    exit 0
}

# Every inserted buffer within the limit of its record's place
if {$step eq "placed"} {
    set reach $::env(QSKEW_DISPLACEMENT)
    set errors 0
    set count 0
    set channel [open $::env(QSKEW_CHANGES) r]
    foreach line [lrange [split [read $channel] \n] 1 end] {
        lassign [fields $line] kind instance cell pin from to x y
        if {$kind ne "insert"} {
            continue
        }
        incr count
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            puts "$instance is not in the applied database"
            incr errors
            continue
        }
        set gap [distance [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] [$inst getLocation]]
        if {$gap > $reach + 1e-6} {
            puts "$instance: placed [format %.3f $gap] um from its record"
            incr errors
        }
    }
    close $channel
    puts "$count inserted buffers checked"
    if {!$count || $errors} {
        fail "$errors of $count buffers beyond $reach um"
    }
    exit 0
}

fail "unknown step '$step'"
