quinag-skew user guide
======================

quinag-skew moves the clock arrival of SRAM and clock-gate sinks on a block
whose clock tree is built, by editing the tree. You run it inside OpenROAD
once after clock tree synthesis and the flow's post-tree repair (the tree
pass), and again on the routed block (the route pass). Each pass exports the
timing around every clock sink, solves for new arrivals in whole buffer steps,
applies the resulting change list, and times the block again before the
result is kept.

The SRAM and clock-gate endpoints are the targets: the data, address and
control inputs of every SRAM, and the enable of every clock gate. The tool
lowers their setup TNS and never leaves a hold violation that it could fix.

Parts
-----

.. list-table::
   :header-rows: 1

   * - part
     - where it runs
     - what it does
   * - ``qskew::export``
     - openroad, one corner a session
     - writes the snapshot of the loaded database for the scenes of that corner
   * - ``qskew::merge``
     - openroad or tclsh
     - joins the per-corner snapshots into one
   * - ``qskew solve``
     - shell
     - reads a snapshot and a reference, writes the change list, the
       predicted slack and the unfixed-endpoint report
   * - ``qskew::apply``
     - openroad
     - checks a change list against the database, applies it and legalizes
   * - ``scripts/qskew_pass.sh``
     - shell, driving the others
     - one pass: mend, export, solve, apply, re-time, then keep, repeat or
       roll back
   * - ``qskew::measure``
     - openroad, a fresh session a corner
     - reports the bar figures of a final database from given parasitics
   * - ``qskew::mend_clock_nets``
     - openroad, one scene a session
     - writes a change list of clock buffers that clear the clock network's
       slew and capacitance violations, and the register clock pins over the
       clock-pin slew limit at typical

The formats of the files between them are given in the File formats guide.
The engine knows no block by name. Everything it knows about a block comes
through the snapshot.

Running the tool on your block
------------------------------

The tool works on a block that the stock flow (OpenROAD-flow-scripts) takes
through its stages with every stage's database kept. The baseline is the
flow's ``base`` variant, and the tool writes the variants ``tool`` (the tree
pass and the stock routing after it) and ``tool_route`` (the route pass). A
block needs these files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``flow/DESIGN/config.mk``
     - the flow settings, read by ``scripts/flow.sh``, which redoes a stage
       only when the content of its inputs changes
   * - the block's SDC
     - every clock, the mode selected by ``SIGNOFF_MODE`` (one value a mode,
       for example ``func`` and ``alt``), and the port delays given with
       ``at_mean_arrival`` so that port budgets follow the tree. The tool
       reads it again in every session.
   * - ``flow/DESIGN/qskew.env``
     - the tool's settings (below)

Clock gates are recognized as their Liberty marks them
(``clock_gating_integrated_cell``) and SRAMs as block masters. Dont-touch nets, fixed
(``FIRM`` or ``LOCKED``) clock gates and placement blockages in the database
are honoured: no edit touches a dont-touch net, a fixed gate gets buffers
beside it but never moves, and no buffer is placed over a blockage.

Run the steps in this order::

    make engine
    scripts/flow.sh DESIGN base cts        # the tree pass's input
    scripts/qskew_pass.sh DESIGN tree      # mend, export, solve, apply into tool
    scripts/qskew_pass.sh DESIGN flow      # the stock flow routes tool
    scripts/flow.sh DESIGN base final      # the routed baseline
    scripts/qskew_pass.sh DESIGN route     # the route pass into tool_route
    scripts/qskew_pass.sh DESIGN rerun     # the baseline through the route pass with no edit
    scripts/qskew_pass.sh DESIGN measure   # bar table in build/DESIGN/qskew/bars.txt
    scripts/qskew_pass.sh DESIGN noise     # slack change of untouched endpoints in the route pass

Each pass keeps its files under ``build/DESIGN/qskew``: the snapshot, the
reference, the change list, the predicted slack, the unfixed report, the
measured figures of every scene, and ``times.txt`` with the time of each step
and each round. The route pass also keeps ``verdicts.txt``, the verdict on each
of its rounds, and ``exclude``, the records that its failed applies named.
Judge the final result with signoff in fresh processes: its timing,
layout and logic checks with ``signoff run signoff/DESIGN.toml -D
variant=tool_route --only timing,layout,logic``, and the frozen clock tree
with the configurations that the passes write. ``build/DESIGN/qskew/frozen-tool.toml``
holds the tree pass's own database to the baseline's tree database, and
``build/DESIGN/qskew/frozen-tool_route.toml`` holds the route pass's result to
the routed database it started from. Each check allows the instances that its
pass's change lists added, removed, resized or gave a new clock driver, and a
clock driver that moves left with no load that drives anything, so a moved
fixed gate or an edited dont-touch net fails it. The stock flow's own routing
moves clock gates that no edit touched, in the baseline as well, so neither
check spans it. A block without ``signoff/DESIGN.toml`` gets no frozen
check configuration, and the pass says so.

The pass takes the platform, the results folder and the Liberty of each
corner from the flow's own reading of ``config.mk``, with the settings that
the stage runner puts on make's command line. The typical corner is read from
``TYP_LIB_FILES`` where the platform sets it (IHP SG13G2) and from
``TC_NLDM_LIB_FILES`` otherwise (ASAP7), with ``ADDITIONAL_LIBS`` added once.
The clock buffer list comes from that typical Liberty and the flow's
``DONT_USE_CELLS`` (see Steps and edits).
Every file that the tool writes holds times in ps and loads in fF, whatever
the Liberty's units, and check reports are read in the timer's own units and
converted.

After a netlist drop
~~~~~~~~~~~~~~~~~~~~

The tool keeps nothing from one netlist to the next. Every pass exports the
database it is given, so after a netlist drop you take the new netlist
through the stock flow, freeze its baseline and run both passes on it as on
a new block. Treat the drop as a variant of the block with a folder of its
own (``flow/DESIGN_drop``), so that the first netlist's frozen sources and
its manifest stay as they are. The drop reuses the block's SDC, floorplan
and repair settings and the owner's tree constraints, whose netlist rules
stop the flow if one of them no longer matches, because a renamed clock gate
would otherwise lose its constraint without a word.

Before the drop's first tool run, write its manifest with the content hashes
of the drop's sources, the tool's sources and commit, and the tool settings
that it runs with. The drop's ``qskew.env`` reads the block's own, so the
settings that were chosen on the first netlist are the ones judged on the
drop. Run it with exactly those settings and keep that run's figures. A
setting changed after that run is a new run, recorded beside the first.

Settings
--------

``flow/DESIGN/qskew.env`` is a shell file of ``NAME=VALUE`` lines.

