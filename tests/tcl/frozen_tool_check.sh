#!/bin/bash
# Tool manifest checks
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${QSKEW_FROZEN_TOOL_OUT:-$root/build/frozen-tool-tests}
block=pktbuf_drop
engine_file=src/engine/model.cpp
tcl_file=tcl/qskew/extra_check.tcl
settings_file=flow/pktbuf/qskew.env
untouched=tcl/qskew/report.tcl
rm -rf "$out"
mkdir -p "$out/logs"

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
    echo "frozen tool checks: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

echo "tool manifest checks, clone in $out/clone"

# Clone this checkout with its working changes committed, so that the
# script under test and its files are the ones in this checkout. A copy of
# the tree that is no repository (the planted-fault runs make such copies)
# becomes one of its own.
clone=$out/clone
git_clone() { git -C "$clone" -c user.name=frozen-tool-check -c user.email=frozen-tool-check@localhost "$@"; }
if git -C "$root" rev-parse --is-inside-work-tree >/dev/null 2>&1; then
    if ! git clone -q "$root" "$clone" >"$out/logs/clone.log" 2>&1; then
        fail setup "git clone of $root failed: $(tail -n 1 "$out/logs/clone.log")"
        finish
    fi
    (cd "$root" && git diff --binary HEAD) | git -C "$clone" apply --binary --allow-empty >>"$out/logs/clone.log" 2>&1 \
        || { fail setup "the working changes do not apply to the clone, see $out/logs/clone.log"; finish; }
    (cd "$root" && git ls-files --others --exclude-standard -z) | (cd "$root" && xargs -0 -r cp --parents -t "$clone") \
        || { fail setup "the new files of $root cannot be copied into the clone"; finish; }
else
    mkdir -p "$clone"
    tar -C "$root" --exclude=./build -cf - . | tar -C "$clone" -xf - \
        || { fail setup "$root cannot be copied into $clone"; finish; }
    git_clone init -q >"$out/logs/clone.log" 2>&1 || { fail setup "git init in $clone failed"; finish; }
fi
git_clone add -A >>"$out/logs/clone.log" 2>&1
git_clone commit -q --allow-empty -m "working changes" >>"$out/logs/clone.log" 2>&1 \
    || { fail setup "cannot commit in the clone, see $out/logs/clone.log"; finish; }
for file in "$engine_file" "$settings_file" "$untouched" "flow/$block/qskew.env"; do
    [ -f "$clone/$file" ] || { fail setup "the clone has no $file"; finish; }
done
[ ! -e "$clone/$tcl_file" ] || { fail setup "the clone already has $tcl_file"; finish; }
grep -q "flow/pktbuf/qskew.env" "$clone/flow/$block/qskew.env" \
    || { fail setup "flow/$block/qskew.env does not source $settings_file"; finish; }
rm -f "$clone/runs/$block/tool.sha256" "$clone/runs/$block/tool.commit"

# Run the script in the clone, keeping its status and output
run() {
    local name=$1
    shift
    (cd "$clone" && scripts/check_frozen.sh "$@") >"$out/logs/$name.log" 2>&1
    status=$?
    text=$(paste -sd ' ' "$out/logs/$name.log" | tr -s ' ' | cut -c1-170)
}

# Put the clone back to its commit with no manifest
reset_clone() {
    git_clone checkout -q -- . && git_clone clean -q -fd
    rm -f "$clone/runs/$block/tool.sha256" "$clone/runs/$block/tool.commit"
}

# Change a source file, or append to a settings file
touch_file() { sed -i '1s/^/\/\/ changed\n/' "$clone/$1"; }
touch_settings() { echo "# changed" >>"$clone/$1"; }

# A write over a changed file must be refused and leave no manifest
refused_write() {
    local name=$1
    run "$name" --write-tool "$block"
    if [ "$status" = 0 ]; then
        fail "$name" "accepted with status 0: $text"
    elif [ -e "$clone/runs/$block/tool.sha256" ] || [ -e "$clone/runs/$block/tool.commit" ]; then
        fail "$name" "status $status, but a manifest or commit file was written"
    else
        pass "$name" "status $status: $text"
    fi
}

touch_file "$engine_file"
refused_write write.engine_changed
reset_clone
touch_settings "$settings_file"
refused_write write.sourced_settings_changed
reset_clone

