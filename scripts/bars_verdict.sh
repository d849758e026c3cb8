#!/bin/bash
# Verdict of a bar table
#
# usage: scripts/bars_verdict.sh BARS
#
# Prints each bar line of the result in BARS (the bar table that
# qskew_pass.sh measure writes) as met or missed, and exits 1 when any bar is
# missed (NOT MET or EXCEEDED), when a bar's line is missing or repeated, or
# when its verdict cannot be read. The tool variant's port-path line is for
# reference and never decides.
set -euo pipefail

bars=${1:-}
[ -s "$bars" ] || { echo "bars_verdict.sh: no bar table '$bars'" >&2; exit 1; }

status=0
for bar in "target TNS, slow scenes:" "block WNS:" "hold violations over all scenes of the result:" \
  "clock-net slew and capacitance violations of the result:" "clock pins over the slew limit at typical in the result:" \
  "cell area:" "worst port-path slack change with budgets held:"; do
  lines=$(awk -v bar="$bar" 'index($0, bar) == 1' "$bars")
  count=$(printf '%s' "$lines" | grep -c '' || true)
  if [ "$count" != 1 ]; then
    echo "bars_verdict.sh: $bars has $count lines for '$bar', not one" >&2
    status=1
    continue
  fi

  # Read the verdict at the end of the line
  case $lines in
    *"NOT MET"*|*": EXCEEDED") echo "missed  $lines"; status=1 ;;
    *" met"|*": within") echo "met     $lines" ;;
    "target TNS, slow scenes:"*"so the bar does not apply)") echo "n/a     $lines" ;;
    *) echo "bars_verdict.sh: no verdict can be read from: $lines" >&2; status=1 ;;
  esac
done
exit $status
