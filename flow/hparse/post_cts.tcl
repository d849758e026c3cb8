# Post-tree constraints and repair

# Tree constraints of the block owner, as rules on the netlist. A rule is a
# pattern on the flat instance names, read after the tree is built, and each
# is written into the database so that the repair below, the routing stages
# and every later edit of the tree see it. A rule that matches nothing stops
# the stage, because a renamed netlist must not lose a constraint unseen.
set block [ord::get_db_block]
if {$::env(DESIGN_NAME) eq "hparse"} {
  set prefix ""
  set held_lane 1
} else {
  set prefix "u_hparse."
  set held_lane 0
}

# A rule's one wildcard is *, because flat names hold brackets
proc owner_rule {block pattern} {
  set glob [string map {[ \\[ ] \\] ? \\? \\ \\\\} $pattern]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $glob [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "post_cts.tcl: the rule $pattern matches no instance"
  }
  return $found
}

# Keep the clock net at the protocol table's clock pin as the tree built it,
# as an owner does for a net balanced by hand. No later edit may change it.
foreach ram [owner_rule $block "${prefix}lane\[$held_lane\].u_lane.u_protocol_table.*.u_macro"] {
  set held_net [[$ram findITerm A_CLK] getNet]
  if {$held_net eq "NULL"} {
    error "post_cts.tcl: [$ram getName]/A_CLK has no clock net"
  }
  $held_net setDoNotTouch 1
  puts "post_cts.tcl: dont_touch on clock net [$held_net getName]"
}

# Fix clock gates placed by plan. Buffers may go beside them, but they never
# move. The match gate's enable comes from the destination ways through the
# tag compare and fails after the tree.
foreach pattern [list "${prefix}lane\[0\].u_lane.u_match_gate.u_icg" \
                      "${prefix}lane\[0\].u_lane.u_s2_gate.u_icg" \
                      "${prefix}lane\[0\].u_lane.u_results.store\[1\].u_entry_gate.u_icg"] {
  foreach gate [owner_rule $block $pattern] {
    $gate setPlacementStatus FIRM
    puts "post_cts.tcl: fixed clock gate [$gate getName]"
  }
}

# Keep cells out of a 10 um square beside the action table's clock pin, just
# outside the tool's 40 um halo, so that the router keeps its access to the
# pins on that edge
set units [$block getDbUnitsPerMicron]
foreach ram [owner_rule $block "${prefix}lane\[0\].u_lane.u_action_table.*.u_macro"] {
  set pin_box [[$ram findITerm A_CLK] getBBox]
  set ram_box [$ram getBBox]
  set halo [expr {round(40.0 * $units)}]
  set side [expr {round(10.0 * $units)}]
  set core [$block getCoreArea]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Take the macro edge nearest the pin
  set gaps [list [expr {$pin_x - [$ram_box xMin]}] left [expr {[$ram_box xMax] - $pin_x}] right \
                 [expr {$pin_y - [$ram_box yMin]}] bottom [expr {[$ram_box yMax] - $pin_y}] top]
  set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $edge {
    left   { set x2 [expr {[$ram_box xMin] - $halo}]; set x1 [expr {$x2 - $side}]
             set y1 [expr {$pin_y - $side / 2}]; set y2 [expr {$y1 + $side}] }
    right  { set x1 [expr {[$ram_box xMax] + $halo}]; set x2 [expr {$x1 + $side}]
             set y1 [expr {$pin_y - $side / 2}]; set y2 [expr {$y1 + $side}] }
    bottom { set y2 [expr {[$ram_box yMin] - $halo}]; set y1 [expr {$y2 - $side}]
             set x1 [expr {$pin_x - $side / 2}]; set x2 [expr {$x1 + $side}] }
    top    { set y1 [expr {[$ram_box yMax] + $halo}]; set y2 [expr {$y1 + $side}]
             set x1 [expr {$pin_x - $side / 2}]; set x2 [expr {$x1 + $side}] }
  }
  if {$x1 < [$core xMin] || $x2 > [$core xMax] || $y1 < [$core yMin] || $y2 > [$core yMax]} {
    error "post_cts.tcl: the blockage beside [$ram getName]/A_CLK falls outside the core"
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts [format "post_cts.tcl: placement blockage %.3f %.3f %.3f %.3f beside [$ram getName]" \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$x2 / double($units)}] [expr {$y2 / double($units)}]]
}

# Read the constraints again now that the tree is built, so that port budgets
# count from the propagated arrival
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Repair every failing endpoint
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
