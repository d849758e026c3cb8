# quinag-skew shared procedures

namespace eval qskew {
    variable format_version 1

    # Field count of each record kind, the kind itself left out
    variable snapshot_fields {
        qskew-snapshot 4 units 3 scene 6 limits 2 clock 2 net 6 sink 6 movable 2
        arrival 3 load 4 edit 8 delay 3 side 4 added 3 endpoint 5 arc 7 mean 4 keepout 5
    }
    variable change_fields {qskew-changes 3 insert 7 remove 4 resize 3 move 3}

    # Longest chain of inserted clock buffers offered at one sink
    variable insert_steps 4
    variable tap_choices 4

    variable limit_keys {
        hold_guard setup_guard baseline_wns area_budget max_clock_slew
        max_clock_cap port_skew mean_shift hold_step_allowance hold_pad_area
    }
}

# Parse -key value arguments against the allowed and required keys
proc qskew::parse_options {command arguments allowed required} {
    set options {}
    if {[llength $arguments] % 2} {
        error "$command: options come in pairs, got '$arguments'"
    }
    foreach {key value} $arguments {
        if {$key ni $allowed} {
            error "$command: unknown option $key (expected one of [join $allowed {, }])"
        }
        dict set options $key $value
    }
    foreach key $required {
        if {![dict exists $options $key]} {
            error "$command: $key is required"
        }
    }
    return $options
}

# Refuse a name that would not survive as one field
proc qskew::check_name {name what} {
    if {$name eq ""} {
        error "qskew: empty $what name"
    }
    if {[regexp {[\s[:cntrl:]]} $name] || [string index $name 0] eq "#"} {
        error "qskew: $what name '$name' contains a blank or control character or starts with #, so it cannot be written as one field"
    }
    return $name
}

proc qskew::format_time {ps} {
    set text [format %.3f $ps]
    if {$text eq "-0.000"} {
        set text 0.000
    }
    return $text
}

# Timer figures in ps, from its internal seconds or from its own time unit
proc qskew::seconds_to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc qskew::timer_to_ps {value} {
    return [expr {[sta::time_ui_sta $value] * 1e12}]
}

proc qskew::format_length {um} {
    set text [format %.4f $um]
    if {$text eq "-0.0000"} {
        set text 0.0000
    }
    return $text
}

proc qskew::format_number {value} {
    set text [format %.6f $value]
    if {$text eq "-0.000000"} {
        set text 0.000000
    }
    return [string trimright [string trimright $text 0] .]
}

proc qskew::dbu_to_um {block dbu} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc qskew::um_to_dbu {block um} {
    return [expr {round($um * [$block getDbUnitsPerMicron])}]
}

