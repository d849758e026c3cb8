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
   * - ``qskew::run``
     - openroad, driving the others
     - one pass: export, solve, apply, re-time, then keep, repeat or roll back
   * - ``qskew::measure``
     - openroad, a fresh session a corner
     - reports the bar figures of a final database from given parasitics

The formats of the files between them are given in the File formats guide.
The engine knows no block by name. Everything it knows about a block comes
through the snapshot.

Model
-----

Clock tree
~~~~~~~~~~

The snapshot gives the nets of the clock tree, each with its driver and the
net above it, and the sinks at their ends. A sink is movable when the export
has offered at least one edit for it. Only SRAM clock pins and clock-gate
clock pins are movable. The subtree of a movable clock gate is every sink
below the net that the gate drives, so a step at a gate moves the gate's own
clock pin and every register it gates by the same amount.

Steps and edits
~~~~~~~~~~~~~~~

Each movable sink ``m`` has an integer step count ``k(m)``, zero at the
start. An edit realizes one step count at one sink: a positive count inserts
clock buffers in front of the sink, and a negative count moves the sink to an
earlier tap of the same clock gate, mux or divider, removes a buffer that
serves it alone, or upsizes a driver that serves it alone. The edit records
the sink's own shift in every scene and the side shift that it causes at
other sinks because it changes the load of a shared net.

The shift of sink ``s`` in scene ``c`` is the sum of:

- the own shift of the chosen edit of every movable sink whose subtree holds
  ``s`` (``s`` itself included), and
- the side shift of every chosen edit on every net above ``s``, unless ``s``
  lies in the subtree of that edit's own sink.

An edit whose clock slew or clock-net load exceeds the limits is never
chosen, even when the export offers it. Nor is a ``move`` whose new tap does
not have the same nearest clock gate, mux or divider above it as the sink's
present net, because such a move would ungate the sink or give it the other
mode's clock.

Timing
~~~~~~

Each arc gives the start slack of the worst path from one launch sink (or
an input port) to one endpoint in one scene. After the edits, with ``L`` the
launch shift (zero for a port) and ``C`` the capture shift (zero for an
output port)::

    setup slack = start setup slack + C - L
    hold slack  = start hold slack  - C + L

The slack of an endpoint in a scene is the smallest slack of its arcs. Port
arcs move only with the register at their inner end, because the latency of
the outside launch or capture is fixed. The export checks that the mean
arrival that the constraints count port budgets from stays within
``mean_shift`` (below), so that this holds in the signoff timer too.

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
     - ``min(baseline_wns, start)``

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
add.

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
its relaxed shift over every scene and to the smallest edit that reaches
it, and the cheaper of the two results below is kept.

Each snapped result is checked with the exact own and side shifts of each
chosen edit. A hard constraint that the exact check finds broken is
repaired by a local search that changes one sink by one step at a time,
taking the change that lowers the broken amount the most and the cost the
least. The mean and port-register constraints are enforced in the same
search. The area budget is met last, by dropping the steps with the smallest
gain per area until the edits fit.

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
     - measures the ``base`` variant's tree database, exports every scene,
       solves, applies the change list into the ``tool`` variant and
       measures it again
   * - ``flow``
     - runs the stock flow's routing and finishing on the ``tool`` variant
   * - ``route``
     - extracts and measures the routed ``tool`` variant, exports, solves,
       applies and routes the change list as an ECO, extracts and measures
       the result, and keeps it in ``tool_route`` only if no bar figure got
       worse, else keeps the start
   * - ``measure``
     - extracts and measures ``base``, ``tool`` and ``tool_route`` and writes
       the bar table
   * - ``all``
     - every step in order

Each scene is exported and measured in an openroad session of its own, with
one corner's Liberty loaded, because a session with several corners gives a
divided clock the wrong latency at the fast corner. The scenes are every mode
at the slow and the fast corner, and the first mode at the typical corner for
clock slew.

Guard bands and limits
----------------------

The guard bands cover the change that routing brings to nets that were never
edited. An ECO route of one inserted clock buffer on the reduced packet buffer
moved the slack of 1,723 untouched endpoints by at most 0.68 ps in setup and
1.69 ps in hold (mean 0.25 ps and 0.14 ps), and a rerun with no edit by at most
0.39 ps on the tiny test block. The hold and setup guard bands are 5 ps, which
is about three times the largest change seen.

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
     - the tighter of the kit's port-register bounds (5% of the 780 ps
       core period, or 30 ps)
   * - ``mean_shift``
     - 3 ps
     - keeps the signoff timer's choice of mean register, and so the port
       budgets, where the export found them
   * - ``hold_step_allowance``
     - 15 ps in the tree pass
     - less than one SRAM step at the fast corner, which the flow's hold
       repair pads after the tree pass
   * - area budget
     - 1% of the start in the tree pass, 2% of the baseline in all
     - the area bar

Measuring the bars
------------------

``qskew::measure`` reads a final database and the parasitics extracted from
it, with the committed constraints, one scene a session. It reports the setup
TNS of the target endpoints (split into SRAM inputs and clock-gate enables),
block setup WNS and TNS, hold violations, slew and capacitance violations on
clock nets, standard-cell area without fill, taps and macros, and each clock's
latency and skew at its registers. ``qskew::bar_table`` compares the result
with the baseline. The official checks of timing, layout and logic come from
``signoff run --only`` on the baseline and the result, each with its own
output folder.

Command line
------------

::

    qskew solve --snapshot FILE --reference FILE --changes FILE
                --predict FILE --report FILE [--max-steps N] [--quiet]

``--max-steps`` caps the steps of one sink in either direction (default 4).
The engine exits with 0 when it wrote all three outputs, 1 when an input is
bad or unsupported (the error names the file and line, and nothing is
written), and 2 on an internal failure.
