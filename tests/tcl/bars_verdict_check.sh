#!/bin/bash
# Bar verdict checks
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/bars
out=${QSKEW_BARS_VERDICT_OUT:-$root/build/bars-verdict-tests}
tables=$out/tables
rm -rf "$out"
mkdir -p "$tables" "$out/logs"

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

echo "bar verdict checks, tables in $tables"

# Bar lines, by the start of their line, and the words that name them in
# the script's output
names=(target_tns block_wns hold clock_net clock_pins cell_area port_path)
starts=("target TNS, slow scenes:" "block WNS:" "hold violations over all scenes of the result:"
    "clock-net slew and capacitance violations of the result:"
    "clock pins over the slew limit at typical in the result:" "cell area:"
    "worst port-path slack change with budgets held:")
labels=("target TNS" "block WNS" "hold violations" "clock-net slew and capacitance" "clock pins over the slew limit"
    "cell area" "port-path slack change")
tool_start="tool variant, worst port-path slack change with budgets held:"

good=$cases/met.txt
for table in "$good" "$cases/pktbuf.txt"; do
    [ -s "$table" ] || { fail setup "no table $table"; echo "bars verdict checks: $passed passed, $failed failed"; exit 1; }
done

# Make a table from another with the lines that begin with a text replaced,
# dropped or doubled. The new text goes through the environment, so that
# backslashes and dollars stay as written.
edit_table() {
    local action=$1 source=$2 target=$3 start=$4 text=${5:-}
    START=$start TEXT=$text awk -v action="$action" '
        index($0, ENVIRON["START"]) == 1 {
            if (action == "put") print ENVIRON["TEXT"]
            else if (action == "double") { print; print }
            next
        }
        { print }' "$source" >"$target"
    ! cmp -s "$source" "$target"
}

# A derived table that came out unchanged would test nothing
derive() {
    local name=$1
    shift
    if edit_table "$@"; then
        return 0
    fi
    fail "$name" "the table derived from $(basename "$2") is the same as its source"
    return 1
}

# Run the script on a table, keeping its status and output
run() {
    local name=$1
    shift
    (cd "$root" && scripts/bars_verdict.sh "$@") >"$out/logs/$name.log" 2>&1
    status=$?
    text=$(paste -sd ' ' "$out/logs/$name.log" | tr -s ' ' | cut -c1-150)
}

# Output lines that name bar INDEX. The tool variant line names the port
# path too and is never one of the seven.
naming() {
    grep -F -- "${labels[$1]}" "$out/logs/$2.log" | grep -Fv "tool variant"
}

marked_missed() { grep -Eiq "miss|not met|exceeded"; }

