# Pass reference from a start snapshot

namespace eval qskew {}

# Write the floors of every endpoint that has an arc, from a merged snapshot
proc qskew::write_reference {snapshot reference} {
  set input [open $snapshot r]
  set header [gets $input]
  if {[lindex $header 0] ne "qskew-snapshot" || [lindex $header 1] ne "1" || [llength $header] != 5} {
    close $input
    error "qskew::write_reference: $snapshot:1: not a version 1 snapshot"
  }
  lassign $header - - block - pass

  set pins [dict create]
  set worst [dict create]
  set line_number 1
  while {[gets $input line] >= 0} {
    incr line_number
    set kind [lindex $line 0]
    if {$kind eq "endpoint"} {
      if {[llength $line] != 6} { error "qskew::write_reference: $snapshot:$line_number: bad endpoint record" }
      dict set pins [lindex $line 1] [lindex $line 2]
    } elseif {$kind eq "arc"} {
      if {[llength $line] != 8} { error "qskew::write_reference: $snapshot:$line_number: bad arc record" }
      lassign $line - scene check - endpoint slack
      set key [list $endpoint $scene $check]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  close $input

  # Collect both checks of each endpoint and scene
  set floors [dict create]
  dict for {key slack} $worst {
    lassign $key endpoint scene check
    if {![dict exists $pins $endpoint]} { error "qskew::write_reference: arc names undeclared endpoint $endpoint" }
    set pin [dict get $pins $endpoint]
    if {![dict exists $floors [list $pin $scene]]} {
      dict set floors [list $pin $scene] [dict create setup - hold -]
    }
    dict set floors [list $pin $scene] $check $slack
  }

  set temporary $reference.part
  set output [open $temporary w]
  puts $output "qskew-reference 1 $block $pass"
  foreach key [lsort [dict keys $floors]] {
    lassign $key pin scene
    set entry [dict get $floors $key]
    puts $output "floor $pin $scene [dict get $entry setup] [dict get $entry hold]"
  }
  close $output
  file rename -force $temporary $reference
  return [dict size $floors]
}
