# Engine tests

Every folder under `cases/` that is listed in `CMakeLists.txt` is one ctest test of `qskew solve`. A folder holds a hand-written `snapshot.txt`, `reference.txt` and `expect.txt`. The runner `unit/run_case.tcl` runs the engine on the case in a fresh work folder under the build tree, prints each check with its result, and exits with 1 if any check fails, any expectation line cannot be parsed, or the engine cannot be run. You run them all with `ctest -L engine` from the build folder, or one case directly:

    tclsh tests/unit/run_case.tcl build/qskew tests/cases/dr1_shared_leaf /tmp/dr1

## Expectation lines

Blank lines and lines that begin with `#` are ignored. The first four kinds set up the run, and every other line is a check. Numbers compare within 0.01 ps, and `OP` is one of `==`, `>=`, `<=`, `>` and `<`.

| line | meaning |
|---|---|
| `snapshot FILE`, `reference FILE` | input in place of the case's own file, relative to the case folder |
| `option ARGUMENT...` | extra arguments for `qskew solve` |
| `exclude FILE` | an exclusion file for `qskew solve --exclude`, relative to the case folder |
| `exit CODE` | exit status of the engine |
| `outputs` | the change list, predict table and report all exist, and both headers repeat the snapshot's block (and checksum) |
| `no-output` | none of the three output files exists |
| `stderr-matches REGEX` | the engine's standard error matches the Tcl regular expression |
| `change KIND FIELD...` | the change list holds this record (`*` matches any field, numbers compare within 0.001) |
| `no-change NAME` | no change record has `NAME` as a field |
| `changes N` | the change list holds exactly `N` records |
| `shift PIN SCENE OP VALUE` | predicted arrival shift of a sink (0 when it has no `shift` record) |
| `predict PIN SCENE CHECK OP VALUE` | predicted setup or hold slack of an endpoint (its start slack when it has no `predict` record) |
| `predict-consistent` | every `predict` record agrees with the snapshot's arcs moved by the `shift` records, and every endpoint whose slack moves has a record. A port arc is moved twice, once with its port end fixed and once with that end taking the shift of the `mean` register of its inner register's clock at the scene's corner, and the smaller slack counts |
| `bounds-kept` | every endpoint in every scene ends at or above the hard bound of the user guide's constraint table, both in the predict table and with its arcs moved by the `shift` records |
| `unfixed PIN SCENE CHECK CAUSE [slack OP VALUE]` | the report has a block for this endpoint with this cause (`a\|b` accepts either, `*` any) |
| `not-unfixed PIN` | the report exists and has no block for the pin |
| `unfixed-count N` | the report exists and holds exactly `N` blocks |
| `chain-lines PIN SCENE CHECK OP N` | number of cycle lines between the block's head and its total line |
| `chain-total PIN SCENE CHECK OP VALUE` | last number on the block's last line |
| `chain-mentions PIN SCENE CHECK TEXT` | a cycle line of the block contains `TEXT` |
| `no-chain PIN SCENE CHECK` | the block is its head line alone |
| `repeat-identical N` | `N` runs in all give the same exit status and byte-identical outputs |

## Cases

