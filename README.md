# quinag-skew

quinag-skew reschedules the clock arrival of SRAM and clock-gate sinks on a
placed or routed block by editing its clock tree. A Tcl layer inside OpenROAD
exports the timing around every clock sink, one corner per session, and the
C++ engine `qskew solve` chooses new arrivals in whole buffer steps, within
the range each sink can really move. The Tcl layer then applies the change
list, legalizes and routes it, and the result is timed again before it is
kept. For every endpoint left below its bar the engine names the cause,
including the chain of constraints that makes a fix impossible.

| document | contents |
|---|---|
| `doc/qskew.rst` | user guide: model, constraints, passes, guard bands, measuring the bars |
| `doc/formats.rst` | snapshot, reference, change list, prediction and report formats |
| `doc/design_review.rst` | the review of the design, with the test or run that covers each case |
| `doc/pktbuf.rst` | specification of the packet buffer test block |
| `runs/` | records of the runs that decided something |

## Build and test

You need the tools of this machine: OpenROAD, Yosys, OpenROAD-flow-scripts in
`$FLOW_HOME`, signoff and Verilator, and from Debian cmake, g++, tcl8.6,
tcllib and liblemon-dev (`.ci/run` installs the Debian packages).

    make test

builds the engine and runs its unit tests, runs the Tcl layer's tests on a
tiny ASAP7 block, checks that the frozen block sources are unchanged, runs
the tool end to end on the reduced packet buffer (the stock flow, the tree
pass, the stock routing of the edited tree, the route pass, the bar table
against the baseline, and signoff's timing checks on the result), and last
plants the faults of `tests/cases/planted_faults.tsv` in copies of the tree
and fails unless a check catches each (`make planted`). `make unit` runs the
engine tests alone.

## Full-size runs

Full-size runs are not part of CI. Each is one make target, and a stage is
redone only when the content of its inputs changes.

| target | what it does |
|---|---|
| `make pktbuf-baseline` | the stock flow on the full packet buffer, every stage's database kept under `build/pktbuf` |
| `make pktbuf-tool` | the tree pass, the stock routing of the edited tree, the route pass and the bar table |
| `make full` | both, from a clean checkout |

## Status

Figures below come from the runs recorded in `runs/`, each of which names the
commit it ran on.

### Met

- The engine, the Tcl layer and the pass driver are built. The 29 engine
  tests written from the user guide pass, as do the 32 Tcl-layer checks and
  the route-apply check on the tiny block.
- The reduced packet buffer runs end to end in `make test`, and signoff's
  timing checks pass on its result.
- CI plants six faults drawn from the tool, the RTL and the constraints, and
  its checks catch each (`tests/cases/planted_faults.tsv`).
- The packet buffer's RTL passes its benches in both modes and signoff's
  crossings check. Its stock flow, frozen at a 780 ps core period, runs to a
  routed baseline that signoff's timing, layout and logic checks pass but
  for the negative slack and two slew misses of the stock tree, both listed
  as pending (`runs/pktbuf/05-baseline.md`, commit 3a769a9).
- The tree pass runs at full size on the frozen baseline's tree: target
  setup TNS -211 ps to -95 ps (55% less), hold violations at the slow corner
  8 to 0, area +0.008%, in about 10 minutes, with predicted target slack
  within 6.7 ps on average of the re-timed (`runs/pktbuf/04-tree-pass.md`,
  second run, commit 0832b5e).

- On the routed full-size packet buffer, the tree pass followed by the
  stock flow's routing meets every bar against the routed baseline: target
  setup TNS over both modes -51.9 ps to -14.0 ps (27% of the baseline),
  block WNS -14.7 ps to -7.0 ps, no hold violation in any mode or corner,
  no clock-net slew or capacitance violation, cell area -0.015%, and the same
  signoff timing, layout and logic checks passing as on the baseline
  (`runs/pktbuf/06-tool-result.md`, tree pass of commit 3a769a9).

### Open

The baseline these bars were met against misses the specification's WNS
window (known issue 1), so release 1.0 is not yet met. Every open item is in
the known issues below.

## Known issues

1. The baseline's setup WNS misses the 5 to 10% window: -14.7 ps at the
   780 ps core period (1.9%), with target TNS -25.9 ps on three descriptor
   SRAM enables (`runs/pktbuf/05-baseline.md`, commit 3a769a9). The flow's
   repair after global routing recovers most of what is missing after the
   tree, so the WNS hardly follows the period: 820 ps gave -11.9 ps routed,
   and 750 ps gave -114 ps after the tree and was not routed. A shorter
   period is the next attempt, at about three hours of flow each.
2. The routed tool variant carries the edits of the first tree pass, whose
   export counted an SRAM's own insert as a side shift of the other SRAM on
   its clock net (fixed in commit 0832b5e; the pass with the fix was re-timed
   but not routed). Its block WNS came out 1.2 ps worse than the start after
   the tree, on a path whose floor is its own start slack.
3. The route pass ran at full size on the routed tool result (51 minutes,
   40 of them in an ECO detailed route of the whole die). Its extracted
   result closed the last target endpoint (slow-corner WNS -7.0 ps to
   +2.2 ps, no hold violation), but the judge rejected it because the
   fast corner's worst setup slack fell from +171.5 ps to +170.0 ps: it
   compares every scene's worst slack, also where it is positive. The pass
   kept its start (`runs/pktbuf/07-route-pass.md`, commit 0832b5e). The
   rerouting noise on untouched nets was not measured at full size, so the
   5 ps guard bands rest on the reduced block's figures.
4. The header parser on IHP SG13G2 is not built.
5. CI takes longer than the 20 minutes aimed at: 28 minutes on an idle
   machine before the planted faults were added (about 3.5 minutes more),
   and 52 minutes for `.ci/run` on a clean clone of commit 0832b5e beside
   the full-size runs, mostly in the reduced block's stock flow and the
   route pass's detailed routing.
6. The route pass runs one round. When the extracted result breaks a bar it
   keeps its start; a further solve and ECO route from the extracted result
   is not built.
7. The engine's relaxation does not model side shifts, so a step that
   breaks an arc between two fixed registers through a shared leaf is only
   caught by the exact check, and the local search, which changes one sink
   by one step at a time, can stop at a local optimum.
8. The stock flow's routing of the full block takes 95 minutes (72 of them
   in detailed routing), and the route pass's ECO detailed route sweeps the
   whole die, so a full-size pass does not meet its 30-minute aim.
9. The Tcl-layer tests use a tiny block whose pin names hold no brackets, so
   the escaped-name fault of the first full-size tree pass was not caught
   by a test; no test covers it yet.
10. signoff's drc and lvs checks were not run on the full-size baseline or
    result; the router's own check (signoff `routing`) passed on both.
