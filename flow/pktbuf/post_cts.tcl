# Post-tree constraints and repair

# Tree constraints of the block owner. Each is written into the database, so
# that the repair below, the routing stages and every later edit of the tree
# see it. A name that is not found stops the stage.
set block [ord::get_db_block]
if {$::env(DESIGN_NAME) eq "pktbuf"} {
  set held [list {bank\[0\].u_data_bank} clk]
  set queue {egress\[3\].u_descriptor_ram}
  set gates {
    {egress\[3\].u_fifo.store\[6\].u_entry_gate.u_icg}
    {egress\[0\].u_scheduler.u_deficit_gate.u_icg}
    {ingress\[1\].u_ingress.stage\[4\].u_row_gate.u_icg}
  }
} else {
  # The reduced block's two SRAMs share one leaf, so hold a gate's leaf there
  set held [list {u_pktbuf.ingress\[0\].u_ingress.stage\[0\].u_row_gate.u_icg} CLK]
  set queue {u_pktbuf.egress\[0\].u_descriptor_ram}
  set gates {
    {u_pktbuf.egress\[0\].u_fifo.store\[2\].u_entry_gate.u_icg}
    {u_pktbuf.egress\[0\].u_scheduler.u_deficit_gate.u_icg}
    {u_pktbuf.ingress\[1\].u_ingress.stage\[0\].u_row_gate.u_icg}
  }
}

proc pktbuf_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "post_cts.tcl: no instance $name"
  }
  return $inst
}

# Keep one leaf clock net as the tree built it (data bank 0's on the full
# block), as an owner does for a net balanced by hand. No later edit may
# change it.
set held_net [[[pktbuf_instance $block [lindex $held 0]] findITerm [lindex $held 1]] getNet]
$held_net setDoNotTouch 1
puts "post_cts.tcl: dont_touch on clock net [$held_net getName]"

# Fix three clock gates in place, as an owner does for gates placed by plan.
# Buffers may go beside them, but they never move. The FIFO entry gate is one
# whose enable fails after the tree.
foreach name $gates {
  [pktbuf_instance $block $name] setPlacementStatus FIRM
  puts "post_cts.tcl: fixed clock gate $name"
}

# Keep cells out of up to 5 um by 5 um beside the clock pin of a descriptor
# queue, just outside its halo, so that the router keeps its access to the
# queue's pins on that edge.
set ram [pktbuf_instance $block $queue]
set pin_box [[$ram findITerm clk] getBBox]
set ram_box [$ram getBBox]
set units [$block getDbUnitsPerMicron]
set halo [expr {round(4.0 * $units)}]
set side [expr {round(5.0 * $units)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
if {[$pin_box xMin] - [$ram_box xMin] < [$ram_box xMax] - [$pin_box xMax]} {
  set x2 [expr {[$ram_box xMin] - $halo}]
  set x1 [expr {$x2 - $side}]
} else {
  set x1 [expr {[$ram_box xMax] + $halo}]
  set x2 [expr {$x1 + $side}]
}
set y1 [expr {$pin_y - $side / 2}]
set y2 [expr {$y1 + $side}]

# Stop the blockage short of fixed cells (row-end taps beside another macro),
# which the legalizer can't move off it
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || $inst eq $ram} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
  if {$x1 == [$ram_box xMax] + $halo} {
    set x2 [expr {min($x2, [$box xMin])}]
  } else {
    set x1 [expr {max($x1, [$box xMax])}]
  }
}
if {$x2 - $x1 < $units} {
  error "post_cts.tcl: fixed cells leave less than 1 um for the blockage beside [$ram getName]"
}
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
puts [format "post_cts.tcl: placement blockage %.3f %.3f %.3f %.3f" \
  [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$x2 / double($units)}] [expr {$y2 / double($units)}]]

# Read the constraints again now that the tree is built, so that port budgets
# count from the propagated mean arrival.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Repair at the post-tree share of failing endpoints
estimate_parasitics -placement
set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
repair_timing_helper
detailed_placement
check_placement -verbose
