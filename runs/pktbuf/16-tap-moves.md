# Tap moves on the full packet buffer's tree

Of the 72 setup targets that the release run's tree pass left below their
bar, 55 give `step`: the shift they need lies between the whole steps that
the edits offer (`15-release-run-clean.md`). The relaxation, which moves
every sink by any amount, reaches a cost of 2,863 ps, and whole edits can do
no better than 5,608 ps. Tap moves (commit cfa77ad, `QSKEW_TAP_RADIUS`) add
steps finer than a buffer: a sink's clock pin goes to another nearby clock
net of the same root, gate, mux or divider and polarity, whose arrival
differs from its own by less than a buffer.

Each run was a tree pass in a clone of its own on a copy of the release
run's tree database (`/var/cache/quinag-skew/eval_*`), on 4 to 6 cores
beside the release run's global routes, measured on placement parasitics.
None was routed.

| run | commit | tap radius | tap moves in the snapshot | engine cost (bound) | target TNS, func_slow | setup WNS | hold violations, func_fast | mean, largest prediction error |
|---|---|---|---|---|---|---|---|---|
| release tree pass | cf6d1c4 | unset | 0 | 6,609 ps (5,608) | -1,947.8 ps | -98.6 ps | 56 | 3.8, -12.9 ps |
| `eval_off` | cfa77ad | unset | 0 | 6,609 ps (5,608) | -1,947.8 ps | -98.6 ps | 56 | 3.8, -12.9 ps |
| `eval_tap` | cfa77ad | 30 um | 358 | 5,101 ps (2,592) | -3,934.5 ps | -116.7 ps | 38 | 11.0, -77.3 ps |
| `eval_tap2` | 079e9ad | 30 um | 80 | 7,801 ps (4,159) | -4,265.8 ps | -131.1 ps | 91 | 10.3, -77.3 ps |

The start was -3,911.4 ps of target TNS and -101.1 ps of setup WNS. With the
setting unset the pass wrote the same tool database and change list as the
release run's (seed `2f888306...`), so the option changes nothing unless it
is set.

In `eval_tap` the engine believed it had cut its cost by a further 23%, but
the re-timed result was worse than the start. It had chosen 40 moves, eight
of them onto one delay net (`delaynet_14_clk_core`) and six onto another.
Each move was measured by trial alone, so the engine took eight small load
steps where the net saw one large one, the fault listed as R4-2 in the
design review. The design review of the method (R5) also found that a move
could land on a net whose driver another sink's edit removes. `eval_tap2`
offered each net to its nearest sink alone and left out nets with one load
and the parents of sink nets. It kept 80 tap moves, and the engine chose 9 moves of any
kind, but the integer program stopped at its work limit without improving on
the searches, and the result was again worse than the start once re-timed.
In both runs the largest error was at the address inputs of data bank 1,
which took a BUFx4 insert. Its cause was not traced.

Tap moves therefore stay off. They need the engine to see the load of every
chosen edit on a net together and the side shift of a moved sink on its new
net only, which is the export of net loads and per-edit load changes that
R4-2 names. This is the fourth attempt at the target TNS bar, and it failed.
