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

# A good merge keeps one insert of each step count, the smallest that meets the limits
set merged [file join $scratch good.merged]
qskew::merge -out $merged {*}$files
set records [qskew::read_records $merged]
set limits {}
foreach record [qskew::merge_kind $records limits] {
    dict set limits {*}$record
}
set typical_edits {}
foreach record [qskew::merge_kind [qskew::read_records $typical] edit] {
    lassign $record id sink steps kind area slew cap
    if {$kind eq "insert" && $slew <= [dict get $limits max_clock_slew] && $cap <= [dict get $limits max_clock_cap]} {
        if {![dict exists $typical_edits $sink,$steps] || $area < [lindex [dict get $typical_edits $sink,$steps] 1]} {
            dict set typical_edits $sink,$steps [list $id $area]
        }
    }
}
set kept {}
foreach record [qskew::merge_kind $records edit] {
    lassign $record id sink steps kind area slew cap
    if {$slew eq "-" || $cap eq "-"} {
        fail "edit $id has no slew or load after the merge"
    }
    if {$kind ne "insert"} {
        continue
    }
    if {[dict exists $kept $sink,$steps]} {
        fail "two inserts of $steps steps kept for sink $sink"
    }
    dict set kept $sink,$steps $id
    if {![dict exists $typical_edits $sink,$steps] || [lindex [dict get $typical_edits $sink,$steps] 0] != $id} {
        fail "insert $id kept for sink $sink, $steps steps, but the smallest within limits is [expr {[dict exists $typical_edits $sink,$steps] ? [lindex [dict get $typical_edits $sink,$steps] 0] : {none}}]"
    }
}
if {[dict size $kept] != [dict size $typical_edits]} {
    fail "[dict size $kept] inserts kept, [dict size $typical_edits] expected"
}
puts "  [dict size $kept] inserts kept, one for each sink and step count"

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
