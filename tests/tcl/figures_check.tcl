# Judge, result check, broken bar and port budget cases
# Usage: tclsh figures_check.tcl WORK_DIR

set root [file normalize [file join [file dirname [info script]] .. ..]]
set call [file join $root scripts qskew_call.tcl]
set work [file normalize [lindex $argv 0]]
if {$work eq ""} {
    puts stderr "usage: tclsh figures_check.tcl WORK_DIR"
    exit 2
}
file delete -force $work
file mkdir $work

set passed 0
set failed 0
proc pass {name detail} {
    global passed
    puts "pass  $name ($detail)"
    incr passed
}
proc failure {name detail} {
    global failed
    puts "FAIL  $name: $detail"
    incr failed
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

# Case lines of a table, as {name fields...}
proc case_lines {path} {
    set cases {}
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend cases [regexp -all -inline {\S+} $line]
    }
    if {![llength $cases]} {
        error "no cases in $path"
    }
    return $cases
}

# Copy a case's folders and make its changes
proc build_case {source target folders changes} {
    file mkdir $target
    foreach folder $folders {
        file copy [file join $source $folder] [file join $target $folder]
    }
    foreach change $changes {
        if {[regexp {^(\w+)=(\w+)$} $change -> to from]} {
            file delete -force [file join $target $to]
            file copy [file join $source $from] [file join $target $to]
            continue
        }
        if {![regexp {^(\w+)/(\w+)(?::(\w+)(?:=(\S+))?)?$} $change -> folder scene key value]} {
            error "change '$change' is not FOLDER/SCENE\[:KEY\[=VALUE\]\]"
        }
        set path [file join $target $folder $scene.figures]
        if {![file exists $path]} {
            error "change '$change': no file $folder/$scene.figures"
        }
        if {$key eq ""} {
            file delete $path
            continue
        }
        set lines {}
        set found 0
        foreach line [split [string trimright [read_text $path] \n] \n] {
            if {[lindex [split $line] 0] eq $key} {
                set found 1
                if {$value eq ""} {
                    continue
                }
                set line "$key $value"
            }
            lappend lines $line
        }
        if {!$found} {
            error "change '$change': $folder/$scene.figures has no $key"
        }
        write_text $path "[join $lines \n]\n"
    }
}

# Run one procedure through the shell's entry point, as {exit stdout stderr}
proc call {args} {
    set errors [file join $::work stderr.txt]
    if {[catch {exec tclsh $::call {*}$args 2> $errors} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            return [list -1 "" "could not run $::call: $output"]
        }
        # Strip the note that exec adds to the standard output of a failed child
        regsub {\n?child process exited abnormally$} $output "" output
        return [list [lindex $code 2] $output [read_text $errors]]
    }
    return [list 0 $output [read_text $errors]]
}

# Pattern of one name as a whole word, any case, an underscore matching a space too
proc name_pattern {name} {
    set words [lmap word [split $name _] {regsub -all {\W} $word {\\&}}]
    return "(?i)\\m[join $words {[_ ]}]\\M"
}

# Words of a SCENE/KEY name that the message does not hold
proc unnamed {name text} {
    set missing {}
    foreach word [split $name /] {
        if {![regexp [name_pattern $word] $text]} {
            lappend missing $word
        }
    }
    return $missing
}

# Match a verdict's reasons, split at semicolons or at the given separator,
# to a comma list of bars, one reason each; returns what is wrong, or nothing
proc unmatched_reasons {text bars {separator ";"}} {
    set reasons [lmap reason [split $text $separator] {string trim $reason}]
    foreach bar [split $bars ,] {
        set index 0
        foreach reason $reasons {
            if {![llength [unnamed $bar $reason]]} {
                break
            }
            incr index
        }
        if {$index == [llength $reasons]} {
            return "no reason names $bar"
        }
        set reasons [lreplace $reasons $index $index]
    }
    if {[llength $reasons]} {
        return "reasons beyond the expected bars: [join $reasons {; }]"
    }
    return ""
}

# An error outcome: exit 1, every word of the name in the message, and
# nothing on standard output
proc check_error {name expected result} {
    lassign $result code output errors
    set wanted [string range $expected [string length error:] end]
    set errors [string trim [string map [list $::work WORK_DIR] $errors]]
    set missing [unnamed $wanted $errors]
    if {$code == 0} {
        failure $name "expected an error naming $wanted, got exit 0 and '$output'"
    } elseif {$code != 1} {
        failure $name "expected exit 1, got exit $code: '$errors'"
    } elseif {[llength $missing]} {
        failure $name "exit 1, but the message does not name [join $missing {, }]: '$errors'"
    } elseif {$output ne ""} {
        failure $name "exit 1 with output: '$output'"
    } else {
        pass $name "error: $errors"
    }
}

