# Bar figures of one scene

namespace eval qskew {}

# Target endpoints: SRAM inputs other than the clock, and clock-gate enables
proc qskew::target_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {CLOCK POWER GROUND}} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL" && ![sta::is_clock $pin]} { lappend pins $pin }
      }
    } elseif {[qskew::is_clock_gate $master]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq [qskew::gate_enable_pin $master]} {
          lappend pins [sta::find_pin [$iterm getName]]
        }
      }
    }
  }
  return $pins
}

# Recognize an integrated clock gate as its Liberty marks it, one instance of each master asked
proc qskew::is_clock_gate {master} {
  variable clock_gate_cache
  set name [$master getName]
  if {![info exists clock_gate_cache]} {
    set clock_gate_cache [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set other [[$inst getMaster] getName]
      if {[dict exists $clock_gate_cache $other] || [[$inst getMaster] isBlock]} continue
      set gate 0
      foreach iterm [$inst getITerms] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL"} {
          set cell [get_cells -of_objects $pin]
          set gate [expr {[get_property $cell liberty_cell] ne "" && [get_property $cell is_clock_gate]}]
          break
        }
      }
      dict set clock_gate_cache $other $gate
    }
  }
  return [expr {[dict exists $clock_gate_cache $name] && [dict get $clock_gate_cache $name]}]
}

proc qskew::gate_enable_pin {master} {
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {CLOCK POWER GROUND} && $name ni {SE TE SCE CLK}} {
      return $name
    }
  }
  error "qskew: no enable pin on clock gate [$master getName]"
}

# Nets of the clock network, found in the netlist so that every mode sees the same ones
# The walk starts at every clock source of the constraints, generated clocks included, and crosses a cell
# only along a combinational Liberty arc (buffers, inverters, muxes and a clock gate's CLK to GCLK). It stops
# at the clock pins of registers, latches and macros. The nets from a divider register's output to its
# generated clock's source pin are added as well.
proc qskew::clock_network_nets {} {
  return [dict get [qskew::clock_network] nets]
}

# Network nets, and the other inputs of the cells the clock passes through
# A mux select or clock-gate enable belongs to the network as a pin, so its own violation counts, while
# the rest of the net that drives it is data.
proc qskew::clock_network {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "qskew: no database is loaded"
  }

  # Start at the clock sources
  set member [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      set object [qskew::db_pin $block $pin]
      set net [$object getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {![dict exists $member [$net getName]]} {
        dict set member [$net getName] 1
        lappend queue $net
      }
      # Take a divider's nets without walking on from them, because its output also feeds its own data input
      if {[get_property $clock is_generated] && ![$pin is_top_level_port]} {
        foreach divided [qskew::divider_nets $object] {
          dict set member [$divided getName] 1
        }
      }
    }
  }

  # Follow combinational arcs down to the sinks
  set passed [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ni {INPUT INOUT}} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [dict get [qskew::clock_arcs [$inst getMaster]] forward [[$iterm getMTerm] getName]]
      if {![llength $outputs]} {
        continue
      }
      dict set passed [$inst getName] $inst
      foreach output $outputs {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL" && ![dict exists $member [$next getName]]} {
          dict set member [$next getName] 1
          lappend queue $next
        }
      }
    }
  }

  # Collect the side inputs of the cells crossed
  set side {}
  dict for {name inst} $passed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $member [$net getName]]} {
        lappend side [qskew::iterm_name $iterm]
      }
    }
  }
  return [dict create nets [lsort [dict keys $member]] side [lsort $side]]
}

# OpenDB terminal of a timer pin: a dbBTerm for a port, else a dbITerm
proc qskew::db_pin {block pin} {
  if {[$pin is_top_level_port]} {
    set object [$block findBTerm [get_full_name $pin]]
  } else {
    set object [sta::sta_to_db_pin $pin]
  }
  if {$object eq "" || $object eq "NULL"} {
    error "qskew: pin [get_full_name $pin] is not in the database"
  }
  return $object
}

