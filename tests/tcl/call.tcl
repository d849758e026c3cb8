# Call one quinag-skew procedure from the shell
source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]
if {[catch {{*}$argv} message]} {
    puts stderr $message
    exit 1
}
