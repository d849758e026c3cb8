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
| `doc/hparse.rst` | specification of the header parser test block |
| `runs/` | records of the runs that decided something |

## Build and test

You need the tools of this machine: OpenROAD, Yosys, OpenROAD-flow-scripts in
`$FLOW_HOME`, signoff, Verilator and OR-Tools in `/opt/or-tools`, and from
Debian cmake, g++, tcl8.6, tcllib and liblemon-dev (`.ci/run` installs the
Debian packages).

    make test

builds the engine and runs its unit tests, and side by side the Tcl layer's
tests (the judge and bar cases, a tiny ASAP7 block with bracketed names, a
block with a long net from a clock port to a clock mux, the pass driver's
settings checks, and a tiny IHP SG13G2 block on which every time the tool
writes is checked to be in ps), the check that the
frozen block sources are unchanged, the header parser's testbench
(`tests/hparse_bench.sh`, lint and ten self-checking runs in Verilator),
and the tool end to end on the reduced
packet buffer: the stock flow, the tree pass, the stock routing of the edited
tree, the route pass, the bar table against the baseline, the gain check
(`qskew_pass.sh pktbuf_small check`, which fails unless the result cuts the
baseline's target TNS and breaks no other bar, and which runs as a known miss,
known issue 24), and signoff's timing and
frozen checks on the result. Last it plants the faults of
`tests/cases/planted_faults.tsv` in copies of the tree and fails unless a
check catches each (`make planted`). `make unit` runs the engine tests alone.
`qskew version` prints the tool's version (2.0, the version that the second
release's runs are made with; release 2.0 is not reached).

## Full-size runs

Full-size runs are not part of CI. Each is one make target, and a stage is
redone only when the content of its inputs changes.

| target | what it does |
|---|---|
| `make pktbuf-baseline` | the stock flow on the full packet buffer to its GDS, every stage's database kept under `build/pktbuf` |
| `make pktbuf-tree` | the tree pass on the baseline's tree database and the stock routing of its result, beside the baseline's own routing |
| `make pktbuf-tool` | then the route pass, the no-edit rerun, the bar table and the rerouting noise |
| `make pktbuf-signoff` | signoff's timing, layout and logic checks, drc and lvs of the baseline, the rerun and both results, and the frozen check of both results, each with its own output folder |
| `make full` | all of them, from a clean checkout, four make jobs at once, then the bar table against the release's figures |
| `make hparse` | the same for the full header parser: its baseline with the start and routed figures (`qskew_pass.sh hparse baseline`), both passes, the rerun, the bar table and signoff |
| `make pktbuf_drop-signoff-base` | the scheduler drop's stock-flow baseline and its signoff checks |
| `make pktbuf_drop` | the tool on the frozen drop, as for the packet buffer; it starts only once the drop's baseline is frozen (`runs/pktbuf_drop/frozen.sha256`) and prints every change of the tool's sources and settings since the freeze (`scripts/check_frozen.sh --tool pktbuf_drop`) |
| `make hparse-small-tool` | the reduced header parser end to end, with the gain check and signoff's checks of the result; not in CI, which would pass its 20 minutes |

Each target's exit status is the verdict on its final result and its
baseline, and on the bar table: `scripts/bars_verdict.sh` prints each bar
of the result as met or missed and fails when one is missed, missing or
unreadable. The checks of the tool variant before its route pass, and the
noise step, are printed and kept in `build/signoff/*.status`, except the
tool variant's frozen check, which decides.

## Status

All three full-size blocks have been laid out again from the current
sources, which close a packet cut by a core reset on a stalled egress
output, change the statistics hand-off registers only on a hand-off edge
in reset too, give every register and SRAM input of the header parser a
reset only from an edge of its own clock, and bring the packet buffer to
128 cells and 24-bit counters. On them the tool meets no target TNS bar
yet (known issues 23, 25 and 27):

