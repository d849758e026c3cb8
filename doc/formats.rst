File formats
============

quinag-skew passes three files between the Tcl layer inside OpenROAD and the
``qskew`` engine: the snapshot, the reference and the change list. The engine
writes two more: the predicted-slack table and the unfixed-endpoint report.
Every file is plain ASCII text with one record per line. The first word of a
line is the record kind, and the fields that follow are separated by one or
more blanks. Blank lines and lines that begin with ``#`` are ignored.

Units are fixed: times in ps, capacitance in fF, lengths and coordinates in
um, area in um2. Numbers are written in decimal, with at most three digits
after the point for times and four for lengths.

Names
-----

Instance, net and pin names are OpenDB names, written exactly as
``dbInst::getName`` and ``dbNet::getName`` return them, with the backslash
escapes that OpenDB keeps. A pin is ``INSTANCE/TERMINAL``, and a block port
is ``PORT`` with no slash. OpenDB names never contain blanks, so a name is one
field. A name that contains a blank, a ``#`` at the start of a field, or a
control character makes the writer stop with an error.

Identifiers (``ID`` below) are decimal integers chosen by the writer. Each
record kind has its own numbering, and an identifier is declared before it is
used.

Snapshot
--------

The snapshot is written by ``qskew::export``. It describes the clock tree, the
edits that can be made on it, and the timing around every clock sink.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``qskew-snapshot``
     - ``VERSION BLOCK CHECKSUM PASS``. First line. ``VERSION`` is 1,
       ``CHECKSUM`` is the database checksum (below), ``PASS`` is ``tree`` or
       ``route``.
   * - ``units``
     - ``ps um fF``. Second line, exactly as shown.
   * - ``scene``
     - ``NAME MODE CORNER ROLE LATE_DERATE EARLY_DERATE``. ``ROLE`` is
       ``slow``, ``typical`` or ``fast``. Derates are the factors applied to
       cells and nets (1.05 and 0.95).
   * - ``limits``
     - ``KEY VALUE``, one record a key. The keys are listed below.
   * - ``clock``
     - ``NAME PERIOD_PS``. Every clock that reaches a sink.
   * - ``net``
     - ``ID NAME DRIVER_KIND DRIVER PARENT FLAGS``. A net of the clock tree.
       ``DRIVER_KIND`` is ``port``, ``buffer``, ``inverter``, ``gate``, ``mux``,
       ``divider`` or ``other``. ``DRIVER`` is the driving instance (the port
       name for ``port``). ``PARENT`` is the ``ID`` of the net that drives the
       driver's clock input, or ``-`` at a root. ``FLAGS`` is ``-`` or a comma
       list of ``dont_touch`` and ``fixed`` (the driver may not move or be
       resized).
   * - ``sink``
     - ``ID PIN KIND NET CLOCK PORT_REGISTER``. A clock pin at the end of the
       tree, or a node (below). ``KIND`` is ``register``, ``sram``, ``gate``,
       ``divider`` or ``node``. ``NET`` is the ``ID`` of the net that drives
       it. ``CLOCK`` is the clock that reaches it in the first scene (``-``
       if none). ``PORT_REGISTER`` is 1 if the register launches or captures
       a path to a block port.
   * - ``movable``
     - ``SINK FLAGS``. The sink may be moved by edits. ``FLAGS`` is ``-`` or
       ``fixed`` for a clock gate whose placement is fixed (buffers are then
       inserted beside it, and it is never resized). Only ``sram``, ``gate``
       and ``node`` sinks can be movable, and a node's ``FLAGS`` is ``-``.
   * - ``arrival``
     - ``SINK SCENE RISE_PS``. Arrival of the active clock edge at the sink,
       clock source latency included, midway between early and late.
   * - ``edit``
     - ``ID SINK STEPS KIND AREA SLEW_PS CAP_FF ARGUMENTS``. One way to move
       ``SINK`` by ``STEPS`` whole steps (positive is later). In the snapshot of a
       single scene a tap move or a resize has ``STEPS`` 0, and the merge
       replaces it by 1 or -1, the sign of the edit's own shift in every
       scene, or leaves the edit out where the scenes disagree or a shift
       lies within 0.5 ps of zero. ``KIND`` is
       ``insert``, ``remove``, ``resize`` or ``move``. ``AREA`` is the change
       of standard-cell area. ``SLEW_PS`` and ``CAP_FF`` are the worst clock
       slew and the largest load of a clock net that the edit changes, at the
       typical scene, wire included. A net that was over
       ``max_clock_slew`` or ``max_clock_cap`` before the edit and is no
       worse after it counts at the limit. ``ARGUMENTS`` are the fields of the
       change-list records that realize the edit, joined by ``;`` with no
       blanks (see the change list).
   * - ``delay``
     - ``EDIT SCENE PS``. The shift of the sink's own arrival in that scene
       when the edit is made alone.
   * - ``side``
     - ``EDIT NET SCENE PS``. The shift, in that scene, of every sink in the
       subtree of ``NET`` other than the edited sink, when the edit is made
       alone. Side shifts of nested nets add up.
   * - ``load``
     - ``NET CAP_FF SLEW_PS SLEW_PER_FF``. The present load of clock net
       ``NET`` (its ``ID``) at the typical scene, wire and pins included, the
       worst slew at its loads, and the change of that slew per added fF of
       load, from the net's driver. Written for every net that an edit's
       ``added`` record names.
   * - ``added``
     - ``EDIT NET FF``. The change of load on clock net ``NET`` when the edit
       is made alone: positive where it adds a pin, a buffer's input or a
       moved sink, negative where it takes one off. Nets whose load the edit
       does not change get no record.
   * - ``endpoint``
     - ``ID PIN KIND CAPTURE TARGET``. A timing endpoint. ``KIND`` is
       ``sram_data``, ``sram_address``, ``sram_control``, ``gate_enable``,
       ``register``, ``output`` or ``other``. ``CAPTURE`` is the ``ID`` of the
       sink whose clock captures it, or ``-`` for an output port. ``TARGET``
       is 1 for the SRAM and clock-gate kinds.
   * - ``arc``
     - ``SCENE CHECK LAUNCH ENDPOINT SLACK_PS START END``. The worst slack of
       the paths from one launch point to one endpoint in one scene.
       ``CHECK`` is ``setup`` or ``hold``. ``LAUNCH`` is a sink ``ID``, or
       ``port`` for a path from an input port (whose launch never moves).
       ``START`` and ``END`` are the first and last pins of the worst path.
   * - ``mean``
     - ``CLOCK CORNER SINK PS``. The register that the constraints take as the
       mean clock arrival, and the mean itself.
   * - ``keepout``
     - ``KIND X1 Y1 X2 Y2``. ``KIND`` is ``core`` (exactly one record),
       ``macro`` (outline with halo) or ``blockage``.

