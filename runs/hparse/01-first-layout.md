# Header parser, first layout to the clock tree

The header parser's first RTL was taken through the stock flow on IHP SG13G2
with `scripts/flow.sh hparse base cts` (flow settings in `flow/hparse`, parse
period 10 ns, table period 12.5 ns, both first estimates). The run stopped
after the clock tree by choice, to read its timing before routing. The RTL,
flow settings and figures are those of the commit that adds this record. The
block is not frozen, and the tool has not run on it.

## Stages

| stage | time | result |
|---|---|---|
| synthesis | 61 s | 77,213 cells, of which 40,201 are ABC's buffers; 8 SRAMs, 47 clock gates, 5,700 flops |
| floorplan | 34 s | buffers removed, 6,969 tie cells added (one for each flop without a reset), core 2,195 by 2,192 um |
| placement | 192 s | design area 1,585,544 um2, 33% of the core |
| clock tree and post-tree repair | 342 s | 106 delay buffers; repair of every failing endpoint stopped short |

The core was sized from the instance area before ABC's buffers were taken
out, so it is about twice what 45% utilization needs. The first attempt at
placement stopped with RSZ-0169, because the kit's SRAM views give their
outputs' `max_capacitance` as 6.4e-14 in a library whose capacitance unit
is the picofarad. The flow now reads run-time copies of those views with
0.064 pF.

## Timing after the tree

The post-tree repair reports:

    [INFO RSZ-0094] Found 710 endpoints with setup violations.
        final |       0 |      92 |      287 |      0 |   301 |    +0.2% |  -39.721 |   -10454.6 |    -2857.7 |    710 | lane\[1\].u_lane.s3_tag\[7\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 6555 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |  -1.048 | -136.406 | lane[0].u_lane.way[0].u_destination_table.m512x64.u_macro/A_DIN[6]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A slow-corner `report_checks` on the tree database with placement
parasitics gives setup WNS -40.305 ns and TNS -2,871.1 ns. The worst path
is the destination hash into `lane[0].u_lane.s3_tag[2]`, 52.7 ns of
XNOR chains (two CRC-32 hashes over the header key) in one pipeline stage.
Hold repair inserted no buffer, because every hold fix would break setup on
those paths.

## Result

The RTL does not fit its period. The hashes must be spread over pipeline
stages before the period means anything, and the cell count then measured
again: 37,000 logic cells from this flow (ABC maps for delay at the 10 ns
target) and 7,000 tie cells, against about 25,000 aimed at and 26,564 from
a plain Yosys mapping. Routing, signoff and the tool were not run. Nothing
in this record was checked by signoff.
