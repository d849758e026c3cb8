# Release run on the 750 ps baseline, from an empty build folder

The machine that held the 750 ps runs of `12-baseline-750.md` and
`13-tool-run-750.md` was replaced, and their databases went with it. The
release run was started again from a clean clone of commit 45c8749 with an
empty build folder, by `make full CORES=15`
(`/var/cache/quinag-skew/release`). That commit first ran the tree pass and
the stock routing of its result beside the baseline's own routing.

The clone was fast-forwarded twice during the baseline's tree stage, before
any tool step ran: to 7c707b8, whose tree pass writes its frozen
configuration from the right list (the reduced block's tree pass stopped on
it in CI), and to 73b410c, which adds the clock-pin slew count at typical to
the measurement, the judge and the mend, and the tree pass's own frozen
configuration. No file that a baseline stage reads changed, and every tool
step ran with 73b410c.

## Baseline

| stage | time |
|---|---|
| synthesis | 91 s |
| floorplan | 474 s |
| place | 625 s |
| tree and post-tree repair (5%) | 5,810 s |

The tree database reproduced the earlier run's: the tree pass's start
measure gave a setup WNS of -101.120 ps and a cell area of 8,907.27 um2 at
func_slow, against -101.1 ps and 8,907.3 um2 in `12-baseline-750.md`.

## Tree pass

    qskew: read 10752 sinks, 99 movable, 486 edits (482 usable), 5 scenes, 88274 arcs
    qskew: relaxation at func_slow: 1302 nodes, 18534 arcs, optimum 2863.084 ps, kept cost 2897.132 ps, ...
    qskew: final cost 9460.052 ps, 36 sinks moved, area 7.8003 um2 of 89.0730 with 71 hold pads, 191 unfixed (chain 10 range 11 step 170)
    qskew_pass.sh: pktbuf: 459 target endpoints of func_slow: mean error 3.3 ps, largest -10.7 ps at bank[1].u_data_bank/wd_in[3]; 23 more whose worst path is not in the snapshot

The mend found 3 register clock pins over 60 ps at typical on placement
parasitics (worst 63.8 ps, in ingress 0's row 3) and split their leaf with
one BUFx4, which cleared them. The engine then chose 30 inserts, 6 sink moves
and one removal. Measured on placement parasitics before the stock flow's
repair:

| figure | start | after the tree pass |
|---|---|---|
| target TNS, func_slow (alt_slow the same) | -3,911.4 ps | -2,055.8 ps |
| failing targets | 154 | 96 |
| setup WNS, slow scenes | -101.1 ps | -96.9 ps |
| hold violations, func_fast (the stock repair follows) | 110 | 115 |
| clock pins over 60 ps at typical | 3 | 0 |
| cell area | 8,907.27 um2 | 8,910.00 um2 |

| step | time |
|---|---|
| start measure | 101 s |
| clock-net mend | 234 s |
| export | 543 s |
| solve | 5 s |
| apply | 54 s |
| re-time | 120 s |
| tree pass | 1,057 s |

The placement of the tool variant with the tree pass's edits marked is in
`14-release-run-tree-edits.png`.

signoff's frozen check of the tree pass's own database against the
baseline's tree database failed on one instance:

    fail clock_tree: 1 changes: clkbuf_leaf_13_clk_core (removed)

The tree pass moved every clock gate off that leaf, whose only other load was
a CTS dummy load, so signoff no longer counts the buffer in the clock tree,
and the apply's list did not name it. With that name added to the allowed
list by hand, the check passed (2 of 2 items). The apply now names such a
driver (commit e25662f).

## The integer program's tree pass, beside the release run

The engine's integer program (commit 3b86164) came after the release run's
tree pass had started, so it was run as a tree pass of its own on the same
baseline tree database, into a variant `tool_ip` of a separate clone
(`/var/cache/quinag-skew/eval3`, commit 7534a3c, on 2 cores beside the
routing). It was not routed.

    qskew: integer program from 9460.052 ps: stopped at its work limit, cost 7709.616 ps, bound 5608.048 ps; local search to 6609.024 ps; 33.52 s
    qskew: final cost 6609.024 ps, 58 sinks moved, area 10.3081 um2 of 89.0730 with 97 hold pads, 111 unfixed (chain 10 range 10 step 91)
    qskew_pass.sh: pktbuf: 479 target endpoints of func_slow: mean error 3.8 ps, largest -12.9 ps at egress[3].u_fifo.store[3].u_entry_gate.u_icg/ENA; 23 more whose worst path is not in the snapshot

| figure, placement parasitics | start | searches (release) | integer program |
|---|---|---|---|
| target TNS, func_slow | -3,911.4 ps | -2,055.8 ps | -1,947.8 ps |
| failing targets | 154 | 96 | 89 |
| setup WNS, slow scenes | -101.1 ps | -96.9 ps | -98.6 ps |
| hold violations, func_fast | 110 | 115 | 56 |
| clock-net slew, capacitance violations | 0, 0 | 0, 0 | 0, 0 |
| clock pins over 60 ps at typical | 3 | 0 | 0 |
| cell area | 8,907.27 um2 | 8,910.00 um2 | 8,910.61 um2 |
| edits | | 30 inserts, 6 moves, 1 removal | 36 inserts, 22 moves, 1 removal |

The program cut target TNS 5% further and halved the hold violations that
the stock repair must pad, with no clock-net violation from its 22 moves.
Its export took 1,517 s on 2 cores.

## Global routing and its repair

Both variants' global routing ran side by side on 8 cores each, with the
repair over every failing endpoint. The repair's last lines, timed on global
route parasitics at the slow corner:

    base: final |  17 | 1520 | 232 |  9 | 352 | +0.3% | -106.460 | -12021.2 | -51355.2 | 1838 | egress\[0\].u_descriptor_ram/ce_in
    tool: final |  34 | 2489 | 445 | 28 | 558 | +0.5% |  -77.460 |  -5962.4 | -18627.6 | 1035 | egress\[3\].u_descriptor_ram/ce_in

| figure | base | tool |
|---|---|---|
| setup WNS after repair | -106.5 ps | -77.5 ps |
| endpoint TNS after repair | -51.4 ns | -18.6 ns |
| violating endpoints (the repair's `Viol` column) | 1,838 | 1,035 |
| repair time | 6,194 s | 5,762 s |
| stage time | 7,069 s | 6,751 s |

The stage took 1 h 58 min for the baseline, against 1 h 28 min in
`12-baseline-750.md` with 7 cores beside one other run.

## Not finished

Both detailed routes were still running when the work stopped (the
baseline's from 16:16, the tool variant's from 16:28, each on 8 threads, 16
to 18 GB each), so the route pass, the no-edit rerun, the bar table, the
noise step and signoff's checks of the release were not reached. The flow's
stage stamps hash content, so a later run in the same build folder starts
again from the detailed routes. The release's bars are therefore not known,
and nothing here shows whether the tool variant's better global-route WNS
survives detailed routing.
