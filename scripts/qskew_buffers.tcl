# quinag-skew clock buffer list
# Usage: QSKEW_ODB, QSKEW_LIBERTY (one corner's files) and QSKEW_DONT_USE (the flow's dont-use patterns) set,
# with QSKEW_BUFFERS and QSKEW_GATES (cells to narrow the two lists to) optional, then openroad -exit -no_init scripts/qskew_buffers.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. tcl qskew qskew.tcl]
    foreach file [env_or QSKEW_LIBERTY ""] {
        read_liberty $file
    }
    read_db [env_or QSKEW_ODB ""]
    set cells [qskew::clock_buffer_cells [env_or QSKEW_DONT_USE ""] [env_or QSKEW_BUFFERS ""]]
    puts "qskew_buffers: [llength $cells] clock buffers"
    puts "buffers [join $cells { }]"
    set gates [qskew::clock_gate_cells [env_or QSKEW_DONT_USE ""] [env_or QSKEW_GATES ""]]
    puts "qskew_buffers: [llength $gates] clock-gate cells"
    puts "gates [join $gates { }]"
} message]} {
    puts stderr "qskew_buffers: $message"
    exit 1
}
exit 0
