# Packet buffer: RTL fixes and the stock configurations for the baseline

The first frozen baseline never left its post-tree repair, because 4,250
endpoints failed after the tree, most of them in the allocator and the link
table (runs/pktbuf/01-calibration.md, run i). Its tree pass
(runs/pktbuf/02-tree-pass-prerepair.md) also showed that the stock flow left
the block far from the WNS window and that the allocator, not the SRAMs and
clock gates, set the block's timing. The RTL was changed before the baseline
was frozen again.

## RTL changes

Failing endpoints after the tree and before repair, 820 ps, slow corner, by
the module of the endpoint and of the start, read on the tree of the old RTL:

    1345  u_link_table <- ingress.u_ingress
     848  u_free_map <- u_free_map
     703  u_link_table <- u_free_map
     432  u_free_map <- ingress.u_ingress
     202  SRAM wd_in
      62  SRAM addr_in <- u_free_map

| cause | change |
|---|---|
| the free cell was found combinationally from the free bitmap in the cycle of the write, and the bitmap was written from it again (a loop of about 15 levels), and it fed 2,048 link-table enables, the data-bank addresses and the owner registers | the allocator keeps one reserved cell in a register and reserves the next lowest free cell in the cycle that one is taken |
| the link-table write decoded the writer's tail and the write decision in the same cycle | the write is registered ahead of the table, and a read of a link still in the write register takes it from there |
| the writer's fields went through a one-hot mux behind the slot register into the write decision | the fields are taken into registers at the grant |
| the egress FIFO formed its Gray pointers combinationally ahead of the synchronizers (signoff crossings failed) | each Gray pointer is a register of its own |

Both benches pass in all four runs each (`signoff run --only bench,design` on
`pktbuf` and `pktbuf_small`), and signoff's crossings check passes on the
placed block.

## Stock configurations

Each run is the stock flow with its own repair (slow and fast corners, 5% of
the failing endpoints repaired after the tree, then hold), one setting
changed. The first three columns of figures are the flow's own repair tables
at the slow corner. The last two were timed with `qskew::measure` (one corner
a session, the constraints' 5% derates, `func` mode, slow corner): on the
tree's database with placement parasitics, and on the routed database with
parasitics extracted from it.

| run | setting | core period | before repair | after setup repair | hold buffers | measured after the tree | measured routed |
|---|---|---|---|---|---|---|---|
| A | ABC speed script (`ABC_AREA = 0`) | 820 ps | -365.7 ps, 1,914 failing | stopped at -211.6 ps after 25 minutes | | | |
| B | ABC area script, which maps against the delay target (`ABC_AREA = 1`) | 820 ps | -182.2 ps, 2,146 failing | -23.2 ps, 27 failing, 24 minutes | 1,667 | -23.0 ps | -11.9 ps, 1 failing (target TNS -11.9 ps) |
| C | as B | 780 ps | -256.3 ps, 1,964 failing | -25.2 ps, 126 failing, 48 minutes | 747 | -86.3 ps, 198 failing (target TNS -211 ps, 16 failing) | see runs/pktbuf/04-baseline.md |
| D | as B | 750 ps | -246.9 ps, 2,409 failing | -95.3 ps, 612 failing, 65 minutes | 2,683 | -114.0 ps, 579 failing (target TNS -3,332 ps, 96 failing) | not routed |

Run A was stopped: the scheduler's occupancy path (deficit to request to
grant to the queue pointers) stayed 210 ps short. With the area script the
same RTL started repair 180 ps closer to the period.

The repair after the tree closes the worst 5% of the endpoints down to paths
it cannot shorten further, so the WNS it leaves hardly follows the period
(-23 ps at 820 ps, -25 ps at 780 ps by its own table). The hold repair that
follows then costs setup where the hold buffers sit on paths that are also
long, most at 750 ps. At 820 ps the routed WNS (-11.9 ps, 1.4%) came out
better than the tree's, so 820 ps is out of the window. 750 ps is 15% short
after the tree and was not routed. 780 ps, at 11% after the tree, is the
baseline (commit of this record's period change), and the next record gives
its routed figures.

Lines from the reports, run B:

    0*    |  0 |    0 |  0 | 0 |   0 | +0.0% | -182.199 | -35319.2 | -133930.7 | 2146 | egress\[3\].u_fifo.store\[5\].u_entry_gate.u_icg/ENA
    final |  6 | 1627 | 68 | 1 | 116 | +0.1% |  -23.200 |  -1064.1 |    -108.4 |   27 | egress\[3\].u_descriptor_ram/ce_in
    [INFO RSZ-0032] Inserted 1667 hold buffers.

Run C:

    0*    | 0 |    0 |  0 | 0 |   0 | +0.0% | -256.321 | -58743.9 | -169510.7 | 1964 | egress\[3\].u_cell.u_cell_gate.u_icg/ENA
    final | 4 | 1783 | 35 | 4 | 136 | +0.1% |  -25.241 |  -1123.2 |    -851.6 |  126 | in_ready[3]
    [INFO RSZ-0032] Inserted 747 hold buffers.

Run D:

    0*    |  0 |    0 |  0 | 0 |   0 | +0.0% | -246.949 | -72790.4 | -214012.6 | 2409 | egress\[0\].u_cell.u_cell_gate.u_icg/ENA
    final | 12 | 2147 | 91 | 7 | 215 | +0.2% |  -95.262 | -10913.9 | -11072.8 |  612 | egress\[3\].u_scheduler.deficit\[44\]$_SDFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 2683 hold buffers.

Run B's routing took 95 minutes (global route and its repair 22, detailed
route 72) on 6 threads beside other runs.

## What was not checked

Runs A, C and D were not routed in these runs (C is routed as the baseline).
Runs B, C and D ran from copies of the checkout that differed from the
committed one only in the core period line of the constraints and, for B,
in the ABC setting passed on make's command line.
