#!/bin/bash
# Stage runner with content stamps
#
# usage: scripts/flow.sh DESIGN VARIANT LAST_STAGE [NAME=VALUE ...]
#
# Runs the stock flow for flow/DESIGN/config.mk in build/DESIGN, from the first
# stage whose inputs changed in content up to LAST_STAGE. Every stage's
# database is kept. A stage's stamp is the hash of the previous stage's stamp,
# of the files that the stage reads from the project, and of the NAME=VALUE
# settings, so a fresh checkout with new file dates redoes nothing.
set -euo pipefail

# Run the flow's make serially even under a parallel make, whose job server
# would otherwise run the flow's ordered steps at once
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
variant=$2
last=$3
shift 3
settings=("$@")

config=$root/flow/$design/config.mk
[ -f "$config" ] || { echo "flow.sh: no $config" >&2; exit 1; }

platform=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
  WORK_HOME="$root/build/$design" PROJECT_ROOT="$root" print-PLATFORM | sed -n 's/^PLATFORM: //p')
[ -n "$platform" ] || { echo "flow.sh: $config sets no PLATFORM" >&2; exit 1; }
work=$root/build/$design
results=$work/results/$platform/$design/$variant
stamps=$work/stamps/$variant
mkdir -p "$stamps"

stages=(synth floorplan place cts grt route final gds)
declare -A targets=(
  [synth]="do-yosys-canonicalize do-yosys do-1_synth"
  [floorplan]="do-floorplan"
  [place]="do-place"
  [cts]="do-cts"
  [grt]="do-grt"
  [route]="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
  [final]="do-finish"
  [gds]="do-gds"
)
declare -A outputs=(
  [synth]=1_synth.odb [floorplan]=2_floorplan.odb [place]=3_place.odb
  [cts]=4_cts.odb [grt]=5_1_grt.odb [route]=5_route.odb [final]=6_final.odb [gds]=6_final.gds
)

# list the project files each stage reads
stage_files() {
  case $1 in
    synth)
      local dirs dir
      dirs=$(printf '%s\n' "flow/$design" $(grep -ho 'flow/[A-Za-z0-9_]*' "$root/flow/$design/config.mk") | sort -u)
      for dir in $dirs; do
        ls "$root/$dir"/*.mk "$root/$dir"/*.sdc "$root/$dir"/*.tcl 2>/dev/null || true
      done
      for dir in $dirs; do
        grep -ho 'rtl/[A-Za-z0-9_/]*' "$root/$dir"/*.mk || true
      done | sort -u | while read -r dir; do
        find "$root/$dir" -type f \( -name '*.sv' -o -name '*.v' \)
      done ;;
    *) ;;
  esac
}

tool_version=$( (openroad -version 2>/dev/null; yosys -V 2>/dev/null) | tr -d '\n')

# A variant seeded by another tool (FLOW_SEED_STAGE and FLOW_SEED_HASH) takes
# the stages up to the seeded one as given, keyed on the seed's own hash.
seed_stage=${FLOW_SEED_STAGE:-}
seeding=0
[ -n "$seed_stage" ] && seeding=1
previous="$tool_version ${settings[*]:-}"
start=""
declare -A want
for stage in "${stages[@]}"; do
  output=$results/${outputs[$stage]}
  if [ $seeding = 1 ]; then
    want[$stage]=$(printf '%s\n%s\n' "$FLOW_SEED_HASH" "$stage" | sha256sum | cut -d' ' -f1)
    if [ "$stage" = "$seed_stage" ]; then seeding=0; else output=/dev/null; fi
  else
    files=$(stage_files "$stage" | sort -u)
    content=$(for f in $files; do sha256sum "$f" | cut -d' ' -f1; done)
    want[$stage]=$(printf '%s\n%s\n%s\n' "$previous" "$stage" "$content" | sha256sum | cut -d' ' -f1)
  fi
  previous=${want[$stage]}
  if [ -z "$start" ]; then
    have=$(cat "$stamps/$stage" 2>/dev/null || true)
    if [ "$have" != "${want[$stage]}" ] || [ ! -e "$output" ]; then
      start=$stage
    fi
  fi
  [ "$stage" = "$last" ] && break
done

if [ -n "${FLOW_WRITE_SEED:-}" ]; then
  # record the seeded stages as done and stop
  for stage in "${stages[@]}"; do
    echo "${want[$stage]}" > "$stamps/$stage"
    [ "$stage" = "$seed_stage" ] && break
  done
  echo "flow.sh: $design/$variant seeded through $seed_stage"
  exit 0
fi

if [ -z "$start" ]; then
  echo "flow.sh: $design/$variant is up to date through $last"
  exit 0
fi

nproc_share=${NUM_CORES:-$(nproc)}
overrides=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
  WORK_HOME="$work" PROJECT_ROOT="$root" print-FLOW_OVERRIDES | sed -n 's/^FLOW_OVERRIDES: //p')
read -r -a overrides <<< "$overrides"
run=0
for stage in "${stages[@]}"; do
  [ "$stage" = "$start" ] && run=1
  [ $run = 1 ] || continue
  rm -f "$stamps/$stage"
  echo "flow.sh: $design/$variant stage $stage ($(date +%H:%M:%S))"
  begin=$(date +%s)
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$config" WORK_HOME="$work" FLOW_VARIANT="$variant" \
    PROJECT_ROOT="$root" NUM_CORES="$nproc_share" "${overrides[@]}" "${settings[@]}" \
    ${targets[$stage]}
  [ -f "$results/${outputs[$stage]}" ] || { echo "flow.sh: stage $stage left no ${outputs[$stage]}" >&2; exit 1; }
  echo "${want[$stage]}" > "$stamps/$stage"
  echo "flow.sh: stage $stage done in $(( $(date +%s) - begin )) s"
  [ "$stage" = "$last" ] && break
done
