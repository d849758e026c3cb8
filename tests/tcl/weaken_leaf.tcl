# Weaken the busiest register clock leaf
if {[catch {
  read_db $env(QSKEW_ODB)
  set block [ord::get_db_block]
  set weak [[ord::get_db] findMaster $env(QSKEW_CELL)]
  if {$weak eq "NULL"} { error "no master $env(QSKEW_CELL)" }

  # Find the buffer-driven net with the most register clock pins
  set best ""
  set most 0
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set count 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr count }
    }
    if {$count > $most} {
      set most $count
      set best $net
    }
  }
  if {$best eq ""} { error "no buffer drives a register clock pin" }

  # Swap its driver's master
  set inst [[$best getFirstOutput] getInst]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { set input [[$iterm getNet] getName] }
  }
  set was [[$inst getMaster] getName]
  if {![$inst swapMaster $weak]} { error "cannot swap [$inst getName] to $env(QSKEW_CELL)" }
  write_db $env(QSKEW_OUT)
  puts "weakened [$best getName] [$inst getName] $was $env(QSKEW_CELL) $most $input"
} message]} {
  puts "weaken: $message"
  exit 1
}
