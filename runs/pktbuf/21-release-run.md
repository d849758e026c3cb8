# Release run from an empty build folder, both passes to signoff

This is the run of record 20, completed. `make full CORES=15` was started on
a clean clone of commit 701be09 with an empty build folder, and the clone
was fast-forwarded to 19fe68d before the tree pass and to 33a6667 before
the tool variant's detailed route. The tree pass's stamp is the same at
33a6667, and the stock flow's stages were found up to date by content at
33a6667, so every database of this run is what 33a6667 builds from an empty
folder. Commits after 33a6667 change documents and run records only.

The tool variant's detailed route was started again after the out-of-memory
kill of record 20 and ran alone (3,595 s). The route pass then began and was
cut by a stop of the machine after its mend. `make full` was run again in
the same clone: it found every stage and the tree pass current, ran the
route pass from its start, the no-edit rerun, the bar table, the noise step
and signoff. Signoff of the baseline and of the tool variant ran beside the
route pass.

## Stages

| stage | time |
|---|---|
| baseline synthesis, floorplan, placement | 65 + 302 + 347 s |
| clock tree and post-tree repair | 2,344 s |
| tree pass | 468 s (export 262 s, solve 18 s) |
| global route, tool variant and baseline side by side | 4,024 and 4,959 s |
| detailed route, baseline | 3,440 s |
| detailed route, tool variant (alone) | 3,595 s |
| route pass | 1,648 s |
| no-edit rerun | 149 s |
| bar table | 223 s |

Both global routes include 21 minutes in which the run was stopped while CI
ran on the machine.

## Route pass

    route pass mean shift limit 0.133 ps
    clock-net mend: 9 records, 0 violations left
    mend result: reject: target TNS over alt_slow, func_slow -1105.766 -> -1106.658
    mend kept: it clears clock-network violations and loses target TNS alone
    route pass mean shift limit 0.051 ps
    9 change records, 24 endpoints left below their bar
    round1 result: keep: target TNS -1106.658 -> -1039.210
    route pass keeps mend round1

| step | time |
|---|---|
| start extract and measure | 119 s |
| start export | 335 s |
| mend | 250 s |
| mend apply and route (3 nets, window 64 by 57 gcells) | 220 s |
| mend extract and measure | 56 s |
| round 1 export, solve | 205 + 1 s |
| round 1 apply and route (13 nets, window 141 by 204 gcells) | 392 s |
| round 1 extract and measure | 62 s |
| route pass | 1,648 s |

The pass took 27.5 minutes with two signoff runs beside it, against 31 in
record 19 on the same tree. The difference is in the exports and the ECO
detailed route (302 s against 545 s for the same 13 nets), not in the work
done, so a pass with a kept mend and a kept round 1 sits near the 30 minute
aim. Round 2 was not started, because the pass's time limit leaves no room
for a third routed round.

## Bar table (`build/pktbuf/qskew/bars.txt`)

| figure | base | tool (tree pass, routed) | tool_route (route pass) |
|---|---|---|---|
| target TNS, both slow scenes | -1,903.3 ps | -1,105.8 ps | -1,039.2 ps (54.6%, bar 40%: not met) |
| failing targets (func_slow) | 45 | 33 | 32 |
| setup WNS, slow scenes | -82.678 ps | -70.512 ps | -70.452 ps |
| setup TNS (func_slow), failing endpoints | -10,361.7 ps, 664 | -5,065.9 ps, 279 | -5,034.6 ps, 278 |
| hold WNS, fast scenes (violations) | -2.850 ps (2) | +0.267 ps (0) | +0.318 ps (0) |
| register clock pins over 60 ps at typical, each mode | 0 (56.8 ps) | 8 (64.9 ps) | 0 (46.5 ps) |
| clock-net slew and capacitance violations | 0 | 0 | 0 |
| other slew, capacitance and fanout violations | 0 | 0 | 0 |
| cell area | 8,961.33 um2 | +0.43% | +0.43% (9,000.04) |
| worst port-path slack change, budgets held | | | -4.0 ps (alt_slow `clk_core` input setup), bound 3 ps: exceeded |

The no-edit rerun's figures equal the baseline's in every scene, since it
leaves every net as it was.

Every figure above equals record 19's, which was measured on the release
run of record 15. The baseline's final database, the tree pass's change
list, the tool variant's tree database, its final DEF and the route pass's
round-1 change list and unfixed report are identical to that run's. The
tool variant's routed databases differ in their sums only, and their DEF
does not.

## Prediction and the unfixed report

Predicted against re-timed target slack of round 1 at func_slow: mean error
0.8 ps over 203 targets, largest -9.4 ps at
`ingress[1].u_ingress.stage[5].u_row_gate.u_icg/ENA`, and 32 targets whose
worst path is not in the snapshot.

The engine left 24 endpoints below their bar, all func_slow setup targets:
21 give `step` (SRAM write data and descriptor SRAM addresses and enables,
whose first insert of 62 to 75 ps would break their read paths), 1 `range`
and 2 a chain. No hold endpoint is listed. The worst chain:

    unfixed egress\[2\].u_descriptor_ram/ce_in func_slow setup -70.512 0.000 chain
      close func_slow setup egress\[0\].u_scheduler.occupancy\[11\]$_SDFFE_PN0P_/Q egress\[2\].u_descriptor_ram/ce_in -70.512
      arc func_fast hold egress\[2\].u_scheduler.tail_index\[1\]$_SDFFE_PN0P_/Q egress\[2\].u_descriptor_ram/addr_in[1] 58.327
      total -12.185

## signoff, each with its own output folder

| check | base | tool | rerun | tool_route |
|---|---|---|---|---|
| timing, layout, logic | 18 passed, open: slack | 17 passed, failed: clocks | 18 passed, open: slack | 18 passed, open: slack |
| clocks | pass | fail: 8 pins at up to 64.911 ps at TT, limit 60 | pass | pass (22 of 22) |
| electrical | pass | pass | pass | pass (13 of 13) |
| equiv | pass | pass | pass | pass (6 of 6) |
| drc | pass | pass | pass | pass (3 of 3) |
| lvs | pass | pass | pass | pass (7 of 7) |
| frozen | | pass | | pass (2 of 2) |

signoff's figures agree with the tool's to the last digit it prints:

    figures: ... cell_area_um2=9000 ... setup_slack_ns=-0.070452 hold_slack_ns=0.000318 ...   (tool_route)
    figures: ... cell_area_um2=8961.3 ... setup_slack_ns=-0.082678 hold_slack_ns=-0.00285 ... (rerun)

The slack check stays open on every variant, because the packet buffer's
setup WNS is negative by design (its period is set for a baseline WNS of 5 to
10% of the period). On tool_route, 275 of 11,189 setup endpoints miss in
each mode (660 on the rerun), and 3 of 182 output-setup endpoints (4).

`make full` ends with an error because the tool variant, the stock routing
of the tree pass's result, fails signoff's clock check. The route pass's
mend clears those 8 pins, and tool_route passes.

## Rerouting noise

The noise step compared the 721 endpoints a scene whose worst path no kept
record reaches and found no change of setup or hold slack in any scene.

## Picture

`21-release-run-edits.png` boxes the 19 cells named by the mend and round 1.
The removed buffers are no longer in the database.

## Result

From an empty build folder, one `make full` at 33a6667 gives a result that
meets block WNS, hold, clock-net slew and capacitance, clock-pin slew, area
and every other count, with signoff's clock, electrical, equiv, drc, lvs and
frozen checks passing. It misses target TNS (54.6% of the baseline against
40%) and the port-path bound (-4.0 ps against 3 ps).
