#!/bin/bash
# Frozen check of tool_route on stand-in build folders
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
makefile=$(realpath "${1:-$root/Makefile}")
out=${QSKEW_FROZEN_ROUTE_OUT:-$(mktemp -d "${TMPDIR:-/tmp}/frozen_route.XXXXXX")}
rm -rf "$out"
mkdir -p "$out/bin"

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

# Call the macros as the block targets do, from a makefile read after the
# one under test
cat >"$out/targets.mk" <<'EOF'
frozen-route:
	$(call FROZEN_ROUTE,$(BLOCK))

signoff-frozen:
	$(call SIGNOFF_FROZEN,$(BLOCK),tool_route)
EOF

# Stand in for signoff: log the arguments and exit with the case's status
cat >"$out/bin/signoff" <<'EOF'
#!/bin/bash
echo "signoff $*" >>"$case_dir/signoff.log"
exit "${signoff_status:-0}"
EOF
chmod +x "$out/bin/signoff"

# Make a case folder: a database for the tool and base variants, tool_route
# as a copy of one of them, the route pass's kept.txt and start_variant.
# A - leaves start_variant out.
make_case() {
    local name=$1 block=$2 platform=$3 copy_of=$4 kept=$5 start=$6
    local dir=$out/$name results=$out/$name/build/$block/results/$platform/$block variant
    mkdir -p "$dir/build/$block/qskew/route"
    for variant in tool base; do
        mkdir -p "$results/$variant"
        echo "database of the $variant variant of $block" >"$results/$variant/6_final.odb"
    done
    mkdir -p "$results/tool_route"
    cp "$results/$copy_of/6_final.odb" "$results/tool_route/6_final.odb"
    printf '%s' "$kept" >"$dir/build/$block/qskew/route/kept.txt"
    [ "$start" = - ] || printf '%s\n' "$start" >"$dir/build/$block/qskew/route/start_variant"
}

# Run one target of the makefile under test in a case folder
run_make() {
    local name=$1 target=$2 block=$3
    (
        export case_dir=$out/$name PATH=$out/bin:$PATH
        unset MAKEFLAGS MFLAGS MAKELEVEL
        make --no-print-directory -C "$out/$name" -f "$makefile" -f "$out/targets.mk" "$target" BLOCK="$block"
    ) >"$out/$name/stdout" 2>"$out/$name/stderr"
    echo $? >"$out/$name/status"
}

# Check a case's status, its message, and whether signoff was called
check_case() {
    local name=$1 outcome=$2 pattern=$3 signoff=$4
    local dir=$out/$name status got
    status=$(cat "$dir/status")
    got=$(cat "$dir/signoff.log" 2>/dev/null)
    if [ "$outcome" = pass ] && [ "$status" != 0 ]; then
        fail "$name" "exit $status, expected 0: $(tail -n 1 "$dir/stderr")"
    elif [ "$outcome" = fail ] && [ "$status" = 0 ]; then
        fail "$name" "exit 0, expected a failure: $(tail -n 1 "$dir/stdout")"
    elif [ -n "$pattern" ] && ! grep -Eq -- "$pattern" "$dir/stdout" "$dir/stderr"; then
        fail "$name" "exit $status without '$pattern': $(cat "$dir/stdout" "$dir/stderr" | tail -n 1)"
    elif [ "$signoff" = none ] && [ -n "$got" ]; then
        fail "$name" "signoff was called: $got"
    elif [ "$signoff" != none ] && [ "$got" != "$signoff" ]; then
        fail "$name" "expected '$signoff', got '${got:-no signoff call}'"
    else
        pass "$name" "exit $status, $( [ -n "$got" ] && echo "$got" || cat "$dir/stdout" "$dir/stderr" | grep -v '^make' | tail -n 1 | cut -c1-110)"
    fi
}

echo "frozen route cases of $makefile in $out"

# A kept start is compared byte for byte with the database of the variant
# that the route pass started from, and with no other
make_case tool_start pktbuf_small asap7 tool "" tool
run_make tool_start frozen-route pktbuf_small
check_case tool_start pass "tool variant's database unchanged" none

make_case base_start pktbuf_small asap7 base "" base
run_make base_start frozen-route pktbuf_small
check_case base_start pass "base variant's database unchanged" none

make_case base_start_tool_copy pktbuf_small asap7 tool "" base
run_make base_start_tool_copy frozen-route pktbuf_small
check_case base_start_tool_copy fail "differs from the base variant's database" none

make_case tool_start_base_copy pktbuf_small asap7 base "" tool
run_make tool_start_base_copy frozen-route pktbuf_small
check_case tool_start_base_copy fail "differs from the tool variant's database" none

# A start that cannot be named fails the check
make_case no_start_variant pktbuf_small asap7 tool "" -
run_make no_start_variant frozen-route pktbuf_small
check_case no_start_variant fail "" none

make_case empty_start_variant pktbuf_small asap7 tool "" ""
run_make empty_start_variant frozen-route pktbuf_small
check_case empty_start_variant fail "" none

make_case missing_variant pktbuf_small asap7 tool "" rerun
run_make missing_variant frozen-route pktbuf_small
check_case missing_variant fail "" none

# Kept rounds go to signoff's frozen check, whatever the start, and its
# status is the check's
frozen_call="signoff run build/pktbuf_small/qskew/frozen-tool_route.toml -D variant=tool_route --only frozen --out build/signoff/pktbuf_small-tool_route-frozen"
make_case kept_rounds pktbuf_small asap7 tool "round1" base
run_make kept_rounds frozen-route pktbuf_small
check_case kept_rounds pass "" "$frozen_call"

make_case kept_rounds_refused pktbuf_small asap7 base "round1" base
signoff_status=3 run_make kept_rounds_refused frozen-route pktbuf_small
check_case kept_rounds_refused fail "" "$frozen_call"

# The full-size targets reach the same check through SIGNOFF_FROZEN, with
# their own platform in the path
make_case hparse_base_start hparse ihp-sg13g2 base "" base
run_make hparse_base_start signoff-frozen hparse
check_case hparse_base_start pass "base variant's database unchanged" none

make_case hparse_base_start_tool_copy hparse ihp-sg13g2 tool "" base
run_make hparse_base_start_tool_copy signoff-frozen hparse
check_case hparse_base_start_tool_copy fail "differs from the base variant's database" none

echo "frozen route: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
