# Confined ECO route of the full-size route pass

The route pass on the 780 ps tool result (`07-route-pass.md`) spent 2,395 s
of its 51 minutes in one `detailed_route` after an apply that touched 11
nets. This run repeats that apply, with the same input database and change
list (one BUFx8 inserted at the egress 0 descriptor SRAM, seven tree buffers
removed), through the rewritten `scripts/qskew_route_apply.tcl` of commit
3fe6ae9, on 4 threads beside the flow runs of `08-baseline-periods.md`.

## Cause of the sweep

The installed router has no option to route a list of nets or an area. On a
routed database it leaves the nets that have wires out of its first three
iterations, but still builds every worker of the die in each (13:38, 10:54
and 4:24 minutes in the old log), runs its pin access over every cell
(5:50), and reports Metal Spacing among unchanged M1 and M2 wires of the
input (688 markers in the old run), which it clears only from its fourth
iteration on by rewiring nets the list never touched. On the reduced block an
unedited control run showed the same markers at the same point as the edited
one, so they come from the input, not the edit.
On the reduced block that rewired 53 untouched nets, among them all 35 clock
nets that carry the CTS non-default rule.

## Result

The new apply borrows stored pin access for the new buffer, marks every
other net's wires fixed, and cuts the router's die and gcell grid to a window
around the four nets left without wires.

| step | old | confined |
|---|---|---|
| pin access | 350 s (in the router) | 0.5 s |
| freeze and thaw | | 58 s |
| detailed_route | 2,395 s (8 threads) | 1,358 s (4 threads) |
| whole apply | 2,466 s | 1,569 s |
| untouched nets rewired | not counted | 0 (DEF comparison) |
| peak memory | 20.1 GB | 16.7 GB |

The checks passed: no DRC marker, every net routed, antenna violations 0
before and after, placement legal. The output's checksum equals that of the
old run's output.

The window is 221 by 166 of the die's 255 by 255 gcells, because two of the
removed buffers leave long clock leaves (`clknet_leaf_10_clk_core` and
`clknet_leaf_11_clk_core`) to route, so the one sweep of the window still
took 1,326 s and a repair step 20 s. A full-size route pass therefore still
runs past its 30-minute aim. Per-net windows were not tried, and no
full-size DRC check of the result was run outside the router's own (a
windowed check reached 27 GB and was stopped).

On the reduced block the same change of script took a one-buffer route from
926 s to 15 s, and the route-apply test's fresh DRC check found the input's
115 markers and no new one.
