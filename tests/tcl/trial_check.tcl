# Trial edits against a full estimate
# Usage: QSKEW_ODB, QSKEW_LIBERTY, QSKEW_SDC, QSKEW_SCENE, QSKEW_RC, QSKEW_LIMITS, QSKEW_BUFFERS and QSKEW_OUT set, then openroad -exit -no_init trial_check.tcl

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "  FAIL $message"
    incr failures
}

# Database identity of a pin, whichever way its name is escaped
proc pin_key {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [set iterm [sta::sta_to_db_pin $pin]] eq "NULL"} {
        error "$name is not a pin of the design"
    }
    return [$iterm getId]
}

proc all_arrivals {} {
    upvar #0 ::qskew::snap_data::sink sink
    global pin_names
    set found {}
    foreach pin [lsort [array names sink]] {
        set time [qskew::snap::arrival $pin]
        if {$time ne ""} {
            set key [pin_key $pin]
            dict set found $key $time
            set pin_names($key) $pin
        }
    }
    return $found
}

proc compare {label expected actual} {
    set worst 0.0
    set where ""
    dict for {key time} $expected {
        set difference [expr {abs($time - [dict get $actual $key])}]
        if {$difference > $worst} {
            set worst $difference
            set where $::pin_names($key)
        }
    }
    if {$worst > 0.01} {
        fail "$label: $where is off by [format %.3f $worst] ps"
    }
    return $worst
}

# Measure as the export does, then check each edit again with every net estimated afresh
rename qskew::snap::measure_edits qskew::snap::measure_by_trial
proc qskew::snap::measure_edits {} {
    upvar #0 ::qskew::snap_data::state state
    qskew::snap::measure_by_trial
    foreach edit [dict get $state edits] result [dict get $state results] {
        set id [dict get $edit id]
        set pin [dict get $edit sink]
        estimate_parasitics -placement
        set base [all_arrivals]
        set undo [qskew::snap::trial_apply [dict get $edit records]]
        set incremental [all_arrivals]
        estimate_parasitics -placement
        set full [all_arrivals]
        set worst [compare "edit $id applied" $full $incremental]
        set key [pin_key $pin]
        set own [expr {[dict get $full $key] - [dict get $base $key]}]
        if {abs($own - [dict get $result own]) > 0.01} {
            fail "edit $id: recorded shift [dict get $result own] ps, full estimate gives $own ps"
        }
        set sides [dict get $result sides]
        foreach entry [qskew::snap::side_sets $edit] {
            lassign $entry name pins ancestors
            set total 0.0
            foreach member $pins {
                set key [pin_key $member]
                set total [expr {$total + [dict get $full $key] - [dict get $base $key]}]
            }
            set shift [expr {$total / [llength $pins]}]
            foreach ancestor $ancestors {
                if {[dict exists $sides $ancestor]} {
                    set shift [expr {$shift - [dict get $sides $ancestor]}]
                }
            }
            if {![dict exists $sides $name] || abs($shift - [dict get $sides $name]) > 0.01} {
                fail "edit $id: side shift on $name is [expr {[dict exists $sides $name] ? [dict get $sides $name] : {missing}}], a full estimate gives $shift ps"
            }
        }
        qskew::snap::trial_undo $undo
        set after [all_arrivals]
        compare "edit $id undone" $base $after
        puts "  edit $id ([lindex [dict get $edit records] 0 0], [dict get $edit steps] steps at $pin): shift [format %.3f $own] ps, trial within [format %.4f $worst] ps of a full estimate"
    }
}

lassign [split $env(QSKEW_SCENE)] name mode corner role
qskew::load_scene -odb $env(QSKEW_ODB) -liberty $env(QSKEW_LIBERTY) -sdc $env(QSKEW_SDC) \
    -scene $env(QSKEW_SCENE) -rc $env(QSKEW_RC) -pass tree
qskew::export -out $env(QSKEW_OUT) -pass tree -scenes [list $env(QSKEW_SCENE)] -limits $env(QSKEW_LIMITS) \
    -buffers $env(QSKEW_BUFFERS) -halo $env(QSKEW_HALO)
if {$failures} {
    puts "  $failures trial problems"
    exit 1
}
puts "  every trial matches a full estimate and is undone exactly"
