# Packet buffer: bring-up of the stock flow

These partial runs decided the RTL, the constraints and the flow settings
before the full-size baseline was frozen. None of them reached a routed
database of the full block, so none of their figures is a baseline. Figures
are setup slack at the slow corner with placement estimates, read with
`report_checks` and `find_timing_paths` on the stage databases.

## Runs and what followed

| run | block, stage | core period | worst setup slack | worst endpoints | decision |
|---|---|---|---|---|---|
| a | reduced, floorplan | 500 ps | -282 ps | descriptor SRAM read data into the deficit adder, CRC, free map into the link table | register the descriptor read before the deficit adder, look up links and free cells from a registered address, register the statistics events |
| b | full, floorplan | 500 ps | -443 ps | same as a | stopped, see a |
| c | reduced, global placement | 500 ps | none | aborted: `RequiredCmp::requiredsSave` assertion in timing-driven placement | bisected on the constraints: only the statistics generated clock triggers it; dont-touch on the divider's output net avoids it |
| d | reduced, placement | 500 ps | -250 ps (egress) | CRC after the egress FIFO, bounded by the crossing's 500 ps `set_max_delay` | bound each crossing by the capturing clock's period; egress clocks to 1.1 and 1.4 ns |
| e | full, floorplan | 550 ps | -243 ps | data bank `addr_in` | the constraints' `$core_period` had reached ABC as its delay target, so synthesis ran without one; the core period is now a plain `set clk_period` line |
| f | full, floorplan | 650 ps | -143 ps | data bank `addr_in` | period tried for the baseline, see h |
| h | full, tree | 650 ps | -292 ps before repair, -272 ps after 25 minutes of it | free map and allocator registers, 5,731 failing endpoints | stopped; core period to 820 ps, from the worst path of about 920 ps after the tree less what repair had won |
| i | full, tree | 820 ps | -407 ps before repair, -242 ps after 60 of 4,129 endpoints | SRAM inputs first, then the link table | stopped: repair of every failing endpoint (TNS_END_PERCENT = 100) would have taken hours; repair limited to the worst 5% of endpoints, the flow's own setting for run time |
| g | reduced, tree | 550 ps | hold -387 ps | core to statistics handoff | the flow padded 254 hold buffers against the coincident-edge hold check, which the handoff never exercises; hold check moved back one statistics cycle, with an assertion on the handoff phase |

## Lines from the reports

Run a, floorplan repair:

    final |  0 | 2806 | 0 | 0 | 990 | +1.8% | -282.161 | -49471.1 | -34952.2 | 589 | u_pktbuf.egress\[0\].u_scheduler.deficit\[32\]$_SDFFE_PN0P_/D

Run c, global placement:

    stl_vector.h:1130: ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
    ... rsz::Resizer::findResizeSlacks ... gpl::NesterovPlace::runTimingDriven

Run f, floorplan repair:

    final |  0 | 2993 | 0 | 0 | 1010 | +0.4% | -142.946 | -89448.4 | -318907.6 | 4345 | bank\[0\].u_data_bank/addr_in[3]

Run g, post-tree hold repair:

    [INFO RSZ-0046] Found 436 endpoints with hold violations.
    final | 0 | 254 | 0 | +4.0% | -327.816 | -58263.590 | u_pktbuf.u_statistics.queue[1].word_count[6]$_SDFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

## Not checked

Run b and run e were stopped at floorplan, so their placement figures were
never read. The period of run h was chosen from floorplan and reduced-block placement
figures, and that of the baseline from run h's post-tree figures, not from a
routed full-size run.
