# Judging and tabulating measured figures

namespace eval qskew {}

# The figures the judge compares in every timed scene: setup WNS where it is
# negative, and counts that must not rise
set qskew::judge_counts {
  setup_violations hold_violations clock_slew_violations clock_capacitance_violations
  max_slew_violations max_capacitance_violations max_fanout_violations
}

# The count the judge compares in every typical scene
set qskew::typical_counts {clock_pin_slew_violations}

# Read every SCENE.figures file of a folder into {scene {key value ...}}, and
# with paths_var, {scene path} into that variable. Every key the judge uses
# must be there, as a number.
proc qskew::read_figures {dir {paths_var ""}} {
  if {$paths_var ne ""} { upvar $paths_var paths }
  set paths [dict create]
  set scenes [dict create]
  set files [lsort [glob -nocomplain -directory $dir *.figures]]
  if {![llength $files]} { error "qskew: no figures in $dir" }
  foreach path $files {
    set input [open $path r]
    set figures [dict create]
    while {[gets $input line] >= 0} {
      if {[catch {llength $line} count] || $count != 2} { close $input; error "qskew: $path: unparsed line '$line'" }
      if {[dict exists $figures [lindex $line 0]]} { close $input; error "qskew: $path: [lindex $line 0] given twice" }
      dict set figures {*}$line
    }
    close $input
    if {![dict exists $figures scene]} { error "qskew: $path has no scene" }
    set scene [dict get $figures scene]
    if {[dict exists $paths $scene]} { error "qskew: $path and [dict get $paths $scene] are both scene $scene" }
    qskew::require_figures $path $figures [list target_tns setup_wns {*}$qskew::judge_counts]
    if {[string match *_typical $scene]} {
      qskew::require_figures $path $figures $qskew::typical_counts
    }
    dict set scenes $scene $figures
    dict set paths $scene $path
  }
  return $scenes
}

# Raise an error naming the file unless every key is there as a number
proc qskew::require_figures {path figures keys} {
  foreach key $keys {
    if {![dict exists $figures $key]} { error "qskew: $path has no $key" }
    if {![string is double -strict [dict get $figures $key]]} {
      error "qskew: $path: $key '[dict get $figures $key]' is not a number"
    }
  }
}

proc qskew::timed_scenes {scenes} {
  return [lsearch -all -inline -not [lsort [dict keys $scenes]] *_typical]
}

# Typical scenes of a folder's figures, at least one
proc qskew::typical_scenes {scenes dir} {
  set typical [lsearch -all -inline [lsort [dict keys $scenes]] *_typical]
  if {![llength $typical]} { error "qskew: $dir has no typical scene, so the clock-pin slew is not measured" }
  return $typical
}

# Sum of target TNS over the slow scenes, or over those of names
proc qskew::target_tns {scenes {names ""}} {
  if {$names eq ""} { set names [qskew::timed_scenes $scenes] }
  set total 0.0
  foreach scene $names {
    if {[string match *_slow $scene]} {
      set total [expr {$total + [dict get $scenes $scene target_tns]}]
    }
  }
  return $total
}

# Figures are written to 0.001 ps; compare them, and sums of them, there
proc qskew::milli {value} {
  return [expr {round($value * 1000.0)}]
}

