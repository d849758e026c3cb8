# Packet buffer: first full-size tree pass

The frozen baseline (`make pktbuf-baseline`, core clock 820 ps) had not left
its post-tree repair when this run was made: with 4,250 failing endpoints the
flow's repair spent more than 50 minutes on its worst 5% and was still at
-194 ps. To run the tool at full size at all, the baseline's placed database
(`base/3_place.odb`) was taken through the flow's own tree step with the
post-tree repair hook left out, into the variant `norepair`, and the tree pass
was run on that. This is not the tree pass's defined input, so none of the
figures below is a bar figure. The code is that of commit f4c2397 (the apply
was run again with the 10 um displacement limit that commit sets, after the
first apply refused the list at 5 um).

    QSKEW_TREE_FROM=norepair QSKEW_TREE_TO=norepair_tool QSKEW_TREE_NAME=tree_norepair \
      NUM_CORES=5 scripts/qskew_pass.sh pktbuf tree

## What the start looks like

The stock tree puts the 12 SRAMs on a tree of their own and clocks them early:
their clock pins see 396 ps on average at the slow corner (350 to 453 ps),
against 525 ps for the 10,566 registers. SRAM inputs are therefore the worst
endpoints of the block.

| figure, slow corner, both modes alike | start |
|---|---|
| setup WNS | -329.2 ps |
| setup TNS | -594,660 ps |
| target setup TNS (SRAM inputs / clock-gate enables) | -49,494 ps (-47,019 / -2,474) |
| failing target endpoints | 361 of 540 |
| hold violations, slow / fast | 412 / 528 (the flow's hold repair had not run) |
| cells, standard-cell area | 53,591, 8,559.7 um2 |

## Result

The engine read 10,667 sinks, 100 movable sinks, 476 edits and 84,640 arcs,
and solved in 4 s. It chose 25 records (15 inserts, 9 moves of clock-gate
clock pins to an earlier tap, one removal of a CTS delay buffer) and lowered
its own cost from 593,607 ps to 103,091 ps, almost all of it hold, because a
negative hold slack weighs ten times a target's setup slack.

| figure, slow corner | start | after the tree pass |
|---|---|---|
| target setup TNS | -49,494 ps | -49,539 ps |
| setup WNS | -329.2 ps | -329.6 ps |
| hold violations, slow / fast | 412 / 528 | 155 / 240 |
| standard-cell area | 8,559.67 um2 | 8,560.76 um2 (+0.01%) |

Predicted against re-timed target slack at the slow corner: 355 endpoints,
mean error 15.3 ps, largest -34.4 ps (`bank[3].u_data_bank/wd_in[27]`).

The report lists 399 endpoints below their bar: 235 setup with cause `range`,
88 setup `step`, 29 setup `chain`, and 47 hold (8 `range`, 39 `step`). The
worst SRAM inputs (`we_in`, `ce_in`, `addr_in` of the data banks and
descriptor SRAMs, -278 to -296 ps) are `range`: the SRAMs' read paths also
fail, so no SRAM may move later without making a failing non-target endpoint
worse, and an SRAM's longest chain of four buffers (156 ps) would not close
them anyway.

## Time per step

| step | time |
|---|---|
| measure the start, 5 scenes side by side | 87 s |
| export, 5 scenes side by side (arcs 217 s, 900 trials 137 s per scene) | 437 s |
| merge and solve | 5 s |
| apply and legalize | 34 s |
| re-time, 4 scenes | 94 s |

The merged snapshot has 167,104 lines (15 MB).

## What failed or went unchecked

The first apply refused the change list, because legalization moved one
inserted buffer 5.02 um, over the 5 um limit; the database was left untouched
as intended. The edited tree was not routed, so no route pass, no extraction
and no signoff check ran on it. The rerouting change on untouched nets was not
measured at full size. The picture `02-tree-pass-edits.png` marks the inserted
buffers and the edited sinks (yellow) on the placement.
