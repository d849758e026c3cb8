# quinag-skew change list apply
# Usage: QSKEW_ODB (input), QSKEW_CHANGES and QSKEW_OUT (output database) set, with QSKEW_BUFFERS (the clock
# buffer list, needed by inserts and resizes), QSKEW_GATES (the gate list, needed by gate resizes), QSKEW_MAX_DISPLACEMENT (um), QSKEW_EDITED (list of edited
# instances) and QSKEW_REJECTED (exclude records of the records it rejects) optional, then openroad -exit -no_init scripts/qskew_apply.tcl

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
    set input [env_required QSKEW_ODB]
    read_db $input

    set arguments [list -changes [env_required QSKEW_CHANGES] -out [env_required QSKEW_OUT] -input $input]
    if {[env_or QSKEW_MAX_DISPLACEMENT ""] ne ""} {
        lappend arguments -max_displacement [env_or QSKEW_MAX_DISPLACEMENT ""]
    }
    if {[env_or QSKEW_EDITED ""] ne ""} {
        lappend arguments -edited [env_or QSKEW_EDITED ""]
    }
    if {[env_or QSKEW_BUFFERS ""] ne ""} {
        lappend arguments -buffers [env_or QSKEW_BUFFERS ""]
    }
    if {[env_or QSKEW_GATES ""] ne ""} {
        lappend arguments -gates [env_or QSKEW_GATES ""]
    }
    if {[env_or QSKEW_REJECTED ""] ne ""} {
        file delete -force [env_or QSKEW_REJECTED ""]
        lappend arguments -rejected [env_or QSKEW_REJECTED ""]
    }
    qskew::apply {*}$arguments
} message]} {
    puts stderr "qskew_apply: $message"
    exit 1
}
exit 0
