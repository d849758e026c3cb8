# 24: `make full` of commit 324e8b3 from a clean checkout on a new machine

`make full CORES=8` ran on a clean clone of commit 324e8b3 with an empty
build folder, on a new machine of the same kind (15 cores, 47 GB), beside
`make hparse` (record 06 of the parser) and the scheduler drop's stock flow.
The machine was loaded about 1.5 times over until the two detailed routes,
and memory reached 45 of 47 GB while they ran.

## Baseline and tree pass, reproduced

The stock flow gave the frozen 750 ps baseline again. signoff on it:

    fail hold/func/FF: -0.00285 ns, in_data[5] to ingress[0].u_ingress.data_q[5]$_DFF_P_/D; 2 of 11145 endpoints miss
    fail setup/func/SS: -0.082678 ns (at least 0), egress[0].u_scheduler.occupancy[11]$_SDFFE_PN0P_/Q to egress[0].u_descriptor_ram/ce_in
    drc pass, lvs pass

The tree pass chose the same 42 records as in record 23 (36 inserts, 4
moves, a removal and a resize; export 699 s, solve 35 s, 1,063 s in all)
with the same prediction error (3.5 ps on average, 9.8 ps at worst), and
the stock routing of its result measured the same at the start of the route
pass:

| figure, each slow scene | start (placement) | routed base | routed tool variant |
|---|---|---|---|
| target TNS | -3,911.4 ps | -951.7 ps | -865.5 ps |
| failing targets, func_slow | 154 | 45 | 46 |
| setup WNS | -101.1 ps | -82.7 ps | -77.6 ps |
| hold violations, each fast scene | | 2 | 0 |
| cell area | 8,907.3 um2 | 8,961.3 um2 | 9,027.0 um2 |

`24-clean-checkout-tree-edits.png` marks in yellow the 66 cells that the
tree pass's list names, on the routed tool variant.

| stage | time |
|---|---|
| synthesis, floorplan, placement | 72 s, 310 s, 252 s |
| tree and post-tree repair at 5% | 2,920 s |
| global route with repair at 100%, base and tool variant side by side | 4,562 s, 4,435 s |
| detailed route, base and tool variant side by side | 6,802 s, 6,418 s |

## Route pass

The route pass started with a mean shift limit of 0.650 ps (half the
smallest passing port-path slack less the reference offset). Its mend found
no clock-network violation. Round 1 solved 36 records (7 inserts, 8
removals, 8 moves, 13 resizes) and left 22 endpoints below their bar (13
step, 4 range, 5 chain). Its ECO route touched 114 nets, 60 of them
untouched nets rerouted because they cross the pins of the 20 new or
changed cells, and took 1,927 s. The judge kept it:

    round1 result: keep: target TNS -1730.934 -> -1155.416
    the kept result (round1) breaks hard constraints:
      func_fast hold_wns 1.098 below 1.303

| figure, each slow scene | routed base | tool variant (start) | round 1, kept |
|---|---|---|---|
| target TNS | -951.7 ps | -865.5 ps | -577.7 ps (60.7% of the base) |
| failing targets, func_slow | 45 | 46 | 31 |
| setup WNS | -82.7 ps | -77.6 ps | -55.4 ps |
| hold WNS (violations), fast | -2.9 ps (2) | +1.303 ps (0) | +1.098 ps (0) |
| clock pins over 60 ps at typical | | 0 | 0 |
| cell area | 8,961.3 um2 | +0.73% | +0.73% |

Round 1's prediction missed the re-timed target slack by 3.6 ps on average
and 13.8 ps at worst. Its fast hold WNS fell by 0.2 ps while staying
positive, which the pass counts as a broken hard constraint, so round 2
started (mean shift limit 0.549 ps).

At round 1 the head's target TNS is 60.7% of the baseline's, against 54.6%
for release 1.0 and 95.6% for the drift run of record 22, so the route pass
now carries a good part of the gain that the stock repair took from the
tree pass, and misses the 40% bar.

## Not done

Round 2 and, where it runs, round 3, the no-edit rerun, the bar table,
`release_compare.sh` and signoff of the result had not finished when this
was written, so the figures above are the pass's own measure of its kept
round 1, not the bar table or signoff.
