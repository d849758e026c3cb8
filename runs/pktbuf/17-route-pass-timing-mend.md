# Route pass with the timing-weighed mend, on the release tree

The release run's tree pass and routing (`15-release-run-clean.md`) were
kept, and the route pass was run again three times with new code, each
time by `make full CORES=15` in the same clone
(`/var/cache/quinag-skew/release`) fast-forwarded to the commit named. The
tree pass ran again each time because its stamp covers the engine and the
Tcl layer, and gave the same change list, so the routed databases were
kept (479 s at commit 67bde5a).

## Why the earlier mend was rejected

The routed tool variant has 8 register clock pins over the 60 ps clock-pin
limit at typical, all on one leaf of ingress 3 (`row_clk` of stage 4). The
net there has the same nine loads and driver as in the base, but its route
is resistive (3.1 kohm against 1.9 kohm in the base, 13.3 fF of wire against
10.3 fF), and the pins see 63 to 65 ps against 22 to 27 ps in the base. The
release route pass's mend split the leaf with one BUFx4. The four registers
left on the rerouted leaf then got their clock 16 ps earlier at the fast
corner, and their clock-to-output fell by 6 ps with the faster edge, so two
of them launched into SRAM 4's write data 23 ps earlier, and the holds
there went from +18.7 ps to -4.1 ps.

## Attempt 1: the mend weighs the start's arcs (commit 4780fa2 to 51675ee)

The route pass now exports its start first, and the mend reads the shift
of every load in each trial (clock pin for capture, outputs for launch)
and checks it against the arcs of that export. It predicted that the old
split breaks the two holds by 8.7 ps below the 5 ps guard (routed: 9.1 ps
below), and it put each half of the leaf behind its own BUFx4, which it
predicted breaks none. Routed and extracted (runs at c86e3c8 and at
be688ea, the same list and figures):

| figure | start | mend |
|---|---|---|
| register clock pins over 60 ps at typical, each mode | 8 (64.9 ps) | 0 (46.5 ps worst) |
| hold violations, fast scenes | 0 (WNS +0.267 ps) | 0 (WNS +0.107 ps) |
| target TNS, both slow scenes | -1,105.766 ps | -1,106.658 ps |
| setup WNS, failing setup endpoints (func_slow) | -70.512 ps, 279 | -70.512 ps, 279 |

    mend result: reject: target TNS over alt_slow, func_slow -1105.766 -> -1106.658

The loss is spread over SRAM data pins of every bank by 0.1 to 0.2 ps each,
which the moved registers launch to. The mend's predicted launch shifts
missed them by that much, and the judge holds target TNS to the start.

## Attempt 2: round 1 solves on the carried mend (commit be688ea)

A mend rejected on timing alone that clears clock-network violations is now
carried into round 1, which solves on it and is judged with it. Round 1
gained target TNS (-1,070.5 ps over both slow scenes) but broke two bars:

    round1 result: reject: alt_fast hold_wns 0.267 -> -1.124; alt_fast hold_violations 0 -> 3; alt_slow setup_violations 279 -> 287; ...

The engine had traded four passing clock-gate enables of the egress FIFOs
into failing, a trade that its bounds allow for targets and that the
judge's count of failing endpoints always rejects; routed, 18 targets went
from passing to failing (predictions off by up to 10 ps on moves that put
eight gates on one net, design review R4-2). Removing two delay buffers
also moved the core clock's mean arrival by -1.6 ps at the fast corner,
where the port budgets follow the register nearest the mean and the
input-port holds had 0.1 ps left.

## Attempt 3: passing targets kept, the mean held (commit 67bde5a)

In the route pass a target that passes at the start is now bounded by
min(setup_guard, start), and the mean may move by half the smallest
passing port-path slack (0.134 ps at the start, 0.053 ps on the mended
result). Round 1 chose 7 edits (two SRAM buffers resized, two row-gate
inserts, three removals):

| figure | start | mend and round 1 (rejected) |
|---|---|---|
| target TNS, both slow scenes | -1,105.766 ps | -1,030.326 ps (54.1% of the baseline's -1,903.3) |
| failing targets, failing setup endpoints (func_slow) | 33, 279 | 32, 276 |
| setup WNS, slow scenes | -70.512 ps | -70.491 ps |
| register clock pins over 60 ps at typical | 8 | 0 |
| hold violations, fast scenes | 0 | 2 (-0.102 ps, input ports) |
| cell area | 8,999.94 um2 | 9,000.04 um2 |

    round1 result: reject: alt_fast hold_wns 0.267 -> -0.102; alt_fast hold_violations 0 -> 2; func_fast hold_wns 0.267 -> -0.102; func_fast hold_violations 0 -> 2
    round2 left out: it would end past QSKEW_ROUTE_MINUTES=30

The two holds are `in_eop[3]` to `ingress[3].u_ingress.eop_q` and
`in_data[5]` to `ingress[0].u_ingress.data_q[5]`. Their capture clock is the
same to the picosecond in both results (258.64 ps at func_fast). The
session that timed round 1 took the input budget from another register
(`u_free_map.owned[999]`, 230.40 ps) than the one it had taken for the
mended result (230.60 ps), because the mean had moved by 0.02 ps and a
fresh session picks the register nearest it again. With input holds
within 0.3 ps of zero, that pick alone decides them, and no bound on the
mean's shift keeps it.

The edits of the mend and of round 1 (17 cells) are marked in
`17-route-pass-round1-edits.png`.

## Times

| step | time |
|---|---|
| start extract and measure | 81 s |
| start export | 244 s |
| mend, and its apply and route (3 nets, window 64 by 57 gcells) | 194 + 360 s |
| mend extract and measure | 105 s |
| round 1 export, solve | 294 + 3 s |
| round 1 apply and route (10 nets, window 115 by 204 gcells) | 366 s |
| round 1 extract and measure | 60 s |
| route pass | 1,716 s |

## Result

The pass kept its start each time, so the release result is unchanged:
target TNS 58.1% of the baseline, and signoff's clock check fails on the 8
pins of the resistive leaf. The no-edit rerun, the bar table and signoff's
runs of `rerun` and `tool_route` ran at 67bde5a, each with its own output
folder under `build/signoff`; the noise step stopped because no round was
kept, and no longer keeps signoff from running.

| check | rerun | tool_route (the tool variant's database) |
|---|---|---|
| timing, layout, logic | open: slack only | fail: clocks (8 pins at 64.911 ps a mode at TT, limit 60 ps), open: slack |
| equiv | pass | pass |
| drc | pass (3 of 3) | pass (3 of 3) |
| lvs | pass (7 of 7) | pass (7 of 7) |
| frozen | | error: frozen.start is the final layout itself |

    fail slew/func/TT: 64.911 ps (at most 60), ingress[3].u_ingress.stage[4].row_word[14]$_DFF_P_/CLK; 8 of 10652 pins over

The frozen check of `tool_route` cannot run when the pass keeps its start,
because its start and its layout are then the same file, so `make full`
ends with that error; the tree pass's own frozen check of the same database
passed (`15-release-run-clean.md`).