# Keep an edited result only if no bar got worse than at the start: target
# TNS over the slow scenes, setup and hold WNS in each timed scene where the
# edited value is negative, the violation counts of each timed scene, the
# clock pins over the slew limit in each typical scene, and, given a limit
# (um2), the cell area
proc qskew::judge {start_dir edited_dir {area_limit ""}} {
  if {$area_limit ne "" && (![string is double -strict $area_limit] || $area_limit <= 0)} {
    error "qskew::judge: area limit '$area_limit' is not a number of um2"
  }
  set start [qskew::read_figures $start_dir]
  set edited [qskew::read_figures $edited_dir]
  foreach scene [lsort [dict keys $start]] {
    if {![dict exists $edited $scene]} { error "qskew::judge: $edited_dir has no scene $scene" }
  }
  set reasons {}
  set timed [qskew::timed_scenes $start]
  set before [qskew::target_tns $start $timed]
  set after [qskew::target_tns $edited $timed]
  if {[qskew::milli $after] < [qskew::milli $before]} {
    lappend reasons [format "target TNS over %s %.3f -> %.3f" [join [lsearch -all -inline $timed *_slow] ", "] $before $after]
  }
  foreach scene $timed {
    set was [dict get $start $scene setup_wns]
    set now [dict get $edited $scene setup_wns]
    if {$now < 0 && [qskew::milli $now] < [qskew::milli $was]} {
      lappend reasons "$scene setup_wns $was -> $now"
    }
    # Hold the same way, so that a new deeper hold miss cannot hide behind an
    # equal count
    if {[dict exists $start $scene hold_wns] && [dict exists $edited $scene hold_wns]} {
      set was [dict get $start $scene hold_wns]
      set now [dict get $edited $scene hold_wns]
      if {$now < 0 && [qskew::milli $now] < [qskew::milli $was]} {
        lappend reasons "$scene hold_wns $was -> $now"
      }
    }
    foreach key $qskew::judge_counts {
      set was [dict get $start $scene $key]
      set now [dict get $edited $scene $key]
      if {$now > $was} { lappend reasons "$scene $key $was -> $now" }
    }
  }
  foreach scene [qskew::typical_scenes $start $start_dir] {
    foreach key $qskew::typical_counts {
      set was [dict get $start $scene $key]
      set now [dict get $edited $scene $key]
      if {$now > $was} { lappend reasons "$scene $key $was -> $now" }
    }
  }
  # A scene that only the result has was never compared
  foreach scene [lsort [dict keys $edited]] {
    if {![dict exists $start $scene]} { error "qskew::judge: $start_dir has no scene $scene" }
  }
  if {$area_limit ne ""} {
    set first [lindex $timed 0]
    if {![dict exists $edited $first cell_area]} { error "qskew::judge: $edited_dir $first has no cell_area" }
    set area [dict get $edited $first cell_area]
    if {$area > $area_limit} { lappend reasons "cell_area $area over $area_limit" }
  }
  if {[llength $reasons]} {
    return "reject: [join $reasons {; }]"
  }
  return [format "keep: target TNS %.3f -> %.3f" $before $after]
}

# Worst change of port-path slack from the base to the result, with the
# result's port budgets moved back to the base's reference arrival, over every
# scene of the base and every clock with port figures there. A loss beyond
# bound (ps) is EXCEEDED.
proc qskew::port_budget_change {base_dir result_dir bound} {
  if {![string is double -strict $bound] || $bound < 0} { error "qskew::port_budget_change: bound '$bound' is not a number of ps" }
  set base [qskew::read_figures $base_dir base_paths]
  set result [qskew::read_figures $result_dir result_paths]
  set worst ""
  foreach scene [lsort [dict keys $base]] {
    if {![dict exists $result $scene]} { error "qskew::port_budget_change: $result_dir has no scene $scene" }
    set clocks {}
    foreach key [dict keys [dict get $base $scene] port_reference_*] {
      if {[string match port_reference_late_* $key] || [string match port_reference_early_* $key] || [string match port_reference_offset_* $key]} continue
      lappend clocks [string range $key [string length port_reference_] end]
    }
    foreach clock [lsort $clocks] {
      set keys {}
      foreach kind {input output} { foreach check {setup hold} { lappend keys port_${kind}_${check}_$clock } }
      foreach side {base result} {
        set figures [dict get [set $side] $scene]
        set path [dict get [set ${side}_paths] $scene]
        qskew::require_figures $path $figures [list port_reference_$clock]
        foreach key $keys {
          if {![dict exists $figures $key]} { error "qskew: $path has no $key" }
          set value [dict get $figures $key]
          if {$value ne "-" && ![string is double -strict $value]} { error "qskew: $path: $key '$value' is not a number or -" }
        }
      }
      # A later reference launches input data later and captures output data
      # later, so it costs input setup and output hold slack and gives input
      # hold and output setup slack; held moves that back by d
      # Setup budgets follow the reference's late arrival and hold budgets its
      # early one where both files give them, else the midway arrival
      set shift(setup) [expr {[dict get $result $scene port_reference_$clock] - [dict get $base $scene port_reference_$clock]}]
      set shift(hold) $shift(setup)
      foreach {check name} {setup late hold early} {
        set key port_reference_${name}_$clock
        if {[dict exists $base $scene $key] && [dict exists $result $scene $key]} {
          set shift($check) [expr {[dict get $result $scene $key] - [dict get $base $scene $key]}]
        }
      }
      foreach {kind check sign} {input setup 1 output setup -1 input hold -1 output hold 1} {
        set d $shift($check)
        set key port_${kind}_${check}_$clock
        set was [dict get $base $scene $key]
        set now [dict get $result $scene $key]
        if {$was eq "-" && $now eq "-"} continue
        if {$was eq "-" || $now eq "-"} {
          error "qskew::port_budget_change: $key of $scene is $was in $base_dir and $now in $result_dir"
        }
        set change [expr {[qskew::milli [expr {$now + $sign * $d - $was}]] / 1000.0}]
        if {$worst eq "" || $change < [lindex $worst 0]} {
          set worst [list $change "$scene $clock $kind $check" [expr {$sign * $d}] [expr {$now - $was}]]
        }
      }
    }
  }
  if {$worst eq ""} {
    return "worst port-path slack change with budgets held: none, no port delay has a reference pin; bound $bound ps: within"
  }
  # Split the change into the reference's share and the path's own, with the
  # budget following, which is what routing alone moves
  lassign $worst change where reference path
  return [format "worst port-path slack change with budgets held: %+.1f ps (%s; reference %+.1f ps, path %+.1f ps); bound %s ps: %s" \
    $change $where $reference $path $bound [expr {[qskew::milli $change] < -[qskew::milli $bound] ? "EXCEEDED" : "within"}]]
}

