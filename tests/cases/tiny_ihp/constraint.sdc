# Tiny IHP SG13G2 skew test block constraints (ns, pF)
current_design qskew_tiny_ihp

# Core clock
# The flow reads the next line for synthesis, so it keeps the name clk_period.
set clk_period 2.2
create_clock -name core -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.1 [all_clocks]
set_clock_uncertainty -hold 0.03 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set data_inputs [get_ports {rst in_valid in_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Ports
# Port budgets count from the mean register arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]
set_input_delay {*}$outside -max 0.8 $data_inputs
set_input_delay {*}$outside -min 0.05 $data_inputs
set_output_delay {*}$outside -max 0.8 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
