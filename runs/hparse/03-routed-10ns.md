# Header parser routed at 10 ns: the period is set from it

The full header parser was taken through the stock flow to its GDS at the
first estimate of the parse period, 10 ns, with `NUM_CORES=8
scripts/flow.sh hparse base gds`, with the flow settings and RTL of commit
967f5ce. It is the first layout of the block routed to its end. It
shared the machine with two detailed routes of the packet buffer, CI and
other work, so its times are long. It is not the frozen baseline, because
its SRAM inputs all pass.

Two changes went in before it. The match gate loads the stage 4 value bank
on a hit alone, so one clock-gate enable starts at the destination ways'
read data, because at 10 ns every enable had more than 3 ns of slack after
the tree. The block owner's tree constraints are rules on the netlist in the
clock-tree stage, and the stage stopped the first time because a rule's
brackets were read as a character class:

    Error: cts.tcl, 90 post_cts.tcl: the rule lane[1].u_lane.u_protocol_table.*.u_macro matches no instance

With the rules fixed, the stage wrote:

    post_cts.tcl: dont_touch on clock net delaynet_91_clk_parse
    post_cts.tcl: fixed clock gate lane\[0\].u_lane.u_match_gate.u_icg
    post_cts.tcl: fixed clock gate lane\[0\].u_lane.u_s2_gate.u_icg
    post_cts.tcl: fixed clock gate lane\[0\].u_lane.u_results.store\[1\].u_entry_gate.u_icg
    post_cts.tcl: placement blockage 1614.190 489.020 1624.190 499.020 beside lane\[0\].u_lane.u_action_table.m256x48.u_macro

## Stages

| stage | time | notes |
|---|---|---|
| synthesis | 189 s | |
| floorplan | 34 s | |
| placement | 1,016 s | |
| clock tree and post-tree repair | 151 s | 859 hold buffers, setup WNS -0.547 ns on placement estimates |
| global route and repair | 1,026 s | 0 overflow; after repair WNS -0.614 ns, 19 endpoints failing, 7 hold buffers, hold -0.024 ns left (RSZ-0064) |
| detailed route | 4,781 s, then the antenna repair's reroute | 0 violations; 42 and then 3 antenna violations, 58 diodes |
| finish and GDS | 423 + 33 s | |

## Figures

`scripts/qskew_pass.sh hparse baseline` measured the tree database on
placement estimates (start) and the routed database on extracted parasitics,
with the 5% derates.

| figure (func_slow unless named) | start | routed |
|---|---|---|
| target TNS | -743.6 ps | -1,686.9 ps |
| failing targets | 2 (both match gates) | 2 (both match gates) |
| SRAM input TNS, worst SRAM input | 0 | 0, worst +223.4 ps (`lane[0]` action table `A_ADDR[6]`) |
| clock-gate enable TNS | -743.6 ps | -1,686.9 ps (-872.7 and -814.1 ps) |
| setup WNS, TNS, violations | -550.5 ps, -926.1 ps, 7 | -968.1 ps, -35,748.2 ps, 120 |
| worst output-port setup, clk_parse | +940.2 ps | -968.1 ps |
| hold WNS, violations (func_slow / func_fast) | +41.6 / +29.9 ps, 0 / 0 | -57.0 / -60.0 ps, 2 / 13 |
| worst input-port hold, clk_parse, func_fast | +34.0 ps | -60.0 ps |
| slew, capacitance and fanout violations | 2, 14, 0 | 42, 28, 3 |
| clock-net slew and capacitance violations | 0 | 0 |
| clk_parse latency, skew | 2,317 to 2,821 ps, 504 ps | 1,958 to 2,504 ps, 546 ps |
| clk_table latency, skew | 915 to 986 ps, 71 ps | 901 to 973 ps, 72 ps |
| cells, area | 43,032, 710,778 um2 | 43,576, 718,379 um2 |

The routed WNS is -968 ps, 9.7% of the period, on the output ports, whose
paths gained 1.9 ns between the tree and extraction. The hold violations
are input-port holds, after the clock latency fell by about 300 ps between
the tree and extraction while the port budgets count from the mean.

## Decision

The baseline must have failing SRAM and clock-gate endpoints. At 10 ns the
gates fail and no SRAM input does, the worst by +223 ps. The action table's
addresses start at the same destination-way outputs as the match gates'
enables, which the repair after global routing left 0.6 ns short, so a
shorter period leaves them failing. The parse period is now 9.6 ns, 400 ps
less, the second and last routed period allowed for it. The WNS will lie
outside 5 to 10% of the period, because the output ports and the match
gates fail by more than the SRAM inputs.

## signoff

`signoff run signoff/hparse.toml -D variant=base --only timing,layout,logic`
on this layout (its own output folder) passed 15 checks and failed these:

| check | what it found |
|---|---|
| slack | setup -1.412 ns (`s4_hit` to a result entry) and output setup -1.468 ns (`rd_pointer` to `out_result[110]`) at the slow corner, 269 and 68 endpoints; input holds from `in_data` to the intake registers, -0.065 ns slow, -0.050 ns typical, -0.058 ns fast (16 endpoints) |
| clocks | 35 register clock pins over 150 ps at typical, worst 224 ps at a result entry |
| electrical | 116 pins over the slew limit and 44 over the capacitance limit at the slow corner, worst a 646 fF placement buffer and `s4_hit`'s 499 fF |
| power, ir | the bench's workload drives the table clock faster than its period (4.55 ns against 12.5 ns); a run with steady clocks at the signed-off periods was added to the bench for it |

signoff counts the utilization as 71.5% (cells and macros over the core),
against about 65% aimed at, so the floorplan is now set at 59%. Its
slow-corner setup slack is 0.44 to 0.50 ns worse than the tool's own
measurement (-968 ps) on the same layout; the cause was not traced. The drc
and lvs checks were still running when this was written.

## Not done

The slew, capacitance and fanout violations after routing, the input-port
holds and the output-port paths were not traced.