# Table of the bar figures of base, tool and tool_route, with the verdicts.
# The port bound is the mean shift (ps): QSKEW_MEAN_SHIFT, else 3.
proc qskew::bar_table {dir out {mean_shift ""}} {
  if {$mean_shift eq ""} {
    set mean_shift [expr {[info exists ::env(QSKEW_MEAN_SHIFT)] ? $::env(QSKEW_MEAN_SHIFT) : 3}]
  }
  set variants {base tool tool_route}
  set keys [list target_tns target_failing setup_wns setup_tns setup_violations hold_wns hold_violations \
    clock_slew_violations clock_capacitance_violations max_slew_violations max_capacitance_violations max_fanout_violations]
  foreach variant $variants {
    set data($variant) [qskew::read_figures [file join $dir $variant] paths]
    dict for {scene figures} $data($variant) {
      qskew::require_figures [dict get $paths $scene] $figures [list {*}$keys cell_area]
    }
  }
  set timed [qskew::timed_scenes $data(base)]
  foreach variant {tool tool_route} {
    foreach scene $timed {
      if {![dict exists $data($variant) $scene]} { error "qskew::bar_table: [file join $dir $variant] has no scene $scene" }
    }
  }
  set typical [qskew::typical_scenes $data(base) [file join $dir base]]
  foreach variant {tool tool_route} {
    foreach scene $typical {
      if {![dict exists $data($variant) $scene]} { error "qskew::bar_table: [file join $dir $variant] has no scene $scene" }
    }
  }
  set lines {}
  lappend lines [format "%-38s %14s %14s %14s" figure {*}$variants]
  foreach scene $timed {
    foreach key $keys {
      set row [format "%-38s" "$scene $key"]
      foreach variant $variants {
        append row [format " %14s" [dict get $data($variant) $scene $key]]
      }
      lappend lines $row
    }
  }
  foreach scene $typical {
    foreach key {clock_pin_slew_violations clock_pin_slew_worst} {
      set row [format "%-38s" "$scene $key"]
      foreach variant $variants {
        if {![dict exists $data($variant) $scene $key]} { error "qskew::bar_table: [file join $dir $variant] $scene has no $key" }
        append row [format " %14s" [dict get $data($variant) $scene $key]]
      }
      lappend lines $row
    }
  }
  set first [lindex $timed 0]
  set row [format "%-38s" "cell_area"]
  foreach variant $variants { append row [format " %14s" [dict get $data($variant) $first cell_area]] }
  lappend lines $row

  # Bars against the baseline
  set base_tns [qskew::target_tns $data(base) $timed]
  set result_tns [qskew::target_tns $data(tool_route) $timed]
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
  set broken {}
  set hold 0
  set clock 0
  foreach scene $timed {
    set was [dict get $data(base) $scene setup_wns]
    set now [dict get $data(tool_route) $scene setup_wns]
    if {$worst_base eq "" || $was < $worst_base} { set worst_base $was }
    if {$worst_result eq "" || $now < $worst_result} { set worst_result $now }
    if {$now < 0 && [qskew::milli $now] < [qskew::milli $was]} { lappend broken "$scene $was -> $now" }
    incr hold [dict get $data(tool_route) $scene hold_violations]
    incr clock [expr {[dict get $data(tool_route) $scene clock_slew_violations] + [dict get $data(tool_route) $scene clock_capacitance_violations]}]
  }
  lappend lines [format "block WNS: base %.1f, result %.1f; bar: no scene negative and below its base %s" $worst_base $worst_result \
    [expr {[llength $broken] ? "NOT MET ([join $broken {, }])" : "met"}]]
  lappend lines "hold violations over all scenes of the result: $hold [expr {$hold == 0 ? {met} : {NOT MET}}]"
  set pins 0
  set worst {}
  foreach scene $typical {
    set figures [dict get $data(tool_route) $scene]
    if {![dict exists $figures clock_pin_slew_worst_pin]} { error "qskew::bar_table: [file join $dir tool_route] $scene has no clock_pin_slew_worst_pin" }
    incr pins [dict get $figures clock_pin_slew_violations]
    lappend worst "[dict get $figures clock_pin_slew_worst] ps at [dict get $figures clock_pin_slew_worst_pin] in $scene"
  }
  lappend lines "clock-net slew and capacitance violations of the result: $clock [expr {$clock == 0 ? {met} : {NOT MET}}]"
  lappend lines "clock pins over the slew limit at typical in the result: $pins (worst [join $worst {, }]) [expr {$pins == 0 ? {met} : {NOT MET}}]"
  set area_base [dict get $data(base) $first cell_area]
  set area_result [dict get $data(tool_route) $first cell_area]
  set growth [expr {100.0 * ($area_result - $area_base) / $area_base}]
  lappend lines [format "cell area: base %.2f, result %.2f, %+.2f%% (bar: +2%% at most) %s" $area_base $area_result $growth [expr {$growth <= 2.0 ? "met" : "NOT MET"}]]
  lappend lines [qskew::port_budget_change [file join $dir base] [file join $dir tool_route] $mean_shift]
  lappend lines "tool variant, [qskew::port_budget_change [file join $dir base] [file join $dir tool] $mean_shift]"

  set output [open $out w]
  puts $output [join $lines "\n"]
  close $output
  return $out
}

