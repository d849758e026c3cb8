# Bar figures of one scene
#
# QSKEW_ODB, QSKEW_SCENE ("NAME MODE CORNER ROLE"), QSKEW_LIBERTY, QSKEW_SDC,
# QSKEW_RC and QSKEW_OUT set, QSKEW_MAX_CLOCK_SLEW set for a typical scene,
# QSKEW_SPEF and QSKEW_TARGETS optional, then
# openroad -exit -no_init scripts/qskew_measure.tcl
set here [file dirname [file normalize [info script]]]
if {[catch {
  source [file join $here .. tcl qskew qskew.tcl]
  source [file join $here .. tcl qskew measure.tcl]
  set spef [expr {[info exists ::env(QSKEW_SPEF)] ? $::env(QSKEW_SPEF) : ""}]
  qskew::load_scene -odb $::env(QSKEW_ODB) -liberty $::env(QSKEW_LIBERTY) -sdc $::env(QSKEW_SDC) \
    -scene $::env(QSKEW_SCENE) -rc $::env(QSKEW_RC) -pass [expr {$spef eq "" ? "tree" : "route"}] -spef $spef
  set targets [expr {[info exists ::env(QSKEW_TARGETS)] ? $::env(QSKEW_TARGETS) : ""}]
  set limit [expr {[info exists ::env(QSKEW_MAX_CLOCK_SLEW)] ? $::env(QSKEW_MAX_CLOCK_SLEW) : ""}]
  qskew::measure -scene [lindex $::env(QSKEW_SCENE) 0] -role [lindex $::env(QSKEW_SCENE) 3] -out $::env(QSKEW_OUT) \
    -targets $targets -max_clock_slew $limit
} message]} {
  puts stderr "qskew_measure: $message"
  exit 1
}
exit 0