A ``node`` sink is the output of a clock driver that has no timing check of
its own: the cell of a clock gate or divider, or a buffer that drives a
shared leaf. Its ``PIN`` is the driver's clock input pin and its ``NET`` the
net that drives that pin, exactly as for a clock gate, so a gate's node has
the same ``PIN`` and ``NET`` as the gate's own sink. No other two sinks may
share a ``PIN``, and a node may share it only with one ``gate`` or
``divider`` sink on the same ``NET``. The node's subtree is every sink below
the net that its driver drives, and the gate or divider sink that shares its
``PIN`` holds the node in its own subtree. A node has ``PORT_REGISTER`` 0,
no ``arrival`` record, and is named by no ``arc`` as its ``LAUNCH``, by no
``endpoint`` as its ``CAPTURE`` and by no ``mean``.

Every edit of a node is a ``resize`` whose one change record swaps the cell
of the node's driver (the instance of its ``PIN``). Its ``delay`` is the own
shift of the node, the mean of the shifts measured at the loads of the
driver's output net. Its ``side`` records name only ``NET``, the net above
the driver, and give the shift there of every sink in the subtree of
``NET`` that lies outside the node's subtree, the gate's own sink of a gate
node among them. Its ``added`` record gives the change of the driver's
input pin load on ``NET``. In the snapshot of a single scene, a node's
resize whose load shifts spread by more than 1 ps has no ``delay`` record
in that scene, and the merge leaves out every edit of a node that lacks a
``delay`` in some scene. Otherwise a node's resize is merged as any other
resize, with its direction from the sign of its own shift. Any other edit
of a node, or a ``node`` sink that breaks a rule of this paragraph or the
one above, is an error. An edit of a ``gate`` or ``divider`` sink that
resizes the sink's own cell is never chosen, because that resize moves only
the node.

