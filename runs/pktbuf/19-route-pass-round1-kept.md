# Route pass keeps mend and round 1, on the release tree

The route pass was run again on the release run's routed tool variant, in
the release clone fast-forwarded to commit de0bd4f (tool code as at
19fe68d), by `make pktbuf-signoff-after CORES=15`. The tree pass ran again,
because the Tcl layer and the settings had changed, and gave the same
change list (553 s), so the routed databases were kept.

## What changed since record 18

The mend kept for the clock network may now lose at most 1% of the
baseline's target TNS (19 ps; this mend loses 0.9 ps). The route pass
bounds each clock's mean shift by half the smallest passing port-path
slack less the distance of the register nearest the mean from it
(`port_reference_offset`). That distance was 0.000 to 0.005 ps in every
scene, so the limit barely moved:

    route pass mean shift limit 0.133 ps          (start; 0.134 ps at 092875a)
    mend result: reject: target TNS over alt_slow, func_slow -1105.766 -> -1106.658
    mend kept: it clears clock-network violations and loses target TNS alone
    route pass mean shift limit 0.051 ps          (mended; 0.053 ps at 092875a)
    round1 keep: target TNS -1106.658 -> -1039.210
    route pass keeps mend round1

Round 1 chose nine edits this time (the seven of 092875a, one more removal
of a tree-pass buffer and one more row-gate insert), and the judge kept it.
The input-port holds that broke at 092875a rose instead: the session that
timed round 1 picked a register whose early arrival is 0.21 ps later than
the mended result's pick, while the midway arrivals, which the pick and the
bound use, differ by 0.026 ps.

| scene func_fast, clock clk_core | start | mend | round 1 |
|---|---|---|---|
| pick's midway arrival | 248.979 ps | 248.996 ps | 249.022 ps |
| pick's distance from the mean | 0.000 ps | 0.002 ps | 0.001 ps |
| pick's early arrival (input hold budget) | 230.766 ps | 230.606 ps | 230.817 ps |
| worst input-port hold | +0.267 ps | +0.107 ps | +0.318 ps |

So the bound did not decide this outcome, and the same round could have
failed as at 092875a (design review R7-7).

## Bar table (`build/pktbuf/qskew/bars.txt`)

| figure | base | tool (start) | tool_route (mend and round 1) |
|---|---|---|---|
| target TNS, both slow scenes | -1,903.3 ps | -1,105.8 ps | -1,039.2 ps (54.6%, bar 40%: not met) |
| failing targets (func_slow) | 45 | 33 | 32 |
| setup WNS, slow scenes | -82.678 ps | -70.512 ps | -70.452 ps |
| failing setup endpoints (func_slow) | 664 | 279 | 278 |
| hold WNS, fast scenes (violations) | -2.850 ps (2) | +0.267 ps (0) | +0.318 ps (0) |
| register clock pins over 60 ps at typical, each mode | 0 (56.8 ps) | 8 (64.9 ps) | 0 (46.5 ps) |
| clock-net slew and capacitance violations | 0 | 0 | 0 |
| cell area | 8,961.33 um2 | +0.43% | +0.43% (9,000.04) |
| worst port-path slack change, budgets held | | | -4.0 ps (alt_slow `clk_core` input setup), bound 3 ps: exceeded |

Predicted against re-timed target slack of round 1 at func_slow: mean error
0.8 ps over 203 targets, largest -9.4 ps at
`ingress[1].u_ingress.stage[5].u_row_gate.u_icg/ENA`, and 32 targets whose
worst path is not in the snapshot.

The engine left 24 endpoints below their bar in round 1: 20 give `step`
(SRAM write data and descriptor SRAM addresses and enables, -0.7 to
-62.2 ps), 1 `range` and 2 a chain, for example:

    unfixed egress\[2\].u_descriptor_ram/ce_in func_slow setup -70.512 0.000 chain
      close func_slow setup egress\[0\].u_scheduler.occupancy\[11\]$_SDFFE_PN0P_/Q egress\[2\].u_descriptor_ram/ce_in -70.512
      arc func_fast hold egress\[2\].u_scheduler.tail_index\[1\]$_SDFFE_PN0P_/Q egress\[2\].u_descriptor_ram/addr_in[1] 58.327
      total -12.185

## signoff, each with its own output folder

| check | rerun | tool_route |
|---|---|---|
| timing, layout, logic | 18 passed, open: slack | 18 passed, open: slack |
| clocks | pass (22 of 22) | pass (22 of 22) |
| equiv | pass | pass |
| electrical | pass (13 of 13) | pass (13 of 13) |
| drc | pass (3 of 3) | pass (3 of 3) |
| lvs | pass (7 of 7) | pass (7 of 7) |
| frozen | | pass (2 of 2, 27 changes allowed) |

signoff's own figures agree with the tool's measurement to the last digit
it prints: setup WNS -70.452 ps and hold WNS +0.318 ps on tool_route,
-82.678 and -2.850 ps on the rerun.

    figures: ... setup_slack_ns=-0.070452 hold_slack_ns=0.000318 ...    (tool_route)
    figures: ... setup_slack_ns=-0.082678 hold_slack_ns=-0.00285 ...    (rerun)
    fail setup/func/SS: -0.070452 ns (at least 0), egress[0].u_scheduler.occupancy[11]$_SDFFE_PN0P_/Q to egress[2].u_descriptor_ram/ce_in; 275 of 11189 endpoints miss
    fail output_setup/func/SS: -0.004821 ns (at least 0), ingress[3].u_ingress.valid_q$_SDFF_PN0_/Q to in_ready[3]; 3 of 182 endpoints miss

## Rerouting noise

The noise step compared the 721 endpoints a scene whose worst path no kept
record reaches, and found no change of setup or hold slack in any scene.
The edits of round 1 reach the endpoints whose change record 18 traced to
rerouted data nets, so they were not compared here.

## Times

| step | time |
|---|---|
| start extract and measure | 99 s |
| start export | 313 s |
| mend | 184 s |
| mend apply and route (3 nets) | 283 s |
| mend extract and measure | 75 s |
| round 1 export, solve | 268 + 1 s |
| round 1 apply and route (13 nets, window 141 by 204 gcells) | 545 s |
| round 1 extract and measure | 81 s |
| route pass | 1,863 s |

The pass took 31 minutes, over the 30 aimed at, because a kept mend makes
round 1 export the mended result again. The 19 cells named by the mend and
round 1 are boxed in `19-route-pass-round1-kept-edits.png`; the removed
buffers are no longer in the database.

## Result

The tool's result on the release tree now meets every bar but target TNS
(54.6% of the baseline, against 40%) and the port-path bound (-4.0 ps
against 3 ps), and signoff's clock check passes. The figures come from the
release run's tree pass and routing and a route pass at a later commit, not
from one release run of the present commit.
