# Reduced packet buffer: core period for CI

At the 820 ps it had before, the reduced block's routed baseline had no
failing SRAM or clock-gate endpoint (target WNS +39.5 ps), so CI's tool run
had nothing to move. The period was set again so that the routed baseline has
failing targets, from six routed runs of the stock flow on commit 4f5e673's
flow settings, each with its own period in a copy of the tree. Figures are
`qskew::measure` at func_slow on parasitics extracted from the final layout
(alt_slow gives the same).

| period | repair share | target TNS | failing targets | target WNS | block WNS | failing endpoints | hold violations | cell area |
|---|---|---|---|---|---|---|---|---|
| 740 ps | 100% | 0 | 0 | +36.5 ps | +22.6 ps | 0 | 0 | 1355.2 um2 |
| 700 ps | 100% | 0 | 0 | +42.4 ps | +10.9 ps | 0 | 0 | 1362.0 um2 |
| 660 ps | 100% | 0 | 0 | +32.5 ps | +11.6 ps | 0 | 0 | 1382.2 um2 |
| 630 ps | 5% | 0 | 0 | +25.6 ps | +10.5 ps | 0 | 0 | 1370.4 um2 |
| 600 ps | 5% | 0 | 0 | +19.7 ps | -6.1 ps | 7 | 0 | 1385.8 um2 |
| 560 ps | 5% | -44.8 ps | 2 | -26.4 ps | -74.6 ps | 49 | 0 | 1403.4 um2 |

The SRAM and gate paths of the reduced block are short, and the repair closes
them down to about 600 ps. 560 ps was chosen: one descriptor SRAM input
(-26.4 ps) and one clock-gate enable (-18.3 ps) fail, which gives the
tool run a gain to show.

With every failing endpoint repaired at each stage, as the full block is run,
the floorplan stage took 220 s and global routing 340 to 450 s on two
threads beside four full-size runs, against 30 s and about 100 s at 5%. The
reduced block therefore repairs 5% of its failing endpoints at each stage, set
after the full block's settings in `flow/pktbuf_small/config.mk`. Its
baseline is CI's reference only and is judged on no bar of the requirements.

The flow times above were taken on a machine loaded about twice over (load
average 27 on 15 cores), so they do not show CI's time: each run took 42 to
46 minutes, of which detailed routing took 27 to 32. Detailed routing of this
9,800-cell block costs about 30 minutes of CPU, which is most of CI's time.
