# Route pass with the mend round, on the 780 ps tool result

The route pass of commit e7b64c1 (mend round, engine round, recovery round,
confined ECO route, judge on the bars) ran on the routed tool result of
`06-tool-result.md`, the database that the earlier route pass started from
(`07-route-pass.md`). The committed constraints now carry the 750 ps core
period of the baseline being built, and the pass read those, so every timing
figure below is timed at 750 ps on a block built for 780 ps. They show the
pass's mechanics, not a bar against any baseline.

## Mend round

The start had one clock-network slew violation in each slow scene, the
egress clock mux's select input, and two slew violations in all:

| figure, func_slow (alt_slow the same) | start | after the mend round |
|---|---|---|
| clock-net slew violations | 1 | 0 |
| slew violations, all nets | 2 | 0 |
| setup WNS | -36.999 ps | -36.998 ps |
| hold violations | 0 | 0 |
| target TNS | -367.6 ps | -367.4 ps |
| cell area | 8888.48 um2 | 8888.58 um2 |

    insert qskew_mend1_buf_1 BUFx4_ASAP7_75t_R u_egress_clock_mux.u_mux/A2 u_egress_clock_mux.select_n qskew_mend1_net_1 2.3220 72.3600

The judge kept the round (`mend keep: target TNS -735.230 -> -734.822`, both
slow scenes). Its ECO route routed two nets in a window of 187 by 24 gcells
(399 s of detailed routing, 554 s for the whole apply), and extraction and
measurement of the result took 129 s.

signoff's electrical check on the mended database, in a process of its own,
passes every slew and capacitance item (worst slew 282 ps against 320 ps at
the slow corner, where the tool result had 345 ps at this pin). Its only
failure is that the pending row for the stock tree's slew now matches
nothing on this result.

## Engine round

Round 1 exported the mended result (473 s) and solved on it: 11 change
records, 29 endpoints left below their bar (4 for range, 25 for step). Its
apply then failed in the detailed router, before any routing:

    [WARNING DRT-0215] Pin qskew2_buf_1917_1/Y not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net qskew2_net_1917_1
    qskew_route_apply: detailed_route failed: DRT-0218

`qskew2_buf_1917_1` is a BUFx8 that round 1 inserted below the tree pass's
buffer at the clock pin of the egress 2 descriptor SRAM, and its output net
runs only a few um to that pin. The incremental global route gave that net a
guide that does not cover the buffer's output pin. The apply left no output
and the database untouched, as it must, but the pass has no recovery for
this error (it reroutes only after DRT-1231), so round 1 was lost and no
round 2 followed. The window for the round's eight nets was 221 by 217
gcells, nearly the whole die.

The pass then stopped without a message where it copies the list of edited
instances of the tool variant, because the tool variant of this database was
made by an earlier version that wrote no such list. The kept result (the mend
round's) had been written to `tool_route`, but its DEF, GDS and frozen-check
configuration were not.

## Times

| step | time |
|---|---|
| start extract and measure | 117 s |
| mend | 79 s |
| mend apply and route | 589 s |
| mend extract and measure | 129 s |
| round 1 export | 473 s |
| round 1 solve | 3 s |
| round 1 apply, to the router's error | about 90 s |
| pass, to its stop | 27 min 23 s |

Not run: round 1's route, extraction and judgment, round 2, and signoff's
checks other than electrical on the mended database.

`10-route-pass-edits.png` shows the placement of the mended database with the
cells that the mend and round 1 edit marked (8 cells): the mend's buffer at
the left edge, beside the select inverter, and the SRAMs and gates of round
1's inserts and moves. Round 1 inserts a buffer at the clock pins of the
descriptor SRAMs of egress 0 and 2, removes seven of the tree pass's buffers
at egress FIFO entry gates, and moves two ingress row gates to earlier taps.
A removed buffer no longer exists, so it is not marked.
