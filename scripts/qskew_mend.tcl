# quinag-skew clock-net mending of one scene
# Usage: QSKEW_ODB, QSKEW_LIBERTY (the corner's files), QSKEW_SDC, QSKEW_RC, QSKEW_SCENE ("NAME MODE CORNER ROLE") and QSKEW_OUT (the change list) set, QSKEW_MAX_CLOCK_SLEW set for a typical scene, with QSKEW_SPEF, QSKEW_PRIOR, QSKEW_SNAPSHOT (a merged snapshot of the same database, whose arcs the mend keeps), QSKEW_BUFFERS, QSKEW_HALO, QSKEW_MAX_DISPLACEMENT and QSKEW_SDC_VARS optional, then openroad -exit -no_init scripts/qskew_mend.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc env_required {name} {
    set value [env_or $name ""]
    if {$value eq ""} {
        error "$name is not set"
    }
    return $value
}

if {[catch {
    set here [file dirname [file normalize [info script]]]
    source [file join $here .. tcl qskew qskew.tcl]
    source [file join $here .. tcl qskew measure.tcl]
    source [file join $here .. tcl qskew mend.tcl]
    set started [clock milliseconds]

    # Load the scene, on extracted parasitics where they are given
    set scene [env_required QSKEW_SCENE]
    set spef [env_or QSKEW_SPEF ""]
    qskew::load_scene -odb [env_required QSKEW_ODB] -liberty [env_required QSKEW_LIBERTY] \
        -sdc [env_required QSKEW_SDC] -scene $scene -rc [env_required QSKEW_RC] \
        -pass [expr {$spef eq "" ? "tree" : "route"}] -spef $spef -sdc_vars [env_or QSKEW_SDC_VARS ""]
    puts "qskew_mend: loaded [lindex $scene 0] in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

    set arguments [list -out [env_required QSKEW_OUT]]
    foreach {variable option} {QSKEW_BUFFERS -buffers QSKEW_HALO -halo QSKEW_MAX_DISPLACEMENT -max_displacement QSKEW_PRIOR -prior QSKEW_SNAPSHOT -snapshot} {
        if {[env_or $variable ""] ne ""} {
            lappend arguments $option [env_or $variable ""]
        }
    }

    # Hold clock pins to their own slew limit at typical, where signoff checks it
    if {[lindex $scene 3] eq "typical"} {
        lappend arguments -max_clock_slew [env_required QSKEW_MAX_CLOCK_SLEW]
    }
    set result [qskew::mend_clock_nets {*}$arguments]
    puts "qskew_mend: [dict get $result mended] violations mended, [dict get $result unmended] unmended,\
        in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
} message]} {
    puts stderr "qskew_mend: $message"
    exit 1
}
exit 0
