# Packet buffer clock-domain crossings, by the implementation's register names

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_egress_n", "rst_stats_n"]
to = ["*u_core_reset.stages", "*u_egress_reset.stages", "*u_stats_reset.stages"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.wr_gray", "*u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each in a register of its own, two stages into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.flush", "*u_fifo.flush_ack", "*u_fifo.need_flush"]
reason = "flush request and acknowledge of the egress FIFO, a level handshake"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.store[*].entry"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
