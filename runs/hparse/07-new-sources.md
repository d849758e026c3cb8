# Header parser: the new reset scheme, laid out and run through the tool

The header parser's logic now sees each reset only from an edge of its own
clock (a copy of each synchronizer's reset, one flip-flop per domain), so
its earlier layouts no longer match the sources. `make hparse CORES=6` ran
on a clean clone of commit 2339071 with an empty build folder, beside the
packet buffer's and the drop's stock flows. Every stage up to the route
pass, and the route pass itself, ran the code of 2339071. The clone was
fast-forwarded to bd05dfc during the route pass, so the no-edit rerun, the
bar table and signoff ran from bd05dfc, whose changes to them are none; the
noise step of bd05dfc reads a file that the older route pass did not write,
and failed (recorded only).

| stage | time |
|---|---|
| synthesis to the tree | 10 min |
| global route, base and tool variant side by side | 871 s, 810 s |
| detailed route, base and tool variant side by side | 3,729 s, 3,934 s |
| tree pass | 507 s |
| route pass (mend and three rounds, none kept) | 2,229 s |

## Baseline

`qskew_pass.sh hparse baseline`, each scene in a fresh process:

| figure | tree database, placement estimates | routed, extracted |
|---|---|---|
| target TNS, func_slow | -1,408.4 ps | -2,054.7 ps (2 failing) |
| setup WNS, func_slow | -730.9 ps | -1,134.4 ps (11.8% of 9.6 ns) |
| hold violations, slow / typical / fast | 0 / 0 / 0 | 4 / 11 / 25 |
| cells | 43,164 | 43,582 |

signoff on the routed baseline: slack, clocks (44 clock pins over 150 ps at
typical) and electrical are open on their pending rows, drc is open on the
two NW.b1 markers of the pending list, and crossings fails:

    fail reset/rst_parse_n: rst_parse_n to u_parse_reset.stages[0]: stage 1 of 2
         (u_parse_reset.stages[0]) must feed one flip-flop of its own clock and
         nothing else, and feeds u_parse_reset.reset_q, u_parse_reset.stages[1]

The reset copy samples the first synchronizer stage, so that its release
falls on the same edge as the ports'. A copy that samples the second stage
instead, with the ports held until it releases, passed the parser's bench
but for one run: with a 3.1 ns table clock the reduced top's table reset
gave results whose table contents differ from the reference model. That run
was not traced, so the first version stays and the crossing check is a
known issue; this layout is not the header parser's final one.

## Tool run

The tree pass wrote 24 records and left 12 endpoints below their bar. The
route pass's mend was rejected for hold and carried, round 1 and round 2
failed to apply, each naming records that the later rounds left out, round 3 was rejected
for hold, and the pass kept its start. The bar table (`qskew_pass.sh hparse
measure`):

| figure | base | tool variant = tool_route |
|---|---|---|
| target TNS, func_slow | -2,054.7 ps | -389.5 ps (19.0%) |
| setup WNS, func_slow | -1,134.4 ps | -1,031.9 ps |
| setup violations, func_slow | 280 | 209 |
| hold violations, slow / fast | 4 / 25 | 0 / 17 |
| clock pins over 150 ps, func_typical | 44 | 33 |
| max slew / capacitance / fanout violations, func_slow | 33 / 14 / 5 | 35 / 13 / 3 |
| cell area | 720,870.2 um2 | -0.18% |
| worst port-path slack change, budgets held | | -108.3 ps (bound 30 ps) |

Target TNS, block WNS and area meet their bars. Hold (17 at the fast
corner), the clock pins (33), the slow corner's slew count (35 against 33)
and the port-path bound are missed. signoff on tool_route fails slack,
clocks and electrical on the same items, and crossings as the baseline;
equiv and rtl pass. Its drc had not finished when this record was written.

The placement picture marks the tree pass's edits.
