# Both passes on the 750 ps baseline

The tree pass, the stock routing of its result and the route pass were run on
the 750 ps baseline of `12-baseline-750.md`, in a clone of the repository
(`/var/cache/quinag-skew/t750`) whose `base` variant is the baseline run's
own. This is not the release run that the release needs: it was started
stage by stage, from the baseline's tree database, with the code of three
commits, and not by `make full` from a clean checkout.

| step | code | command | time |
|---|---|---|---|
| tree pass | f826f26 (`QSKEW_BUFFERS` BUFx4, BUFx8) | `scripts/qskew_pass.sh pktbuf tree` | 1,136 s (export 790 s, solve 2 s) |
| stock flow of the tool variant | f826f26 | `QSKEW_FLOW_LAST=gds scripts/qskew_pass.sh pktbuf flow` | global route 4,440 s, detailed route 5,873 s |
| route pass, first attempt | d1b6e7d (BUFx4, BUFx24) | `scripts/qskew_pass.sh pktbuf route` | 1,603 s |
| no-edit rerun, measure | d1b6e7d | `... rerun`, `... measure` | 170 s, 7 min |

The tree pass moved 19 sinks with 20 records (inserts at gates of the egress
FIFOs and the ingress rows, one at a descriptor SRAM, one delay buffer
removed, sink moves) and left 174 endpoints below their bar. Its prediction
of the target setup slack at func_slow was off by 2.0 ps on average and by
-5.7 ps at most over the 250 endpoints whose worst path the snapshot holds
(23 more are timed from paths between two sinks of the fixed reference,
which the snapshot leaves out).

The route pass found no clock-net violation to mend. Round 1 solved against
the pass's reference (start cost 1,450.1 ps, relaxation 786.4 ps, final
1,309.1 ps), moved 10 sinks (five FIFO entry gates to earlier taps, two
inserts and three resizes to BUFx24 at ingress row gates), and routed its 12
nets in a window of 149 by 136 gcells in 595 s with the stored pin access of
twins. Predicted against re-timed target slack: 1.0 ps on average, -7.8 ps at
most. The judge kept it, and round 2 was not needed.

    qskew_pass.sh: pktbuf: round1 result: keep: target TNS -1486.162 -> -1323.540
    qskew_pass.sh: pktbuf: route pass in 1603 s

## Bars, first attempt

`qskew::measure`, one fresh session per scene, on extracted parasitics
(`bars.txt`):

| bar | base | tool (tree pass) | tool_route | verdict |
|---|---|---|---|---|
| target TNS, slow scenes summed | -1,903.3 ps | -1,486.2 ps | -1,323.5 ps (69.5% of base) | not met (40% at most) |
| failing targets a slow scene | 45 | 46 | 39 | |
| setup WNS, func_slow and alt_slow | -82.7 ps | -88.1 ps | -84.9 ps | not met |
| hold violations, every scene | 2 (fast) | 0 | 0 | met |
| clock-net slew, capacitance violations | 0 | 0 | 0 | met |
| cell area | 8,961.33 um2 | 8,964.09 | 8,965.30 (+0.04%) | met |
| port-path slack change, budgets held | | | -3.6 ps (alt_slow input setup) | over the 3 ps bound |
| setup violations, func_slow | 664 | 593 | 586 | |

The worst endpoint of both results is the enable of descriptor SRAM 3, at
-57.5 ps in the baseline. The stock routing of the tree pass's result took it
to -88.1 ps without any edit near it, and the route pass brought it back only
to -84.9 ps: its report gives `range` as the cause, because every insert at
that SRAM and at descriptor SRAM 2 was dropped. Both hang on one leaf net that
the tree builder loaded with 85 fF against the tool's 40 fF limit, and its
slew at typical was 63 to 66 ps against 60 ps, so every edit that touched the
leaf broke a limit, even one that unloaded it. The export now counts such a
net at the limit when the edit makes it no worse (commit b84ea25).

Of the 35 endpoints left below their bar, 27 give `step` (the SRAM's first
step of 50 to 75 ps is coarser than the slack on its far side), 7 `range` and
1 a chain of paths (descriptor SRAM 1's enable against the hold of its
address at the fast corner).

## signoff

| variant | timing, layout, logic | drc | lvs | frozen |
|---|---|---|---|---|
| base | pass but open slack (pending) | pass | pass | not configured |
| tool | pass but open slack, `clocks` failed | not run | not run | failed |
| tool_route (first attempt) | not finished | not finished | pass | not finished |

signoff's setup and hold slack agree with `qskew::measure` to the
picosecond on both results read so far (tool: -88.072 ps and +1.096 ps).
`clocks` failed on the tool variant:

    fail slew/func/TT: 64.936 ps (at most 60), ingress[3].u_ingress.stage[4].row_word[17]$_DFF_P_/CLK; 11 of 10652 pins over

These are the registers behind a row gate that no edit touched, after the
stock flow routed the edited tree again. `qskew::measure` does not count the
60 ps clock-pin limit at typical, so neither pass saw it.

The tool variant's `frozen` check, from the baseline's tree database, failed
on `ingress[0].u_ingress.stage[6].u_row_gate.u_icg`, which moved 0.54 um.
It moved the same way in the baseline, between its tree and its routed
database, so the stock flow's global-route repair moved it, not an edit. The
route pass's check now starts from the routed tool variant (commit c976a98).

## What went unchecked

The first attempt's `timing,layout,logic`, `drc` and `frozen` runs on
tool_route, the second route pass (with the export rule of commit b84ea25)
and a measurement of the rerouting noise between the route pass's start and
its round 1 were running when the machine that held the clone was replaced.
Their databases and reports were lost with it, and none of their figures is
known. The figures above are the ones read from the reports before that, and
the bar figures of the first attempt stand as they were measured. The release
run that follows starts again from an empty build folder.
