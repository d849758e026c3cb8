# Packet buffer: the tool on the new sources' baseline keeps its start

`make full CORES=8` ran on the clean clone of record 27, pulled to commit
d596faf, with the build folder of that record. The baseline's stages were
current by content and were not run again. The tree pass, the stock flow
on its result, the route pass, the no-edit rerun, the bar table and
signoff of each result ran at d596faf, whose tool sources are those of the
drop's tool manifest (commit 2d9eded).

| step | time |
|---|---|
| tree pass (second apply, three records excluded) | 1,106 s |
| tool variant's detailed route | 6,390 s |
| route pass (three rounds) | 3,851 s |
| no-edit rerun | 205 s |

## Tree pass and the tool variant

The tree pass wrote 29 records; apply rejected three inserts that
legalization moved more than 10 um, and the second solve wrote 26 records
and left 85 endpoints below their bar. The stock flow's global routing,
repair and detailed routing of that result then broke two bars that the
baseline meets, so the route pass started from the baseline:

    alt_slow setup_wns -57.189 -> -59.447
    alt_slow setup_violations 61 -> 74

The tool variant's target TNS is -695.2 ps a slow scene against the
baseline's -106.3 ps, with 32 of its 34 failing targets on the data
banks' write data (`bank[2].u_data_bank/wd_in[25]` at -55.1 ps). The
repair after global routing closed fewer of these inputs than on the
baseline; why was not traced.

## Route pass

| round | records | target TNS, slow scene | setup WNS | setup violations | verdict |
|---|---|---|---|---|---|
| start (baseline) | | -106.3 ps | -57.189 ps | 61 | |
| 1 | 9 | -70.9 ps | -57.196 ps | 51 | reject, carried |
| 2 | 3 | -61.6 ps | -57.196 ps | 48 | reject, carried |
| 3 | 0 | | | | no edits |

Round 1 inserted a clock buffer at two data banks' and three descriptor
queues' clock pins and at three ingress row gates, and resized one delay
buffer. Round 2 resized two of those buffers and added one more at a data
bank. Each round was rejected for block WNS alone, 0.007 ps worse than
the baseline on the scheduler's deficit path
(`egress[2].u_scheduler.charge_length[1]` to `deficit[15]`), which no
record touches. Hold and slew counts stayed at the baseline's, and
cell area grew by 0.03%. The best round reached 58.0% of the baseline's target TNS, above
the 40% bar even if it had been kept. The pass kept its start, so the
result is the baseline. The picture marks round 2's cells (round 1's
records and its own) on that round's rejected database.

## Bars

`scripts/qskew_pass.sh pktbuf measure`, each result in a fresh process:

    target TNS, slow scenes: base -212.5, result -212.5, 100.0% of base (bar: 40% at most) NOT MET
    block WNS: base -57.2, result -57.2; bar: no scene negative and below its base met
    hold violations over all scenes of the result: 18 NOT MET
    clock-net slew and capacitance violations of the result: 0 met
    clock pins over the slew limit at typical in the result: 0 met
    cell area: base 6904.68, result 6904.68, +0.00% (bar: +2% at most) met
    worst port-path slack change with budgets held: +0.0 ps; bound 3 ps: within

The 18 hold violations are the baseline's own (8 in each fast scene, 1 in
each slow scene), on input-port paths from `in_data` to the ingress data
registers.

## signoff

The result is the baseline's database, and signoff of it (`tool_route`)
fails the baseline's stock-flow items, with no pending row for them:

    fail slew/func/SS: 17 pins over; worst _65522_/B 0.3329 ns (at most 0.32)
    fail hold/func/FF: -0.014408 ns, in_data[76] to ingress[2].u_ingress.data_q[12]; 8 of 8873 endpoints miss
    fail hold/func/TT: -0.011725 ns, in_data[100] to ingress[3].u_ingress.data_q[4]; 4 of 8873 endpoints miss
    fail port_skew/func/SS/clk_core: 0.038552 ns (at most 0.0375); 13 of 174 port registers over

The no-edit rerun's routing check was stopped by the out-of-memory killer
(`openroad exited with -9`) while the header parser's route pass and DRC
and the drop's detailed route ran beside it. Run again on its own
(`--only routing`), it passed 4 of 4 items.

## Outcome

On the new sources the tool misses target TNS on the packet buffer, as the
tree pass's stock routing loses setup and the route pass's rounds are
rejected for a WNS change far below a picosecond on a path that no record
touches. Hold is missed on the baseline's own input-port paths, which the
tool does not pad.
