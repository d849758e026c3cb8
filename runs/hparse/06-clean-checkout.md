# 06: the parser from a clean checkout, and where its misses come from

`make hparse CORES=8` ran on a clean clone of commit 324e8b3 with an empty
build folder, on a new machine of the same kind (15 cores, 47 GB), beside the
packet buffer's release run and the scheduler drop's baseline. The stock
flow, the tree pass, the stock routing of its result, the route pass, the
no-edit rerun, the bar table and signoff's timing, layout and logic checks of
every variant all ran from that one target.

## Reproduced

The baseline's start and routed figures (`qskew_pass.sh hparse baseline`)
are identical, line for line, to `runs/hparse/baseline-figures.txt` of record
04. The tree pass chose the same 18 records, the route pass the same lists,
and the bar table equals record 05's in every figure:

| figure | base (= rerun) | tool | tool_route |
|---|---|---|---|
| target TNS, func_slow | -4,336.1 ps | -1,133.7 ps | -2.3 ps (0.1%) |
| setup WNS, func_slow | -2,099.1 ps | -1,652.1 ps | -1,618.5 ps |
| hold WNS (violations), fast | -132.6 ps (50) | -77.2 ps (51) | -22.6 ps (14) |
| clock pins over 150 ps at typical | 43 | 46 | 45 |
| max capacitance / fanout violations, slow | 11 / 6 | 24 / 7 | 24 / 7 |
| cell area | 718,821.7 um2 | +0.03% | +0.02% |

Round 1 of the route pass failed its ECO route on one new antenna violation,
the route apply named `qskew2_buf_2821_1` alone, and round 2 solved without
it and was kept, as in record 05. signoff's equiv check passes on every
variant, and its timing check agrees with `qskew::measure` (tool_route: fast
hold -22.634 ps, 14 of 6,220 endpoints).

| step | time |
|---|---|
| synthesis, floorplan, placement, tree | 56 s, 12 s, 226 s, 107 s |
| global route with repair, base and tool variant side by side | 500 s, 652 s |
| detailed route, base and tool variant side by side | 2,543 s, 2,610 s |
| tree pass (export 199 s) | 290 s |
| route pass (mend 454 s, round 1 740 s, round 2 565 s) | 2,054 s |
| no-edit rerun | 210 s |

`06-clean-checkout-edits.png` marks in yellow the cells that the tree pass's
list, the mend and the kept round 2 name (51 cells) on the final placement.

## The fourteen holds

signoff's hold report at the fast corner for tool_route, against the same
endpoints in the base and the tool variant:

| endpoint | from | base | tool | tool_route |
|---|---|---|---|---|
| 10 `u_intake.data_q` registers of both lanes | `in_data` ports | -55.5 ps at worst | | -22.6 ps at worst |
| lane 1 action table `A_DIN[4]` | `carry_stage[3].stage[4]` | +199.7 ps | -33.5 ps | -14.3 ps |
| lane 0 `s3_vlan[9]` | `s2_vlan[9]` | -4.5 ps | -10.3 ps | -10.3 ps |
| lane 1 protocol table `A_ADDR[5]` | `u_intake.word[3].stored[61]` | +26.2 ps | +19.1 ps | -6.4 ps |
| lane 0 `s4_epoch[10]` | `s3_epoch[10]` | +21.3 ps | -0.7 ps | -0.7 ps |

Ten are input-port holds at plain registers that no clock gate drives, which
the baseline already breaks by up to 55.5 ps. The tool moves no plain
register, and the engine holds a port arc at the smaller of its slack with
the budget fixed and with the budget following the mean, so it credits no
gain there. signoff takes the input budget from the reference register's
arrival (`lane[1].u_lane.u_results.store[0].entry[127]`, behind a result
FIFO gate), so where the edits moved it later the holds improved, by 33 ps
at worst, which the engine does not credit.

The other four are the tool's own. The tree pass took the action table's
`A_DIN[4]` from +199.7 to -33.5 ps and `s4_epoch[10]` from +21.3 to
-0.7 ps through the stock routing after it, although the tree pass held
every hold at its 30 ps guard on placement parasitics with no hold
allowance. The route pass took the protocol table's `A_ADDR[5]`, whose
clock net is the owner's dont-touch net, from +19.1 to -6.4 ps, where its
guard was the start's +19.1 ps. Its prediction missed the re-timed target
slack by 14.2 ps on average and by 139.7 ps at the lane 1 match gate, so
the engine's model of the routed block is far off on this kit. The judge
keeps the round, because the hold WNS (-77.2 to -22.6 ps) and count (51 to
14) both improve. It compares figures over the block, not endpoint by
endpoint.

## The clock pins

The route pass's mend left 45 register clock pins over the 150 ps limit at
typical, on the leaves of the lane 0 result FIFOs (`u_results.store[0..3]`),
each with the reason "no buffer fits, for want of a single driver, a movable
load or a free site within reach". The leaf drivers are single and their
loads movable, so the site is what fails. `QSKEW_HALO` is 40 um, the macro
placer's spacing, and the result FIFOs lie 3 to 30 um above the lane 0
destination table, so the tool takes every row there for the SRAM's halo.
The floorplan's rows end 2.3 um beside each SRAM and 3.0 um above it, and
the flow places logic up to them. Even with a 3 um halo, the nearest free
site for an `sg13g2_buf_1` to the store 1 leaf driver is 34 um away, beyond
the 20 um that legalization may move a buffer, because the FIFO's rows are
full there.

## drc, lvs and frozen

On this machine signoff's drc check finished, in 7,058 s on the baseline,
where the machine of record 04 had timed out after 180 minutes. The
baseline and tool_route each have the same two NW.b1 markers, 1.1 um below
the lower edge of the two protocol tables, which the stock floorplan left
(listed in `signoff/pending`), and no other. lvs passes on both, and the
frozen check passes on the tool variant and on tool_route. The drc checks
of the tool variant and of the no-edit rerun were stopped to free memory
for the packet buffer's detailed routes, so they have no verdict.

## The 3 um halo, tried

Both passes were started again with `QSKEW_HALO` at 3 um (commit 8124643)
on the same baseline, from a copy of its build folder. The tree pass chose
21 records (18 before) and left 13 endpoints below their bar, with a
prediction error of 5.0 ps on average and 14.1 ps at worst. After the stock
routing its result was worse than with 40 um, as the route pass's start
measured it:

| figure | 40 um (above) | 3 um |
|---|---|---|
| target TNS, func_slow | -1,133.7 ps | -2,190.6 ps |
| hold violations, fast | 51 | 40 |
| clock pins over 150 ps at typical | 46 | 60 |
| max capacitance / fanout violations, slow | 24 / 7 | 26 / 7 |

Its route pass was still running when this was written. The cause of the
worse routed result was not traced, the result FIFOs' rows hold no free site
within 20 um at either halo, and `QSKEW_HALO` goes back to 40 um.
