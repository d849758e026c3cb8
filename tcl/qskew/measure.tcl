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

# Recognize an integrated clock gate by the kits' cell names
set qskew::clock_gate_patterns {ICG* *_lgcp_* *__dlclkp_*}

proc qskew::is_clock_gate {master} {
  foreach pattern $qskew::clock_gate_patterns {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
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

# Count slew and capacitance violations on clock nets
proc qskew::clock_net_violations {} {
  set slew 0
  set capacitance 0
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^max slew} $line]} { set section slew; continue }
    if {[regexp {^max capacitance} $line]} { set section capacitance; continue }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_port $name] }
    if {$pin eq "NULL"} { error "qskew: can't find violating pin $name" }
    if {[sta::is_clock $pin]} { incr $section }
  }
  return [list $slew $capacitance]
}

# Standard-cell area without fill, taps and macros
proc qskew::cell_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr count
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$area / double($unit * $unit)}] $count]
}

# Write the figures of the loaded scene
proc qskew::measure {args} {
  array set option {-scene "" -out "" -targets ""}
  array set option $args
  if {$option(-scene) eq "" || $option(-out) eq ""} { error "usage: qskew::measure -scene NAME -out FILE ?-targets FILE?" }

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
    set kind sram
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    foreach pattern $qskew::clock_gate_patterns {
      if {[string match $pattern $cell]} { set kind gate }
    }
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
        set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
        set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
        lappend latency $clock [format "%.1f %.1f %d" $low $high [llength $times]]
      }
    }
  }

  lassign [qskew::clock_net_violations] clock_slew clock_capacitance
  lassign [qskew::cell_area] area cells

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
  puts $file [format "setup_wns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "setup_tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file "setup_violations [sta::endpoint_violation_count max]"
  puts $file [format "hold_wns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $file [format "hold_tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $file "hold_violations [sta::endpoint_violation_count min]"
  puts $file "clock_slew_violations $clock_slew"
  puts $file "clock_capacitance_violations $clock_capacitance"
  puts $file "max_slew_violations [sta::max_slew_violation_count]"
  puts $file "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $file [format "cell_area %.4f" $area]
  puts $file "cells $cells"
  foreach {clock figures} $latency {
    lassign $figures low high count
    puts $file "latency_min_$clock $low"
    puts $file "latency_max_$clock $high"
    puts $file [format "skew_$clock %.1f" [expr {$high - $low}]]
  }
  close $file

  if {$option(-targets) ne ""} {
    set file [open $option(-targets) w]
    foreach row [lsort -index 0 $rows] { puts $file [format "%s %.3f" {*}$row] }
    close $file
  }
  puts "qskew::measure: $option(-scene) target TNS [format %.1f $target_tns] over $target_failing endpoints, WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]], hold violations [sta::endpoint_violation_count min]"
}
