# 26: the head's route pass in three rounds, 49.2% of the baseline

`make full CORES=8` ran on a clean clone of commit 6ed550f, with the build
folder of record 24's run (an empty-folder run of 324e8b3) copied in, so
that every stage resumed by content. The baseline's stages and the stock
routing of the tool variant kept their stamps. The tree pass ran again,
since the engine's sources changed after 324e8b3, and wrote the same 42
records and the same database (seed), so the routed tool variant was kept.
The route pass, the no-edit rerun, the bar table, the noise step and signoff
ran at 6ed550f. Two route-pass experiments (record 25) and the scheduler
drop's detailed route ran beside it.

## Route pass

The mend found no clock-network violation. Each round was kept, and rounds
went on because the kept result's fast hold WNS stayed below the start's
(+1.303 ps) while positive:

| round | records | endpoints left (chain, range, step) | judge | target TNS, both slow scenes | fast hold WNS |
|---|---|---|---|---|---|
| start | | | | -1,730.9 ps | +1.303 ps |
| 1 | 36 (7 inserts, 8 moves, 8 removals, 13 resizes) | 22 (5, 4, 13) | keep | -1,155.4 ps | +1.098 ps |
| 2 | 20 (5 inserts, 4 removals, 11 resizes) | 25 (6, 4, 15) | keep | -1,070.6 ps | +1.030 ps |
| 3 | 8 (1 insert, 7 resizes) | 18 (7, 4, 7) | keep | -936.8 ps | +0.675 ps |

The predictions missed the re-timed target slack by 3.6, 0.9 and 1.1 ps on
average and by 13.8, 7.1 and 8.7 ps at worst. Round 1 gave exactly the
figures of record 24's round 1. `26-head-route-pass-edits.png` marks the 46
cells that the three rounds name, on the result.

| step | time |
|---|---|
| start extract, measure and export | 694 s |
| mend | 192 s |
| round 1, 2, 3 (each an ECO route of the whole die's window) | 1,839 s, 2,022 s, 2,220 s |
| route pass | 6,980 s |

## Bar table

    target TNS, slow scenes: base -1903.3, result -936.8, 49.2% of base (bar: 40% at most) NOT MET
    block WNS: base -82.7, result -55.0; bar: no scene negative and below its base met
    hold violations over all scenes of the result: 0 met
    clock-net slew and capacitance violations of the result: 0 met
    clock pins over the slew limit at typical in the result: 0 (worst 48.594 ps ...) met
    cell area: base 8961.33, result 9026.20, +0.72% (bar: +2% at most) met
    worst port-path slack change with budgets held: -3.7 ps (alt_typical clk_egress_b output setup; reference -1.4 ps, path -2.3 ps); bound 3 ps: EXCEEDED
    tool variant, worst port-path slack change with budgets held: -3.7 ps (alt_typical clk_egress_b output setup; reference -1.4 ps, path -2.3 ps); bound 3 ps: EXCEEDED

| figure | base | release 1.0 (33a6667) | tool variant | result (6ed550f) |
|---|---|---|---|---|
| target TNS, both slow scenes | -1,903.3 ps | -1,039.2 ps (54.6%) | -1,730.9 ps | -936.8 ps (49.2%) |
| failing targets, func_slow | 45 | 32 | 46 | 20 |
| setup WNS, slow scenes | -82.678 ps | -70.452 ps | -77.579 ps | -55.029 ps |
| hold WNS (violations), fast scenes | -2.850 ps (2) | +0.318 ps (0) | +1.303 ps (0) | +0.675 ps (0) |
| worst port-path change, budgets held | | -4.0 ps | -3.7 ps | -3.7 ps |
| cell area | 8,961.33 um2 | +0.43% | +0.73% | +0.72% |

`release_compare.sh` marks six of the nine figures as different from the
release, each of them better but the area. The noise step compared the 721
endpoints whose paths no record reaches, and none changed in any scene.

## Signoff

signoff on the result (`pktbuf-tool_route`): placement, size, structure,
grid, macros, equiv, crossings, parasitics, electrical, corners, power, rtl,
ir, routing, exceptions, constrained, clocks and sdc pass, and drc, lvs and
frozen pass in runs of their own. Slack is open on the setup items that the
pending list covers for every variant:

    fail setup/func/SS: -0.055029 ns, egress[0].u_scheduler.occupancy[11]$_SDFFE_PN0P_/Q to egress[2].u_descriptor_ram/ce_in; 585 of 11189 endpoints miss
    fail output_setup/func/SS: -0.023578 ns, ingress[3].u_ingress.in_packet$_SDFFE_PN0P_/Q to in_ready[3]; 4 of 182 endpoints miss

Every hold item passes on the result. The no-edit rerun keeps the base's
figures (setup -82.678 ps, output setup -26.531 ps, the two input-port holds
at -2.85 ps, listed as pending for the base and the rerun alone), and its
drc and lvs pass.

## What limits the result

Two bars are missed. Target TNS ends at 49.2% of the baseline against 40%.
Of the 18 endpoints that round 3 leaves, 11 are `chain` or `range`, at the
descriptor queues' enables and the data banks' write data, where the SRAM's
own read paths or the scheduler's occupancy registers bound the shift (the
worst setup path of the block, into `egress[2].u_descriptor_ram/ce_in`, is
one of them). The port-path bound is exceeded by 0.7 ps, and the tool
variant already had the whole -3.7 ps: -1.4 ps from the move of the egress
clock's reference register and -2.3 ps from the stock routing of the path
itself, which the tree pass's mean limit did not allow for.

The route pass took 116 minutes against the 30 aimed at, since each round's
ECO route sweeps a window of the whole die (README known issue 3).
