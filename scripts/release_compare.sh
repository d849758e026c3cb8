#!/bin/bash
# Bar table against the last release
#
# usage: scripts/release_compare.sh BARS RELEASE_FIGURES OUT
#
# Prints each release figure beside the same figure of BARS (the bar table
# that qskew_pass.sh measure writes) and marks where they differ by more
# than the figure's tolerance. Writes the comparison to OUT. Exits 1 only
# when a figure cannot be read, never because the figures differ.
set -euo pipefail

bars=$1
release=$2
out=$3
[ -s "$bars" ] || { echo "release_compare.sh: no bar table $bars" >&2; exit 1; }
[ -s "$release" ] || { echo "release_compare.sh: no release figures $release" >&2; exit 1; }

# Reduce the bar table to the release's figures
current=$(awk '
  function low(a, b) { return a == "" || b < a ? b : a }
  function high(a, b) { return a == "" || b > a ? b : a }
  $1 ~ /_slow$/ && $2 == "target_tns" { for (c = 3; c <= 5; c++) tns[c] += $c }
  $1 == "func_slow" && $2 == "target_failing" { for (c = 3; c <= 5; c++) failing[c] = $c }
  $1 ~ /_slow$/ && $2 == "setup_wns" { for (c = 3; c <= 5; c++) wns[c] = low(wns[c], $c) }
  $1 ~ /_fast$/ && $2 == "hold_wns" { for (c = 3; c <= 5; c++) hold[c] = low(hold[c], $c) }
  $1 ~ /_fast$/ && $2 == "hold_violations" { for (c = 3; c <= 5; c++) holds[c] = high(holds[c], $c) }
  $2 ~ /^clock_(slew|capacitance)_violations$/ { for (c = 3; c <= 5; c++) net[c] += $c }
  $2 == "clock_pin_slew_violations" { for (c = 3; c <= 5; c++) pins[c] += $c }
  $1 == "cell_area" { for (c = 2; c <= 4; c++) area[c + 1] = $c; seen_area = 1 }
  /^worst port-path slack change/ { if (match($0, /: -?[0-9.]+ ps/)) port = substr($0, RSTART + 2, RLENGTH - 5) }
  END {
    if (!(5 in tns) || !(5 in failing) || !(5 in wns) || !(5 in hold) || !(5 in holds) || !seen_area || port == "") exit 1
    printf "target_tns_slow %.1f %.1f\n", tns[3], tns[5]
    printf "func_slow_target_failing %d %d\n", failing[3], failing[5]
    printf "setup_wns_slow %.3f %.3f\n", wns[3], wns[5]
    printf "hold_wns_fast %.3f %.3f\n", hold[3], hold[5]
    printf "hold_violations_fast %d %d\n", holds[3], holds[5]
    printf "clock_net_violations %d %d\n", net[3], net[5]
    printf "clock_pin_slew_violations %d %d\n", pins[3], pins[5]
    printf "cell_area %.2f %.2f\n", area[3], area[5]
    printf "port_path_change - %s\n", port
  }' "$bars") || { echo "release_compare.sh: $bars lacks a figure of the release table" >&2; exit 1; }

# Compare figure by figure
echo "$current" | awk -v release="$release" '
  BEGIN {
    while ((getline line < release) > 0) {
      if (line ~ /^#/ || line ~ /^figure/ || line ~ /^ *$/) continue
      split(line, f)
      base[f[1]] = f[2]; result[f[1]] = f[3]; tolerance[f[1]] = f[4]; order[++count] = f[1]
    }
  }
  { now_base[$1] = $2; now_result[$1] = $3 }
  function differs(a, b, t) { return a != b && (a == "-" || b == "-" || (a - b > t || b - a > t)) }
  END {
    printf "%-28s %12s %12s %12s %12s\n", "figure", "release base", "base", "release", "result"
    for (i = 1; i <= count; i++) {
      name = order[i]
      if (!(name in now_result)) { printf "%s: not in the bar table\n", name; missing = 1; continue }
      mark = (differs(base[name], now_base[name], tolerance[name]) || differs(result[name], now_result[name], tolerance[name])) ? "  DIFFERS" : ""
      printf "%-28s %12s %12s %12s %12s%s\n", name, base[name], now_base[name], result[name], now_result[name], mark
      if (mark != "") changed++
    }
    printf "%d of %d figures differ from the release\n", changed, count
    exit missing
  }' | tee "$out"
