# Sink ladders against the database

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

set failed 0
proc verdict {name problems detail} {
    global failed
    if {[llength $problems]} {
        puts "FAIL  $name: [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
        foreach problem [lrange $problems 1 9] {
            puts "      $problem"
        }
        incr failed
    } else {
        puts "pass  $name ($detail)"
    }
}

set mode [setting QSKEW_LADDER_CHECK]
if {$mode ni {list mark edits}} {
    error "QSKEW_LADDER_CHECK must be list, mark or edits, not '$mode'"
}
foreach file [setting QSKEW_LIBERTY] {
    read_liberty $file
}
read_db [setting QSKEW_ODB]
set db [ord::get_db]
set block [ord::get_db_block]

# Clock buffer list from the Liberty, the database and the dont-use patterns alone
if {$mode eq "list"} {
    set patterns [expr {[info exists ::env(QSKEW_DONT_USE)] ? $::env(QSKEW_DONT_USE) : ""}]
    set cells {}
    foreach cell [get_lib_cells */*] {
        set name [get_property $cell name]
        if {![get_property $cell is_buffer] || ![string match -nocase *buf* $name] || [$db findMaster $name] eq "NULL"} {
            continue
        }
        set banned 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set banned 1
            }
        }
        if {!$banned} {
            lappend cells $name
        }
    }
    puts "derived [lsort -unique $cells]"
    exit 0
}

# Buffer, inverter or other, by the Liberty function of a master
proc cell_kind {name} {
    global cell_kinds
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

proc input_cap {name} {
    set pins [get_lib_pins -quiet */$name/A]
    if {![llength $pins]} {
        error "no input pin A on $name"
    }
    return [get_property [lindex $pins 0] capacitance]
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [expr {[$iterm getIoType] eq "INPUT"}]
    }
    foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    return $loads
}

# Inverters from the root to a net, modulo two
proc parity {net} {
    set inversions 0
    set seen {}
    while {$net ne "NULL" && [$net getName] ni $seen} {
        lappend seen [$net getName]
        set inst [driver $net]
        if {$inst eq "NULL"} {
            break
        }
        if {[cell_kind [[$inst getMaster] getName]] eq "inverter"} {
            incr inversions
        }
        set net [input_net $inst]
    }
    return [expr {$inversions % 2}]
}

proc fixed {inst} {
    return [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

proc is_gate {inst} {
    set sta_inst [sta::find_instance [$inst getName]]
    return [expr {$sta_inst ne "NULL" && [get_property $sta_inst liberty_cell] ne "" && [get_property $sta_inst is_clock_gate]}]
}

# Clock pin of every SRAM and clock gate
proc target_pins {} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![is_gate $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                dict set pins [qskew::iterm_name $iterm] $iterm
            }
        }
    }
    return $pins
}

