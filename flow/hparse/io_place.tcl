# Pin placement

# Keep pins off every stretch of die edge that a macro faces. A pin there
# reaches the core only around the macro, and the incremental global route
# after the repair at global routing sent such nets across the macros, where
# no track is free, and stopped the flow with GRT-0116.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reach 100.0
set excludes {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]

  # Exclude the macro's span on each edge within reach
  if {$y0 - [$die yMin] / $dbu < $reach} {
    lappend excludes -exclude bottom:$x0-$x1
  }
  if {[$die yMax] / $dbu - $y1 < $reach} {
    lappend excludes -exclude top:$x0-$x1
  }
  if {$x0 - [$die xMin] / $dbu < $reach} {
    lappend excludes -exclude left:$y0-$y1
  }
  if {[$die xMax] / $dbu - $x1 < $reach} {
    lappend excludes -exclude right:$y0-$y1
  }
}

puts "io_place.tcl: [expr {[llength $excludes] / 2}] edge stretches in front of macros excluded"
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excludes]