.. list-table::
   :header-rows: 1

   * - setting
     - packet buffer
     - header parser
     - meaning and how to choose it
   * - ``QSKEW_MODES``
     - ``func alt``
     - ``func``
     - the modes, as ``SIGNOFF_MODE`` values of the SDC. Every mode is timed
       at the slow and the fast corner. The exports and the tree pass time
       the first mode at typical as well, and the route pass and the bars
       every mode.
   * - ``QSKEW_SDC_FILE``, ``QSKEW_RC_FILE``
     - the block's SDC and wire RC script
     - ``flow/hparse/hparse.sdc``, unset
     - the files the sessions read, relative to the repository. Without
       ``QSKEW_RC_FILE`` the sessions read the wire RC script that the
       flow's stages read, ``LAYER_PARASITICS_FILE`` or else the platform's
       ``setRC.tcl``
   * - ``QSKEW_RC_SCALE``
     - unset
     - ``slow 1.12 fast 0.88``
     - pairs of a corner and the factor by which its extracted capacitance
       is scaled, where the kit's extraction rules hold one nominal corner
       and signoff times the others with a spread. The passes extract once
       and write a copy of the parasitics for each corner named, with its
       ``*C_UNIT`` scaled. On the header parser, the routed baseline's
       slow-corner setup WNS was 561 ps better on nominal parasitics than at
       signoff, and the scaled figures agree with signoff's to the ps
   * - ``QSKEW_BUFFERS``
     - unset
     - unset
     - narrows the clock buffer list of inserts, resizes and the mend (see
       Steps and edits) to the cells named, each of which must be in it.
       Write the reason beside it in ``qskew.env``. Leave it unset unless a
       cell has to be kept out, because the merge already drops every edit
       over ``QSKEW_MAX_CLOCK_SLEW`` (on the packet buffer, BUFx8 gave 75 to
       110 ps at the SRAM clock pins and BUFx24 45 to 53 ps)
   * - ``QSKEW_GATES``
     - unset
     - unset
     - narrows the gate list of clock-gate resizes (see Steps and edits) to
       the cells named, each of which must be in it. On both blocks the list
       is empty, because the platforms' dont-use cells hold every clock-gate
       cell
   * - ``QSKEW_NODES``
     - unset (0)
     - unset (0)
     - 1 makes the export write nodes and offer the resizes of shared
       drivers and clock gates (see Clock tree). It stays off on both
       blocks until a full-size pass has been run with it
   * - ``QSKEW_MAX_SINK_EDITS``
     - 10
     - unset (0)
     - the most edits offered at one sink, or 0 for no cap (see Steps and
       edits). Every edit is measured by trial in every scene. Uncapped, the
       24 cells of the packet buffer's list give about 100 edits a sink (915
       at the reduced block's 9 sinks). The full block has about 100 movable
       sinks at about 0.3 s a trial, so 10 keeps a scene near 1,000 trials
   * - ``QSKEW_HALO``
     - ``4 4``
     - ``40 40``
     - the distance from a macro, in um, kept free of inserted buffers. The
       floorplan's rows mark the least it can be. On the header parser the
       rows end 2.3 um beside an SRAM and 3.0 um above it, but with a 3 um
       halo the tree pass's result was worse once the stock flow had routed
       it (target TNS -2,190.6 against -1,133.7 ps, a cause not traced), so
       the parser keeps the macro placer's 40 um
   * - ``QSKEW_MAX_DISPLACEMENT``
     - 10 um
     - 20 um
     - how far legalization may move an inserted buffer from its record's
       place before the apply fails. Where the export finds no free site
       within this distance of a buffer's place, it offers the buffer at the
       nearest free site within ten times the distance, so that the trial
       measures it where it will stay (on the reduced header parser, whose
       cells are packed to 97% around the clock gates)
   * - ``QSKEW_HOLD_GUARD``, ``QSKEW_SETUP_GUARD``
     - 5 ps
     - 30 ps
     - the slack every non-target endpoint keeps (see Guard bands and limits)
   * - ``QSKEW_MAX_CLOCK_SLEW``, ``QSKEW_MAX_CLOCK_CAP``
     - 60 ps, 40 fF
     - 150 ps, 300 fF
     - limits on the nets an edit changes, at typical with wire. Take the
       clock-pin slew limit that signoff applies at typical. A net that the
       tree builder left over a limit may still be changed by an edit that
       makes it no worse, such as an insert that takes an SRAM clock pin off
       an overloaded leaf. The measurement and the mend hold register clock
       pins to the same slew limit at typical.
   * - ``QSKEW_MAX_CLOCK_FANOUT``
     - unset (0)
     - 8
     - the most loads a clock net may have, or 0 for no limit. The export
       offers no move onto a net that the moves offered onto it could take
       over the limit, since the engine may choose them all. Set it where
       the Liberty's fanout limit binds clock nets (8 on IHP SG13G2).
   * - ``QSKEW_PORT_SKEW``
     - 30 ps
     - 2% of the parse period
     - how far a port register may sit from its clock's mean arrival
   * - ``QSKEW_MEAN_SHIFT``
     - 3 ps
     - 30 ps
     - how far the edits may move a clock's mean arrival, which the port
       budgets follow; also the bound of the port-path figure in the bar table
   * - ``QSKEW_PORT_ROUTE_ALLOWANCE``
     - 2.3 ps
     - unset (0)
     - in the tree pass only, the mean's shift is held to ``QSKEW_MEAN_SHIFT``
       less this allowance, and never below 0. The stock routing and repair
       after the tree pass change port paths that no edit touched, so a
       result whose mean moved by the whole bound can end over it. Take it
       from the ``path`` share of the tool variant's port-path line in the
       bar table (below) on a routed run of your block. On the header
       parser that share was 22.1 ps with the whole port-path change 5.6 ps
       inside its 30 ps bound, so it is left unset there
   * - ``QSKEW_HOLD_STEP_ALLOWANCE``, ``QSKEW_HOLD_PAD_AREA``
     - 15 ps, 0.0729 um2
     - 0 ps, 16.3296 um2
     - in the tree pass only, how far data-path hold may fall below its
       guard where the flow's hold repair will pad it, and the area charged
       for each such pad (one delay cell). On IHP SG13G2 the allowance must
       stay 0 (see Guard bands and limits)
   * - ``QSKEW_ARC_CUTOFF``
     - 0.5
     - 0.5
     - arcs with more slack than this share of the period are left out of
       the snapshot, to keep it small
   * - ``QSKEW_TREE_AREA_PCT``, ``QSKEW_AREA_PCT``
     - 1, 2
     - 1, 2
     - the area budget: a share of the tree pass's start area, and the
       bar's share of the baseline area for the route pass
   * - ``QSKEW_ROUTE_ROUNDS``
     - 3
     - 3
     - the number of engine rounds of the route pass after its mend, at
       least 1. The pass stops early only when a kept round breaks no hard
       constraint. Time is reported and never decides how many rounds run
       or which is kept, so one commit gives one result on a busy machine
       and an idle one
   * - ``QSKEW_TREE_APPLY_TRIES``
     - unset (3)
     - unset (3)
     - the number of times the tree pass solves and applies, at least 1.
       After a failed apply the records that it rejects (an insert that
       legalization moves beyond ``QSKEW_MAX_DISPLACEMENT``, for instance)
       are excluded and the engine solves again. The pass stops with no
       tool variant when an apply names no record or the tries are spent
   * - ``QSKEW_MEND_TNS_LOSS_PCT``
     - 1
     - 1
     - the share of the baseline's target TNS, summed over the slow scenes,
       that a mend clearing clock-network violations may lose and still be
       kept (see Running a pass). The mend's predicted launch shifts miss by 0.1 to
       0.2 ps on each SRAM data pin that a moved register drives, which came
       to 0.05% on the packet buffer, so 1% leaves room for that error and
       no more
   * - ``QSKEW_TAP_RADIUS``
     - unset (0)
     - unset (0)
     - the distance in um within which the export offers moves to other
       taps (see Steps and edits), or 0 for none. Each sink then takes up
       to four more edits to measure by trial, so the export takes longer.
       Leave it unset. On the packet buffer's tree at 30 um the tree pass
       ended with a target TNS worse than its start, with an engine that
       weighed the load and the side shifts of each edit alone. That run
       has not been repeated since the engine adds them up (see Model).

Model
-----

Clock tree
~~~~~~~~~~

The snapshot gives the nets of the clock tree, each with its driver and the
net above it, and the sinks at their ends. Most sinks are clock pins. A
node is a sink of another kind: the output of a clock driver that has no
timing check of its own. Its subtree is every sink below the net that its
driver drives, and it neither launches nor captures a path.

A sink is movable when the export has offered at least one edit for it.
Only SRAM clock pins, clock-gate clock pins and nodes are movable. Every
sink in the subtree of a movable sink moves with it. The subtree of a clock
gate's clock pin holds the pin itself, the gate's node and every sink below
the net that the gate drives, so a step at the clock pin moves the gate's
enable capture and every register it gates by the same amount.

A clock gate or divider therefore has two potentials. Its clock pin
captures the enable (or the divider's data), and its node carries
everything behind the cell. An edit in front of the clock pin moves both,
and a resize of the cell moves only the node. With ``QSKEW_NODES`` set to 1
the export writes a node for every clock gate and divider, and for every
buffer that drives a shared leaf and is offered a resize (see Steps and
edits). Without it the snapshot has no node, and no shared driver or clock
gate is resized.

Steps and edits
~~~~~~~~~~~~~~~

Each movable sink ``m`` has an integer step count ``k(m)``, zero at the
start. An edit realizes one step count at one sink, and the edits of a sink
form its ladder: a positive count makes its clock later and a negative count
earlier. The edit records the sink's own shift in every scene, the side shift
that it causes at other sinks because it changes the load of a shared net,
and that change of load. A node is moved only by resizes of its driver.

Every insert and resize takes its cell from one clock buffer list, which the
mend uses as well. The pass builds the list from the flow's own settings at
the start of the tree and the route pass. It holds every cell of the typical
Liberty that the timer takes for a buffer, whose name contains ``buf`` in any
case and whose master the database has, less the flow's ``DONT_USE_CELLS``.
The name test leaves out the delay and hold cells, which the timer also
counts as buffers. On the packet buffer the list holds the twelve ASAP7 BUF
cells in both RVT and LVT (24 cells), and on the header parser the five
sg13g2_buf cells. ``QSKEW_BUFFERS`` can narrow it. ``qskew::apply`` is given
the same list and refuses an ``insert`` or ``resize`` record whose new cell is
not in it, or any such record when no list is given, naming the file and line
of the record.

A clock gate's cell is resized within a second list, the gate list. It holds
every cell of the typical Liberty that the timer takes for a clock gate and
whose master the database has, less the flow's ``DONT_USE_CELLS``.
``QSKEW_GATES`` can narrow it. A gate is offered only the cells of the list
whose Liberty function and pin names are those of its present cell. Both
kits' platform settings put their clock-gate cells among the
``DONT_USE_CELLS`` (``ICG*`` on ASAP7, ``sg13g2_lgcp_1`` and
``sg13g2_slgcp_1`` on IHP SG13G2), so on the packet buffer and the header
parser the gate list is empty and no gate is resized. ``qskew::apply`` is
given the gate list as well. It refuses a ``resize`` whose present cell is
in the gate list unless the new cell is in it too and has the same pin
names, and it refuses a resize of any other clock gate.

``scripts/ladder_steps.sh SNAPSHOT`` prints the ladder of every movable SRAM
and clock-gate sink of a snapshot in each scene: the number of edits, the
smallest shift later and earlier that one edit gives, and the largest, then
the mean and the worst of the finest later step per kind and scene. On the
packet buffer's full-size tree-pass snapshot of run record 23 the finest
later step at an SRAM clock pin is 26.0 ps on average and at most 31.3 ps at
the slow corner, where the first insert of release 1.0 was 62 to 75 ps.

.. list-table::
   :header-rows: 1

   * - edit
     - step count
     - where it is offered
   * - ``insert``
     - 1 to 4
     - a chain of one to four buffers of one cell in front of the clock pin,
       in every cell of the list
   * - ``resize``
     - +1 or -1, as measured
     - the buffer that drives the sink alone, to every other cell of the list
       that fits at its site
   * - ``remove``
     - -1
     - the buffer that drives the sink alone
   * - ``move``
     - -1
     - the sink to the input net of the buffer that drives it, where that
       buffer drives other loads too
   * - tap ``move``
     - +1 or -1, as measured
     - a nearby net of the same clock gate, mux or divider (below), only with
       ``QSKEW_TAP_RADIUS`` above zero
   * - ``resize`` of a shared driver
     - +1 or -1, as measured, at the driver's node
     - a buffer whose loads are all sinks, at least two of them, with at
       least one movable SRAM or clock-gate sink among them, to every other
       cell of the list that fits at its site
   * - ``resize`` of a clock gate
     - +1 or -1, as measured, at the gate's node
     - the gate's own cell, to every other cell of the gate list with its
       function and pin names that fits at its site

A resize to a slower or smaller cell is usually a later step and one to a
faster or larger cell an earlier one, and a threshold-voltage swap is a
resize like any other. The direction still depends on the net above, because
the new cell's input pin changes that net's load. On the tiny test block a
BUFx8 driving one clock-gate pin made the gate 2.2 ps earlier at the slow
corner when it was resized to BUFx2. Each scene's export therefore writes a
resize with a step count of 0, and the merge gives it its direction from the
measured shift, as for a tap move (below). A wider cell is offered only where
it fits in place: its row must have free sites beside the present cell,
clear of every other cell, macro with its halo and placement blockage, so
that a stretch of the new width on the site grid covers the present cell.
Filler cells count as free. No resize is offered to a cell of another height.

A fixed or dont-touch cell is never resized or removed, and neither is an
inverter. A driver that serves several sinks is resized only as an edit of
its node, and a clock gate's own cell only as an edit of the gate's node, so
the resize reaches each sink below once, through the node, and a gate
resize never counts toward the gate's enable. The gate's clock pin is moved
by its own edits in front of the pin. A divider's cell is never resized.

The own shift of a node's resize in a scene is the shift measured at the
loads of the node's driver, and the export writes their mean. Where those
shifts spread by more than 1 ps in any scene, the loads do not move as one
and the resize is left out. The resize's only side shift is the change of
its driver's input pin load on the net above, which moves the sinks below
that net outside the node's subtree (a gate's own clock pin among them).

