# Hold pads of the flow's repair on the tiny IHP SG13G2 block

# Load both corners, as the flow does
define_corners slow fast
read_liberty -corner slow $env(QSKEW_SLOW_LIBERTY)
read_liberty -corner fast $env(QSKEW_FAST_LIBERTY)
read_db $env(QSKEW_ODB)
set ::clock_tree_built 1
read_sdc $env(QSKEW_SDC)
source $env(QSKEW_RC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register $env(QSKEW_REGISTER)
set clock_pin [get_pins "$register/CLK"]
set data_pin [get_pins "$register/D"]
proc report_slacks {label} {
    global data_pin
    puts [format "hold_pad: %-8s setup %.3f ns, hold %.3f ns at %s/D" $label \
        [get_property $data_pin slack_max] [get_property $data_pin slack_min] $::register]
}
report_slacks start

# Shift the register's clock later by one delay cell
set inst [sta::sta_to_db_inst [get_cells $register]]
lassign [$inst getLocation] x y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell $env(QSKEW_SHIFT_CELL) -load_pins $clock_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_shift -net_name clock_shift_net

# Set the endpoint's setup room with a setup uncertainty on its clock pin alone
# A pin uncertainty replaces the clock's for that pin, so the hold figure of the constraints is given again.
if {[info exists env(QSKEW_SETUP_UNCERTAINTY)]} {
    set_clock_uncertainty -setup $env(QSKEW_SETUP_UNCERTAINTY) $clock_pin
    set_clock_uncertainty -hold $env(QSKEW_HOLD_UNCERTAINTY) $clock_pin
}
estimate_parasitics -placement
report_slacks shifted

# Repair hold with the flow's arguments
repair_timing -hold -setup_margin 0 -hold_margin 0.03 -repair_tns 100 -skip_last_gasp -verbose
estimate_parasitics -placement
report_slacks repaired

# List the pads with their delays
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    puts "hold_pad: pad $name [[$inst getMaster] getName]"
    foreach corner {slow fast} {
        report_dcalc -from [get_pins $name/A] -to [get_pins $name/X] -corner $corner -max -digits 4
    }
}
