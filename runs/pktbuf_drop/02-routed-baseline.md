# Scheduler drop: the routed baseline, which no fixed gate's enable fails

The drop's stock flow went on from its tree database (record 01) through
global routing with repair at 100%, detailed routing and the GDS, with
`make pktbuf_drop-signoff-base CORES=5` on a clean clone of commit 6ed550f
(the drop's sources and flow settings are those of the head). The first
detailed route was stopped by the out-of-memory killer after 57 minutes,
while the packet buffer's signoff ran beside it, and the second ran to the
end (`CORES=6`).

| stage | time |
|---|---|
| global route with repair | 5,799 s |
| detailed route (second run) | 5,904 s |
| final report and GDS | 213 s |

## Figures

`scripts/qskew_pass.sh pktbuf_drop baseline`, each scene in a fresh
process on the extracted parasitics, with the tree database's figures on
placement parasitics beside them:

| figure, each slow scene | tree (start) | routed baseline |
|---|---|---|
| target TNS | -2,217.7 ps | -1,235.3 ps |
| failing targets | 127 | 65 (63 SRAM inputs, 2 gate enables) |
| setup WNS | -90.0 ps | -99.7 ps |
| hold WNS, fast scenes | +3.0 ps | +10.6 ps |
| cell area | 8,831.5 um2 | 8,887.0 um2 |

The failing gate enables are two FIFO entry gates of egress port 3
(`store[4]` at -10.5 ps, `store[3]` at -3.6 ps), and the worst targets are
the descriptor queues' enables and addresses (-66.0 ps at
`egress[2].u_descriptor_ram/ce_in`). The block's worst setup path runs from
a descriptor queue's read data into the deficit counter
(`egress[1].u_descriptor_ram/rd_out[0]` to `egress[1].u_scheduler.deficit[14]`).

The three fixed gates all pass:

| fixed gate's enable | after the tree | routed |
|---|---|---|
| `egress[3].u_fifo.store[6].u_entry_gate` | -3.1 ps | +2.6 ps |
| `egress[0].u_scheduler.u_deficit_gate` | +87.2 ps | +96.4 ps |
| `ingress[1].u_ingress.stage[4].u_row_gate` | +114.4 ps | +113.7 ps |

## signoff

    PASS  placement, size, structure, grid, macros, equiv, crossings, electrical,
          parasitics, corners, power, ir, rtl, routing, exceptions, constrained, clocks, sdc
    fail setup/func/SS: -0.099682 ns, egress[1].u_descriptor_ram/rd_out[0] to egress[1].u_scheduler.deficit[14]$_SDFFE_PN0P_/D; 1203 of 11077 endpoints miss
    fail output_setup/func/SS: -0.031305 ns, ingress[2].u_ingress.sop_q$_DFF_P_/Q to in_ready[2]; 4 of 182 endpoints miss
    PASS  drc          3 of 3 items passed, 322 s
    PASS  lvs          7 of 7 items passed, 87 s

The first run ended FAIL on the output setup items, which the pending list
did not cover for the drop. They miss for the packet buffer's reason (the
output budgets count from the same core period), and a row for them was
added; slack run again on its own then reads OPEN with every hold item
passing.

## Outcome

The drop keeps failing SRAM inputs and gate enables, but no fixed gate's
enable fails, which the plan requires of its baseline (design review
DR-20). The baseline is therefore not frozen, no tool manifest was written,
and the tool has not seen it. Following the plan, the drop's RTL must
change, not the period: the scheduler's deficit gate, whose enable failed
by 66.1 ps in the original block after the tree, now passes by 96.4 ps,
since the drop decides from the registered counter. A drop whose deficit
gate enable again depends on the descriptor read, without the read-cycle
compare that failed by about 200 ps with ideal clocks (record 01), has not
been written.
