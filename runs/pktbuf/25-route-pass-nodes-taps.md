# 25: nodes and tap moves in the route pass at full size

Two route passes ran beside the head's own (record 24's run again, at
6ed550f), each in a clone of its own on a copy of the routed tool variant
of record 24, with one setting changed in `flow/pktbuf/qskew.env`:

| run | settings added | cores |
|---|---|---|
| nodes | `QSKEW_NODES=1` | 3 |
| taps | `QSKEW_NODES=1`, `QSKEW_TAP_RADIUS=30` | 3 |

Each ran `scripts/qskew_pass.sh pktbuf route` directly, so the tree pass and
the stock routing of its result are those of records 23 and 24. Neither
setting is committed.

## What each round 1 chose

The export of the nodes run wrote 95 nodes, 6 of them movable, and the merge
kept 948 edits (744 inserts, 69 moves, 27 removals, 108 resizes). The taps
run kept 940 (693 inserts, 126 moves, 27 removals, 94 resizes):

| run | relaxation optimum | integer program, proven optimal | records | left below their bar (chain, range, step) |
|---|---|---|---|---|
| head, no nodes | 420.5 ps | 851.1 ps | 36 | 22 (5, 4, 13) |
| nodes | 420.5 ps | 851.1 ps | 33 | 22 (5, 4, 13) |
| taps | 360.1 ps | 899.8 ps | 36 | 23 (3, 3, 17) |

With nodes the program reached the same cost with a different list. It chose
three leaf-driver resizes as node edits (`clkbuf_leaf_1_clk_stats` BUFx24 RVT
to BUFx8 LVT, `clkbuf_leaf_3_clk_stats` to BUFx10 RVT, `delaybuf_9_clk_core`
to BUFx8 LVT), each of which moves every register on its net.

With tap moves the relaxation fell by 60 ps, but whole edits ended 48.6 ps
worse than without them. The taps export offers 57 more moves but 51 fewer
inserts and 14 fewer resizes, which fits the cap of ten edits a sink
(`QSKEW_MAX_SINK_EDITS`) handing slots to moves, and its program has 3,669
move-and-edit products against 1,732. Which dropped edits the nodes run's
list used was not traced. The taps run was stopped after its round 1 solve, to keep
memory for the scheduler drop's detailed route, and was never routed.

## Nodes, routed

Round 1 of the nodes run took 4,586 s to apply and route (121 nets, a window
of the whole die, 3 threads beside two other detailed routes). Its
prediction missed the re-timed target slack by 3.4 ps on average and 12.0 ps
at worst (head: 3.6 and 13.8 ps). The judge rejected it:

    round1 result: reject: alt_fast hold_wns 1.303 -> -0.102; alt_fast hold_violations 0 -> 1;
      func_fast hold_wns 1.303 -> -0.102; func_fast hold_violations 0 -> 1

| figure, each scene | tool variant (start) | head, round 1 | nodes, round 1 |
|---|---|---|---|
| target TNS, slow | -865.5 ps | -577.7 ps | -582.6 ps |
| failing targets, func_slow | 46 | 31 | 31 |
| setup WNS, slow | -77.6 ps | -55.4 ps | -55.4 ps |
| hold WNS (violations), fast | +1.303 ps (0) | +1.098 ps (0) | -0.102 ps (1) |
| core clock's port reference, early arrival, fast | 231.29 ps | | 229.94 ps |
| cell area | 9,027.0 um2 | | 9,025.9 um2 |

The failing hold is the core clock's input-port hold, whose budget follows
the register that the timer takes as the mean. The leaf resizes moved the
early arrival of that reference by -1.35 ps at the fast corner, while the
route pass held the mean's midway arrival within 0.650 ps. This is design
review R7-7 again (README known issue 18): the bound works on midway
arrivals, and a resize that moves a whole leaf moves the early and late
arrivals of its registers apart. `25-route-pass-nodes-edits.png` marks the
33 cells of the list.

The run was stopped after its round 1, to keep memory for the drop's
detailed route, so rounds 2 and 3 of it did not run.

## Outcome

Neither setting gives the route pass a better round 1 on this block: nodes
give the same predicted cost and a slightly worse routed result that breaks
a port hold, and tap moves a worse predicted cost. Both stay off. The
target TNS bar is limited by the endpoints that whole edits cannot reach:
of the 22 that round 1 leaves, 9 are `range` or `chain` at the descriptor
queues' and data banks' enables and write data (-152 and -159 ps of
predicted slack at func_slow), against -114 ps for the 13 `step` endpoints
that finer steps could address.
