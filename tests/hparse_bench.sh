#!/usr/bin/env bash
# Header parser testbench in Verilator
#
# Usage: tests/hparse_bench.sh [full|small|all]
# HPARSE_BUILD sets the build folder (default build/hparse_bench).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
which_tops=${1:-all}
build=${HPARSE_BUILD:-$root/build/hparse_bench}

# Fail when a tool or the kit is missing
if ! command -v verilator >/dev/null 2>&1; then
  echo "hparse bench: verilator not found" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
  echo "hparse bench: PDK_ROOT does not hold the IHP SG13G2 kit" >&2
  exit 2
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
sram=$kit/sg13g2_sram/verilog
rtl=("$root"/rtl/hparse/hp_*.sv "$root/rtl/hparse/hparse.sv" "$root/rtl/hparse/hparse_small.sv")

case $which_tops in
  full)  tops=(hparse_tb) ;;
  small) tops=(hparse_small_tb) ;;
  all)   tops=(hparse_small_tb hparse_tb) ;;
  *)     echo "hparse bench: unknown selection $which_tops" >&2; exit 2 ;;
esac

# Lint both tops, with the kit models read but not linted
status=0
for lint_top in hparse hparse_small; do
  echo "== lint $lint_top"
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
      "$root/tb/hparse/kit_waivers.vlt" "${rtl[@]}" "${cells[@]}" \
      "$sram"/RM_IHPSG13_1P_{1024x16,512x64,64x64,256x48}_c2_bm_bist.v \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" --top-module "$lint_top"; then
    echo "== lint $lint_top: FAIL"
    status=1
  fi
done

for top in "${tops[@]}"; do
  if [ "$top" = hparse_tb ]; then
    macros=(1024x16 512x64 256x48)
  else
    macros=(1024x16 64x64 256x48)
  fi
  models=()
  for macro in "${macros[@]}"; do
    models+=("$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
  done
  models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

  # Build with the kit's own cell and SRAM models, in their functional view
  echo "== $top: building"
  mkdir -p "$build/$top"
  verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --timescale 1ns/1ps --top-module "$top" -Mdir "$build/$top" \
    -I"$root/tb/hparse" "${rtl[@]}" "${cells[@]}" "${models[@]}" "$root/tb/hparse/$top.sv" \
    > "$build/$top/build.log" 2>&1 || { echo "== $top: build failed, see $build/$top/build.log"; status=1; continue; }

  # Run each clock setting
  for args in "+seed=1" "+seed=2 +table_ns=3.1" "+seed=3 +table_ns=37" "+seed=4 +parse_ns=7.3 +table_ns=7.3" \
      "+seed=5 +parse_ns=9.6 +table_ns=12.5 +steady"; do
    echo "== $top $args"
    log="$build/$top/run_${args//[^a-z0-9]/_}.log"
    if timeout 1200 "$build/$top/V$top" $args 2>&1 | tee "$log" | grep -E "^[0-9]+ ns:|ERROR|BENCH|packets sent|kinds"; then :; fi
    if ! grep -q "^BENCH PASS" "$log"; then
      echo "== $top $args: FAIL"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then echo "hparse bench: PASS"; else echo "hparse bench: FAIL"; fi
exit $status
