# Reduced packet buffer: the tool end to end at 560 ps

The tool ran end to end on the reduced block at 560 ps (`make
pktbuf-small-tool` on the tree of commit d4589de with the flow settings of
commit 2560e18, less that commit's clipping of the queue blockage at fixed
cells, in a copy of the tree, on a machine loaded about twice over).
This is the run that CI repeats.

A first run with the earlier owner's constraints held the leaf clock net of
data bank 0 dont-touch. On the reduced block that net also clocks the
descriptor SRAM, whose `ce_in` was the worst failing target, so neither SRAM
could move. The tree pass's two gate steps were undone by the stock routing's
repair, the route pass found one unfixed endpoint (a chain) and no edit, and
target TNS ended 0.7 ps worse than the baseline's. The constraint now holds a
clock gate's leaf on the reduced block instead.

| figure | base | tool | tool_route |
|---|---|---|---|
| target TNS, func_slow + alt_slow | -89.5 ps | -64.3 ps | -60.9 ps |
| failing targets, each slow scene | 2 | 2 | 2 |
| setup WNS, each slow scene | -74.6 ps | -71.5 ps | -70.6 ps |
| hold violations, every scene | 0 | 0 | 0 |
| clock-net slew and capacitance violations | 0 | 0 | 0 |
| cell area | 1403.44 um2 | 1404.65 um2 | 1404.65 um2 |

    target TNS, slow scenes: base -89.5, result -60.9, 68.0% of base (bar: 40% at most) NOT MET
    worst port-path slack change with budgets held: -1.7 ps (alt_slow clk_egress_b input setup); bound 3 ps: within
    qskew::check_result: target TNS -89.524 -> -60.870 (68.0% of the base), every other bar met

The tree pass moved the clock pin of data bank 0 and of two FIFO entry gates
to earlier taps (74 re-timed targets, mean prediction error 2.8 ps). The route
pass found no clock-network violation to mend, moved one more FIFO entry gate
in round 1 (mean error 0.6 ps, largest +6.9 ps), and its judge kept the
round. Its ECO route touched two nets in a window of 53 by 76 gcells (76 s of
detailed routing under load), and the whole pass took 199 s.

signoff's timing checks on `tool_route` pass but for the negative slack
(listed as pending for this block), and the frozen check of its clock tree
against the baseline's tree database passes with the edited instances listed.

The 60% cut is not met on this block. Two targets still fail in each slow
scene: the descriptor SRAM's `ce_in` (-14.8 ps) and the deficit gate's enable
(-15.7 ps). The route pass reports `ce_in` with a chain: delaying the SRAM's
clock far enough breaks the fast-corner hold of its `wd_in[7]`, whose margin
is 14.1 ps, and the cycle totals -1.5 ps. CI checks only that the result cuts
target TNS and breaks no other bar.

    unfixed u_pktbuf.egress\[0\].u_descriptor_ram/ce_in func_slow setup -14.241 0.000 chain
      close func_slow setup u_pktbuf.egress\[0\].u_cell.words_left\[6\]$_SDFFE_PN0P_/Q u_pktbuf.egress\[0\].u_descriptor_ram/ce_in -15.605
      arc func_fast hold u_pktbuf.writer_length\[7\]$_DFFE_PP_/Q u_pktbuf.egress\[0\].u_descriptor_ram/wd_in[7] 14.089
      total -1.516