| case | what it shows |
|---|---|
| `sram_basic` | one SRAM a step short on setup with room on its outputs gets exactly one insert |
| `dr1_shared_leaf` | an SRAM insert speeds the shared leaf, and the gate step that restores hold at its gated flops is taken with it |
| `dr2_tap_across` | a `move` to a net under another clock gate or mux is never taken, while a legal tap is |
| `dr3_floors` | a start hold violation is listed, and setup floors come from the reference |
| `dr6_mean_shift`, `dr6_port_skew` | a gate step that moves the mean register past `mean_shift`, or a port register past `port_skew`, is not taken |
| `dr6_port_arcs` | a gate insert that moves the mean register gives the port arcs no gain and hides no loss, because each arc keeps the smaller slack of its fixed and its mean-following view |
| `port_budget_views` | with the mean register behind one gate at the slow corner and behind another at the fast corner, the mean-following view of an output-port setup refuses one gate step and that of an input-port hold cuts the other gate's two steps to one, and both targets are listed with cause `chain` |
| `dr7_chain`, `dr7_step`, `dr7_area` | an endpoint left by a true constraint cycle, by step size and by the area budget, each with its cause |
| `dr10_slew_cap` | an edit over the slew or load limit is never taken, one at the limit is |
| `area_retreat`, `area_retreat_three` | two SRAM steps that keep a hold between them only together, over the area budget, are both given up, a third step that fits is kept, and the pair's targets are listed with cause `area` |
| `fixed_arc_below_guard` | arcs below their guard that no edit reaches do not stop the solve |
| `side_shift_fixed_reference` | an edit whose side shift breaks hold in the fixed reference is left out |
| `tree_hold_allowance` | in the tree pass hold may use the allowance, and each endpoint that does is charged a hold buffer |
| `max_steps_cap` | `--max-steps` limits the steps of a sink |
| `mode_shared_tree` | a step below the mode mux is checked in both modes |
| `bad_*` | malformed input gives exit 1, an error that names the file and line, and no output |
| `determinism` | tied choices give the same files in three runs |
| `report_one_block` | an endpoint that fails in two scenes has one block in the report |
| `program_rounding` | an SRAM's relaxed shift lies under half its step, and the one whole-step optimum takes the SRAM step together with the three gate steps that keep hold between the two |
| `program_side_shift` | an SRAM insert's side shift breaks hold behind a clock gate on the same leaf, one gate step is not enough, and the insert is kept with two |
| `program_area_choice` | the budget holds one step at one SRAM or two steps at another, and the two steps, which cut more, are kept |
| `program_tie` | two identical SRAM and gate pairs tie for a budget that holds one, and three runs keep the same pair and write the same files |
| `program_area_cause` | of two such pairs the one that cuts more is kept, and the targets of the other are listed with cause `area` |
| `route_passing_target`, `tree_passing_target` | two SRAMs each launch a gate enable that passes at the start. The route pass leaves the SRAM whose every step takes its enable below its start (cause `chain`), and gives the other one step, which keeps its enable above the setup guard, where two steps would leave it passing but below the guard. The same numbers as a tree-pass snapshot take both trades, bounded by `baseline_wns` alone, and one enable ends at -25 ps |
| | `program_rounding`, `program_tie` and `program_area_cause` are tree-pass snapshots, because their choices trade a passing gate enable into failing, which the route pass no longer allows |
| `load_cap_pair` | two SRAM moves onto one tap each meet the load limit alone but not together, while the slew row has room, and the move that gains more is kept |
| `load_slew_pair` | two gate inserts on one leaf each meet its slew row alone but not together, while the load row has room, and the insert that gains more is kept |
| `load_over_start` | on a leaf that starts over the slew limit, two SRAM inserts that take load off are kept together and leave it over the limit but below its start, and a gate insert that adds load is never kept, although with the other two the sum would be lower than the start |
| `load_over_start_cap` | on a leaf over the load limit at the start, an SRAM insert that leaves it lighter but still over the limit is kept, and a gate insert that adds load is not |
| `load_offset` | two gate inserts that overload a leaf together are both kept with an SRAM insert whose negative load brings the sum back within the limit |
| `bad_added_no_load`, `bad_load_fields`, `bad_load_number`, `bad_load_net` | an `added` record on a net without a `load` record, and a `load` record with a field missing, a bad number or an undeclared net, give exit 1, an error that names the file and line, and no output |
| `move_off_side_shift` | an SRAM moved up off its leaf is kept with an insert that speeds that leaf. The SRAM no longer gets that speed-up, so a fast-corner hold at the enable it launches stays above the guard |
| `move_onto_side_shift` | an SRAM moved across to another leaf gets the speed-up that an insert causes there, and this makes that move better than the one up the tree |
| `exclude_instance`, `exclude_no_match` | excluding an insert's instance drops both edits that name it, and the next best insert is kept. Names that match no field (an absent instance, the start of a name, a record kind) are logged and change nothing |
| `exclude_pin_move`, `exclude_pin_base` | excluding an SRAM clock pin drops its move and its insert, and the resize of its driver, which names no pin, is kept in place of the move |
| `bad_exclude_header`, `bad_exclude_version`, `bad_exclude_block`, `bad_exclude_no_name`, `bad_exclude_no_reason` | an exclusion file with a wrong first record, version or block, or a record without a name or a reason, gives exit 1, an error that names the file and line, and no output |
| `r4_move_side_shift` | an SRAM moved to the tap above its leaf is never chosen with an insert whose side shift speeds that leaf, and the insert alone is kept at 20 ps |
| `r4_tap_load`, `r4_leaf_load` | two SRAM moves onto one tap, or two gate inserts that each load one leaf, meet the load limit alone but not together, and only one of each pair is kept |
| `node_shared_leaf` | the resize of a leaf driver that serves an SRAM and three registers, an edit of its node, moves every sink on the leaf by the node's own shift once, and its side shift on the net above reaches only the sinks outside the node's subtree, so the SRAM's setup closes at 5.2 ps where a second count as a side shift would give 4.0 ps |
| `node_shared_leaf_both` | the same node resize taken with an SRAM insert on the leaf: the SRAM gets both own shifts, the leaf registers the node's own shift and the insert's side shift, and none of them the node's side shift |
| `node_gate_enable` | a clock gate whose enable fails 35 ps takes two buffers in front of its pin with the earlier resize of its cell, which brings the gated registers back within hold. The resize moves only the gated registers, and were it credited to the enable, one buffer alone would be taken |
| `node_gate_pin_resize` | a swap of a gate's own cell offered as an edit of the gate's clock pin is never chosen, although it would clear the enable's hold violation, which is listed |
| `node_gate_unfixed` | a gate node's resize closes an SRAM behind the gate, the gate's enable moves by the resize's side shift alone, keeps failing and is the one listed endpoint, and the gate's pin, which the node shares, has no shift line of the node's |
| `node_gate_fixed` | the same gate with its placement fixed: its cell is never resized, so nothing changes and both targets are listed at their start |
| `node_move_out` | an SRAM moved up off a shared leaf leaves the leaf driver's node: with the node's resize it gets the node's side shift on the net above instead of its own shift, which keeps a hold that it launches above the guard |
| `node_resize_load` | a node resize's input-pin load and an SRAM move onto the same net each meet the net's load row alone and break it together, and only the move, which gains more, is kept |
| `node_bad_*` | a node with an insert, with a resize of another instance or of two records, with a side record on another net than the one above its driver, sharing its pin with a register, another node or a gate on another net, on a net that does not drive its driver, marked as a port register, with an arrival, named as an arc's launch, an endpoint's capture or a mean, or movable with flag `fixed`, gives exit 1, an error that names the file and the line of the node or of the record at fault, and no output |

The comment at the top of each `expect.txt` works the case through. Where the user guide leaves a choice open, the comment says which reading the case takes.

## Tcl layer tests

`make tcl-test` runs `tcl/run.sh` and then `tcl/route_apply_check.sh` on the tiny block in `cases/tiny`, and `tcl/route_crossing_check.sh` on the tiny IHP SG13G2 block in `cases/tiny_ihp`. Before them, `make test-blocks` (`tcl/build_blocks.sh`) takes the tiny block and the tiny IHP SG13G2 block through the stock flow into `build/tiny` and `build/tiny_ihp`, and the clock mux block to its tree into `build/mux_port`, side by side, where their layouts are missing, so that the planted faults can start as soon as those layouts exist. `tcl/run.sh` and `tcl/mux_port_check.sh` still build a missing layout themselves when run alone. Before the flow, `tcl/run.sh` runs the judge, result check, broken bar and port budget cases of `tcl/figures_check.tcl`, the route pass limits of `tcl/route_limits_check.sh` the route pass's decision to carry a rejected mend, in `tcl/carry_check.sh`, the wiring of the route pass's start and rounds, in `tcl/route_wiring_check.sh`, the frozen check of `tool_route`, in `tcl/frozen_route_check.sh`, and the corner capacitance scale, in `tcl/rc_scale_check.sh`, which need no layout. Every check prints one line with its result, and a script exits with 1 if any check fails. You can run the figure cases alone:

    tclsh tests/tcl/figures_check.tcl /tmp/figures

The tiny block has two lanes, made by a generate loop, each with a clock gate (`lane[0].u_gate_bank`) and an SRAM (`lane[0].u_ram`), and an egress stage with one clock gate for each half of the output (`half[0].u_gate_out`). Most of its sinks and several of its clock nets therefore have names that OpenDB keeps with backslash escapes (`lane\[0\].u_ram/clk`). The two SRAMs share one clock leaf, and so do the two lane gates.

