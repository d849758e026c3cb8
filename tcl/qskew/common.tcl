# quinag-skew shared procedures

namespace eval qskew {
    variable format_version 1

    # Field count of each record kind, the kind itself left out
    variable snapshot_fields {
        qskew-snapshot 4 units 3 scene 6 limits 2 clock 2 net 6 sink 6 movable 2
        arrival 3 edit 8 delay 3 side 4 endpoint 5 arc 7 mean 4 keepout 5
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
