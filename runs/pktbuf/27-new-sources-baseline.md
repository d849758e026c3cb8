# Packet buffer: the routed baseline of the new sources, and the tree pass's retry

The packet buffer's sources changed: a cut packet is closed when its egress
output is stalled, the statistics hand-off registers change only on a
hand-off edge in reset too, the schedulers see the core reset only from an
edge, and the block has 128 cells and 24-bit statistics counters.
`make full CORES=8` ran on a clean clone of commit 2339071 with an empty
build folder, beside the header parser's full run and the drop's stock
flow, and took the baseline to its GDS and signoff.

| stage | time |
|---|---|
| synthesis, floorplan, placement | 11 min |
| tree and post-tree repair | 3,507 s |
| global route with repair | 2,455 s |
| detailed route | 6,967 s |
| final report and GDS | 131 s |

## Figures

`scripts/qskew_pass.sh pktbuf baseline`, each scene in a fresh process, the
tree database on placement estimates and the routed one on extracted
parasitics (both modes give the same slow and fast figures):

| figure, each slow scene | tree | routed baseline |
|---|---|---|
| target TNS | -3,112.3 ps | -106.3 ps |
| failing targets | 151 (SRAM inputs -2,733.1 ps, gate enables -379.2 ps) | 25 SRAM inputs, no gate enable |
| setup WNS | -260.6 ps | -57.2 ps (7.6% of 750 ps) |
| setup violations | 459 | 61 |
| hold violations, slow / fast | 123 / 123 | 1 / 8 |
| cells | 45,584 | 45,520 |
| cell area | 6,897.4 um2 | 6,904.7 um2 |

The block is now at the requirements' size (45,520 cells routed, 41,495 at
synthesis), and its routed WNS lies in the specification's window of 5 to
10% of the period. The repair after global routing closed every clock-gate
enable, so the baseline's targets are 25 SRAM inputs and no fixed gate's
enable fails.

## signoff of the baseline

    PASS  placement, size, grid, macros, equiv, crossings, parasitics, corners, rtl,
          power, ir, routing, exceptions, constrained, sdc, drc, lvs
    FAIL  structure    8 constant outputs: stat_data[24] to stat_data[31]
    FAIL  electrical   slew/func/SS: 17 pins over; worst _65522_/B 0.3329 ns (at most 0.32)
    FAIL  slack        hold/func/SS: -0.002868 ns, in_data[100] to ingress[3].u_ingress.data_q[4]; 1 of 8873
                       hold/func/TT: -0.011725 ns, 4 of 8873 (both modes alike)
    FAIL  clocks       port_skew/func/SS/clk_core: 0.038552 ns (at most 0.0375); 13 of 174 port registers over

Setup, the output setup and the fast corner's input-port holds are open on
their pending rows. The constant outputs are the statistics data bits above
the 24-bit counters, and the signoff configuration now lists them (structure
then passes, 7 of 7, on this baseline). The slew, slow and typical hold and
port-skew items are the stock flow's and have no pending row.

## Tree pass

The tree pass of 2339071 solved to 29 records, and its apply stopped:
legalization moved the insert `qskew1_buf_1975_1` 12.6 um from its record,
over the 10 um limit, and two more, so `make full` kept no tool variant. The
tree pass now excludes the records that its apply rejects and solves again
(commit bd05dfc). Run again from that commit on the same tree database, it
left out the three inserts, solved to 26 records with 85 endpoints left
below their bar (chain 2, range 50, step 33), applied them and re-timed the
result: 333 target endpoints of func_slow, mean error 5.9 ps, largest
-12.1 ps. The picture marks these edits. The stock routing of the tool
variant, the route pass, the no-edit rerun and the bar table had not run
when this record was written.
