# Packet buffer: the frozen baseline, routed

The baseline is the stock flow of commit 3a769a9 (core clock 780 ps, ABC's
area script, repair of the worst 5% of failing endpoints after the tree and
after global routing, hold repair at both corners), run C of
runs/pktbuf/03-baseline-configurations.md taken on through routing:

    make pktbuf-baseline        # scripts/flow.sh pktbuf base final

Its stages up to the tree ran from a copy of the checkout with the same
content, and were taken over by their content stamps; routing and the final
stage ran in the checkout.

## Figures

Measured with `qskew::measure` on parasitics extracted from the routed
database, one corner a session, with the constraints' 5% derates. The same
figures from `signoff run signoff/pktbuf.toml -D variant=base --only
timing,layout,logic --out build/signoff/pktbuf-base` agree: setup -14.717 ps
with 3 endpoints missing by 25.94 ps in all, and hold +5.86 ps.

| figure | `func` | `alt` |
|---|---|---|
| target setup TNS, slow corner | -25.9 ps (3 of 540 failing) | -25.9 ps |
| SRAM inputs / clock-gate enables | -25.9 / 0 ps | -25.9 / 0 ps |
| setup WNS, slow / fast | -14.7 / +171.0 ps | -14.7 ps / not measured |
| setup TNS, slow | -25.9 ps | -25.9 ps |
| hold WNS, slow / fast | +11.3 / +5.9 ps | +11.3 ps / not measured |
| hold violations, slow / fast | 0 / 0 | 0 / not measured |

The three failing endpoints are `ce_in` of descriptor SRAMs, the worst from
`egress[0].u_scheduler.occupancy[5]` to `egress[2].u_descriptor_ram/ce_in`.

| figure | value |
|---|---|
| core clock latency, slow corner | 333.9 to 424.3 ps (skew 90.4 ps) |
| core clock latency, fast corner | 198.7 to 241.0 ps (skew 42.3 ps) |
| egress clock a latency, slow | 222.7 to 240.2 ps |
| statistics clock latency, slow | 788.9 to 825.6 ps |
| cells (synthesized, final) | 53,959, 59,505 |
| standard-cell area | 8,889.8 um2 |
| utilization (signoff) | 60.6% of a 19,956 um2 core |

## The WNS window

The setup WNS is 1.9% of the period, short of the 5 to 10% that the
specification asks for. The flow's repair after global routing took the
slow-corner WNS from -100.8 ps to -37.9 ps, and detailed routing improved it
to -14.7 ps. At 820 ps the same flow gave -11.9 ps (1.4%). At 750 ps it was
-114 ps after the tree, and its routing was not run. A period of 750 ps or
below is the next attempt; each one costs about three hours of flow here.

## Signoff

`--only timing,layout,logic`: 17 checks passed, frozen and antenna not
applicable, and two failed, both listed in signoff/pending:

    FAIL  electrical   slew/func/SS: 2 pins over; worst u_egress_clock_mux.u_mux/A2 0.3497 ns (at most 0.32), _85984_/Y 0.3398 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.014717 ns (at least 0), egress[0].u_scheduler.occupancy[5]$_SDFFE_PN0P_/Q to egress[2].u_descriptor_ram/ce_in; 3 of 11189 endpoints miss, by 0.02594 ns in all

The checks drc and lvs are not in those groups and were not run.

## Time per stage

| stage | time |
|---|---|
| synthesis | 0.8 minutes |
| floorplan | 2.3 minutes |
| placement | 3.7 minutes |
| tree and its repair | 47.8 minutes |
| global routing and its repair | 22.4 minutes |
| detailed routing | 72.0 minutes |
| fill and final report | 3.1 minutes |

Routing ran on 8 threads beside the tool variant's routing and CI.
The picture `05-baseline-placement.png` shows the routed baseline's placement.
