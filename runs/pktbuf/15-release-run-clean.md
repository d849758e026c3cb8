# Release run from a clean clone, second start

The machine was replaced again before the release run of
`14-release-run.md` had finished, and its build folder was lost. The run was
started once more from a clean clone of commit 7cc3f6a with an empty build
folder, by `make full CORES=15` (`/var/cache/quinag-skew/release`, build
folder `/var/cache/quinag-skew/release_build`), at 18:40.

During the baseline's tree stage the clone was fast-forwarded to commit
15ee48e and then cf6d1c4, before any tool step ran. Between 7cc3f6a and
cf6d1c4 no file that a baseline stage reads changed. The tree pass ran with
cf6d1c4, which writes a stamp of the pass's inputs: the hash of the tree
database, the engine's sources, the Tcl layer, the block's settings and
constraints, and the pass's own shell functions. The stamp that cf6d1c4
computes on the finished run equals the one the pass wrote, so a later
`make full` at the same content keeps the tree pass and the stock routing
of its result.

## Baseline

| stage | time |
|---|---|
| synthesis | 70 s |
| floorplan | 356 s |
| place | 572 s |
| tree and post-tree repair (5%) | 3,903 s |

The tree stage took 65 minutes against 97 in `14-release-run.md`, where CI
and a second tree pass ran beside it. The tree database gave the same start
figures as both earlier runs (setup WNS -101.120 ps, cell area
8,907.27 um2 at func_slow on placement parasitics).

## Tree pass

The pass ran the engine's integer program, on 8 cores beside the baseline's
global route, and took 768 s:

| step | time |
|---|---|
| start measure | 119 s |
| clock-net mend | 200 s |
| export | 357 s |
| solve | 18 s |
| apply | 21 s |
| re-time | 53 s |

    qskew: integer program from 9460.052 ps: stopped at its work limit, cost 7709.616 ps, bound 5608.048 ps; local search to 6609.024 ps; 15.94 s
    qskew: final cost 6609.024 ps, 58 sinks moved, area 10.3081 um2 of 89.0730 with 97 hold pads, 111 unfixed (chain 10 range 10 step 91)
    qskew_pass.sh: pktbuf: 479 target endpoints of func_slow: mean error 3.8 ps, largest -12.9 ps at egress[3].u_fifo.store[3].u_entry_gate.u_icg/ENA; 23 more whose worst path is not in the snapshot

The solve reached the same cost as the integer program's tree pass of
`14-release-run.md` on the same tree database, and the measured figures are
the same to the last digit, so the pass is repeatable across clones and
machines. The mend split one overloaded row-clock leaf of ingress 0 (one
BUFx4 and three moved register clock pins) for the 3 register clock pins
over 60 ps at typical, and the re-timed result has none. The engine then chose 36 inserts, 22 sink
moves and one removal.

Measured on placement parasitics, before the stock flow's repair:

| figure | start | after the tree pass |
|---|---|---|
| target TNS, func_slow (alt_slow the same) | -3,911.4 ps | -1,947.8 ps (49.8%) |
| failing targets | 154 | 89 |
| setup WNS, slow scenes | -101.1 ps | -98.6 ps |
| setup TNS, func_slow | -27.74 ns | -25.76 ns |
| hold violations, func_fast (the stock repair follows) | 110 | 56 |
| hold violations, func_typical | 51 | 13 |
| clock-net slew, capacitance violations | 0, 0 | 0, 0 |
| clock pins over 60 ps at typical (func) | 3 | 0 |
| cell area | 8,907.27 um2 | 8,910.61 um2 |

Of the 72 setup targets that the engine left below their bar, 55 give
`step` (-1,004 ps of predicted slack between them), 10 `chain` (-650 ps)
and 7 `range` (-69 ps). The deepest are the address inputs of data banks 5
and 7 (-84 to -100 ps) and the enables of descriptor SRAMs 2 and 3. Such an
SRAM needs a later clock by less than one insert of 62 to 75 ps, which its
read paths cannot afford, or sits in a chain with the registers it feeds.

The placement of the tool variant with the tree pass's edits marked (the
mend's and the engine's, 98 cells) is in `15-release-run-tree-edits.png`.

signoff's frozen check of the tree pass's own database against the
baseline's tree database, with the configuration the pass wrote
(`build/signoff/pktbuf-tool-tree-frozen`):

    PASS  frozen       2 of 2 items passed, 78 s
            note: clock_tree: frozen.except allows 105 changes

It failed in `14-release-run.md` on a leaf buffer that a move had left
without loads. The apply now names such drivers, here five leaf buffers of
the core clock (`clkbuf_leaf_10`, `11`, `13`, `15` and `16` of `clk_core`),
and the check passes. The five buffers stay in the design.
