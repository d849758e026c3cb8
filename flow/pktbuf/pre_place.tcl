# Pre-placement hold on the divider net

# Keep the resizer off the statistics divider's output net. It is both the
# source of a generated clock and data for the core's phase logic, and
# rebuffering it during timing-driven placement aborts in the timer.
foreach net [get_nets -quiet *stats_divider] {
  set_dont_touch $net
}
