# Packet buffer: tree pass on the frozen baseline

The tree pass ran on the baseline's database after the tree and the flow's
post-tree repair (`base/4_cts.odb`, core clock 780 ps, commit 3a769a9):

    NUM_CORES=5 scripts/qskew_pass.sh pktbuf tree

It wrote the tool variant `tool/4_cts.odb`, which the stock flow then routes
(`scripts/qskew_pass.sh pktbuf flow`). Figures are from `qskew::measure`, one
corner a session, on placement parasitics.

## Result

The engine read 10,752 sinks, 100 movable sinks (12 SRAMs and 88 clock gates),
468 usable edits and 87,191 arcs in 5 scenes, and solved in under a second.
Its cost (negative target slack, with hold weighed ten times) fell from
2,096 ps at the start to 182 ps. It chose 9 records: one BUFx8 in front of
a descriptor SRAM, BUFx4 in front of the seven entry gates of one egress FIFO,
and the removal of one CTS delay buffer.

| figure, `func` slow corner | start | after the tree pass |
|---|---|---|
| target setup TNS | -211.1 ps (16 failing) | -132.8 ps (8 failing) |
| SRAM inputs / clock-gate enables | -180.4 / -30.7 ps | -132.8 / 0 ps |
| setup WNS | -86.3 ps | -87.5 ps |
| setup TNS | -4,578.8 ps | -4,567.5 ps |
| hold violations, slow / typical / fast | 8 / 6 / 9 | 0 / 1 / 1 |
| clock-core skew | 79.5 ps | 77.4 ps |
| standard-cell area | 8,872.66 um2 | 8,873.11 um2 (+0.005%) |

The `alt` mode gave the same target and hold figures. The block's WNS is on
a non-target path (the egress cell register's next link) and lost 1.2 ps,
which the no-worse bar does not allow in a final result. The hold
violations at the start are those that the flow's own hold repair left by
signoff's way of timing, one corner a session, while the flow's table
reported none.

Predicted against re-timed target slack at the slow corner: 143 endpoints,
mean error 13.8 ps, largest -61.2 ps at `egress[0].u_descriptor_ram/ce_in`.
That SRAM was predicted to move 54 ps later and moved 7 ps earlier: the
export counted the insert in front of the other descriptor SRAM on the same
clock net as a side shift of that net, because it compared the edit's
escaped pin name with unescaped names of the net's sinks. The fix (commit
0832b5e) came after this pass; the routed tool variant carries the edits
chosen with the wrong side shift.

## The same pass with the side sets fixed

The pass was run again from the same database with the export of commit
0832b5e, into the variant `tool_fixed`, which was not routed:

    QSKEW_TREE_FROM=base QSKEW_TREE_TO=tool_fixed QSKEW_TREE_NAME=tree_fixed \
      NUM_CORES=5 scripts/qskew_pass.sh pktbuf tree

It chose 11 records: a BUFx8 in front of both descriptor SRAMs of that clock
net, BUFx4 in front of all eight entry gates of the same FIFO, and the same
removal.

| figure, `func` slow corner | start | first pass | with the fix |
|---|---|---|---|
| target setup TNS | -211.1 ps | -132.8 ps | -95.4 ps (6 failing) |
| setup WNS | -86.3 ps | -87.5 ps | -87.7 ps |
| setup TNS | -4,578.8 ps | -4,567.5 ps | -4,539.8 ps |
| hold violations, slow / typical / fast | 8 / 6 / 9 | 0 / 1 / 1 | 0 / 1 / 1 |
| standard-cell area | 8,872.66 um2 | 8,873.11 um2 | 8,873.39 um2 |
| predicted against re-timed target slack, mean / largest error | | 13.8 / -61.2 ps | 6.7 / -15.9 ps |

Both passes left the block's WNS 1.2 to 1.4 ps worse on a path whose floor
is its own start slack, so the guard band does not cover it there; the
prediction errors on non-target paths are of that size.

## Time per step

| step | time |
|---|---|
| measure the start, 5 scenes side by side | 55 s |
| export, 5 scenes side by side | 386 s |
| solve | 2 s |
| apply and legalize | 20 s |
| re-time, 5 scenes | 47 s |
| whole pass | 510 s (610 s for the second run) |

The machine was running the baseline's routing and CI beside it.

## What was not checked

The result was not routed at the time of this record, so none of its
figures is a bar figure. `04-tree-pass-edits.png` marks the inserted buffers
and the edited sinks (yellow).
