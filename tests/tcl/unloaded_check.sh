#!/bin/bash
# Clock drivers that the apply leaves without loads
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tcl
work=${QSKEW_TINY_WORK:-$root/build/tiny}
results=$work/results/asap7/qskew_tiny/base
out=${QSKEW_UNLOADED_OUT:-$work/unloaded-tests}
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

# Settings a caller may have exported for another check
unset QSKEW_MAX_DISPLACEMENT QSKEW_EDITED

passed=0
failed=0

elapsed() { echo $(( $(date +%s) - $1 )); }

finish() {
    echo "unloaded drivers: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# Run one check, counting its result
check() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "pass  $name ($(elapsed "$start") s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($(elapsed "$start") s), last lines of $logs/$name.log:"
        tail -n 8 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# Run one check that must fail, with a message matching a pattern
check_refused() {
    local name=$1 pattern=$2
    shift 2
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "FAIL  $name: accepted, but must be refused"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$logs/$name.log"; then
        echo "pass  $name (refused: $(grep -m1 -- "$pattern" "$logs/$name.log" | cut -c1-110))"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: refused without '$pattern', last lines of $logs/$name.log:"
        tail -n 5 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

echo "clock drivers left without loads, on the tiny block in $work, results in $out"
if [ ! -f "$results/4_cts.odb" ]; then
    echo "FAIL  no tree database $results/4_cts.odb (run tests/tcl/run.sh first)"
    failed=$((failed + 1))
    finish
fi

# Work on a copy, so that a rerun of the flow cannot change the input during the test
input=$out/input.odb
cp "$results/4_cts.odb" "$input"
before=$(md5sum "$input" | cut -d' ' -f1)

# Write the change lists and the copy with a dummy load
cases() {
    QSKEW_ODB=$input QSKEW_OUT=$out openroad -exit -no_init "$here/unloaded_cases.tcl" || return 1
    [ -s "$out/cases" ] && [ -s "$out/input_dummy.odb" ] || { echo "no cases or no dummy database written"; return 1; }
}
check cases cases
grep -E "^(leaf|moves|dummy) " "$logs/cases.log" | sed 's/^/      /'
field() { awk -v key="$1" -v column="$2" '$1 == key { print $column }' "$out/cases"; }
leaf_driver=$(field leaf 3)
leaf_registers=$(field leaf 4)
kept_moves=$(field kept 3)
flow_driver=$(field flow 3)
flow_registers=$(field flow 4)
for value in leaf_driver leaf_registers kept_moves flow_driver flow_registers; do
    if [ -z "${!value}" ]; then
        echo "FAIL  the cases give no $value"
        failed=$((failed + 1))
        finish
    fi
done

# Apply one case, with its list of edited instances
apply_case() {
    local name=$1 odb=$2
    rm -f "$out/$name.odb" "$out/$name.edited"
    QSKEW_ODB=$odb QSKEW_CHANGES=$out/$name.changes QSKEW_OUT=$out/$name.odb QSKEW_EDITED=$out/$name.edited \
        openroad -exit -no_init "$root/scripts/qskew_apply.tcl" || { echo "qskew_apply exited with $?"; return 1; }
    [ -s "$out/$name.odb" ] && [ -s "$out/$name.edited" ] || { echo "no database or no list of edited instances"; return 1; }
    cat "$out/$name.edited"
}

verify_case() {
    local name=$1 odb=$2 list=${3:-$1}
    QSKEW_INPUT=$odb QSKEW_OUTPUT=$out/$name.odb QSKEW_CHANGES=$out/$list.changes \
        openroad -exit -no_init "$here/apply_verify.tcl"
}

# Every line must be a known kind and a name, every moved sink a driver line, and
# the unloaded lines must name exactly the given driver, or none where it is empty
listed() {
    local list=$1 moves=$2
    DRIVER=${3:-} awk -v moves="$moves" '
        NF != 2 || $1 !~ /^(added|removed|driver|resized|unloaded)$/ { print "unparsed line: " $0; bad = 1; next }
        $1 == "driver" { drivers++ }
        $1 == "unloaded" { print "unloaded " $2; count++; if ($2 == ENVIRON["DRIVER"]) named = 1 }
        END {
            if (NR == 0) { print "empty list"; exit 1 }
            if (drivers != moves) { print drivers + 0 " driver lines for " moves " moved sinks"; bad = 1 }
            if (ENVIRON["DRIVER"] == "" && count) { print count " unloaded lines, where no driver is left without loads"; bad = 1 }
            if (ENVIRON["DRIVER"] != "" && !named) { print "the list does not name " ENVIRON["DRIVER"] " as unloaded"; bad = 1 }
            if (ENVIRON["DRIVER"] != "" && count != 1) { print count + 0 " unloaded lines, not one"; bad = 1 }
            exit bad
        }' "$list"
}

# Every sink moved away, with the added dummy load left on the leaf
check apply.dummy apply_case dummy "$out/input_dummy.odb"
check apply.dummy.result verify_case dummy "$out/input_dummy.odb"
check unloaded.dummy listed "$out/dummy.edited" "$leaf_registers" "$leaf_driver"

# Every sink moved away, with no other load
check apply.bare apply_case bare "$input"
check apply.bare.result verify_case bare "$input"
check unloaded.bare listed "$out/bare.edited" "$leaf_registers" "$leaf_driver"

# Every sink but one register moved away
check apply.kept apply_case kept "$input"
check apply.kept.result verify_case kept "$input"
check unloaded.kept listed "$out/kept.edited" "$kept_moves"

# Every register moved off a leaf that the tree builder gave a dummy load
check apply.flow apply_case flow "$input"
check apply.flow.result verify_case flow "$input"
check unloaded.flow listed "$out/flow.edited" "$flow_registers" "$flow_driver"

# The checks must fail on the wrong list or result
check_refused unloaded.kept.refused "does not name" listed "$out/kept.edited" "$kept_moves" "$leaf_driver"
check_refused unloaded.bare.refused "where no driver is left" listed "$out/bare.edited" "$leaf_registers"
check_refused apply.kept.result.refused "is not on" verify_case kept "$input" bare

input_kept() {
    [ "$(md5sum "$input" | cut -d' ' -f1)" = "$before" ] || { echo "the input copy changed"; return 1; }
}
check input.untouched input_kept

finish
