# Reduced packet buffer with the ladder, the load rows and fixed rounds

`make pktbuf-small-tool CORES=6` was run in a clean clone of commit
6b4b00a, after a CI run in the same clone had built the baseline and the
tool variant and stopped on a failing Tcl-layer check (fixed in the next
commit, which changes a test only). It is the first run of the new export
ladder, the engine's load rows and move products, and the route pass's
fixed rounds on a routed block. It shared the machine with two full-size
routes of the packet buffer.

## Tree pass

The export found 24 clock buffers (BUFx2 to BUFx24, RVT and LVT) and offered
90 edits over 9 movable sinks, with 7 `load` and 97 `added` records. The
engine's program was solved to optimality:

    qskew: 7 clock nets whose load the edits change, 220 pairs of a move and an edit whose side shifts it changes
    qskew: integer program: 2 load rows, 209 products of a move and an edit whose side shifts it changes
    qskew: integer program from 39.916 ps: optimal, cost 35.966 ps, bound 35.966 ps; local search to 35.966 ps; 0.89 s

The change list held four inserts (three BUFx12f LVT, one BUFx16f RVT) and
one resize. On placement estimates the target TNS at func_slow went from
-170.7 to -69.9 ps, with a mean prediction error of 5.0 ps (largest
-8.0 ps) over 76 targets. The pass took 251 s.

## Route pass

Round 1 solved 9 records on the routed tool variant (two removals, three
gate moves to the tap above and four resizes, two of them of the statistics
clock's tree) and routed 16 nets in 479 s, 8 of them untouched nets whose
wires crossed the new or changed cells' pins. The judge rejected it:

    round1 reject: target TNS over alt_slow, func_slow -66.484 -> -66.754; alt_slow setup_violations 46 -> 49; func_slow setup_violations 46 -> 49
    round2 rejected: the same change list as round1 on the same database
    round3 rejected: the same change list as round1 on the same database

Rounds 2 and 3 solve from the last kept result, which was still the start,
with nothing excluded, so they give round 1's list again and are not routed.
The plan has the pass export the rejected result and solve from it; that is
not built, so after a judge's rejection the further rounds do nothing.

## Bar table

| figure | base | tool | tool_route |
|---|---|---|---|
| target TNS, both slow scenes | -89.5 ps | -66.5 ps | -66.5 ps (74.3%) |
| setup WNS, slow scenes | -74.6 ps | -74.3 ps | -74.3 ps |
| hold violations | 0 | 0 | 0 |
| clock-net and clock-pin slew violations | 0 | 0 | 0 |
| cell area | 1,403.44 um2 | | 1,405.89 um2 (+0.17%) |

The gain check passed (target TNS cut, every other bar met). The cut is
smaller than CI's 63.9% at commit 46cbfc8, because the stock routing and
its repair re-decide the tree pass's result (run record 22 of the full
block) and the route pass kept nothing. signoff's timing check of
`tool_route` was open on the slack that the pending list names, and, since
the pass kept its start, the frozen step compared `tool_route` with the tool
variant's database and found it unchanged.
