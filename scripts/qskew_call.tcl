# Call one quinag-skew procedure from the shell
set here [file dirname [file normalize [info script]]]
source [file join $here .. tcl qskew qskew.tcl]
foreach part {reference report} {
  source [file join $here .. tcl qskew $part.tcl]
}
if {[catch {puts [{*}$argv]} message]} {
  puts stderr $message
  exit 1
}
