# Header parser: layout with the reset copy from the second stage and pins off the macros

`make hparse CORES=4` ran on a clean clone of commit 058e0ab, whose reset
synchronizers give the logic a copy of the second stage and hold the ports
until it releases. Global routing stopped on the base and the tool variant
alike:

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

The first global route had no overflow. The incremental route after the
repair at global routing left 366 congested edges, 364 of them vertical
edges with no capacity (`capacity:0 usage:1`) over the destination ways.
Each belonged to a net from an output pin placed on the bottom edge behind
a way (309 of 554 pins were on that edge) to logic above the way. The pin
placer now leaves out every edge stretch that a macro within 100 um faces
(`flow/hparse/io_place.tcl`, commit c576053), which leaves 2,036 slots for
552 pins and no pin in front of a macro. The clone was pulled to c576053
and the run began again from synthesis.

| step | time |
|---|---|
| synthesis to tree | 470 s |
| global route with repair, base | 625 s |
| detailed route, base / tool variant | 6,680 s / 6,918 s |
| tree pass | 469 s |
| route pass (three rounds) | 1,554 s |
| no-edit rerun | 179 s |

The out-of-memory killer stopped `make hparse` after the route pass's
second round, while the packet buffer's and the drop's signoff and detailed route
ran beside it, together with both of the parser's DRC runs. The route
pass, rerun and bar table were run again with `make hparse-route` at
commit f8e44a5 (same parser sources), and signoff of each result was run
by hand, one at a time.

## Baseline

`scripts/qskew_pass.sh hparse baseline`:

| figure, func_slow | tree (start) | routed baseline |
|---|---|---|
| target TNS | -5,786.9 ps | -8,979.7 ps |
| failing targets | 10 | 10 |
| target WNS | -967.3 ps | -1,978.4 ps |
| setup WNS | -967.3 ps | -2,141.2 ps |
| hold violations, slow / typical / fast | 0 / 0 / 0 | 8 / 13 / 78 |
| cells | 42,757 | 43,146 |

The worst target is the match gate's enable of lane 0, from a destination
way's `A_DOUT` (-1,978.4 ps), and the block's worst path ends at an output
port (`out_result[38]`, -2,141.2 ps). Both are far worse than on the
layout of record 07 (-2,054.7 ps target TNS, -1,134.4 ps WNS). The cause
was not traced; the pins that left the bottom edge now sit in the 390 um
between the ways and on the side edges between the tables, and the output
paths from the result FIFOs lengthened with them.

signoff of the base (`--only timing,layout,logic` and lvs; drc runs apart):

    PASS  size, structure, placement, crossings, equiv, antenna, parasitics, grid,
          corners, macros, rtl, constrained, exceptions, sdc, power, routing, ir
    OPEN  electrical   4 of 10 items passed
    OPEN  slack        13 of 18 items passed
    FAIL  clocks       8 of 9 items passed
          fail pending/slew/*: nothing fails under the pending row hparse-base:clocks:slew/*: remove the row
    PASS  lvs          7 of 7 items passed

Crossings passes, so the reset copy no longer samples the first stage. The
clock-pin slew row was removed (commit 17f4edb), since the new tree meets
the limit.

## Tool run

The tree pass wrote 14 records and left 10 endpoints below their bar. The
stock routing of its result broke bars that the baseline meets, so the
route pass started from the baseline:

    func_fast max_slew_violations 1 -> 3
    func_fast max_capacitance_violations 0 -> 3
    func_slow setup_violations 376 -> 406
    func_slow max_slew_violations 21 -> 24

| round | records | outcome |
|---|---|---|
| 1 | 30 | route apply failed: antenna violations rose from 0 to 2; 20 records excluded |
| 2 | 8 | route apply failed: antenna violations rose from 0 to 1; two macro clock pins excluded |
| 3 | 6 | reject: setup WNS -2,141.2 to -2,142.7 ps, fast hold WNS -36.9 to -40.1 ps |

Round 3 (three delay buffers removed, one resized and two SRAM clock pins
moved in lane 1) reached -8,879.9 ps, 98.9% of the baseline's target TNS.
The pass kept its start. The picture marks round 3's cells on its rejected
database.

    target TNS, slow scenes: base -8979.7, result -8979.7, 100.0% of base (bar: 40% at most) NOT MET
    block WNS: base -2141.2, result -2141.2 met
    hold violations over all scenes of the result: 86 NOT MET
    clock-net slew and capacitance violations of the result: 0 met
    clock pins over the slew limit at typical in the result: 0 met
    cell area: base 715494.12, result 715494.12, +0.00% met
    worst port-path slack change with budgets held: +0.0 ps; bound 30 ps: within

The 86 hold violations are the baseline's own (8 slow, 78 fast).

signoff of the result (`tool_route`, the baseline's database) and of the
rerun, `--only timing,layout,logic` and lvs each, one at a time:

    tool_route  FAIL  electrical   4 of 10 items passed (the baseline's 21 slew and 15 capacitance pins at slow)
                FAIL  slack        13 of 18 items passed (the baseline's holds, 8 slow, 13 typical, 78 fast)
                PASS  crossings, equiv, clocks and every other group; lvs 7 of 7
    rerun       FAIL  clocks       8 of 9 items passed
                      fail pending/slew/*: nothing fails under the pending row hparse-rerun:clocks:slew/*: remove the row
                OPEN  electrical, slack

The result has no pending row, so it fails on the stock flow's items. The
rerun's clock-pin slew row was removed (commit b6d037a).

## Outcome

The crossing check passes on this layout, and the tool misses target TNS
and hold on it, where on record 07's layout it reached 19.0%. The
engine's unfixed report names range and step for most of the 36 endpoints
that round 3 left, and chains through the destination ways' clock pins for
eight fast-corner holds. The DRC of the result and the rerun was not run.
The base's DRC took 5,202 s and reads OPEN on the pending list's two NW.b1
markers under the protocol tables:

    OPEN  drc          3 of 4 items passed, 5202 s
          fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
               (different net) is 1.8 um' at (176.42, 590.94), (1897.70, 590.94) [open]

The second marker sits 3.8 um left of the earlier layout's; the pending
rows, which match on the rule, now give the new place (commit ef7778e).
