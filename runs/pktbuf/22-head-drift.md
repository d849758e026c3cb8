# The head no longer gives the release's result

`make full CORES=15` was run on a clean clone of commit 77232db with an
empty build folder, on an idle machine. It took 2 h 57 min and exited with
status 2. The stock flow gave the frozen 750 ps baseline to the last digit
(setup WNS -82.678 ps, hold -2.850 ps with 2 violations, area
8,961.33 um2), but the tool's result fell far short of release 1.0's
(record 21, commit 33a6667).

| figure | base | tool (tree pass, routed) | tool_route | release 1.0 |
|---|---|---|---|---|
| target TNS, both slow scenes | -1,903.3 ps | -1,819.7 ps | -1,819.7 ps (95.6%) | -1,039.2 ps (54.6%) |
| failing targets, func_slow | 45 | 56 | 56 | 32 |
| setup WNS, slow scenes | -82.678 ps | -70.578 ps | -70.578 ps | -70.452 ps |
| hold violations, each fast scene | 2 | 1 | 1 | 0 |
| worst port-path slack change, budgets held | | | -7.7 ps | -4.0 ps |
| cell area | 8,961.33 um2 | +0.22% | +0.22% | +0.43% |

The tool variant's hold violation is `in_eop[3]` to ingress 3's `eop_q`
(-0.281 ps). The route pass found no clock-network violation, solved round
1 for 11 records (48 endpoints left: 2 chain, 20 range, 26 step), and its
apply failed in legalization:

    DPL-0036 on qskew1_buf_4593_1 and qskew1_buf_3567_1

Both are buffers of the tree pass that round 1 resized from BUFx4 to
BUFx24. The pass then kept its start with no further round, so the pass
that acts on the final timing did nothing.

## Cause

Both tree passes were run again on this machine from the same baseline tree
database, the release's in a checkout of 33a6667 and the head's in the main
checkout. Each reproduced its own run exactly.

| figure | 33a6667 | 77232db |
|---|---|---|
| edits offered | 891 (486 after the merge) | 875 (483) |
| inserts offered at a relocated free site | none | 101 |
| integer program | from 9,460.1 ps, work limit at 7,709.6 ps | from 9,583.5 ps, work limit at 9,265.1 ps |
| final cost | 6,609.0 ps | 7,752.8 ps |
| change list | 36 inserts, 22 moves, 1 removal | 34 inserts, 23 moves, 1 removal |
| export | 1,236 s | 1,590 s |

The engine's sources are the same at both commits. The difference starts
in the export. Since f628e72 an insert whose place has no free site within
`QSKEW_MAX_DISPLACEMENT` (10 um) is offered at the nearest free site within
ten times that distance, and that site is claimed against the other sinks'
offers. On the packet buffer 101 of the 875 inserts moved, most to a free
column at x = 112.2 um near the ingress gates, and one SRAM's chain lost its
third step. The release's in-place offers of the same buffers legalized
within 10 um when chosen, so the claims of offers that are never chosen
crowd out sites that the apply would have found. The search for free sites
also added about 150 s to each scene's export.

With a slightly different set of edits the integer program stopped at its
deterministic work limit far from its bound in both runs, and the local
search that follows it ended at different points. Nine change records
differ, and on placement parasitics both tree passes reach about the same
target TNS (-1,979.0 ps a slow scene at the head, -1,947.8 ps at
33a6667).

The stock flow's repair after global routing, which repairs every failing
endpoint, then re-decides the result. It takes the baseline's own tree from
-3,911.4 ps a slow scene to -951.7 ps, the release's tool variant to
-552.9 ps and the head's to -909.9 ps. The tree pass's gain before routing
is about the same in both runs, and what survives the repair is not. The
route pass is the only step that sees the final timing, and at the head its
round 1 failed in legalization and ended the pass.

## Fixes

- A failed apply or legalization is a rejected round. The records that the
  apply names are excluded and the next round solves without them, for a
  fixed number of rounds (user guide, Running a pass).
- A resize is offered only where the new footprint fits at the cell's site.
- signoff's pending rows cover the setup items of every variant and the
  baseline's two input holds alone, so a hold failure that the tool adds
  fails signoff on its result.
- `make full` compares its bar table with the release's figures and prints
  every difference.

## Not done

The release's tool variant was not routed again here, so the stock repair's
logs of the two tool variants were not compared endpoint by endpoint. The
free-site claims of offers that are never chosen were not changed.
