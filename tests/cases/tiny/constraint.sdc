# Tiny skew test block constraints (ps, fF)
current_design qskew_tiny

# Mode, func (egress clock a) or alt (egress clock b), as signoff passes it
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func alt}} { error "mode must be func or alt, not $mode" }

# Core clock
create_clock -name core -period 600 [get_ports clk]

# Statistics clock
# Defined on the buffer after the divider register, because a generated clock on the register's own output crashes the tree builder.
create_generated_clock -name stats -source [get_ports clk] -divide_by 2 [get_pins u_div_buf/Y]

# Egress clocks
create_clock -name egress_a -period 700 [get_ports clk_a]
create_clock -name egress_b -period 900 [get_ports clk_b]

# Select the mode's egress clock
# Case analysis on sel leaves one egress clock through the mux in each mode.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports sel]
  set egress egress_a
} else {
  set_case_analysis 1 [get_ports sel]
  set egress egress_b
}

# Bound the core to egress crossing
# The toggle is synchronized and hold_q is stable while it settles, so only the path length is bounded.
set_max_delay -ignore_clock_latency 600 -from [get_clocks {core stats}] -to [get_clocks {egress_a egress_b}]
set_false_path -hold -from [get_clocks {core stats}] -to [get_clocks {egress_a egress_b}]

# Uncertainty and derates
# The SRAM has a typical view only, so its cells get 10% instead of 5%.
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]

# Drivers and loads
set data_inputs [get_ports {in_valid in_data[*] rst}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk clk_a clk_b sel}]
set_load 2.0 [all_outputs]

# Core ports
# Port budgets count from the mean register arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]
set_input_delay {*}$outside -max 120 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs

# Statistics ports
set outside [at_mean_arrival stats]
set_output_delay {*}$outside -max 150 [get_ports {stat_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stat_out[*]}]

# Egress ports
set outside [at_mean_arrival $egress]
set_output_delay {*}$outside -max 150 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]