# Judge cases
# Case folders are numbered, because a message must not name the scene through the case's own name.
set built 0
set cases [file join $root tests cases judge]
foreach fields [case_lines [file join $cases cases.txt]] {
    set changes [lassign $fields case expected]
    set name judge.$case
    set dir [file join $work judge [incr built]]
    set arguments [list [file join $dir start] [file join $dir edited]]
    foreach limit [lsearch -all -inline -glob $changes area_limit=*] {
        lappend arguments [string range $limit [string length area_limit=] end]
    }
    set changes [lsearch -all -inline -not -glob $changes area_limit=*]
    if {[llength $arguments] > 3} {
        failure $name "more than one area limit in the table"
        continue
    }
    if {[catch {build_case $cases $dir {start edited} $changes} message]} {
        failure $name "case cannot be built: $message"
        continue
    }
    set result [call qskew::judge {*}$arguments]
    lassign $result code output errors
    if {[string match error:* $expected]} {
        check_error $name $expected $result
    } elseif {$expected ne "keep" && ![regexp {^reject:(\S+)$} $expected -> bars]} {
        failure $name "unknown outcome '$expected' in the table"
    } elseif {$code != 0} {
        failure $name "expected $expected, got exit $code: '[string trim $errors]'"
    } elseif {$expected eq "keep"} {
        if {[string match "keep:*" $output]} {
            pass $name $output
        } else {
            failure $name "expected a line beginning 'keep:', got '$output'"
        }
    } elseif {![regexp {^reject: (.*)$} $output -> reasons]} {
        failure $name "expected a line beginning 'reject:', got '$output'"
    } elseif {[set wrong [unmatched_reasons $reasons $bars]] ne ""} {
        failure $name "$wrong, in '$output'"
    } else {
        pass $name $output
    }
}

# Result check cases
set cases [file join $root tests cases check_result]
foreach fields [case_lines [file join $cases cases.txt]] {
    set changes [lassign $fields case expected]
    set name check.$case
    set dir [file join $work check [incr built]]
    if {[catch {build_case $cases $dir {base result} $changes} message]} {
        failure $name "case cannot be built: $message"
        continue
    }
    set result [call qskew::check_result [file join $dir base] [file join $dir result]]
    lassign $result code output errors
    set errors [string trim [string map [list $work WORK_DIR] $errors]]
    if {[string match error:* $expected]} {
        check_error $name $expected $result
    } elseif {$expected eq "pass"} {
        if {$code == 0 && [string match "qskew::check_result: target TNS*" $output]} {
            pass $name $output
        } else {
            failure $name "expected exit 0 and a line beginning 'qskew::check_result: target TNS', got exit $code, '$output' '$errors'"
        }
    } elseif {![regexp {^fail:(\S+)$} $expected -> bars]} {
        failure $name "unknown outcome '$expected' in the table"
    } elseif {$code != 1 || $output ne ""} {
        failure $name "expected exit 1 naming $bars, got exit $code, '$output' '$errors'"
    } elseif {![regexp {^qskew::check_result: (.*)$} $errors -> reasons]} {
        failure $name "expected a message beginning 'qskew::check_result:', got '$errors'"
    } elseif {[set wrong [unmatched_reasons $reasons $bars]] ne ""} {
        failure $name "$wrong, in '$errors'"
    } else {
        pass $name "fails: $errors"
    }
}

# Broken bar cases, on the figures of the result check cases
set figures [file join $root tests cases check_result]
foreach fields [case_lines [file join $root tests cases broken_bars cases.txt]] {
    set changes [lassign $fields case expected]
    set name broken.$case
    set dir [file join $work broken [incr built]]
    if {[catch {build_case $figures $dir {base result} $changes} message]} {
        failure $name "case cannot be built: $message"
        continue
    }
    set result [call qskew::broken_bars [file join $dir base] [file join $dir result]]
    lassign $result code output errors
    set errors [string trim [string map [list $work WORK_DIR] $errors]]
    if {[string match error:* $expected]} {
        check_error $name $expected $result
    } elseif {$expected eq "none"} {
        if {$code == 0 && $output eq ""} {
            pass $name "nothing broken"
        } else {
            failure $name "expected exit 0 and no output, got exit $code, '$output' '$errors'"
        }
    } elseif {![regexp {^broken:(\S+)$} $expected -> bars]} {
        failure $name "unknown outcome '$expected' in the table"
    } elseif {$code != 0} {
        failure $name "expected exit 0 naming $bars, got exit $code, '$errors'"
    } elseif {[set wrong [unmatched_reasons $output $bars \n]] ne ""} {
        failure $name "$wrong, in '[string map {\n { | }} $output]'"
    } else {
        pass $name "broken: [string map {\n { | }} $output]"
    }
}

