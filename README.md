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

builds the engine and runs its unit tests, and side by side the Tcl layer's
tests (the judge and bar cases, a tiny ASAP7 block with bracketed names, and a
block with a long net from a clock port to a clock mux), the check that the
frozen block sources are unchanged, and the tool end to end on the reduced
packet buffer: the stock flow, the tree pass, the stock routing of the edited
tree, the route pass, the bar table against the baseline, the gain check
(`qskew_pass.sh pktbuf_small check`, which fails unless the result cuts the
baseline's target TNS and breaks no other bar), and signoff's timing and
frozen checks on the result. Last it plants the faults of
`tests/cases/planted_faults.tsv` in copies of the tree and fails unless a
check catches each (`make planted`). `make unit` runs the engine tests alone.
`qskew version` prints the tool's version (1.0).

## Full-size runs

Full-size runs are not part of CI. Each is one make target, and a stage is
redone only when the content of its inputs changes.

| target | what it does |
|---|---|
| `make pktbuf-baseline` | the stock flow on the full packet buffer to its GDS, every stage's database kept under `build/pktbuf` |
| `make pktbuf-tool` | the tree pass, the stock routing of the edited tree, the route pass, the no-edit rerun and the bar table |
| `make pktbuf-signoff` | signoff's timing, layout and logic checks, drc and lvs of the baseline, the rerun and both results, and the frozen check of both results, each with its own output folder |
| `make full` | all of them, from a clean checkout |

## Status

Release 1.0 is not reached: the release run on the new baseline has not been
made, because the new baseline is still being built. Figures below come from
the runs recorded in `runs/`, each of which names its commit.

### Met

- The engine, the Tcl layer and the pass driver are built. The engine tests
  written from the user guide pass, as do the Tcl-layer checks (116 judge,
  gain-check and port-budget cases, the tiny block's and the clock mux
  block's) and the 18 route-apply checks.
- The route pass is judged on the bars themselves (negative setup and hold
  WNS per mode and corner, violation counts, area), runs a recovery round
  from a rejected result, mends clock-network slew and capacitance
  violations in a round of its own, and routes only the nets its change list
  touched. On the full-size route pass of the 780 ps baseline, the new judge
  keeps the result that the old one threw away (target TNS -14.0 ps to 0,
  judged on the recorded figures with the then missing fanout count added as
  0). The confined ECO route took 1,358 s at full size against 2,395 s
  before, with no untouched net rewired (`runs/pktbuf/09-confined-eco-route.md`).
- The clock network is traced from the netlist in every mode, and its count
  agrees with signoff's electrical check on the full-size tool result (one
  pin, the egress clock mux's select input `u_egress_clock_mux.u_mux/A2`,
  345 ps against 320 ps in both modes). The route pass's mend round inserts
  one BUFx4 there; routed and extracted, the full-size result has no clock-net
  or other slew violation in either mode, and signoff's electrical check
  passes every item on it (worst slew 282 ps), timed at the 750 ps
  constraints (`runs/pktbuf/10-route-pass-mend.md`, commit e7b64c1).
- The reduced packet buffer has failing targets again at 560 ps
  (`runs/pktbuf_small/01-period.md`). The tool run on it cuts target TNS from
  -89.5 ps to -60.9 ps (68% of the baseline, short of the 40% bar on this
  block) with WNS -74.6 ps to -70.6 ps, no hold or clock-net violation and
  area +0.09%; the route pass's round is kept by the new judge, and the
  frozen check passes (`runs/pktbuf_small/02-tool-run.md`). CI fails unless
  the result cuts target TNS and breaks no other bar.
- The export fault that lost the side shifts of every sink but the last on a
  shared clock net is fixed and covered by the tiny block's checks.
- The full block's flow carries the owner's constraints on the tree: a
  dont-touch leaf net, three fixed clock gates and a placement blockage at a
  descriptor queue's clock pin.
- CI plants six faults drawn from the tool, the RTL and the constraints, and
  its checks catch each (`tests/cases/planted_faults.tsv`).
- Earlier full-size figures, on the 780 ps baseline (`runs/pktbuf/05` to
  `07`): the tree pass and the stock routing met every bar against that
  baseline (target TNS -51.9 ps to -14.0 ps over both modes, WNS -14.7 ps to
  -7.0 ps, no hold or clock-net violation, area -0.015%).

### Open

Every open item is in the known issues below.

## Known issues

1. The new baseline is not built yet (`runs/pktbuf/08-baseline-periods.md`).
   With every failing endpoint repaired, the floorplan's repair takes 12 to
   16 minutes, and the post-tree repair took 2 h 33 min at 750 ps at 100%
   (2 h 13 min at 5%), so it runs at the 5% share. At 765 ps global routing
   started with 2,687 failing endpoints, all of which its repair covers, and
   that repair took 36 minutes. Routed, 765 ps gave a slow-corner WNS of
   -119.4 ps (15.6%, outside the window), with 101 failing targets and a core
   clock skew of 247 ps at the slow corner; 735 and 750 ps were not routed.
   The specification's WNS window is still unmet, and the baseline's signoff
   figures are not recorded. The 780 ps baseline missed
   the window at -14.7 ps (1.9%). signoff's drc and lvs both pass on that
   baseline (drc on 45 of its 225 windows, 23 minutes; lvs 80 s), so they
   can run at full size.
2. Release 1.0 (both passes from a clean checkout on the new baseline, every
   bar judged by `qskew::measure` and signoff) is not run.
3. The full-size ECO route still takes 23 minutes, and 42 minutes when the
   router runs its own pin access beside other full-size runs, because the
   touched nets of the route pass's list span most of the die (a window of
   221 by 217 of 255 by 255 gcells), so a full-size route pass does not meet
   its 30-minute aim. The router has no net-list or area option. Routing one
   window per group of nets in turn does not work in one session, because
   the router keeps the design it read at its first call (the second window
   stopped with DRT-0406).
