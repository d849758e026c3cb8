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
tiny ASAP7 block, checks that the frozen block sources are unchanged, and
runs the tool end to end on the reduced packet buffer: the stock flow, the
tree pass, the stock routing of the edited tree, the route pass, the bar
table against the baseline, and signoff's timing checks on the result.
`make unit` runs the engine tests alone.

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

- The engine, the Tcl layer and the pass driver are built. The 27 engine
  tests written from the user guide pass, as do the 32 Tcl-layer checks and
  the route-apply check on the tiny block.
- The reduced packet buffer runs end to end in `make test`, and signoff's
  timing checks pass on its result.
- The tree pass runs at full size on the packet buffer (10,667 sinks, 100
  movable sinks, 84,640 arcs): export 7.3 minutes, solve 4 s, apply 34 s
  (`runs/pktbuf/02-tree-pass-prerepair.md`, commit f4c2397).

### Open

No bar is met yet on the packet buffer. The full-size figures so far come from
a tree pass on the tree before the flow's own repair, which is not the pass's
defined input: hold violations at the slow corner fell from 412 to 155, but
target setup TNS stayed at -49.5 ns, because the SRAMs' read paths fail as
well as their inputs. Every open item is in the known issues below.

## Known issues

1. The frozen full-size baseline (core clock 820 ps) has not completed: its
   post-tree repair of the worst 5% of 4,250 failing endpoints ran for more
   than 50 minutes without finishing. No route pass, no bar figure and no
   signoff check exists yet at full size, and the baseline's setup WNS is not
   yet known; after the tree and before repair it was -329 ps, 40% of the
   period against the 5 to 10% aimed at.
2. The stock tree clocks the SRAMs 129 ps before the registers on average, and
   both the SRAMs' inputs and their read paths fail. The engine may not make a
   failing non-target endpoint worse, so it leaves most SRAM inputs with cause
   `range`, and target TNS did not move in the first full-size tree pass.
3. signoff's crossings check fails on the packet buffer: the egress FIFO forms
   its Gray pointers combinationally ahead of the synchronizers. The fix is an
   RTL change, which reopens the frozen baseline.
4. The header parser on IHP SG13G2 is not built.
5. CI takes longer than the 20 minutes aimed at (53 minutes in one run beside other work), mostly in
   the reduced block's stock flow and the route pass's detailed routing.
6. The route pass runs one round. When the extracted result breaks a bar it
   keeps its start; a further solve and ECO route from the extracted result
   is not built.
7. The engine's relaxation does not model side shifts, so a step that
   breaks an arc between two fixed registers through a shared leaf is only
   caught by the exact check, and the local search, which changes one sink
   by one step at a time, can stop at a local optimum.
8. The pass does not yet meet its 30-minute aim at full size on its own
   evidence: the tree pass took about 11 minutes, and the route pass's ECO
   detailed route took 12 minutes on a 21,600-instance block, which scales to
   about 25 minutes at full size.
