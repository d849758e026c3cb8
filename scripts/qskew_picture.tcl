# Placement picture with the tool's edits marked
#
# QSKEW_ODB, QSKEW_CHANGES and QSKEW_PNG set, then
# QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/qskew_picture.tcl
read_db $::env(QSKEW_ODB)
set ::qskew_png $::env(QSKEW_PNG)

# Collect the cells that each change record names
set ::qskew_marked {}
set input [open $::env(QSKEW_CHANGES) r]
while {[gets $input line] >= 0} {
  switch -- [lindex $line 0] {
    insert { lappend ::qskew_marked [lindex $line 1] [file dirname [lindex $line 3]] }
    resize { lappend ::qskew_marked [lindex $line 1] }
    move   { lappend ::qskew_marked [file dirname [lindex $line 1]] }
  }
}
close $input
puts "qskew_picture: [llength [lsort -unique $::qskew_marked]] cells marked"

gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # Show cells and macros without wires
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # Highlight the edited sinks and the inserted buffers
  foreach name [lsort -unique $::qskew_marked] {
    select -name $name -type Inst -highlight 1
  }
  # Box the edits, which are too small to see at full size
  set block [ord::get_db_block]
  set boxes {}
  foreach name [lsort -unique $::qskew_marked] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes]} {
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
    set bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
    set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
    set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]
    foreach {x0 y0 x1 y1} [list $left $bottom $right $bottom $right $bottom $right $top \
        $right $top $left $top $left $top $left $bottom] {
      gui::add_ruler [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]
    }
  }

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 560.0}] $::qskew_png
} false
