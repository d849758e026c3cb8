# Scheduler drop: the tool's first run on the frozen baseline

`make pktbuf_drop CORES=6` ran on the clone of record 03 at commit
c4d811c, with the tool's sources and the packet buffer's settings as
hashed into the drop's tool manifest (commit 2d9eded; `check_frozen.sh
--tool pktbuf_drop` printed no change). No setting was changed for the
drop.

| step | time |
|---|---|
| tree pass | 643 s |
| tool variant's global route, detailed route, final report | 2,853 s, 4,741 s, 121 s |
| route pass (one round) | 2,658 s |
| no-edit rerun | 178 s |

## Tree pass and the tool variant

The tree pass wrote 27 records and left 71 endpoints below their bar. The
stock routing of its result cut target TNS to -1,151.0 ps a slow scene
and the setup violations from 1,068 to 803, but lost block WNS, so the
route pass started from the baseline:

    alt_slow setup_wns -123.752 -> -126.393
    func_slow setup_wns -123.752 -> -126.393

## Route pass

Round 1 wrote 17 records: clock buffers inserted at 13 FIFO entry gates
and at the deficit gate of egress port 1 (the block's worst endpoint), two
ingress row gates moved to a later delay net, and one delay buffer
resized. Its prediction erred by 0.6 ps on average (largest -3.6 ps):

    round1 result: keep: target TNS -2745.120 -> -2190.558
    no round after round1: the kept result (round1) breaks no hard constraint

The pass stops after a kept round that breaks no hard constraint, so no
second round ran. The engine's report on round 1 leaves 42 endpoints
below their bar: 19 chain, 9 range and 14 step, the data banks' write
data among the step cases.

## Bars

| figure, func_slow | base | tool variant | result |
|---|---|---|---|
| target TNS | -1,372.6 ps | -1,151.0 ps | -1,095.3 ps (79.8%) |
| SRAM input / gate enable TNS | -727.7 / -644.9 ps | | -701.0 / -394.3 ps |
| failing targets | 56 | 35 | 44 |
| setup WNS | -123.8 ps | -126.4 ps | -105.5 ps |
| setup violations | 1,068 | 803 | 1,054 |
| hold violations, every scene | 0 | 0 | 0 |
| cell area | 6,761.4 um2 | +0.70% | +0.06% |

    target TNS, slow scenes: base -2745.1, result -2190.6, 79.8% of base (bar: 40% at most) NOT MET
    block WNS: base -123.8, result -105.5 met
    hold violations over all scenes of the result: 0 met
    clock-net slew and capacitance violations of the result: 0 met
    clock pins over the slew limit at typical in the result: 0 met
    cell area: base 6761.36, result 6765.27, +0.06% (bar: +2% at most) met
    worst port-path slack change with budgets held: -0.3 ps; bound 3 ps: within
    tool variant, worst port-path slack change with budgets held: -7.0 ps; bound 3 ps: EXCEEDED

No other violation count of the result is worse than the base's. The fixed
deficit gate's enable (`egress[0]`) went from -70.3 to -68.3 ps; the
fixed FIFO entry gate stays at +35.7 ps.

The rerouting-noise step was stopped by hand to free memory while the
machine ran out of it (the drop's signoff, the header parser's DRC and a
CI run beside it), so the drop has no noise figure. For the same reason the routing check of
the no-edit rerun's signoff was stopped (`rerun`, routing ERROR), and it
was run again on its own afterwards and passed (4 of 4 items). The picture marks
round 1's cells.

## signoff

    tool_route  PASS  placement, size, structure, grid, macros, equiv, crossings, electrical,
                      parasitics, corners, rtl, power, ir, routing, exceptions, constrained, clocks, sdc
                OPEN  slack        40 of 42 items passed
                      fail setup/func/SS: -0.10554 ns, egress[1].u_scheduler.occupancy[18]$_SDFFE_PN0P_/Q
                           to egress[1].u_scheduler.u_deficit_gate.u_icg/ENA; 1054 of 8797 endpoints miss [open]
                PASS  drc 3 of 3, lvs 7 of 7, frozen
    rerun       OPEN  slack (the baseline's -0.12375 ns, 1068 endpoints), drc and lvs pass

Every hold item passes on the result, and its only open items are the
setup items that the pending list keeps for every variant of the drop.

## Outcome

The drop misses target TNS (79.8% of the baseline against 40%) and meets
every other bar. The kept round fixed the gate enables most (-644.9 to
-394.3 ps), while the SRAM inputs, the data banks' write data first, are
left at whole-buffer steps or in chains.