| block, record | cells routed | base target TNS, slow scene | result | setup WNS | hold violations of the result |
|---|---|---|---|---|---|
| packet buffer, `runs/pktbuf/28-new-sources-tool-run.md` | 45,520 | -106.3 ps | 100.0% (best rejected round 58.0%) | -57.2 ps | 18 (the baseline's) |
| header parser, `runs/hparse/08-reset-copy-and-pins.md` | 43,146 | -8,979.7 ps | 100.0% (best rejected round 98.9%) | -2,141.2 ps | 86 (the baseline's) |
| scheduler drop, `runs/pktbuf_drop/04-tool-run.md` | 44,380 | -1,372.6 ps | 79.8% | -123.8 to -105.5 ps | 0 |

On the packet buffer and the parser the route pass kept its start, so the
result is the baseline and meets block WNS, clock-net slew and
capacitance, the clock-pin slew count, area and the port-path bound. On
the drop (`runs/pktbuf_drop/03-new-sources-baseline.md` for its frozen
baseline, whose failing gate enables include the fixed deficit gate's)
the route pass kept one round, which meets every bar but target TNS, and
signoff passes every check on it but slack, open on the setup items that
the pending list keeps for every variant of the drop. The packet buffer's
runs are of commit d596faf, the parser's of commits c576053 (layout) and
f8e44a5 (route pass and bar table), and the drop's of commit c4d811c, all
with the tool sources of the drop's tool manifest (commit 2d9eded). The release 1.0 and
head figures below, and the parser's figures under them, are of the
earlier sources, up to commit af01403.

Release 1.0 does not meet every bar, and its figures come from commit
33a6667 alone. The release run (`make full` on the 750 ps baseline, from a
clean clone and an empty build folder, every stage built by the code of
33a6667) took the packet buffer through the stock flow, the tree pass, the
stock routing of its result, the route pass, the no-edit rerun, the bar
table and signoff (`runs/pktbuf/21-release-run.md`). Its result meets block
WNS (-82.7 to -70.5 ps), hold (2 violations to 0), clock-net slew and
capacitance (0), the clock-pin slew at typical (0), area (+0.43%) and every
other violation count, and signoff's clock, electrical, equiv, drc, lvs and
frozen checks pass on it. It misses target TNS (54.6% of the baseline's
-1,903.3 ps, against 40%, after the attempts of known issue 11) and the
port-path bound (-4.0 ps against 3 ps, known issue 13).

At the head the packet buffer's result is better than release 1.0's on
every figure but area, and still misses the same two bars.
`make full CORES=8` on a clean clone of commit 6ed550f, resumed by content
from the build folder of an empty-folder run of 324e8b3 whose stock-flow
stages and tree pass it reproduced (`runs/pktbuf/24-clean-checkout.md`),
ran the route pass, the no-edit rerun, the bar table and signoff at
6ed550f (`runs/pktbuf/26-head-route-pass.md`). The route pass kept all
three of its rounds. signoff passes every check on the result (drc, lvs,
equiv, clocks, electrical and frozen among them) but slack, which is open
on the setup items that the pending list keeps for every variant, and every
hold item passes. The drift that commit 77232db showed
(`runs/pktbuf/22-head-drift.md`) is gone.

| figure | base | release 1.0 (33a6667) | drift (77232db) | head (6ed550f) |
|---|---|---|---|---|
| target TNS, both slow scenes | -1,903.3 ps | -1,039.2 ps (54.6%) | -1,819.7 ps (95.6%) | -936.8 ps (49.2%) |
| failing targets, func_slow | 45 | 32 | 56 | 20 |
| setup WNS, slow scenes | -82.678 ps | -70.452 ps | -70.578 ps | -55.029 ps |
| hold violations, each fast scene | 2 | 0 | 1 | 0 |
| worst port-path slack change, budgets held | | -4.0 ps | -7.7 ps | -3.7 ps |
| cell area | 8,961.33 um2 | +0.43% | +0.22% | +0.72% |
| route pass | | 1,648 s | kept no round | 6,980 s, three rounds |

Release 2.0 is not reached. The header parser's 9.6 ns baseline is routed,
frozen and recorded (`runs/hparse/04-baseline-9.6ns.md`), and both passes
ran on it at full size (`runs/hparse/05-tool-run.md`; tree pass at commit
124741c, route pass at 7f9c451). `make hparse` on a clean clone of commit
324e8b3 with an empty build folder, on a new machine, reproduced the
baseline's figures line for line and the result's bar table to the figure
(`runs/hparse/06-clean-checkout.md`), so the figures below are those of
324e8b3 as well. By `qskew::measure`, whose extraction scales capacitance
per corner as signoff does and agrees with signoff's slack to the ps, the
result meets target TNS, block WNS, clock-net slew and capacitance and
area, and misses hold, the clock-pin slew count and the capacitance and
fanout counts (known issue 9):

| figure | base (= no-edit rerun) | tool_route |
|---|---|---|
| target TNS, func_slow | -4,336.1 ps | -2.3 ps (0.1%) |
| setup WNS, func_slow | -2,099.1 ps | -1,618.5 ps |
| hold violations, slow / typical / fast | 4 / 12 / 50 | 0 / 0 / 14 |
| clock pins over 150 ps at typical | 43 | 45 |
| max capacitance / fanout violations, slow | 11 / 6 | 24 / 7 |
| cell area | 718,821.7 um2 | +0.02% |

The tree pass with the ladder and per-net loads reached -2,119.7 ps a slow
scene on placement parasitics from the start's -3,911.4 ps, and the stock
routing of its result kept -865.5 ps against the base's -951.7 ps
(`runs/pktbuf/23-ladder-tree-pass.md`), so the route pass, which sees the
final timing, carries the gain. The scheduler drop's routed baseline has no
failing fixed-gate enable, so it is not frozen and its RTL must change
again (known issue 21).

After 6ed550f the head adds the packet buffer's routing allowance on the
port-path bound (2.3 ps, the path share of record 26's tool variant, commit
56a7163), which changes its tree pass and has not run at full size, and
each block's make target now fails when the bar table reads a missed bar
(`scripts/bars_verdict.sh`). Nodes and tap moves ran in the route pass at
full size and stay off (`runs/pktbuf/25-route-pass-nodes-taps.md`).

`make full` compares its bar table with the release's figures
(`runs/pktbuf/release-1.0-figures.txt`) and prints every figure that
differs, so a drift shows in the run that makes it.

### Met

- The second release's engine and export work is built and tested on the
  engine cases and the tiny blocks, not yet at full size: a ladder of
  inserts in every clock buffer of one cell list that apply also holds
  (every drive strength and threshold voltage less the flow's dont-use
  cells), resizes both ways of a driver that serves the sink alone where the
  new cell fits at its site, per-net load rows over every chosen edit, a
  moved sink's side shifts taken on its new net, no edit on a dont-touch
  net, and a route pass that runs a fixed number of rounds and solves again
  without the records of a failed apply (user guide, Steps and edits, Net
  loads and Running a pass; design review DR-13, DR-16, DR-18, DR-21 to
  DR-23). The tests were written from the user guide, not from the code,
  and caught four faults, since fixed (a dont-touch SRAM stopping the
  export, no insert below a dont-touch driver, one rejected record named
  where two were over the limit, and the crossing check's missing cell
  list).
- The route apply reroutes untouched wires that cross a new cell's pins,
  which left the ECO route's shorts on IHP SG13G2; a planted check on the
  routed tiny IHP block fails without it.
- The engine, the Tcl layer and the pass driver are built. The engine tests
  written from the user guide pass (81 engine cases, the three cases of
  design review R4-1 and R4-2 and the 22 node cases among them), as do the
  Tcl-layer checks (174, with 140 judge, gain-check and port-budget cases),
  the 65 node checks, the 14 tool-manifest checks, the 31 bar-verdict checks, the 22 settings checks,
  the clock mux block's 34, the 24 clock-pin slew checks, 69 of the 70 mend
  timing checks (one a known miss, known issue 16), the 57 checks of
  the bars by which the route pass chooses its start, the 29 route-limit
  checks, the 96 checks of the route pass's decision on its mend, the
  565 checks of how the route pass chooses its start and wires its rounds
  together (carried rounds included), the 11 checks of the frozen check of
  its result, the 16 checks of the route apply's antenna naming, the 23
  checks of the corner capacitance scale, the
  17 checks of drivers left without loads, the 29 tap-move
  checks and the 21 route-apply checks.
- The route pass's mend weighs the timing arcs of the sinks it shifts, from
  an export of the pass's start (commit 4780fa2 and after). On the release
  tool variant it predicted that its old one-buffer split breaks two SRAM
  write-data holds by 8.7 ps below the guard (9.1 ps once routed), and put
  each half of the resistive leaf behind its own buffer instead: routed, the
  8 clock pins went to 0 and no hold fell below zero
  (`runs/pktbuf/17-route-pass-timing-mend.md`). A mend that clears
  clock-network violations at a cost in target TNS alone, within 1% of the
  baseline's, is kept, and each later round is judged against it (commits
  092875a and 19fe68d). On the release tool variant the pass kept that mend,
  and signoff's clock check passes on its result
  (`runs/pktbuf/18-route-pass-mend-kept.md`). A mend that breaks other
  timing bars is carried into round 1 and judged with it.
- The engine holds each port arc with its budget fixed and with the budget
  following the mean register, and keeps the smaller slack (design review
  R4-3). In the route pass a target that passes at the start must keep
  passing, and each clock's mean may move by half the smallest passing
  port-path slack less the distance of the register nearest the mean from
  it, which bounds the jump of the port budgets when a fresh session picks
  another register (commit fbe283f).
- The route pass is judged on the bars themselves (negative setup and hold
  WNS per mode and corner, violation counts, clock pins over the slew limit
  at typical, area), runs a recovery round from a rejected result, mends
  clock-network violations in a round of its own, and routes only the nets
  its change list touched. On the full-size route pass of the 780 ps
  baseline, the new judge keeps the result that the old one threw away
  (target TNS -14.0 ps to 0, judged on the recorded figures with the then
  missing fanout count added as 0). The confined ECO route took 1,358 s at
  full size against 2,395 s before, with no untouched net rewired
  (`runs/pktbuf/09-confined-eco-route.md`).
- The clock network is traced from the netlist in every mode, and its count
  agrees with signoff's electrical check on the full-size tool result (one
  pin, the egress clock mux's select input `u_egress_clock_mux.u_mux/A2`,
  345 ps against 320 ps in both modes). The route pass's mend round inserts
  one BUFx4 there; routed and extracted, the full-size result has no
  clock-net or other slew violation in either mode, and signoff's electrical
  check passes every item on it (`runs/pktbuf/10-route-pass-mend.md`,
  commit e7b64c1).
- Register clock pins over the clock-pin slew limit at typical (60 ps on
  ASAP7, signoff's clock check) are counted by `qskew::measure`, held by the
  judge, the bar table and the gain check, and mended (commit 3cb21e2). The
  route pass and the bar table measure every mode at typical, as signoff
  does (commit 15ee48e, both modes measured on the reduced block). The
  checks run on the tiny block; at full size the release tree pass's mend
  cleared the 3 pins it found (`runs/pktbuf/15-release-run-clean.md`).
- The reduced packet buffer has failing targets at 560 ps
  (`runs/pktbuf_small/01-period.md`). The tool run on it cuts target TNS from
  -89.5 ps to -60.9 ps (68% of the baseline, short of the 40% bar on this
  block) with WNS -74.6 ps to -70.6 ps, no hold or clock-net violation and
  area +0.09% (`runs/pktbuf_small/02-tool-run.md`); in the CI run of commit
  7534a3c it reached -53.9 ps (60.2%), every other bar met. CI fails unless
  the result cuts target TNS and breaks no other bar.
- The 750 ps baseline is routed, frozen and recorded with signoff's checks,
  drc and lvs among them, all passing but the open slack
  (`runs/pktbuf/12-baseline-750.md`).
- Both passes ran on the 750 ps baseline. The route pass's first attempt cut
  the slow scenes' target TNS from -1,903.3 ps to -1,323.5 ps with no hold
  or clock-net violation and area +0.04% (`runs/pktbuf/13-tool-run-750.md`);
  the bars it missed are known issues 11 to 13.
- The export fault that lost the side shifts of every sink but the last on a
  shared clock net is fixed and covered by the tiny block's checks.
- The pass driver and the Tcl layer take the platform, each corner's
  Liberty and the wire RC script from the flow, write every time in ps
  whatever the Liberty's unit, know clock gates from Liberty, and check the
  block's settings before they write anything (commits f628e72 and
  daebc64). The export holds offered moves to a clock fanout limit and
  offers an insert at the nearest free site where none lies within the
  apply's displacement limit. The 22 settings checks, the 17 export-limit
  checks and the 5 unit checks on a tiny IHP SG13G2 block were written
  from the user guide, not from the code, and pass.
  The tool ran end to end on the reduced header parser
  (`runs/hparse_small/01-first-tool-run.md`), with the misses of known
  issue 9.
- The full block's flow carries the owner's constraints on the tree: a
  dont-touch leaf net, three fixed clock gates and a placement blockage at a
  descriptor queue's clock pin.
- CI plants six faults drawn from the tool, the RTL and the constraints, and
  its checks catch each (`tests/cases/planted_faults.tsv`).

### Open

Every open item is in the known issues below.

## Known issues

1. On the earlier sources the baseline's slow-corner WNS was outside the
   specification's window of 5 to 10% of the period; the new sources'
   routed baseline has -57.2 ps at 750 ps (7.6%, record 27), inside it. Three periods were routed to the end with every
   repair after global routing at 100%: 780 ps gave -14.7 ps (1.9%), 765 ps
   -119.4 ps (15.6%) and 750 ps -82.7 ps (11.0%, the nearest, kept as the
   baseline). The cause is the tree's latency balancing, which leaves the
   descriptor SRAM enables and the deficit registers behind gates early and
   inserts a number of delay buffers that changes from run to run (27 to 42),
   so the routed WNS does not follow the period. 735 ps (global route
   -110.8 ps) and 790 ps (-23.3 ps after the tree) were not routed to the
   end. The post-tree repair runs at 5% of the failing endpoints, because at
   100% it took 2 h 33 min at 750 ps (`runs/pktbuf/08-baseline-periods.md`,
   `12-baseline-750.md`).
2. Release 1.0 misses two bars on its result (target TNS and the port-path
   bound, known issues 11 and 13). Its release run from an empty build
   folder (`runs/pktbuf/21-release-run.md`) was run in three parts: the
   detailed route of the tool variant was killed by the out-of-memory killer
   while another full-size route pass and signoff ran beside it
   (`runs/pktbuf/20-release-run-empty-folder.md`), and the route pass was
   cut by a stop of the machine once. Each time `make full` resumed from the
   stages stamped by content, and the route pass ran again from its start.
   The clone was fast-forwarded from 701be09 to 19fe68d before the tree
   pass and to 33a6667 before the route pass, and every stage's stamp is
   current at 33a6667. Its stages took 51 minutes to the tree, 8 for the
   tree pass, 67 to 83 for the two global routes side by side and about 60
   for each detailed route alone, then the route pass, the rerun and
   signoff. A clean run of commit 77232db on an idle machine took 2 h 57
   min in all, with a route pass that kept no round. No full-size route pass may run beside the two detailed routes
   of a release run, since the three together exceed the machine's 47 GB.
3. The ECO route is confined to a window around the touched nets, not to
   the nets themselves, because the installed router has no net-list or area
   option. On the 750 ps tool result the window was 149 by 136 gcells and
   took 595 s, and the route pass 1,603 s in all (the tree pass 1,136 s), so
   both passes stayed under 30 minutes there. On the 780 ps tool result the
   touched nets spanned 221 by 217 of 255 by 255 gcells, and the ECO route
   took 23 minutes, 42 beside other full-size runs. Routing one window per
   group of nets in turn does not work in one session, because the router
   keeps the design it read at its first call (the second window stopped
   with DRT-0406). Nets inside the window that no record touched can be
   rerouted too: the mend's 64 by 57 gcell window on the release tool
   variant moved two traced data paths by -2.2 and -4.6 ps of setup
   (`runs/pktbuf/18-route-pass-mend-kept.md`). With a kept mend and a
   kept round 1 the pass exports twice and routes twice, and took 1,863 s
   (record 19) and 1,648 s (the release run, `21-release-run.md`) on the
   same tree, the same 13 nets taking 545 and 302 s of detailed routing, so
   the 30 minutes aimed at is met only narrowly. At 6ed550f the edits of
   every round spread over the block, so each round's window was the whole
   die and took 26 to 30 minutes to route, and the pass took 116 minutes in
   three rounds (record 26). Routing the nets in several windows was not
   tried again: on the round 1 list of record 24, the nets' own windows
   (ten gcells of margin), merged wherever one window sweeps less than two,
   still cover about 50,000 of the die's 61,504 gcells, by a count made
   from the route apply's net boxes without routing.
4. The route pass's round 1 on the 780 ps tool result stopped with DRT-0218
   because an inserted buffer had copied the pin access of a CTS dummy load,
   which has no access point on its output. A twin must now have an access
   point on every connected pin, and the same list then routed clean
   (`runs/pktbuf/11-route-pass-pin-access.md`). The retry after DRT-0215 that
   was added with it has not been reached in a run, and no test plants such a
   twin.
5. The rerouting noise on untouched nets was measured at full size on two
   route passes of the release tool variant. On the rejected round 1 of the
   release run, by hand, none of the 721 endpoints whose paths no record
   reaches changed its slack in any scene. On the kept mend at 092875a the
   noise step compared 12,086 endpoints a scene and found worst losses of
   4.6 ps of setup and 1.6 ps of hold at the slow corner, and 2.0 and 1.5 ps
   at the fast one, with 42 endpoints moved by more than 0.5 ps of setup
   (`runs/pktbuf/18-route-pass-mend-kept.md`). The two worst that were
   traced come from data nets that no record touched but that the ECO
   route rerouted inside its window (known issue 3). The 5 ps guard bands
   cover what was measured, by 0.4 ps at worst, but they are not derived
   from a measured spread, and the no-edit route pass on the baseline
   leaves every net as it was, so it shows no noise.
6. The mend is judged on estimated parasitics scaled to the extracted ones.
   The tree pass's mend looks at neither skew nor hold; the route pass's
   weighs the arcs of its start's export, but predicts each shift from the
   placement estimate, leaves out the change of a capture's setup and hold
   time with its clock slew and the common-path credit (design review R6-5
   to R6-8), and sees no arc beyond the export's cutoff. Its counting takes
   every input of a cell the clock passes through (mux selects, clock-gate
   enables) as part of the network. The tree pass measures and mends the
   clock-pin slew in the first mode's typical scene only, so a pin over the
   limit in another mode alone is left to the route pass, which, like the
   bar table, measures every mode at typical. The other open rows of the
   design review's R6 table (the judge's own tests in the mend's ranking,
   port-register skew, the tree pass's mend, the mend's search time) are
   not built.