An ``added`` record whose net has no ``load`` record is an error. The engine
adds the ``added`` loads of every chosen edit on one net, and keeps the sum
within ``max_clock_cap`` and the slew it gives within ``max_clock_slew``, or
no higher than at the start on a net that was already over.

The ``limits`` keys:

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``hold_guard``
     - hold slack that every endpoint must keep after the edits, in ps
   * - ``setup_guard``
     - setup slack below which a non-target endpoint may not be pushed
   * - ``baseline_wns``
     - worst setup slack of the block at the start, over every scene (a
       target endpoint may not end below it)
   * - ``area_budget``
     - standard-cell area that the edits may add, in um2
   * - ``max_clock_slew``
     - clock slew limit at the typical scene, in ps
   * - ``max_clock_cap``
     - load limit of a clock net, in fF
   * - ``port_skew``
     - how far a port register may lie from its clock's mean arrival, in ps
   * - ``mean_shift``
     - how far the edits may move a clock's mean arrival, in ps
   * - ``hold_step_allowance``
     - in the tree pass, how far data-path hold may fall below the guard band
       where the flow's own hold repair follows, in ps (0 in the route pass)
   * - ``hold_pad_area``
     - area of one hold buffer, charged to the budget for each endpoint that
       uses the allowance

Every ``limits`` key must be present. A missing key, an unknown record kind,
a field that does not parse, a reference to an undeclared identifier, or a
version other than 1 is an error, reported with the file name and line
number, and the engine then writes no output.

The database checksum is the hex MD5 of the sorted lines ``INSTANCE MASTER
X Y ORIENT`` for every instance, followed by ``NET PIN...`` for every clock
net with its sorted pins. It changes when any instance, location or clock
connection changes, and not when signal wires are rerouted.

Reference
---------

The reference holds the floors of one pass. It is written once, at the start
of the pass (for the route pass, from the rerun with no edits), and never
replaced by a later export.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``qskew-reference``
     - ``VERSION BLOCK PASS``. First line.
   * - ``floor``
     - ``PIN SCENE SETUP_PS HOLD_PS``. Worst setup and hold slack of the
       endpoint at the start of the pass. ``-`` where the endpoint has no
       such check.

Endpoints are matched by pin name, so a reference stays valid after edits
change the identifiers of a later snapshot.

Change list
-----------

The change list is written by the engine and applied by ``qskew::apply``. Its
records are applied in order, and each one names the state it expects, so a
record that meets another state stops the apply.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``qskew-changes``
     - ``VERSION BLOCK CHECKSUM``. First line. ``CHECKSUM`` repeats the
       snapshot's, and ``qskew::apply`` refuses a database with another one.
   * - ``insert``
     - ``INSTANCE CELL LOAD_PIN FROM_NET NEW_NET X Y``. Creates buffer
       ``INSTANCE`` of ``CELL`` at ``X Y``, driven by ``FROM_NET``, and moves
       ``LOAD_PIN`` from ``FROM_NET`` to ``NEW_NET``, which the buffer drives.
   * - ``remove``
     - ``INSTANCE CELL IN_NET OUT_NET``. Removes a buffer and joins its loads
       to ``IN_NET``.
   * - ``resize``
     - ``INSTANCE FROM_CELL TO_CELL``. Swaps the master of a clock buffer, or
       of a clock gate within the gate list.
   * - ``move``
     - ``PIN FROM_NET TO_NET``. Moves a load pin to another net, a sink to
       another tap.