# Predicted against re-timed setup slack of the target endpoints in one scene.
# The snapshot holds only the arcs that an edit can move, so an endpoint whose
# measured start slack is another path's than the snapshot's is counted apart.
proc qskew::compare_predict {predict scene start_targets targets} {
  set predicted [dict create]
  set input [open $predict r]
  while {[gets $input line] >= 0} {
    # Skip endpoints that have no setup check in the scene ("-")
    if {[lindex $line 0] eq "predict" && [lindex $line 2] eq $scene && [lindex $line 5] ne "-" && [lindex $line 3] ne "-"} {
      dict set predicted [lindex $line 1] [list [lindex $line 3] [lindex $line 5]]
    }
  }
  close $input
  set measured {}
  foreach file [list $start_targets $targets] {
    set slacks [dict create]
    set input [open $file r]
    while {[gets $input line] >= 0} {
      if {[llength $line] != 2} { close $input; error "qskew::compare_predict: $file: unparsed line '$line'" }
      dict set slacks {*}$line
    }
    close $input
    lappend measured $slacks
  }
  lassign $measured before after
  set count 0
  set apart 0
  set total 0.0
  set worst 0.0
  set worst_pin ""
  dict for {pin slacks} $predicted {
    if {![dict exists $before $pin] || ![dict exists $after $pin]} continue
    lassign $slacks start predicted_slack
    if {abs([dict get $before $pin] - $start) > 1.0} {
      incr apart
      continue
    }
    set error [expr {[dict get $after $pin] - $predicted_slack}]
    incr count
    set total [expr {$total + abs($error)}]
    if {abs($error) > abs($worst)} { set worst $error; set worst_pin $pin }
  }
  if {!$count} { return "no predicted target endpoint of $scene was re-timed ($apart whose worst path is not in the snapshot)" }
  return [format "%d target endpoints of %s: mean error %.1f ps, largest %+.1f ps at %s; %d more whose worst path is not in the snapshot" \
    $count $scene [expr {$total / $count}] $worst $worst_pin $apart]
}