7. Floors of the route pass come from its start's export, not from a no-edit
   rerun matched by name, and tree-pass floors are written after the mend.
8. The engine ends above its relaxation's optimum on full-size snapshots,
   because rounding to whole steps loses most (an SRAM's first step is 62 to
   75 ps and a gate's 33 to 53 ps, against relaxed shifts of 9 to 47 ps)
   and side shifts break the rounded choice's checks. An integer program
   over whole edits now follows the searches (commit 3b86164). On the
   release run's tree-pass snapshot at 750 ps the searches ended at 9,460 ps
   of cost from a start of 20,591 ps (relaxation 2,863 ps), and the program
   with the local search after it at 6,609 ps, against a proven lower bound
   of 5,608 ps for whole edits, in 37 s. The second release run's tree pass
   used it and reached the same cost in 16 s; its routed result is not in.
   The review of the program found faults in the model that the searches
   share (a move and a side shift on its old net, net load checked one edit
   at a time), listed in the design review as R4-1 to R4-4. The engine now
   adds the loads of every chosen edit on a net and carries a product
   variable for each move and each edit whose side shifts it changes, and
   the three engine cases pass. On the head's full-size tree-pass snapshot
   (1,047 products, no load records yet) the program needed 16 of the
   solver's deterministic seconds instead of 4 to leave its hint, and the
   exact model's cost came to 7,677.5 ps, against 7,752.8 ps for the old
   model's choice on the same snapshot. No full-size tree pass has been
   routed with it.
9. The header parser misses three bars at full size
   (`runs/hparse/05-tool-run.md`, reproduced to the figure by `make hparse`
   from a clean checkout of 324e8b3, `runs/hparse/06-clean-checkout.md`).
   Its result keeps 14 hold violations at the fast corner (the baseline has
   66 over the three corners), 45 register clock pins over 150 ps at
   typical against the rerun's 43, and 24 capacitance and 7 fanout
   violations at slow against 11 and 6, which the stock routing of the tree
   pass's result already had and which were not traced. Ten of the holds
   are the baseline's input-port holds at plain registers, which no edit of
   an SRAM or clock gate reaches and which the engine, holding port arcs
   with the budget fixed as well as following, cannot credit. Four are the
   tool's own: three come from the stock routing of the tree pass's result
   (an action table's data input from +199.7 to -33.5 ps), one from the
   route pass, whose prediction misses the re-timed slack by up to 140 ps
   on this kit, and the judge keeps a round whose hold figures improve over
   the block even where one endpoint breaks. The mend left the clock pins
   for want of a free site: the tool took a 40 um band around each SRAM for
   its halo, the macro placer's spacing, while the floorplan's rows reach to
   within 3 um. Even at 3 um the result FIFO's rows are full within the
   20 um that legalization may move a buffer, and a tree pass with a 3 um
   halo left a worse routed tool variant (target TNS -2,190.6 against
   -1,133.7 ps, 60 clock pins against 46), so the halo stays 40 um. The
   baseline's WNS is 21.9% of the 9.6 ns period (an output port path),
   outside the packet buffer's window, and the period stays, since both
   routed periods allowed for it are spent
   (`runs/hparse/04-baseline-9.6ns.md`). The block is 43,430 cells routed
   against about 25,000 aimed at, with 6,969 tie cells on flip-flop reset
   pins (user guide of the block, Size). The tool's hold allowance on this
   kit is 0, because the flow's hold repair pads only endpoints with more
   setup room than its delay cell's 630 ps (user guide, Hold allowance on
   IHP SG13G2); an allowance that follows each endpoint's setup room is not
   built.
10. CI meets the 20 minutes aimed at only on an idle machine. `.ci/run` on
   a clean clone of commit 33a6667, with an empty HOME and nothing beside
   it, passed in 19.7 minutes. Beside full-size runs it takes 36 to 59
   minutes. Commit 0a47e40 passed in 27 minutes with only the header
   parser's DRC beside it, with the reduced block's gain check as its known
   miss (known issue 24) and all six planted faults caught; later commits
   change run records and pending rows of the full-size blocks. The run of
   commit 4864785 before it failed when the out-of-memory killer stopped
   the reduced block's detailed route beside the drop's signoff. Commit
   058e0ab passed in 36 minutes beside the packet buffer's and the drop's
   full-size detailed routes. The reduced block sets the time: 4.5 minutes to its tree,
   1.5 for global routing, 9.5 for each of its two detailed routes (about
   50 minutes of processor time each, run side by side on 8 threads; 15
   threads each gained nothing), and 2 for the route pass. The planted
   faults start once the test blocks are laid out and end inside that
   time. The reduced block's flow settings are frozen, so its routing was
   not made lighter.
11. Target TNS: the 750 ps route pass's first attempt ended at 69.5% of the
   baseline, against a bar of 40% (`runs/pktbuf/13-tool-run-750.md`). Of the
   35 targets left below their bar, 27 give `step`, 7 `range` and 1 a chain.
   Three attempts are under way, each from that report. The first gave the
   route pass BUFx24 at SRAM clock pins (that result). The second, the export
   rule of commit b84ea25 that frees the inserts at the overloaded
   descriptor SRAM leaf, ran in the first release run, whose tree pass cut
   target TNS from -3,911.4 ps to -2,055.8 ps a slow scene on placement
   parasitics (`runs/pktbuf/14-release-run.md`) and was never routed. The
   third is the integer program of known issue 8, which the second release
   run uses: its tree pass reached -1,947.8 ps (49.8% of the start) with
   half the hold violations (`runs/pktbuf/15-release-run-clean.md`). Of the
   72 setup targets it leaves below their bar, 55 give `step` (-1,004 ps of
   predicted slack), 10 a chain (-650 ps) and 7 `range` (-69 ps): an SRAM
   that needs a later clock by less than its first insert (62 to 75 ps)
   cannot take it without breaking its read paths. Routed, the release
   result reached -1,105.8 ps over both slow scenes against the baseline's
   -1,903.3 ps (58.1%), the best figure so far; the route pass's round 1
   gained 13.8 ps a scene more but broke hold and was not kept. A fourth attempt offered tap moves, steps finer than a buffer
   (`QSKEW_TAP_RADIUS`, commit cfa77ad). Both of its full-size tree passes
   ended worse than their start once re-timed (-3,934 and -4,266 ps), since
   the engine weighs the load that each edit adds to a net alone and several
   chosen moves landed on one net, so the setting stays off
   (`runs/pktbuf/16-tap-moves.md`). The bar is not met after these four
   attempts. What limits it is the step size at the SRAMs and the model's
   one-edit-at-a-time load and side shifts (known issue 8). The route pass's
   round 1 on the mended release result reached 54.1% of the baseline once
   routed at 67bde5a but was rejected for two input-port holds (known issue
   14), and was kept at de0bd4f with 54.6%, the best figure so far
   (`runs/pktbuf/19-route-pass-round1-kept.md`). Of the 24 endpoints that
   round 1 left below their bar, 20 give `step`, 1 `range` and 2 a chain.
   With the ladder of inserts and resizes, the route pass at 6ed550f kept
   three rounds and reached 49.2%, the best figure so far
   (`runs/pktbuf/26-head-route-pass.md`). Of the 18 endpoints it leaves, 7
   give a chain, 4 `range` and 7 `step`. The chains and ranges sit at the
   descriptor queues' enables and the data banks' write data, whose own
   read paths or the scheduler's occupancy registers bound the shift, so
   finer steps cannot close them. Nodes and tap moves in the route pass did
   not improve its round 1 (`runs/pktbuf/25-route-pass-nodes-taps.md`).
12. Block WNS: the first attempt's result ended at -84.9 ps against the
   baseline's -82.7 ps, at the enable of descriptor SRAM 3. The release
   result meets the bar at -70.5 ps.
13. The worst port-path slack change with the port budgets held was -3.6 ps
   (alt_slow input setup) on the first attempt's result, -3.9 ps
   (alt_slow `clk_egress_b` output setup) on the release result and -4.0 ps
   (alt_slow `clk_core` input setup) on the result of record 19, over the
   3 ps bound. On the release result the egress clock's reference register
   arrives 2.6 ps later than in the base at alt_slow (late arrival 218.3 to
   220.9 ps), inside the tree pass's 3 ps mean limit, and the worst output
   setup fell by 1.3 ps with the budget following it (422.2 to 420.9 ps),
   so held at the base's budget it lost 3.9 ps. The tree pass bounds only
   the mean's shift, not the paths that the stock flow routes anew after
   it, so a tree-pass mean limit below 3 ps by a routing allowance would be
   needed to hold the bound. At 6ed550f the result's worst change was
   -3.7 ps (alt_typical `clk_egress_b` output setup), -1.4 ps from the
   reference and -2.3 ps from the path itself, all of it present in the
   tool variant before the route pass (record 26). The packet buffer now
   sets that 2.3 ps as its routing allowance (commit 56a7163), which holds
   the tree pass's mean to 0.7 ps. No full-size run has used it.
14. The clock-pin miss of the release run (8 register clock pins a mode at
   up to 64.9 ps against 60 ps at typical, on one leaf of ingress 3 whose
   route in the tool variant is resistive, 3.1 against 1.9 kohm in the
   base) took five full-size route passes. The release route pass's
   one-buffer split broke two SRAM write-data holds. The timing-weighed
   mend (commit 4780fa2) put each half of the leaf behind a buffer,
   cleared the pins and kept every hold, but lost 0.9 ps of target TNS to
   0.1 to 0.2 ps errors in its launch shifts, which the judge held to the
   start. Carried into round 1 (be688ea and 67bde5a), it was lost with
   round 1, whose edits moved the core clock's mean by 0.02 ps, so that the
   session timing the result took the input budget from a register 0.2 ps
   earlier and two input-port holds fell from +0.107 to -0.102 ps. Since
   092875a the pass keeps such a mend on its own, and the result passes
   signoff's clock check (`runs/pktbuf/18-route-pass-mend-kept.md`), in the
   release run as well (`runs/pktbuf/21-release-run.md`). Round 1 broke the two holds again at
   092875a. At de0bd4f, with the bound on the mean's shift that counts the
   jump of a new pick, round 1 took nine edits and was kept, but the bound
   barely moved (0.051 against 0.053 ps): the input holds follow the
   pick's early arrival, which moved by -0.16 and +0.21 ps between picks
   0.02 to 0.03 ps apart in midway arrival, so the holds went from +0.107
   to +0.318 ps there by the pick alone (design review R7-7), and the
   release run at 33a6667 kept the same round 1. Round 2 was left out by
   the pass's 30-minute limit every time.
15. A pass can leave a clock buffer without loads when it moves all its
   sinks (`clkbuf_leaf_13_clk_core` in the 750 ps tree pass, which also kept
   a CTS dummy load, and five leaf buffers of the core clock in the second
   release run's tree pass). The apply names it, and each driver above it
   that is left so, as `unloaded` in its list of edited instances, so the
   frozen check allows it (it passed on the second release run's tree
   pass), but the buffer is not removed.
16. One mend timing check fails and runs as a known miss
   (`tests/tcl/mend_timing_check.sh`, `mend.tight.retimed`): on arcs put at
   their bound, the worst arc that the mend names, a hold from an SRAM into
   a register behind its new buffers, gains 11 ps once the list is applied
   instead of losing the predicted 17.8 ps, because that register's hold
   time falls with its clock slew (252 to 88 ps), which the mend does not
   model (design review R6-8).
17. `make full` ended with an error on the release run, because the tool
   variant (the stock routing of the tree pass's result) failed signoff's
   clock check with 8 register clock pins over the limit at typical, which
   the route pass's mend then cleared. Each block's make target now decides
   on the baseline, the no-edit rerun and `tool_route`, and the tool
   variant's signoff checks and the noise step are printed and recorded in
   `build/signoff/*.status` only. The tool variant's frozen check, which
   holds the owner's tree constraints against the tree pass's edits, still
   decides. When the route pass keeps its start, `tool_route` is a copy of
   the tool variant's routed database, which signoff refuses as its own
   start, so the two databases are compared byte for byte instead. At
   6ed550f `make full` exited 0 on these rules (record 26), with every
   check of the tool variant and the noise step passing; the byte-for-byte
   rule was not reached, since the route pass kept its rounds. That exit
   status did not count the bar table, which reads two missed bars; since
   commit 9a5e213 each block's target also fails when its bar table reads
   a missed bar.
18. Six rows of the design review's R7 table are open. Floors of rounds
   after a kept mend still come from the pass's start (R7-2). The bound on
   the mean's shift protects only port paths that pass, assumes that the
   register nearest the mean does not move and leaves out side shifts on
   plain registers (R7-3 to R7-5), and it is one figure for every clock,
   the least over all, so a small port-hold slack on one clock can hold
   every clock's mean still and leave the engine little to do (R7-6). It
   works in midway arrivals, while the port budgets follow the pick's late
   and early arrivals, whose spread differs from register to register, so
   a new pick moved the input hold budget by 0.21 ps at full size where
   its midway arrival moved 0.03 ps (R7-7).
19. Commit 77232db did not give release 1.0's figures on the packet buffer
   (`runs/pktbuf/22-head-drift.md`), because its tree pass's free-site
   offers crowded out sites that the release's in-place offers legalized
   into, the stock repair after global routing re-decided the tree pass's
   gain, and its route pass stopped on a failed apply. At 6ed550f the route
   pass carries the gain and the result beats the release on every figure
   but area (record 26). The tree pass's gain is still largely re-decided
   by the stock repair (-2,119.7 ps on placement parasitics, -865.5 ps
   routed against the base's -951.7 ps), and the free-site claims of offers
   that are never chosen are unchanged.
20. A round that the judge rejects is now carried: the next round solves on
   its routed and extracted result against the same reference (commit
   84d4221, route wiring check). It has run only in the wiring check; on the
   header parser's full-size route pass and on the packet buffer's at
   6ed550f no round was rejected. The route pass with nodes rejected and
   carried its round 1 (record 25), but was stopped before round 2 solved
   on it.
21. Tap moves and nodes (design review DR-14 and DR-15) ran in the packet
   buffer's route pass at full size (record 25). With tap moves the
   integer program ended 48.6 ps worse than without them, and with nodes it
   reached the same cost with three leaf-driver resizes, whose routed round
   1 broke a core-clock input-port hold by 0.1 ps through the early arrival
   of the port reference (R7-7), so both stay off (`QSKEW_TAP_RADIUS`,
   `QSKEW_NODES`). Neither run went past its round 1. The tree pass's
   routing allowance is set on the packet buffer (known issue 13) and left
   unset on the header parser. On both blocks
   the gate list is empty, because the platforms' dont-use cells hold every
   clock-gate cell, so no gate would be resized there.
22. signoff's drc check of the full header parser takes about two hours.
   On the machine of record 04 two of the kit's rule decks, run flat on one
   thread, had not finished after its 180-minute time-out. On the machine of
   record 06 the baseline's check finished in 7,058 s and found two NW.b1
   markers below the protocol tables, which the stock floorplan left
   (listed in `signoff/pending`). The check of the tool variant and of the
   no-edit rerun was stopped to free memory for the packet buffer's
   detailed routes. The result (tool_route) has the baseline's two markers
   and no other, so the tool adds no DRC violation there.
23. On the current sources the tool keeps its start on the packet buffer
   and on the header parser, so both results equal their baselines and
   miss target TNS (100.0% of the baseline) and hold (the baselines' own
   18 and 86 violations). On the packet buffer
   (`runs/pktbuf/28-new-sources-tool-run.md`) the stock routing of the tree
   pass's result lost setup WNS (-57.2 to -59.4 ps) and left target TNS at
   -695.2 ps against the baseline's -106.3 ps, on the data banks' write
   data, for a reason not traced. The route pass from the baseline reached
   58.0% of its target TNS in two rounds, both rejected for block WNS
   (known issue 27). On the header parser
   (`runs/hparse/08-reset-copy-and-pins.md`) two rounds failed their route
   apply on one or two new antenna violations and the third was rejected
   for setup WNS (1.5 ps) and fast hold WNS (3.2 ps). The drop's new
   baseline is routed and frozen
   (`runs/pktbuf_drop/03-new-sources-baseline.md`), with the fixed deficit
   gate's enable failing by 70.3 ps (design review DR-20). On it the tool
   kept one round at 79.8% of the baseline's target TNS
   (`runs/pktbuf_drop/04-tool-run.md`): the gate enables fell from -644.9
   to -394.3 ps, and the SRAM inputs, the data banks' write data first,
   are left at whole-buffer steps or in chains. The route pass stops after
   a kept round that breaks no hard constraint, so no second round ran.
   The packet buffer has 41,495 cells at synthesis and 45,520 routed.
24. The reduced packet buffer's gain check fails and runs in CI as a known
   miss (`tests/known_miss.sh`), which passes only while the check fails on
   target TNS alone. On the current sources its 560 ps baseline has target
   TNS -111.4 ps a slow scene (3 failing targets) and setup WNS -83.7 ps
   (113 violations), at a scheduler's deficit register. The tree pass cut
   target TNS to -66.0 ps, but the stock routing of its result left the
   deficit path 1.3 ps slower (WNS -85.0 ps) and six plain registers newly
   failing by 0.3 to 2.3 ps, which no clock edit reaches. The route pass
   now starts from the routed baseline whenever the tool variant breaks a
   bar other than target TNS (user guide, Running a pass), and there the
   engine finds no edit that keeps every hard constraint (two chains), so
   the result equals the baseline. These figures come from a CI run of
   commit 2339071 and a route pass run again on its build folder with the
   new start rule.
25. The header parser's baseline on the current sources
   (`runs/hparse/08-reset-copy-and-pins.md`) is far worse than on the
   layout of record 07: target TNS -8,979.7 against -2,054.7 ps and setup
   WNS -2,141.2 against -1,134.4 ps (22.3% of the period, at an output
   port). Its pins were moved off the edges that the macros face, because
   the incremental global route after repair stopped the flow on nets from
   pins behind a destination way (GRT-0116); why the internal targets got
   worse was not traced. signoff's crossing check passes on it. The layout
   of commit 2339071, on which the crossing check failed, is superseded.
26. The packet buffer's new routed baseline has no failing clock-gate
   endpoint: the repair after global routing closed the 379.2 ps of gate
   enable TNS that the tree left, so its 25 targets are SRAM inputs and no
   fixed gate's enable fails, where the plan asks for failing SRAM and
   clock-gate endpoints. signoff also fails it on 17 data pins over the
   slew limit at the slow corner (by up to 12.9 ps), input-port holds at
   every corner (1 slow, 4 typical and 8 fast, by up to 14.4 ps), and the
   core clock's port-register skew (38.6 against 37.5 ps), none of which
   has a pending row (records 27 and 28). These are the stock flow's
   results and the baseline is kept as the flow left it; no change of the
   RTL for the gate enables has been made, and the tool pads no hold on
   input-port paths.
27. The route pass rejects a round whose block WNS is worse than its
   start's by any amount. On the packet buffer both of its rounds were
   rejected for 0.007 ps on the scheduler's deficit path, which no record
   touches (record 28). A change this small comes from the clock-net loads
   that the edits change or from the ECO route's rerouting, and the bar
   (block WNS no worse) is kept as it stands.
28. Full-size runs beside one another overran the machine's 47 GB: the
   out-of-memory killer stopped the header parser's route pass and one of
   the packet buffer's signoff routing checks while the drop's detailed
   route, both blocks' signoff and the parser's DRC ran (records 28 and
   08). The parser's DRC of its result and rerun was not run, and the
   drop's rerouting-noise step was stopped by hand (record 04).