# ODB names of pins and nets
proc qskew::iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc qskew::find_iterm {block pin} {
    set slash [string last / $pin]
    if {$slash < 1} {
        return NULL
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# Clock nets of the database: those marked CLOCK, and those at a pin the LEF marks CLOCK
proc qskew::clock_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        set special [$net getSigType]
        if {$special in {POWER GROUND}} {
            continue
        }
        if {$special eq "CLOCK"} {
            lappend nets $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc qskew::net_pin_names {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [iterm_name $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Database checksum
# The instance lines and the clock net lines are each sorted, and the MD5 is taken over both blocks in that order.
proc qskew::checksum {block} {
    set lines {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        lappend lines [join [list [$inst getName] [[$inst getMaster] getName] \
            [format_length [dbu_to_um $block $x]] [format_length [dbu_to_um $block $y]] \
            [$inst getOrient]]]
    }
    set text [join [lsort $lines] \n]\n

    set lines {}
    foreach net [clock_nets $block] {
        lappend lines [join [concat [list [$net getName]] [net_pin_names $net]]]
    }
    append text [join [lsort $lines] \n]\n

    package require md5
    return [string tolower [md5::md5 -hex $text]]
}

# Clock buffers of the loaded Liberty, less the flow's dont-use patterns
# A cell counts where its Liberty marks it a buffer, the database holds its master with one signal input
# and one output, and its name holds "buf" in any case. The name test leaves out the delay and hold
# cells, which are buffers to the timer as well.
proc qskew::clock_buffer_cells {dont_use {only {}}} {
    set db [ord::get_db]
    set found {}
    foreach lib_cell [get_lib_cells -quiet */*] {
        set name [get_name $lib_cell]
        if {![get_property $lib_cell is_buffer] || ![string match -nocase *buf* $name]} {
            continue
        }
        set master [$db findMaster $name]
        if {$master eq "NULL" || [catch {apply_buffer_terms $name $master}]} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set barred 1
                break
            }
        }
        if {!$barred} {
            lappend found $name
        }
    }
    set found [lsort -unique $found]
    if {![llength $found]} {
        error "qskew: the loaded Liberty has no clock buffer outside the dont-use cells ([join $dont_use { }])"
    }

    # Narrow to the cells given, each of which must be a clock buffer
    if {[llength $only]} {
        foreach name $only {
            if {$name ni $found} {
                error "qskew: $name is not one of the clock buffers [join $found { }]"
            }
        }
        set found [lsort -unique $only]
    }
    return $found
}

# Clock-gating kind of every cell of a Liberty file, from its clock_gating_integrated_cell attribute
# The timer keeps no such property of a library cell, so the file is read once and the attribute taken
# from its text.
proc qskew::liberty_gate_kinds {path} {
    variable gate_kinds
    if {[info exists gate_kinds($path)]} {
        return $gate_kinds($path)
    }
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set text [zlib gunzip $text]
    }
    set kinds [dict create]
    set cell ""
    foreach {match name kind} [regexp -all -inline -line \
            {^\s*(?:cell\s*\(\s*"?([^")\s]+)|clock_gating_integrated_cell\s*:\s*"?([A-Za-z_]+))} $text] {
        if {$name ne ""} {
            set cell $name
        } elseif {$cell ne ""} {
            dict set kinds $cell $kind
        }
    }
    set gate_kinds($path) $kinds
    return $kinds
}

# Function of a clock-gate cell of the loaded Liberty: its clock-gating kind and its signal pins with their
# directions, or empty for a cell that is no clock gate
proc qskew::gate_function {name} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq ""} {
        return {}
    }
    set kinds [liberty_gate_kinds [get_property $lib_cell filename]]
    if {![dict exists $kinds $name]} {
        return {}
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        set direction [get_property $pin direction]
        if {$direction in {input output}} {
            lappend pins [get_name $pin]:$direction
        }
    }
    return [list [dict get $kinds $name] [lsort $pins]]
}

# Clock-gate cells of the loaded Liberty, less the flow's dont-use patterns
# Unlike the buffer list, an empty gate list is no error: the platforms put their clock-gate cells among
# the dont-use cells, and a gate is then never resized.
proc qskew::clock_gate_cells {dont_use {only {}}} {
    set db [ord::get_db]
    set found {}
    foreach lib_cell [get_lib_cells -quiet */*] {
        set name [get_name $lib_cell]
        if {[$db findMaster $name] eq "NULL" || ![llength [gate_function $name]]} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set barred 1
                break
            }
        }
        if {!$barred} {
            lappend found $name
        }
    }
    set found [lsort -unique $found]

    # Narrow to the cells given, each of which must be in the list
    if {[llength $only]} {
        foreach name $only {
            if {$name ni $found} {
                error "qskew: $name is not one of the clock-gate cells outside the dont-use cells ([join $found { }])"
            }
        }
        set found [lsort -unique $only]
    }
    return $found
}

# Occupied stretches of every row level
# Filler cells count as free, because both apply paths place into a block without them. Macros with
# their halos and placement blockages are taken as occupied. A level can hold several rows where macros
# cut it.
proc qskew::row_occupancy {block halo caller} {
    lassign $halo default_x default_y
    set default_x [um_to_dbu $block $default_x]
    set default_y [um_to_dbu $block $default_y]

    # Group the rows of the core by their bottom edge
    set core [$block getCoreArea]
    set levels [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$row getDirection] ne "HORIZONTAL" || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            continue
        }
        dict lappend levels [$box yMin] [list [$box yMax] [$box xMin] [$box xMax] [$row getSpacing]]
    }
    if {![dict size $levels]} {
        error "$caller: the block has no placement rows"
    }
    set bottoms [lsort -integer [dict keys $levels]]
    set busy [lrepeat [llength $bottoms] {}]

    # Boxes that no new cell may overlap
    set boxes {}
    array set filler {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![info exists filler($name)]} {
            set filler($name) [$master isFiller]
        }
        if {$filler($name) || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        if {[$master isBlock]} {
            set inst_halo [$inst getHalo]
            if {$inst_halo ne "NULL"} {
                lappend boxes [list [expr {[$box xMin] - [$inst_halo xMin]}] [expr {[$box yMin] - [$inst_halo yMin]}] \
                    [expr {[$box xMax] + [$inst_halo xMax]}] [expr {[$box yMax] + [$inst_halo yMax]}]]
            } else {
                lappend boxes [list [expr {[$box xMin] - $default_x}] [expr {[$box yMin] - $default_y}] \
                    [expr {[$box xMax] + $default_x}] [expr {[$box yMax] + $default_y}]]
            }
            continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set index [expr {max(0, [lsearch -sorted -integer -bisect $bottoms $y1])}]
        for {} {$index < [llength $bottoms]} {incr index} {
            set bottom [lindex $bottoms $index]
            if {$bottom >= $y2} {
                break
            }
            if {[lindex [dict get $levels $bottom] 0 0] > $y1} {
                lset busy $index [concat [lindex $busy $index] [list [list $x1 $x2]]]
            }
        }
    }

    # Merge each level's stretches, keeping them apart as well for the room beside one cell
    set merged [dict create]
    set cells [dict create]
    foreach bottom $bottoms stretches $busy {
        dict set cells $bottom [lsort -integer -index 0 $stretches]
        set list {}
        foreach stretch [dict get $cells $bottom] {
            lassign $stretch x1 x2
            if {[llength $list] && $x1 <= [lindex $list end 1]} {
                lset list end 1 [expr {max([lindex $list end 1], $x2)}]
            } else {
                lappend list [list $x1 $x2]
            }
        }
        dict set merged $bottom $list
    }
    return [dict create levels $levels busy $merged cells $cells]
}

# Lower-left corner of the free legal site nearest a point, within reach, or an empty list
# A claim is {BOTTOM X1 X2} in database units, a stretch that an earlier new cell has taken.
proc qskew::free_site {block occupancy claimed cell x y reach} {
    set master [[ord::get_db] findMaster $cell]
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [um_to_dbu $block $reach]
    set x [um_to_dbu $block $x]
    set y [um_to_dbu $block $y]

    set best {}
    dict for {bottom rows} [dict get $occupancy levels] {
        if {abs($bottom + $height / 2 - $y) > $reach} {
            continue
        }
        set stretches [dict get $occupancy busy $bottom]
        foreach claim $claimed {
            lassign $claim claim_bottom x1 x2
            if {$claim_bottom == $bottom} {
                lappend stretches [list $x1 $x2]
            }
        }
        set stretches [lsort -integer -index 0 $stretches]

        # Try each gap between occupied stretches in each row of the level
        foreach row $rows {
            lassign $row top left right spacing
            if {$top - $bottom != $height} {
                continue
            }
            set start $left
            foreach stretch [concat $stretches [list [list $right $right]]] {
                lassign $stretch x1 x2
                set end [expr {min($x1, $right)}]
                set low [expr {$left + (($start - $left + $spacing - 1) / $spacing) * $spacing}]
                set high [expr {$left + (($end - $width - $left) / $spacing) * $spacing}]
                if {$end - $width >= $left && $high >= $low} {
                    set want [expr {$left + round(double($x - $width / 2 - $left) / $spacing) * $spacing}]
                    set site_x [expr {min(max($want, $low), $high)}]
                    set distance [expr {abs($site_x + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}]
                    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                        set best [list $distance $site_x $bottom]
                    }
                }
                set start [expr {max($start, $x2)}]
                if {$start >= $right} {
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [list [dbu_to_um $block [lindex $best 1]] [dbu_to_um $block [lindex $best 2]]]
}

# Split a record file into {line kind fields} entries
proc qskew::read_records {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel

    set records {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        lappend records [list $number [lindex $fields 0] [lrange $fields 1 end]]
    }
    return $records
}

# Check field counts and header of a record file
proc qskew::check_records {path records counts header} {
    if {![llength $records]} {
        error "$path: empty file"
    }
    set first [lindex $records 0]
    if {[lindex $first 1] ne $header} {
        error "$path:[lindex $first 0]: first record must be $header"
    }
    foreach record $records {
        lassign $record line kind fields
        if {![dict exists $counts $kind]} {
            error "$path:$line: unknown record '$kind'"
        }
        set expected [dict get $counts $kind]
        if {[llength $fields] != $expected} {
            error "$path:$line: $kind record needs $expected fields, found [llength $fields]"
        }
    }
}

# Load one scene: a corner's Liberty, the database, parasitics and the mode's constraints
# Parasitics come before the constraints, because the constraints pick the mean register from timed arrivals.
# The mode reaches the constraints the way signoff passes it, as SIGNOFF_MODE in Tcl and in the environment.
proc qskew::load_scene {args} {
    set options [parse_options qskew::load_scene $args \
        {-odb -liberty -sdc -scene -rc -pass -spef -sdc_vars} {-odb -liberty -sdc -scene -rc -pass}]
    lassign [dict get $options -scene] name mode corner role
    set pass [dict get $options -pass]

    define_corners $corner
    foreach file [dict get $options -liberty] {
        read_liberty -corner $corner $file
    }
    read_db [dict get $options -odb]

    source [dict get $options -rc]
    if {$pass eq "route" && [dict exists $options -spef] && [dict get $options -spef] ne ""} {
        read_spef [dict get $options -spef]
        puts "qskew: parasitics from [dict get $options -spef]"
    } else {
        estimate_parasitics -placement
    }

    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER $corner
    set ::SIGNOFF_ROLE $role
    set ::env(SIGNOFF_MODE) $mode
    if {[dict exists $options -sdc_vars]} {
        foreach {variable value} [dict get $options -sdc_vars] {
            set ::$variable $value
        }
    }
    read_sdc [dict get $options -sdc]
    set_propagated_clock [all_clocks]
}
