# Route pass: pin access of inserted buffers (DRT-0218)

Round 1 of the full-size route pass on the 780 ps tool result stopped in the
detailed router before routing anything (`10-route-pass-mend.md`):

    [WARNING DRT-0215] Pin qskew2_buf_1917_1/Y not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net qskew2_net_1917_1

The same input (the mend round's `edited.odb`) and the same change list were
run again through `scripts/qskew_route_apply.tcl` with the state of each step
printed. The guides of `qskew2_net_1917_1` did cover the buffer's output pin.
What the buffer lacked was an access point on that pin: the pin access step
had given it the stored pin access of `clkload59`, a BUFx8 dummy load that the
tree builder left with its output on no net. The router computes no access
point for a pin on no net, so the copied access had none for `Y`.

    DBG twin qskew2_buf_1917_1 <- clkload59 paidx 0
    DBG   twin A aps 1 {45 45}
    DBG   twin Y aps 0

## Fix

A cell is now taken as a twin only if it has an access point on every pin that
is on a net in the new cell (commit d1754e5). When the router still stops
with DRT-0215, the guides of the nets to route, which it drops when it stops,
are written back and the route runs again with the router's own pin access.

| run of the round 1 list | before | after |
|---|---|---|
| pin access | copied from `clkload59` | no twin, the router's own pass (14 min) |
| detailed route | DRT-0218 after 3 s | 15 violations after the sweep, 0 after one repair step |
| result | no output, input kept | written, checks passed (placement, routing, antennas) |
| window | 221 x 217 gcells | the same |
| detailed route time | | 2,540 s beside two full-size routes and two global routes |

The inserted and moved cells of the list are marked in
`11-route-pass-round1-edits.png` (the removed buffers have no cell left to
mark).

## Not covered

The retry after DRT-0215 was not reached in this run, since the twin rule
removed the cause. No test plants a twin without access points; the route
apply test on the tiny block routes one and two inserts with stored access.
The router keeps the design it read at its first call for the rest of the
session: a second call with a smaller die and gcell grid, tried for one
window per group of nets, stopped with DRT-0406 at a point of the first
window. The retries therefore route the same window again.