No edit adds, removes or replaces a pin on a dont-touch net. A sink whose net
or cell is dont-touch gets no edit, a buffer whose input is on a dont-touch
net is never removed or resized, and no sink is moved onto a dont-touch net.
``qskew::apply`` refuses any record that would do so.

Every move keeps the number of inverters from the clock root, modulo two. A
one-step-earlier move and a removal cross a single buffer, never an
inverter, and a tap move is offered only with the same parity (below).

The typical scene's export also measures, by trial and wire included, the
load that each edit adds to each clock net whose load it changes (the
snapshot's ``added`` records). An insert puts the buffer's input pin on the
sink's net in place of the sink pin, a move takes the sink pin off its net
and puts it on the new one, a remove puts the removed buffer's loads on the
net above in place of its input pin, and a resize changes the input pin on
the net above. Each net so named gets a ``load`` record: its present load,
the worst slew at its loads, and the change of that slew per added fF. The
slope is measured by hanging the input pins of spare buffers of the list's
largest cell on the net at its driver's pin, one at a time until they add at
least 4 fF. They add next to no wire, and the change of the worst slew at the
net's own loads divided by the change of its load gives the slope.

The merge then prunes each sink's ladder. It leaves out every edit whose
clock slew or load at typical exceeds ``max_clock_slew`` or
``max_clock_cap``, every tap move and resize with no one direction, and every
edit whose own shift lies within 1 ps of that of another kept edit of the
same sink in every scene. Of such a group it keeps the edit with the smallest
area, and the lower identifier at equal area. Every trial costs export time,
so ``QSKEW_MAX_SINK_EDITS`` caps the edits offered at one sink, or at one
node, before they are measured. The cap takes edits in turn from three lists
until it is reached: the removes, moves and resizes, the single buffers, and
the longer chains. Removes and moves lead the first list, and resizes follow by the
change of area, smallest first, so that a threshold-voltage swap comes
early. Inserts go from the largest cell down, because a large buffer keeps
the slew at a heavy clock pin, and chains go by length, shortest first.

With ``QSKEW_TAP_RADIUS`` above zero the export also offers tap moves, which
give steps finer than a buffer. A clock net can be the tap of a sink when its
driving buffer or inverter lies within that Manhattan distance of the sink's
clock pin, and it has the same clock root, the same nearest clock gate, mux
or divider and the same number of inverters from the root, modulo two, as
the sink's present net. Each such net is offered to its nearest sink alone,
and each sink takes up to four of the nets offered to it, nearest first.
These nets are never taken: the parent of any SRAM's or clock gate's
present net, which the one-step-earlier moves load, nets marked dont-touch
or fixed, and nets with a single load, whose driver that load's own edit may
remove or resize. Each scene's export writes
such a move with a step count of 0, because it cannot know its direction
alone. The merge makes it one step later where the sink's own shift is at
least +0.5 ps in every scene, one step earlier where it is at most -0.5 ps in
every scene, and leaves it out otherwise.

The shift of sink ``s`` in scene ``c`` is the sum of:

- the own shift of the chosen edit of every movable sink whose subtree holds
  ``s`` (``s`` itself included), and
- the side shift of every chosen edit on every net above ``s``, unless ``s``
  lies in the subtree of that edit's own sink.

The nets above ``s`` are those above it once the chosen moves are made. A
sink that a chosen move takes to another tap, with every sink in its
subtree, no longer gets the side shifts that other chosen edits cause on the
nets above its old net but not above its new one, and it gets those on the
nets above its new net but not above its old one. For example, an SRAM moved
from its leaf to the net above no longer arrives earlier when an insert at
another SRAM takes that SRAM's pin off the leaf.

A move can also take a sink out of the subtree of a node, as a one step
earlier move off a shared leaf does, or into one. A sink that leaves a
node's subtree no longer gets the own shift of the node's chosen edit and
gets its side shifts on the nets above its new net instead, and a sink that
joins one gets the own shift in place of those side shifts.

An edit whose ``SLEW_PS`` or ``CAP_FF`` exceeds ``max_clock_slew`` or
``max_clock_cap`` is never chosen, even when the export offers it, and
neither is an edit whose own added load alone breaks a net's load rows
(see Net loads). Nor is a ``move`` whose new tap does
not have the same nearest clock gate, mux or divider above it as the sink's
present net, because such a move would ungate the sink or give it the other
mode's clock. A resize of a clock gate's or divider's own cell is never
chosen as an edit of its clock pin, only of its node.

Net loads
~~~~~~~~~

The snapshot's ``load`` record gives a clock net's load ``C`` at the typical
scene, its worst slew ``S`` and the change ``k`` of that slew per added fF.
Each ``added`` record gives the load ``A`` that one edit puts on a net, or
takes off it where it is negative. The engine adds the added loads of every
chosen edit on a net and keeps the net within two load rows::

    C + sum(A) <= max(max_clock_cap, C)
    S + k x sum(A) <= max(max_clock_slew, S)

A net that was already over a limit at the start may therefore end no
higher than it was. The rows are checked wherever the engine checks a set
of edits, in the searches, the integer program and the final check. A net
that no ``added`` record names has no rows. An ``added`` record on a net
with no ``load`` record is an error.

Timing
~~~~~~

Each arc gives the start slack of the worst path from one launch sink (or
an input port) to one endpoint in one scene. After the edits, with ``L`` the
launch shift (zero for a port) and ``C`` the capture shift (zero for an
output port)::

    setup slack = start setup slack + C - L
    hold slack  = start hold slack  - C + L

The slack of an endpoint in a scene is the smallest slack of its arcs. A
port arc is counted twice. Once its outer end stays where it is, because the
latency of the outside launch or capture is fixed. Once its outer end moves
with the mean register of the inner register's clock (the ``mean`` record),
because the constraints take each port budget from that register's arrival,
as the signoff timer will. The arc's slack is the smaller of the two, so a
move of the mean register never counts as a gain on a port path and never
hides a loss. Where the snapshot names no mean register for the clock and
corner, the budget counts as fixed, as the constraints then time it. The
mean register's shift is bounded by ``mean_shift`` (below).

Constraints
~~~~~~~~~~~

The engine keeps the following as hard constraints in every scene. Start
means the slack in the snapshot, and floor means the slack in the reference.

.. list-table::
   :header-rows: 1

   * - endpoint
     - hard bound
   * - any, hold
     - ``min(hold_guard, start) - allowance`` where ``allowance`` is
       ``hold_step_allowance`` for register and SRAM endpoints in the tree
       pass, and zero otherwise
   * - not a target, setup
     - ``min(setup_guard, floor, start)``
   * - target, setup
     - ``min(baseline_wns, start)``, and in the route pass
       ``min(setup_guard, start)`` for a target that passes at the start

A bound never lies above the start slack, so an arc that no edit can change
never makes the problem infeasible.

Two more constraints hold for every clock and corner. The mean arrival of
the clock's registers (clock gates, dividers and SRAMs left out) may move by
at most ``mean_shift``. Every port register stays within ``port_skew`` of
that mean, or no further from it than at the start if it was already
outside.

The edits together add at most ``area_budget`` of cell area. In the tree
pass, each endpoint that uses the hold allowance is charged
``hold_pad_area`` as well, for the hold buffer that the flow's repair will
add. Every clock net keeps its load rows (see Net loads).

Cost
~~~~

Among the step counts that meet every hard constraint, the engine minimizes

    (sum over target endpoints and slow scenes of the negative setup slack)
    + 10 x (sum over all endpoints and scenes of the negative hold slack)

and then the area of the edits. The hold term makes the engine repair a hold
violation that it finds at the start where a move can.

Solving
-------

The engine first solves a relaxation in ps, with one continuous shift for
each movable sink at the slow scene of the first mode, bounded by the own
shifts of its usable edits and scaled to every other scene by the sink's own
ratio of scene delay to reference delay. Each hard constraint takes the
largest ratio of the sinks it spans, which is exact where they share a ratio
and safe where they move against it, and the convex piecewise-linear cost is
solved exactly as the dual minimum-cost flow of a tension problem. Any
constraint that the ratio model or an exact check of the nearest edits finds
broken is tightened by that amount (never below zero margin) and the
relaxation solved again, for at most 12 rounds.

Each sink is then snapped twice, to the edit whose own shifts lie closest to
its relaxed shift over every scene and to the smallest edit that reaches it.
Each snapped result is checked with the exact own and side shifts of each
chosen edit, taken on the nets above each sink after the moves, and with
the summed load of every net. A hard constraint that the exact check finds
broken is repaired by a local search that changes one sink by one step at a
time, taking the change that lowers the broken amount the most and the cost
the least. Load above a net's rows counts ahead of any broken timing bound,
so the search first takes back the edits that overload a net. The mean and
port-register constraints are enforced in the same search. The area budget
is met last, by dropping the steps with the smallest gain per area until the
edits fit. A third search starts from no edit and
only takes changes that lower the cost, or the area at equal cost.

Integer program
~~~~~~~~~~~~~~~

Rounding to whole steps is where the searches lose most. An SRAM's first step
can be twice the shift that the relaxation asks for, and an edit's side
shifts can break a hold that the relaxed shift kept, so the nearest whole
step is often not the best one, and a better choice may need several sinks
to change at once. The engine therefore solves the problem once more as an
integer program over whole edits, starting from the cheapest search result.

The program has one 0-1 variable for each usable edit, and at most one edit
of a sink is chosen (none leaves the sink where it is). Shifts add, so the
shift of a sink in a scene is a fixed amount for every chosen edit: the
edit's own shift where the sink lies in the edited sink's subtree, and its
side shift where the sink lies below an edited net but outside that
subtree. A move changes which side shifts reach its sink (see Steps and
edits), so for every move and every edit of another sink whose side shifts
it changes, the program has a product variable ``p``, which is one exactly
when both are chosen. It is held to the two edit variables ``x`` and ``y``
by ``p <= x``, ``p <= y`` and ``p >= x + y - 1``, and it carries the side
shifts that the moved sink's subtree gains or loses. These are the amounts
that the exact check adds up, so the program uses neither the step unit nor
the ratios of the relaxation. All sinks on
one clock net that have the same nearest movable sink above them (a movable
sink being its own, and the fixed reference counting as one) shift alike, so
each such class gets one integer shift variable a scene, equal to the sum of
its amounts over the chosen edits. An arc's slack is then its start slack
plus the difference of two class shifts, with the sign that the slack
formulas of the timing model give it. The rows are:

.. list-table::
   :header-rows: 1

   * - row
     - for every
     - condition
   * - hard bound
     - arc of every endpoint and scene
     - slack at or above the bound of the constraint table
   * - mean register
     - clock and scene of the mean's corner
     - shift of the register that the snapshot names as the mean within
       ``mean_shift``
   * - port register
     - port register and scene
     - offset from the mean register within its limit
   * - register mean
     - clock and scene
     - sum of the shifts of the clock's registers within ``mean_shift`` times
       their number
   * - area
     - block
     - edit area plus ``hold_pad_area`` for each padded endpoint, at most
       ``area_budget``
   * - load
     - clock net whose load rows some choice can break
     - sum of the added loads of the chosen edits on the net within the
       tighter of its two load rows, all divided by their greatest common
       divisor
   * - deficit
     - arc of every weighted endpoint check
     - the check's deficit, which is never negative, at or above the arc's
       negative slack
   * - pad
     - hold arc that may use the allowance, where ``hold_pad_area`` is above
       zero
     - slack at or above ``min(hold_guard, start)`` unless the endpoint is
       padded

The objective is the sum of the deficits times the weights of the cost
above, which is the engine's cost exactly, times a factor larger than the
widest spread of area between two choices, plus the area in units of
0.001 um2. The cost
therefore always comes first, and area only breaks ties. These reductions,
made in this order, keep the program small and leave its optimum unchanged:

- Every edit that breaks a hard row which only its own sink's edits can
  change is ruled out.
- A row that no remaining choice can break is left out. That is the case
  when it still holds with every sink at whichever of its remaining edits,
  or no edit, harms the row most, and with every product that can be one
  at its worse value. A load row is left out in the same way.
- Rows on the same two class shifts are merged into the tightest.
- A weighted check whose hard bound is zero or above gets no deficit,
  because its hard rows already keep its slack from going negative.
- A deficit or a pad whose rows only one sink's edits can change becomes a
  property of those edits. Each edit's cost grows by the change that it
  makes to the check's deficit, and each edit that breaks a pad row is
  charged ``hold_pad_area``.

The program is solved with the CP-SAT solver of OR-Tools, on one thread with
a fixed seed, with the cheapest search result as its hint and a work limit
of 16 of the solver's deterministic seconds. The limit counts the solver's
own work rather than wall time, so the same inputs always give the same
files, whatever the load of the machine. The solve keeps its hint unless it
finds a choice with a lower objective. When it ends optimal, no choice of
whole edits that meets every hard constraint costs less, and otherwise none
costs less than the bound it reports. On the full packet buffer's tree
pass, with 1,047 move products, a limit of 4 left the program at its hint
(9,583.5 ps) and 16 reached 8,257.7 ps, 7,677.5 ps after the local search,
in about 260 s beside three full-size routing runs.

The program's choice is then checked with the exact own and side shifts and
the summed net loads, like every other result. A broken hard constraint, or
a cost that differs from the program's own, stops the engine with an
internal error. The choice then goes
through the same one-sink improvement and area steps as the searches. These
find nothing to change after an optimal solve, but a choice that the solve
left at its limit often lies near a better one that they reach.

Of the four results (outward snap, nearest snap, search from no edit,
integer program) the engine keeps the cheapest, then the one with the
smallest area, then the first in that order. It keeps no edit at all unless
that result costs less than the start. The log gives the program's size and
then its result, for example from the full packet buffer's tree pass::

    qskew: integer program: 479 edits, 6263 hard rows, 18374 cost rows, 18187 pad rows, 74857 bounds that no choice can break
    qskew: integer program: 0 load rows, 1047 products of a move and an edit whose side shifts it changes
    qskew: integer program from 9583.490 ps: stopped at its work limit, cost 8257.744 ps, bound 5701.329 ps; local search to 7677.496 ps; 260.98 s

That snapshot was written before the export gave net loads, so it has no
load rows.

Unfixed endpoints
-----------------

Every endpoint that ends below its bar (a negative setup slack at a target,
or a negative hold slack anywhere) is listed in the report with one cause. An
endpoint has one block for each check that fails, given at the scene where its
slack is lowest.

.. list-table::
   :header-rows: 1

   * - cause
     - meaning
   * - ``range``
     - neither the capture nor the launch of its worst arc can move far
       enough in the direction that helps
   * - ``chain``
     - a cycle of hard constraints forbids the move; the report lists it
   * - ``step``
     - the move it needs lies between two whole steps
   * - ``area``
     - a step that helps it was dropped to meet the area budget
   * - ``floor``
     - it is below its reference floor at the start, so it has already lost
       slack since the reference was taken

To find a chain, the engine adds the constraint that would close the
endpoint to a constraint graph in whole steps of each scene's step unit (the
median own shift of one step over all edits), and runs Bellman-Ford. A negative
cycle is then weighed again in ps, with the exact shifts of the edits it
involves, and it is printed only if it is still negative. The report lists the arcs,
scenes and range bounds of the cycle in order. Where the exact weights show
no negative cycle, the cause is ``step``.