# A clean tree must give a manifest of its tool files and its commit
run write --write-tool "$block"
manifest=$clone/runs/$block/tool.sha256
commit_file=$clone/runs/$block/tool.commit
if [ "$status" != 0 ]; then
    fail write "status $status on a clean clone: $text"
elif [ ! -s "$manifest" ] || [ ! -s "$commit_file" ]; then
    fail write "status 0, but runs/$block/tool.sha256 or tool.commit is missing or empty"
elif [ "$(cat "$commit_file")" != "$(git_clone rev-parse HEAD)" ]; then
    fail write "tool.commit holds '$(cat "$commit_file")', not the clone's HEAD $(git_clone rev-parse HEAD)"
elif ! (cd "$clone" && sha256sum --quiet -c "$manifest") >"$out/logs/write.verify.log" 2>&1; then
    fail write "the manifest does not verify: $(head -n 2 "$out/logs/write.verify.log" | paste -sd ' ')"
else
    missing=""
    for file in "$engine_file" "$untouched" "flow/$block/qskew.env" "$settings_file" scripts/qskew_pass.sh; do
        awk '{print $2}' "$manifest" | grep -qx -- "$file" || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
        fail write "the manifest lacks$missing"
    else
        pass write "$(wc -l <"$manifest") files at $(cut -c1-12 "$commit_file"): $text"
    fi
fi
cp "$manifest" "$out/tool.sha256"
cp "$commit_file" "$out/tool.commit"

# Put the written manifest back after a case removed or changed it
restore_manifest() {
    cp "$out/tool.sha256" "$manifest"
    cp "$out/tool.commit" "$commit_file"
}

# An unchanged tool must be reported as frozen, with status 0
run tool.as_frozen --tool "$block"
if [ "$status" != 0 ]; then
    fail tool.as_frozen "status $status: $text"
elif ! grep -qw "as frozen" "$out/logs/tool.as_frozen.log"; then
    fail tool.as_frozen "no 'as frozen' line: $text"
else
    pass tool.as_frozen "$text"
fi

# A changed tool must give status 0 and name exactly the changed and added
# files
listed() {
    local name=$1 files=$2 file wrong=""
    run "$name" --tool "$block"
    if [ "$status" != 0 ]; then
        fail "$name" "status $status: $text"
        return
    fi
    if grep -qw "as frozen" "$out/logs/$name.log"; then
        wrong="$wrong, says 'as frozen'"
    fi
    for file in $files; do
        grep -q -- "$file" "$out/logs/$name.log" || wrong="$wrong, $file not listed"
    done
    if grep -q -- "$untouched" "$out/logs/$name.log"; then
        wrong="$wrong, lists the unchanged $untouched"
    fi
    if [ -n "$wrong" ]; then
        fail "$name" "${wrong#, }: $text"
    else
        pass "$name" "$text"
    fi
}

touch_file "$engine_file"
listed tool.engine_changed "$engine_file"
reset_clone; restore_manifest
echo "proc qskew::extra_check {} {}" >"$clone/$tcl_file"
listed tool.tcl_added "$tcl_file"
reset_clone; restore_manifest
touch_settings "$settings_file"
listed tool.sourced_settings_changed "$settings_file"
reset_clone; restore_manifest
rm "$clone/tcl/qskew/ports.tcl"
listed tool.tcl_removed tcl/qskew/ports.tcl
reset_clone; restore_manifest
touch_file "$engine_file"
echo "proc qskew::extra_check {} {}" >"$clone/$tcl_file"
touch_settings "$settings_file"
listed tool.all_three "$engine_file $tcl_file $settings_file"

# A change committed after the freeze still counts
git_clone add -A >>"$out/logs/clone.log" 2>&1
git_clone commit -q -m "tool change" >>"$out/logs/clone.log" 2>&1
listed tool.committed_change "$engine_file $tcl_file $settings_file"
git_clone reset -q --hard HEAD~1
reset_clone; restore_manifest

# A missing or empty manifest or commit file must fail with status 1
missing_manifest() {
    local name=$1
    shift
    run "$name" "$@"
    if [ "$status" = 1 ]; then
        pass "$name" "status 1: $text"
    else
        fail "$name" "status $status, not 1: $text"
    fi
}

rm "$manifest"
missing_manifest tool.no_manifest --tool "$block"
restore_manifest
rm "$commit_file"
missing_manifest tool.no_commit --tool "$block"
restore_manifest
: >"$manifest"
missing_manifest tool.empty_manifest --tool "$block"
restore_manifest
missing_manifest tool.no_block --tool

finish
