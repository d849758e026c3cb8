# Written times in ps against the timer's own unit
#
# QSKEW_UNITS_CHECK names the step, with QSKEW_ODB, QSKEW_LIBERTY, QSKEW_SDC, QSKEW_RC and QSKEW_SCENE set:
#   spef      QSKEW_OUT: the placement estimate written as SPEF
#   figures   QSKEW_FIGURES, QSKEW_TARGETS: measured figures and target slacks against the timer
#   noise     QSKEW_SPEF, QSKEW_NOISE: every row of the noise step against the timer

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

proc fail {message} {
    puts "qskew-units-check: $message"
    exit 1
}

set step $::env(QSKEW_UNITS_CHECK)
set spef [expr {$step eq "noise" ? $::env(QSKEW_SPEF) : ""}]
qskew::load_scene -odb $::env(QSKEW_ODB) -liberty $::env(QSKEW_LIBERTY) -sdc $::env(QSKEW_SDC) \
    -scene $::env(QSKEW_SCENE) -rc $::env(QSKEW_RC) -pass [expr {$spef eq "" ? "tree" : "route"}] -spef $spef

if {$step eq "spef"} {
    estimate_parasitics -placement -spef_file $::env(QSKEW_OUT)
    puts "wrote $::env(QSKEW_OUT)"
    exit 0
}

# The case means something only where the timer works in ns
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp -line {^\s*time 1ns\s*$} $units]} {
    fail "the timer's time unit is not 1ns:\n$units"
}

# Figure of a report line, in the timer's unit
proc reported {command pattern} {
    sta::redirect_string_begin
    {*}$command -digits 6
    set text [sta::redirect_string_end]
    if {![regexp -- "$pattern (\\S+)" $text -> value] || ![string is double -strict $value]} {
        fail "cannot read '$pattern' from: $text"
    }
    return $value
}

set errors 0
set compared 0

# Compare a written ps figure with a timer figure in ns
proc compare {what written ns} {
    global errors compared
    incr compared
    if {![string is double -strict $written]} {
        puts "$what: written '$written' is not a number"
        incr errors
        return
    }
    set expected [expr {1000.0 * $ns}]
    if {abs($written - $expected) > 0.002} {
        puts "$what: written $written, the timer gives $ns ns, so [format %.3f $expected] ps"
        incr errors
    }
}

# Key and value lines of a file
proc read_pairs {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set pairs [dict create]
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] >= 2 && [string index $line 0] ne "#"} {
            dict set pairs [lindex $words 0] [lrange $words 1 end]
        }
    }
    close $channel
    return $pairs
}

if {$step eq "figures"} {
    set figures [read_pairs $::env(QSKEW_FIGURES)]
    foreach {key command pattern} {
        setup_wns {report_worst_slack -max} {worst slack max}
        setup_tns {report_tns -max} {tns max}
        hold_wns {report_worst_slack -min} {worst slack min}
        hold_tns {report_tns -min} {tns min}
    } {
        if {![dict exists $figures $key]} {
            fail "$::env(QSKEW_FIGURES) has no $key"
        }
        set value [dict get $figures $key]
        set ns [reported $command $pattern]
        compare $key $value $ns
        puts "$key $value ps, timer $ns ns"
    }

    # Clock gates as the Liberty text marks them, each with its enable a target
    set marked {}
    foreach path $::env(QSKEW_LIBERTY) {
        set channel [open $path r]
        set cell ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set cell $name
            } elseif {$cell ne "" && [string match "*clock_gating_integrated_cell*" $line]} {
                lappend marked $cell
            }
        }
        close $channel
    }
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $marked} {
            lappend gates [$inst getName]
        }
    }
    if {![llength $gates]} {
        fail "the block has no clock gate"
    }
    if {[dict get $figures gate_enables] != [llength $gates]} {
        puts "gate_enables [dict get $figures gate_enables], but the Liberty marks [llength $gates] instances as clock gates"
        incr errors
    }

    # Every target slack, and the target TNS from them
    set targets [read_pairs $::env(QSKEW_TARGETS)]
    if {[dict size $targets] != [dict get $figures target_endpoints]} {
        puts "[dict size $targets] target slacks written for [dict get $figures target_endpoints] target endpoints"
        incr errors
    }
    set sum 0.0
    set worst ""
    dict for {name value} $targets {
        set pin [get_pins $name]
        set ns [get_property $pin slack_max]
        compare "target $name" $value $ns
        if {$worst eq "" || $ns < $worst} {
            set worst $ns
        }
        if {$ns < 0} {
            set sum [expr {$sum + $ns}]
        }
    }
    foreach gate $gates {
        set found 0
        dict for {name value} $targets {
            if {[string first "[string map {\\ {}} $gate]/" $name] == 0} {
                set found 1
            }
        }
        if {!$found} {
            puts "no target slack of clock gate $gate"
            incr errors
        }
    }
    compare target_tns [dict get $figures target_tns] $sum
    compare target_wns [dict get $figures target_wns] $worst
    puts "target_tns [dict get $figures target_tns] ps over [dict size $targets] targets, [llength $gates] clock gates"

    # Worst clock-pin slew at typical
    if {[dict exists $figures clock_pin_slew_worst_pin]} {
        set name [lindex [lindex [dict get $figures clock_pin_slew_worst_pin] 0] 0]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [sta::find_pin [string map {\\ {}} $name]]
        }
        if {$pin eq "NULL"} {
            fail "the timer has no pin $name"
        }
        set ns [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        compare clock_pin_slew_worst [dict get $figures clock_pin_slew_worst] $ns
        puts "clock_pin_slew_worst [dict get $figures clock_pin_slew_worst] ps, timer $ns ns"
    }
}

if {$step eq "noise"} {
    set rows [read_pairs $::env(QSKEW_NOISE)]
    set channel [open $::env(QSKEW_NOISE) r]
    set header [gets $channel]
    close $channel
    if {![string match "*, ps)" $header]} {
        puts "the noise table's header does not give ps: $header"
        incr errors
    }
    set endpoints [llength [sta::endpoints]]
    if {[dict size $rows] != $endpoints} {
        puts "[dict size $rows] rows for $endpoints endpoints"
        incr errors
    }
    dict for {name values} $rows {
        lassign $values setup hold
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [get_ports $name]
        }
        foreach check {setup hold} written [list $setup $hold] property {slack_max slack_min} {
            set ns [get_property $pin $property]
            if {$written eq "-" || [string match *INF* $ns]} {
                if {$written ne "-" || ![string match *INF* $ns]} {
                    puts "$name $check: written $written, timer $ns"
                    incr errors
                }
                continue
            }
            compare "$name $check" $written $ns
        }
    }
    puts "[dict size $rows] noise rows"
}

if {!$compared} {
    fail "no figure was compared"
}
if {$errors} {
    fail "$errors of $compared figures are not the timer's ns times 1000"
}
puts "$compared figures equal the timer's ns times 1000"
exit 0
