# Change lists for the ladder apply checks
# Usage: tclsh ladder_lists.tcl SNAPSHOT MARKS OUTSIDE_CELL WORK_DIR

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]
lassign $argv path marks outside work

set records [qskew::read_records $path]
lassign [lindex $records 0 2] version block checksum pass
set header "qskew-changes 1 $block $checksum"

# Edits by sink pin, with their change records split at blanks so that escaped names keep their backslashes
set pins {}
foreach record [qskew::merge_kind $records sink] {
    dict set pins [lindex $record 0] [lindex $record 1]
}
set ladders {}
foreach record [qskew::merge_kind $records edit] {
    lassign $record id sink steps kind area slew cap arguments
    dict lappend ladders [dict get $pins $sink] [list $id $steps $kind [lmap part [split $arguments \;] {split $part :}]]
}

proc first_edit {pin test} {
    global ladders
    if {![dict exists $ladders $pin]} {
        error "no edit of $pin in the snapshot"
    }
    foreach edit [dict get $ladders $pin] {
        lassign $edit id steps kind records
        if {[apply [list {steps kind records} $test] $steps $kind $records]} {
            return $records
        }
    }
    error "no edit of $pin meets '$test'"
}

proc write_list {name records} {
    global header work
    set channel [open [file join $work $name.changes] w]
    puts $channel $header
    foreach record $records {
        puts $channel [join $record]
    }
    close $channel
    puts "wrote $name.changes: [join [lmap record $records {lindex $record 0}] {, }]"
}

# Records that the dont-touch marks must make apply refuse
set channel [open $marks r]
set lines [split [string trim [read $channel]] \n]
close $channel
set written {}
foreach line $lines {
    lassign [regexp -all -inline {\S+} $line] what pin argument
    switch $what {
        no_kind {
            set name dont_touch_$argument
            set test "expr {\$kind eq \"$argument\"}"
        }
        no_move_to {
            set name dont_touch_move
            set test "expr {\$kind eq \"move\" && \[lindex \$records 0 3\] eq \"$argument\"}"
        }
        no_edit {
            set name dont_touch_insert
            set test {expr {$kind eq "insert" && $steps == 1}}
        }
        default {
            continue
        }
    }
    if {$name ni $written} {
        write_list $name [first_edit $pin $test]
        lappend written $name
    }
}

# An insert and a resize inside the list, and the same with a cell outside it
set lone [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 1]
set insert [first_edit $lone {expr {$kind eq "insert" && $steps == 1}}]
write_list inside_insert $insert
write_list outside_insert [list [lreplace [lindex $insert 0] 2 2 $outside]]
set resize [first_edit $lone {expr {$kind eq "resize"}}]
write_list inside_resize $resize
write_list outside_resize [list [lreplace [lindex $resize 0] 3 3 $outside]]
