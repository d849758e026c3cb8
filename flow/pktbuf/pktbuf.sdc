# Packet buffer constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Mode: func (egress clock a), alt (egress clock b), or both for the flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set pktbuf_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PKTBUF_MODE)]} {
  set pktbuf_mode $::env(PKTBUF_MODE)
} else {
  set pktbuf_mode flow
}

# Core clock
# The flow reads the next line for synthesis, so it keeps the name clk_period.
# The reduced configuration sets its own period in PKTBUF_CORE_PERIOD.
set clk_period 750
if {[info exists ::env(PKTBUF_CORE_PERIOD)]} {
  set clk_period $::env(PKTBUF_CORE_PERIOD)
}
set core_period $clk_period
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Statistics clock, divided by two behind the divider's buffer. The generated
# clock sits on the buffer output because the tree builder crashes on one at a
# divider register's own output.
create_generated_clock -name clk_stats -source [get_ports clk_core] -divide_by 2 \
  [get_pins *u_stats_clock_buffer/Y]

# Egress clocks, selected by egress_clock_select
set egress_period_a 1100
set egress_period_b 1400
create_clock -name clk_egress_a -period $egress_period_a [get_ports clk_egress_a]
create_clock -name clk_egress_b -period $egress_period_b [get_ports clk_egress_b]
if {$pktbuf_mode eq "func"} {
  # Functional mode: the mux passes clock a only
  set_case_analysis 0 [get_ports egress_clock_select]
} elseif {$pktbuf_mode eq "alt"} {
  # Alternate mode: the mux passes clock b only
  set_case_analysis 1 [get_ports egress_clock_select]
} else {
  # The flow builds and repairs one tree for both modes, so both egress clocks
  # pass the mux; they never run together.
  set_clock_groups -physically_exclusive -group clk_egress_a -group clk_egress_b
  # The select is static in a run and only steers the clock mux
  set_false_path -from [get_ports egress_clock_select]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates: 5% on cells and nets, 10% on the SRAMs, whose Liberty has one view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core clock ports
set core_inputs [get_ports {in_valid* in_sop* in_eop* in_data*}]
set core_outputs [get_ports {in_ready* stat_phase}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Statistics ports
set stats_inputs [get_ports {stat_req stat_addr*}]
set stats_outputs [get_ports {stat_ack stat_data*}]
set outside [at_mean_arrival clk_stats]
set_input_delay {*}$outside -max $core_period $stats_inputs
set_input_delay {*}$outside -min 0 $stats_inputs
set_output_delay {*}$outside -max $core_period $stats_outputs
set_output_delay {*}$outside -min 0 $stats_outputs

# Egress ports, timed against whichever egress clock the mode runs
set egress_inputs [get_ports {out_ready*}]
set egress_outputs [get_ports {out_valid* out_sop* out_eop* out_error* out_data*}]
set add ""
foreach {clock period} [list clk_egress_a $egress_period_a clk_egress_b $egress_period_b] {
  if {($pktbuf_mode eq "func" && $clock ne "clk_egress_a") || ($pktbuf_mode eq "alt" && $clock ne "clk_egress_b")} {
    continue
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.5 * $period}] {*}$add $egress_inputs
  set_input_delay {*}$outside -min 0 -add_delay $egress_inputs
  set_output_delay {*}$outside -max [expr {0.5 * $period}] {*}$add $egress_outputs
  set_output_delay {*}$outside -min 0 -add_delay $egress_outputs
  set add -add_delay
}

# Core and egress crossings
# The egress FIFOs pass Gray-coded pointers through two-flop synchronizers, and
# a data word is written at least two egress cycles before its pointer can be
# seen. Each path between the clocks is therefore bounded by the period of the
# clock that captures it, and carries no hold check.
foreach egress [get_clocks clk_egress_*] {
  set_max_delay [get_property $egress period] -ignore_clock_latency -from [get_clocks clk_core] -to $egress
  set_max_delay $core_period -ignore_clock_latency -from $egress -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to $egress
  set_false_path -hold -from $egress -to [get_clocks clk_core]
}

# Statistics handoff
# The core domain changes its handoff registers only on the core edge between
# two statistics edges, in reset too (an assertion in the statistics block
# checks this), so the statistics edge that coincides with a core edge never
# sees them change.
# Move the hold check of these paths back one statistics cycle; setup keeps its
# one core period.
set_multicycle_path 1 -hold -end -from [get_cells -hierarchical *handoff_*] -to [get_clocks clk_stats]

# Reset inputs
# Each reset is asserted asynchronously at its two-flop synchronizer, so it is
# bounded by one core period and has no hold check.
set resets [get_ports {rst_core_n rst_egress_n rst_stats_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