# Judge one run: its status, each bar in MISSED marked missed, each bar in
# NAMED named, and every other bar of the table named and not marked missed.
# The output line of bar SHOWN, if given, is quoted in the result.
judge() {
    local name=$1 table=$2 expected=$3 missed=$4 named=$5 shown=${6:-}
    local wrong="" index lines
    run "$name" "$table"
    if [ -n "$shown" ]; then
        text=$(naming "$shown" "$name" | head -n 1 | tr -s ' ' | cut -c1-150)
    fi
    [ "$status" = "$expected" ] || wrong="$wrong, status $status, not $expected"
    for index in "${!names[@]}"; do
        # Drop the table's path, whose case name may read as a miss
        lines=$(naming "$index" "$name")
        lines=${lines//"$table"/TABLE}
        if [[ " $missed " == *" $index "* ]]; then
            echo "$lines" | marked_missed || wrong="$wrong, ${names[$index]} not named as missed"
        elif [[ " $named " == *" $index "* ]]; then
            [ -n "$lines" ] || wrong="$wrong, ${names[$index]} not named"
        elif grep -q -F -- "${starts[$index]}" "$table"; then
            if [ -z "$lines" ]; then
                wrong="$wrong, ${names[$index]} not printed"
            elif echo "$lines" | marked_missed; then
                wrong="$wrong, ${names[$index]} printed as missed"
            fi
        fi
    done
    if [ -n "$wrong" ]; then
        fail "$name" "${wrong#, }: $text"
    else
        pass "$name" "status $status: $text"
    fi
}

# Every bar met
judge all_met "$good" 0 "" ""

# Each bar missed in turn, the others met
missed_lines=(
    "target TNS, slow scenes: base -1903.3, result -936.8, 49.2% of base (bar: 40% at most) NOT MET"
    "block WNS: base -82.7, result -90.1; bar: no scene negative and below its base NOT MET (alt_slow -82.678 -> -90.100, func_slow -82.678 -> -90.100)"
    "hold violations over all scenes of the result: 3 NOT MET"
    "clock-net slew and capacitance violations of the result: 2 NOT MET"
    'clock pins over the slew limit at typical in the result: 1 (worst 61.205 ps at ingress\[2\].u_ingress.stage\[3\].row_word\[11\]$_DFF_P_/CLK in func_typical) NOT MET'
    "cell area: base 8961.33, result 9185.40, +2.50% (bar: +2% at most) NOT MET"
    "worst port-path slack change with budgets held: -3.7 ps (func_typical clk_egress_b output setup; reference -1.4 ps, path -2.3 ps); bound 3 ps: EXCEEDED"
)
for index in "${!names[@]}"; do
    name=missed.${names[$index]}
    derive "$name" put "$good" "$tables/$name.txt" "${starts[$index]}" "${missed_lines[$index]}" || continue
    judge "$name" "$tables/$name.txt" 1 "$index" "" "$index"
done

# The real table of a pktbuf run, target TNS and port path missed
judge pktbuf_table "$cases/pktbuf.txt" 1 "0 6" "" 6

# Lines that read met although they differ from the usual form
name=tool_variant_exceeded
derive "$name" put "$good" "$tables/$name.txt" "$tool_start" \
    "$tool_start -3.7 ps (func_typical clk_egress_b output setup; reference -1.4 ps, path -2.3 ps); bound 3 ps: EXCEEDED" \
    && judge "$name" "$tables/$name.txt" 0 "" "" 6
name=tool_variant_missing
derive "$name" drop "$good" "$tables/$name.txt" "$tool_start" && judge "$name" "$tables/$name.txt" 0 "" "" 6
name=target_not_applicable
derive "$name" put "$good" "$tables/$name.txt" "${starts[0]}" \
    "target TNS, slow scenes: base 0.0, result 0.0 (no target endpoint fails in the base, so the bar does not apply)" \
    && judge "$name" "$tables/$name.txt" 0 "" "" 0
name=port_path_no_reference
derive "$name" put "$good" "$tables/$name.txt" "${starts[6]}" \
    "${starts[6]} none, no port delay has a reference pin; bound 3 ps: within" \
    && judge "$name" "$tables/$name.txt" 0 "" "" 6

# Each bar line missing in turn
for index in "${!names[@]}"; do
    name=missing.${names[$index]}
    derive "$name" drop "$good" "$tables/$name.txt" "${starts[$index]}" || continue
    judge "$name" "$tables/$name.txt" 1 "" "$index" "$index"
done

# A bar line twice, met both times
for index in 1 6; do
    name=duplicated.${names[$index]}
    derive "$name" double "$good" "$tables/$name.txt" "${starts[$index]}" || continue
    judge "$name" "$tables/$name.txt" 1 "" "$index" "$index"
done

# Lines cut short or without a verdict
name=unreadable.target_tns
derive "$name" put "$good" "$tables/$name.txt" "${starts[0]}" \
    "target TNS, slow scenes: base -1903.3, result -571.0, 30.0% of base (bar: 40" \
    && judge "$name" "$tables/$name.txt" 1 "" 0 0
name=unreadable.port_path
derive "$name" put "$good" "$tables/$name.txt" "${starts[6]}" \
    "${starts[6]} -2.3 ps (func_typical clk_egress_b output setup; reference -1.4 ps, path -0.9 ps); bound 3 ps:" \
    && judge "$name" "$tables/$name.txt" 1 "" 6 6
name=unreadable.hold
derive "$name" put "$good" "$tables/$name.txt" "${starts[2]}" "${starts[2]} 0" \
    && judge "$name" "$tables/$name.txt" 1 "" 2 2

# Two bar lines run together, so that no line begins with the second
name=joined.target_block_wns
START=${starts[0]} awk '
    index($0, ENVIRON["START"]) == 1 { printf "%s", $0; next }
    { print }' "$good" >"$tables/$name.txt"
if grep -q "^${starts[1]}" "$tables/$name.txt" || ! grep -q -F -- "${starts[1]}" "$tables/$name.txt"; then
    fail "$name" "the joined table was not made"
else
    judge "$name" "$tables/$name.txt" 1 "" 1 1
fi

# Only the target TNS bar may read that it does not apply
name=not_applicable.cell_area
derive "$name" put "$good" "$tables/$name.txt" "${starts[5]}" \
    "cell area: base 8961.33, result 9026.20 (no cell in the base, so the bar does not apply)" \
    && judge "$name" "$tables/$name.txt" 1 "" 5 5

# A table of figures with no bar line at all
name=figures_only
sed '/^$/,$d' "$good" >"$tables/$name.txt"
if grep -q -F -- "${starts[1]}" "$tables/$name.txt" || [ ! -s "$tables/$name.txt" ]; then
    fail "$name" "the figures-only table still holds bar lines or is empty"
else
    judge "$name" "$tables/$name.txt" 1 "" "0 1 2 3 4 5 6"
fi

# An empty or absent table, or none given, must fail with status 1 and say why
no_table() {
    local name=$1 shown=$2
    shift 2
    run "$name" "$@"
    if [ "$status" != 1 ]; then
        fail "$name" "status $status, not 1: $text"
    elif ! grep -q -F -- "$shown" "$out/logs/$name.log"; then
        fail "$name" "status 1, but the output does not name '$shown': $text"
    else
        pass "$name" "status 1: $text"
    fi
}

: >"$tables/empty.txt"
no_table empty "$tables/empty.txt" "$tables/empty.txt"
no_table absent "$tables/absent.txt" "$tables/absent.txt"
no_table no_argument "bars_verdict"

echo "bars verdict checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