| checks | what they show |
|---|---|
| `exported.*`, `merge.*`, `read.*`, `spef.read` | every scene exports in its own process, and the merge refuses snapshots that differ. Of each sink's edits within the slew and load limits and with one direction, the merge must keep exactly those that lie more than 1 ps from every smaller kept edit in at least one scene, taken by area and then by identifier, and the tiny block must have such a pair. The reader checks every record against the File formats guide, `load` and `added` among them, fails an `added` record on a net without a `load` record, and a step count of 0 other than on a tap move or a resize of a single scene, and refuses a short record |
| `trials` | every trial edit, and its undo, agrees with a full estimate of the parasitics |
| `sides.own` | no sample of a side shift holds a pin that moves with the edit itself, comparing database pins rather than their names, so that a mix of escaped and plain names is caught |
| `sides.retimed` | under a full estimate, every sink that does not move with an edit moves by the sum of the side shifts recorded on its net and on the nets above it, within 2 ps |
| `solve`, `apply.*` | the engine's change list applies, good lists give the described database, and a bad list fails and leaves the input untouched |
| `*.applied`, `*.no_rejected`, `*.refused`, `*.rejected`, `*.untouched`, `*.run` (apply rejected) | `tcl/apply_rejected_check.sh`, which `tcl/run.sh` calls, applies each change list of `cases/apply_rejected` to the tiny block's tree database with `qskew::apply -rejected` through `tcl/apply_rejected_cases.tcl`, which first fills in the checksum, the clock nets and drivers, a free stretch of row and the SRAM centres from the database. The head of `cases.txt` gives the table's columns. Each case starts with a stale record in the rejected file. A good list must be applied and leave no rejected file. An insert and a resize to a cell outside the clock buffer list, each refused before any edit, and a move whose pin is not on its net, refused after an insert was made in the session, must each give exactly one record that names the instance, or the pin of the move, and gives the record's line. An insert at the centre of an SRAM, which lies farther from every free site than the 2 um limit, must be named alone, without the good insert in the same list, and with a second such insert both must be named, as the File formats guide's section Exclusions asks for every record whose cell legalization cannot place within the limit. A failing case must write no output, and the input database must be unchanged after every case. A case fails when the driver cannot set it up, for instance when the two SRAMs no longer share a leaf, BUFx24 is missing from the libraries or in the list, or an SRAM's half side is within the limit. |
| `judge.*` | `qskew::judge` on the cases of `cases/judge/cases.txt`, each rejection naming exactly the bars that broke, including a hold WNS that goes deeper below zero at an equal hold count, more clock pins over the slew limit in the typical scene, and an area over the given limit |
| `check.*` | `qskew::check_result`, the check CI runs on the reduced block's result, on the cases of `cases/check_result/cases.txt`: it passes only a result that cuts the base's target TNS and breaks no other bar, fails naming every broken bar, fails when the base has no failing target endpoint, and stops with an error on a missing folder, scene or key |
| `broken.*` | `qskew::broken_bars`, with which the route pass chooses its start, on the 57 cases of `cases/broken_bars/cases.txt`, which build on the figures of the result check cases with the result standing for the routed tool variant. It must print nothing when every bar but target TNS is met, also where the result loses target TNS or the base has no failing target endpoint, a negative setup WNS is equal or better, a positive one falls to 0.5 ps or to zero, a count equals or falls below the base's, a hold count is nonzero in the base as well, any clock-net or clock-pin count (the mend clears them), the cell area grows by just under 2%, or a typical scene gets worse in any figure but its clock-pin count. It must print one line for each broken bar, naming its scene and figure or the cell area, and no other line: a negative setup WNS that gets worse, by 0.001 ps too, or a fast setup WNS that turns negative, a setup, slew, capacitance or fanout count above the base's, any hold violation in a slow or fast scene where the base has none, and a cell area more than 2% over the base's. A missing folder, a scene of the base missing from the result, a missing figure of a bar or typical scene, and a figure that is not a number must each end the call with exit 1, a message that names them and nothing on standard output. A scene missing from the base must do the same, as it does in the result check, even where the result breaks a bar in that scene. |
| `ports.*` | `qskew::port_budget_change` on the cases of `cases/port_budget/cases.txt` |
| `extract`, `mean.*`, `offset.*`, `missing.*`, `limits.*`, `message.stderr` (route limits) | `tcl/route_limits_check.sh` takes the shell functions and scene lists out of `scripts/qskew_pass.sh`, or out of the pass script given as its argument, and calls `route_limits` on folders of hand-written figures with the packet buffer's settings. The `mean_shift` it gives must be half the smallest port-path slack of zero or more over the slow and fast scenes (1.3 ps from 2.6 ps at `alt_fast`, 0.55 ps from 1.1 ps at `func_slow`, 0 from a slack of exactly 0), whatever the typical scenes and the failing slacks hold, and `QSKEW_MEAN_SHIFT` where that half is larger or no slack passes. The `offset.*` checks add each clock's `port_reference_offset_CLOCK`, and the `mean_shift` must then be the smallest room over the slow and fast scenes and the clocks, where a clock's room is half its smallest passing port-path slack less its own offset in that scene, never below 0 (0.9 ps from 2.6 ps less 0.4 ps, 0 from an offset of half the slack or more, 0.5 ps where clk_io's 3.0 ps less 1.0 ps binds beside clk_core's 2.6 ps). It must not depend on the typical scenes, the failing or `-` slacks, or the offset of a clock without a passing slack. A clock with a passing port slack but no offset line, or an offset that is not a distance (`-`, a negative figure, `nan`), must end the call with a non-zero status and no limits line. A missing figures file, of the first scene read or of the last, must end the call with a non-zero status and no limits line. The line must hold only key and value pairs, every key of the snapshot's `limits` among them, with the guards of the settings and no hold allowance, while the progress message goes to standard error. |
| `extract`, `only.*`, `other.*`, `kept`, `absent.*`, `own.*`, `twice.*`, `tns.*`, `fewer.*`, `same`, `same.other`, `moved`, `more`, `zero`, `missing.*`, `judge.*`, `against.*` (carry) | `tcl/carry_check.sh` takes the same functions out of `scripts/qskew_pass.sh`, or out of the pass script given as its argument, and calls `timing_only` on hand-written `verdicts.txt` files and `fewer_clock_violations` on folders of hand-written figures. A rejection that names target TNS, setup or hold WNS, or setup or hold violations, alone or together, must count as one on timing alone. One that also names clock pins over the slew limit, clock-net slew or capacitance, the slew, capacitance or fanout counts, or the cell area must not, and neither must a kept round, a round without a line, or a note such as `round2 left out for time`. Where a round has two lines the last one counts, a case that the user guide does not settle. The clock-net slew and capacitance counts of every scene and the clock-pin counts of the typical scenes are summed, and only a smaller sum than the start's counts as fewer. A missing folder, file or count of the mended result must never count as fewer. The `judge.*` checks let the pass's `mend_decision` call `judge_round` and the real judge on crafted figures. A mend that clears the clock network but loses hold and target TNS must be carried, and one that also raises a fanout count, a clock-pin count or the area, clears nothing, or leaves a figures file out must be dropped. `tns_only` must hold for a round whose last rejection names target TNS alone, and not when another reason stands beside it, nor for a kept round or a missing line or file. Through `mend_decision`, a mend that lowers the clock-net and clock-pin sum and loses target TNS alone must be kept for the clock network (`clock`), one that also worsens a negative setup WNS or a setup or hold count must be carried, and one whose sum does not fall, whose violation only moves into a typical scene, or that raises another count or the area must be dropped. The `against.*` checks call `judge_round` with the folder that a round would replace, and a round must be held to a kept mend's figures rather than the start's, appended to `verdicts.txt` under its own name, and never kept against a missing or empty folder. |
| `extract`, `settings`, `*.status`, `*.from`, `*.against`, `*.verdicts`, `*.kept`, `*.edited`, `*.final`, `*.written`, `start.steps`, `real_*`, `same_list*`, `exclude_*`, `time_*`, `fail_*` (route wiring) | `tcl/route_wiring_check.sh` takes the same functions out of `scripts/qskew_pass.sh`, or out of the pass script given as its argument, and runs the pass's own `route_pass` in a strict shell, with its mend decision and `qskew::judge` deciding on hand-written figures. The cases assume the block's `QSKEW_ROUTE_ROUNDS` of 3, and `settings` fails on any other value. Every step that needs openroad, the engine or the flow is replaced by a stand-in that logs its arguments and writes small placeholder files, and `date` moves on by a set tick at every reading. The engine's stand-in logs the database whose export it was given, its reference, and its exclusion file with the names that it held. In most cases `route_round` is a stand-in as well, which writes a prepared result for the round or reports no edits. The pass must end with status 0 after extracting, measuring and exporting its start once and writing the reference from that export. After a mend that is kept, or kept for the clock network, round 1 must start from the mend's database, parasitics and figures and be judged against the mend's figures. A carried mend must give round 1 the same inputs, judged against the start. After a dropped mend, or a mend round with no edits, round 1 must start from the start and be judged against it, and a mend with no edits must get no verdict line. A round that the judge rejects is carried. The next round must start from its database, parasitics and figures with a fresh export and be judged against the last kept result (the start, a kept mend, or a kept round 1 that breaks hold). Kept, that round must keep every carried round with it (round 1 and round 2 after a rejected round 1, the mend, round 1 and round 2 after a carried mend and a rejected round 1, and all three rounds after two rejected ones). A chain that runs out of rounds, or that ends at a round with no edits, must leave the last kept result and none of the chain's edits. A round with no edits inside a chain, while round 1 breaks hold, must leave the carried database to the next round, which solves on it through the empty round's export. Every other round must start from the last kept result, solve on that result's export and be judged against it. Rounds must go on after a rejected round and after a kept round whose result breaks a hard constraint (a hold WNS of 0.2 ps against the start's 0.31 ps, or a setup WNS of 3.5 ps against a baseline worst of 4 ps, both of which the judge keeps), up to exactly `QSKEW_ROUTE_ROUNDS` rounds (three rejected rounds of three, five of five, one of one, and three kept rounds that each break hold). They must stop after a kept round that breaks nothing, and after a round with no edits unless the last kept result breaks a constraint. `verdicts.txt` must hold the judge's lines with the notes `mend kept for the clock network`, `mend carried into round 1` and `ROUND carried into the next round` in their place. Whether a rejected last round, which has no next round, gets that note is a case that the user guide does not settle, and either is accepted. `kept.txt` and `route.edited` must name exactly the rounds whose edits the kept database holds, so a carried mend or round counts only when a later round of its chain is kept. `results/tool_route/6_final.odb` must be a copy of the last kept round's database, or of the input when no round is kept, and the pass must stream `tool_route` and write its frozen check against `tool/6_final.odb` with `route.edited`. The start of these cases has the clock-net violations that the mend clears, which the start choice never leaves in a tool variant, so in them the choice is replaced by one that keeps the tool variant. The 110 checks of the `start_*` cases let the real `qskew::broken_bars` compare the start's figures, those of the routed tool variant, with the baseline's in `work/measure/base`, which has 0.55% less cell area. With every bar met, also with a far worse target TNS or a cell area just under 2% over the baseline's, the pass must start from the tool variant. `route/start_variant` must then read `tool`, no `route/tool_breaks.txt` may be written, and `tool_route` must keep the tool variant's constraints and the tree pass's edits. With clock pins over the slew limit alone, which the mend clears, the pass must start from the tool variant as well. With a hold violation, a cell area over 2%, or several bars broken at once, `route/start_variant` must read `base` and `tool_breaks.txt` must hold one line for each broken bar. The start's figures and parasitics must then be the baseline's, the export, the mend and round 1 must take the baseline's database, and `tool_route` must hold the kept round's database or the baseline's, the baseline's constraints, no edit of the tree pass, and a frozen check against `base/6_final.odb`. With `QSKEW_RC_SCALE` at `slow 1.12 fast 0.88`, the scaled slow and fast copies of the start's parasitics must be the baseline's too. A figure missing from the baseline, or a scene missing from the start, must stop the pass before its export, with a message and no `tool_route` database. The `real_*`, `same_list*`, `exclude_*` and `time_*` cases run the pass's own `route_round` and `route_apply` over stand-ins for the mend, the engine, the route apply script, extraction and measurement. The mend must be given the start's export, so that it keeps that export's timing arcs. A round on a newly kept or carried result must export it with limits from that result's figures, a round after a failed apply must solve on the export of the round before it, and every solve must use the one reference. A change list that an earlier round routed on the same database must not be routed again and counts as a rejected round, with no carry note. An engine round solves on the database that an earlier engine round routed its list on only after a failed apply, so `same_list` repeats a list of a removal and a move whose apply fails without naming a record, which excludes nothing. That a list whose apply failed counts as routed is a case that the user guide does not settle. The same list on a carried result is on another database and must be routed. When the route apply script fails and names records in `QSKEW_REJECTED`, the round's `ROUND apply failed` line must name them, and they and no other name must enter `exclude` under a `qskew-exclude 1 pktbuf` line, each with a reason. No solve before the first failure may get `--exclude`, and every solve after it must get `--exclude` with that file, holding the names of every earlier failure. A failure that names no record, with no rejected file or an empty one, must exclude the inserted and resized instances of its list and not its removed instance or its moved pin. A failed apply of the mend counts the same way, and round 1 then solves without its records. After a failed apply on a carried round's result, or on a carried mend's, the next round must solve on that same database through the failed round's export, with `--exclude`, and when kept must keep the carried rounds and not the failed one. The round table of the user guide says that a round solves on the last kept result's export unless the judge rejected the round before it, while the text says that a failed apply leaves the database unchanged. The two differ here, a case that the user guide does not settle, and the cases follow the text. The `time_*` cases run the same pass with a clock that moves 1 s at each reading and with one that moves 7200 s, and the calls, verdicts, kept rounds and result must be the same, while the slow run's `times.txt` must show at least 7200 s for round 1. The `fail_*` cases make the measurement of the mend or of round 1, or the engine, fail, and the pass must then stop with a non-zero status, a message naming the step, and no `tool_route` database. |
| `route.*`, `verify.*` | a change list applied to the routed block, routed again and checked for placement, fill, routing and DRC |
| `block.*`, `network.*`, `parser.refused`, `before.*`, `mend.*`, `after.*`, `connections.*` | `tcl/mux_port_check.sh`, which `tcl/run.sh` calls, takes the clock mux block of `cases/mux_port` to its clock tree. There the net from clock port clk_b to the mux breaks the 320 ps slew limit at the slow corner in both modes, and no other pin breaks a limit. The checks show that the measurement counts it in each mode and refuses a report line it cannot read, that the mend clears it in both modes with no `# unmended` line and without writing the database, and that the applied list rewires no other net. |
| `weaken`, `count.*`, `measure.*`, `judge.weak`, `judge.refused`, `judge.mended`, `mend.*`, `apply`, `bars.*` (clock-pin slew) | `tcl/clock_pin_check.sh`, which `tcl/run.sh` calls, swaps the driver of the tiny block's leaf with the most register clock pins (17, on `clknet_3_7__leaf_clk_regs`) for a hold buffer in a copy of the tree database, which puts those pins at 161.7 ps against the 60 ps clock-pin limit at typical. The checks show that the measured count, pin population and worst pin agree with a plain listing of signoff's population, that a typical scene without the limit stops the measurement, that the judge rejects the weakened copy for its clock pins, and that the mend, run at the slow scene and then at typical from the slow scene's list, clears them with buffers driven from the weakened net, with no `# unmended` line. A mend from its own list must add nothing, the applied list must leave no pin over the limit, and the bar table must give each variant's count and fail the clock-pin line of a result that keeps the weakened leaf. Crafted inputs show that the count comparison, the judge check, the series check of the mend's list and the bar-table check can fail. |
| `mend.*`, `tighten.*`, `pick.sink`, `mixed.copy`, `spoiled`, `refused.*`, `weak.untouched` (mend timing) | `tcl/mend_timing_check.sh`, which `tcl/run.sh` calls, weakens the same leaf as the clock-pin checks and exports the weakened copy at the slow, fast and typical scenes of the first mode, as the route pass exports its start. Given the merged snapshot, the mend, run at the slow scene and then at typical, must clear the clock pins, and its line for the net must say whether it kept every timing arc of the shifted sinks. Copies of the snapshot then put arcs at their bound, min(guard, start). When every arc of the 17 sinks on the net is at its bound, every trial that clears the net breaks an arc, so the line must report broken arcs. When every arc of the one sink there whose arcs break on a shift either way (`valid_q`) is at its bound, the first buffer must break its arcs, and the line must end either with broken arcs or with every arc kept after a further buffer. There can be no more of them than the sinks on the net launch or capture, the worst one named must be such an arc, and it must lose slack when the applied list is timed again. Arcs of the other sinks at their bound must change neither the list nor the line. Without a snapshot the mend must write the list that it writes with the smallest buffer alone, which clears the net with one insert. With every arc raised by 1000 ps, so that none can break, it must write the list that it writes without a snapshot, on the weakened copy and on a copy where 8 of the net's loads already sit behind a buffer. On that copy, with the arcs of the 8 sinks behind the buffer at their bound, the line must report broken arcs, because a shift at the buffer's input moves every sink below it. A snapshot of the tree database, one without a typical scene, a version 2 header, a change list, an arc with a field missing, an arc that names an undeclared endpoint or launch sink, a snapshot without `hold_guard` or `setup_guard`, and a missing file must each stop the mend with a message that names the file and the fault, and no list may be written. The weakened database must be left as it was. |
| `merge.tap.*`, `export.*`, `flag`, `taps.*` (tap moves) | `tcl/tap_check.sh`, which `tcl/run.sh` calls, first merges three hand-written scenes (`tcl/tap_merge_check.tcl`). A tap move whose own shift is at least +0.5 ps in every scene must get STEPS 1, one at most -0.5 ps in every scene -1, and one with mixed signs or a shift within 0.5 ps of zero in any scene must be left out with its delay and side lines. A sink whose only edits were left out must not be listed as movable. A resize with STEPS 0 (`merge.resize.*`) takes its direction by the same rule. Of two edits of a sink within 1 ps of each other in every scene, the larger must be left out, and at equal area the one with the higher identifier (`merge.prune.*`). An insert or a remove with STEPS 0 must be refused with nothing written, and the message must name the edit, its kind and the step count of 0. The script then exports the tiny block's slow scene from a copy of the tree database with the radius unset and at 0, where no move may have STEPS 0, every resize must have it, no other kind may, and every move must go to the parent net, and at -5, `12um`, `nan` and `inf`, which must be refused with nothing written and a message that names `tap_radius` and the value. It also exports at 15 um, once from that copy and once from a second copy in which the nearest offered taps of four sinks are marked (one net dont-touch, one driver `FIRM`, one `LOCKED` and one leaf driver swapped for an inverter). `tcl/tap_export_check.tcl` derives the taps from OpenDB and the Liberty functions alone. It finds every SRAM and clock-gate clock pin in the database and fails if the snapshot lists a different set. The net above a chain of buffers and inverters stands for the root, gate, mux or divider, and a tap's distance is taken from its driver's center to the clock pin's average position. A net can serve a sink when it lies within the radius and has the same chain top and polarity, unless it is the sink's present net, the parent of any SRAM's or clock gate's net, marked, or a net with one load. The net goes to the nearest of the pins it can serve, and every movable sink must get the nearest four of its nets, or all of them where it has fewer, nearest first. Distances within 0.001 um of each other or of the radius may go either way. The check then recomputes the taps with each rule dropped in turn and fails if a rule changes no sink's taps. On the unmarked copy this is asked of the nearest pin, the limit of four, the parent, single-load, chain-top and radius rules, and on the marked copy of the marks and the polarity. All six SRAM and clock-gate pins of the tiny block are movable, so it cannot show whether a pin that is not movable keeps the nets nearest to it. |
| `export.*`, `fanout.*`, `sites.*`, `apply.*` (export limits) | `tcl/export_limits_check.sh`, which `tcl/run.sh` calls, exports the tiny block's slow scene without limits and counts, from OpenDB, the loads of every net that moves are offered onto. A fanout limit of 0 must give the same edits as none. At the largest sum of loads and offered moves nothing may change, and one below it the moves onto the nets at that sum must go while every other move, insert, removal and resize stays. It then fills every free site within 2.5 um of each offered insert with fixed cells in a copy and exports it with and without a displacement limit of 1 um. Every insert must lie within 1 um of a free site, and a first buffer that was moved must sit at the nearest free site to its place, within 10 um, with the sites that the moved buffers of other sinks take counted as occupied. The longest insert of every sink, applied at once, must legalize within 1 um, and the places offered without the limit must not. |
| `good`, `rc_scale_good`, `port_route_allowance_good`, bad settings, `env_missing`, `tree_limit_*` (settings) | `tcl/settings_check.sh` runs `scripts/qskew_pass.sh`, or the pass script given as its argument, on a throwaway design under `build/settings-tests` whose scripts are linked from the checkout. Good settings must reach the step, also with a `QSKEW_RC_SCALE` of `slow 1.12 fast 0.88 typical 1.0`. A guard, displacement or halo that is not a number, a fanout limit that is not a whole number, a missing SDC and a missing `qskew.env` must each stop the pass with a non-zero status and a message that names the setting, before any file or folder is written. So must a `QSKEW_RC_SCALE` with an unknown corner, a corner without its factor, a factor that is not a number, a factor ahead of its corner, or a factor run into the next corner (`slow 1.12fast 0.88`), and the message must name `QSKEW_RC_SCALE`. A `QSKEW_PORT_ROUTE_ALLOWANCE` of 1.5 must be accepted, and one that is not a number (`two`), is negative (`-1`) or has a unit (`1ps`) must stop the pass in the same way. The `tree_limit_*` checks copy the tiny block's tree database from `build/tiny` into two such designs, with `QSKEW_MEAN_SHIFT` at 3 ps and an allowance of 1.25 ps or 5 ps, and run the tree pass until a stand-in engine stops it at the solve. The limit in the pass's line `tree pass mean shift limit` and the `mean_shift` limit of the merged snapshot must both be 1.75 ps, and 0 ps where the allowance exceeds the bound. A missing tree database fails them. |
| `write*`, `tool.*` (tool manifest) | `tcl/frozen_tool_check.sh` clones the checkout into `build/frozen-tool-tests`, with its working changes committed in the clone, and runs `scripts/check_frozen.sh` there on the scheduler drop, whose `qskew.env` sources the packet buffer's. `--write-tool pktbuf_drop` must refuse, and write no manifest, while an engine source or the sourced `flow/pktbuf/qskew.env` differs from the commit. On a clean clone it must write `tool.sha256`, which verifies and lists the engine, Tcl, pass script and both settings files, and `tool.commit` with the clone's commit. `--tool pktbuf_drop` must then exit with 0 and say that the tool is as frozen. With a changed engine source, an added Tcl file, the changed sourced settings, a removed Tcl file, all three at once, and the three committed, it must exit with 0, name each such file and no unchanged one. A missing manifest, a missing commit file, an empty manifest and no block must each give exit 1. |
| `*_start*`, `*_variant`, `kept_rounds*` (frozen route) | `tcl/frozen_route_check.sh` runs the Makefile's `FROZEN_ROUTE`, or that of the Makefile given as its argument, on stand-in build folders through a makefile of two targets, with a stand-in `signoff` on the path (11 checks). Where `route/kept.txt` is empty, `tool_route` must pass only as a byte copy of the database of the variant that `route/start_variant` names, so a copy of the tool variant must fail after a start from the baseline and the other way round. A missing or empty `start_variant`, or one that names a variant without a database, must fail. Where a round is kept, signoff's frozen check of `tool_route` must be called, and its status must decide. The header parser must give the same through `SIGNOFF_FROZEN`, with its own platform in the path. |
| `all_met`, `missed.*`, `missing.*`, `duplicated.*`, `unreadable.*`, `joined.*`, `not_applicable.*` (bar verdict) | `tcl/bars_verdict_check.sh` runs `scripts/bars_verdict.sh` on bar tables derived from `cases/bars/met.txt` (every bar met) and `cases/bars/pktbuf.txt` (a full-size table trimmed to six figure rows, its bar lines as written). A table with every bar met, and one whose tool variant line alone reads EXCEEDED or is missing, must give exit 0, as must a target TNS line that reads that the bar does not apply. Each of the seven bars missed (NOT MET, NOT MET with its list, EXCEEDED) must give exit 1 and be printed as missed by name. A bar line missing, repeated, cut short, without a verdict, run together with the line before it, or a cell area line that claims the bar does not apply, must give exit 1 and name the bar, and so must an empty, missing or unnamed table. |
| `listed.*`, `other.alone`, `passes`, `silent.failure`, `unparsed.failure`, `usage` (known miss) | `tcl/known_miss_check.sh` runs `tests/known_miss.sh`, which CI wraps around the reduced block's gain check, on stand-in commands. A check that fails on the listed item alone must give exit 0. One that also fails on another item, fails on another item alone, passes, fails with no message or with an unparsed one must give exit 1, and a call without the `--` separator exit 2. |
| `extract`, `scaled.*`, `typical.*`, `unscaled.*`, `*_unit.refused`, `no_unit.unscaled`, `extract.failed`, `corner.*`, `sessions.*` (capacitance scale) | `tcl/rc_scale_check.sh` takes the shell functions and scene lists out of `scripts/qskew_pass.sh`, or out of the pass script given as its argument, and runs the pass's `extract` with `openroad` replaced by a stand-in that writes the hand-written SPEF of `cases/rc_scale`. With `QSKEW_RC_SCALE` at `slow 1.12 fast 0.88`, and at `typical 1.05`, each corner named must get a copy that holds every line of the extracted file but the `*C_UNIT 1 PF` line of its header, which must give the factor in PF, and the extracted file must stay as it was written. With the setting unset no copy may be written. A header whose unit line is missing, is in FF, or stands only below the body must stop the extraction with a message that names `C_UNIT` and leave no copy, while with no scale the unit is not read. A failed extraction fails the step. `corner_spef` must give the copy of a named corner, the extracted file for any other corner or with the setting unset, and nothing where the pass has no parasitics. The `sessions.*` checks run the pass's `measure_all`, `export_all` and `mend_clock_nets` with both modes and every typical scene, and each of the 14 sessions must be handed its own corner's file, which must exist. |
| `real.count`, `none`, `insert.*`, `resize.*`, `remove.in_net`, `move.*`, `foreign`, `supplies`, `all`, `script.*` (antenna records) | `tcl/antenna_records_check.sh`, which `tcl/run.sh` calls, takes `antenna_records` and the antenna check that calls it out of `scripts/qskew_route_apply.tcl`, or out of the script given as its argument, because the script's main body runs on source. `tcl/antenna_records_check.tcl` fills in the list of `cases/antenna_records` from the tiny block's tree database (an insert in front of `lane[0].u_ram`, a resize of the lane gates' leaf driver, the removal of a buffer that drives registers alone, and a move of `half[1].u_gate_out/CLK` onto the other egress leaf), applies it with `qskew::apply` and connects the supplies, as the route apply does before its checks. `check_antennas` is then a stand-in that finds a violation only on the nets that a case gives. A record must be named when a net that it names, or a signal net of its own instance, is in violation: the insert for its new net or the net that drives it, the resize for its input or its output net, neither of which the record names, the removal for its input net, and the move for the net it leaves or the net it joins. No record may be named for the other nets of the SRAM and the clock gate whose pins the insert and the move name, for the gated clock of a lane gate, or for the supplies, and with the nets of every record in violation each record must be named once. A move has no instance of its own, and the pin's instance does not count, a case that the user guide does not settle. Given a rise from 3 to 5 violations, the script's antenna check must write one `exclude NAME REASON` record for each record named, with its instance or pin and a reason that gives its line and the antenna violation, and must stop with an error, also without `QSKEW_REJECTED`. At equal counts it must name nothing. `real.count` shows on the routed tiny block that the real `check_antennas -net` returns a count, as the stand-in does. No case routes an edit that really adds an antenna violation. |
| `plant`, `input.drc`, `route`, `result`, `result.drc` (route crossing) | `tcl/route_crossing_check.sh` removes the fillers of the routed tiny IHP SG13G2 block in a scratch session and finds free sites for an `sg13g2_buf_1` whose input pin has every Metal2 track over it taken by the wire of an untouched net, for an insert in front of the nearest register clock pin. The route apply must write its output, keep the buffer on the planted sites, name every crossing net among those it routes again, and leave every net routed, with no violation in a fresh DRC check that the input lacks. Before the route apply routed crossing nets again, this case left two Metal Spacing violations on Metal2 at the buffer's input pin. |
| `measure.*`, `units.*` (units) | `tcl/units_check.sh` takes the tiny IHP SG13G2 block of `cases/tiny_ihp`, whose Liberty time unit is the nanosecond, to its tree and measures its slow and typical scenes. Setup and hold WNS and TNS, every target slack, target TNS and WNS, and the worst clock-pin slew must equal the timer's figures in ns times 1000 within 0.002 ps, and every instance that the Liberty text marks `clock_gating_integrated_cell` must have its enable among the targets. Every row of the noise step, run on the placement estimate written as SPEF, must equal the timer's slacks in the same way. |
| `merge.node.*`, `lists.*`, `gates.*`, `export.*`, `merge.asap7`, `read.merged`, `nodes.*`, `apply.gate.*` (nodes) | `tcl/node_check.sh`, which `tcl/run.sh` calls, first merges three hand-written scenes in `tcl/node_check.tcl`. A node resize with one sign in every scene must get STEPS 1 or -1 and keep its delay, side and added lines, one without a delay in any one scene, or with mixed signs, must be left out with those lines, and a node whose only resize is left out must not be movable. On both tiny blocks every cell that the typical Liberty marks `clock_gating_integrated_cell` and the database has must match a pattern of the flow's `DONT_USE_CELLS`, and `scripts/qskew_buffers.tcl` must give an empty gate list. The slow and typical scenes of the ASAP7 block are then exported with `QSKEW_NODES` at 1 and merged. In the slow and the merged snapshot every gate and divider sink must have one node on its pin and net, with one gate sink for each clock-gate instance of the database. Every node must sit on its driver's clock input on its net, drive a net of the tree below it, and be named by no arrival, arc, endpoint or mean. Every edit of a node must be one resize of its driver from its present cell, with side and added records on the net above alone. A buffer node's driver must have only sinks as its loads, at least two, a movable SRAM or gate among them, and at least one resize, and the block must have such a node (the SRAMs' leaf driver, because the lane gates' leaf also drives a load cell). No edit of a pin may resize a driver of several loads or a gate's own cell, no edit may resize a divider's cell, and with the gate list empty no gate may be resized. A control export of the slow scene with three RVT ICG cells as the gate list must resize gates, each only to a clock gate of the list with the pin names of its present cell, an export with `QSKEW_MAX_SINK_EDITS` at 2 must give no node more than two edits, and one with `QSKEW_NODES` at 0 and the same gate list must write no node and resize no gate or shared driver. `qskew::apply` must refuse a resize of `lane[0].u_gate_bank` to ICGx2 with the gate list empty or holding the present cell alone, and one to a buffer, each naming line 2 and leaving the input unchanged, and must apply the resize with both cells in the gate list. Every ICG cell of ASAP7 has the same pin names, so no case shows the refusal of a gate cell with other pins. |
| `cells.*`, `mark.*`, `export.*`, `merge.*`, `read.*`, `ladder.*`, `case.*`, `control.*`, `apply.*` (ladders) | `tcl/ladder_check.sh`, which `tcl/run.sh` calls last, works on the tree databases of both tiny blocks. `tcl/ladder_check.tcl` derives the clock buffer list from the typical Liberty, OpenDB and the flow's `DONT_USE_CELLS` alone (every cell the timer takes for a buffer whose name contains `buf` and whose master the database has, less the dont-use patterns), and `scripts/qskew_buffers.tcl` must give the same cells (12 on ASAP7, 5 on IHP SG13G2), drop a cell that an added dont-use pattern names, and narrow the list to the two cells that `QSKEW_BUFFERS` names. A hold or delay cell, a cell of another threshold voltage, an unknown name and a dont-use cell in `QSKEW_BUFFERS` must each stop it with a message that names the cell and no list. The slow and typical scenes of both blocks are exported with the whole list and merged. In the export of one scene every SRAM and clock-gate pin whose net and cell are not dont-touch must have a chain of one to four buffers of one cell of the list, in every cell and length. A resize must change the buffer that drives its sink alone, which is no inverter, clock gate, fixed or dont-touch cell and whose input is on no dont-touch net, to another cell of the list of the same height. Every such cell that fits at the site must be offered, and no other. A cell fits where a stretch of its width on the row's site grid covers the present cell and meets no other cell, macro with the `QSKEW_HALO` halo, or placement blockage, and a fit that the halo alone decides is printed and may go either way. On ASAP7 the resizes must go both to wider and to narrower cells. No edit may change a pin on a dont-touch net, remove or resize a fixed or dont-touch cell, move a sink across an odd number of inverters, or remove anything but a buffer. In the typical scene and in the merged snapshot every `load` record must have a load, slew and slope above zero, every net that an `added` record names must have a `load` record, and each edit must name exactly the nets that the user guide says it changes: an insert the sink's net, a move both nets (negative on the one it leaves, positive on the other), a remove the net above, and a resize the net above, with the sign of the Liberty input-pin change where that is over 5%. Marked copies of the ASAP7 tree (`mark.*`) must then show their rule (`case.*`), and the unmarked export the opposite (`control.*`), so that each mark decides something. With the nets above the egress gates' own buffers dont-touch, those buffers are neither removed nor resized while the gates keep their inserts. With the lane gates' shared leaf dont-touch, the lane gates get no edit. With the net above the SRAMs' leaf buffer dont-touch, no SRAM is moved onto it. With one SRAM cell dont-touch, that SRAM gets no edit and the other keeps its inserts. With one egress buffer `FIRM` and the other dont-touch, neither is resized or removed and both gates keep their inserts. With one egress buffer boxed in by abutting fixed cells and the other by placement blockages, neither gets a wider cell and both keep narrower ones. With the egress buffers, the buffer above them, the SRAMs' leaf buffer and the buffer above it swapped for inverters, which keeps every sink's parity, no egress buffer is removed or resized and no SRAM is moved onto the net above its leaf. `qskew::apply` must refuse an insert and a resize whose cell is outside its list, and an insert with no list, and on the dont-touch copy the removal, resize, move and insert that the marks forbid, each with a message that names the change list and line 2 and with the input database unchanged, while the same lists apply to the unmarked copy. With `-rejected` it must name the refused removal's instance and line in an exclusion record. |

The judge cases start from the figures of the full-size route pass, which must be kept, and change one rule's inputs each: a negative WNS that gets worse, target TNS that falls, each violation count rising by one, a scene or a key the judge needs left out. The port budget cases move every reference arrival by 5 ps and every port figure by what that shift costs, so the held figures equal the base's, and then take 4.2 ps or 2.5 ps from one held figure or leave a key out. Two more cases are worked by hand on the base with late and early reference arrivals. An egress reference arriving 2.0 ps later with an output setup path that loses 1.0 ps must give -3.0 ps, with shares of -2.0 ps for the reference and -1.0 ps for the path, and a core reference whose early arrival is 1.5 ps later with an input hold path that loses 0.5 ps must give -2.0 ps, -1.5 ps and -0.5 ps. In the bar table built on the first of them as the tool variant, the line that begins `tool variant, ` must give the same three figures, and the route result's line the 0.0 ps of the cancelled case. The comment at the top of each table gives its columns.

## Header parser testbench

`tests/hparse_bench.sh` lints both tops of the header parser with Verilator
and runs the self-checking testbench of `tb/hparse` on each top at five clock
settings (table clock at 3.1, 13 and 37 ns, and both clocks at 7.3 ns, with
both periods drifting in the later phases, and the signed-off periods of
9.6 and 12.5 ns held steady). The bench reads the kit's own
SRAM and cell models and checks every result record against its reference
model, through normal traffic with stalls, table updates during traffic, a
reset of each clock domain alone in mid-traffic, and a transfer in the first
cycle after each reset ends. Each reset pin, alone and then both together, is
also lowered in the middle of a parse cycle in which an update slot is due and
every lane holds a complete header. An assertion in `hparse` fails the run if
the update slot, the protocol table's write or a lane's issue changes at any
time other than a rising edge of `clk_parse`. A run passes only when its log
has the line `BENCH PASS`. A missing Verilator or kit stops the script with an
error.

## Planted faults

CI plants faults in copies of the tree and fails unless a check catches each one. The faults are rows of `cases/planted_faults.tsv`, drawn by `planted/draw.tcl` and run by `planted/run.tcl`, which `make planted` calls last in `make test`, once the tiny block and the reduced block's placed database exist.

A row gives the file, the line as it was drawn (its text and its number), the operator, the faulted line and the check that is expected to catch it. For each row the runner copies every file that git knows of, build/ aside, into a folder of its own under `$TMPDIR`. It then finds the line by its text, taking the one nearest the drawn number when several are equal, puts the faulted line in its place and runs the check in the copy. Every check is first run on a clean copy, where it must pass, and each step uses at most 4 cores. A check that runs past ten times its clean run, and past 120 s, is stopped and counts as hung.

| group | files | check | caught when |
|---|---|---|---|
| `engine` | `src/engine/*.cpp` but `synth.cpp` | the engine is built in the copy (Release) and ctest runs | a test fails |
| `tcl` | `common`, `export`, `merge`, `apply` and `reference.tcl` of `tcl/qskew` | `tcl/run.sh` with the copy's engine, on the tiny block's layouts taken from `build/tiny` | a check fails |
| `rtl` | `rtl/pktbuf/*.sv` | `signoff run --only bench` on `pktbuf_small`, then on `pktbuf` | a run of either bench fails |
| `sdc` | `flow/pktbuf/pktbuf.sdc` | `signoff run --early` on `build/pktbuf_small/results/asap7/pktbuf_small/base/3_place.odb` | the sdc, constrained or exceptions check fails |

The runner confirms that the bench compiled, and the timer read, the copy's file rather than the checkout's. The frozen-file manifest is reported for a row when it flags the change, but it never counts as a catch. Some files are never drawn, because no check in CI reaches them: `synth.cpp` writes synthetic snapshots for scale runs, `measure.tcl` and `report.tcl` serve only the end-to-end pass, and the flow settings (`config.mk`, `qskew.env`) are read only by the reduced block's whole flow, which holds them to no figure.

| operator | fault |
|---|---|
| `relational` | `<` and `<=`, `>` and `>=`, `==` and `!=` (in Tcl also `eq` and `ne`) swapped; in SystemVerilog `<=` is never taken, because it is also an assignment |
| `arithmetic` | binary `+` and `-` swapped, and in C++ also `+=` and `-=`, `++` and `--` |
| `constant` | a number stepped up or down by one unit of its last digit, a sized Verilog literal within its width; parameter defaults are left out, because an instance sets them |
| `condition` | the condition of an `if` or `while` negated |
| `bitwise` | binary `&` and `\|` swapped |
| `logical` | `&&` and `\|\|` swapped |
| `drop` | a whole statement, or one Tcl command, removed |

Comments and string literals are never changed, and a line that holds a tab is never drawn. In Tcl an operator counts only inside an expression. For `drop`, an assignment, call or command counts only when it is the whole line and the line before it ends a statement.

### Running and reading the result

    make planted
    tclsh tests/planted/run.tcl --tiny build/tiny --odb PLACED_ODB 3 5 --keep

The second form runs rows 3 and 5 only and keeps the copies and logs. Each row ends with one verdict:

| verdict | meaning | what you do |
|---|---|---|
| CAUGHT | the check failed, or hung | nothing |
| MISSED | the check passed with the fault in place | write a test that catches it, or show that the fault is equivalent |
| NO BUILD | the engine does not compile, or the bench does not elaborate | delete the row and draw another from its group |
| LINE GONE | no line of the file has the row's text | delete the row and draw another from its group |
| CANNOT RUN | the check did not pass on a clean copy, or a tool, layout or report is missing | mend the check or its input |
| EQUIVALENT | the row is listed in `cases/planted_equivalent.tsv` | nothing |

The runner exits with 1 unless every row that is not equivalent is CAUGHT. It also exits with 1 when the table has fewer than three such rows, or lacks one in the tool (`engine` or `tcl`), one in the design (`rtl`) or one in the constraints (`sdc`). On six rows it takes about 3.5 minutes.

### Drawing rows

    tclsh tests/planted/draw.tcl -seed N -count K [-group GROUP]

Draws take the groups in turn (`engine`, `tcl`, `rtl`, `sdc`), carrying on from the number of rows in the table, and `-group` keeps them to one group. For each row an operator is picked among those that apply somewhere in the group, then a line that it applies to, then one of its faults on that line. A line already in the table is never drawn again, and the same seed on the same table gives the same rows. The script only appends. Commit new rows before you run them.

A row leaves the table only when its line is gone or its fault does not build, in a commit of its own that gives the reason. Draw its replacement with `-group`. A fault that is shown to be equivalent keeps its row. Add a line with its id and the reason to `cases/planted_equivalent.tsv` (columns `id` and `reason`, tab-separated, under a column line), and draw another row.
