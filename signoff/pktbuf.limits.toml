# Packet buffer: the specification's limits
kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 1.4

[[timing.clock]]
name = "clk_stats"
period_ns = 1.5
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_egress_a"
period_ns = 1.1
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_egress_b"
period_ns = 1.4
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "*"
period_ns = 0.75
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"
