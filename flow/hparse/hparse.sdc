# Header parser constraints (ns, pF)

source /opt/signoff/sdc.tcl

# Parse clock
# The flow reads the next line for synthesis, so it keeps the name clk_period.
set clk_period 9.6
if {[info exists ::env(HPARSE_PARSE_PERIOD)]} {
  set clk_period $::env(HPARSE_PARSE_PERIOD)
}
set parse_period $clk_period
create_clock -name clk_parse -period $parse_period [get_ports clk_parse]

# Table-update clock
set table_period 12.5
create_clock -name clk_table -period $table_period [get_ports clk_table]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates: 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Parse ports
set parse_inputs [get_ports {in_valid* in_last* in_data* out_ready*}]
set parse_outputs [get_ports {in_ready* out_valid* out_result*}]
set outside [at_mean_arrival clk_parse]
set_input_delay {*}$outside -max [expr {0.5 * $parse_period}] $parse_inputs
set_input_delay {*}$outside -min 0 $parse_inputs
set_output_delay {*}$outside -max [expr {0.5 * $parse_period}] $parse_outputs
set_output_delay {*}$outside -min 0 $parse_outputs

# Update ports
set table_inputs [get_ports {upd_valid upd_table* upd_address* upd_data*}]
set table_outputs [get_ports {upd_ready}]
set outside [at_mean_arrival clk_table]
set_input_delay {*}$outside -max [expr {0.5 * $table_period}] $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs
set_output_delay {*}$outside -max [expr {0.5 * $table_period}] $table_outputs
set_output_delay {*}$outside -min 0 $table_outputs

# Update FIFO crossing
# The FIFO passes Gray-coded pointers through two-flop synchronizers. An entry
# is written at the table edge that moves its pointer, and the parse side reads
# it only once that pointer has passed its synchronizer, at least one parse
# period later. Each path between the clocks is bounded by the period of the
# clock that captures it, and has no hold check.
set_max_delay $parse_period -ignore_clock_latency -from [get_clocks clk_table] -to [get_clocks clk_parse]
set_max_delay $table_period -ignore_clock_latency -from [get_clocks clk_parse] -to [get_clocks clk_table]
set_false_path -hold -from [get_clocks clk_table] -to [get_clocks clk_parse]
set_false_path -hold -from [get_clocks clk_parse] -to [get_clocks clk_table]

# Reset inputs
# Each reset is asserted asynchronously at its two-flop synchronizer, so it is
# bounded by one parse period and has no hold check.
set resets [get_ports {rst_parse_n rst_table_n}]
set_max_delay $parse_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
