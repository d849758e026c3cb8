# Clock mux test block pins
# Place clk_b on the far edge from every other pin, so that its net to the mux is long.
set near {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] ne "clk_b" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend near [$bterm getName]
  }
}
set_io_pin_constraint -pin_names clk_b -region right:*
set_io_pin_constraint -pin_names $near -region left:*
