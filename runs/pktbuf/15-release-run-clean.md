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

## Routing

Both variants were routed side by side on 8 threads each, the repair after
global routing over every failing endpoint.

| stage | base | tool |
|---|---|---|
| global route and repair | 5,386 s | 4,089 s |
| detailed route | 5,408 s | 5,542 s |

The baseline came out the same as the frozen baseline of
`12-baseline-750.md` to the last digit: setup WNS -82.678 ps, 660 failing
endpoints at func_slow in signoff, hold -2.85 ps at two input-port paths,
cell area 8,961.33 um2.

## Route pass

The route pass started from the routed tool variant at 23:05 and took
1,507 s. It kept its start.

| step | time |
|---|---|
| start extract and measure | 152 s |
| mend: mend, apply and route, extract and measure | 158 + 321 + 57 s |
| round 1: export, solve | 264 + 5 s |
| round 1: apply and route (17 nets, window 172 by 221 gcells) | 485 s |
| round 1: extract and measure | 56 s |

The tool variant's routed start had 8 register clock pins over 60 ps at
typical in each mode (worst 64.9 ps, in row 4 of ingress 3), which the tree
pass's placement-parasitic view had not shown. The mend split that row's
leaf with one BUFx4 and cleared all 8, but the judge rejected it:

    mend result: reject: alt_fast hold_wns 0.267 -> -4.117; alt_fast hold_violations 0 -> 2; func_fast hold_wns 0.267 -> -4.117; func_fast hold_violations 0 -> 2

Round 1 then solved from the unmended start (cost 900.8 to 707.1 ps, proven
optimal) and chose 27 records. Re-timed, it gained only 13.8 ps of target
TNS a slow scene (-552.9 to -539.1 ps), against a prediction error of
3.1 ps mean and -14.9 ps at worst over 367 targets, and it broke two bars:

    round1 result: reject: alt_fast hold_wns 0.267 -> -0.044; alt_fast hold_violations 0 -> 2; alt_slow setup_violations 279 -> 287; func_fast hold_wns 0.267 -> -0.044; func_fast hold_violations 0 -> 2; func_slow setup_violations 279 -> 287
    round2 left out: it would end past QSKEW_ROUTE_MINUTES=30

The result `tool_route` is therefore the tool variant's routed database.

## Rerouting noise

The noise step stopped, since the pass kept no round. The same measurement
was made by hand on round 1's routed and extracted database against the
pass's start, over the 721 endpoints whose paths no record of round 1
reaches: no setup or hold slack changed in any slow or fast scene (mean and
worst change 0.000 ps). The confined ECO route leaves the wires of every
untouched net as they were.

## Bars

`qskew::measure` in fresh sessions on parasitics extracted from each final
database, 5% derates, both modes (`build/pktbuf/qskew/bars.txt`):

| figure | base | no-edit rerun | result |
|---|---|---|---|
| target TNS, slow scenes summed | -1,903.3 ps | -1,903.3 ps | -1,105.8 ps (58.1%, bar 40%: not met) |
| failing targets, func_slow | 45 | 45 | 33 |
| setup WNS, slow scenes | -82.7 ps | -82.7 ps | -70.5 ps (met) |
| setup TNS, func_slow | -10.36 ns | -10.36 ns | -5.07 ns |
| failing setup endpoints, func_slow | 664 | 664 | 279 |
| hold violations, all scenes | 2 a fast scene | 2 a fast scene | 0 (met) |
| clock-net slew, capacitance violations | 0, 0 | 0, 0 | 0, 0 (met) |
| register clock pins over 60 ps at typical | 0 | 0 | 8 a mode (not met) |
| other slew, capacitance, fanout violations | 0 | 0 | 0 |
| cell area | 8,961.33 um2 | 8,961.33 um2 | 8,999.94 um2 (+0.43%, met) |
| worst port-path slack change, budgets held | | | -3.9 ps, alt_slow `clk_egress_b` output setup (bound 3 ps: exceeded) |

signoff, each check with its own output folder under `build/signoff`:

| check | base | tool (and `tool_route`, the same database) |
|---|---|---|
| timing, layout, logic | open: slack only | fail: clocks (8 pins at up to 64.911 ps a mode at TT, limit 60 ps), open: slack |
| equiv | pass | pass |
| drc | pass (3 of 3) | pass (3 of 3) |
| lvs | pass (7 of 7) | pass (7 of 7) |
| frozen, tree pass | | pass (2 of 2) |

signoff's setup figures agree with `qskew::measure`'s: -0.070512 ns and 276
failing endpoints at func SS for the tool variant (279 counted by
`qskew::measure`, which also counts output ports), -0.082678 ns and 660 for
the base. The signoff runs of `rerun` and `tool_route` did not run, because
the make target stopped at the noise step; `tool_route` is the tool
variant's database, whose runs are above.

## What failed and what follows

The tree pass and the stock routing of its result did most of the work:
target TNS fell to 58.1% of the baseline, WNS improved by 12.2 ps and the
baseline's two hold violations went away. Two bars are missed. Target TNS
is short of 40%, as every attempt has been. The clock-pin slew at typical
broke on one leaf of ingress 3 in the tool variant, not in the base, after
the stock routing (whether the tree pass's edits or the repair after them
loaded it was not traced), and the mend that clears it costs 4.1 ps of hold
at two endpoints, which the route pass holds hard and does
not repair. A mend that weighs hold, or a round that solves from the mended
result with its hold misses as the start floor, is the fix to try next. The
port-path figure of -3.9 ps exceeds the 3 ps bound as before.
