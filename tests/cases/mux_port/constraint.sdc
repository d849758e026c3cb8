# Clock mux test block constraints (ps, fF)
current_design qskew_mux_port

# Mode, func (clk_a) or alt (clk_b), as signoff passes it
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func alt}} { error "mode must be func or alt, not $mode" }

# Clocks
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 600 [get_ports clk_b]

# Select the mode's clock
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports sel]
  set clock clk_a
} else {
  set_case_analysis 1 [get_ports sel]
  set clock clk_b
}

# Uncertainty and derates
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set data_inputs [get_ports {rst in_valid in_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Ports
# Port budgets count from the mean register arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max 120 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 120 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
