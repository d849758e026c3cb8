# Header parser: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "clk_table"
period_ns = 12.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_parse"
period_ns = 9.6
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"
