# quinag-skew

quinag-skew reschedules the clock arrival of SRAM and clock-gate sinks on a
placed or routed block by editing its clock tree. A Tcl layer inside OpenROAD
exports the timing around every clock sink, one corner per session, and the
C++ engine `qskew solve` chooses new arrivals in whole buffer steps, within
the range each sink can really move. The Tcl layer then applies the change
list, legalizes and routes it, and the result is timed again before it is
kept. For every endpoint left below its bar the engine names the cause,
including the chain of constraints that makes a fix impossible.

The user guide is `doc/qskew.rst`, the file formats are in `doc/formats.rst`
and the review of the design is in `doc/design_review.rst`. The packet buffer
test block is specified in `doc/pktbuf.rst`.

## Build and test

You need the tools of this machine: OpenROAD, Yosys, OpenROAD-flow-scripts in
`$FLOW_HOME`, signoff, Verilator, and from Debian cmake, g++, tcl8.6, tcllib
and liblemon-dev (`.ci/run` installs the Debian packages).

    make test

builds the engine, runs its unit tests, checks that the frozen block sources
are unchanged, and runs the tool end to end on the reduced packet buffer:
stock flow, tree pass, stock routing of the edited tree, route pass, and the
bar figures of the result against the baseline. `make unit` runs the engine
tests alone.

## Full-size runs

Full-size runs are not part of CI. Each is one make target, and every stage
is redone only when the content of its inputs changes.

| target | what it does |
|---|---|
| `make pktbuf-baseline` | the stock flow on the full packet buffer, every stage's database kept under `build/pktbuf` |
| `make pktbuf-tool` | the tree pass, the stock flow's routing of the edited tree, the route pass and the bar table |
| `make full` | both, from a clean checkout |

Records of the runs that decided something are in `runs/`.

## Status

The status below is that of the commit that carries this file.

### Met

- Engine and unit tests: 27 ctest cases written from the user guide, one for
  each design-review finding that names a unit test, pass.

### Open

See the known issues below.

## Known issues

Each entry is a missed target, a failing test, or a part not yet built, with
its reason.

1. The full-size tree and route passes have not yet completed on the frozen
   baseline, so no bar is met yet on the packet buffer.
