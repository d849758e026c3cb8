# Macro placement

# Each destination way is placed along the top or bottom edge with its pins
# facing the core, and the protocol and action tables along the side edges.
# The macro placer stacked the ways in pairs with both pin edges on one 80 um
# channel, whose mouth overflowed in global routing.
set core [[ord::get_db_block] getCoreArea]
set left [expr {[$core xMin] / 1000.0 + 40.26}]
set right [expr {[$core xMax] / 1000.0 - 40.26}]
set bottom [expr {[$core yMin] / 1000.0 + 40.0}]
set top [expr {[$core yMax] / 1000.0 - 40.0}]

# Find a macro by the start of its flat name
proc hparse_macro {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0 && [[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "macro_place.tcl: no macro named $prefix*"
}

proc hparse_place {prefix x y orient} {
  set inst [hparse_macro $prefix]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

set way_width 784.48
set way_height 191.34
set protocol_width 236.8
set protocol_height 336.46
set action_width 596.48
set action_height 118.78

# Place the ways of lane 1 on the left, of lane 0 on the right
hparse_place {lane[1].u_lane.way[0]} $left [expr {$top - $way_height}] R0
hparse_place {lane[1].u_lane.way[1]} $left $bottom MX
hparse_place {lane[0].u_lane.way[0]} [expr {$right - $way_width}] [expr {$top - $way_height}] R0
hparse_place {lane[0].u_lane.way[1]} [expr {$right - $way_width}] $bottom MX

# Place the tables on the side edges, action tables facing up, protocol down
set action_y [expr {$bottom + $way_height + 80.0}]
set protocol_y [expr {$top - $way_height - 80.0 - $protocol_height}]
hparse_place {lane[1].u_lane.u_action_table} $left $action_y MX
hparse_place {lane[1].u_lane.u_protocol_table} $left $protocol_y R0
hparse_place {lane[0].u_lane.u_action_table} [expr {$right - $action_width}] $action_y MX
hparse_place {lane[0].u_lane.u_protocol_table} [expr {$right - $protocol_width}] $protocol_y R0