# A buffer that drives one SRAM or clock-gate pin alone, with every reason that bars its resize
proc lone_driver {iterm} {
    set net [$iterm getNet]
    set inst [driver $net]
    if {$inst eq "NULL" || [load_count $net] != 1} {
        return {}
    }
    set bars {}
    set kind [cell_kind [[$inst getMaster] getName]]
    if {$kind ne "buffer"} {
        lappend bars $kind
    }
    if {[fixed $inst]} {
        lappend bars fixed
    }
    if {[$inst isDoNotTouch]} {
        lappend bars "dont-touch cell"
    }
    if {[$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
        lappend bars "dont-touch sink"
    }
    set above [input_net $inst]
    if {$above ne "NULL" && [$above isDoNotTouch]} {
        lappend bars "input on dont-touch net [$above getName]"
    }
    return [list $inst $bars]
}

proc overlaps {a1 a2 b1 b2} {
    return [expr {$a1 < $b2 && $b1 < $a2}]
}

# Whether a master fits in place of an instance: a stretch of its width on
# the row's site grid covers the instance and meets no other cell, macro with
# its halo, or placement blockage. Fillers count as free.
proc fits {inst master halo_dbu} {
    global block
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - $x}]
    set new_width [$master getWidth]
    if {$new_width <= $width} {
        return 1
    }
    set row ""
    foreach candidate [$block getRows] {
        lassign [$candidate getOrigin] row_x row_y
        set site_width [[$candidate getSite] getWidth]
        set row_end [expr {$row_x + [$candidate getSiteCount] * $site_width}]
        if {$row_y == $y && $row_x <= $x && $x < $row_end} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} {
        error "no row holds [$inst getName] at $x $y"
    }
    set top [expr {$y + [$master getHeight]}]
    set obstacles {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isFiller]} {
            continue
        }
        set other_box [$other getBBox]
        set grow [expr {[[$other getMaster] isBlock] ? $halo_dbu : 0}]
        if {[overlaps [expr {[$other_box yMin] - $grow}] [expr {[$other_box yMax] + $grow}] $y $top]} {
            lappend obstacles [list [expr {[$other_box xMin] - $grow}] [expr {[$other_box xMax] + $grow}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[overlaps [$blockage_box yMin] [$blockage_box yMax] $y $top]} {
            lappend obstacles [list [$blockage_box xMin] [$blockage_box xMax]]
        }
    }
    set first [expr {int(ceil(double($x + $width - $new_width - $row_x) / $site_width))}]
    set last [expr {($x - $row_x) / $site_width}]
    for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
        set start [expr {$row_x + $k * $site_width}]
        if {$start + $new_width > $row_end} {
            break
        }
        set clear 1
        foreach obstacle $obstacles {
            if {[overlaps $start [expr {$start + $new_width}] {*}$obstacle]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return 1
        }
    }
    return 0
}

# Fit with and without the macro halo, or undecided where the halo decides
proc fit_verdict {inst name} {
    global db halo_dbu
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        return no
    }
    if {[$master getHeight] != [[$inst getMaster] getHeight]} {
        return no
    }
    set with_halo [fits $inst $master $halo_dbu]
    set without [fits $inst $master 0]
    if {$with_halo == $without} {
        return [expr {$with_halo ? "yes" : "no"}]
    }
    return undecided
}

set halo [setting QSKEW_HALO "0 0"]
set halo_dbu [expr {round([lindex $halo 0] * [$block getDefUnits])}]

# Nearest inverter no wider than a cell
proc inverter_for {master} {
    global db
    set best ""
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            if {[cell_kind [$candidate getName]] eq "inverter" && [$candidate getHeight] == [$master getHeight]
                && [$candidate getWidth] <= [$master getWidth]
                && ($best eq "" || [$candidate getWidth] > [$best getWidth])} {
                set best $candidate
            }
        }
    }
    if {$best eq ""} {
        error "no inverter fits in place of [$master getName]"
    }
    return $best
}