# Port budget cases
set cases [file join $root tests cases port_budget]
set number {[-+]?\d+(?:\.\d+)?}
foreach fields [case_lines [file join $cases cases.txt]] {
    set changes [lassign $fields case bound expected worst]
    set name ports.$case
    set dir [file join $work ports [incr built]]
    if {[catch {build_case $cases $dir {base result} $changes} message]} {
        failure $name "case cannot be built: $message"
        continue
    }
    set result [call qskew::port_budget_change [file join $dir base] [file join $dir result] $bound]
    lassign $result code output errors
    if {[string match error:* $expected]} {
        check_error $name $expected $result
        continue
    }
    if {$expected ni {within EXCEEDED} || ![string is double -strict $worst]} {
        failure $name "unknown outcome '$expected $worst' in the table"
        continue
    }
    set values [regexp -all -inline $number $output]
    set matched [lsearch -exact -all -inline [lmap value $values {expr {abs($value - $worst) < 0.0005}}] 1]
    set verdict_word [expr {[regexp {\mEXCEEDED\M} $output] ? "EXCEEDED" : [regexp {\mwithin\M} $output] ? "within" : ""}]
    if {$code != 0} {
        failure $name "expected $worst ps $expected, got exit $code: '[string trim $errors]'"
    } elseif {![llength $matched]} {
        failure $name "expected the worst change $worst ps in the line, got '$output'"
    } elseif {$verdict_word ne $expected} {
        failure $name "expected '$expected', got '$output'"
    } else {
        pass $name $output
    }
}

# Set keys of one figures file, adding those it lacks
proc set_figures {path settings} {
    set lines {}
    foreach line [split [string trimright [read_text $path] \n] \n] {
        set key [lindex [split $line] 0]
        if {[dict exists $settings $key]} {
            set line "$key [dict get $settings $key]"
            dict unset settings $key
        }
        lappend lines $line
    }
    dict for {key value} $settings {
        lappend lines "$key $value"
    }
    write_text $path "[join $lines \n]\n"
}

# Figure of one key in a figures file
proc figure_of {path key} {
    foreach line [split [read_text $path] \n] {
        if {[lindex [split $line] 0] eq $key} {
            return [lindex [split $line] 1]
        }
    }
    error "no $key in $path"
}

# Give every reference of a folder its late and early arrival, 1 ps either
# side of the midway figure
proc add_arrivals {folder} {
    foreach path [glob [file join $folder *.figures]] {
        set settings {}
        foreach line [split [read_text $path] \n] {
            if {[regexp {^port_reference_(\w+) (\S+)$} $line -> clock value]
                    && ![regexp {^(late|early|offset)_} $clock]} {
                dict set settings port_reference_late_$clock [format %.3f [expr {$value + 1.0}]]
                dict set settings port_reference_early_$clock [format %.3f [expr {$value - 1.0}]]
            }
        }
        set_figures $path $settings
    }
}

# Worst change and its two shares of a port-path line, as {change reference path}
proc port_shares {line} {
    set number {[-+]\d+\.\d}
    if {![regexp "held: ($number) ps \\(\[^;)\]*; reference ($number) ps, path ($number) ps\\)" $line -> change reference path]} {
        return ""
    }
    return [list $change $reference $path]
}

# Check one port-path line against hand-worked shares
proc check_shares {name line where expected} {
    set shares [port_shares $line]
    if {$shares eq ""} {
        failure $name "no 'held: CHANGE ps (...; reference R ps, path P ps)' in '$line'"
        return
    }
    set wrong {}
    foreach label {change reference path} got $shares want $expected {
        if {abs($got - $want) > 0.05} {
            lappend wrong "$label $got, not [format %+.1f $want]"
        }
    }
    if {[string first "($where;" $line] < 0} {
        lappend wrong "worst path is not '$where'"
    }
    if {[llength $wrong]} {
        failure $name "[join $wrong {, }] in '$line'"
    } else {
        pass $name $line
    }
}

