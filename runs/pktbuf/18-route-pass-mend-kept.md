# Route pass keeps the clock-network mend, on the release tree

The route pass was run once more on the release run's routed tool variant
(`15-release-run-clean.md`), by `make pktbuf-signoff-after CORES=15` in the
release clone fast-forwarded to commit 092875a. The tree pass was current
(same stamp) and kept, so no routing before the route pass was redone.

## Cause and change

At 67bde5a the timing-weighed mend cleared the 8 register clock pins of the
resistive ingress 3 leaf, but lost 0.9 ps of target TNS to its launch-shift
errors, and the judge dropped it when round 1 broke two input-port holds
(`17-route-pass-timing-mend.md`). A clock-pin or clock-net violation fails
signoff whatever the slack, so the pass now keeps a mend that clears such
violations and loses target TNS alone, and judges each later round against
the result it would replace. Commit 19fe68d later capped that loss at
`QSKEW_MEND_TNS_LOSS_PCT` (1%) of the baseline's target TNS; this run's loss
is 0.05%.

    mend result: reject: target TNS over alt_slow, func_slow -1105.766 -> -1106.658
    mend kept: it clears clock-network violations and loses target TNS alone
    round1 result: reject: alt_fast hold_wns 0.107 -> -0.102; alt_fast hold_violations 0 -> 2; func_fast hold_wns 0.107 -> -0.102; func_fast hold_violations 0 -> 2
    round2 left out: it would end past QSKEW_ROUTE_MINUTES=30
    route pass keeps mend

Round 1 chose the same 7 edits as at 67bde5a and broke the same two
input-port holds through the register nearest the mean (mean shift limit
0.053 ps). The bound on the mean that takes the pick's distance from the
mean into account (commit fbe283f) was not in this run.

## Bar table (`build/pktbuf/qskew/bars.txt`)

| figure | base | tool (start) | tool_route (mend) |
|---|---|---|---|
| target TNS, both slow scenes | -1,903.3 ps | -1,105.8 ps | -1,106.7 ps (58.1%, bar 40%: not met) |
| setup WNS, slow scenes | -82.678 ps | -70.512 ps | -70.512 ps |
| failing setup endpoints (func_slow) | 664 | 279 | 279 |
| hold WNS, fast scenes | -2.850 ps (2) | +0.267 ps | +0.107 ps (0) |
| register clock pins over 60 ps at typical, each mode | 0 (56.8 ps) | 8 (64.9 ps) | 0 (46.5 ps) |
| clock-net slew and capacitance violations | 0 | 0 | 0 |
| cell area | 8,961.33 um2 | +0.43% | +0.43% (9,000.15) |
| worst port-path slack change, budgets held | | | -3.9 ps (alt_slow `clk_egress_b` output setup), bound 3 ps: exceeded |

## signoff, each with its own output folder

| check | rerun | tool_route |
|---|---|---|
| timing, layout, logic | 18 passed, open: slack | 18 passed, open: slack |
| clocks | pass (22 of 22) | pass (22 of 22) |
| equiv | pass | pass |
| drc | pass (3 of 3) | pass (3 of 3) |
| lvs | pass (7 of 7) | pass (7 of 7) |
| frozen | | pass (2 of 2, 11 changes allowed) |

    fail setup/func/SS: -0.070512 ns (at least 0), egress[0].u_scheduler.occupancy[11]$_SDFFE_PN0P_/Q to egress[2].u_descriptor_ram/ce_in; 276 of 11189 endpoints miss
    fail output_setup/func/SS: -0.004415 ns (at least 0), ingress[3].u_ingress.valid_q$_SDFF_PN0_/Q to in_ready[3]; 3 of 182 endpoints miss

The rerun (the baseline) has 660 failing setup endpoints, 4 failing output
setups (-26.5 ps) and the two input-port holds of -2.85 ps that the stock
flow leaves. signoff's clock check now passes on the tool's result, which it
failed at the release run.

## Rerouting noise (`qskew_pass.sh pktbuf noise`)

The noise step compared the 12,086 endpoints of each timed scene whose
worst path no kept edit reaches:

| scene | setup: mean change, worst loss, largest gain | hold: mean change, worst loss, largest gain |
|---|---|---|
| func_slow, alt_slow | 0.023, -4.577, +1.777 ps | 0.023, -1.645, +3.792 ps |
| func_fast, alt_fast | 0.014, -1.962, +1.585 ps | 0.014, -1.457, +2.006 ps |

42 endpoints moved by more than 0.5 ps of setup at func_slow. The worst is
`bank[1].u_data_bank/wd_in[26]` (-4.6 ps), then the `row_word[23]` data
pins of every stage of ingress 2 (about -2.2 ps). Two of them were traced
with `report_checks` at func_slow on the start and on the mended result.
Both are rerouting noise on nets that no record touched, inside the ECO
route's window: the output net of `ingress[2].u_ingress.data_q[23]` (its
clock-to-output 131.0 to 132.2 ps, the next buffer 56.4 to 57.4 ps) and the
net from `_46368_` to `place9798` (46.1 to 48.7 ps, then 48.8 to 50.8 ps).
The clock paths of both are unchanged to 0.002 ps. The worst loss stays
inside the 5 ps guard bands, but by 0.4 ps only.

## Times

| step | time |
|---|---|
| start extract and measure | 85 s |
| start export | 294 s |
| mend | 181 s |
| mend apply and route (3 nets, window 64 by 57 gcells) | 257 s |
| mend extract and measure | 75 s |
| round 1 export, solve | 257 + 1 s |
| round 1 apply and route | 413 s |
| round 1 extract and measure | 62 s |
| route pass | 1,635 s |

The 11 cells of the mend (two BUFx4 and the nine registers of the leaf) are
boxed in `18-route-pass-mend-kept-edits.png`.

## Result

The route pass keeps the mend, so the tool's result now passes signoff's
clock check, with hold, block WNS, clock nets, area, drc, lvs, equiv and the
frozen check met. Target TNS stays at 58.1% of the baseline (bar 40%), and
the port-path bound is exceeded by 0.9 ps, as in the release run.
