# New baseline: periods 735, 750 and 765 ps

The baseline frozen at 780 ps routed to a slow-corner setup WNS of -14.7 ps
(1.9% of the period), short of the specification's window of 5 to 10%, and
its repair steps ran at the flow's run-time share of 5% of the failing
endpoints (`05-baseline.md`). The new baseline is built with every repair
step at 100%, a core utilization of 58% (60.6% final at 55% before, against
a target of 63 to 67%), and the owner's constraints on the tree written after
CTS (`flow/pktbuf/post_cts.tcl`): the leaf clock net of data bank 0 held
dont-touch, three clock gates fixed in place (among them the FIFO entry gate
of egress 3, whose enable failed after the tree at 780 ps), and a 5 um
placement blockage beside the clock pin of descriptor queue 3.

Four runs started side by side at 02:15 on commit 4f5e673's settings, each in
a copy of the tree with its own core period, two route slots for the
detailed routing (19 GB each at 780 ps):

| run | period | post-tree repair | synth | floorplan | place |
|---|---|---|---|---|---|
| p735 | 735 ps | 100%, then 5% | 96 s | 722 s | 511 s |
| p750 | 750 ps | 100% | 96 s | 942 s | 467 s |
| p750s | 750 ps | 5% | 95 s | 935 s | 470 s |
| p765 | 765 ps | 100%, then 5% | 97 s | 691 s | 473 s |

The floorplan stage's repair took 12 to 16 minutes at 100%, against about 2
minutes at 5%.

## Post-tree repair

At 750 ps the tree left 2,277 failing endpoints, WNS -207 ps and TNS
-65.8 ns at the start of the repair. Both shares ran to their end there:

| share | repair time | setup WNS | endpoint TNS | failing endpoints |
|---|---|---|---|---|
| 100% | 9,157 s (2 h 33 min) | -82.8 ps | -25.9 ns | 1,032 |
| 5% | 7,952 s (2 h 13 min) | -82.8 ps | -30.9 ns | 1,448 |

    final |      19 |    2451 |       68 |      3 |   175 |    +0.1% |  -82.775 |   -16491.6 |   -25861.9 |   1032 | egress\[0\].u_descriptor_ram/ce_in

Both repair the worst path first and differ only in how many endpoints the
later pass covers, so the WNS is the same. At 100% the repair ran past the two
hours allowed it, so the post-tree repair takes the 5% share
(`CTS_TNS_END_PERCENT`), as the flow settings now say. The 780 ps baseline's
5% repair took 47 minutes. At 735 and 765 ps the 100% runs were stopped after
85 minutes (WNS -86.8 ps and -61.0 ps) and started again at 5% from their
placement, whose stages do not read the share.

Both 750 ps runs then failed in the stage's last legalization check
(DPL-0033): the 5 um blockage beside the clock pin of descriptor queue 3 lay,
at this period's placement, over 18 fixed row-end taps of a neighbouring
macro. The blockage now stops short of fixed cells (commit 2560e18). It
covered none at 735 and 765 ps, whose runs went on. The 750 ps run at 5% was
started again from its placement at 05:09.

The hold repair that follows could not close an SRAM input at 750 ps:

    final |       1 |      81 |            0 |    +1.3% | -44.251 | -2248.305 | egress[2].u_descriptor_ram/addr_in[1]

At 765 ps the tree and the 5% repair took 4,577 s and left setup WNS
-107.6 ps, TNS -27.2 ns over 1,578 failing endpoints, and the hold repair
met its margin with 3,124 hold buffers (+1.9% area).

## Global routing and the routed result at 765 ps

Global routing at 765 ps started at 05:21 with 2,687 failing endpoints
(WNS -141 ps on global-route parasitics). Its repair of every one took
2,142 s and left 2,461 failing, and the stage 3,022 s:

    final |      23 |    1065 |      155 |      2 |   261 |    +0.1% | -140.809 |   -24701.6 |   -84657.6 |   2461 | egress\[2\].u_descriptor_ram/ce_in

Detailed routing (10 threads) went from 13,574 violations to none in five
iterations. Measured by `qskew::measure` on parasitics extracted from
`6_final.odb`, with the run's own constraints at 765 ps:

| figure | func_slow | alt_slow | func_fast, alt_fast |
|---|---|---|---|
| setup WNS | -119.4 ps | -119.4 ps | +145.7 ps |
| setup TNS | -32.1 ns | -31.3 ns | 0 |
| failing endpoints | 1,684 | 1,636 | 0 |
| target TNS | -2,774.5 ps | -2,774.5 ps | 0 |
| of it SRAM inputs, gate enables | -1,898.1, -876.5 ps | the same | |
| failing targets | 101 | 101 | 0 |
| hold violations | 0 | 0 | 2 |
| clock-net slew violations | 0 | 0 | 0 |
| clk_core latency, skew at registers | 534 ps, 247 ps | | 301 ps, 130 ps |
| cells, cell area | 60,658, 8,975.5 um2 | | |

The routed WNS is 15.6% of the period, outside the window of 5 to 10%,
and the first of the attempts. Its cause is visible in the figures: the
post-tree repair left -107.6 ps at 765 ps, worse than the -82.8 ps it left
at 750 ps, and the core clock's skew at its registers is 247 ps at the slow
corner, against 90 ps on the 780 ps baseline. The tree, not the period, sets
this WNS, so a longer period alone would not bring it into the window. The
skew was not yet traced to its source (the macro tree, the gates fixed in
place, or the dont-touch leaf). Signoff was not run on this result, and its
utilization was not read.

## Not yet run

The routing of 735 and 750 ps (both in global routing at 07:38), signoff on
any candidate, and the choice of period. The runs were stopped
there, and their completed stages are kept in the copies of the tree under
/var/cache/quinag-skew.