A change list written by ``qskew::mend_clock_nets`` holds ``insert`` records,
each followed by a ``move`` record for every other load that its buffer takes.
It lists each clock-net violation that it could not clear as a comment line::

    # unmended PIN KIND VALUE LIMIT

``KIND`` is ``slew``, with ``VALUE`` and ``LIMIT`` in ps, or ``cap``, in fF.
``VALUE`` is the figure in the scene the list was made from. A register clock
pin over the clock-pin slew limit is listed as ``slew`` with that limit. A list
made with ``-prior`` holds the prior list's records ahead of its own, and the
prior list's comment lines ahead of its own. The mend takes as a prior only a
list of inserts, each followed by the moves to its new net, made from the
database whose checksum it repeats.

Inside an ``edit`` record of the snapshot the same records are written with
``:`` in place of blanks and ``;`` between records, for example
``insert:qskew_buf_12:BUFx4_ASAP7_75t_R:u_ram/clk:clknet_3:qskew_net_12:104.2:88.6``.

Exclusions
----------

An exclusion file names the change-list fields that a pass must no longer
offer, because ``qskew::apply`` rejected a record that holds them. The route
pass writes one and hands it to every later solve of the pass with
``qskew solve --exclude``.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``qskew-exclude``
     - ``VERSION BLOCK``. First line. ``VERSION`` is 1.
   * - ``exclude``
     - ``NAME REASON``. ``NAME`` is an instance, net or pin name as it
       appears in a change-list record. ``REASON`` is free text to the end of
       the line.

The engine drops every edit whose ``ARGUMENTS`` hold ``NAME`` as one of
their fields before it solves, and logs how many it dropped for each name. A
name that matches no edit is logged too, and is not an error, because a
later export may not offer that edit again.

``qskew::apply -rejected FILE`` writes the same records, without the first
line, for each record that it refuses or whose cell legalization cannot
place within its displacement limit. The name is the record's instance
(``insert``, ``remove``, ``resize``) or its pin (``move``), and the reason
gives the record's line and the message.

Measured figures
----------------

``qskew::measure`` writes one ``SCENE.figures`` file a scene, with one
``KEY VALUE`` line for each figure, times in ps as in every other file. ``VALUE`` is one Tcl list element, so a
pin name with backslash escapes is written in braces. The keys are listed in
the user guide under Measuring the bars. The judge, the bar table and the
result check refuse a file without a key that they use, and they need
``clock_pin_slew_violations`` in every typical scene, so the figures of a
typical scene measured without the clock-pin count must be measured again.

Predicted slack
---------------

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``qskew-predict``
     - ``VERSION BLOCK``. First line.
   * - ``shift``
     - ``SINK_PIN SCENE PS``. Predicted arrival shift of every sink that
       moves, nodes left out.
   * - ``predict``
     - ``PIN SCENE START_SETUP START_HOLD SETUP HOLD``. Slack of every endpoint
       whose slack changes, before and after, as the engine predicts it.
       ``-`` where the endpoint has no such check in the scene.

Unfixed-endpoint report
-----------------------

The report is text for the reader. It begins with a ``#`` comment line, and
has one block for each endpoint that ends below its bar, given for the
endpoint's worst failing check. The block's first line is::

    unfixed PIN SCENE CHECK SLACK_PS BAR_PS CAUSE

``BAR_PS`` is 0 for both checks. ``CAUSE`` is one of ``area``, ``floor``,
``range``, ``chain`` or ``step``, taken in that order of precedence. For
``chain``, the lines that follow list the constraint cycle that makes the fix
impossible, each weighed in ps in the scene of the closing arc:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``close SCENE CHECK START END PS``
     - the constraint that would close the endpoint
   * - ``arc SCENE CHECK START END PS``
     - a hard constraint of the cycle, given by its worst path
   * - ``range - PIN later|earlier PS``
     - a sink that can move no further in that direction
   * - ``mean SCENE PIN PS``
     - the bound on the named mean register
   * - ``port SCENE PIN MEAN_PIN PS``
     - a port register's window around the mean register
   * - ``average SCENE CLOCK PS``
     - the bound on the clock's mean arrival
   * - ``total PS``
     - the weight of the cycle, always negative