# Mark a copy of the database and write what its exports must show
if {$mode eq "mark"} {
    set mark [setting QSKEW_MARK]
    set out [setting QSKEW_OUT]
    set pins [target_pins]
    set lone {}
    set shared {}
    dict for {pin iterm} $pins {
        set entry [lone_driver $iterm]
        if {[llength $entry] && ![llength [lindex $entry 1]]} {
            dict set lone $pin [lindex $entry 0]
        } else {
            dict lappend shared [[$iterm getNet] getName] $pin
        }
    }
    if {[dict size $lone] < 2} {
        error "[dict size $lone] SRAM or clock-gate pins have a buffer of their own, two are needed"
    }
    set lone_pins [lrange [lsort [dict keys $lone]] 0 1]

    # A leaf shared by clock gates alone, and one shared by SRAMs whose buffer hangs alone from a buffered net
    set gate_leaf ""
    set ram_leaf ""
    dict for {name leaf_pins} $shared {
        set insts [lmap pin $leaf_pins {[dict get $pins $pin] getInst}]
        if {[llength $leaf_pins] < 2} {
            continue
        }
        if {$gate_leaf eq "" && [lsearch -not [lmap inst $insts {is_gate $inst}] 1] < 0} {
            set gate_leaf $name
        }
        set leaf_driver [driver [$block findNet $name]]
        if {$ram_leaf eq "" && [lsearch -not [lmap inst $insts {[$inst getMaster] isBlock}] 1] < 0
            && $leaf_driver ne "NULL" && [cell_kind [[$leaf_driver getMaster] getName]] eq "buffer"} {
            set above [input_net $leaf_driver]
            if {$above ne "NULL" && [load_count $above] == 1 && [driver $above] ne "NULL"
                && [cell_kind [[[driver $above] getMaster] getName]] eq "buffer"} {
                set ram_leaf $name
            }
        }
    }
    if {$gate_leaf eq "" || $ram_leaf eq ""} {
        error "no leaf shared by clock gates alone, or by SRAMs below a lone buffer"
    }
    set ram_pins [lsort [dict get $shared $ram_leaf]]
    set ram_above [input_net [driver [$block findNet $ram_leaf]]]

    set expect {}
    switch $mark {
        dont_touch {
            # Parent nets of the lone buffers
            foreach pin $lone_pins {
                set above [input_net [dict get $lone $pin]]
                $above setDoNotTouch 1
                puts "marked [$above getName] dont-touch, above [[dict get $lone $pin] getName] and $pin"
                lappend expect "no_kind $pin remove" "no_kind $pin resize" "has_kind $pin insert"
            }

            # The gates' shared leaf, and the net that the SRAMs' leaf buffer hangs from
            [$block findNet $gate_leaf] setDoNotTouch 1
            puts "marked $gate_leaf dont-touch, the leaf of [join [dict get $shared $gate_leaf] { and }]"
            foreach pin [dict get $shared $gate_leaf] {
                lappend expect "no_edit $pin"
            }
            $ram_above setDoNotTouch 1
            puts "marked [$ram_above getName] dont-touch, above the leaf of [join $ram_pins { and }]"
            foreach pin $ram_pins {
                lappend expect "no_move_to $pin [$ram_above getName]" "has_kind $pin insert"
            }
        }
        dont_touch_cell {
            lassign $ram_pins first second
            [[dict get $pins $first] getInst] setDoNotTouch 1
            puts "marked [[[dict get $pins $first] getInst] getName] dont-touch"
            lappend expect "no_edit $first" "has_kind $second insert"
        }
        fixed {
            lassign $lone_pins first second
            [dict get $lone $first] setPlacementStatus FIRM
            [dict get $lone $second] setDoNotTouch 1
            puts "marked [[dict get $lone $first] getName] FIRM and [[dict get $lone $second] getName] dont-touch"
            foreach pin $lone_pins {
                lappend expect "no_kind $pin resize" "no_kind $pin remove" "has_kind $pin insert"
            }
        }
        boxed {
            # Abut fixed cells on both sides of the first lone buffer, and blockages on both sides of the second
            lassign $lone_pins first second
            set inst [dict get $lone $first]
            set box [$inst getBBox]
            set narrowest ""
            foreach lib [$db getLibs] {
                foreach candidate [$lib getMasters] {
                    if {[cell_kind [$candidate getName]] eq "buffer" && [$candidate getHeight] == [[$inst getMaster] getHeight]
                        && ($narrowest eq "" || [$candidate getWidth] < [$narrowest getWidth])} {
                        set narrowest $candidate
                    }
                }
            }
            foreach {side x} [list left [expr {[$box xMin] - [$narrowest getWidth]}] right [$box xMax]] {
                set neighbour [odb::dbInst_create $block $narrowest qskew_box_$side]
                $neighbour setOrient [$inst getOrient]
                $neighbour setLocation $x [$box yMin]
                $neighbour setPlacementStatus FIRM
            }
            puts "boxed [$inst getName] in by two fixed [$narrowest getName]"
            set inst [dict get $lone $second]
            set box [$inst getBBox]
            set span [expr {[$block getDefUnits] * 2}]
            odb::dbBlockage_create $block [expr {[$box xMin] - $span}] [$box yMin] [$box xMin] [$box yMax]
            odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $span}] [$box yMax]
            puts "boxed [$inst getName] in by two placement blockages"
            foreach pin $lone_pins {
                lappend expect "no_wider $pin" "has_kind $pin resize"
            }
        }
        inverted {
            # Swap the lone buffers and the buffer above them for inverters, and
            # the SRAMs' leaf buffer and the one above it, which keeps every
            # sink's parity and gives the nets above the other one
            set swapped {}
            set above_names {}
            foreach pin $lone_pins {
                set inst [dict get $lone $pin]
                lappend swapped $inst
                set above [input_net $inst]
                lappend above_names [$above getName]
                lappend expect "no_kind $pin remove" "no_kind $pin resize" "has_kind $pin insert"
            }
            if {[llength [lsort -unique $above_names]] != 1} {
                error "the lone buffers of [join $lone_pins { and }] hang from different nets"
            }
            set parent [driver $above]
            if {$parent eq "NULL" || [cell_kind [[$parent getMaster] getName]] ne "buffer"} {
                error "[$above getName] is not driven by a buffer"
            }
            foreach iterm [$above getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ni $swapped} {
                    error "[$above getName] also drives [qskew::iterm_name $iterm]"
                }
            }
            lappend swapped $parent [driver [$block findNet $ram_leaf]] [driver $ram_above]
            foreach pin $ram_pins {
                lappend expect "no_move_to $pin [$ram_above getName]" "has_kind $pin insert"
            }
            foreach inst $swapped {
                set inverter [inverter_for [$inst getMaster]]
                set from [[$inst getMaster] getName]
                if {![$inst swapMaster $inverter]} {
                    error "cannot swap [$inst getName] to [$inverter getName]"
                }
                puts "swapped [$inst getName] from $from to [$inverter getName]"
            }
        }
        default {
            error "QSKEW_MARK must be dont_touch, dont_touch_cell, fixed, boxed or inverted, not '$mark'"
        }
    }
    write_db $out
    set channel [open $out.expect w]
    puts $channel [join $expect \n]
    close $channel
    exit 0
}