Reading the results
-------------------

The change list gives one edit a line, in the order the apply makes them::

    insert qskew1_buf_303_1 BUFx8_ASAP7_75t_R egress\[0\].u_descriptor_ram/clk delaynet_8_clk_core qskew1_net_303_1 11.2260 21.4000

This inserts buffer ``qskew1_buf_303_1`` at (11.226, 21.4) um, driven from
the net that fed the SRAM's clock pin, and moves the pin to the buffer's new
net: a step that delays the SRAM's clock. ``remove`` takes a buffer out and
joins its loads to its input net, ``resize`` swaps a buffer's cell, and
``move`` moves a clock pin to another tap. The list is replayable. Apply it
to the database whose checksum its header gives, with
``scripts/qskew_apply.tcl`` or ``scripts/qskew_route_apply.tcl`` and the
pass's clock buffer list in ``QSKEW_BUFFERS`` and its gate list in
``QSKEW_GATES``, which the pass prints when it starts.

The unfixed report names every endpoint left below its bar::

    unfixed egress\[3\].u_descriptor_ram/ce_in func_slow setup -36.190 0.000 step

The fields are the pin, the scene where its slack is lowest, the check, the
predicted slack, the bar, and the cause (see Unfixed endpoints). A ``chain``
cause is followed by the cycle's lines, each an arc with its scene and bound,
and a total. The predicted-slack table (``predict``) gives, for every endpoint
that an edit moves, its start and predicted slack in each scene, and the
``shift`` lines give each moved sink's predicted arrival shift (a node has
no line, because its pin is its driver's input). The pass
prints the mean and the largest error of the prediction against the re-timed
target slack.

