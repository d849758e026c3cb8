# Judging and tabulating measured figures

namespace eval qskew {}

# Read every SCENE.figures file of a folder into {scene {key value ...}}
proc qskew::read_figures {dir} {
  set scenes [dict create]
  set files [lsort [glob -nocomplain -directory $dir *.figures]]
  if {![llength $files]} { error "qskew: no figures in $dir" }
  foreach path $files {
    set input [open $path r]
    set figures [dict create]
    while {[gets $input line] >= 0} {
      if {[llength $line] != 2} { close $input; error "qskew: $path: unparsed line '$line'" }
      dict set figures {*}$line
    }
    close $input
    foreach key {scene target_tns setup_wns hold_violations clock_slew_violations clock_capacitance_violations cell_area} {
      if {![dict exists $figures $key]} { error "qskew: $path has no $key" }
    }
    dict set scenes [dict get $figures scene] $figures
  }
  return $scenes
}

proc qskew::timed_scenes {scenes} {
  return [lsearch -all -inline -not [lsort [dict keys $scenes]] *_typical]
}

# Sum of target TNS over the slow scenes
proc qskew::target_tns {scenes} {
  set total 0.0
  foreach scene [qskew::timed_scenes $scenes] {
    if {[string match *_slow $scene]} {
      set total [expr {$total + [dict get $scenes $scene target_tns]}]
    }
  }
  return $total
}

# Keep an edited result only if no bar figure got worse than at the start
proc qskew::judge {start_dir edited_dir} {
  set start [qskew::read_figures $start_dir]
  set edited [qskew::read_figures $edited_dir]
  set reasons {}
  foreach scene [qskew::timed_scenes $start] {
    if {![dict exists $edited $scene]} { error "qskew::judge: $edited_dir has no scene $scene" }
    set before [dict get $start $scene]
    set after [dict get $edited $scene]
    if {[dict get $after setup_wns] < [dict get $before setup_wns]} {
      lappend reasons "$scene WNS [dict get $before setup_wns] -> [dict get $after setup_wns]"
    }
    foreach key {hold_violations clock_slew_violations clock_capacitance_violations} {
      if {[dict get $after $key] > [dict get $before $key]} {
        lappend reasons "$scene $key [dict get $before $key] -> [dict get $after $key]"
      }
    }
  }
  set before [qskew::target_tns $start]
  set after [qskew::target_tns $edited]
  if {$after < $before} {
    lappend reasons "target TNS [format %.1f $before] -> [format %.1f $after]"
  }
  if {[llength $reasons]} {
    return "reject: [join $reasons {; }]"
  }
  return "keep: target TNS [format %.1f $before] -> [format %.1f $after]"
}

# Table of the bar figures of base, tool and tool_route, with the verdicts
proc qskew::bar_table {dir out} {
  set variants {base tool tool_route}
  foreach variant $variants {
    set data($variant) [qskew::read_figures [file join $dir $variant]]
  }
  set lines {}
  lappend lines [format "%-28s %14s %14s %14s" figure {*}$variants]
  foreach scene [qskew::timed_scenes $data(base)] {
    foreach key {target_tns target_failing setup_wns setup_tns hold_wns hold_violations clock_slew_violations clock_capacitance_violations} {
      set row [format "%-28s" "$scene $key"]
      foreach variant $variants {
        append row [format " %14s" [dict get $data($variant) $scene $key]]
      }
      lappend lines $row
    }
  }
  set scene [lindex [qskew::timed_scenes $data(base)] 0]
  set row [format "%-28s" "cell_area"]
  foreach variant $variants { append row [format " %14s" [dict get $data($variant) $scene cell_area]] }
  lappend lines $row

  # Bars against the baseline
  set base_tns [qskew::target_tns $data(base)]
  set result_tns [qskew::target_tns $data(tool_route)]
  lappend lines ""
  if {$base_tns < 0} {
    set ratio [expr {$result_tns / $base_tns}]
    lappend lines [format "target TNS, slow scenes: base %.1f, result %.1f, %.1f%% of base (bar: 40%% at most) %s" \
      $base_tns $result_tns [expr {100 * $ratio}] [expr {$ratio <= 0.4 ? "met" : "NOT MET"}]]
  } else {
    lappend lines [format "target TNS, slow scenes: base %.1f, result %.1f (no target endpoint fails in the base, so the bar does not apply)" \
      $base_tns $result_tns]
  }
  set worst_base ""
  set worst_result ""
  set hold 0
  set clock 0
  foreach scene [qskew::timed_scenes $data(base)] {
    set value [dict get $data(base) $scene setup_wns]
    if {$worst_base eq "" || $value < $worst_base} { set worst_base $value }
    set value [dict get $data(tool_route) $scene setup_wns]
    if {$worst_result eq "" || $value < $worst_result} { set worst_result $value }
    incr hold [dict get $data(tool_route) $scene hold_violations]
    incr clock [expr {[dict get $data(tool_route) $scene clock_slew_violations] + [dict get $data(tool_route) $scene clock_capacitance_violations]}]
  }
  lappend lines [format "block WNS: base %.1f, result %.1f %s" $worst_base $worst_result [expr {$worst_result >= $worst_base ? "met" : "NOT MET"}]]
  lappend lines "hold violations over all scenes of the result: $hold [expr {$hold == 0 ? {met} : {NOT MET}}]"
  lappend lines "clock-net slew and capacitance violations of the result: $clock [expr {$clock == 0 ? {met} : {NOT MET}}]"
  set area_base [dict get $data(base) $scene cell_area]
  set area_result [dict get $data(tool_route) $scene cell_area]
  set growth [expr {100.0 * ($area_result - $area_base) / $area_base}]
  lappend lines [format "cell area: base %.2f, result %.2f, %+.2f%% (bar: +2%% at most) %s" $area_base $area_result $growth [expr {$growth <= 2.0 ? "met" : "NOT MET"}]]

  set output [open $out w]
  puts $output [join $lines "\n"]
  close $output
  return $out
}

# Predicted against re-timed setup slack of the target endpoints in one scene
proc qskew::compare_predict {predict scene targets} {
  set predicted [dict create]
  set input [open $predict r]
  while {[gets $input line] >= 0} {
    # Skip endpoints that have no setup check in the scene ("-")
    if {[lindex $line 0] eq "predict" && [lindex $line 2] eq $scene && [lindex $line 5] ne "-"} {
      dict set predicted [lindex $line 1] [lindex $line 5]
    }
  }
  close $input
  set count 0
  set total 0.0
  set worst 0.0
  set worst_pin ""
  set input [open $targets r]
  while {[gets $input line] >= 0} {
    if {[llength $line] != 2} { close $input; error "qskew::compare_predict: $targets: unparsed line '$line'" }
    lassign $line pin slack
    if {![dict exists $predicted $pin]} continue
    set error [expr {$slack - [dict get $predicted $pin]}]
    incr count
    set total [expr {$total + abs($error)}]
    if {abs($error) > abs($worst)} { set worst $error; set worst_pin $pin }
  }
  close $input
  if {!$count} { return "no predicted target endpoint of $scene was re-timed" }
  return [format "%d target endpoints of %s: mean error %.1f ps, largest %+.1f ps at %s" \
    $count $scene [expr {$total / $count}] $worst $worst_pin]
}