# Read the snapshot
set snapshot [setting QSKEW_SNAPSHOT]
set buffers [setting QSKEW_BUFFERS]
set net_names {}
set net_ids {}
set sink_pins {}
set sink_nets {}
set sink_ids {}
set edits {}
set loads {}
set added {}
set typical 0
foreach record [qskew::read_records $snapshot] {
    lassign $record line kind fields
    switch $kind {
        scene {
            incr typical [expr {[lindex $fields 3] eq "typical"}]
        }
        net {
            dict set net_names [lindex $fields 0] [lindex $fields 1]
            dict set net_ids [lindex $fields 1] [lindex $fields 0]
        }
        sink {
            dict set sink_pins [lindex $fields 0] [lindex $fields 1]
            dict set sink_nets [lindex $fields 0] [lindex $fields 3]
            dict set sink_ids [lindex $fields 1] [lindex $fields 0]
        }
        edit {
            lassign $fields id sink steps edit_kind area slew cap arguments
            set records [lmap part [split $arguments \;] {split $part :}]
            dict set edits $id [list $sink $steps $edit_kind $records]
        }
        load {
            dict set loads [lindex $fields 0] [lrange $fields 1 end]
        }
        added {
            dict set added [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
        }
    }
}
if {![dict size $edits]} {
    error "$snapshot has no edit"
}
puts "read [dict size $edits] edits of [llength [lsort -unique [lmap {id entry} $edits {lindex $entry 0}]]] sinks from $snapshot"

proc edits_of {pin} {
    global edits sink_ids
    if {![dict exists $sink_ids $pin]} {
        return {}
    }
    set sink [dict get $sink_ids $pin]
    return [dict filter $edits script {id entry} {expr {[lindex $entry 0] == $sink}}]
}

# Nets whose pins an edit adds, removes or replaces, as change records name them
proc touched_nets {records} {
    global block
    set nets {}
    foreach record $records {
        switch [lindex $record 0] {
            insert {
                lappend nets [lindex $record 4]
            }
            remove {
                lappend nets [lindex $record 3] [lindex $record 4]
            }
            resize {
                set inst [$block findInst [lindex $record 1]]
                if {$inst ne "NULL"} {
                    set above [input_net $inst]
                    set below [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
                    lappend nets [expr {$above eq "NULL" ? "" : [$above getName]}] [$below getName]
                }
            }
            move {
                lappend nets [lindex $record 2] [lindex $record 3]
            }
        }
    }
    return [lsort -unique [lmap name $nets {expr {$name eq "" ? [continue] : $name}}]]
}

set parts [setting QSKEW_PARTS "inserts resizes dont_touch parity"]
set pins [target_pins]

# Inserts: chains of one cell of the list, every cell at every length at every free pin
if {"inserts" in $parts} {
    set problems {}
    set offered {}
    dict for {id entry} $edits {
        lassign $entry sink steps kind records
        if {$kind ne "insert"} {
            continue
        }
        set cells [lsort -unique [lmap record $records {lindex $record 2}]]
        if {[llength $records] != $steps || [llength $cells] != 1 || [lsearch -not -exact [lmap record $records {lindex $record 0}] insert] >= 0} {
            lappend problems "insert $id of $steps steps is '[join [lmap record $records {join $record :}] {;}]', not a chain of $steps buffers of one cell"
            continue
        }
        if {$cells ni $buffers} {
            lappend problems "insert $id uses $cells, which is not in the clock buffer list"
        }
        dict set offered [dict get $sink_pins $sink] $cells,$steps 1
    }
    set expected 0
    dict for {pin iterm} $pins {
        if {[[$iterm getNet] isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
            continue
        }
        foreach cell $buffers {
            foreach steps {1 2 3 4} {
                incr expected
                if {![dict exists $offered $pin $cell,$steps]} {
                    lappend problems "$pin has no insert of $steps $cell"
                }
            }
        }
    }
    verdict ladder.inserts $problems "$expected chains of [llength $buffers] cells at 1 to 4 buffers on [dict size $pins] pins"
}

# Resizes: only of a buffer that drives its sink alone, to a cell of the list that fits
if {"resizes" in $parts} {
    set problems {}
    set resized {}
    set wider 0
    set narrower 0
    dict for {id entry} $edits {
        lassign $entry sink steps kind records
        if {$kind ne "resize"} {
            continue
        }
        set pin [dict get $sink_pins $sink]
        lassign [lindex $records 0] change name from to
        if {[llength $records] != 1 || $change ne "resize"} {
            lappend problems "resize $id is '[join [lmap record $records {join $record :}] {;}]', not one resize record"
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $pins $pin]} {
            lappend problems "resize $id of $name at $pin names no such instance or pin"
            continue
        }
        set entry [lone_driver [dict get $pins $pin]]
        if {![llength $entry] || [lindex $entry 0] ne $inst} {
            lappend problems "resize $id changes $name, which is not a buffer that drives $pin alone"
            continue
        }
        if {[llength [lindex $entry 1]]} {
            lappend problems "resize $id changes $name, which is [join [lindex $entry 1] {, }]"
        }
        if {[is_gate $inst]} {
            lappend problems "resize $id changes clock gate $name"
        }
        if {$from ne [[$inst getMaster] getName] || $to eq $from || $to ni $buffers} {
            lappend problems "resize $id takes $name from $from to $to, where the cell is [[$inst getMaster] getName] and the list [join $buffers { }]"
            continue
        }
        if {[dict exists $resized $pin $to]} {
            lappend problems "resize $id repeats the resize of $name to $to"
        }
        dict set resized $pin $to $id
        set verdict [fit_verdict $inst $to]
        if {$verdict eq "no"} {
            lappend problems "resize $id takes $name to $to, which does not fit at its site"
        }
        set new_width [[$db findMaster $to] getWidth]
        set old_width [[$inst getMaster] getWidth]
        incr wider [expr {$new_width > $old_width}]
        incr narrower [expr {$new_width < $old_width}]
    }

    # Every cell of the list that fits is offered, in the export of one scene
    set lone_count 0
    set complete [expr {"inserts" in $parts}]
    set undecided {}
    dict for {pin iterm} $pins {
        set entry [lone_driver $iterm]
        if {![llength $entry] || [llength [lindex $entry 1]]} {
            continue
        }
        incr lone_count
        set inst [lindex $entry 0]
        foreach cell $buffers {
            if {$cell eq [[$inst getMaster] getName]} {
                continue
            }
            set verdict [fit_verdict $inst $cell]
            if {$complete && $verdict eq "yes" && ![dict exists $resized $pin $cell]} {
                lappend problems "[$inst getName] driving $pin alone has no resize to $cell, which fits"
            } elseif {$verdict eq "undecided"} {
                lappend undecided "[$inst getName] to $cell"
            }
        }
    }
    if {[llength $undecided]} {
        puts "      fit decided by the macro halo, either way taken: [join $undecided {, }]"
    }
    verdict ladder.resizes $problems "[dict size $resized] sinks resized, $wider to wider cells and $narrower to narrower ones, $lone_count buffers drive a sink alone"
    if {[setting QSKEW_BOTH_WAYS 0]} {
        verdict ladder.resizes.both_ways [expr {$wider && $narrower ? {} : [list "$wider resizes to wider cells and $narrower to narrower ones"]}] \
            "$wider wider, $narrower narrower"
    }
}

# No edit adds, removes or replaces a pin on a dont-touch net, nor resizes or removes a fixed or dont-touch cell
if {"dont_touch" in $parts} {
    set problems {}
    set marked [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
    dict for {id entry} $edits {
        lassign $entry sink steps kind records
        foreach name [touched_nets $records] {
            if {$name in $marked} {
                lappend problems "$kind $id changes a pin on dont-touch net $name"
            }
        }
        set pin [dict get $sink_pins $sink]
        if {[dict exists $pins $pin] && [[[dict get $pins $pin] getInst] isDoNotTouch]} {
            lappend problems "$kind $id is an edit of $pin, whose cell is dont-touch"
        }
        foreach record $records {
            if {[lindex $record 0] in {remove resize}} {
                set inst [$block findInst [lindex $record 1]]
                if {$inst ne "NULL" && ([fixed $inst] || [$inst isDoNotTouch])} {
                    lappend problems "$kind $id changes [lindex $record 1], which is fixed or dont-touch"
                }
            }
        }
    }
    verdict ladder.dont_touch $problems "[llength $marked] dont-touch nets, [dict size $edits] edits"
}

# Every move keeps the parity of its sink, and only buffers are removed
if {"parity" in $parts} {
    set problems {}
    set moves 0
    dict for {id entry} $edits {
        lassign $entry sink steps kind records
        foreach record $records {
            switch [lindex $record 0] {
                move {
                    lassign $record change pin from to
                    set from_net [$block findNet $from]
                    set to_net [$block findNet $to]
                    if {$from_net eq "NULL" || $to_net eq "NULL"} {
                        lappend problems "$kind $id moves $pin between nets that do not exist"
                    } elseif {[parity $from_net] != [parity $to_net]} {
                        lappend problems "$kind $id moves $pin from $from to $to, across an odd number of inverters"
                    }
                    incr moves
                }
                remove {
                    set inst [$block findInst [lindex $record 1]]
                    if {$inst eq "NULL" || [cell_kind [[$inst getMaster] getName]] ne "buffer"} {
                        lappend problems "$kind $id removes [lindex $record 1], which is not a buffer"
                    }
                }
            }
        }
    }
    verdict ladder.parity $problems "$moves moves"
}

# Net loads and each edit's added loads, where the snapshot has a typical scene
if {"loads" in $parts} {
    if {!$typical} {
        error "$snapshot has no typical scene, so it holds no loads"
    }
    set problems {}
    dict for {net values} $loads {
        lassign $values cap slew slope
        if {!($cap > 0 && $slew > 0 && $slope > 0)} {
            lappend problems "load of net [dict get $net_names $net] is '$values', where load, slew and slope must be above zero"
        }
    }
    dict for {id nets} $added {
        dict for {net value} $nets {
            if {![dict exists $loads $net]} {
                lappend problems "edit $id adds load on net [dict get $net_names $net], which has no load record"
            }
        }
    }
    verdict ladder.loads $problems "[dict size $loads] nets with a load record"

    set problems {}
    set counted 0
    dict for {id entry} $edits {
        lassign $entry sink steps kind records
        set given [expr {[dict exists $added $id] ? [dict get $added $id] : {}}]
        set named {}
        dict for {net value} $given {
            dict set named [dict get $net_names $net] $value
        }
        set first [lindex $records 0]
        set wanted {}
        set signs {}
        switch $kind {
            insert {
                set wanted [list [lindex $first 4]]
            }
            move {
                lassign $first change pin from to
                set wanted [list $from $to]
                set signs [list $from -1 $to 1]
            }
            remove {
                set wanted [list [lindex $first 3]]
            }
            resize {
                lassign $first change name from to
                set above [input_net [$block findInst $name]]
                set wanted [list [$above getName]]
                set change [expr {[input_cap $to] - [input_cap $from]}]
                if {abs($change) > 0.05 * [input_cap $from]} {
                    set signs [list [$above getName] [expr {$change > 0 ? 1 : -1}]]
                } elseif {![dict exists $named [$above getName]]} {
                    set wanted {}
                }
            }
        }
        foreach name [dict keys $named] {
            if {$name ni $wanted} {
                lappend problems "$kind $id adds [dict get $named $name] fF on $name, which it does not change"
            }
        }
        foreach name $wanted {
            if {![dict exists $named $name]} {
                lappend problems "$kind $id has no added load on $name"
            }
        }
        foreach {name sign} $signs {
            if {[dict exists $named $name] && [dict get $named $name] * $sign <= 0} {
                lappend problems "$kind $id adds [dict get $named $name] fF on $name, where the sign must be [expr {$sign > 0 ? "positive" : "negative"}]"
            }
        }
        incr counted [dict size $named]
    }
    verdict ladder.added $problems "$counted added loads on [dict size $edits] edits"
}

# What the marks of the database must show
set expect_file [expr {[info exists ::env(QSKEW_EXPECT)] ? $::env(QSKEW_EXPECT) : ""}]
if {$expect_file ne ""} {
    set channel [open $expect_file r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![llength $lines]} {
        error "$expect_file holds no expectation"
    }
    # The unmarked database must show the opposite of each prohibition, or the marks decide nothing
    set control [setting QSKEW_CONTROL 0]
    set problems {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        lassign $words what pin argument
        if {$control} {
            set what [dict get {no_edit has_edit no_kind has_kind has_kind has_kind no_move_to has_move_to no_wider has_wider} $what]
        }
        set own [edits_of $pin]
        set kinds [lsort -unique [lmap {id entry} $own {lindex $entry 2}]]
        switch $what {
            no_edit {
                if {[dict size $own]} {
                    lappend problems "$pin has [dict size $own] edits ([join $kinds {, }])"
                }
            }
            has_edit {
                if {![dict size $own]} {
                    lappend problems "$pin has no edit on the unmarked database"
                }
            }
            has_move_to {
                set found 0
                dict for {id entry} $own {
                    foreach record [lindex $entry 3] {
                        incr found [expr {[lindex $record 0] eq "move" && [lindex $record 3] eq $argument}]
                    }
                }
                if {!$found} {
                    lappend problems "$pin is never moved onto $argument on the unmarked database"
                }
            }
            has_wider {
                set found 0
                dict for {id entry} $own {
                    lassign [lindex $entry 3 0] change name from to
                    incr found [expr {$change eq "resize" && [[$db findMaster $to] getWidth] > [[$db findMaster $from] getWidth]}]
                }
                if {!$found} {
                    lappend problems "the driver of $pin gets no wider cell on the unmarked database"
                }
            }
            no_kind {
                if {$argument in $kinds} {
                    lappend problems "$pin has a $argument"
                }
            }
            has_kind {
                if {$argument ni $kinds} {
                    lappend problems "$pin has no $argument, so the case shows nothing"
                }
            }
            no_move_to {
                dict for {id entry} $own {
                    foreach record [lindex $entry 3] {
                        if {[lindex $record 0] eq "move" && [lindex $record 3] eq $argument} {
                            lappend problems "$pin is moved onto $argument by edit $id"
                        }
                    }
                }
            }
            no_wider {
                dict for {id entry} $own {
                    lassign [lindex $entry 3 0] change name from to
                    if {$change eq "resize" && [[$db findMaster $to] getWidth] > [[$db findMaster $from] getWidth]} {
                        lappend problems "$name driving $pin is resized to the wider $to by edit $id"
                    }
                }
            }
            default {
                error "$expect_file: unknown expectation '$line'"
            }
        }
    }
    verdict [setting QSKEW_CASE] $problems "[llength $lines] expectations"
}

puts "ladder_check failures $failed"
exit 0