4. The route pass's round 1 on the 780 ps tool result stopped with DRT-0218
   because an inserted buffer had copied the pin access of a CTS dummy load,
   which has no access point on its output. A twin must now have an access
   point on every connected pin, and the same list then routed clean
   (`runs/pktbuf/11-route-pass-pin-access.md`). The retry after DRT-0215 that
   was added with it has not been reached in a run, and no test plants such a
   twin.
5. The rerouting noise on untouched nets is not measured at full size, so the
   5 ps guard bands rest on the reduced block's figures. The no-edit rerun
   (`qskew_pass.sh DESIGN rerun`) is built, and since the confined route
   leaves untouched nets as they were, it equals the baseline.
6. The mend looks at neither skew nor hold, and is judged on estimated
   parasitics scaled to the extracted ones. Its counting takes every input of
   a cell the clock passes through (mux selects, clock-gate enables) as part
   of the network. Signoff's clock-pin slew limit at typical (60 ps) is
   applied to the tool's own edits but is not counted by `qskew::measure`.
7. Floors of the route pass come from its start's export, not from a no-edit
   rerun matched by name, and tree-pass floors are written after the mend.
8. The engine ends far above its relaxation's optimum on full-size
   snapshots (tree pass at 750 ps: start 20,591 ps of cost, relaxation
   3,622 ps, result 9,941 ps; route pass at 780 ps: 735, 64 and 502 ps).
   Splitting the gap on those snapshots showed that rounding to whole steps
   is most of it (an SRAM's first step is 62 to 75 ps and a gate's 33 to
   53 ps, against relaxed shifts of 9 to 47 ps), and that side shifts break
   the rounded choice's checks. An integer step cut over each sink's edits
   and a compound move in the local search took the two tree-pass snapshots
   to 3,841 and 8,036 ps and left the route-pass one at 502 ps. It is not
   merged, since it changes the engine's method and has had no design
   review, and it moved no result of this release.
9. The header parser on IHP SG13G2 is not built.
10. CI takes longer than the 20 minutes aimed at: `.ci/run` on a clean clone
   of commit e7b64c1, with an empty HOME, passed in 43.7 minutes beside three
   full-size flow runs (load average about 20 on 15 cores); its time on an
   idle machine was not measured. Most of it is the reduced block's detailed
   routing (18 to 19 minutes for each of its two routes under that load,
   side by side).
