# Reduced header parser: first tool run on IHP SG13G2

The reduced header parser (`flow/hparse_small`) was taken through the stock
flow with `NUM_CORES=6 scripts/flow.sh hparse_small base final`, and the tool
was then run on it with `NUM_CORES=6 scripts/qskew_pass.sh hparse_small all`.
This is the first run of the tool on IHP SG13G2. The tree was commit dc37a03
with the working changes that take the platform, the Liberty names and the
units from the flow. The run shared the machine with a full-size run of the
packet buffer.

## Flow settings

The block has one lane, three SRAM masters (four macros) and 8,733 cells
at the floorplan, 11,320 once routed. The period and the core were found in
five attempts up to the clock tree:

| attempt | setting | result after the tree |
|---|---|---|
| 1 | 50% utilization | MPL-0003: no tiling, because a 64x64 SRAM (784 um) with its 40 um halos is wider than the core |
| 2 | 40%, 10 ns | no setup violation; hold repair inserted nothing with a margin of 30 ns |
| 3 | 8.5 ns, hold margin 0.03 ns | every SRAM input passes (+0.05 ns), register paths at -1.14 ns |
| 4 | 9.0 ns, 5% repair | every SRAM input passes (+0.10 ns) |
| 5 | 8.5 ns, 5% repair | one action-table address fails (-0.30 ns), kept |

`HOLD_SLACK_MARGIN = 30` in the full block's settings reaches repair_timing
as 30 ns, because the flow passes it in the Liberty's time unit, so the
reduced block sets 0.03.

Routed and extracted, the baseline has five failing targets, all addresses
of the action table (worst `A_ADDR[2]` at -376.1 ps), and the register paths
of the header stages set the block's WNS (-1,074.5 ps).

## Tree pass

The first tree pass stopped in the apply, as it should on a list that it
cannot legalize:

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    qskew_apply: qskew::apply: legalization failed: DPL-0036

The placer packs the cells between the SRAMs to 97% around the clock gates,
so the nearest free site lay 40 to 80 um from the buffers' records. The export
now offers such a buffer at the nearest free site within ten times
`QSKEW_MAX_DISPLACEMENT` (63 of the inserts on this block), and the trial
measures it there. The pass then took 85 s, moved seven sinks (one buffer in
front of the stage-4 clock gate, one removed delay buffer and five moves to
earlier taps) and cut the target TNS at func_slow from -304.7 to -202.3 ps on
placement estimates (mean prediction error 32.8 ps, largest +64.0 ps).

## Route pass

The route pass found no clock-network violation to mend. Round 1 solved for
14 records, and its ECO route stopped with 6 violations (5 shorts and one
spacing on Metal2) after 13 repair steps in a window of 130 by 122 gcells,
and the apply failed without an output, so the pass kept its start. The
router's report places every violation at the input pin of one of the two
new buffers, against a neighbour's net:

    violation type: Short
        srcs: net:net4259 net:delaynet_21_clk_parse
        bbox = (476.0600, 648.0000) - (476.2600, 648.2050) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:net4020 net:qskew2_net_1683_1

A retry was tried in the route apply: it read the nets of the violations
left from that report, destroyed their wires and routed again with the
router's own pin access, at most twice in all. Two more route passes were
run on the same start. In the first, whose retries still took the twin's
access points, the first retry ended with the same 6 violations. In the
second, the first retry, with the router's own pin access, ended with them
too, in a window of 42 by 50 gcells after 710 s of detailed routing under
load. Both passes were stopped during their last retry to keep to the time
set for the work. Since the retry cleared nothing and costs a detailed
route each time, it was not kept. The shorts were not cleared, and their
cause at the new buffers' pins was not found.

The bar table of the first run:

| figure | base | tool | tool_route |
|---|---|---|---|
| target TNS, func_slow | -793.7 ps | -242.2 ps | -242.2 ps |
| failing targets, func_slow | 5 | 1 | 1 |
| setup WNS, func_slow | -1,074.5 ps | -1,063.2 ps | -1,063.2 ps |
| hold violations, func_slow / func_fast / func_typical | 1 / 6 / 1 | 1 / 28 / 1 | 1 / 28 / 1 |
| clock-net slew and capacitance violations | 0 | 0 | 0 |
| clock pins over 150 ps at typical | 0 | 0 | 0 |
| cell area | 218,444.7 um2 | 217,748.0 um2 | 217,748.0 um2 |

    target TNS, slow scenes: base -793.7, result -242.2, 30.5% of base (bar: 40% at most) met
    hold violations over all scenes of the result: 29 NOT MET
    worst port-path slack change with budgets held: -189.3 ps (func_slow clk_table input setup); bound 30 ps: EXCEEDED

## Open

The target cut comes from the tree pass and the stock routing alone. The
hold bar is missed: the tree pass let data-path holds fall up to
`QSKEW_HOLD_STEP_ALLOWANCE` (100 ps) below the guard for the flow's repair
to pad, but the hold repair after global routing of the tool variant ended
with `RSZ-0064` and kept no buffer, where the baseline's inserted 126. The
allowance must be set from what that repair really does on this kit. Five
of the route pass's unfixed endpoints are named: the action table's
`A_ADDR[2]` behind a chain through a destination-table SRAM's read data and
the clock mean, one SRAM write-data hold (step) and three update-FIFO holds
from the `upd_table` input port, which no clock move can fix. The port-path
loss on `clk_table` (-189.3 ps) was not traced. No signoff configuration
exists for the block, so signoff's checks and the frozen check were not run.
