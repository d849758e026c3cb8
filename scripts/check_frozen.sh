#!/bin/bash
# Frozen block sources
#
# usage: scripts/check_frozen.sh [--write]
#        scripts/check_frozen.sh --tool BLOCK | --write-tool BLOCK
#
# Each block whose baseline is recorded has runs/BLOCK/frozen.sha256, the
# content hashes of its RTL, constraints and flow settings. The check fails
# when a frozen file changed, disappeared or was added without the manifest
# being written again; --write writes it.
#
# A block frozen before the tool's first run on it also has
# runs/BLOCK/tool.sha256 and tool.commit, the tool's sources and settings and
# its commit at that moment. --tool lists what changed since, and fails only
# when the manifest is missing or unreadable.
set -euo pipefail
cd "$(dirname "$0")/.."

# Settings files that the block's own settings source count as well
tool_files() {
  local sourced
  sourced=$(sed -n 's|^ *source "\$root/\(flow/[^"]*\)".*|\1|p' "flow/$1/qskew.env")
  ls CMakeLists.txt src/engine/*.cpp src/engine/*.hpp tcl/qskew/*.tcl scripts/qskew_*.tcl scripts/qskew_pass.sh \
    scripts/flow.sh flow/$1/qskew.env $sourced | sort
}

case ${1:-} in
  --write-tool)
    [ -n "${2:-}" ] && [ -d "runs/$2" ] || { echo "check_frozen.sh: --write-tool needs a block with a folder under runs/" >&2; exit 1; }
    git diff --quiet HEAD -- $(tool_files "$2") \
      || { echo "check_frozen.sh: the tool's files differ from the commit; commit them first" >&2; exit 1; }
    tool_files "$2" | xargs sha256sum > "runs/$2/tool.sha256"
    git rev-parse HEAD > "runs/$2/tool.commit"
    echo "check_frozen.sh: wrote runs/$2/tool.sha256 at $(cat "runs/$2/tool.commit")"
    exit 0 ;;
  --tool)
    manifest=runs/${2:-}/tool.sha256
    [ -n "${2:-}" ] && [ -s "$manifest" ] && [ -s "runs/$2/tool.commit" ] \
      || { echo "check_frozen.sh: no tool manifest $manifest with its tool.commit" >&2; exit 1; }
    changed=$(sha256sum -c "$manifest" 2>/dev/null | grep -v ': OK$' || true)
    added=$(comm -13 <(awk '{print $2}' "$manifest" | sort) <(tool_files "$2"))
    if [ -z "$changed$added" ]; then
      echo "check_frozen.sh: the tool is as frozen for $2 at $(cat "runs/$2/tool.commit")"
    else
      echo "check_frozen.sh: the tool changed since $2 was frozen at $(cat "runs/$2/tool.commit"); give both figures:"
      [ -z "$changed" ] || echo "$changed" | sed 's/^/  /'
      [ -z "$added" ] || echo "$added" | sed 's/^/  added: /'
    fi
    exit 0 ;;
esac

frozen_files() {
  case $1 in
    pktbuf) ls rtl/pktbuf/*.sv flow/pktbuf/*.mk flow/pktbuf/*.sdc flow/pktbuf/*.tcl flow/pktbuf_small/*.mk | sort ;;
    pktbuf_drop) ls rtl/pktbuf/*.sv rtl/pktbuf_drop/*.sv flow/pktbuf/*.mk flow/pktbuf/*.sdc flow/pktbuf/*.tcl \
      flow/pktbuf/qskew.env flow/pktbuf_drop/*.mk flow/pktbuf_drop/qskew.env | sort ;;
    hparse) ls rtl/hparse/*.sv flow/hparse/*.mk flow/hparse/*.sdc flow/hparse/*.tcl flow/hparse_small/*.mk | sort ;;
    *) echo "check_frozen.sh: no file list for block $1" >&2; return 1 ;;
  esac
}

status=0
for manifest in runs/*/frozen.sha256; do
  [ -f "$manifest" ] || { echo "check_frozen.sh: no manifest under runs/" >&2; exit 1; }
  block=$(basename "$(dirname "$manifest")")
  if [ "${1:-}" = "--write" ]; then
    frozen_files "$block" | xargs sha256sum > "$manifest"
    echo "check_frozen.sh: wrote $manifest"
    continue
  fi
  echo "check_frozen.sh: checking $block"
  if ! sha256sum --quiet -c "$manifest"; then
    status=1
  fi
  listed=$(awk '{print $2}' "$manifest" | sort)
  present=$(frozen_files "$block")
  if [ "$listed" != "$present" ]; then
    echo "check_frozen.sh: $block file list differs from its manifest:" >&2
    diff <(echo "$listed") <(echo "$present") >&2 || true
    status=1
  fi
done
[ $status = 0 ] && echo "check_frozen.sh: frozen files unchanged"
exit $status
