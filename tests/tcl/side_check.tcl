# Side shifts of the export's edits
# Usage: QSKEW_SIDE_CHECK (own or retimed), with the variables of trial_check.tcl, then openroad -exit -no_init side_check.tcl

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "  FAIL $message"
    incr failures
}

# Allowed error of a recorded side shift at one sink, in ps
# A side shift is the mean over a sample of the net's sinks, and sinks on one leaf differ by their wires (by under 1 ps on the tiny block).
set tolerance 2.0

# Database identity of a pin, whichever way its name is escaped
proc pin_key {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return ""
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    return [$iterm getId]
}

# Pins that move with an edited sink: the sink, and every clock sink behind it when it is a clock gate
proc moving_keys {name} {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set keys [list [$iterm getId]]
    set inst [$iterm getInst]
    if {![get_property [sta::find_instance [$inst getName]] is_clock_gate]} {
        return $keys
    }
    set queue {}
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set load [$term getInst]
            set sta_load [sta::find_instance [$load getName]]
            set passes [expr {![[$load getMaster] isBlock] && $sta_load ne "NULL"
                && ([get_property $sta_load is_buffer] || [get_property $sta_load is_inverter]
                    || [get_property $sta_load is_clock_gate])}]
            if {!$passes || [get_property $sta_load is_clock_gate]} {
                lappend keys [$term getId]
            }
            if {$passes} {
                foreach out [$load getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $keys
}

proc edit_label {edit} {
    return "edit [dict get $edit id] ([dict get $edit kind], [dict get $edit steps] steps at [dict get $edit sink])"
}

# No sample of a side shift may hold a pin that moves with the edit itself
proc check_own {} {
    upvar #0 ::qskew::snap_data::state state
    set sampled 0
    foreach edit [dict get $state edits] {
        set moving [moving_keys [dict get $edit sink]]
        foreach entry [qskew::snap::side_sets $edit] {
            lassign $entry name pins
            foreach pin $pins {
                incr sampled
                set key [pin_key $pin]
                if {$key eq ""} {
                    fail "[edit_label $edit]: side sample pin $pin of $name is not in the design"
                } elseif {$key in $moving} {
                    fail "[edit_label $edit]: side sample of $name holds $pin, which moves with the edit"
                }
            }
        }
    }
    if {!$sampled} {
        fail "no edit has a side sample, so nothing was checked"
    }
    puts "  [llength [dict get $state edits]] edits, $sampled side sample pins checked against the pins that move with their edit"
}

# Arrival of every clock sink, by database identity
proc sink_arrivals {} {
    upvar #0 ::qskew::snap_data::sink sink
    set found {}
    foreach pin [array names sink] {
        set time [qskew::snap::arrival $pin]
        set key [pin_key $pin]
        if {$key eq ""} {
            error "sink $pin is not in the design"
        }
        if {$time ne ""} {
            dict set found $key [list $pin $time]
        }
    }
    return $found
}

# Sum of the side shifts recorded on a sink's net and the nets above it
proc predicted_shift {sides net_name} {
    upvar #0 ::qskew::snap_data::net net
    set total 0.0
    while {$net_name ne ""} {
        if {[dict exists $sides $net_name]} {
            set total [expr {$total + [dict get $sides $net_name]}]
        }
        set net_name [dict get $net($net_name) parent]
    }
    return $total
}

# Every other sink must move as the side records of the edit say, within the tolerance
proc check_retimed {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::sink sink
    set compared 0
    set worst_all 0.0
    foreach edit [dict get $state edits] result [dict get $state results] {
        set moving [moving_keys [dict get $edit sink]]
        set sides [dict get $result sides]
        estimate_parasitics -placement
        set before [sink_arrivals]
        set undo [qskew::snap::trial_apply [dict get $edit records]]
        estimate_parasitics -placement
        set after [sink_arrivals]
        qskew::snap::trial_undo $undo

        set worst 0.0
        set where ""
        dict for {key entry} $before {
            lassign $entry pin time
            if {$key in $moving || ![dict exists $after $key]} {
                continue
            }
            incr compared
            set moved [expr {[lindex [dict get $after $key] 1] - $time}]
            set predicted [predicted_shift $sides [dict get $sink($pin) net]]
            set error [expr {$moved - $predicted}]
            if {abs($error) > abs($worst)} {
                set worst $error
                set where [format "%s moved %.3f ps, the side records give %.3f ps" $pin $moved $predicted]
            }
        }
        if {abs($worst) > $::tolerance} {
            fail "[edit_label $edit]: $where"
        }
        if {abs($worst) > abs($worst_all)} {
            set worst_all $worst
        }
    }
    qskew::snap::pool_clear
    if {!$compared} {
        fail "no sink shift was compared"
    }
    puts [format "  %d sink shifts compared, worst error %.3f ps against %.1f ps allowed" $compared $worst_all $::tolerance]
}

# Run the export, then check its edits in the same session
set side_check $env(QSKEW_SIDE_CHECK)
if {$side_check ni {own retimed}} {
    error "QSKEW_SIDE_CHECK must be own or retimed, not '$side_check'"
}
rename qskew::snap::measure_edits qskew::snap::measure_by_trial
proc qskew::snap::measure_edits {} {
    qskew::snap::measure_by_trial
    check_$::side_check
}

qskew::load_scene -odb $env(QSKEW_ODB) -liberty $env(QSKEW_LIBERTY) -sdc $env(QSKEW_SDC) \
    -scene $env(QSKEW_SCENE) -rc $env(QSKEW_RC) -pass tree
qskew::export -out $env(QSKEW_OUT) -pass tree -scenes [list $env(QSKEW_SCENE)] -limits $env(QSKEW_LIMITS) \
    -buffers $env(QSKEW_BUFFERS) -halo $env(QSKEW_HALO)
if {$failures} {
    puts "  $failures side shift problems"
    exit 1
}
puts "  side shifts hold in the $side_check check"
