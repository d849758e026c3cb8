# Packet buffer: the tool's result against the routed baseline

The tree pass of runs/pktbuf/04-tree-pass.md (its first run, commit 3a769a9)
was routed by the stock flow, which ran its own repair after global routing
and detailed routing as for the baseline:

    scripts/qskew_pass.sh pktbuf flow       # scripts/flow.sh pktbuf tool final, seeded by the tree pass

Figures are from `qskew::measure` on parasitics extracted from each routed
database, one corner a session, with the constraints' 5% derates, and from
`signoff run signoff/pktbuf.toml -D variant=VARIANT --only
timing,layout,logic`, each with its own `--out` under build/signoff.

## Bars

| bar | baseline (`base`) | tool (`tool`) | bar | met |
|---|---|---|---|---|
| target setup TNS, sum over both modes, slow corner | -51.9 ps (3 endpoints a mode) | -14.0 ps (1 a mode) | at most 40% of the baseline (-20.8 ps) | yes, 27% |
| block setup WNS, every mode and corner | -14.7 ps | -7.0 ps | no worse | yes |
| hold violations, slow / typical / fast, both modes | 0 / 0 / 0 | 0 / 0 / 0 | zero | yes |
| clock-net slew and capacitance violations | 0 / 0 | 0 / 0 | zero | yes |
| standard-cell area | 8,889.78 um2 | 8,888.48 um2 (-0.015%) | at most +2% | yes |
| signoff timing, layout and logic checks | 17 passed, slack and electrical failed | 17 passed, slack and electrical open, the same items | no worse | yes |

The one endpoint left is `egress[0].u_descriptor_ram/ce_in` (-7.0 ps), from
`egress[0].u_scheduler.occupancy[0]`. The electrical failure is the stock
tree's slew at the egress clock mux input, 349.7 ps in the baseline and
345.3 ps in the result, against 320 ps. Hold slack at the fast corner is
+5.86 ps in the baseline and +7.47 ps in the result, in the tool's figures
and in signoff's alike.

| figure, slow corner | baseline | tool |
|---|---|---|
| setup TNS | -25.9 ps | -7.0 ps |
| hold WNS, slow / typical / fast | +11.3 / +15.0 / +5.9 ps | +10.8 / +14.4 / +7.5 ps |
| core clock skew, slow / typical / fast | 90.4 / 59.3 / 42.3 ps | 85.0 / 54.7 / 40.4 ps |

signoff's `equiv` check proved the result's netlist equal to the synthesized
one, with each register's clock, and its `routing` check found no violation.

## What was not checked

The baseline's setup WNS is not in the 5 to 10% window that the
specification asks of it (runs/pktbuf/05-baseline.md), so these bars are met
on a baseline with three failing target endpoints, not on the block that
the specification describes. drc and lvs were not run. The routed result
comes from the first tree pass, whose export had the side-shift fault fixed
in commit 0832b5e; the fixed pass was not routed. The no-edit rerun of the
baseline is the baseline itself, since the route pass keeps its start when
its change list is empty.
