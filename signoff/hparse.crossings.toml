# Header parser clock-domain crossings, by the implementation's register names

[[crossing]]
scheme = "reset"
from = ["rst_parse_n", "rst_table_n"]
to = ["*u_parse_reset.stages", "*u_update_parse_reset.stages", "*u_update_table_reset.stages"]
reason = "each reset pin is asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["*u_update_fifo.wr_gray", "*u_update_fifo.rd_gray"]
reason = "Gray-coded update FIFO pointers, each in a register of its own, two stages into the other clock"

[[crossing]]
scheme = "qualified"
from = ["*u_update_fifo.store[*].entry"]
reason = "update FIFO entries, read only once the synchronized write pointer shows them written"
