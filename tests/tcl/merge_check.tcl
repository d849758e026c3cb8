# Merge refusals and choices
# Usage: tclsh merge_check.tcl WORK_DIR SNAPSHOT... (the typical scene last)

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

set work [lindex $argv 0]
set files [lrange $argv 1 end]
set scratch [file join $work merge_check]
file mkdir $scratch
set failures 0

proc fail {message} {
    global failures
    puts "  FAIL $message"
    incr failures
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Copy a snapshot with its first line of one kind changed by a regsub
proc altered {name source kind pattern replacement} {
    global scratch
    set lines [split [read_text $source] \n]
    set index [lsearch -regexp $lines "^$kind "]
    if {$index < 0} {
        error "no $kind record in $source"
    }
    set changed [regsub $pattern [lindex $lines $index] $replacement]
    if {$changed eq [lindex $lines $index]} {
        error "could not alter the $kind record of $source"
    }
    set path [file join $scratch $name.snap]
    write_text $path [join [lreplace $lines $index $index $changed] \n]
    return $path
}

proc refused {name pattern args} {
    if {![catch {qskew::merge -out [file join $::scratch $name.merged] {*}$args} message]} {
        fail "$name: merge accepted the files"
    } elseif {![string match *$pattern* $message]} {
        fail "$name: refused with '$message', not with '$pattern'"
    } else {
        puts "  $name refused: $message"
    }
}

set first [lindex $files 0]
set second [lindex $files 1]
set typical [lindex $files end]

refused net_differs "net record" $first [altered net $second net {(\S+)$} {fixed}] $typical
refused edit_differs "edit record" $first [altered edit $second edit {:[0-9.]+$} {:1.0000}] $typical
refused endpoint_differs "endpoint record" $first [altered endpoint $second endpoint { 0$| 1$} { 2}] $typical
refused checksum_differs "checksum" $first [altered checksum $second qskew-snapshot {[0-9a-f]{32}} [string repeat 0 32]] $typical
refused no_typical "no typical scene" $first $second
refused same_scene_twice "is also in" $first $first $typical
refused short_record "needs" $first [altered short $second sink {\s\S+$} {}] $typical

# A good merge keeps, of each sink's edits within the limits and with one
# direction, those not within 1 ps of a smaller kept edit in every scene
set merged [file join $scratch good.merged]
qskew::merge -out $merged {*}$files
set records [qskew::read_records $merged]
set limits {}
foreach record [qskew::merge_kind $records limits] {
    dict set limits {*}$record
}

# Edits and own shifts of the scene files
set given {}
set shifts {}
set scene_names {}
foreach file $files {
    set file_records [qskew::read_records $file]
    set names [lmap record [qskew::merge_kind $file_records scene] {lindex $record 0}]
    lappend scene_names {*}$names
    set typical_file [expr {$file eq $typical}]
    foreach record [qskew::merge_kind $file_records edit] {
        lassign $record id sink steps kind area slew cap
        if {$typical_file || ![dict exists $given $id]} {
            dict set given $id [list $sink $steps $kind $area $slew $cap]
        }
    }
    foreach record [qskew::merge_kind $file_records delay] {
        lassign $record id scene_name value
        dict set shifts $id $scene_name $value
    }
}

# Direction that the merge must give an edit, or empty where it must be left out
proc direction {id steps} {
    global shifts scene_names
    if {$steps != 0} {
        return $steps
    }
    set signs {}
    foreach name $scene_names {
        if {![dict exists $shifts $id $name]} {
            return ""
        }
        set value [dict get $shifts $id $name]
        lappend signs [expr {$value >= 0.5 ? 1 : ($value <= -0.5 ? -1 : 0)}]
    }
    set signs [lsort -unique $signs]
    return [expr {[llength $signs] == 1 && $signs != 0 ? $signs : ""}]
}

proc near {first second} {
    global shifts scene_names
    foreach name $scene_names {
        if {abs([dict get $shifts $first $name] - [dict get $shifts $second $name]) > 1.0} {
            return 0
        }
    }
    return 1
}

# Expected ladder of each sink, smallest area and lowest identifier first
set candidates {}
set over 0
set undirected 0
dict for {id entry} $given {
    lassign $entry sink steps kind area slew cap
    if {$slew > [dict get $limits max_clock_slew] || $cap > [dict get $limits max_clock_cap]} {
        incr over
        continue
    }
    set steps [direction $id $steps]
    if {$steps eq ""} {
        incr undirected
        continue
    }
    dict lappend candidates $sink [list $id $area $steps]
}
set expected {}
set pruned 0
dict for {sink entries} $candidates {
    set kept_ids {}
    foreach entry [lsort -real -index 1 [lsort -integer -index 0 $entries]] {
        lassign $entry id area steps
        set close [lmap other $kept_ids {expr {[near $id $other] ? $other : [continue]}}]
        if {[llength $close]} {
            incr pruned
            continue
        }
        lappend kept_ids $id
        dict set expected $id $steps
    }
}
puts "  [dict size $given] edits given: $over over a limit, $undirected with no one direction, $pruned within 1 ps of a smaller one, [dict size $expected] to keep"
if {!$pruned} {
    fail "no edit lies within 1 ps of another in every scene, so the pruning goes unchecked"
}

# Kept edits against the expected ones
set kept {}
foreach record [qskew::merge_kind $records edit] {
    lassign $record id sink steps kind area slew cap
    if {$slew eq "-" || $cap eq "-"} {
        fail "edit $id has no slew or load after the merge"
    }
    dict set kept $id $steps
    if {![dict exists $expected $id]} {
        lassign [dict get $given $id] given_sink given_steps given_kind given_area given_slew given_cap
        set close [lmap other [dict keys $expected] {
            expr {[lindex [dict get $given $other] 0] == $sink && [near $id $other] ? $other : [continue]}
        }]
        fail "$kind $id of sink $sink kept, but [expr {[llength $close] ? "it lies within 1 ps of kept edit [join $close {, }]" : "it is over a limit or has no one direction"}]"
    } elseif {[dict get $expected $id] != $steps} {
        fail "edit $id kept with STEPS $steps, but its own shifts give [dict get $expected $id]"
    }
}
dict for {id steps} $expected {
    if {![dict exists $kept $id]} {
        lassign [dict get $given $id] sink given_steps kind area
        fail "$kind $id of sink $sink (area $area) left out, but no smaller kept edit lies within 1 ps of it in every scene"
    }
}
puts "  [dict size $kept] edits kept"

# Clock names come from the first scene
set alt_clocks {}
foreach file $files {
    foreach record [qskew::merge_kind [qskew::read_records $file] scene] {
        if {[lindex $record 1] eq "alt"} {
            foreach sink [qskew::merge_kind [qskew::read_records $file] sink] {
                dict set alt_clocks [lindex $sink 0] [lindex $sink 4]
            }
        }
    }
}
set first_clocks {}
foreach sink [qskew::merge_kind [qskew::read_records $first] sink] {
    dict set first_clocks [lindex $sink 0] [lindex $sink 4]
}
set differing 0
foreach sink [qskew::merge_kind $records sink] {
    set id [lindex $sink 0]
    if {[lindex $sink 4] ne [dict get $first_clocks $id]} {
        fail "sink $id has clock [lindex $sink 4] after the merge, [dict get $first_clocks $id] in the first scene"
    }
    if {[dict exists $alt_clocks $id] && [dict get $alt_clocks $id] ne [lindex $sink 4]} {
        incr differing
    }
}
if {!$differing} {
    fail "no sink has another clock in the alternate mode, so the mux is not exercised"
}
puts "  $differing sinks take their clock from the first scene"

if {$failures} {
    exit 1
}
