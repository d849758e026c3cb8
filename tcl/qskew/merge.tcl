# quinag-skew snapshot merge

# Join the snapshots of single scenes into one
proc qskew::merge {args} {
    if {[lindex $args 0] ne "-out" || [llength $args] < 3} {
        error "qskew::merge: usage is qskew::merge -out FILE SNAPSHOT..."
    }
    set out [lindex $args 1]
    set paths [lrange $args 2 end]
    variable snapshot_fields

    # Read and check every file
    set files {}
    foreach path $paths {
        set records [read_records $path]
        check_records $path $records $snapshot_fields qskew-snapshot
        lappend files [list $path $records]
    }

    # Headers and limits must agree
    set first_path [lindex $files 0 0]
    set first_records [lindex $files 0 1]
    set header [lindex $first_records 0 2]
    if {[lindex $header 0] != 1} {
        error "$first_path:[lindex $first_records 0 0]: snapshot version [lindex $header 0] is not 1"
    }
    set first_limits [merge_kind $first_records limits]
    foreach file [lrange $files 1 end] {
        lassign $file path records
        set other [lindex $records 0 2]
        foreach field {version block checksum pass} index {0 1 2 3} {
            if {[lindex $other $index] ne [lindex $header $index]} {
                error "$path:[lindex $records 0 0]: $field '[lindex $other $index]' differs from '[lindex $header $index]' in $first_path, so the sessions did not read the same database"
            }
        }
        if {[merge_kind $records limits] ne $first_limits} {
            error "$path: limits differ from those in $first_path"
        }
    }

    # Structure records must agree line for line
    foreach kind {net sink movable edit endpoint keepout} {
        set reference [structure_keys $kind $first_records]
        foreach file [lrange $files 1 end] {
            lassign $file path records
            set keys [structure_keys $kind $records]
            set count [expr {min([llength $keys], [llength $reference])}]
            for {set i 0} {$i < $count} {incr i} {
                if {[lindex $keys $i 1] ne [lindex $reference $i 1]} {
                    error "$path:[lindex $keys $i 0]: $kind record '[lindex $keys $i 1]' differs from $first_path:[lindex $reference $i 0] '[lindex $reference $i 1]'"
                }
            }
            if {[llength $keys] != [llength $reference]} {
                error "$path: [llength $keys] $kind records, but $first_path has [llength $reference]"
            }
        }
    }

    # Scenes must be distinct, and one must be typical
    set scenes {}
    set typical ""
    foreach file $files {
        lassign $file path records
        foreach record [merge_kind $records scene] {
            set name [lindex $record 0]
            if {[dict exists $scenes $name]} {
                error "$path: scene $name is also in [dict get $scenes $name]"
            }
            dict set scenes $name $path
            if {[lindex $record 3] eq "typical" && $typical eq ""} {
                set typical $path
            }
        }
    }
    if {$typical eq ""} {
        error "qskew::merge: no typical scene among [join $paths {, }], so no edit has its clock slew and load"
    }

    # Clocks are the union, with one period each
    set clocks {}
    foreach file $files {
        lassign $file path records
        foreach record [merge_kind $records clock] {
            lassign $record name period
            if {[dict exists $clocks $name] && [dict get $clocks $name] != $period} {
                error "$path: clock $name has period $period here and [dict get $clocks $name] in an earlier file"
            }
            dict set clocks $name $period
        }
    }

    # Clock slew and load of each edit from the typical scene
    set slew_cap {}
    foreach file $files {
        lassign $file path records
        if {$path ne $typical} {
            continue
        }
        foreach record [merge_kind $records edit] {
            lassign $record id sink steps kind area slew cap
            if {![string is double -strict $slew] || ![string is double -strict $cap]} {
                error "$path: edit $id has no clock slew and load, though its scene is typical"
            }
            dict set slew_cap $id [list $slew $cap]
        }
    }

    # Leave out every edit over the slew or load limit
    set limits {}
    foreach record $first_limits {
        dict set limits {*}$record
    }
    set dropped {}
    set over_limit 0
    foreach record [merge_kind $first_records edit] {
        lassign $record id sink steps kind area
        lassign [dict get $slew_cap $id] slew cap
        if {$slew > [dict get $limits max_clock_slew] || $cap > [dict get $limits max_clock_cap]} {
            dict set dropped $id 1
            incr over_limit
        }
    }

    # Own shift of every edit in every scene
    set shifts_of {}
    foreach file $files {
        foreach record [merge_kind [lindex $file 1] delay] {
            lassign $record id scene shift
            dict lappend shifts_of $id $shift
        }
    }

    # A node's resize whose loads spread in some scene has no own shift there, and is left out
    set nodes {}
    foreach record [merge_kind $first_records sink] {
        if {[lindex $record 2] eq "node"} {
            dict set nodes [lindex $record 0] 1
        }
    }
    set spread 0
    foreach record [merge_kind $first_records edit] {
        lassign $record id sink
        if {[dict exists $nodes $sink] && ![dict exists $dropped $id]
            && (![dict exists $shifts_of $id] || [llength [dict get $shifts_of $id]] < [dict size $scenes])} {
            dict set dropped $id 1
            incr spread
        }
    }

    # A tap move or a resize comes with no direction: it is one step later or earlier as its own shift
    # is in every scene, and is left out where the scenes disagree
    set tap_steps {}
    set undirected 0
    foreach record [merge_kind $first_records edit] {
        lassign $record id sink steps kind
        if {$steps != 0 || [dict exists $dropped $id]} {
            continue
        }
        if {$kind ni {move resize}} {
            error "$first_path: edit $id is [expr {$kind eq "insert" ? "an" : "a"}] $kind with a step count of 0, which only a tap move or a resize may have"
        }
        set signs 0
        if {[dict exists $shifts_of $id]} {
            set signs [lsort -unique [lmap shift [dict get $shifts_of $id] {
                expr {$shift >= 0.5 ? 1 : ($shift <= -0.5 ? -1 : 0)}
            }]]
        }
        if {[llength $signs] != 1 || $signs == 0} {
            dict set dropped $id 1
            incr undirected
            continue
        }
        dict set tap_steps $id $signs
    }

    # Of edits whose own shifts lie within 1 ps of each other in every scene, keep the smallest area
    set by_sink {}
    foreach record [merge_kind $first_records edit] {
        lassign $record id sink steps kind area
        if {![dict exists $dropped $id]} {
            dict lappend by_sink $sink [list $id $area]
        }
    }
    set kept_sinks {}
    set alike 0
    dict for {sink entries} $by_sink {
        set kept {}
        foreach entry [lsort -real -index 1 [lsort -integer -index 0 $entries]] {
            set id [lindex $entry 0]
            set mine [expr {[dict exists $shifts_of $id] ? [dict get $shifts_of $id] : {}}]
            set twin 0
            foreach other $kept {
                set theirs [dict get $shifts_of $other]
                if {[llength $mine] == [llength $theirs] && [llength $mine]} {
                    set twin 1
                    foreach a $mine b $theirs {
                        if {abs($a - $b) > 1.0} {
                            set twin 0
                            break
                        }
                    }
                }
                if {$twin} {
                    break
                }
            }
            if {$twin} {
                dict set dropped $id 1
                incr alike
            } else {
                lappend kept $id
            }
        }
        if {[llength $kept]} {
            dict set kept_sinks $sink 1
        }
    }

    # Net loads and added loads from the typical scene
    set typical_records {}
    foreach file $files {
        if {[lindex $file 0] eq $typical} {
            set typical_records [lindex $file 1]
        }
    }
    set net_loads {}
    foreach record [merge_kind $typical_records load] {
        dict set net_loads [lindex $record 0] $record
    }
    set added {}
    set loaded {}
    foreach record [merge_kind $typical_records added] {
        lassign $record id net_id load
        if {![dict exists $net_loads $net_id]} {
            error "$typical: edit $id adds load to net $net_id, which has no load record"
        }
        if {![dict exists $dropped $id]} {
            dict lappend added $id "added [join $record]"
            dict set loaded $net_id 1
        }
    }

    # Port registers by any scene, clock names by the first
    set port_registers {}
    foreach file $files {
        lassign $file path records
        foreach record [merge_kind $records sink] {
            if {[lindex $record 5]} {
                dict set port_registers [lindex $record 0] 1
            }
        }
    }

    # Write the joined snapshot
    set lines [list "qskew-snapshot [join $header]" "units ps um fF"]
    foreach file $files {
        foreach record [merge_kind [lindex $file 1] scene] {
            lappend lines "scene [join $record]"
        }
    }
    foreach record $first_limits {
        lappend lines "limits [join $record]"
    }
    dict for {name period} $clocks {
        lappend lines "clock $name $period"
    }
    foreach record [merge_kind $first_records net] {
        lappend lines "net [join $record]"
    }
    foreach record [merge_kind $first_records sink] {
        set id [lindex $record 0]
        lset record 5 [expr {[dict exists $port_registers $id] ? 1 : 0}]
        lappend lines "sink [join $record]"
    }
    foreach record [merge_kind $first_records movable] {
        if {[dict exists $kept_sinks [lindex $record 0]]} {
            lappend lines "movable [join $record]"
        }
    }
    foreach file $files {
        foreach record [merge_kind [lindex $file 1] arrival] {
            lappend lines "arrival [join $record]"
        }
    }
    dict for {net_id record} $net_loads {
        if {[dict exists $loaded $net_id]} {
            lappend lines "load [join $record]"
        }
    }
    set shifts {}
    foreach kind {delay side} {
        foreach file $files {
            foreach shift [merge_kind [lindex $file 1] $kind] {
                dict lappend shifts [lindex $shift 0] "$kind [join $shift]"
            }
        }
    }
    foreach record [merge_kind $first_records edit] {
        set id [lindex $record 0]
        if {[dict exists $dropped $id]} {
            continue
        }
        lassign [dict get $slew_cap $id] slew cap
        lset record 5 $slew
        lset record 6 $cap
        if {[dict exists $tap_steps $id]} {
            lset record 2 [dict get $tap_steps $id]
        }
        lappend lines "edit [join $record]"
        if {[dict exists $shifts $id]} {
            lappend lines {*}[dict get $shifts $id]
        }
        if {[dict exists $added $id]} {
            lappend lines {*}[dict get $added $id]
        }
    }
    foreach record [merge_kind $first_records endpoint] {
        lappend lines "endpoint [join $record]"
    }
    foreach file $files {
        foreach record [merge_kind [lindex $file 1] arc] {
            lappend lines "arc [join $record]"
        }
    }

    # One mean for each clock and corner
    set means {}
    foreach file $files {
        lassign $file path records
        foreach record [merge_kind $records mean] {
            lassign $record clock corner sink time
            if {[dict exists $means $clock,$corner]} {
                lassign [dict get $means $clock,$corner] kept_sink kept_time
                if {$kept_sink ne $sink || abs($kept_time - $time) > 0.5} {
                    puts "qskew::merge: mean of $clock at $corner is sink $sink at $time ps in $path, but sink $kept_sink at $kept_time ps earlier; the earlier one is kept"
                }
                continue
            }
            dict set means $clock,$corner [list $sink $time]
            lappend lines "mean [join $record]"
        }
    }
    foreach record [merge_kind $first_records keepout] {
        lappend lines "keepout [join $record]"
    }

    set channel [open $out.tmp w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $out.tmp $out
    puts "qskew::merge: joined [llength $files] scenes into $out, [expr {[llength [merge_kind $first_records edit]] - [dict size $dropped]}] edits kept;\
        left out $over_limit over the slew or load limit, $undirected tap moves or resizes with no one direction,\
        $spread node resizes whose loads spread and $alike within 1 ps of a smaller edit of their sink"
}

# Fields of every record of one kind
proc qskew::merge_kind {records kind} {
    set found {}
    foreach record $records {
        if {[lindex $record 1] eq $kind} {
            lappend found [lindex $record 2]
        }
    }
    return $found
}

# {line key} of each structure record, without the fields that differ by scene
proc qskew::structure_keys {kind records} {
    set keys {}
    foreach record $records {
        lassign $record line record_kind fields
        if {$record_kind ne $kind} {
            continue
        }
        switch $kind {
            sink {
                set fields [lrange $fields 0 3]
            }
            edit {
                set fields [lreplace $fields 5 6]
            }
        }
        lappend keys [list $line [join $fields]]
    }
    return $keys
}