Running a pass
--------------

``scripts/qskew_pass.sh DESIGN STEP`` runs the passes on a block whose flow
settings are in ``flow/DESIGN``. Its settings, the guard bands and limits
among them, are in ``flow/DESIGN/qskew.env``. The steps are:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - ``tree``
     - measures the ``base`` variant's tree database, mends its clock
       network, exports every scene, solves, applies the change list into
       the ``tool`` variant and measures it again
   * - ``flow``
     - runs the stock flow's routing and finishing on the ``tool`` variant
   * - ``route``
     - the route pass on the routed ``tool`` variant, or on the routed
       ``base`` variant where the ``tool`` variant breaks a bar, into
       ``tool_route`` (below)
   * - ``rerun``
     - puts the routed ``base`` variant through the route pass's apply and
       ECO route with an empty change list, into ``rerun``, and measures it.
       Its figures are the reference for the counts that must not get worse.
   * - ``measure``
     - extracts and measures ``base``, ``tool`` and ``tool_route`` and writes
       the bar table
   * - ``baseline``
     - measures the ``base`` variant's tree database on placement estimates
       and its routed database on extracted parasitics, every scene, and
       prints both figures side by side, for the baseline's record before
       any tool run
   * - ``check``
     - fails unless ``tool_route`` cuts the target TNS of ``base`` and breaks
       no other bar (``qskew::check_result``), as CI runs it on the reduced
       block
   * - ``noise``
     - times, at every slow and fast scene, the endpoints whose worst path
       no kept record of the route pass reaches, in its start and in its
       result, and reports the change of their setup and hold slack
   * - ``all``
     - ``tree``, ``flow``, ``route`` and ``measure`` in order

