# New baseline: 750 ps routed, and the other candidates

The packet buffer was taken through the stock flow at 750 ps with the
settings of commit 4f5e673 and 2560e18 (every repair at 100% but the post-tree
repair at 5%, 58% core utilization, the owner's tree constraints written after
CTS). The run was made in a copy of the tree whose flow files differ from the
committed ones only in comments and in `GDS_ALLOW_EMPTY`, which was given on
the command line of the GDS step (`/var/cache/quinag-skew/p750s`, started by
`scripts/flow.sh pktbuf base final`, then `make do-gds`). Global routing started at 08:08 from the tree database of
`08-baseline-periods.md`, and the GDS was written at 11:23.

The placement is in `12-baseline-750-placement.png`.

## Routed figures

Measured by `qskew::measure` in one fresh session per scene, on parasitics
extracted from `6_final.odb`, with 5% derates:

| figure | func_slow | alt_slow | func_fast, alt_fast | func_typical |
|---|---|---|---|---|
| setup WNS | -82.7 ps | -82.7 ps | +153.5 ps | +88.7 ps |
| setup TNS | -10.36 ns | -10.35 ns | 0 | 0 |
| failing endpoints | 664 | 660 | 0 | 0 |
| target TNS | -951.7 ps | -951.7 ps | 0 | 0 |
| of it SRAM inputs, gate enables | -769.9, -181.7 ps | the same | | |
| failing targets (of 540) | 45 | 45 | 0 | 0 |
| hold WNS, violations | +16.3 ps, 0 | +16.3 ps, 0 | -2.9 ps, 2 | +2.1 ps, 0 |
| clk_core latency at registers | 338 to 472 ps (skew 134 ps) | | 200 to 274 ps (74 ps) | 252 to 344 ps |
| clock-net slew, capacitance violations | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| cells, cell area | 59,950, 8,961.3 um2 | | | |

The setup WNS is 11.0% of the period, 1% outside the specification's window
of 5 to 10%. The two hold violations are input-port paths into the ingress
data registers (the worst from `in_data[5]`), 2.9 ps short at the fast
corner, as the flow's hold repair left them.

signoff, each with its own output folder (`build/signoff/pktbuf-base`,
`-base-drc`, `-base-lvs` in the checkout at commit d1b6e7d):

    PASS  drc          3 of 3 items passed, 819 s   (45 of 225 windows)
    PASS  lvs          7 of 7 items passed, 315 s
    OPEN  slack        36 of 42 items passed
            fail setup/func/SS: -0.082678 ns ... egress[0].u_descriptor_ram/ce_in; 660 of 11189 endpoints miss
            fail hold/func/FF: -0.00285 ns, in_data[5] to ingress[0].u_ingress.data_q[5]$_DFF_P_/D; 2 of 11145 endpoints miss
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row pktbuf-*:electrical: remove the row

Every other check of timing, layout and logic passed, `equiv` among them.
The electrical failure was only the pending row for the 780 ps baseline's mux
input slew, which this baseline does not have, so the row was removed
(commit 24e6d87). signoff's figures: setup slack -0.082678 ns and hold slack
-0.00285 ns, the same as `qskew::measure`'s, and a utilization of 64.3%,
inside the 63 to 67% aimed at.

## The tree the tool starts from

The tree database after the post-tree repair, timed the same way on placement
parasitics (the tree pass's own start measure):

| figure | slow scenes | fast scenes |
|---|---|---|
| setup WNS | -101.1 ps | +147.8 ps |
| target TNS, failing targets | -3,911.4 ps, 154 | 0 |
| of it SRAM inputs, gate enables | -3,233.3, -678.1 ps | |
| hold violations | 4 | 110 |
| clk_core skew at registers | 139.9 ps | 88.7 ps |
| cells, cell area | 59,406, 8,907.3 um2 | |

## Stage times

| stage | time |
|---|---|
| synthesis | 75 s |
| tree and post-tree repair (5%) | 1 h 28 min (repair 5,151 s) |
| global route and repair (100%) | 1 h 28 min (repair 4,584 s, 1,838 failing endpoints at its start) |
| detailed route (7 threads, beside a second one) | 1 h 43 min |
| fill, final report | 4 min |

## The other candidates

| period | tree's latency balancing | after the post-tree repair | routed | state |
|---|---|---|---|---|
| 735 ps | 30 delay buffers | -86.7 ps | global route -110.8 ps (repair 6,925 s, 379 failing) | detailed route killed by the out-of-memory killer at 11:37 beside four other full-size jobs, started again at 11:46 |
| 750 ps | 41 | -82.8 ps | -82.7 ps (11.0%) | this record |
| 765 ps | 42 | -107.6 ps | -119.4 ps (15.6%) | `08-baseline-periods.md` |
| 790 ps | 27 | -23.3 ps | not routed | tree built; global route stopped to free memory for the others |

The worst endpoints of every candidate are descriptor SRAM enables and
deficit registers behind gates, whose clocks the tree's latency balancing
leaves early. At 765 ps that gave 247 ps of core skew, at 750 ps 134 ps. The
number of delay buffers that the balancing inserts changes from run to run
(27 to 42), and with it the skew, so the routed WNS does not follow the
period. At 790 ps the post-tree repair already reached 3% of the period,
which suggests that a routed 790 ps baseline would fall below the window.
750 ps is the nearest to the window so far. It stays the baseline, the
committed constraints and the frozen manifest already give it, and the
window stays open in the known issues.

## Order of work

The tool's tree pass ran on this candidate's tree database at 08:14, beside
its routing and before these routed figures were taken. The flow files,
constraints and RTL it ran on are those of the frozen manifest written in
commit 248591c, and nothing in them changed after.
