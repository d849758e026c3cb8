# Change lists for the apply tests
# Usage: tclsh apply_lists.tcl SNAPSHOT WORK_DIR

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]
lassign $argv path work

set records [qskew::read_records $path]
lassign [lindex $records 0 2] version block checksum pass
set header "qskew-changes 1 $block $checksum"

set sinks {}
foreach record [qskew::merge_kind $records sink] {
    dict set sinks [lindex $record 1] [lindex $record 0]
}
# Records are split at blanks, never read as Tcl lists, so that escaped pin names keep their backslashes
proc edit_records {records sink steps} {
    foreach record [qskew::merge_kind $records edit] {
        lassign $record id edit_sink edit_steps kind area slew cap arguments
        if {$edit_sink == $sink && $edit_steps == $steps && $kind eq "insert"} {
            return [lmap part [split $arguments \;] {join [split $part :]}]
        }
    }
    error "no insert of $steps steps for sink $sink"
}
proc write_list {name lines} {
    set channel [open [file join $::work $name.changes] w]
    puts $channel [join $lines \n]
    close $channel
    puts "  wrote $name.changes"
}

proc kind_records {records sink wanted} {
    foreach record [qskew::merge_kind $records edit] {
        lassign $record id edit_sink edit_steps kind area slew cap arguments
        if {$edit_sink == $sink && $kind eq $wanted} {
            return [list [join [split $arguments :]]]
        }
    }
    error "no $wanted for sink $sink"
}

# Sinks of the tiny block, named as OpenDB escapes them
set ram_pin {lane\[0\].u_ram/clk}
set bank_pin {lane\[0\].u_gate_bank/CLK}
set out_pin {half\[0\].u_gate_out/CLK}
set other_out_pin {half\[1\].u_gate_out/CLK}

set ram [edit_records $records [dict get $sinks $ram_pin] 1]
set gate [edit_records $records [dict get $sinks $bank_pin] 2]

# Good list: one buffer in front of the SRAM
write_list good [list $header {*}$ram]

# Move only: no instance changes, so only the clock nets change the checksum
write_list move [list $header {*}[kind_records $records [dict get $sinks $bank_pin] move]]

# One record of each earlier step
# The two SRAMs share their leaf, so the removal is taken at the other egress gate.
write_list mixed [list $header {*}[kind_records $records [dict get $sinks $out_pin] resize] \
    {*}[kind_records $records [dict get $sinks $bank_pin] move] \
    {*}[kind_records $records [dict get $sinks $other_out_pin] remove]]

# Bad last record: the gate pin is not on the net the record names
set gate_net [lindex [split [lindex $gate 0]] 4]
write_list bad_last [list $header {*}$ram {*}$gate [join [list move $out_pin $gate_net clk]]]

# Location that cannot be legalized: the middle of the SRAM
foreach record [qskew::merge_kind $records keepout] {
    lassign $record kind x1 y1 x2 y2
    if {$kind eq "macro"} {
        set middle [list [format %.4f [expr {($x1 + $x2) / 2}]] [format %.4f [expr {($y1 + $y2) / 2}]]]
    }
}
set inside [join [lreplace [split [lindex $ram 0]] 6 7 {*}$middle]]
write_list bad_legal [list $header $inside]

write_list bad_checksum [list "qskew-changes 1 $block [string repeat 0 32]" {*}$ram]
write_list bad_cell [list $header [join [lreplace [split [lindex $ram 0]] 2 2 NO_SUCH_CELL]]]