The script reads a few settings from the environment as well:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``NUM_CORES``
     - the number of processors
     - openroad sessions run side by side, and threads of the routers
   * - ``QSKEW_ENGINE``
     - ``build/engine/qskew``
     - the engine to run, for instance one built elsewhere
   * - ``QSKEW_TREE_FROM``, ``QSKEW_TREE_TO``
     - ``base``, ``tool``
     - the flow variants that the tree pass reads and writes
   * - ``QSKEW_FLOW_LAST``
     - ``final``
     - the last stage that the ``flow`` step runs on the ``tool`` variant
       (``gds`` to stream it for signoff's layout checks)

The route pass first extracts and measures the routed ``tool`` variant and
compares it with ``base`` on every bar but target TNS, as the ``check`` step
does (``qskew::broken_bars``). The stock routing of the tree pass's result
reroutes every net, so it can leave a data path slower than in ``base``,
which no clock edit reaches. Where the ``tool`` variant breaks such a bar
(setup WNS worse where negative, a setup, slew, capacitance or fanout
violation count above the base's, any hold violation, or area over 2%) and
``base`` meets it, the pass starts from the routed ``base`` variant instead, lists the broken bars in ``route/tool_breaks.txt``, and
leaves the tree pass's edits out of ``tool_route``. Clock-net and clock-pin
violations do not count here, since the pass's mend clears them. ``route/start_variant``
names the variant it started from. The pass then exports its start, writes
the pass's reference from that export, and works in rounds, each applied and
routed as an ECO, extracted, measured and judged against the result it
would replace (see Measuring the bars). A round that the judge keeps
becomes the input of the next.

.. list-table::
   :header-rows: 1

   * - round
     - runs
     - edits
   * - ``mend``
     - when the start has clock-network violations
     - the mend's buffers alone, chosen to keep the timing arcs of the start's
       export (see Mending), so that the engine then solves on the mended
       tree
   * - ``round1``
     - always
     - the engine's change list, solved against the pass's reference, on the
       start's export when the mend was not kept and on an export of the
       mended result when it was kept or carried (below)
   * - ``round2`` to ``roundN``
     - while fewer than ``QSKEW_ROUTE_ROUNDS`` rounds have run and the last
       kept result, or the start, breaks a hard constraint or the last round
       was rejected
     - a new solve against the same reference, without every record that an
       earlier apply rejected, on an export of the last round's result when
       the judge rejected that round, on the database that the last round
       started from when its apply failed or it had no edits, and otherwise
       on the last kept result's export

The pass keeps the last round that the judge kept, or its start. Each round
is judged against the result it would replace, so round 1 and round 2 are
held to the mended result when the mend was kept. A mend that the judge
rejects on target TNS alone, while it leaves fewer clock-net and clock-pin
violations than the start, is kept all the same if it loses no more than
``QSKEW_MEND_TNS_LOSS_PCT`` of the baseline's target TNS, because signoff
fails a block on a clock-network violation whatever its slack, and the stock
flow repairs slew and capacitance before timing for the same reason. The
pass then notes ``mend kept for the clock network`` in its verdicts, and the
loss shows in the bar table. A mend that loses more, or that the judge
rejects on other timing figures (setup and hold WNS and violation counts),
while it leaves fewer clock-net and clock-pin violations than the start, is
carried: round 1 solves on the mended result, and its result, which holds
the mend's edits too, is judged against the start. The engine's cost then
works to win back what the mend lost. A mend that raises any other count or
the area is dropped.

A round whose mend, export, engine, extraction, measurement or judge cannot
run stops the pass with an error, and no ``tool_route`` is written, because
a result that was not measured and judged must never be taken for one that
was. A round whose apply or ECO route fails leaves its input untouched (see
Routing the route pass's edits) and counts as a rejected round. The pass
notes ``ROUND apply failed`` in its verdicts with the records that the apply
named (``qskew::apply -rejected``), adds their names to the pass's
exclusion file, and the next round solves without them (see File formats,
Exclusions). A failure that names no record, such as a crash of the router,
excludes every inserted or resized instance of the failed list, so the next
round never replays it. The exclusion file is written at the first failed
apply, and every solve after it gets ``-exclude``.

A kept result breaks a hard constraint when, in a slow or fast scene, its
hold WNS lies below the smaller of ``QSKEW_HOLD_GUARD`` and the start's hold
WNS, or its setup WNS lies below the smallest of ``QSKEW_SETUP_GUARD``, the
start's setup WNS and the baseline's worst setup slack. Only the worst slack
of each scene is read, so a constraint broken at an endpoint that is not the
worst in its scene is not seen. The start breaks none by this rule. A round
with no edits is neither kept nor rejected, so the rounds end there unless
the last kept result breaks a hard constraint.

A round that the judge rejects is carried, in the way a mend is. The next
round solves on an export of its routed and extracted result, which shows
what its edits really did at the pins they touched and on the nets that the
ECO route moved, against the same reference. That round is judged against
the last kept result, and when it is kept, the carried rounds' edits are
kept with its own. The pass notes ``ROUND carried into the next round`` in
its verdicts. Carried rounds chain until a round is kept or the rounds run
out, and a chain that ends without a kept round leaves the last kept result,
or the start, as the pass's result. A round whose apply fails or that has no
edits leaves the database that the next round solves on unchanged, and the
next round reuses its export. A list that an earlier round, the mend included, already routed or tried to
route on the same database is not routed again, because it would give the
same result. The round counts as rejected, and the pass notes ``ROUND rejected:
the same change list as ROUND on the same database``.

Each scene is exported and measured in an openroad session of its own, with
one corner's Liberty loaded, because a session with several corners gives a
divided clock the wrong latency at the fast corner. The exported scenes are
every mode at the slow and the fast corner, and the first mode at the typical
corner for the clock slew of each edit. The route pass, the no-edit rerun and
the bar table also measure every other mode at the typical corner, where
signoff checks the clock-pin slew, and the route pass's mend round works
through each typical scene in turn. The tree pass measures and mends the
first mode's typical scene only, so a clock pin over the limit in another
mode alone is left to the route pass.

A tree pass whose inputs are unchanged is not run again. Its stamp is the
hash of the input tree database, the engine's sources, the Tcl layer, the
block's ``qskew.env``, SDC and RC files, the scenes and the shell functions
that the pass runs, and it is kept in the pass's folder. The stock routing of
the ``tool`` variant is stamped from the hash of the tree pass's database and
change list, so an unchanged tree also keeps its routed databases, and a
changed one removes them.

Routing the route pass's edits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route pass applies its change list to the routed database with
``scripts/qskew_route_apply.tcl``. The script removes the filler cells, starts
an incremental global route, applies the list and legalizes it with every
unchanged cell locked, destroys the wires of the nets that the list touched
and of the untouched nets whose wires cross a pin of a new or changed cell,
ends the global route, routes those nets in detail, places the fillers again
and checks the block. It prints the time of every step, and it writes its
output only when every check has passed:

- ``check_placement`` passes,
- the router leaves no DRC marker,
- every net is routed,
- there are no more antenna violations than in the input.

Given ``QSKEW_REJECTED``, the script hands that file to ``qskew::apply`` as
``-rejected``. When the apply refuses a record, the file names that record.
When legalization fails, the displacement limit is exceeded or
``check_placement`` fails, each cell that the legalizer's report names is
traced to the insert or resize record that placed it, and where the report
names none of them, every insert and resize of the list is named. When the
antenna violations rise, each record is named whose own instance has a
signal net, or which names a net, that ``check_antennas -net`` finds in
violation, so that the next round keeps the rest of the list (on the header
parser a single antenna violation had excluded all 18 inserts and resizes of
a round). Any other failure in the route itself names no record.

The detailed router has no option that routes a list of nets or an area.
Given a routed database, it leaves the nets that have wires out of its first
three iterations, but it still builds and checks every worker of the die in
each of them. It also reports Metal Spacing on M1 and M2 among the unchanged
wires of the input, the same whether or not the block was edited, and it
clears those only from its fourth iteration on, by ripping up and rerouting
the nets involved. On the reduced block these were every one of the 35
clock nets that carry the CTS non-default rule (twice the default spacing on
M2 to M7) and 18 other nets. A plain ``detailed_route`` therefore sweeps the
whole die several times and rewires nets that the change list never touched.

The script confines the route with these steps, in this order:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - ``crossing_nets``
     - adds to the nets to route every untouched net with a wire or via on
       the pin layer of a new or changed cell, or on the routing layer above
       it, within one pitch of that layer around a signal pin. Wires run over
       filler cells, and pin access sees only the cells, so a frozen wire
       over a pin leaves its access via a short or a spacing violation on
       the layer above, whichever access point the via takes. Such a net
       keeps its guides and loses its wires. The first route pass on the
       reduced header parser stopped with 6 shorts and a spacing violation
       of this kind on Metal2, at the input pins of two inserted buffers. It
       has not been run again with this step
   * - ``pin_access``
     - gives each new or changed cell the stored pin access of an unchanged
       cell with the same master and orientation that sees the same track
       offsets on its pin layer and the two routing layers above, so that the
       router can skip its own pin access pass over every cell of the block.
       The twin must have an access point on every pin that is on a net in
       the new cell, so a CTS dummy load, whose output is on no net, is never
       taken. Where no such cell exists, the router's pass runs.
   * - window
     - takes the bounding box of the pins and guides of the nets left without
       wires, widened by ten gcells and laid on the gcell grid
   * - ``freeze``
     - writes the wires of every other routed net again as ``FIXED`` and
       takes out its guides. The router never rips up a fixed net, reports no
       violation between two fixed nets, and leaves their wires in the
       database as they were.
   * - ``detailed_route``
     - runs with the die area and the gcell grid cut down to the window. The
       die must shrink with the grid, because the router extends the first and
       last worker of each row and column to the die edge. The router is
       stepped: one sweep of the window routes the touched nets, and repair
       steps with the router's own later settings follow only while
       violations remain.
   * - ``thaw``
     - restores the die area, the gcell grid, the ``ROUTED`` wire type and the
       guides

Note that inside the window the router counts only violations that involve a
touched net. A violation between two untouched nets was in the input and is
still there, and the fresh DRC check of the route apply test compares the
result with the input to show that no new one appears.

If the router stops with DRT-1231 on a pin that the edit never touched, the
script destroys the wires of that pin's net as well and routes again with the
router's own pin access pass, at most twice. If it stops with DRT-0218 after
finding a pin outside its net's guides (DRT-0215), the guides of the nets to
route, which the router drops when it stops, are written back and the route
runs again with the router's own pin access. A touched net that cannot be
routed inside the window leaves violations, so the apply fails without an
output and the pass keeps its start. The repair steps stop once ten in a row
have found no fewer violations than the fewest so far, because the rest of
the router's schedule then repeats them. A pin walled in by obstructions on
the tiny block otherwise took all 64 steps, about ten minutes. A change list that leaves no net without
wires, such as the no-edit rerun's, is applied without a detailed route.

The table compares a plain ``detailed_route`` with the confined one on the
packet buffer. The reduced block's list
inserts one buffer in front of an SRAM clock pin. The full-size list is the
route pass's own (one inserted buffer and seven removed ones, four nets to
route), whose window is 221 by 166 of the 255 by 255 gcells because two long
clock leaves lost their wires. Every run used 4 threads but the plain
full-size one, which used 8.

.. list-table::
   :header-rows: 1

   * - block
     - route
     - ``detailed_route``
     - whole apply
     - untouched nets rewired
     - peak memory
   * - reduced
     - plain
     - 926 s
     - 951 s
     - 53
     - 3.9 GB
   * - reduced
     - confined
     - 15 s
     - 32 s
     - 0
     - 1.5 GB
   * - full size
     - plain
     - 2,395 s
     - 2,466 s
     - not counted
     - 20.1 GB
   * - full size
     - confined
     - 1,358 s
     - 1,569 s
     - 0
     - 16.7 GB

On the full-size block the router's one sweep of the window took 1,326 s and
a single repair step cleared its 3 violations in 20 s.

Guard bands and limits
----------------------

The guard bands cover the change that routing brings to nets that were never
edited. An ECO route of one inserted clock buffer on the reduced packet buffer
moved the slack of 1,723 untouched endpoints by at most 0.68 ps in setup and
1.69 ps in hold (mean 0.25 ps and 0.14 ps), and a rerun with no edit by at
most 0.39 ps on the tiny test block as it was before its names took brackets.
The hold and setup guard bands are 5 ps, which is about three times the
largest change seen. These figures were taken with an earlier route apply that
let the router rewire untouched nets. The confined route (see Routing the
route pass's edits) leaves their wires as they were, so their slack changes
only through coupling to the touched nets. The noise step
(``qskew_pass.sh DESIGN noise``) measures it after a route pass: it times every
endpoint whose net, and whose worst setup and hold paths' start and end
registers, no kept edit touches, at the pass's start and in its result, in
each slow and fast scene, and prints the mean and the largest change. On the
reduced block it found no change on the 116 endpoints so left. On the full
packet buffer it was run on a round that the judge rejected (17 nets routed
in a window of 172 by 221 gcells), and none of the 721 endpoints so left
changed its slack in any scene. The endpoints it keeps are those far from
every edit, so these figures bound the noise only there. The 5 ps guard
bands therefore still rest on the earlier, unconfined figures above.

.. list-table::
   :header-rows: 1

   * - limit
     - packet buffer
     - reason
   * - ``hold_guard``, ``setup_guard``
     - 5 ps
     - rerouting change, above
   * - ``max_clock_slew``
     - 60 ps
     - ASAP7 clock-pin slew limit at the typical corner
   * - ``max_clock_cap``
     - 40 fF
     - well inside the drive of the clock buffers offered
   * - ``port_skew``
     - 30 ps
     - the tighter of the kit's port-register bounds (5% of the core
       period, or 30 ps)
   * - ``mean_shift``
     - 3 ps, and in the route pass at most half the smallest port-path
       slack that passes at the round's start in a slow or fast scene, less
       that clock's ``port_reference_offset``, and never below 0
     - keeps the signoff timer's choice of mean register, and so the port
       budgets, where the export found them. A routed block's hold repair
       can leave input-port holds a fraction of a picosecond above zero
       (0.27 ps on the packet buffer), and a fresh session takes the port
       budgets from whichever register then lies nearest the mean. When the
       mean moves by d, that register can lie up to 2 (offset + d) from the
       one picked before, where offset is the old pick's distance from the
       mean, so the route pass bounds d to keep that jump within the
       slack. Where the offset alone takes half the slack, the mean must
       stay where it is, and the engine then finds few edits or none. The
       bound is in midway arrivals, while hold budgets follow the pick's
       early arrival and setup budgets its late one, and the spread between
       them differs from register to register: on the packet buffer two
       picks 0.03 ps apart in midway arrival were 0.21 ps apart in early
       arrival. Port paths within a few tenths of a picosecond of zero are
       therefore left to the judge after routing
   * - ``hold_step_allowance``
     - 15 ps in the tree pass
     - less than one SRAM step at the fast corner, which the flow's hold
       repair pads after the tree pass
   * - area budget
     - 1% of the start in the tree pass, 2% of the baseline in all
     - the area bar

Hold allowance on IHP SG13G2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree pass may leave a hold below its guard only where the flow's
``repair_timing`` after global routing will pad it. That repair pads a
failing endpoint by inserting a delay cell after a driver on its worst hold
path, and it does so only when the setup slack of the failing loads, less the
setup margin, exceeds both the hold deficit and the delay of the pad itself at
the first corner (the slow one). After each insert it undoes the pad only if
the block's worst setup slack has become worse and lies below the setup
margin. On a block whose worst setup path lies elsewhere that check never
fires, so a pad that passes the first test can still leave its own endpoint
failing setup.

On IHP SG13G2 the repair takes ``sg13g2_dlygate4sd3_1``, because it prefers
cells whose Liberty footprint names a delay cell and, among them, the most
delay per area. The Liberty gives these delays, and with the 5% derates of
the constraints a pad costs about 630 ps of setup at the slow corner and adds
about 235 ps of hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - corner
     - delay at 18.6 ps slew and 1 fF (rise, fall)
     - delay in place at a register input (2 to 3 fF)
   * - slow, 1.08 V, 125 C
     - 538 ps, 570 ps
     - 567 to 599 ps
   * - fast, 1.32 V, -40 C
     - 240 ps, 244 ps
     - 247 to 252 ps

The repair was run as the flow calls it (``-setup_margin 0 -hold_margin
0.03 -repair_tns 100 -skip_last_gasp``, with ``-hold``) on the tiny IHP
SG13G2 block after its clock tree, on placement estimates
(``tests/cases/tiny_ihp/hold_pad.tcl``). A ``sg13g2_dlygate4sd3_1`` in front
of the clock pin of ``sum_q[0]`` took its hold to -47 ps at the fast corner,
and a setup uncertainty on that clock pin alone set the setup slack of the
same endpoint:

.. list-table::
   :header-rows: 1

   * - setup slack before the repair
     - pads
     - setup slack after
     - hold slack after
     - repair message
   * - 902 ps
     - 2
     - 298 ps
     - 198 ps
     - RSZ-0032
   * - 652 ps
     - 2
     - 48 ps
     - 198 ps
     - RSZ-0032
   * - 582 ps
     - 2
     - -22 ps
     - 198 ps
     - RSZ-0032
   * - 452 ps
     - 0
     - 452 ps
     - -47 ps
     - RSZ-0064
   * - 52 ps
     - 0
     - 52 ps
     - -47 ps
     - RSZ-0064

The endpoint took two pads, one on each of the two branches that meet at its
input gate, although one pad covered the deficit. Below about 570 ps of setup
slack no pad is placed whatever the deficit, and between 570 and 630 ps the
pad breaks setup. On the reduced header parser the repair after global
routing of the tool variant ended with RSZ-0064 and kept no pad. The setup
slack of its failing holds at that point was not read, so the cause there is
taken from the tiny block.

The engine keeps only the hold bound and charges the pad's area. It does not
know the setup slack that a pad needs at the endpoint, so the header parser
sets ``QSKEW_HOLD_STEP_ALLOWANCE=0`` and every hold keeps its guard in the
tree pass. A nonzero allowance on this kit needs, for every endpoint that uses
it, a setup slack after the edits of at least 630 ps for each launch whose
hold arc falls below its bound, plus the setup guard and the setup that the
block loses from the tree pass's estimate to global routing, in every slow
scene. The allowance must then also stay below one pad's 235 ps. The
``QSKEW_HOLD_PAD_AREA`` of 16.3296 um2 is the delay cell's area.

Measuring the bars
------------------

``qskew::measure`` reads a final database and the parasitics extracted from
it, with the committed constraints, one scene a session, and writes the
scene's figures to ``SCENE.figures``, one key and value a line. It reports the
setup TNS of the target endpoints (split into SRAM inputs and clock-gate
enables), block setup WNS and TNS, setup and hold violations, slew and
capacitance violations on clock nets, the Liberty and SDC slew, capacitance
and fanout violations (``max_slew_violations``,
``max_capacitance_violations``, ``max_fanout_violations``), standard-cell area
without fill, taps and macros, and each clock's latency and skew at its
registers.

In a typical scene it also counts the register clock pins whose slew exceeds
the clock-pin slew limit, which it takes from ``QSKEW_MAX_CLOCK_SLEW``
(``-max_clock_slew``). The pins are those of signoff's clock check: every
register clock pin that a clock reaches, apart from those of macros and pads.
SRAM clock pins are therefore left out, and so are the ASAP7 clock gates,
which the timer does not list as registers. A typical scene without the
limit, or without such a pin, stops the measurement.

.. list-table::
   :header-rows: 1

   * - key
     - figure, typical scenes only
   * - ``clock_pin_slew_limit``
     - the limit, in ps
   * - ``clock_pin_slew_pins``
     - the number of clock pins checked
   * - ``clock_pin_slew_violations``
     - the clock pins over the limit
   * - ``clock_pin_slew_worst``, ``clock_pin_slew_worst_pin``
     - the worst slew, in ps, and its pin

For every clock whose port delays ``at_mean_arrival`` referenced to a
register's clock pin, it adds the port figures, in ps:

.. list-table::
   :header-rows: 1

   * - key
     - figure
   * - ``port_reference_CLOCK``
     - the clock's arrival at the reference pin, midway between early and
       late, the figure ``at_mean_arrival`` ranks registers on
   * - ``port_reference_late_CLOCK``, ``port_reference_early_CLOCK``
     - the late and early arrivals at the reference pin
   * - ``port_reference_offset_CLOCK``
     - the distance of ``port_reference_CLOCK`` from the mean of the
       clock's register arrivals, as ``at_mean_arrival`` takes it
   * - ``port_input_setup_CLOCK``, ``port_input_hold_CLOCK``
     - the worst setup and hold slack of the paths from input ports launched
       by the clock's input delays
   * - ``port_output_setup_CLOCK``, ``port_output_hold_CLOCK``
     - the worst setup and hold slack of the paths to output ports captured
       by the clock's output delays

A slack is ``-`` where no such path is timed. A clock that times ports
without a reference pin chosen by ``at_mean_arrival`` stops the measurement.

``qskew::judge`` decides whether the route pass keeps its edited result,
against the pass's start. It rejects the result when the target TNS (the sum
over the slow scenes) falls, when a timed scene (every scene but the typical
one) ends with a negative setup or hold WNS below the start's, when a timed
scene's setup, hold, clock-net slew, clock-net capacitance, slew, capacitance
or fanout violations rise, when a typical scene has more clock pins over the
slew limit, or when the cell area exceeds 2% over the baseline's. A positive
WNS that falls but stays positive is no reason. The verdict names each broken
bar with its scene and both values. A figures file without a key the judge
needs, or a scene of the start missing from the result, is an error, never a
pass.

``qskew::bar_table`` compares the result with the baseline. It lists each
typical scene's clock pins over the slew limit and the worst slew, and its
clock-pin line is met only where the result has none. ``qskew::check_result``
likewise fails a result with any clock-net violation or clock pin over the
limit, whatever the baseline had. The bar table's last line,
from ``qskew::port_budget_change``, is the worst change of port-path slack
over every scene and clock, with the result's port budgets moved back to the
baseline's reference arrival; a loss beyond ``mean_shift`` is marked
``EXCEEDED``. The line gives the worst change in two shares, the
reference's move and the path's own change with its budget following, which
is what rerouting and repair alone cost. A second line gives the same figure
for the tool variant, the tree pass's result after the stock routing. Setup budgets are moved back by the change of the reference's
late arrival and hold budgets by that of its early arrival, as the timer
counts them, so the held figure is exact where both files give the two
arrivals.

The official checks of timing, layout and logic come from
``signoff run --only`` on the baseline and the result, each with its own
output folder.

Clock-net violations
--------------------

The clock-net bar covers the whole clock network in every mode, from the
clock ports through the egress clock mux, the statistics divider and the clock
gates down to the sinks. The network is found in the netlist, so it is the
same whichever mode is loaded. It starts at the source of every clock that the
constraints create, generated clocks included, and crosses a cell only along a
combinational arc of the cell's Liberty, which takes it through buffers,
inverters, muxes and the CLK to GCLK arc of a clock gate. It stops at the clock
pins of registers, latches and SRAMs. The nets from a divider register's
output to the source pin of its generated clock belong to the network too.
``qskew::clock_network_nets`` returns the names of the network's nets.

A pin counts as a violation when the timer of the loaded scene reports it over
its slew or capacitance limit, from Liberty or the constraints, and the pin
lies on a network net or is another input of a cell that the clock passes
through (a mux select or a clock-gate enable). The rest of the net that drives
such an input is data and does not count. On the packet buffer, for example,
the select input of the egress clock mux (``u_egress_clock_mux.u_mux/A2``)
counts, while the inverter that drives it from the select port does not.

``qskew::clock_net_violations`` returns the slew and the capacitance count, and
``qskew::measure`` writes them as ``clock_slew_violations`` and
``clock_capacitance_violations``. The count is read from
``report_check_types``. A report line that it cannot read is an error, and so
is a scene whose timer checks no slew or no capacitance limit. You can hand it
a saved report with ``-report TEXT``.

Signoff also holds register clock pins to a slew limit of its own at the
typical corner (60 ps on ASAP7, far below the Liberty limits).
``qskew::clock_pin_slew_violators LIMIT`` lists the pins over it in the loaded
scene, with the population given in Measuring the bars, and the slew of a pin
is the worse of its rising and falling slew, the figure that signoff reads.
``qskew::measure`` writes their count as ``clock_pin_slew_violations``.

Mending
~~~~~~~

``qskew::mend_clock_nets`` writes a change list of clock buffer insertions that
clear the violations it finds in the loaded scene. Given ``-max_clock_slew``,
it also takes every register clock pin over that limit as a violation, and
holds those pins to it in its trials wherever it is tighter than their Liberty
limit. Run it on the extracted parasitics where the block is routed. The pass
runs it at the first mode's slow scene and then at its typical scene with the
clock-pin limit. The typical run gets the slow run's list as ``-prior``, makes
those edits in the session before it looks for violations, and writes them at
the head of its own list, so that one list clears both scenes. The driver
``scripts/qskew_mend.tcl`` loads the scene and calls it::

    QSKEW_ODB=6_final.odb QSKEW_SPEF=6_final.spef QSKEW_LIBERTY="$SLOW_LIB_FILES" \
    QSKEW_SDC=flow/pktbuf/pktbuf.sdc QSKEW_RC=flow/pktbuf/set_rc.tcl \
    QSKEW_SCENE="func_slow func slow slow" QSKEW_OUT=mend.changes \
        openroad -exit -no_init scripts/qskew_mend.tcl

.. list-table::
   :header-rows: 1

   * - variable
     - option
     - meaning
   * - ``QSKEW_ODB``
     -
     - the database, which is never written
   * - ``QSKEW_LIBERTY``
     -
     - the corner's Liberty files
   * - ``QSKEW_SDC``, ``QSKEW_SDC_VARS``
     -
     - the constraints, and Tcl variables set before they are read
   * - ``QSKEW_RC``
     -
     - the wire parasitics script for estimates
   * - ``QSKEW_SCENE``
     -
     - ``NAME MODE CORNER ROLE``
   * - ``QSKEW_SPEF``
     -
     - extracted parasitics of a routed database (optional)
   * - ``QSKEW_OUT``
     - ``-out``
     - the change list to write
   * - ``QSKEW_MAX_CLOCK_SLEW``
     - ``-max_clock_slew``
     - the clock-pin slew limit in ps, required in a typical scene
   * - ``QSKEW_PRIOR``
     - ``-prior``
     - a list that the mend wrote from the same database, whose edits are
       made first and written ahead of this list's own
   * - ``QSKEW_BUFFERS``
     - ``-buffers``
     - the clock buffers to insert, which the pass sets to its clock buffer
       list (default: the buffers that already drive the clock network)
   * - ``QSKEW_HALO``
     - ``-halo``
     - ``X Y`` halo in um around a macro that has none of its own (default
       ``0 0``)
   * - ``QSKEW_MAX_DISPLACEMENT``
     - ``-max_displacement``
     - how far in um a buffer may sit from its point on the net (default 5)
   * - ``QSKEW_SNAPSHOT``
     - ``-snapshot``
     - a merged snapshot exported from the same database, whose timing arcs
       the mend keeps (optional; the route pass gives its start's export)

Each net with a violating pin is mended by trial. A buffer takes every load of
the net, or either half of them split across their wider spread, and is placed
on the free legal site nearest one of five points on the way from the driver
to those loads, a quarter of the way apart and the driver's end first. The
buffer's input is always on the violating net, so its loads still get their
clock through the same clock gate, mux or divider, and no buffer is ever
driven from the input of the net's driver. A site over a macro, its halo or a
placement blockage is never used, and filler cells count as free space. Each
trial edit is made in the session, the touched nets are estimated from
placement, their pins are checked against their limits, and the edit is
undone. The trial that clears every pin with the smallest
buffer, and then with the widest margin, is kept. Where none clears, the one
that brings the worst pin lowest is kept and the net is tried again, with up
to four buffers a net. The edits of a net are accepted only if the whole
network, checked again, shows no violation that was not there before.

Given a snapshot, the mend also weighs timing. The snapshot must come from
the same database (its checksum is compared) and have a scene at the corner
of the mend's own session. Before the estimate replaces the loaded
parasitics, the mend reads, for every load of a violating net, its clock
arrival and, for a register or an SRAM, the earliest and latest data arrival
at its outputs, each measured from the arrival at the clock input of the
net's driver. In each trial that clears the net it reads them again, and the
difference is the shift of that load: the clock pin's for a capture, the
outputs' for a launch, so that the change of the clock-to-output delay with
the clock pin's slew counts (a register that a long leaf had held to a slow
clock edge launches earlier by more than its clock arrival moves). A load
that drives more of the tree (a buffer, a clock gate or a divider) passes
its clock shift to every sink of the snapshot below it. The shifts of the
nets that earlier buffers and the prior list changed count as well. Every
arc of the snapshot that a shifted sink launches or captures is then checked
in its own scene, with the shift as measured and as scaled by the sink's
ratio of arrival in the arc's scene to its arrival in the session's scene,
against the bound ``min(guard, start)``: the hold guard for hold, and the
setup guard for setup, targets included, because the route pass's judge
holds target TNS and the failing count to the start. A port end is checked
both fixed and moving with the mean register that its budget follows, as in
the engine.

Among the trials that clear every pin, the mend keeps one that breaks no arc,
else the one whose worst broken arc lies least below its bound, and only then
looks at buffer area and margin. Where the kept buffer breaks arcs, the mend
tries a further buffer on each net that it has made so far, the clock pins of
a net alone (without the buffers on it) as well as the usual groups, and
keeps the trial that still clears every pin and breaks fewer arcs, or as
many less deeply, up to four buffers a net. Its line for the net says which
arcs the kept buffers still break, if any. The mend sees only the arcs of the
snapshot, which leaves out arcs with more slack than the export's cutoff, and
its shifts come from the placement estimate, so the mended result is routed,
extracted and judged like every other round.

On extracted parasitics the trials still see the placement estimate, which
reads a long route low. Every estimate on a net is therefore scaled by the
net's largest ratio of extracted to estimated figure, for slew and for
capacitance separately, before it is compared with the limit. The session is
left on placement estimates. The nets that a prior list edits are read on the
estimate after its edits, unscaled, because their extracted figures belong to
the nets as they were.

A dont_touch net is never edited, and a pin of a dont_touch instance is never
moved. No placed cell moves, because every edit adds a buffer. A violation
that no edit clears is printed with its pin and the reason, and listed as a
comment in the change list, which is written in any case.

Apply the list with ``scripts/qskew_apply.tcl`` to a database without filler
cells (the tree pass's), or with ``scripts/qskew_route_apply.tcl`` to a routed
one, which removes the fillers first. The list carries the checksum of the
database it was made from and is refused by any other. Note that a buffer
added on a clock net delays every sink below it by one buffer delay, and
without a snapshot the mend looks at neither skew nor hold, so time the block
again after you apply a list.

Limits
------

- Latency moves only by the edits of a sink's ladder, so an endpoint that
  needs a shift between two of them is left with cause ``step``. One BUFx24
  in front of an SRAM on ASAP7 is about 55 ps at the slow corner and 27 ps at
  the fast one. Resizes give finer steps, but only where a buffer drives the
  sink alone or drives a shared leaf, whose resize moves every sink on it.
- A node's side shift is measured with its driver where it stands. Where a
  gate's clock pin is moved to another tap and its node resized in the same
  choice, the engine still counts the resize's small change of input pin
  load on the net that the pin left.
- Chains hold buffers of one cell, so a shift that only a chain of mixed
  cells would give is not offered.
- The merge prunes a ladder on own shifts alone. Of two edits within 1 ps of
  each other in every scene it keeps the smaller, even where the larger one
  has smaller side shifts or adds less load to the net above.
- The ``added`` loads and the slew slope of a net are measured for each edit
  alone, at typical and on placement estimates. The slope is a straight line
  through the present load and about 4 fF more, so several edits that load
  one net far beyond that are weighed on its extension.
- A resize is measured with the new cell at the present cell's origin, where
  legalization may move a wider cell along its row by up to its extra width.
  The fit check also does not see the buffers that other sinks' inserts may
  place in the same free sites, which legalization then has to share out
  within ``QSKEW_MAX_DISPLACEMENT``.
- The engine's relaxation models neither side shifts nor net loads, which
  the exact check, the local search and the integer program see. The result
  is the best choice of whole edits only when the program's log line says
  optimal. On the full packet buffer it does not, and the bound in that line
  shows how far the result may be from the best.
- Side shifts and added loads are first-order figures, each measured with
  its edit made alone, and the engine adds them. A net's slew is taken as
  linear in its added load, at the slope of its ``load`` record and at the
  typical scene only. The re-time and the judge see the real result.
- Only the nets that ``added`` records name get load rows. A snapshot
  without them leaves every net to the per-edit ``SLEW_PS`` and ``CAP_FF``
  check, so that several edits on one net can together exceed its limits.
- The unfixed-endpoint report has no cause for a net's load. An endpoint
  that only a load row leaves open is reported with the cause that its arcs
  give, most often ``step``.
- On the full packet buffer the products were solved on a tree-pass
  snapshot written before the export gave loads (see Integer program), so
  the load rows have not yet been solved at full size.
- Floors come from the pass start's export, not from a no-edit rerun matched
  by name.
- A port arc's budget follows the mean register of its inner register's
  clock in the first scene, at each corner as the export found it. A session
  that times the result picks the register nearest the new mean afresh,
  which may be another register, and the budget then moves by the
  difference.
- The route pass routes only what its change list touched, and the wires of
  every other net stay as they were. New wires still change the coupling of
  untouched nets nearby, which the guard bands cover.
- The route window is one rectangle around every net left without wires, so
  a removed buffer whose input is a long clock leaf makes the window, and the
  router's first sweep, cover much of the die.
- The mend is judged on estimated parasitics, scaled to the extracted ones
  where the block is routed. The tree pass's mend looks at neither skew nor
  hold, which the stock flow's repair after it covers; the route pass's
  weighs the arcs of its start's export but predicts each shift from the
  placement estimate and sees no arc beyond the export's cutoff, so every
  mended result is timed again.
- The tree pass counts and mends the clock-pin slew limit in the first
  mode's typical scene only. The route pass and the bars cover every mode.

Command line
------------

::

    qskew solve --snapshot FILE --reference FILE --changes FILE
                --predict FILE --report FILE [--exclude FILE]
                [--max-steps N] [--quiet]

``--exclude`` names an exclusion file (see File formats, Exclusions). Before
it solves, the engine drops every edit whose change records hold one of the
file's names as a field after the record kind, and logs for each name how
many edits it dropped, or that it matches no edit. A name that matches
nothing is not an error, because a later export may no longer offer that
edit. The file must begin with ``qskew-exclude 1 BLOCK`` for the snapshot's
block and hold only ``exclude NAME REASON`` records after it, each with a
reason. Any other file is bad input. ``--max-steps`` caps the steps of one
sink in either direction (default 4).
The engine exits with 0 when it wrote all three outputs, 1 when an input is
bad or unsupported (the error names the file and line, and nothing is
written), and 2 on an internal failure.
