# Scheduler drop: the new sources' routed baseline, with the fixed deficit gate failing

The drop was laid out again from the packet buffer's new sources (the egress
output's pending cut, the statistics hand-off, 128 cells and 24-bit
counters) and the drop's changed scheduler, which also moves on in the cycle
a descriptor is written to another round-robin queue. The run was
`make pktbuf_drop-signoff-base` on a clean clone of commit 3972d51, with
`CORES=5` to global routing and `CORES=6` after it, pulled forward to
commits 3d642b4 and d596faf, whose drop sources and flow settings are the
same. Two detailed routes were stopped, the first by the out-of-memory
killer beside the packet buffer's own, the second by the end of a working
session, and the third ran to the end.

| stage | time |
|---|---|
| synthesis, floorplan, placement | 1,166 s |
| tree | 1,838 s |
| global route with repair | 2,077 s |
| detailed route (third run) | 4,266 s |
| final report and GDS | 145 s |

## Figures

`scripts/qskew_pass.sh pktbuf_drop baseline` at commit c4d811c, each scene
in a fresh process on the extracted parasitics, with the tree database's
figures on placement parasitics beside them:

| figure, each slow scene | tree (start) | routed baseline |
|---|---|---|
| target TNS | -3,021.9 ps | -1,372.6 ps |
| SRAM input TNS | -1,913.1 ps | -727.7 ps |
| gate enable TNS | -1,108.8 ps | -644.9 ps |
| failing targets | 107 | 56 (37 SRAM inputs, 19 gate enables) |
| setup WNS | -135.6 ps | -123.8 ps |
| hold WNS, fast scenes | +6.2 ps | +6.7 ps |
| cell area | 6,745.7 um2 | 6,761.4 um2 |
| cells | 44,258 | 44,380 |

The four deficit gates' enables are the worst targets and the block's worst
endpoints (-123.8 ps at `egress[1].u_scheduler.u_deficit_gate`), from the
occupancy count through the changed round-robin decision. Entry gates of
egress ports 0 to 2 fail by up to 40.0 ps.

| fixed gate's enable | after the tree | routed |
|---|---|---|
| `egress[3].u_fifo.store[6].u_entry_gate` | -2.9 ps | +35.7 ps |
| `egress[0].u_scheduler.u_deficit_gate` | -82.1 ps | -70.3 ps |
| `ingress[1].u_ingress.stage[4].u_row_gate` | +89.1 ps | +108.7 ps |

## signoff

    PASS  placement, size, structure, grid, macros, equiv, crossings, electrical,
          parasitics, corners, rtl, power, ir, routing, constrained, exceptions, clocks, sdc
    FAIL  slack        40 of 43 items passed
          fail pending/output_setup/*: nothing fails under the pending row
               pktbuf_drop:slack:output_setup/*: remove the row
          fail setup/func/SS: -0.12375 ns, egress[1].u_scheduler.occupancy[18]$_SDFFE_PN0P_/Q
               to egress[1].u_scheduler.u_deficit_gate.u_icg/ENA; 1068 of 8797 endpoints miss [open]
          fail setup/alt/SS: -0.12375 ns, same path; 1047 of 8797 endpoints miss [open]
    PASS  drc          3 of 3 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 46 s

Every hold item passes. The output budgets all hold in this layout, so the
pending row that the earlier layout needed for them was removed (commit
c4d811c), and the setup items are the pending list's open row.

## Outcome

The baseline has failing SRAM inputs and gate enables, and the fixed
deficit gate's enable is among them, which the plan requires of the drop
(design review DR-20). Its setup WNS is 16.5% of the 750 ps period; the
5 to 10% window is the first block's, and the drop keeps that block's
period. The frozen manifest of the drop's sources and the tool manifest
(commit 2d9eded) were already current, and `make pktbuf_drop` was started
on this baseline with the packet buffer's tool settings, unchanged.
