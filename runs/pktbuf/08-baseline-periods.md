# New baseline: periods 735, 750 and 765 ps (in progress)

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
-65.8 ns at the start of the repair. At 100% the repair had not finished
after two hours:

    1140* | 13 | 758 | 57 | 2 | 143 | +0.1% | -84.010 | -23828.6 | -71429.9 | 2277

(iteration, removed, resized, inserted, cloned, pin swaps, area, WNS in ps,
TNS in ps). At 735 and 765 ps the 100% runs were stopped after 85 minutes
(WNS -86.8 ps and -61.0 ps) and started again at 5% from their placement,
whose stages do not read the share. The 5% run at 750 ps was at the same
iteration and WNS as the 100% run after two hours, because both repair the
worst path first and differ only in how many endpoints the later pass
covers. The 780 ps baseline's 5% repair took 47 minutes. The post-tree
repair therefore takes the 5% share (`CTS_TNS_END_PERCENT`), as the flow
settings now say.

## Not yet run

Global routing with its repair at 100%, detailed routing, signoff, and the
choice of period. The 780 ps baseline's repair after global routing took
15 minutes for 5% of 810 failing endpoints.
