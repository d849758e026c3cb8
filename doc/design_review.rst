Design review
=============

The plan of quinag-skew was reviewed against the requirements before design
work began, by working concrete cases through it. A second review added four
cases later, a third (R3) reviewed the clock-network mend and the route
pass's recovery round against the requirements and the plan alone, and a
fourth (R4) the engine's integer program over whole edits, against the
requirements, the plan and the user guide's section on solving. A fifth
(R5) reviewed the export's tap moves against the requirements, the plan and
a note of the method, a sixth (R6) the route pass's timing-weighed mend in
the same way, and a seventh (R7) the keeping of a mend for the clock network
and the bound on the mean's shift from the pick of the register nearest the
mean. The plan of the second release (a ladder of realizations per sink,
load rows over every chosen edit on a net, the block owner's tree
constraints on both blocks and a netlist drop of the packet buffer's
scheduler) was reviewed against the requirements and the plan alone, and
its faults are DR-13 to DR-23. The table gives each failing case, its severity, the fix that the
design carries, and the test or run that covers it. Status is "covered" only
where that test or run exists and passes today.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A step at a clock gate moves the flops behind it, and a buffer at an
       SRAM clock pin lightens a leaf shared with 20 flops, which then arrive
       earlier. With those flops in the fixed reference, hold broke where the
       engine believed it held.
     - serious
     - Sinks belong to the group of their nearest movable ancestor. Each edit
       records the side shift it causes on every net whose load it changes.
     - engine test ``dr1_shared_leaf``; full-size predicted against re-timed
       target slack (mean error 6.7 ps, largest 15.9 ps, in the tree pass on
       the frozen baseline; 13.8 and 61.2 ps before the export compared
       side-set pins without escapes)
     - test covered, run covered at the tree pass
   * - DR-2
     - A tap above a clock gate ungates the SRAM, and one above the egress mux
       gives it the other mode's clock. Resizing a leaf driver moves every
       sink on it.
     - serious
     - A move keeps the same nearest gate, mux or divider above the sink.
       Removal and upsizing only on drivers that serve the sink alone.
     - engine test ``dr2_tap_across``; signoff equivalence on the full-size
       result (passed on the routed tree-pass result)
     - covered
   * - DR-3
     - A hold violation at the start was kept as its own floor and never
       listed, and each round took the latest export as its floors.
     - serious
     - Hold bound is the guard band (or the start slack where lower), with a
       cost on every negative hold. Floors come from one reference a pass.
       Every endpoint below its bar is listed with a cause.
     - engine test ``dr3_floors``
     - covered
   * - DR-4
     - Three routed rounds take 17 to 25 minutes each at full size, and a zero
       guard band makes every round break a constraint.
     - serious
     - Guard bands sized to the measured rerouting noise. The extracted
       result is judged on the bars, and the start is kept otherwise.
     - full-size route pass, time per step recorded (51 minutes, 40 in the
       ECO detailed route); rerouting noise at full size not measured
     - partly covered
   * - DR-5
     - With every corner loaded in one session, a divided clock's fast-corner
       latency reads slow, hiding hold.
     - serious
     - Export, re-timing and measurement load one corner a session.
     - the export refuses a session with several corners; full-size tool
       against signoff hold figures (fast-corner hold WNS +5.86 ps on the
       baseline and +7.47 ps on the result in both)
     - covered
   * - DR-6
     - Gate steps move the mean arrival that port budgets count from, so an
       untouched port register leaves its window.
     - serious
     - The snapshot names the mean register. The engine bounds the mean's
       shift and each port register's distance from it.
     - engine tests ``dr6_mean_shift``, ``dr6_port_skew``, ``dr6_port_arcs``
     - covered
   * - DR-7
     - No single step unit fits both a 76 ps SRAM step and a 35 ps gate step,
       so chain reports were missed or false.
     - serious
     - Each cycle is weighed again in ps with the exact shifts and printed
       only if still negative.
     - engine tests ``dr7_chain``, ``dr7_step``, ``dr7_area``
     - covered
   * - DR-8
     - A failed legalization or an ECO route stopped by DRT-1231 leaves a
       half-edited database.
     - serious
     - Apply and the route-pass ECO write their output only at the end of a
       clean run, so the input is never touched.
     - Tcl tests ``apply.*`` and the route-apply check on the tiny block
     - covered
   * - DR-9
     - fakeram7 needs 50 ps of hold, so one SRAM step breaks hold on many pins
       and the SRAM range becomes zero.
     - serious
     - In the tree pass hold may fall by the hold allowance where the flow's
       own repair follows, charged one hold buffer each.
     - engine test ``tree_hold_allowance``; full-size tree pass (hold
       violations 8 to 0 at the slow corner, area +0.008%, before routing);
       release run (no hold violation in any scene once routed, area +0.43%)
     - covered
   * - DR-10
     - The cheapest buffer at a 25 fF SRAM clock pin breaks the 60 ps clock
       slew limit.
     - serious
     - The export offers only edits within the slew limit, and the engine
       refuses any edit over the slew or load limit.
     - engine test ``dr10_slew_cap``; signoff clocks and electrical checks
       (release run: both pass on the route pass's result)
     - covered
   * - DR-11
     - Both reduced blocks with several routed rounds take 40 to 60 minutes in
       CI.
     - minor
     - CI runs the reduced packet buffer alone, one round.
     - CI time (19.7 minutes on an idle machine, longer beside full-size
       runs)
     - partly covered
   * - DR-12
     - ORFS infers no clock gates and ASAP7 bars ICG cells, so the block would
       have no clock-gate endpoints.
     - serious
     - Clock gates are instantiated in the RTL through a wrapper.
     - synthesis report of the block (88 gates at full size)
     - covered
   * - R2-1
     - An untouched path below the guard band, or a floor a few tenths of a
       ps above the present slack, makes the solve infeasible and every round
       counts a broken constraint.
     - serious
     - A bound never lies above the start slack. Rounds are judged on the
       bars themselves.
     - engine test ``fixed_arc_below_guard``; ``qskew::judge``
     - covered
   * - R2-2
     - Rounds judged on global-route estimates miss what detailed routing does
       to an edited clock leg.
     - serious
     - The route pass extracts the edited layout and judges that, keeping the
       start where a bar figure got worse. A further solve and ECO route from
       the extracted result, before falling back to the start, is not built.
     - ``qskew::judge`` on the reduced block's route pass; full-size route
       pass
     - partly covered
   * - R2-3
     - Port arcs that follow the mean register let a failing port path sign
       off clean after a gate moves the mean.
     - serious
     - A port arc also keeps its outer end fixed, and takes the smaller
       slack of that view and of the view that follows the mean register
       (R4-3), so the mean's move is never a gain. The mean's shift is
       bounded.
     - engine tests ``dr6_port_arcs`` and ``port_budget_views``
     - covered
   * - R2-4
     - Side shifts on part of a group can't be represented, so the engine
       misses a hold break inside the fixed reference.
     - serious
     - Side shifts are recorded per net and applied to every sink below it.
     - engine test ``side_shift_fixed_reference``
     - covered
   * - R3-1
     - The route pass's mend was applied in the same change list as the
       engine's records, so the engine solved on arrivals that the mend
       then moved (a split SRAM leaf, a buffer at the statistics clock
       root).
     - serious
     - The route pass runs the mend in a round of its own, routed,
       extracted and judged, and the engine solves on its result. In the
       tree pass the mend is applied before the export.
     - release run (mend routed, extracted, judged and kept, then round 1
       solved on its result and kept)
     - covered
   * - R3-2
     - A mend record and an engine record on the same clock pin in one
       change list land in the wrong order or fail the apply.
     - serious
     - The mend and the engine never share a change list (R3-1).
     - ``qskew_pass.sh`` route pass structure
     - covered by construction
   * - R3-3
     - A leaf split below a clock gate, mux or divider by a parallel
       buffer from the driver's input would ungate or unselect half the
       loads.
     - serious
     - The mend splits a net only by inserting buffers in series on the
       net it mends, below its own driver.
     - mend test ``mux_port_check.sh``; signoff equiv on the full-size
       result (passes in the release run)
     - covered
   * - R3-4
     - Slew limits checked only at the slow corner of one mode miss
       signoff's clock-pin limit at typical (60 ps on ASAP7) and
       violations only the other mode's mux input produces.
     - serious
     - The clock network is traced from the netlist in every mode.
       Register clock pins over the typical clock-pin limit are counted
       in the first mode's typical scene, held by the judge and the gain
       check, and mended. The other mode's typical scene is not measured.
     - clock-pin checks on the tiny block; measure against signoff on the
       full-size block
     - partly covered
   * - R3-5
     - The judge compared hold by count, so a result that fixed two
       shallow hold misses and made two deep ones was kept. Area was not
       judged.
     - serious
     - The judge also rejects a hold WNS that is negative and lower than
       the start's, and a cell area over 2% above the baseline's.
     - judge tests in ``tests/tcl``
     - covered
   * - R3-6
     - The area budget of a later round could ignore the growth before the
       pass.
     - serious
     - Every round's budget is 2% of the baseline area less the area
       already added, measured on the round's input.
     - full-size route pass record
     - covered by construction
   * - R3-7
     - The route pass bounded targets by its own start's WNS, which can be
       below the baseline's.
     - serious
     - Targets are bounded by the baseline's worst setup slack. Floors
       still come from the pass start's export, not from a no-edit rerun
       matched by name.
     - full-size route pass
     - partly covered
   * - R3-8
     - Round 2 starts from round 1's result, so damage to an arc that no
       edit reaches cannot be undone and round 2 is rejected too.
     - serious
     - None in the round structure, which the requirements fix. Arcs below
       their bound that no edit reaches do not stop the solve, and the
       pass falls back to the last kept result.
     - engine test ``fixed_arc_below_guard``
     - known weakness
   * - R3-9
     - On IHP, a sink move onto a full tap breaks Liberty's fanout limit
       of 8 on a clock net.
     - serious
     - Not built. The parser block is not yet built.
     - none
     - open
   * - R3-10
     - No platform sets a clock buffer list.
     - minor
     - The buffer list is the block's own setting (``QSKEW_BUFFERS``).
     - ``flow/pktbuf/qskew.env``
     - covered
   * - R3-11
     - With the statistics clock defined after the divider register, the
       net from the register to that gate would be missed.
     - minor
     - The network trace takes the nets from a generated clock's divider
       register to its source pin.
     - measure on the reduced block
     - covered
   * - R3-12
     - Two routed rounds overrun the 30-minute pass.
     - minor
     - Round 2 ran only if it could end within ``QSKEW_ROUTE_MINUTES``.
       That rule let the machine's load choose the result (DR-16), so the
       pass now runs ``QSKEW_ROUTE_ROUNDS`` rounds, stopping early only when
       a kept result breaks no hard constraint, and a repeated list is not
       routed again.
     - release run (27.5 minutes with mend and round 1, round 2 not
       started), under the old rule; no full-size route pass under the new
       one yet
     - open
   * - R3-13
     - Tree-pass floors are written after the mend, so a path the mend
       hurts keeps its loss as its floor.
     - minor
     - Not fixed. The tree-pass mend above the egress mux moves one mode's
       sinks together.
     - none
     - known weakness
   * - R4-1
     - A sink that a move takes to another tap still gets the side shift
       that another chosen edit causes on its old net. Leaf L holds SRAMs
       A and C and register r1 below tap T. A's move to T shifts it -20 ps,
       C's insert shifts L by -37 ps, and both are chosen at cost 0. On T, A
       moves -20 ps only, so its enable target stays at -37 ps and r1's
       setup falls to -7 ps against a bound of 5 ps.
     - serious
     - A moved sink takes the side shifts of the nets above its new net,
       not its old one, in the exact check and the searches, and the
       program carries a product variable for each move and each edit whose
       side shifts it changes. Keeping such edits apart was tried first and
       raised the full-size cost from 6,609 to 10,111 ps.
     - engine test ``r4_move_side_shift``
     - covered
   * - R4-2
     - Load and slew limits are checked one edit at a time. Two SRAM moves
       to a tap of 12 fF each leave it at 37 fF under its 40 fF limit, and
       both together at 62 fF.
     - serious
     - The snapshot gives each net's load and slope (``load``) and each
       edit's added load (``added``), and the engine holds one load row per
       net over the sum of the chosen edits' loads.
     - engine tests ``r4_tap_load`` and ``r4_leaf_load``
     - covered
   * - R4-3
     - Port arcs keep their outer side fixed, so a 3 ps mean shift allowed
       at the fast corner turns an input hold of +2 ps into -1 ps unseen.
     - minor
     - Each port arc is held twice, with its outer end fixed and with it
       on the mean register of the inner register's clock at the scene's
       corner, and keeps the smaller slack. A change of the register
       nearest the mean in a later session is not modelled.
     - engine tests ``dr6_port_arcs`` and ``port_budget_views``
     - fixed
   * - R4-4
     - The solver's deterministic work limit does not bound its wall time.
       A synthetic snapshot twice the block's size was still in presolve
       after 9 minutes; the full-size tree pass solved in 34 to 47 s.
     - minor
     - Not fixed. A wall-time cap would make the result depend on the
       machine's load only where it is hit.
     - ``qskew`` log of each solve
     - open
   * - R4-5
     - The program meets the area budget without dropping a step, so an
       endpoint that the budget left open was reported as ``step``.
     - serious
     - Where the budget may bind, the program is solved again without it,
       and an endpoint that the unbudgeted choice closes gets ``area``.
     - engine test ``program_area_cause``
     - covered
   * - R5-1
     - A tap move onto a net whose driver serves one other sink alone. That
       sink's own edit removes or upsizes the driver, and both edits are
       legal against the unedited database, so the change list either fails
       to apply every round or leaves the moved pin on a deleted net.
     - serious
     - Nets with a single load are never tap targets.
     - Tcl-layer export checks of tap moves on the tiny block
     - covered
   * - R5-2
     - A tap target holds part of a gate's group or fixed-reference
       registers, so a side shift credited to a whole group hides a hold
       loss at one register.
     - serious
     - None needed. Side shifts apply to every sink of the net's subtree,
       fixed-reference registers included, never to a whole group.
     - engine test ``side_shift_fixed_reference``
     - covered
   * - R5-3
     - A tap move that meets the 60 ps clock slew at typical exceeds it at
       the slow corner.
     - minor
     - None. The 60 ps limit is signoff's clock-pin check at typical; the
       slow and fast scenes are held to the Liberty limits, which the bar
       table counts.
     - bar table, every scene
     - covered
   * - R5-4
     - A tap move of a sink that is its net's only load leaves the net's
       driver without loads.
     - minor
     - Not fixed. The apply names the driver as ``unloaded`` and it stays
       in the design, as for the one-step-earlier move.
     - Tcl-layer unloaded-driver checks
     - open
   * - R5-5
     - Every tap move is labelled one step, whether it shifts the sink by
       0.6 ps or by 31 ps, so the relaxation's rounding in step units no
       longer holds on the safe side.
     - minor
     - Not fixed. The exact check, the integer program and the local
       search use each edit's own shifts, and the re-time sees the result.
     - none
     - open
   * - R5-6
     - A clock mux built from ordinary logic would let a tap move cross it.
     - minor
     - None needed. Every logic cell in the clock network is classed as a
       gate or a mux, so the walk for the nearest gate, mux or divider
       stops at it.
     - Tcl-layer checks of the clock mux block
     - covered
   * - R6-1
     - Two nets mended in one run are each checked with the shifts of that
       net alone. The kept buffer on net N1 moves launch register a by -6 ps at
       the fast corner, and the one on N2 moves capture register b by +5 ps.
       The hold arc from a to b starts at +14 ps against the 5 ps guard. The
       check of N1 puts it at +8 ps and that of N2 at +9 ps, but with both
       edits it is at +3 ps. The same happens when N2 lies below a buffer
       that N1 loads, because the shifts of N2 are read from the input of
       its driver.
     - serious
     - The trial adds the shifts of every net that earlier buffers of the
       run and the prior list changed, so two mended nets joined by one
       arc are checked together.
     - none yet
     - fixed
   * - R6-2
     - The snapshot predates the edits of earlier runs. The first mode's
       slow run splits leaf L and moves its half A by -4 ps at the fast
       corner, which takes a hold arc from A to an SRAM data pin from +11
       to +7 ps. In the typical run the net to half A is still over the
       60 ps clock-pin limit and gets a further buffer, another -4 ps. Its
       check starts from the snapshot's +11 ps and finds +7 ps, while the
       arc is at +3 ps. That net has no extracted parasitics and no record
       in the snapshot, so its values before the trial are read with the
       earlier edits in place and their shifts drop out of the check.
     - serious
     - The loads of the prior list's nets are read on the extracted
       parasitics before the prior edits are made, and their shifts count
       in every later trial, so an earlier run's shift is not used twice
       unseen.
     - none yet
     - fixed
   * - R6-3
     - An arc keeps only the worst path from a launch group to an endpoint,
       while the mend shifts single registers inside a group. Registers r1
       and r5 of the fixed reference both reach SRAM data pin D. The fast
       hold arc to D names the path from r1 at +6 ps, and the path from r5
       is at +9 ps. A trial that moves r5 by -6 ps and leaves r1 puts the
       path from r5 at +3 ps, below the guard, and no arc names r5 as its
       launch. Charging the shift of r5 to every arc of its group instead
       gives false breaks for an earlier launch, and credits r1's path with
       a later one that can hide a real capture loss at D. Any cut of the
       export's arcs by slack or path count loses more arcs in the same
       way.
     - serious
     - Not a fault as written. An arc of the snapshot is the worst path
       from one launch sink, not from a group, to one endpoint. An arc
       that the export's cutoff leaves out has more slack than half the
       period, far beyond any shift of a mend.
     - none
     - not a fault
   * - R6-4
     - Only a buffer load passes its shift to the sinks below it. The stock
       tree's slew violation at the egress clock mux input (DR-10) is
       mended on a net whose load is the mux input, so the functional-mode
       shift of the egress sinks, port registers included, goes unchecked.
       A clock gate on a violating leaf has its enable checked as a
       capture, but the flops behind it move too and are not checked. The
       statistics divider register is checked as a launch from its output,
       while the statistics-clock sinks move with it and the arcs
       between the core and statistics clocks are not checked. An inverter
       load passes the shift of the wrong edge. Even at a buffer, the
       arrival at its input leaves out the change of the buffer's delay
       with its input slew.
     - serious
     - A buffer, clock gate or divider among the loads passes its clock
       shift to every sink of the snapshot below it, a gate or divider
       also moving as a sink itself. A mux input passes it in every mode,
       which can refuse a trial needlessly but hides nothing. An inverter
       passes the shift of its input edge, and the change of a load's own
       delay with its input slew is left out.
     - none yet
     - partly fixed
   * - R6-5
     - A ratio of clock arrivals cannot carry a shift that is the
       difference of two terms to another corner. A buffer's delay follows
       the process corner, and the wire and slew gain it buys follows the
       RC corner (maximum RC at slow, minimum at fast). A full-load buffer
       of 14 ps at typical that gains 13 ps on the wire and edge measures
       +1 ps, and the ratio gives under +1 ps at fast. If the buffer falls
       to 9 ps at fast while the gain stays at 12 ps, the registers launch
       3 ps earlier, a hold loss where the check saw a gain. Neither the
       typical shift nor its scaled value bounds the fast shift. The
       clock-to-output part (6 ps of about 23 ps on the packet buffer's
       9-register leaf) does not follow the clock arrival at all.
     - serious
     - Measure each trial's shifts in the slow and fast corners as well,
       each in its own openroad process beside the typical one, as the
       export does. Where that costs too much, measure in this way only the
       trials that clear every pin at typical, before the choice is made.
     - mend test comparing scaled and measured fast shifts of a full-load
       buffer on a resistive leaf, and the full-size route pass record of
       predicted and extracted shifts per scene
     - open
   * - R6-6
     - The ratio is taken against the wrong arrival in two runs. In the
       first mode's slow run the trial is timed at slow, and its shift is
       then scaled by slow over typical a second time (a ratio of 1.4
       becomes 1.96) and carried to fast by fast over typical. The start
       export has no typical scene for the alternate mode, so for an egress
       sink clocked in that mode through the other mux pin, its arrivals in
       the alternate mode are divided by a typical arrival of the first
       mode, taken through a different pin above the mux.
     - minor
     - The shift is scaled from the snapshot's scene at the corner of the
       mend's own session, so the slow run is no longer scaled twice. The
       alternate mode's typical arrivals are still taken from the first
       mode's scene.
     - none yet
     - partly fixed
   * - R6-7
     - Each shift is a trial reading on the scaled estimate less a reading
       taken before on extracted parasitics. It therefore contains the
       estimate's error, and a trial that changes nothing still shows
       a shift. On a 9-register leaf whose resistive detour lies near r1 to
       r4, extraction can give 25 ps to r1 and 8 ps to r9 where the
       estimate, scaled to the net's total, gives about 15 ps to each. An
       empty trial then moves r1 by -10 ps and r9 by +7 ps. Where the
       estimate also replaces the extracted parasitics of the registers'
       output nets, their clock-to-output adds to the error. After a split
       both halves take the whole net's ratio, though the detour stays with
       one half or is lost in the ECO route.
     - serious
     - Read the values before the trial after the estimate has replaced the
       extracted parasitics, with no edit made, so both readings share one
       model. The slack itself still comes from the snapshot. Scale each
       load's branch by the ratio of extracted to estimated delay on that
       branch, not by the ratio of the whole net. Record the predicted and extracted shift of each
       mended load after the ECO route, and widen the arc bounds by the
       largest error seen on the first block.
     - mend test with an empty trial, which must give zero shifts, and the
       full-size route pass record of predicted against extracted shifts
     - open
   * - R6-8
     - Arrival differences leave two terms of a check out. With the 5%
       early and late derates, a hold arc between the two halves of a split
       leaf loses the common-path credit on both new buffers, about 2 ps
       for two 20 ps buffers against a 5 ps guard. A flop's setup and hold
       times are tables over its clock pin's slew, so a capture whose slew
       falls from 65 ps changes its requirement as well as its arrival.
     - minor
     - For arcs whose two ends both lie below the trial's nets, and for the
       checks at each capture on them, take the change of the check's slack
       in the trial (launch path, capture path and common-path credit
       together), on one model as in R6-7.
     - mend test on a split leaf with a shift-register chain across the
       halves
     - open
   * - R6-9
     - Among trials that all break an arc, the choice follows the depth
       below the bound, not what the judge rejects. Trial A takes a fast
       hold arc that starts at +2 ps, which is its bound, to -1 ps, 3 ps
       below. Trial B takes one that starts at +20 ps to +1 ps, 4 ps below
       the 5 ps guard. The rule keeps A, a new hold violation with a hold
       WNS below the start's, which the judge rejects (R3-5). B would pass.
     - serious
     - Rank trials first by the judge's tests on predicted slack (new hold
       violations, hold WNS against the start, target TNS and the count of
       failing endpoints against the start, block WNS against the
       baseline), then by depth below the guard, then by area and slew
       margin. The further-buffer step compares trials in the same order.
     - mend test with the two trials above
     - open
   * - R6-10
     - A mend that still breaks an arc with four buffers a net is applied,
       judged alone and rejected. Round 1 then solves from the start, and
       the route pass ends with the clock-net violation that the mend was
       to clear. On the packet buffer's leaf this happens whenever no
       split leaves the two SRAM write-data holds clean, although the
       engine could restore them by moving the SRAM's group or the leaf's.
     - serious
     - A mend that the judge rejects on timing figures alone, while it
       leaves fewer clock-net and clock-pin violations than the start, is
       carried: round 1 solves on it and is judged with it against the
       start.
     - Tcl-layer carry checks, and the full-size route passes at be688ea
       and 67bde5a, where round 1 solved on the carried mend
     - fixed
   * - R6-11
     - The mend holds port ends fixed and never checks port registers
       against the mean. The split leaf holds the core clock's mean
       register m, and the kept trial moves m by -6 ps at the fast corner.
       A port register that arrives 17 ps after m, under a 20 ps
       port-register skew limit, is then 23 ps from it, which signoff
       counts, and no arc breaks. The core clock's port budgets count from
       m, so each core port arc moves by 6 ps and loses it on its setup or
       its hold, while the check holds it still. If the shifts change which
       register lies nearest the mean, each budget jumps by the gap between
       the two registers.
     - serious
     - A port end is checked both fixed and moving with the mean register
       that its budget follows, as in the engine, and the route pass lets
       each clock's mean move by half the smallest passing port-path slack
       less the distance of the picked register from the mean, which bounds
       the budget's jump when a fresh session picks another register. On
       the full-size route pass at 67bde5a the mean moved by 0.02 ps, the
       session that timed the result took the budget from a register 0.2 ps
       earlier, and two input-port holds 0.1 ps above zero failed. The
       bound does not cover that case: at de0bd4f the mended result's pick
       lay 0.002 ps from the mean and the limit was 0.051 ps, and the early
       arrival that sets the input hold budget still moved by 0.21 ps
       between picks whose midway arrivals differ by 0.03 ps, because the
       spread between early and late arrival differs from register to
       register (R7-7). A moved register that lands
       nearer the mean than the pick can still change the pick with the
       mean held, by up to twice that distance. Port-register skew against
       the mean is not checked.
     - full-size route pass at 67bde5a
     - partly fixed
   * - R6-12
     - The five trial points lie on the line from the driver toward the
       loads, and no step keeps them out of macros, halos and blockages. On
       a leaf to an SRAM clock pin driven from beyond the macro's corner,
       the middle points fall in the halo. Legalization then moves the
       buffer to the halo edge, away from the point whose slew and shifts
       the trial measured.
     - minor
     - Not a fault as written. Each of the five points is moved to the
       nearest free legal site within the mend's displacement setting,
       and a site over a macro, its halo or a placement blockage is never
       used, so legalization keeps the buffer where it was timed.
     - none
     - not a fault
   * - R6-13
     - The tree pass's mend still splits leaves without weighing timing.
       The packet buffer's leaf split there would break the two SRAM
       write-data holds before routing, and the stock hold repair that
       follows pads those pins. The pads' delay comes off the setup of the
       same SRAM data pins at the slow corner. These are target endpoints,
       and the route pass edits only the clock tree, so it cannot remove
       the pads.
     - minor
     - Run the same weighing in the tree pass, on an export of the tree's
       database taken before the mend. There the trials and the snapshot
       share placement parasitics, and the first error of R6-7 does not
       arise.
     - tree pass on the reduced block with a mend case whose split breaks
       an SRAM hold, comparing the stock repair's hold buffers with and
       without the weighing
     - open
   * - R6-14
     - The search for further buffers has no time bound. The first buffer
       is chosen from 15 trials (all loads and either half, at five
       points). Each further buffer tries four groups at five points on
       each net made so far, so the second to fourth buffers cost 40, 60
       and 80 trials, up to 195 for one net in one run, and a net can come
       up in each of the three runs. Each trial updates timing and checks
       the arcs of the sinks below its loads. The time per trial is not
       recorded, and the full-size route pass already takes 51 minutes
       (DR-4).
     - minor
     - Try further buffers only on nets that carry an end of a broken arc.
       Bound the search by a trial count, not by time, and keep the best
       trial so far. Record the trial count and minutes per net.
     - full-size route pass record of the mend's trials and time
     - open
   * - R7-1
     - A mend that the judge rejects on target TNS alone is kept for the
       clock network, whatever it loses. The packet buffer's route pass
       starts at -1,105.766 ps against a baseline of -1,903.3 ps. A leaf
       whose registers launch 20 failing SRAM write-data pins, where every
       trial delays the launch by one 20 ps buffer at the slow corner,
       loses 800 ps over the two modes (20 pins, 20 ps, two modes). It is
       kept at -1,905.8 ps if it clears a single clock pin. Round 1 is then
       judged against the mend, so if round 1 is rejected, or round 2 has
       no time left, the pass returns a target TNS below the baseline's.
     - serious
     - A mend is kept for the clock network only while its loss of target
       TNS stays within ``QSKEW_MEND_TNS_LOSS_PCT`` (1%) of the baseline's
       target TNS, summed over the slow scenes, which covers the 0.892 ps of
       the full-size case 20 times over. A mend over it is carried, so round
       1 must win the loss back against the start. Missing baseline figures
       never count as a loss within the share.
     - Tcl-layer carry checks ``judge.clock.over``, ``judge.clock.at``,
       ``judge.clock.base`` and ``judge.clock.no_base``
     - covered
   * - R7-2
     - After a kept mend the rounds are judged against the mend, but the
       engine still solves against the floors of the pass start, which are
       never replaced. An SRAM write-data pin starts at -0.3 ps of fast
       hold, listed, and the mend's split takes it to +0.2 ps, so that
       scene's hold violations fall from 1 to 0. Its bound stays at
       -0.3 ps, and round 1 may take it back to -0.2 ps for a step that
       gains 12 ps on 30 SRAM data pins, 720 ps over the two modes. That
       round passes against the start (hold WNS -0.3 to -0.2 ps, one
       violation before and after) and fails against the mend, so the gain
       and a routed round are lost. The other way round, the pin that the
       mend took from +0.267 to +0.107 ps keeps its bound of +0.267 ps, a
       floor above the present slack as in R2-1, and the engine must spend
       a whole step to win back 0.16 ps that the judge no longer asks for.
     - serious
     - When a mend is kept, write the reference once more from the kept
       mend's extracted result and use it for rounds 1 and 2, so that the
       engine's floors and the judge's figures come from the same result.
       A carried mend leaves the pass start's reference in place.
     - Tcl-layer test of a kept mend that clears one listed hold and lowers
       another positive one, checking the floors that round 1 reads
     - open. The floors still come from one reference per pass (DR-3),
       written from the start
   * - R7-3
     - The limit on the mean's shift counts only port paths that pass, at
       their slack before the solve. A failing port path gets no protection.
       An input port path at -40 ps of setup is the worst in its slow
       scene, every passing port path has 6 ps or more, and the pick lies
       0.1 ps before the mean, so the limit is 2.9 ps. The engine holds the
       path at its floor in both port views and moves the mean 0.02 ps
       later. The fresh session then picks the register 0.1 ps after the
       mean, the full-size event in the other direction, and the path falls
       to -40.21 ps (0.2 ps at the late derate). The judge rejects the round
       on setup WNS. A passing path is held by the engine only to its bound,
       not to its slack. With every passing input hold at 8 ps or more, an
       offset of 0.5 ps and a 5 ps hold guard band, the limit is 3 ps. The
       engine may take one input hold from +12 to +5 ps and move the mean
       3 ps earlier, and a new pick up to 7 ps earlier (6.65 ps at the early
       derate) leaves it at -1.65 ps. A new pick right at the new mean
       still takes 3.3 ps of the guard band that rerouting is given.
     - serious
     - Bound the jump per arc in the engine instead of through the limit.
       Each port arc, failing ones included, gets a third view whose outer
       end moves by 2(d - e), where d is the clock's mean shift in that
       scene and e is the signed distance of the pick from the mean, which
       the export writes. With the pick held still (R7-4), the jump always
       lies between this view and the fixed one, and the view is linear in
       the potentials. It applies only when some register of the clock
       moves, because otherwise the pick stays, and the integer program can
       carry that with one binary for each clock.
     - engine tests with a failing input port path at the worst slack of
       its scene, and with a passing one that the solve takes to the guard
       band
     - open
   * - R7-4
     - The bound assumes that the picked register itself stays, but the
       engine may move it with its group, and the fresh session then picks
       another register. On a core clock of 4,000 registers the pick lies
       0.10 ps after the mean, and the nearest registers outside its leaf
       lie 0.30 ps before the mean and 0.35 ps after it. The smallest passing port slack is
       an input hold of 0.23 ps, so the limit is 0.015 ps. A buffer above
       the pick's 8-register leaf moves it 7 ps later at the fast corner,
       a mean shift of 0.014 ps, within the limit. Both port views pass,
       since the later outer end only gains input hold. The fresh session
       picks the register 0.30 ps before the mean, a jump of -0.40 ps where
       the bound allows 0.228 ps, and the input hold ends at -0.15 ps
       (0.38 ps lost at the early derate). R6-11 shows the mend moving the
       core clock's pick by 6 ps as well.
     - serious
     - In the route pass, give a range of zero to every group that holds a
       clock's pick at the slow or fast corner, and refuse mend trials that
       shift a pick. The premise of the bound then holds, and the port
       view that follows the pick's group always equals the fixed one.
     - engine test with the pick on a leaf that a buffer moves by 7 ps and
       no other register within 0.3 ps of the mean
     - open
   * - R7-5
     - The mean shift is summed from group shifts, so the side shifts that
       an edit causes on a shared net are left out, although every plain
       register counts in the mean that the SDC takes. On a core clock of
       4,000 registers, six SRAM buffers each lighten a leaf shared with
       20 core flops, which arrive 4 ps earlier at the fast corner (DR-1).
       The engine sees a mean shift of 0 while the mean moves by -0.12 ps.
       With the pick 0.05 ps after the mean and a smallest passing input
       hold of 0.12 ps, the limit is 0.01 ps, and the solve meets it. A new
       pick at the new mean is 0.17 ps earlier, which takes the hold to
       -0.04 ps at the early derate. Counted in full, the shift would have
       needed a limit of 0.12 ps and allowed none.
     - serious
     - Count every shift of a plain register in the mean. The export writes,
       for each net whose load an edit changes, the number of plain
       registers of each clock below it, and the engine adds each side
       shift weighted by that number. The port-register skew check of DR-6
       reads the same sum.
     - engine test with SRAM buffers that side-shift a shared leaf of plain
       registers, checking the mean shift that the engine holds
     - open
   * - R7-6
     - The limit is one figure, the least over every clock and scene, and it
       is 0 in the full-size case that prompted it. There the input port
       holds are +0.107 ps and the two picks lie 0.2 ps apart on either side
       of the mean, so the old pick was 0.08 to 0.10 ps from it and the term
       is below 0.0535 - 0.08 = -0.0265 ps. Every clock then gets 0,
       including a clock whose own port paths have 40 ps. Making no edit
       meets that limit, so the problem stays feasible. Any edit that moves
       a plain register, however, now needs another whose mean shift
       cancels it exactly in both the slow and the fast scene, which steps
       of unequal delay almost never give. Every clock-gate step moves the
       flops behind the gate, and every fix of a gate enable moves those
       flops or the registers that launch the enable, so no clock-gate
       target can be worked. A clock without port delays is held to 0 as
       well.
     - serious
     - Hold each clock's mean in each corner to a limit taken from that
       clock's own port paths, and set none for a clock without port
       delays. With the jump modelled per arc (R7-3), the mean needs no
       limit of its own.
     - engine test with two clocks, one with a 0.107 ps port hold and the
       other with 40 ps, checking that a gate step on the second clock is
       still taken
     - open
   * - R7-7
     - The offset and the mean shift are midway arrivals, but an input
       path's setup reads the late arrival of its reference pin and its
       hold the early one, whose distance from the midway arrival differs
       between registers. With the smallest passing input setup at 2.0 ps
       at the slow corner and the pick 0.2 ps before the mean, the limit is
       0.8 ps. A mean moved 0.8 ps later allows a new pick up to 2.0 ps
       later in midway arrival, which is 2.1 ps in late arrival under the
       5% derate, and the path ends at -0.1 ps. On the full-size route pass
       at de0bd4f the core clock's pick at the fast corner moved 0.017 and
       then 0.026 ps in midway arrival while its early arrival moved -0.160
       and +0.211 ps (230.766, 230.606 and 230.817 ps at the start, the
       mend and round 1), and the input holds followed the early arrival
       (+0.267, +0.107 and +0.318 ps).
     - serious
     - Take the offset, the mean and the slack in the arrival that each
       check reads, or widen the bound by the range of the half spread
       between early and late arrival over the registers near the mean.
     - Tcl-layer check on the reduced block that moves the reference pin
       by a known midway amount and compares the change of input setup
       slack
     - open
   * - DR-13
     - A buffer that drives only an SRAM hangs from the owner's dont-touch
       net. Its removal, or the SRAM's move to an earlier tap, puts 25 fF on
       the dont-touch net and moves every sink below it, and a refused list
       was replayed in every round.
     - serious
     - No edit adds, removes or replaces a pin on a dont-touch net, and
       apply refuses a resize of a cell with a pin on one. Apply names each
       record it rejects (``-rejected``), and every later round of the
       route pass solves without them (``--exclude``).
     - engine cases ``exclude_*``; Tcl-layer ladder checks
       (``ladder.dont_touch``, ``apply.dont_touch_*``, ``apply.rejected``);
       frozen check of every full-size result
     - tests covered, no full-size run
   * - DR-14
     - An LVT swap of a shared leaf driver counted as a step of the node
       above and again as a side shift.
     - serious
     - A shared driver's resize is an edit of the node of its own output
       net, a sink with no timing check whose subtree is every sink below
       that net, so it reaches each sink once through the potentials. Its
       only side shift is its input pin load on the net above. It is
       offered only for a buffer whose loads are all sinks, at least two,
       with a movable SRAM or clock gate below, and left out where the
       shifts at its loads spread by more than 1 ps. A move that takes a
       sink out of the node's subtree trades the node's own shift for its
       side shifts. The export writes nodes only with ``QSKEW_NODES`` set
       to 1.
     - engine cases ``node_shared_leaf``, ``node_shared_leaf_both``,
       ``node_move_out``, ``node_resize_load`` and ``node_bad_*``; Tcl-layer
       node checks (``nodes.*``, ``merge.*``); the packet buffer's route
       pass with nodes, whose round 1 chose three leaf-driver resizes and
       missed the re-timed target slack by 3.4 ps on average and 12.0 ps at
       worst (run record 25 of the packet buffer). Arrivals at the resized
       leaves' sinks were not compared with the prediction one by one
     - tests covered, run partly covered
   * - DR-15
     - An RVT swap of a clock gate moves only its output, but the engine
       raises the gate's one potential and counts its enable as closed.
     - serious
     - A clock gate or divider has two potentials: its clock pin, which
       captures the enable, and its node, which carries the gated sinks. A
       resize of the gate's cell is an edit of the node only, within the
       gate list (clock-gate cells of the same function and pin names, less
       the flow's dont-use cells), never of a fixed or dont-touch gate, and
       apply refuses any other cell for a gate. The engine never chooses a
       resize of a gate's own cell as an edit of its clock pin.
     - engine cases ``node_gate_enable``, ``node_gate_pin_resize``,
       ``node_gate_unfixed`` and ``node_gate_fixed``; Tcl-layer node checks
       (``gates.*``, ``apply.gate.*``). Both kits' dont-use cells hold every
       clock-gate cell, so no gate is resized on either block
     - tests covered
   * - DR-16
     - Rounds run within the time left, so the same commit keeps round 3 on
       an idle machine and its start beside another run.
     - serious
     - ``QSKEW_ROUTE_ROUNDS`` rounds, stopping early only when a kept result
       breaks no hard constraint. Time is printed and never decides.
     - route wiring check; the packet buffer's route pass at two commits
       (run records 24 and 26) wrote the same round 1 change list and the
       same routed database byte for byte; rounds 2 and 3 ran once
     - test covered, run partly covered
   * - DR-17
     - The drop's freeze hashes the tool's settings only, so a later change
       of the engine passes unseen.
     - serious
     - Before the tool's first run on the drop, ``scripts/check_frozen.sh
       --write-tool`` hashes the engine, the Tcl layer, the pass driver and
       the drop's settings with the commit, and ``make pktbuf_drop`` prints
       every file changed since, so that the figures of a later tool are
       given beside the first.
     - the drop's tool manifest and first run record (not yet written)
     - built, run open
   * - DR-18
     - Two SRAMs moved onto one tap each meet the slew limit alone and
       break it together, and the engine had no load data to see it.
     - minor
     - The snapshot carries each net's load, slew and slope (``load``) and
       each edit's added loads (``added``), and the engine holds one load
       row per net over every chosen edit.
     - engine cases ``r4_tap_load``, ``r4_leaf_load``, ``load_*``
     - covered
   * - DR-19
     - After the drop the tree is renamed, so the owner's constraints by
       name bind nothing.
     - minor
     - The header parser's constraints are rules on the netlist (patterns
       on instance names whose one wildcard is ``*``), and the stage stops
       when a rule matches nothing. It did so once, when a rule's brackets
       were read as a character class. The packet buffer's constraints name
       RTL instances and stop on a missing one, and the drop reads the same
       rules, which all matched at its clock-tree stage.
     - the clock-tree stage logs of the header parser and the drop
     - covered
   * - DR-20
     - A drop that registers the descriptor addresses leaves nothing
       failing, so the 60% cut is met with no edit.
     - minor
     - The drop decides one cycle after the descriptor read, from the
       registered counter, so paths out of the descriptor SRAMs still fail.
       After its tree 127 SRAM and gate endpoints fail at the slow corner,
       and the fixed FIFO entry gate's enable by 3.1 ps.
     - the drop's routed baseline on the current sources, whose 56 failing
       targets a slow scene include 19 gate enables, the fixed deficit
       gate's among them (-70.3 ps); the scheduler also moves on in the
       cycle a descriptor is written to another round-robin queue, which
       puts the write decision on the deficit gates' enables
     - covered
     - The ladder offers LVT buffers that apply's list does not hold.
     - minor
     - One cell list, the platform's clock buffers in every drive strength
       and threshold voltage less the flow's dont-use cells, for the export,
       the mend and apply. Apply refuses a cell outside it.
     - Tcl-layer ladder checks on the tiny blocks (``cells.*``, ``apply.*``)
     - covered
   * - DR-22
     - A move across an inverter pair gives the sink the opposite edge.
     - minor
     - One-step-earlier moves and removals cross only a buffer, and a tap
       must have the same inversion parity from the root.
     - Tcl-layer ladder checks on the tiny block (``ladder.parity``,
       ``case.inverted``)
     - covered
   * - DR-23
     - An upsize that does not fit in place is legalized away from its pin.
     - minor
     - A wider cell is offered only where a free stretch of its width
       covers the present cell, clear of cells, halos and blockages.
     - Tcl-layer ladder checks on the tiny block (``ladder.resizes`` with a
       driver boxed in by fixed cells and another by blockages)
     - covered
