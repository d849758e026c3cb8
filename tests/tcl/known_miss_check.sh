#!/bin/bash
# Known-miss wrapper checks
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
wrapper=$here/../known_miss.sh
passed=0
failed=0

# Run one case and compare its exit status with the expected one
check() {
  local name=$1 expect=$2 command=$3 status
  "$wrapper" case "listed reason" '^target TNS not cut: ' -- bash -c "$command" > /dev/null 2>&1
  status=$?
  if [ "$status" = "$expect" ]; then
    echo "pass  $name"; passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, expected $expect"; failed=$((failed + 1))
  fi
}

echo "known miss: wrapper cases"
check listed.alone 0 'echo "qskew::check_result: target TNS not cut: -222.8 -> -222.8" >&2; exit 1'
check listed.with.other 1 'echo "qskew::check_result: target TNS not cut: -1 -> -1; func_slow setup_wns -83.7 -> -85.0" >&2; exit 1'
check other.alone 1 'echo "qskew::check_result: func_slow hold_violations 3" >&2; exit 1'
check passes 1 'echo "qskew::check_result: target TNS -222.8 -> -118.1 (53.0% of the base), every other bar met"; exit 0'
check silent.failure 1 'exit 1'
check unparsed.failure 1 'echo "Segmentation fault" >&2; exit 139'

# A call without the separator is refused
"$wrapper" case "listed reason" '^x' true > /dev/null 2>&1
if [ $? = 2 ]; then echo "pass  usage"; passed=$((passed + 1)); else echo "FAIL  usage: not refused"; failed=$((failed + 1)); fi
echo "known miss: $passed passed, $failed failed"
[ "$failed" = 0 ]
