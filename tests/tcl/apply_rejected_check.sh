#!/bin/bash
# Records that the apply names when it fails
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tcl
cases=$root/tests/cases/apply_rejected
work=${QSKEW_TINY_WORK:-$root/build/tiny}
input=$work/results/asap7/qskew_tiny/base/4_cts.odb
out=${QSKEW_REJECTED_OUT:-$work/apply-rejected-tests}
rm -rf "$out"
mkdir -p "$out"

# Settings a caller may have exported for another check
unset QSKEW_EDITED QSKEW_REJECTED

buffers="BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R"
passed=0
failed=0

pass() {
    echo "pass  $1 ($2)"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL  $1 ($2)"
    failed=$((failed + 1))
}

finish() {
    echo "apply rejected: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

if [ ! -f "$input" ]; then
    fail rejected.input "no tree database $input (make test-blocks)"
    finish
fi
if ! command -v openroad >/dev/null; then
    fail rejected.input "no openroad on the path"
    finish
fi
if [ ! -f "$cases/cases.txt" ]; then
    fail rejected.input "no case table $cases/cases.txt"
    finish
fi
before=$(md5sum "$input" | cut -d' ' -f1)
echo "apply rejected cases on $input"

# Run every case of the table
count=0
while read -r name limit outcome records message; do
    case $name in
        "" | "#"*) continue ;;
    esac
    count=$((count + 1))
    if [ -z "$message" ] || [ ! -f "$cases/$name.changes" ] || [[ ! $limit =~ ^[0-9]+$ ]] \
            || [[ ! $outcome =~ ^(applied|failed)$ ]]; then
        fail "$name.case" "the table line or $name.changes cannot be read"
        continue
    fi
    dir=$out/$name
    mkdir -p "$dir"

    # A rejected file from an earlier apply must not survive this one
    echo "exclude stale_record line 1: left by an earlier apply" >"$dir/rejected"
    start=$(date +%s)
    QSKEW_ODB=$input QSKEW_CASE=$cases/$name.changes QSKEW_CHANGES=$dir/list.changes QSKEW_FIELDS=$dir/fields \
        QSKEW_OUT=$dir/result.odb QSKEW_REJECTED=$dir/rejected QSKEW_MAX_DISPLACEMENT=$limit QSKEW_BUFFERS="$buffers" \
        openroad -exit -no_init "$here/apply_rejected_cases.tcl" >"$dir/log" 2>&1
    status=$?
    result=$(grep -m 1 '^apply \(applied\|refused\)' "$dir/log")
    if [ "$status" != 0 ] || [ -z "$result" ]; then
        fail "$name.run" "exit $status after $(( $(date +%s) - start )) s: $(grep -m 1 -e '^apply_rejected:' -e 'Error' "$dir/log" || tail -n 1 "$dir/log")"
        continue
    fi
    echo "  $name: ${result:0:150}"

    # Outcome and output database
    if [ "$outcome" = applied ]; then
        if [ "$result" = "apply applied" ] && [ -s "$dir/result.odb" ]; then
            pass "$name.applied" "wrote result.odb"
        else
            fail "$name.applied" "$result, result.odb $( [ -e "$dir/result.odb" ] && echo written || echo absent)"
        fi
        if [ -e "$dir/rejected" ]; then
            fail "$name.no_rejected" "a rejected file is left: $(head -n 1 "$dir/rejected")"
        else
            pass "$name.no_rejected" "no rejected file"
        fi
    else
        if [[ $result == "apply refused: "* ]] && [ ! -e "$dir/result.odb" ] && [ ! -e "$dir/result.odb.tmp" ]; then
            pass "$name.refused" "no output"
        else
            fail "$name.refused" "$result, result.odb $( [ -e "$dir/result.odb" ] && echo written || echo absent)"
        fi

        # One record for each expected name, with its line and the message
        expected=0
        problem=""
        for record in ${records//,/ }; do
            expected=$((expected + 1))
            wanted=$(awk -v name="${record%:*}" '$1 == name { name = $2 } END { print name }' "$dir/fields")
            got=$(awk -v name="$wanted" '$1 == "exclude" && $2 == name' "$dir/rejected" 2>/dev/null | head -n 1)
            if [ -z "$got" ]; then
                problem="no record names $wanted"
            elif ! grep -q -- " line ${record##*:}[: ]" <<<"$got" || ! grep -q -F -- "$message" <<<"$got"; then
                problem="'$got' gives no 'line ${record##*:}' and '$message'"
            fi
            [ -z "$problem" ] || break
        done
        found=$(grep -c . "$dir/rejected" 2>/dev/null)
        if [ ! -f "$dir/rejected" ]; then
            fail "$name.rejected" "no rejected file"
        elif [ -n "$problem" ]; then
            fail "$name.rejected" "$problem, the file holds: $(paste -sd'|' "$dir/rejected" | cut -c1-240)"
        elif [ "$found" != "$expected" ] || grep -v -q '^exclude [^ ]* [^ ]' "$dir/rejected"; then
            fail "$name.rejected" "$found lines for $expected records: $(paste -sd'|' "$dir/rejected" | cut -c1-240)"
        else
            pass "$name.rejected" "$(paste -sd'|' "$dir/rejected" | cut -c1-240)"
        fi
    fi

    # The input database is never written
    if [ "$(md5sum "$input" | cut -d' ' -f1)" = "$before" ]; then
        pass "$name.untouched" "input unchanged"
    else
        fail "$name.untouched" "$name changed $input"
        before=$(md5sum "$input" | cut -d' ' -f1)
    fi
done <"$cases/cases.txt"
[ "$count" -gt 0 ] || fail rejected.cases "no case in $cases/cases.txt"

finish