# Pass only if the result cuts the base's target TNS and breaks no other bar:
# setup WNS no worse where negative, no hold or clock-net violation and no
# clock pin over the slew limit at typical, cell area at most 2% over the
# base, and no other violation count above the base's
proc qskew::check_result {base_dir result_dir} {
  set base [qskew::read_figures $base_dir base_paths]
  set result [qskew::read_figures $result_dir result_paths]

  # Both sides must hold the same scenes, each mode at both corners
  foreach {side other} [list $base_dir $result_dir $result_dir $base_dir] {
    set here [expr {$side eq $base_dir ? $base : $result}]
    set there [expr {$side eq $base_dir ? $result : $base}]
    foreach scene [dict keys $there] {
      if {![dict exists $here $scene]} { error "qskew::check_result: $side has no scene $scene, which $other has" }
    }
  }
  foreach scene [dict keys $base] {
    foreach {corner pair} {_slow _fast _fast _slow} {
      if {[string match *$corner $scene] && ![dict exists $base [string range $scene 0 end-[string length $corner]]$pair]} {
        error "qskew::check_result: $base_dir has $scene but no [string range $scene 0 end-[string length $corner]]$pair"
      }
    }
  }
  set timed [qskew::timed_scenes $base]
  foreach scene $timed {
    foreach side {base result} {
      qskew::require_figures [dict get [set ${side}_paths] $scene] [dict get [set $side] $scene] cell_area
    }
  }
  set before [qskew::target_tns $base $timed]
  set after [qskew::target_tns $result $timed]
  if {[qskew::milli $before] >= 0} {
    error "qskew::check_result: no target endpoint fails in $base_dir, so no gain can be shown"
  }
  set broken {}
  if {[qskew::milli $after] <= [qskew::milli $before]} {
    lappend broken [format "target TNS not cut: %.3f -> %.3f" $before $after]
  }
  lappend broken {*}[qskew::other_bars $base $result $base_dir $timed]
  if {[llength $broken]} {
    error "qskew::check_result: [join $broken {; }]"
  }
  return [format "qskew::check_result: target TNS %.3f -> %.3f (%.1f%% of the base), every other bar met" \
    $before $after [expr {[qskew::milli $after] == 0 ? 0.0 : 100.0 * $after / $before}]]
}

# The bars other than target TNS that a result breaks against the base, one
# line each
proc qskew::other_bars {base result base_dir timed} {
  set broken {}
  foreach scene $timed {
    set was [dict get $base $scene setup_wns]
    set now [dict get $result $scene setup_wns]
    if {$now < 0 && [qskew::milli $now] < [qskew::milli $was]} { lappend broken "$scene setup_wns $was -> $now" }
    foreach key {hold_violations clock_slew_violations clock_capacitance_violations} {
      if {[dict get $result $scene $key] > 0} { lappend broken "$scene $key [dict get $result $scene $key]" }
    }
    foreach key {setup_violations max_slew_violations max_capacitance_violations max_fanout_violations} {
      if {[dict get $result $scene $key] > [dict get $base $scene $key]} {
        lappend broken "$scene $key [dict get $base $scene $key] -> [dict get $result $scene $key]"
      }
    }
  }
  foreach scene [qskew::typical_scenes $base $base_dir] {
    foreach key $qskew::typical_counts {
      if {[dict get $result $scene $key] > 0} { lappend broken "$scene $key [dict get $result $scene $key]" }
    }
  }
  set first [lindex $timed 0]
  set growth [expr {100.0 * ([dict get $result $first cell_area] - [dict get $base $first cell_area]) / [dict get $base $first cell_area]}]
  if {$growth > 2.0} { lappend broken [format "cell area +%.4f%%, over 2%%" $growth] }
  return $broken
}

# The bars other than target TNS that the figures in result_dir break
# against those in base_dir and that base_dir itself meets, one per line,
# leaving out the clock-net and clock-pin counts; nothing when there is none
proc qskew::broken_bars {base_dir result_dir} {
  set base [qskew::read_figures $base_dir base_paths]
  set result [qskew::read_figures $result_dir result_paths]
  foreach {side other here there} [list $result_dir $base_dir $result $base $base_dir $result_dir $base $result] {
    foreach scene [dict keys $there] {
      if {![dict exists $here $scene]} { error "qskew::broken_bars: $side has no scene $scene, which $other has" }
    }
  }
  set timed [qskew::timed_scenes $base]
  foreach scene $timed {
    foreach side {base result} {
      qskew::require_figures [dict get [set ${side}_paths] $scene] [dict get [set $side] $scene] cell_area
    }
  }
  set own {}
  foreach item [qskew::other_bars $base $base $base_dir $timed] {
    lappend own [lrange [split $item] 0 1]
  }
  # Leave clock-net and clock-pin counts to the route pass's mend
  set broken {}
  foreach item [qskew::other_bars $base $result $base_dir $timed] {
    set key [lrange [split $item] 0 1]
    if {$key in $own || [lindex $key 1] in {clock_slew_violations clock_capacitance_violations clock_pin_slew_violations}} continue
    lappend broken $item
  }
  join $broken "\n"
}