# Port-path shares worked by hand. Both folders start from the port budget
# base with late and early reference arrivals. In func_slow the egress
# clock's reference arrives 2.0 ps later (late, and 1.0 ps midway) and its
# output setup path loses 1.0 ps with the budget following it. Holding the
# budget at the base's reference takes 2.0 ps more from that setup, so the
# worst change is -3.0 ps, -2.0 ps of it the reference's and -1.0 ps the
# path's own. In func_fast the core clock's early arrival is 1.5 ps later
# and its input hold path loses 0.5 ps. Moving the input budget back 1.5 ps
# earlier costs hold 1.5 ps more, so that case gives -2.0 ps, -1.5 ps and
# -0.5 ps.
set source [file join $root tests cases port_budget base]
set hand [file join $work ports_hand]
file mkdir $hand
set hand_cases {
    setup func_slow clk_egress_a late 2.0 port_output_setup_clk_egress_a -1.0 {-3.0 -2.0 -1.0} {output setup}
    hold  func_fast clk_core     early 1.5 port_input_hold_clk_core       -0.5 {-2.0 -1.5 -0.5} {input hold}
}
foreach {case scene clock arrival move key loss expected check} $hand_cases {
    set name ports.shares_$case
    set dir [file join $hand $case]
    if {[catch {
        file mkdir $dir
        file copy $source [file join $dir base]
        add_arrivals [file join $dir base]
        file copy [file join $dir base] [file join $dir result]
        set path [file join $dir result $scene.figures]
        set settings {}
        foreach reference [list port_reference_${arrival}_$clock port_reference_$clock] share [list $move [expr {$move / 2.0}]] {
            dict set settings $reference [format %.3f [expr {[figure_of $path $reference] + $share}]]
        }
        dict set settings $key [format %.3f [expr {[figure_of $path $key] + $loss}]]
        set_figures $path $settings
    } message]} {
        failure $name "case cannot be built: $message"
        continue
    }
    set result [call qskew::port_budget_change [file join $dir base] [file join $dir result] 5]
    lassign $result code output errors
    if {$code != 0} {
        failure $name "expected a line, got exit $code: '[string trim $errors]'"
        continue
    }
    check_shares $name $output "$scene $clock $check" $expected
}

# Bar table with the hand-worked setup case as the tool variant and the
# cancelled port budget case as the route pass's result, whose held change
# is 0.0 ps. The typical scenes get the clock-pin figures that the table
# lists.
set dir [file join $work bars_hand]
set name bars.tool_variant
if {[catch {
    file mkdir $dir
    file copy [file join $hand setup base] [file join $dir base]
    file copy [file join $hand setup result] [file join $dir tool]
    file copy [file join $root tests cases port_budget result] [file join $dir tool_route]
    add_arrivals [file join $dir tool_route]
    foreach path [glob [file join $dir * *_typical.figures]] {
        set_figures $path {clock_pin_slew_limit 60 clock_pin_slew_pins 40 clock_pin_slew_worst 41.200 clock_pin_slew_worst_pin u_reg/CLK}
    }
} message]} {
    failure $name "case cannot be built: $message"
} else {
    set result [call qskew::bar_table $dir [file join $dir bars.txt] 5]
    lassign $result code output errors
    if {$code != 0 || ![file exists [file join $dir bars.txt]]} {
        failure $name "no bar table, exit $code: '[string trim $errors]'"
    } else {
        set lines [split [string trimright [read_text [file join $dir bars.txt]] \n] \n]
        set tool_lines [lsearch -all -inline -glob $lines "tool variant, *"]
        set route_lines [lsearch -all -inline -glob $lines "worst port-path slack change*"]
        if {[llength $tool_lines] != 1} {
            failure $name "expected one line beginning 'tool variant, ', got [llength $tool_lines]"
        } else {
            check_shares $name [lindex $tool_lines 0] "func_slow clk_egress_a output setup" {-3.0 -2.0 -1.0}
        }
        set name bars.route_result
        if {[llength $route_lines] != 1} {
            failure $name "expected one line beginning 'worst port-path slack change', got [llength $route_lines]"
        } elseif {[set shares [port_shares [lindex $route_lines 0]]] eq ""} {
            failure $name "no shares in '[lindex $route_lines 0]'"
        } elseif {abs([lindex $shares 0]) > 0.05} {
            failure $name "expected the route result's held change +0.0 ps, got '[lindex $route_lines 0]'"
        } else {
            pass $name [lindex $route_lines 0]
        }
    }
}

# Slew and load of an edit against the clock limits of 60 ps and 40 fF: a net
# over a limit before the edit counts at the limit only if the edit makes it
# no worse
namespace eval qskew {}
source [file join $root tcl qskew export.tcl]
namespace eval ::qskew::snap_data {}
set ::qskew::snap_data::state [dict create limits {max_clock_slew 60 max_clock_cap 40}]
foreach {name after before expected} {
    limits.new_net_within     {new {51 28}}                 {}               {51 28}
    limits.new_net_over       {new {75 30}}                 {}               {75 30}
    limits.unloaded_leaf      {leaf {65 62} new {51 28}}    {leaf {70 85}}   {60 40}
    limits.leaf_made_worse    {leaf {72 90} new {51 28}}    {leaf {70 85}}   {72 90}
    limits.leaf_pushed_over   {leaf {62 41}}                {leaf {55 35}}   {62 41}
    limits.slew_only_better   {leaf {65 45}}                {leaf {70 38}}   {60 45}
} {
    set got [qskew::snap::edit_slew_cap $after $before]
    if {[lmap value $got {format %.1f $value}] eq [lmap value $expected {format %.1f $value}]} {
        pass $name "slew and load $got"
    } else {
        failure $name "expected $expected, got $got"
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed != 0}]