# Nets from a divider register's output to a generated clock's source pin
# The walk goes back along combinational arcs, at most 16 cells deep, and keeps a net only where a
# clock-to-output arc lies behind it.
proc qskew::divider_nets {iterm} {
  set drivers [dict create]
  set inputs [dict create]
  set sequential [dict create]
  set queue [list [list $iterm 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry output depth
    if {[dict exists $inputs $output]} {
      continue
    }
    set inst [$output getInst]
    set arcs [qskew::clock_arcs [$inst getMaster]]
    set name [[$output getMTerm] getName]
    dict set inputs $output {}
    if {$depth > 0 && $name in [dict get $arcs sequential]} {
      dict set sequential $output 1
      continue
    }
    if {$depth >= 16} {
      continue
    }
    foreach input [dict get $arcs backward $name] {
      set net [[$inst findITerm $input] getNet]
      if {$net eq "NULL"} {
        continue
      }
      dict lappend inputs $output $net
      foreach driver [$net getITerms] {
        if {[$driver getIoType] eq "OUTPUT"} {
          dict lappend drivers $net $driver
          lappend queue [list $driver [expr {$depth + 1}]]
        }
      }
    }
  }

  # Mark the outputs with a register behind them
  set reaches $sequential
  set changed 1
  while {$changed} {
    set changed 0
    dict for {output nets} $inputs {
      if {[dict exists $reaches $output]} {
        continue
      }
      foreach net $nets {
        foreach driver [expr {[dict exists $drivers $net] ? [dict get $drivers $net] : {}}] {
          if {[dict exists $reaches $driver]} {
            dict set reaches $output 1
            set changed 1
          }
        }
      }
    }
  }

  set found {}
  dict for {net list} $drivers {
    foreach driver $list {
      if {[dict exists $reaches $driver]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Liberty arcs of a master that carry a clock, cached by master name
# forward maps an input to the outputs of its combinational arcs, backward the reverse, and sequential
# lists the outputs of clock-to-output arcs.
proc qskew::clock_arcs {master} {
  variable clock_arc_cache
  set name [$master getName]
  if {[info exists clock_arc_cache($name)]} {
    return $clock_arc_cache($name)
  }
  set forward [dict create]
  set backward [dict create]
  set sequential {}
  foreach mterm [$master getMTerms] {
    dict set forward [$mterm getName] {}
    dict set backward [$mterm getName] {}
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {![$master isBlock] && $cell ne ""} {
    foreach arcs [$cell timing_arc_sets] {
      set from [get_name [$arcs from]]
      set to [get_name [$arcs to]]
      if {![dict exists $forward $from] || ![dict exists $forward $to]} {
        continue
      }
      switch -- [$arcs role] {
        combinational {
          if {$to ni [dict get $forward $from]} {
            dict lappend forward $from $to
            dict lappend backward $to $from
          }
        }
        "Reg Clk to Q" - "Latch En to Q" {
          lappend sequential $to
        }
      }
    }
  }
  set clock_arc_cache($name) [dict create forward $forward backward $backward sequential [lsort -unique $sequential]]
  return $clock_arc_cache($name)
}

# Rows {KIND PIN LIMIT VALUE SLACK STATUS} of a slew and capacitance check report, in the timer's units
# A line of any other shape is an error, because a row skipped in silence would read as a pass.
proc qskew::check_report_rows {text} {
  set rows {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {$line eq "max slew"} {
      set kind slew
      continue
    }
    if {$line eq "max capacitance"} {
      set kind capacitance
      continue
    }
    if {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line -> column]} {
      if {($column eq "Slew") != ($kind eq "slew") || $kind eq ""} {
        error "qskew: report column '$column' does not belong to a [expr {$kind eq "" ? "report without a section" : "max $kind section"}]"
      }
      continue
    }
    set number {-?(?:[0-9]+\.?[0-9]*|\.[0-9]+)}
    if {$kind ne "" && [regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number)\\s+\\((VIOLATED|MET)\\)\$" $line \
          -> pin limit value slack status]} {
      lappend rows [list $kind $pin $limit $value $slack $status]
      continue
    }
    error "qskew: cannot read the check report line '$line'"
  }
  return $rows
}

# Slew and capacitance violators on the clock network, as {KIND PIN VALUE LIMIT} in ps and fF
# The check also asks for the worst pin of each kind, so that a timer with no limit loaded fails
# here instead of reporting no violation.
proc qskew::clock_network_violators {args} {
  set options [qskew::parse_options qskew::clock_network_violators $args {-report} {}]
  set block [ord::get_db_block]
  if {[dict exists $options -report]} {
    set text [dict get $options -report]
  } else {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count 1 -no_line_splits -digits 4
    set worst [sta::redirect_string_end]
    set kinds [lsort -unique [lmap row [qskew::check_report_rows $worst] {lindex $row 0}]]
    if {$kinds ne {capacitance slew}} {
      error "qskew: the timer checks no [expr {"slew" in $kinds ? "capacitance" : "slew"}] limit, so clock-net violations cannot be counted"
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 4
    set text [sta::redirect_string_end]
  }

  set network [qskew::clock_network]
  set member [dict create]
  foreach name [dict get $network nets] {
    foreach pin [qskew::net_pin_names [$block findNet $name]] {
      dict set member $pin 1
    }
  }
  foreach pin [dict get $network side] {
    dict set member $pin 1
  }

  set found [dict create]
  foreach row [qskew::check_report_rows $text] {
    lassign $row kind name limit value slack status
    if {$status ne "VIOLATED"} {
      error "qskew: the violator report lists $name as met"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "qskew: the check report names $name, which the timer cannot find"
    }
    set object [qskew::db_pin $block $pin]
    set db_name [expr {[$pin is_top_level_port] ? [$object getName] : [qskew::iterm_name $object]}]
    if {[dict exists $member $db_name]} {
      dict set found [list $kind $db_name] [list $kind $db_name [qskew::check_units $kind $value] [qskew::check_units $kind $limit]]
    }
  }
  return [dict values $found]
}

# A check figure in ps or fF
proc qskew::check_units {kind value} {
  if {$kind eq "slew"} {
    return [expr {[sta::time_ui_sta $value] * 1e12}]
  }
  return [expr {[sta::capacitance_ui_sta $value] * 1e15}]
}

# Count slew and capacitance violations on the clock network
proc qskew::clock_net_violations {args} {
  set slew 0
  set capacitance 0
  foreach violator [qskew::clock_network_violators {*}$args] {
    incr [lindex $violator 0]
  }
  return [list $slew $capacitance]
}

# Slew at every register clock pin that a clock reaches, as {PIN PS}
# The population is that of signoff's clock check: the timer's register clock pins, less those of macros
# and pads. SRAM clock pins are therefore not in it, and neither are ASAP7's clock gates, which the timer
# does not take as registers.
proc qskew::clock_pin_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad] || ![llength [get_property $pin clocks]]} {
      continue
    }
    lappend slews [list [qskew::iterm_name $iterm] [qskew::pin_slew $pin]]
  }
  return $slews
}

# Worst of a pin's rising and falling slew, in ps
proc qskew::pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}

# Clock pins over a slew limit (ps), as {slew PIN VALUE LIMIT} in the order of clock_network_violators
proc qskew::clock_pin_slew_violators {limit} {
  set found {}
  foreach entry [qskew::clock_pin_slews] {
    lassign $entry pin slew
    if {$slew > $limit} {
      lappend found [list slew $pin $slew $limit]
    }
  }
  return $found
}

# Standard-cell area without fill, taps and macros
proc qskew::cell_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr count
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$area / double($unit * $unit)}] $count]
}

