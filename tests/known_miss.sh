#!/bin/bash
# Known miss of a check
#
# usage: tests/known_miss.sh NAME REASON PATTERN -- COMMAND...
#
# Runs COMMAND, a check that is listed as a known miss with REASON. The miss
# stands only while COMMAND fails and every item of its last error line (the
# items that qskew::check_result joins with "; ") matches the extended regular
# expression PATTERN. Any other failure fails, and so does a pass, since the
# list must then lose the entry.
set -uo pipefail

[ $# -ge 5 ] && [ "$4" = -- ] || { echo "known_miss.sh: usage: NAME REASON PATTERN -- COMMAND..." >&2; exit 2; }
name=$1 reason=$2 pattern=$3
shift 4

log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Run the check, keeping its output
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" = 0 ]; then
  echo "FAIL  $name: listed as a known miss ($reason) but passes; take it off the list"
  exit 1
fi

# Match every broken item against the listed pattern
line=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
items=$(printf '%s\n' "${line#*: }" | sed 's/; /\n/g')
if [ -z "$items" ] || [ "$line" = "${line#*: }" ]; then
  echo "FAIL  $name: failed with status $status and no item to match: $line"
  exit 1
fi
unlisted=$(printf '%s\n' "$items" | grep -Ev -- "$pattern" || true)
if [ -n "$unlisted" ]; then
  echo "FAIL  $name: fails beyond its known miss ($reason):"
  printf '  %s\n' "$unlisted"
  exit 1
fi
echo "miss  $name (known: $reason)"
exit 0
