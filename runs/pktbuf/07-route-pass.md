# Packet buffer: route pass on the routed tool result

The route pass ran on `tool/6_final.odb` (runs/pktbuf/06-tool-result.md) with
the code of commit 0832b5e:

    NUM_CORES=8 scripts/qskew_pass.sh pktbuf route

## What it did

| step | time |
|---|---|
| extract and measure the baseline, 5 scenes | about 2 minutes |
| extract and measure the start, 5 scenes | 111 s |
| export, 5 scenes side by side | 362 s |
| solve | 1 s |
| apply, legalize, incremental global route | 32 s |
| ECO detailed route | 2,395 s |
| extract, measure and judge the edited result | 83 s |
| whole pass | 3,050 s |

The engine read 10,752 sinks, 100 movable, 474 usable edits and 87,580 arcs,
with the floors taken from the start. The start had one failing target
endpoint (`egress[0].u_descriptor_ram/ce_in`, -7.0 ps) and no hold
violation. The engine chose 8 records: a BUFx8 in front of that SRAM's clock
pin, and the removal of 7 of the 8 buffers that the tree pass had put in
front of the egress FIFO entry gates, which the routed timing no longer
needs (area -0.54 um2). It predicted no endpoint below its bar.

The apply changed 1 cell, touched 11 nets and destroyed 3 wires. The
detailed router then swept the whole die: its first pass took about 20
minutes and ended with 688 violations, which the later iterations took to
zero, 40 minutes in all.

## Result

Predicted against re-timed target slack on the extracted result, slow
corner: 106 endpoints, mean error 2.4 ps, largest -5.6 ps
(`egress[0].u_descriptor_ram/addr_in[4]`).

| figure | start (`tool`) | edited |
|---|---|---|
| target setup TNS, `func` slow | -7.0 ps (1 failing) | 0 (none failing) |
| setup WNS, slow / fast | -7.0 / +171.5 ps | +2.2 / +170.0 ps |
| hold WNS, slow / fast | +10.8 / +7.5 ps | +10.7 / +6.9 ps |
| hold violations, every scene | 0 | 0 |
| standard-cell area | 8,888.48 um2 | 8,887.94 um2 |

The judge rejected the edited result and kept the start:

    route result: reject: alt_fast WNS 171.503 -> 170.039; func_fast WNS 171.503 -> 170.039

It compares the worst setup slack of every scene with the start's, also
where both are positive, so a 1.5 ps loss of positive slack at the fast
corner outweighed closing the last target endpoint. The variant
`tool_route` is therefore the same database as `tool`, and the bar table of
`scripts/qskew_pass.sh pktbuf measure` gives the figures of
runs/pktbuf/06-tool-result.md for both.

## What was not checked

The edited result was not given to signoff. The rerouting noise on untouched
nets (`scripts/qskew_noise.tcl`) was not measured on it. The pass took 51
minutes, 40 of them in the ECO detailed route, against the 30-minute aim.

`07-route-pass-edits.png` marks the edited result's inserted buffer and edited sinks (yellow); the removed buffers are not drawn.
