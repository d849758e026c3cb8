# quinag-skew export of one scene
# Usage: QSKEW_ODB, QSKEW_LIBERTY (the corner's files), QSKEW_SDC, QSKEW_SCENE ("NAME MODE CORNER ROLE"), QSKEW_PASS, QSKEW_RC, QSKEW_LIMITS and QSKEW_OUT set, with QSKEW_SPEF, QSKEW_BUFFERS, QSKEW_GATES, QSKEW_NODES, QSKEW_HALO, QSKEW_DERATES, QSKEW_TAP_RADIUS, QSKEW_MAX_CLOCK_FANOUT, QSKEW_MAX_DISPLACEMENT, QSKEW_MAX_SINK_EDITS and QSKEW_SDC_VARS optional, then openroad -exit -no_init scripts/qskew_export.tcl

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
    source [file join [file dirname [file normalize [info script]]] .. tcl qskew qskew.tcl]
    set started [clock milliseconds]

    set scene [env_required QSKEW_SCENE]
    set pass [env_required QSKEW_PASS]
    qskew::load_scene -odb [env_required QSKEW_ODB] -liberty [env_required QSKEW_LIBERTY] \
        -sdc [env_required QSKEW_SDC] -scene $scene -rc [env_required QSKEW_RC] -pass $pass \
        -spef [env_or QSKEW_SPEF ""] -sdc_vars [env_or QSKEW_SDC_VARS ""]
    puts "qskew_export: loaded [lindex $scene 0] in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

    set arguments [list -out [env_required QSKEW_OUT] -pass $pass -scenes [list $scene] \
        -limits [env_required QSKEW_LIMITS]]
    foreach {variable option} {QSKEW_BUFFERS -buffers QSKEW_GATES -gates QSKEW_NODES -nodes QSKEW_HALO -halo QSKEW_DERATES -derates QSKEW_TAP_RADIUS -tap_radius
        QSKEW_MAX_CLOCK_FANOUT -max_fanout QSKEW_MAX_DISPLACEMENT -max_displacement QSKEW_MAX_SINK_EDITS -max_sink_edits} {
        if {[env_or $variable ""] ne ""} {
            lappend arguments $option [env_or $variable ""]
        }
    }
    qskew::export {*}$arguments
} message]} {
    puts stderr "qskew_export: $message"
    exit 1
}
exit 0
