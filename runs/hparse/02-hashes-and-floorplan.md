# Header parser: balanced hashes, and the floorplan to global routing

The first layout (record 01) missed its period by 40 ns on the destination
hashes. Each CRC-32 was written as the bit-serial loop of its definition,
which Yosys and ABC kept as a chain of about 300 XOR and mux stages. Each
hash bit is now written as the parity of a fixed set of key bits, computed
at elaboration, so that synthesis builds balanced XOR trees. The testbench,
whose reference model keeps the bit-serial form, passes all eight runs, and
signoff's design, bench, coverage and mutants checks pass on the RTL:

    PASS  design       14 of 14 items passed
    PASS  bench        8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 110 (control): rtl/hparse/hparse.sv:88: u_parse_reset.stages[1] stuck at 1 ...

`signoff run signoff/hparse.toml --early` on the floorplan passes its sdc,
constrained and exceptions checks.

## Size

| figure | record 01 | now |
|---|---|---|
| cells from synthesis | 77,213 | 34,758 |
| ABC's buffers, removed at the floorplan | 40,201 | 5,741 |
| tie cells added at the floorplan (880 low, 6,089 high) | 6,969 | 6,969 |
| setup WNS after the tree, placement parasitics | -40.3 ns | -0.17 to -2.1 ns |

Every flip-flop of the kit has a reset pin, so each of the 5,700 flops
without a reset gets a tie cell, and the block is about 40,000 cells once
placed, against about 25,000 aimed at.

## Hold margin

`HOLD_SLACK_MARGIN = 30`, copied from the packet buffer, reaches
repair_timing in the Liberty's time unit, which is the nanosecond on this
kit. Hold repair after the tree then inserted nothing (6,555 endpoints).
With 0.03 ns it repaired every hold by resizing (1,240 to 1,892 endpoints,
0.8 to 1.2% of area).

## Floorplans

Every attempt used 65% utilization, counted with the SRAMs, and was taken
to global routing. The global router's overflow after its 5th, 10th and
20th rip-up iteration:

| floorplan | core | overflowed tiles at placement | WNS after the tree | overflow 5 / 10 / 20 | result |
|---|---|---|---|---|---|
| macro placer | 1,543 um square | 29% | -1.61 ns | 5,584 / 4,144 / - | vertical overflow beside a wall of four stacked ways, stopped |
| macro placer | 1,982 by 1,203 um | 35% | -2.08 ns | 2,908 / 552 / 397 | GRT-0116 at the mouth of an 80 um channel faced by two ways |
| ways on the long edges, tables on the side edges | 1,982 by 1,203 um | 27% | -0.17 ns | 1,411 / 237 / 180 | 130 to 160 left after 186 iterations, at the mouth of the strip between a way and the action table above it, stopped |
| ways on the long edges, action tables in the middle | 1,982 by 1,203 um | 32% | -0.26 ns | 5,687 / 6,115 / 986 | overflow around the middle tables, stopped |
| ways on the long edges, tables on the side edges, Metal2 and Metal3 at 0.3 | 1,982 by 1,203 um | 27% | -0.24 ns | 2,024 / 46 / - (2 at 15) | converged |

The layer adjustments were 0.65 on Metal2 in the first attempt and 0.5 in
the next three, 0.5 on Metal3 and 0.15 above, as the flow notes for this
kit advise to shorten detailed routing. They leave about half of Metal2 and
Metal3, which a block at this utilization needs. With both at 0.3 and the
side-edge floorplan, global routing converged within 15 iterations. The
tracks lie on the cells' grid (0.48 um in x, 0.42 um in y on Metal1 to
Metal5).

The macros are placed by `flow/hparse/macro_place.tcl`: the four
destination ways along the long edges with their pins facing the core, the
protocol and action tables on the short edges. After the tree, setup fails
by 0.24 ns on 98 endpoints (slow corner, placement parasitics), and the
global route's repair read -0.53 ns on 508 endpoints at its start.

## Not done

The global route stage's repair ran on from there, and its incremental
global route after the repair had been running for about an hour when this
record was written, so the block has no detailed route, no final database
and no signoff run on a layout yet. Its period is therefore not yet set for
a baseline WNS of 5 to 10% of the period, and the tool has not run on the
full block.