# Write the figures of the loaded scene
proc qskew::measure {args} {
  array set option {-scene "" -role "" -out "" -targets "" -max_clock_slew ""}
  array set option $args
  if {$option(-scene) eq "" || $option(-out) eq "" || $option(-role) eq ""} {
    error "usage: qskew::measure -scene NAME -role slow|typical|fast -out FILE ?-targets FILE? ?-max_clock_slew PS?"
  }
  if {$option(-role) ni {slow typical fast}} {
    error "qskew::measure: role '$option(-role)' is not slow, typical or fast"
  }
  if {$option(-role) eq "typical" && (![string is double -strict $option(-max_clock_slew)] || $option(-max_clock_slew) <= 0)} {
    error "qskew::measure: the typical scene $option(-scene) needs the clock-pin slew limit in ps (-max_clock_slew, QSKEW_MAX_CLOCK_SLEW), not '$option(-max_clock_slew)'"
  }

  report_worst_slack -max
  set rows {}
  set target_tns 0.0
  set target_failing 0
  set target_wns ""
  array set kind_tns {sram 0.0 gate 0.0}
  array set kind_count {sram 0 gate 0}
  foreach pin [qskew::target_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set slack [qskew::timer_to_ps $slack]
    set kind sram
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} { set kind gate }
    incr kind_count($kind)
    lappend rows [list [get_full_name $pin] $slack]
    if {$target_wns eq "" || $slack < $target_wns} { set target_wns $slack }
    if {$slack < 0} {
      set target_tns [expr {$target_tns + $slack}]
      set kind_tns($kind) [expr {$kind_tns($kind) + $slack}]
      incr target_failing
    }
  }

  # Latency and skew of each clock at its registers
  set latency {}
  if {[namespace exists ::clock_arrival]} {
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      set times {}
      dict for {pin corners} $pins { lappend times {*}[dict values $corners] }
      if {[llength $times]} {
        set low [qskew::seconds_to_ps [tcl::mathfunc::min {*}$times]]
        set high [qskew::seconds_to_ps [tcl::mathfunc::max {*}$times]]
        lappend latency $clock [format "%.1f %.1f %d" $low $high [llength $times]]
      }
    }
  }

  lassign [qskew::clock_net_violations] clock_slew clock_capacitance

  # Count clock pins over the slew limit at typical, where signoff checks it
  if {$option(-role) eq "typical"} {
    set pin_slews [qskew::clock_pin_slews]
    if {![llength $pin_slews]} {
      error "qskew::measure: no clock reaches a register clock pin in $option(-scene), so the clock-pin slew cannot be checked"
    }
    set pin_over 0
    set worst_pin ""
    set worst_slew ""
    foreach entry $pin_slews {
      lassign $entry pin slew
      if {$slew > $option(-max_clock_slew)} { incr pin_over }
      if {$worst_slew eq "" || $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin
      }
    }
  }
  lassign [qskew::cell_area] area cells

  # max_fanout_violation_count crashes until a fanout check has been reported in the session
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  sta::redirect_string_end
  set fanout [sta::max_fanout_violation_count]

  set file [open $option(-out) w]
  puts $file "scene $option(-scene)"
  puts $file [format "target_tns %.3f" $target_tns]
  puts $file "target_failing $target_failing"
  puts $file "target_endpoints [llength $rows]"
  puts $file [format "target_wns %s" [expr {$target_wns eq "" ? "-" : [format %.3f $target_wns]}]]
  puts $file [format "sram_input_tns %.3f" $kind_tns(sram)]
  puts $file [format "gate_enable_tns %.3f" $kind_tns(gate)]
  puts $file "sram_inputs $kind_count(sram)"
  puts $file "gate_enables $kind_count(gate)"
  puts $file [format "setup_wns %.3f" [qskew::seconds_to_ps [sta::worst_slack_cmd max]]]
  puts $file [format "setup_tns %.3f" [qskew::seconds_to_ps [sta::total_negative_slack_cmd max]]]
  puts $file "setup_violations [sta::endpoint_violation_count max]"
  puts $file [format "hold_wns %.3f" [qskew::seconds_to_ps [sta::worst_slack_cmd min]]]
  puts $file [format "hold_tns %.3f" [qskew::seconds_to_ps [sta::total_negative_slack_cmd min]]]
  puts $file "hold_violations [sta::endpoint_violation_count min]"
  puts $file "clock_slew_violations $clock_slew"
  puts $file "clock_capacitance_violations $clock_capacitance"
  if {$option(-role) eq "typical"} {
    puts $file [format "clock_pin_slew_limit %.3f" $option(-max_clock_slew)]
    puts $file "clock_pin_slew_pins [llength $pin_slews]"
    puts $file "clock_pin_slew_violations $pin_over"
    puts $file [format "clock_pin_slew_worst %.3f" $worst_slew]
    puts $file [list clock_pin_slew_worst_pin $worst_pin]
  }
  puts $file "max_slew_violations [sta::max_slew_violation_count]"
  puts $file "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $file "max_fanout_violations $fanout"
  puts $file [format "cell_area %.4f" $area]
  puts $file "cells $cells"
  foreach {clock figures} $latency {
    lassign $figures low high count
    puts $file "latency_min_$clock $low"
    puts $file "latency_max_$clock $high"
    puts $file [format "skew_$clock %.1f" [expr {$high - $low}]]
  }
  close $file
  qskew::port_figures $option(-out)

  if {$option(-targets) ne ""} {
    set file [open $option(-targets) w]
    foreach row [lsort -index 0 $rows] { puts $file [format "%s %.3f" {*}$row] }
    close $file
  }
  puts "qskew::measure: $option(-scene) target TNS [format %.1f $target_tns] ps over $target_failing endpoints, WNS [format %.1f [qskew::seconds_to_ps [sta::worst_slack_cmd max]]] ps, hold violations [sta::endpoint_violation_count min]"
  if {$option(-role) eq "typical"} {
    puts "qskew::measure: $option(-scene) clock pins over [format %g $option(-max_clock_slew)] ps: $pin_over of [llength $pin_slews], worst [format %.1f $worst_slew] ps at $worst_pin"
  }
}
