# quinag-skew Tcl layer
apply {{dir} {
    foreach part {common export merge apply ports} {
        uplevel #0 [list source [file join $dir $part.tcl]]
    }
}} [file dirname [file normalize [info script]]]
package provide qskew 1.0
