# Engine tests

Every folder under `cases/` that is listed in `CMakeLists.txt` is one ctest test of `qskew solve`. A folder holds a hand-written `snapshot.txt`, `reference.txt` and `expect.txt`. The runner `unit/run_case.tcl` runs the engine on the case in a fresh work folder under the build tree, prints each check with its result, and exits with 1 if any check fails, any expectation line cannot be parsed, or the engine cannot be run. You run them all with `ctest -L engine` from the build folder, or one case directly:

    tclsh tests/unit/run_case.tcl build/qskew tests/cases/dr1_shared_leaf /tmp/dr1

## Expectation lines

Blank lines and lines that begin with `#` are ignored. The first three kinds set up the run, and every other line is a check. Numbers compare within 0.01 ps, and `OP` is one of `==`, `>=`, `<=`, `>` and `<`.

| line | meaning |
|---|---|
| `snapshot FILE`, `reference FILE` | input in place of the case's own file, relative to the case folder |
| `option ARGUMENT...` | extra arguments for `qskew solve` |
| `exit CODE` | exit status of the engine |
| `outputs` | the change list, predict table and report all exist, and both headers repeat the snapshot's block (and checksum) |
| `no-output` | none of the three output files exists |
| `stderr-matches REGEX` | the engine's standard error matches the Tcl regular expression |
| `change KIND FIELD...` | the change list holds this record (`*` matches any field, numbers compare within 0.001) |
| `no-change NAME` | no change record has `NAME` as a field |
| `changes N` | the change list holds exactly `N` records |
| `shift PIN SCENE OP VALUE` | predicted arrival shift of a sink (0 when it has no `shift` record) |
| `predict PIN SCENE CHECK OP VALUE` | predicted setup or hold slack of an endpoint (its start slack when it has no `predict` record) |
| `predict-consistent` | every `predict` record agrees with the snapshot's arcs moved by the `shift` records, and every endpoint whose slack moves has a record |
| `bounds-kept` | every endpoint in every scene ends at or above the hard bound of the user guide's constraint table |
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
| `dr6_port_arcs` | port arcs move with their inner register only |
| `dr7_chain`, `dr7_step`, `dr7_area` | an endpoint left by a true constraint cycle, by step size and by the area budget, each with its cause |
| `dr10_slew_cap` | an edit over the slew or load limit is never taken, one at the limit is |
| `fixed_arc_below_guard` | arcs below their guard that no edit reaches do not stop the solve |
| `side_shift_fixed_reference` | an edit whose side shift breaks hold in the fixed reference is left out |
| `tree_hold_allowance` | in the tree pass hold may use the allowance, and each endpoint that does is charged a hold buffer |
| `max_steps_cap` | `--max-steps` limits the steps of a sink |
| `mode_shared_tree` | a step below the mode mux is checked in both modes |
| `bad_*` | malformed input gives exit 1, an error that names the file and line, and no output |
| `determinism` | tied choices give the same files in three runs |
| `report_one_block` | an endpoint that fails in two scenes has one block in the report |

The comment at the top of each `expect.txt` works the case through. Where the user guide leaves a choice open, the comment says which reading the case takes.
